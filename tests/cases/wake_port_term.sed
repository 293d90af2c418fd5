# file: cqe_sdlink.sv
# says: sdd_tx_valid
# The busy flag compares the drop flag with its next state, which follows the beat taken this
# cycle, so the SD transmit valid input reaches the root gate's wake flop through sdlink_busy.
s/(tx_drop ^ tx_drop_hold)/(tx_drop ^ tx_drop_next)/
