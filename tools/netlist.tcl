read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST)

# copy without the scan outputs
# the RTL ties scan_out to 0 and the stitch drives it from the chains, so it cannot be compared.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(NETLIST_SCANLESS)
