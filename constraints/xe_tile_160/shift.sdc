# Scan shift runs every clock at 40 ns, as in the other grades.
source constraints/xe_tile/shift.sdc
