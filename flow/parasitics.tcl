source [file join [file dirname [info script]] setup.tcl]

read_views
read_def [file join $build final.def]

# via resistances from the wire values, in ohms per cut
# the technology LEF gives the cut layers no resistance, and the extraction would take every via as a short
set source [open [file join $tech setRC.tcl] r]
set cuts [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $source]]
close $source
if {![llength $cuts]} { error "parasitics: [file join $tech setRC.tcl] gives no via resistance" }
foreach {- layer_name kohms} $cuts {
    [[ord::get_db_tech] findLayer $layer_name] setResistance [expr {1000 * $kohms}]
}

# the kit has one set of extraction rules, so one SPEF serves every corner
extract_parasitics -ext_model_file [file join $tech rcx_patterns_7m.rules]
set spef [file join $build final.spef]
write_spef $spef
puts "parasitics: $spef, with vias of [join [lmap {- layer_name kohms} $cuts { format "%s %.1f" $layer_name [expr {1000 * $kohms}] }] {, }] ohms"
