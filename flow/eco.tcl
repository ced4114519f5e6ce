source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] spares.tcl]

proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# the stage's two modes: cones copies the changed registers' fan-in cones into free sites and lays the spare cells;
# metal reads a patch on spare cells whose new branches a scratch session has routed, and changes no cell
set mode [expr {[info exists ::env(FLOW_ECO_MODE)] ? $::env(FLOW_ECO_MODE) : "cones"}]
if {$mode ni {cones metal}} { error "eco: unknown mode $mode" }

read_corner_libraries {SS FF}
if {$mode eq "metal"} {
    read_views
    read_def $::env(FLOW_ECO_SPLICED)
} else {
    read_db $::env(FLOW_ECO_BASE)
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source [file join $tech fastroute.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set rules [file join $tech rcx_patterns_7m.rules]
set_extraction_rules_file $rules
set start_time [clock seconds]

if {$mode eq "cones"} {
    # the start layout's timing, on its own parasitics
    foreach corner {SS FF} {
        read_spef -corner $corner $::env(FLOW_ECO_BASE_SPEF)
    }
    set setup_before [worst_slack SS max]
    set hold_before [worst_slack FF min]
    puts [format "eco: start setup SS %.1f ps, hold FF %.1f ps" $setup_before $hold_before]

    # slack at the changed registers' inputs
    proc changed_slack {stage} {
        global changed_registers
        set pins [get_pins [lmap name $changed_registers { string cat $name /D }]]
        foreach {side corner} {max SS min FF} {
            set paths [find_timing_paths -path_delay $side -scenes $corner -to $pins -group_path_count 1 -sort_by_slack]
            set slack($side) [sta::time_sta_ui [[lindex $paths 0] slack]]
        }
        puts [format "eco: %s changed registers setup SS %.1f ps, hold FF %.1f ps" $stage $slack(max) $slack(min)]
    }

    # start cells, their places and the start nets
    set start_places [dict create]
    foreach inst [$block getInsts] {
        dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    set start_nets [lmap net [$block getNets] { $net getName }]

    # new names carry the change's name
    proc new_net {name} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block $name]
        if {$net eq "NULL"} { error "eco: net $name exists" }
        return $net
    }

    proc new_inst {master_name name} {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} { error "eco: no cell $master_name" }
        set inst [odb::dbInst_create [ord::get_db_block] $master $name]
        if {$inst eq "NULL"} { error "eco: instance $name exists" }
        return $inst
    }

    # the output of a start register, by its name in the changed netlist
    proc register_output {name pin} {
        set block [ord::get_db_block]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "eco: the start layout has no register $name" }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $name is a [[$inst getMaster] getName] without the pin $pin that the changed netlist reads"
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [new_net "[string map {$ _ [ _ ] _ . _} $name]_$pin"]
            $iterm connect $net
        }
        return $net
    }

    # copy of a cone from eco_cone.py into the layout
    set added {}
    set touched {}
    set old_inputs {}
    proc apply_cone {tag} {
        global cone_roots cone_inputs cone_cells added touched old_inputs
        set block [ord::get_db_block]
        set nets [dict create]
        foreach input $cone_inputs {
            lassign $input number kind ref pin
            switch $kind {
                register { set net [register_output $ref $pin] }
                port {
                    set bterm [$block findBTerm $ref]
                    if {$bterm eq "NULL"} { error "eco: no port $ref" }
                    set net [$bterm getNet]
                }
                constant {
                    set cell [expr {$ref ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
                    set inst [new_inst $cell ${tag}_tie$ref]
                    set net [new_net ${tag}_tie$ref]
                    [$inst findITerm [expr {$ref ? "H" : "L"}]] connect $net
                    lappend added $inst
                }
                default { error "eco: unknown cone input $kind" }
            }
            dict set nets $number $net
            lappend touched [$net getName]
        }
        foreach cell $cone_cells {
            lassign $cell name master pins
            set inst [new_inst $master ${tag}_[incr ::cell_number]]
            foreach {pin number} $pins {
                if {![dict exists $nets $number]} {
                    dict set nets $number [new_net ${tag}_net$number]
                    lappend touched ${tag}_net$number
                }
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL"} { error "eco: $master has no pin $pin" }
                $iterm connect [dict get $nets $number]
            }
            lappend added $inst
        }
        foreach root $cone_roots {
            lassign $root name pin number
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "eco: the start layout has no register $name" }
            set iterm [$inst findITerm $pin]
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect [dict get $nets $number]
            lappend old_inputs $old
            lappend touched [$old getName]
            puts "eco: $name/$pin moved from [$old getName] to [[dict get $nets $number] getName]"
        }
    }

    # gates whose outputs no longer reach anything, back from the registers' old inputs
    proc is_boundary {inst} {
        set master [$inst getMaster]
        expr {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$master getType] ne "CORE"}
    }

    proc has_loads {net} {
        if {[llength [$net getBTerms]]} { return 1 }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { return 1 }
        }
        return 0
    }

    set removed {}
    proc sweep_dead {nets} {
        global removed touched
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {[has_loads $net]} continue
            set drivers {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
            }
            foreach inst $drivers {
                if {[is_boundary $inst]} continue
                set dead 1
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} { set dead 0 }
                }
                if {!$dead} continue
                foreach iterm [$inst getITerms] {
                    set other [$iterm getNet]
                    if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
                    lappend touched [$other getName]
                    if {[$iterm isInputSignal]} { lappend nets $other }
                }
                lappend removed [list [$inst getName] [[$inst getMaster] getName]]
                odb::dbInst_destroy $inst
            }
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }
    }

    # the changes, in order
    remove_fillers
    global_route -start_incremental
    set ::cell_number 0
    set changed_registers {}
    foreach cone $::env(FLOW_ECO_CONES) {
        source $cone
        foreach root $cone_roots { lappend changed_registers [lindex $root 0] }
    }
    changed_slack start
    foreach change $::env(FLOW_ECO_CHANGES) cone $::env(FLOW_ECO_CONES) {
        source $cone
        set before [llength $added]
        apply_cone eco_$change
        puts "eco: $change: [expr {[llength $added] - $before}] cells copied from the changed netlist"
    }
    sweep_dead $old_inputs
    foreach dead $removed {
        puts "eco: removed [lindex $dead 0] ([lindex $dead 1])"
    }

    # new cells beside their loads and drivers
    # each new cell starts at the mean of the placed cells it connects to, a few rounds over the cone
    proc pin_center {iterm} {
        set box [[$iterm getInst] getBBox]
        list [$box xCenter] [$box yCenter]
    }

    foreach round {1 2 3 4 5 6} {
        foreach inst $added {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                foreach other [$net getITerms] {
                    if {[$other getInst] eq $inst} continue
                    if {$round == 1 && [[$other getInst] getPlacementStatus] eq "NONE"} continue
                    lassign [pin_center $other] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {![llength $xs]} continue
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            $inst setPlacementStatus PLACED
        }
    }

    # start cells held while the new ones are legalised
    foreach inst [$block getInsts] {
        if {[dict exists $start_places [$inst getName]]} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_places $name]} continue
        lassign [dict get $start_places $name] x y orient status
        lassign [$inst getLocation] new_x new_y
        if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} { error "eco: start cell $name moved" }
        $inst setPlacementStatus $status
    }
    check_placement -verbose

    # repair on the new cells alone
    # touched nets are timed on estimates and the rest on the start parasitics. Start cells and the nets
    # between them are held, so repair can only size new cells and buffer new nets.
    proc hold_start {value} {
        global start_places touched
        set block [ord::get_db_block]
        foreach name [dict keys $start_places] {
            set inst [$block findInst $name]
            if {$inst ne "NULL"} { $inst setDoNotTouch $value }
        }
        set free [dict create]
        foreach name $touched { dict set free $name 1 }
        foreach net [$block getNets] {
            if {![dict exists $free [$net getName]]} { $net setDoNotTouch $value }
        }
    }

    set masters [dict create]
    foreach inst $added { dict set masters [$inst getName] [[$inst getMaster] getName] }
    hold_start 1
    repair_timing -setup_margin 0 -hold_margin 0
    hold_start 0
    set resized 0
    foreach inst $added {
        if {[[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} { incr resized }
    }
    set buffers 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_places $name] || [dict exists $masters $name]} continue
        incr buffers
        lappend added $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { lappend touched [[$iterm getNet] getName] }
        }
    }
    puts "eco: repair sized $resized new cells and added $buffers buffers"
    if {$buffers || $resized} {
        foreach inst [$block getInsts] {
            if {[dict exists $start_places [$inst getName]]} { $inst setPlacementStatus LOCKED }
        }
        detailed_placement
        foreach name [dict keys $start_places] {
            set inst [$block findInst $name]
            if {$inst ne "NULL"} { $inst setPlacementStatus [lindex [dict get $start_places $name] 3] }
        }
        check_placement -verbose
    }
    foreach inst $added {
        puts [format "eco: placed %s (%s) at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] {*}[lmap v [$inst getLocation] { um $v }]]
    }

    # spare cells in the free sites that are left, placed legally where they are made
    spare_cells_add
    set spare_cells 0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} { incr spare_cells }
    }
    foreach net [$block getNets] {
        if {[string match spare_* [$net getName]]} { lappend touched [$net getName] }
    }

    # nets whose pins changed or moved are routed again
    set rerouted {}
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        lappend rerouted $name
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
    changed_slack global-route
    puts [format "eco: global route setup SS %.1f ps, hold FF %.1f ps" [worst_slack SS max] [worst_slack FF min]]

    set violations [file join $build eco_drc.rpt]
    detailed_route -output_drc $violations -verbose 1
    puts "eco: [detailed_route_num_drvs] violations after detailed routing"

    # filler
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement -verbose
    check_supplies
} else {
    check_placement -verbose
}

