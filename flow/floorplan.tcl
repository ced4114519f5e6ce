source [file join [file dirname [info script]] setup.tcl]

read_libraries
read_views
read_verilog $::env(FLOW_NETLIST)
link_design ddu
read_constraints
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc snap {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }

# outline
# standard cells are counted after the scan swap, which puts SDFHx1 in place of each DFFHQNx1.
set site_width 0.054
set row_height 0.27
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[string match DFFHQN* [$master getName]]} { incr flops }
    }
}
set db [ord::get_db]
set flop_area [expr {[um [[$db findMaster DFFHQNx1_ASAP7_75t_R] getWidth]] * $row_height}]
set scan_flop_area [expr {[um [[$db findMaster SDFHx1_ASAP7_75t_R] getWidth]] * $row_height}]
# outline fixed at RTL freeze: 50% utilisation at an aspect of 2.2 for the frozen netlist
# FLOW_CORE gives the speed grade's core, width and height in um, derived the same way from its netlist
set core_width 255.744
set core_height 118.80
if {[info exists ::env(FLOW_CORE)]} {
    lassign $::env(FLOW_CORE) core_width core_height
}
puts [format "floorplan: cells %.0f um2 (%d flops to scan), macros %.0f um2, core %.2f x %.2f um at %.1f%%" \
    $cell_area $flops $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $flops * ($scan_flop_area - $flop_area) + $macro_area) / ($core_width * $core_height)}]]

# a margin of four rows (1.08 um) keeps the pins clear of the core's rows and straps
set margin 1.08
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source [file join $tech make_tracks.tcl]

# staging banks
# each pair faces its pins (west edge, M4) into one channel, the west bank mirrored (MY).
# pairs from the west: (0 2) (4 6) under the even byte lanes, (1 3) (5 7) under the odd ones.
# the channel takes the halos and five hold buffers for each of a pair's 148 inputs, with the
# input registers, at 60% density over the bank's height.
set halo 1.08
set strip 20.0
set banks {}
set metadata {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq "fakeram_256x64" && [regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> number]} {
        dict set banks $number $inst
    } elseif {$name eq "fakeram7_256x34"} {
        lappend metadata $inst
    }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7} || [llength $metadata] != 1} {
    error "floorplan: found banks [lsort -integer [dict keys $banks]] and [llength $metadata] metadata SRAMs, not banks 0 to 7 and one"
}
set metadata [lindex $metadata 0]

set bank_width [um [[[dict get $banks 0] getMaster] getWidth]]
set bank_height [um [[[dict get $banks 0] getMaster] getHeight]]
set buffer_area [expr {[um [[$db findMaster BUFx2_ASAP7_75t_R] getWidth]] * $row_height}]
set channel_cells [expr {2 * 74 * (5 * $buffer_area + $scan_flop_area)}]
set channel [snap [expr {2 * $halo + $channel_cells / (0.6 * $bank_height)}] 0.432]
set pair_gap [snap [expr {2 * $halo}] 0.432]
set bank_y [snap [expr {$core_bottom + $strip}] 2.16]
set x $core_left
foreach pair {{0 2} {4 6} {1 3} {5 7}} {
    lassign $pair west east
    set x [expr {$core_left + [snap [expr {$x - $core_left}] $site_width]}]
    place_macro -macro_name [[dict get $banks $west] getName] -location [list $x $bank_y] -orientation MY -exact
    set x [expr {$core_left + [snap [expr {$x + $bank_width + $channel - $core_left}] $site_width]}]
    place_macro -macro_name [[dict get $banks $east] getName] -location [list $x $bank_y] -orientation R0 -exact
    set x [expr {$x + $bank_width + $pair_gap}]
}
set bank_row_end [expr {$x - $pair_gap}]
puts [format "floorplan: bank channel %.3f um, bank row %.2f to %.2f um" $channel $core_left $bank_row_end]

# metadata SRAM at the east end, pins facing the control cluster to its west
set metadata_width [um [[$metadata getMaster] getWidth]]
set metadata_x [expr {floor(($core_right - $metadata_width) / $site_width) * $site_width}]
place_macro -macro_name [$metadata getName] -location [list $metadata_x $bank_y] -orientation R0 -exact
if {$metadata_x - $bank_row_end < 20.0} {
    error [format "floorplan: %.1f um between the bank row and the metadata SRAM leaves no room for the control cluster" \
        [expr {$metadata_x - $bank_row_end}]]
}

