# Release 1.6 shifts as release 1.2 does: every clock at 40 ns, with the SRAM reads timed in one
# cycle as in its functional mode.
set sram_read_cycles 1
source constraints/xe_top/shift.sdc
