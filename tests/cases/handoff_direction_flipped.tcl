# Bad input for scripts/check_handoff.tcl: the abstract's output cq_valid declared an input.
# The argument is the folder of the copy to damage.
# corner: SS
# says: pin cq_valid direction INPUT in the abstract, OUTPUT in the block
set path [lindex $argv 0]/cqe.lef
set file [open $path]
set text [read $file]
close $file

if {![regexp -indices {PIN cq_valid\n\s*DIRECTION (OUTPUT)} $text -> direction]} {
  error "no output cq_valid in $path"
}
set text [string replace $text {*}$direction INPUT]

set file [open $path w]
puts -nonewline $file $text
close $file
