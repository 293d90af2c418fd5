# Bad input for scripts/check_handoff.tcl: the setup arc of sq_valid in the timing model made 40 ps
# longer than the block's own. The argument is the folder of the copy to damage.
# corner: SS
# says: sq_valid setup to core_clk: .* ps apart
set path [lindex $argv 0]/cqe.lib
set file [open $path]
set text [read $file]
close $file

set pin [string first {pin("sq_valid")} $text]
set start [string first {timing_type : setup_rising;} $text $pin]
if {$pin < 0 || $start < 0} {
  error "no setup arc of sq_valid in $path"
}
set end [string first "timing()" $text $start]
set next_pin [string first "pin(" $text $start]
if {$end < 0 || ($next_pin >= 0 && $next_pin < $end)} {
  set end $next_pin
}
set values [regexp -all -inline -indices {values\("(-?[0-9.]+)"\)} [string range $text $start [expr {$end - 1}]]]
for {set i [expr {[llength $values] - 1}]} {$i > 0} {incr i -2} {
  lassign [lindex $values $i] first last
  set text [string replace $text [expr {$start + $first}] [expr {$start + $last}] \
    [expr {[string range $text [expr {$start + $first}] [expr {$start + $last}]] + 40.0}]]
}

set file [open $path w]
puts -nonewline $file $text
close $file
