read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# untouchable mark of every spare cell and spare net
set marks [open $::env(CHECK_MARKS) w]
puts $marks "kind,name,untouchable"
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        puts $marks "cell,[$inst getName],[$inst isDoNotTouch]"
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        puts $marks "net,[$net getName],[$net isDoNotTouch]"
    }
}
close $marks
