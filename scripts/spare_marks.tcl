read_db $::env(MARKS_DATABASE)
set block [ord::get_db_block]

# marks as the database holds them, one instance or tie net a line
set lines {}
foreach inst [$block getInsts] {
    if {[string match spare_i* [$inst getName]]} {
        lappend lines "instance [$inst getName] [$inst isDoNotTouch]"
    }
}
foreach net [$block getNets] {
    if {[string match spare_i*_tielo [$net getName]]} {
        lappend lines "net [$net getName] [$net isDoNotTouch]"
    }
}
if {[llength $lines] == 0} {
    error "spare_marks: no spare in $::env(MARKS_DATABASE)"
}

set report $::env(MARKS_REPORT)
set out [open $report.new w]
puts $out [join $lines \n]
close $out
file rename -force $report.new $report
puts "spare_marks: [llength $lines] marks of $::env(MARKS_DATABASE) in $report"
