source [file join [file dirname [info script]] setup.tcl]

# the placement stage's constraint check, once on the placed layout and once with an ordinary
# register's clock pin taken off its net, where it must fail
read_libraries
read_db [file join $build place.odb]
read_constraints
set block [ord::get_db_block]

check_constraints
puts "constraints selftest: the placed layout passes"

foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set register $inst
        break
    }
}
[$register findITerm CLK] disconnect
if {![catch check_constraints message]} {
    error "constraints selftest: [$register getName]/CLK unclocked and the check passed"
}
puts "constraints selftest: [$register getName]/CLK unclocked fails the check as it must: $message"
