source scripts/load_block.tcl
set mode $::env(SIGNOFF_MODE)

# CONSTRAINTS
# The mode's own file with the board driver, as sign-off reads it. Port budgets are written out against
# the reference registers that this corner's clock arrivals select.
source [dict get {func flow/cqe.sdc shift flow/cqe_shift.sdc} $mode]
file mkdir $::env(VIEW_OUT)
write_sdc -no_timestamp $::env(VIEW_OUT)/cqe_$mode.sdc
