# Scan shift runs every clock at 40 ns, as in the other grades, with the SRAM reads timed in one
# cycle as in the grade's functional mode.
set sram_read_cycles 1
source constraints/xe_top/shift.sdc
