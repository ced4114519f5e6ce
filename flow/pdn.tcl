source [file join [file dirname [info script]] setup.tcl]

read_db [file join $build floorplan.odb]
set block [ord::get_db_block]
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M5 straps feed the rails every 10.8 um, and M6 and M7 carry the current across. The feed
# points lie on M7, one every 20 um along each strap, so its straps of one net stand 20 um apart.
# M6 is twice its first width, and the M5 straps over the SRAMs nearly so, because the west bank, 15 um
# from its nearest VDD strap on M7, dropped 3.03% with the first grid.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 9.456 -pitch 20.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen sets V6 cuts 34 nm apart and the KLayout deck wants 45 nm (V6.S.1-3)
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM grids
# M5 straps over each SRAM cross its M4 supply stripes. Its halo is half the rows' one, so the
# core straps still reach the rails next to the macro.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x34} -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid srams -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

check_supplies

# strap shares of the routing tracks
# a track counts as lost along a strap where its wire would come within the layer's spacing.
set core [$block getCoreArea]
set limits {M3 0.10 M4 0.10 M5 0.10 M6 0.25 M7 0.25}
set technology [ord::get_db_tech]
foreach {layer_name limit} $limits {
    set layer [$technology findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    if {$vertical} {
        set tracks [$grid getGridX]
        set length [expr {[$core yMax] - [$core yMin]}]
    } else {
        set tracks [$grid getGridY]
        set length [expr {[$core xMax] - [$core xMin]}]
    }
    set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set lost 0.0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $layer || [$wire getWireShapeType] eq "FOLLOWPIN"} continue
                if {$vertical} {
                    set low [expr {[$wire xMin] - $reach}]
                    set high [expr {[$wire xMax] + $reach}]
                    set run [expr {min([$wire yMax], [$core yMax]) - max([$wire yMin], [$core yMin])}]
                } else {
                    set low [expr {[$wire yMin] - $reach}]
                    set high [expr {[$wire yMax] + $reach}]
                    set run [expr {min([$wire xMax], [$core xMax]) - max([$wire xMin], [$core xMin])}]
                }
                if {$run <= 0} continue
                foreach track $tracks {
                    if {$track > $low && $track < $high} { set lost [expr {$lost + $run}] }
                }
            }
        }
    }
    set inside 0
    foreach track $tracks {
        if {$vertical ? ($track >= [$core xMin] && $track <= [$core xMax]) : ($track >= [$core yMin] && $track <= [$core yMax])} { incr inside }
    }
    set share [expr {$lost / ($inside * double($length))}]
    puts [format "pdn: straps take %.1f%% of the %s tracks (limit %.0f%%)" [expr {100 * $share}] $layer_name [expr {100 * $limit}]]
    if {$share > $limit} { error "pdn: straps take more than [expr {100 * $limit}]% of the $layer_name tracks" }
}

# feed points
# the supply enters on the M7 straps every 20 um, at the points that signoff/ddu.toml lists
set points {}
foreach net_name {VDD VSS} {
    set found {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
            set x [um [expr {([$wire xMin] + [$wire xMax]) / 2}]]
            for {set y [expr {[um [$core yMin]] + 10.0}]} {$y < [um [$core yMax]]} {set y [expr {$y + 20.0}]} {
                lappend found [list $x $y]
            }
        }
    }
    set found [lsort -real -index 0 [lsort -real -index 1 [lsort -unique $found]]]
    dict set points $net_name [lmap point $found { format {["M7", %.3f, %.3f]} {*}$point }]
}
set listing [open [file join $build power_sources.toml] w]
dict for {net_name found} $points {
    puts $listing "sources.$net_name = \[[join $found {, }]\]"
}
close $listing
set configuration [open $::env(FLOW_SIGNOFF_CONFIG) r]
set text [read $configuration]
close $configuration
dict for {net_name found} $points {
    if {![regexp "sources\\.$net_name\\s*=\\s*(\[^\\n\]*)" $text -> given]} {
        error "pdn: $::env(FLOW_SIGNOFF_CONFIG) has no \[power\] sources.$net_name; see [file join $build power_sources.toml]"
    }
    set listed {}
    foreach {- x y} [regexp -all -inline {\["M7",\s*([-0-9.]+),\s*([-0-9.]+)\]} $given] {
        lappend listed [format {["M7", %.3f, %.3f]} $x $y]
    }
    if {$listed ne $found} {
        error "pdn: the $net_name feed points of $::env(FLOW_SIGNOFF_CONFIG) are not those of this grid; see [file join $build power_sources.toml]"
    }
}

save pdn
