source [file join [file dirname [info script]] setup.tcl]

# no Liberty in this session
# the solver adds a power given by set_pdnsim_inst_power to the one the timer finds, so the timer
# must find none, or each instance would count twice
read_views
read_def [file join $build final.def]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# layer and via resistances from the wire values, in kohm per um and kohm per cut
# set_layer_rc needs the units of a Liberty file, so the values go into the database as ohms per
# square of each layer's width and per cut, where the solver looks when it has no wire values
set source [open [file join $tech setRC.tcl] r]
foreach {- kind layer_name kohms} [regexp -all -inline -line {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} [read $source]] {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$kind eq "layer"} {
        $layer setResistance [expr {1000 * $kohms * [$layer getWidth] / $dbu}]
    } else {
        $layer setResistance [expr {1000 * $kohms}]
    }
}
close $source

# supply of the TT libraries
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# power of each instance on the workload, from the power check of a sign-off run
package require json
set run $::env(FLOW_SIGNOFF_POWER)
set source [open [file join $run report.json] r]
set report [json::json2dict [read $source]]
close $source
if {![dict exists $report checks power figures power_mw value]} {
    error "ir: [file join $run report.json] holds no power check"
}
set signoff_power [expr {[dict get $report checks power figures power_mw value] / 1000.0}]
set workload ""
foreach item [dict get $report checks power items] {
    if {[dict get $item name] eq "total"} { set workload [dict get $item text] }
}
set source [open [file join $run power instances.tsv] r]
gets $source
set powers {}
while {[gets $source line] >= 0} {
    lassign [split $line \t] name - - - - total
    dict set powers $name $total
}
close $source

# SRAM power of the specification, from the limits that the sign-off configuration includes
set configuration [open $::env(FLOW_SIGNOFF_CONFIG) r]
set settings [read $configuration]
close $configuration
if {![regexp {(?n)^include\s*=\s*"([^"]+)"} $settings -> limits_file]} {
    error "ir: $::env(FLOW_SIGNOFF_CONFIG) includes no limits file"
}
set limits [open $limits_file r]
set sram_power {}
foreach {- master milliwatts} [regexp -all -inline -line {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)} [read $limits]] {
    dict set sram_power $master [expr {$milliwatts / 1000.0}]
}
close $limits

# the SRAMs take their Liberty power on the workload and the specification's on top, as in sign-off
set cell_power 0.0
set liberty_sram_power 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set plain_name [string map {\\ {}} $name]
    if {![dict exists $powers $plain_name]} {
        error "ir: [file join $run power instances.tsv] has no power for $plain_name"
    }
    set power [dict get $powers $plain_name]
    if {[$master isBlock]} {
        if {![dict exists $sram_power [$master getName]]} { error "ir: $limits_file gives no power for [$master getName]" }
        set_pdnsim_inst_power -inst $name -power [expr {$power + [dict get $sram_power [$master getName]]}]
        set liberty_sram_power [expr {$liberty_sram_power + $power}]
        dict lappend srams [$master getName] $name
    } elseif {$power > 0} {
        set_pdnsim_inst_power -inst $name -power $power
        set cell_power [expr {$cell_power + $power}]
    }
}
set sram_total 0.0
dict for {master names} $srams {
    set sram_total [expr {$sram_total + [llength $names] * [dict get $sram_power $master]}]
}
set total_power [expr {$cell_power + $liberty_sram_power + $sram_total}]
if {abs($total_power - $signoff_power) > 0.001 * $signoff_power} {
    error [format "ir: the instances' power adds up to %.3f mW where the sign-off run gives %.3f mW" \
        [expr {1000 * $total_power}] [expr {1000 * $signoff_power}]]
}

