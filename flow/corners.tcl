# cell libraries of each corner
# the SRAMs have one view only, which every corner reads
proc read_corner_libraries {corners} {
    global platform macros
    define_corners {*}$corners
    set libraries [file join $platform lib NLDM]
    foreach corner $corners {
        foreach vt {RVT LVT SLVT} {
            foreach part {AO_@_#_nldm_211120.lib.gz INVBUF_@_#_nldm_220122.lib.gz OA_@_#_nldm_211120.lib.gz
                          SEQ_@_#_nldm_220123.lib SIMPLE_@_#_nldm_211120.lib.gz} {
                read_liberty -corner $corner [file join $libraries asap7sc7p5t_[string map [list @ $vt # $corner] $part]]
            }
        }
        foreach macro $macros {
            read_liberty -corner $corner [file join $libraries $macro.lib]
        }
    }
}

# mean register clock arrival of clk less that of ctl_clk, at SS and at FF
# both corners are read in one pass over the registers, by the procedures of the sign-off installation's SDC file
proc clock_gaps {} {
    set clk [::clock_arrival::sinks clk]
    set ctl_clk [::clock_arrival::sinks ctl_clk]
    lmap corner {SS FF} {
        expr {[::clock_arrival::mean [dict get $clk $corner]] - [::clock_arrival::mean [dict get $ctl_clk $corner]]}
    }
}

# sum of the mean arrival gaps at the corners named
proc clock_miss {corners} {
    set miss 0.0
    foreach corner {SS FF} gap [clock_gaps] {
        if {$corner in $corners} { set miss [expr {$miss + abs($gap)}] }
    }
    return $miss
}

# the ctl_clk delay chain sized, one buffer after the other, for the closest mean arrivals to clk's,
# at both corners or at SS alone
proc balance_clocks {estimate {corners {SS FF}}} {
    set block [ord::get_db_block]
    set chain {}
    foreach inst [$block getInsts] {
        if {[string match ctl_clk_delay* [$inst getName]]} { lappend chain [$inst getName] }
    }
    estimate_parasitics $estimate
    set best_miss [clock_miss $corners]
    foreach name [lsort -dictionary $chain] {
        set inst [$block findInst $name]
        set best [[$inst getMaster] getName]
        foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24} {
            $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_R]
            estimate_parasitics $estimate
            set miss [clock_miss $corners]
            if {$miss < $best_miss} {
                set best ${size}_ASAP7_75t_R
                set best_miss $miss
            }
        }
        $inst swapMaster [[ord::get_db] findMaster $best]
    }
    estimate_parasitics $estimate
    puts [format "balance: clk %.1f ps after ctl_clk at SS, %.1f ps at FF, with delay buffers %s" {*}[clock_gaps] \
        [join [lmap name [lsort -dictionary $chain] { [[$block findInst $name] getMaster] getName }] {, }]]
}

# input ports that reach logic without a buffer of their own, as repair leaves them when it folds a
# port's buffer into the gate behind it; each gets a buffer at its pin again
proc buffer_bare_inputs {} {
    set block [ord::get_db_block]
    set bare {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set loads [$net getITerms]
        if {![llength $loads]} continue
        set first [[[lindex $loads 0] getInst] getMaster]
        if {[llength $loads] == 1 && [regexp {^(BUF|INV)} [$first getName]]} continue
        lappend bare [$bterm getName]
        set box [$bterm getBBox]
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name port_buffer -net_name port_buffer \
            -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
    }
    if {[llength $bare]} { puts "ports: buffers put back behind [join $bare {, }]" }
    return [llength $bare]
}

proc worst_slack {corner side} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return 0.0 }
    sta::time_sta_ui [[lindex $paths 0] slack]
}

# worst and total slack, setup at SS and hold at FF, cell area and clock arrivals
proc report_stage {stage} {
    global block
    report_checks -path_delay max -scenes SS -group_path_count 5 -format end
    report_checks -path_delay min -scenes FF -group_path_count 5 -format end
    report_checks -path_delay max -scenes SS -fields {slew cap fanout input_pins}
    report_checks -path_delay min -scenes FF -fields {slew cap fanout input_pins}
    foreach clock {clk ctl_clk} {
        foreach corner {SS FF} {
            report_clock_latency -clocks $clock -scenes $corner
        }
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_clock_skew -setup
    report_clock_skew -hold
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        foreach clock {clk ctl_clk} {
            foreach corner {SS FF} {
                puts [format "%s: %s mean register clock arrival at %s %.1f ps" $stage $clock $corner [mean_clock_arrival $clock $corner]]
            }
        }
    }
    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend srams [$inst getName] }
    }
    set sram_inputs [get_pins -of_objects [get_cells $srams] -filter "direction == input"]
    foreach corner {SS FF} {
        set paths [find_timing_paths -path_delay min -scenes $corner -to $sram_inputs -group_path_count 1 -sort_by_slack]
        puts [format "%s: SRAM input hold at %s %.1f ps" $stage $corner [sta::time_sta_ui [[lindex $paths 0] slack]]]
    }

    set area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        incr cells
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "%s: setup SS %.1f ps (tns %.1f), hold FF %.1f ps, hold SS %.1f ps, %d cells, %.0f um2, %.0f s" \
        $stage [worst_slack SS max] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [worst_slack FF min] [worst_slack SS min] \
        $cells [expr {$area / $dbu / $dbu}] [elapsed_run_time]]
}
