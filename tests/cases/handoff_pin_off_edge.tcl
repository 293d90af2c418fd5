# Bad input for scripts/check_handoff.tcl: the abstract's pin sq_valid drawn 0.5 um inside the west edge,
# where a router outside the block can't reach it. The argument is the folder of the copy to damage.
# corner: SS
# says: pin sq_valid M4 shape .* off the boundary
set path [lindex $argv 0]/cqe.lef
set file [open $path]
set text [read $file]
close $file

if {![regexp -indices {PIN sq_valid\n.*?RECT\s+([0-9.]+)\s+[0-9.]+\s+([0-9.]+)\s} $text -> left right]} {
  error "no shape of sq_valid in $path"
}
foreach range [list $right $left] {
  set text [string replace $text {*}$range [format %.3f [expr {[string range $text {*}$range] + 0.5}]]]
}

set file [open $path w]
puts -nonewline $file $text
close $file
