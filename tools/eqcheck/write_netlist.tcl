read_db $::env(PLACED_DB)
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
    source $::env(EDIT)
}
write_verilog $::env(NETLIST)

# The scan outputs leave the compared copy, since the reference ties them to zero and stitched
# chains drive them from the last flop of each chain.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(COMPARED)