# feed points of the sign-off configuration, each a square as wide as the M7 strap under it
set results {}
foreach net_name {VDD VSS} {
    if {![regexp "sources\\.$net_name\\s*=\\s*(\[^\\n\]*)" $settings -> given]} {
        error "ir: $::env(FLOW_SIGNOFF_CONFIG) has no \[power\] sources.$net_name"
    }
    set points {}
    foreach {- layer_name x y} [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $given] {
        if {$layer_name ne "M7"} { error "ir: a $net_name feed point lies on $layer_name, not on M7" }
        lappend points [list $x $y]
    }
    set widths {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
            lappend widths [expr {double(min([$wire getDX], [$wire getDY])) / $dbu}]
        }
    }
    set width [tcl::mathfunc::min {*}$widths]
    set sources [file join $build ir_$net_name.vsrc]
    set listing [open $sources w]
    foreach point $points {
        puts $listing [format "%.3f, %.3f, %.3f, %.3f" {*}$point $width [expr {$net_name eq "VDD" ? $supply : 0.0}]]
    }
    close $listing

    set voltages [file join $build ir_$net_name.csv]
    analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages

    # worst instance pin, and worst SRAM pin
    set sram_names [concat {*}[dict values $srams]]
    set worst {0 {} {} {} {} {}}
    set worst_sram {0 {} {} {} {} {}}
    set table [open $voltages r]
    gets $table
    while {[gets $table line] >= 0} {
        lassign [split $line ,] inst pin layer_name x y volts
        set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
        if {$drop > [lindex $worst 0]} { set worst [list $drop $inst $pin $layer_name $x $y] }
        if {$drop > [lindex $worst_sram 0] && $inst in $sram_names} { set worst_sram [list $drop $inst $pin $layer_name $x $y] }
    }
    close $table
    dict set results $net_name [list $worst $worst_sram $points $width]
}

# report
proc drop_row {label worst} {
    global supply
    lassign $worst drop inst pin layer_name x y
    format "%-9s %8.2f mV %7.2f %%   %-18s %-5s %s" $label [expr {1000 * $drop}] [expr {100 * $drop / $supply}] \
        [format "(%.3f, %.3f)" $x $y] $layer_name $inst/$pin
}
proc span {values} {
    set values [lsort -real -unique $values]
    set steps [lsort -unique [lmap low [lrange $values 0 end-1] high [lrange $values 1 end] { format %.3f [expr {$high - $low}] }]]
    format "%.3f to %.3f um by %s" [lindex $values 0] [lindex $values end] [join $steps /]
}

set output [file join $::env(FLOW_VIEWS) ddu_ir.rpt]
set rpt [open $output w]
puts $rpt "Static IR drop of ddu"
puts $rpt ""
puts $rpt "Made by flow/ir_report.tcl with OpenROAD [ord::openroad_version] (analyze_power_grid) on [file join $build final.def]."
puts $rpt [format "Supply %.3f V of the TT libraries, the corner of the sign-off power and IR checks." $supply]
puts $rpt "Each place is the solver's node for the instance pin, with the layer that it gives."
puts $rpt ""
puts $rpt [format "%-9s %11s %9s   %-18s %-5s %s" rail drop "of supply" "place (x, y in um)" layer "instance pin"]
dict for {net_name result} $results {
    puts $rpt [drop_row $net_name [lindex $result 0]]
    puts $rpt [drop_row "$net_name SRAM" [lindex $result 1]]
}
puts $rpt ""
puts $rpt "Power, from the power check of the sign-off run in $run"
puts $rpt [format "  cells  %6.2f mW  each instance on the workload, power/instances.tsv" [expr {1000 * $cell_power}]]
puts $rpt [format "  SRAMs  %6.2f mW  Liberty power on the workload %.2f mW, and \[power\] macro_mw of %s %.2f mW" \
    [expr {1000 * ($liberty_sram_power + $sram_total)}] [expr {1000 * $liberty_sram_power}] $limits_file [expr {1000 * $sram_total}]]
set counts [lmap {master names} $srams {
    format "%d %s at %.1f mW" [llength $names] $master [expr {1000 * [dict get $sram_power $master]}]
}]
puts $rpt "                    ([join $counts {, }])"
puts $rpt [format "  total  %6.2f mW  sign-off: %s" [expr {1000 * $total_power}] $workload]
puts $rpt ""
puts $rpt "Feed points, from \[power\] of $::env(FLOW_SIGNOFF_CONFIG), held at the supply"
dict for {net_name result} $results {
    lassign $result - - points width
    puts $rpt [format "  %s  %d on M7, each a %.3f um square, x %s, y %s" $net_name [llength $points] $width \
        [span [lmap point $points { lindex $point 0 }]] [span [lmap point $points { lindex $point 1 }]]]
}
puts $rpt ""
puts $rpt "Difference from the sign-off IR check"
puts $rpt "  The sign-off check runs the same solver on the same power, feed points and resistances. It turns the feed"
puts $rpt "  points into pins of each net, where this report hands the solver the same squares as a source file."
close $rpt

dict for {net_name result} $results {
    lassign [lindex $result 0] drop inst pin layer_name x y
    puts [format "ir: %s worst drop %.2f mV (%.2f%% of %.2f V) at %s/%s (%.3f, %.3f) %s, %.2f mW in all" $net_name \
        [expr {1000 * $drop}] [expr {100 * $drop / $supply}] $supply $inst $pin $x $y $layer_name \
        [expr {1000 * $total_power}]]
}