foreach inst [concat [dict values $banks] [list $metadata]] {
    $inst setPlacementStatus FIRM
}

# macro legality
check_macros $halo

# rows and taps
# rows are cut one halo round each macro. Taps every 25 um keep every cell within 30 um of one.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo
foreach inst [concat [dict values $banks] [list $metadata]] {
    set box [$inst getBBox]
    set keep [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] \
        [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]
}

# pins
# a pin takes one track and leaves the next one free on its layer. South pins run upright (M3, M5),
# and M5 loses a tenth of its tracks to straps.
proc track_pitch {layer} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
        return [um [lindex [$grid getGridPatternX 0] 2]]
    }
    return [um [lindex [$grid getGridPatternY 0] 2]]
}
proc put_pin {name layer edge position} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set width [um [$tech_layer getWidth]]
    set length [expr {max(0.2, [um [um [$tech_layer getArea]]] / $width)}]
    set die [[ord::get_db_block] getDieArea]
    switch $edge {
        south { set location [list $position [expr {$length / 2}]]; set size [list $width $length] }
        north { set location [list $position [expr {[um [$die yMax]] - $length / 2}]]; set size [list $width $length] }
        west { set location [list [expr {$length / 2}] $position]; set size [list $length $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}
proc on_track {value layer} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set origin [um $origin]
    set step [um $step]
    expr {$origin + round(($value - $origin) / $step) * $step}
}

set south {}
set order_file [open $::env(FLOW_SOUTH_PINS) r]
foreach line [split [read $order_file] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign $line group name
    dict lappend south $group $name
}
close $order_file
set lanes [dict get $south lanes]
set requests [dict get $south requests]

set lane_span [expr {min(170.0, $bank_row_end - $core_left)}]
set m5_capacity [expr {int($lane_span / [track_pitch M5] * 0.9 / 2)}]
set m3_capacity [expr {int($lane_span / [track_pitch M3] / 2)}]
if {[llength $lanes] <= $m5_capacity} {
    set lane_layers {M5}
} elseif {[llength $lanes] <= $m5_capacity + $m3_capacity} {
    set lane_layers {M5 M3}
} else {
    error "floorplan: [llength $lanes] lane pins exceed M5 and M3 ($m5_capacity + $m3_capacity) over $lane_span um"
}
puts [format "floorplan: %d lane pins over %.1f um, M5 holds %d and M3 %d: on %s" \
    [llength $lanes] $lane_span $m5_capacity $m3_capacity [join $lane_layers " and "]]
set step [expr {$lane_span / [llength $lanes]}]
set index 0
foreach name $lanes {
    set layer [lindex $lane_layers [expr {$index % [llength $lane_layers]}]]
    put_pin $name $layer south [on_track [expr {$core_left + ($index + 0.5) * $step}] $layer]
    incr index
}

set request_start [expr {$core_left + $lane_span + 2.0}]
set step [expr {($core_right - $request_start) / [llength $requests]}]
if {$step < 2 * [track_pitch M5]} { error "floorplan: the request pins need [llength $requests] M5 pin places east of the lanes" }
set index 0
foreach name $requests {
    put_pin $name M5 south [on_track [expr {$request_start + ($index + 0.5) * $step}] M5]
    incr index
}

# west: epoch, AXI4-Lite, scan and resets, north of the bank row
set west {}
foreach pattern {epoch_* axil_* scan_* rst_n ctl_rst_n} {
    foreach port [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]] {
        lappend west $port
    }
}
set west_start [expr {$bank_y + $bank_height + 2 * $halo}]
set step [expr {($core_top - $west_start) / [llength $west]}]
if {$step < 2 * [track_pitch M4]} { error "floorplan: the west edge above the banks has no room for [llength $west] pins" }
set index 0
foreach name $west {
    put_pin $name M4 west [on_track [expr {$west_start + ($index + 0.5) * $step}] M4]
    incr index
}

# both clocks together at the middle of the north edge
set middle [expr {($core_left + $core_right) / 2}]
put_pin clk M5 north [on_track [expr {$middle - 0.096}] M5]
put_pin ctl_clk M5 north [on_track [expr {$middle + 0.096}] M5]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "floorplan: pins with no place: [lrange $unplaced 0 9]" }

# scan flops
if {[file exists [file join [file dirname [info script]] scan_swap.tcl]]} {
    source [file join [file dirname [info script]] scan_swap.tcl]
}

save floorplan
