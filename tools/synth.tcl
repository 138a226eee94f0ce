# Level-generic synthesis. The make include sets the variables below in the environment.
set level $::env(SYNTH_LEVEL)
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

# LIBRARIES
# The standard cells come first, since the first file sets the units; macro views follow.
foreach liberty $::env(SYNTH_LIBERTY) {
    read_liberty $liberty
}
read_lef $::env(SYNTH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_port_buffer sg13g2_buf_1
set_thread_count $::env(SYNTH_THREADS)

# DESIGN RULES
# Registers keep their polarity and their names, and none is joined or dropped for being constant
# or equal from reset on, so sign-off's register pairing and the scan chains see the RTL's registers.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_FILES)
link_design $top

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -effort medium -goal $::env(SYNTH_GOAL) -stages $out/stages
write_netlist $out/netlist.v
report_cell_usage > $out/cells.txt
report_design_area >> $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_results > $out/results.txt
