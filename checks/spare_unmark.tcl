# a copy of the layout with one spare cell's untouchable mark cleared, for the spare check's selftest
read_db $::env(CHECK_DB)

set inst [[ord::get_db_block] findInst $::env(CHECK_SPARE)]
if {$inst eq "NULL"} {
    error "no instance $::env(CHECK_SPARE) in $::env(CHECK_DB)"
}
$inst setDoNotTouch 0
puts "spare unmark: [$inst getName] untouchable [$inst isDoNotTouch]"

write_db $::env(CHECK_DB_COPY)
