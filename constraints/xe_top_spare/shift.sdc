# Release 1.4 shifts as release 1.2 does: every clock at 40 ns.
source constraints/xe_top/shift.sdc
