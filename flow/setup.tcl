set platform [file join $::env(FLOW_HOME) platforms asap7]
set build $::env(FLOW_BUILD)
set tech $::env(FLOW_TECH)
set macros {fakeram_256x64 fakeram7_256x34}

# steps that take the layout tool's own commands
source $::env(FLOW_HOOKS)

# a query that finds nothing is an error, in the constraints and in the scripts
proc refuse_empty {command code result operation} {
    if {$code == 0 && $result eq "" && "-quiet" ni $command} {
        error "[lrange $command 0 end] matches nothing"
    }
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    trace add execution $query leave refuse_empty
}

proc read_libraries {} {
    global platform macros
    set libraries [file join $platform lib NLDM]
    foreach vt {RVT LVT SLVT} {
        foreach part {AO_@_SS_nldm_211120.lib.gz INVBUF_@_SS_nldm_220122.lib.gz OA_@_SS_nldm_211120.lib.gz
                      SEQ_@_SS_nldm_220123.lib SIMPLE_@_SS_nldm_211120.lib.gz} {
            read_liberty [file join $libraries asap7sc7p5t_[string map [list @ $vt] $part]]
        }
    }
    foreach macro $macros {
        read_liberty [file join $libraries $macro.lib]
    }
}

proc read_views {} {
    global platform macros tech
    read_lef [file join $tech asap7_tech_7m.lef]
    foreach vt {R L SL} {
        read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
    }
    foreach macro $macros {
        read_lef [file join $platform lef $macro.lef]
    }
}

# constraints, wire values and cells kept out, for every stage that times
proc read_constraints {} {
    global tech
    read_sdc $::env(FLOW_SDC)
    source [file join $tech setRC.tcl]
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* FAx1_*}
}

# worst slew at the scan_en tree's loads with the case on scan_en lifted, as in shift mode
# case analysis holds scan_en in the functional constraints, so its tree is neither timed nor repaired there
proc report_scan_en_slew {stage} {
    unset_case_analysis [get_ports scan_en]
    set worst 0.0
    set worst_pin ""
    foreach net [[ord::get_db_block] getNets] {
        if {![string match scan_en* [$net getName]]} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    set_case_analysis 0 [get_ports scan_en]
    puts [format "%s: scan_en worst load slew %.1f ps at %s" $stage $worst $worst_pin]
}

# every endpoint timed, every register clocked, no loop
# register clock pins that no clock reaches are found by query and must all be spare flops, whose clock
# pins are tied low; the other gaps come from the timer's own constraint check
proc check_constraints {} {
    set known {}
    foreach pin [all_registers -clock [all_clocks] -clock_pins] { dict set known [get_full_name $pin] clocked }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
            dict set known [$inst getName]/CLK spare
        }
    }
    set unclocked {}
    foreach pin [all_registers -clock_pins] {
        if {![dict exists $known [get_full_name $pin]]} { lappend unclocked [get_full_name $pin] }
    }
    if {[llength $unclocked]} {
        error "the constraints leave [llength $unclocked] register clock pins unclocked, such as [lrange $unclocked 0 4]"
    }
    with_output_to_variable found {
        check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints -loops \
            -generated_clocks -clock_gating
    }
    if {[string trim $found] ne ""} {
        puts $found
        error "the constraints leave gaps (check_setup)"
    }
}

# macros inside the core, on the site and row grid, with their M4 pins on tracks, clear of each other's keep-out
proc check_macros {halo} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitchY]
    set keep [expr {round($halo * $dbu)}]
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed in place ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height || [$box yMin] % $m4_pitch} {
            error "macro $name is off the site, row or M4 track grid"
        }
        foreach {other left bottom right top} $placed {
            if {[$box xMin] < $right + $keep && [$box xMax] + $keep > $left && [$box yMin] < $top + $keep && [$box yMax] + $keep > $bottom} {
                error "macro $name overlaps the keep-out of $other"
            }
        }
        lappend placed $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    if {![llength $placed]} { error "the design holds no macro" }
}

# every supply pin on its net, and each net's grid in one piece
proc check_supplies {} {
    set unconnected {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $unconnected]} {
        error "[llength $unconnected] supply pins on no net, such as [lrange $unconnected 0 4]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

proc save {stage} {
    global build
    write_db [file join $build $stage.odb]
    write_def [file join $build $stage.def]
}
