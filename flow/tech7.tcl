#!/usr/bin/env tclsh

set platform [file join $::env(FLOW_HOME) platforms asap7]
set out [lindex $argv 0]
if {$out eq ""} { error "usage: tclsh flow/tech7.tcl OUTPUT_DIR" }
file mkdir $out

# V9 and Pad hang on M9 alone, so they go with it
set removed {V7 M8 V8 M9 V9 Pad}
set removed_pattern "\\m([join $removed |])\\M"

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc check_clean {path pattern} {
    set number 0
    foreach line [split [read_text $path] \n] {
        incr number
        if {[regexp {^\s*#} $line]} continue
        if {[regexp $pattern $line]} { error "$path:$number still names a removed layer: $line" }
    }
}

# technology lef
set lef_in [file join $platform lef asap7_tech_1x_201209.lef]
set lef_out [file join $out asap7_tech_7m.lef]
set kept {}
set block ""
set block_lines {}
set dropped_blocks {}
foreach line [split [read_text $lef_in] \n] {
    if {$block eq "" && [regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
        set block $name
        set block_kind $kind
        set block_lines [list $line]
        continue
    }
    if {$block ne ""} {
        lappend block_lines $line
        if {[regexp "^END\\s+[string map {. \\.} $block]\\s*$" $line]} {
            set body [join [lrange $block_lines 1 end] \n]
            if {($block_kind eq "LAYER" && $block in $removed)
                || ($block_kind ne "LAYER" && [regexp "LAYER\\s+$removed_pattern\\s*;" $body])} {
                lappend dropped_blocks "$block_kind $block"
            } else {
                lappend kept {*}$block_lines
            }
            set block ""
        }
        continue
    }
    lappend kept $line
}
if {$block ne ""} { error "$lef_in: block $block has no END" }
write_text $lef_out [join $kept \n]
check_clean $lef_out $removed_pattern
puts "tech7: [file tail $lef_out]: removed [join $dropped_blocks {, }]"

# tracks
set tracks_in [file join $platform openRoad make_tracks.tcl]
set tracks_out [file join $out make_tracks.tcl]
set lines {}
set dropped 0
foreach line [split [read_text $tracks_in] \n] {
    if {[regexp "^\\s*make_tracks\\s+$removed_pattern\\s" $line]} { incr dropped; continue }
    lappend lines $line
}
write_text $tracks_out [join $lines \n]
check_clean $tracks_out $removed_pattern
puts "tech7: [file tail $tracks_out]: removed $dropped track patterns"

# layer and via rc
set rc_in [file join $platform setRC.tcl]
set rc_out [file join $out setRC.tcl]
set lines {}
set dropped 0
foreach line [split [read_text $rc_in] \n] {
    if {[regexp "^\\s*set_layer_rc\\s+-(layer|via)\\s+$removed_pattern\\s" $line]} { incr dropped; continue }
    lappend lines $line
}
write_text $rc_out [join $lines \n]
check_clean $rc_out $removed_pattern
puts "tech7: [file tail $rc_out]: removed $dropped set_layer_rc lines"

# global-route layers
# the kit leaves the layer range to make variables (top layer M7 by default, M9 allowed), so the
# kit's defaults are written in and the top is held at M7.
set defaults {}
foreach line [split [read_text [file join $platform config.mk]] \n] {
    if {[regexp {^export\s+((MIN|MAX)_\w*ROUTING_LAYER)\s*\??=\s*(\S+)} $line -> name - value]} {
        dict set defaults $name $value
    }
}
set route_in [file join $platform fastroute.tcl]
set route_out [file join $out fastroute.tcl]
set text [read_text $route_in]
foreach name [regexp -all -inline {\$::env\(\w+\)} $text] {
    regexp {\$::env\((\w+)\)} $name -> variable
    if {![dict exists $defaults $variable]} { error "$route_in: no default for $variable in the kit's config.mk" }
    set value [dict get $defaults $variable]
    if {[regexp {^M(\d+)$} $value -> level] && $level > 7} { set value M7 }
    set text [string map [list $name $value] $text]
}
write_text $route_out $text
check_clean $route_out $removed_pattern
puts "tech7: [file tail $route_out]: [string trim [regsub -all {\s+} $text { }]]"

# extraction rules
# rules are grouped by metal, and each table names the metal above it. M8 (level 8), M9 (9) and
# Pad (10) go, with every table that names them. M7 becomes the top metal and is written as the
# kit writes its own top, with empty UNDER and DIAGUNDER tables and no OVERUNDER.
set rules_in [file join $platform rcx_patterns.rules]
set rules_out [file join $out rcx_patterns_7m.rules]
set top 7
set lines [split [read_text $rules_in] \n]
set output {}
set skip 0
set tables 0
set index 0
set count [llength $lines]
while {$index < $count} {
    set line [lindex $lines $index]
    if {[regexp {^LayerCount\s+(\d+)} $line -> layers]} {
        lappend output "LayerCount $top"
        incr index
        continue
    }
    if {[regexp {^END DensityModel} $line]} {
        set skip 0
        lappend output $line
        incr index
        continue
    }
    if {[regexp {^Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\s*$} $line -> metal family]} {
        set skip [expr {$metal > $top || ($metal == $top && $family eq "OVERUNDER")}]
        if {!$skip && $metal == $top && $family in {UNDER DIAGUNDER}} {
            lappend output $line "WIDTH Table 0 entries: " ""
            set skip 1
        } elseif {!$skip} {
            lappend output $line
        }
        incr index
        continue
    }
    if {[regexp {^Metal\s+(\d+)\s+(.*)$} $line -> metal rest]} {
        set above 0
        regexp {UNDER\s+(\d+)} $rest -> above
        set drop [expr {$skip || $above > $top}]
        set next $index
        incr next
        while {$next < $count && ![regexp {^Metal\s} [lindex $lines $next]] && ![regexp {^END DensityModel} [lindex $lines $next]]} {
            incr next
        }
        if {$drop} {
            incr tables
        } else {
            lappend output {*}[lrange $lines $index [expr {$next - 1}]]
        }
        set index $next
        continue
    }
    if {!$skip} { lappend output $line }
    incr index
}
write_text $rules_out [join $output \n]
puts "tech7: [file tail $rules_out]: LayerCount $layers -> $top, removed $tables tables"
foreach line [split [read_text $rules_out] \n] {
    if {[regexp {^Metal\s+(\d+)\s} $line -> metal] && ($metal > $top || ([string is integer -strict [lindex $line end]] && [lindex $line end] > $top))} {
        error "$rules_out still holds $line"
    }
}