# checks
check_antennas
drt::check_drc -output_file [file join $build eco_check_drc.rpt]
set faults [count_wiring_faults]
puts "eco: $faults wiring faults"
save route
if {$mode eq "metal"} {
    # the dead ends of the stubs that cut nets keep above M4 count as wiring faults here and stay
    set violations 0
    set report [open [file join $build eco_check_drc.rpt] r]
    foreach line [split [read $report] \n] {
        if {[string match "violation type:*" $line]} { incr violations }
    }
    close $report
    puts "eco: $violations rule violations in the routed layout, [expr {[clock seconds] - $start_time}] s"
    if {$violations} { error "eco: $violations rule violations are left" }
} else {
    spare_cells_write_list [file join $build spares.csv]
    if {[detailed_route_num_drvs] || $faults} {
        error "eco: [detailed_route_num_drvs] router violations and $faults wiring faults are left"
    }

    extract_parasitics -ext_model_file $rules
    report_stage eco
    changed_slack extracted
    puts [format "eco: %d cells added and %d spare cells, %d removed, %d nets rerouted, setup SS %.1f ps (start %.1f), hold FF %.1f ps (start %.1f), %d s" \
        [llength $added] $spare_cells [llength $removed] [llength $rerouted] [worst_slack SS max] $setup_before [worst_slack FF min] $hold_before \
        [expr {[clock seconds] - $start_time}]]
}
