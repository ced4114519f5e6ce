set platform [file join $::env(FLOW_HOME) platforms asap7]
set libraries [file join $platform lib NLDM]
set_thread_count $::env(THREADS)

# slow corner, three thresholds; the first file sets ps
foreach vt {LVT RVT SLVT} {
    foreach part {AO_@_SS_nldm_211120.lib.gz INVBUF_@_SS_nldm_220122.lib.gz OA_@_SS_nldm_211120.lib.gz
                  SEQ_@_SS_nldm_220123.lib SIMPLE_@_SS_nldm_211120.lib.gz} {
        read_liberty [file join $libraries asap7sc7p5t_[string map [list @ $vt] $part]]
    }
}

# macros last: their views are in ns
foreach macro $::env(MACROS) {
    read_liberty [file join $libraries $macro.lib]
}

# wires of the seven-layer stack
read_lef -tech $::env(TECH_LEF)
foreach vt {L R SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro $::env(MACROS) {
    read_lef [file join $platform lef $macro.lef]
}
flow_source $::env(SET_RC)

# cells kept out
# the kit bars its narrow cells for congestion. Scan and clock-gate cells come only from the scan
# step and the RTL. DFFHQx4 has no scan twin. The RTL has no falling-edge or asynchronous flop
# and no latch, and the bar keeps synthesis from making one.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* {*}$::env(DONT_USE)]

# registers stay as the RTL has them, for the rtl check and the scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set_reset_inputs {rst_n ctl_rst_n}
# the resets come in at half the period and fan out over the block, so each register that the RTL
# resets gets its own gate in front, and the reset never runs through the logic before it.
set_reset_gates -as_written
set parameters {}
foreach assignment $::env(PARAMETERS) { lappend parameters -parameter $assignment }
read_rtl -top $::env(TOP) {*}$parameters {*}$::env(RTL)
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize
report_results
report_results > $::env(OUT).results.txt
report_cell_usage -flat > $::env(OUT).cells.txt
report_estimate > $::env(OUT).estimate.txt
write_netlist $::env(OUT)
