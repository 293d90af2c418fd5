# Bad input for scripts/check_handoff.tcl: the FF timing model replaced by the SS one, as when a
# session with several corners loaded writes the fast view with the slow delays, which hides hold
# misses at the chip. The argument is the folder of the copy to damage; VIEWS names the views.
# corner: FF
# says: clock to output from core_clk: .* ps apart
set path [lindex $argv 0]/cqe.lib
set slow $::env(VIEWS)/cqe_ss.lib
if {![file exists $slow]} {
  error "no SS timing model at $slow"
}
file copy -force $slow $path
