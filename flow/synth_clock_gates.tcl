# LEAF CLOCK GATES
# Yosys gates registers that share a load enable with one ICG each. Memories are mapped to flops first,
# so that FIFO storage is gated too. The test enable is tied low here and joined to scan_en by scan_swap.tcl.
# Registers whose synchronous reset does not wait for the enable are left ungated by the pass.
# The pass counts word-level registers, not bits, and most registers have an enable of their own,
# so every enabled register gets a gate.
yosys proc
yosys opt

# MEMORIES
# The memory pass is run step by step without memory_dff and opt_mem_widen. memory_dff moved three
# registers into read ports (the SD status queue's read pointer, the pointer unit's read index and
# the free tag), where memory_map cloned them as unnamed flops, and opt_mem_widen joined the stages
# of the pointer response and the CRC lanes into single words. Without them the RTL names are kept.
yosys opt_mem
yosys opt_mem_priority
yosys opt_mem_feedback
yosys memory_bmux2rom
yosys opt_clean
yosys memory_share
yosys opt_clean
yosys memory_collect
yosys memory_map
yosys opt

yosys clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 1
yosys opt_clean

# DUPLICATE REGISTERS
# Registers that equal another one are kept apart instead of merged, so that every RTL register keeps
# a flop of its own name. These are the SRAM wrappers' input registers, the FIFOs' settle stages, the
# completion ready bits, the context's acknowledges and read pipes, and the order table's group bounds.
foreach pattern {cqe_ram_*/w:in_*_q cqe_ram_*/w:read_done_q cqe_async_fifo*/w:*_settle_q cqe_async_fifo*/w:*_trust
                 cqe_backend*/w:cpl_ready cqe_backend*/w:fl_cpl_ready cqe_context*/w:*_rd_ack cqe_context*/w:*_pipe
                 cqe_context*/w:*_rsp_valid cqe_order*/w:new_group_*} {
  yosys setattr -set keep 1 $pattern {%ci1:+[Q]} */t:* %i
}
