# LEAF CLOCK GATES
# Yosys gates registers that share a load enable with one ICG each. Memories are mapped to flops first,
# so that FIFO storage is gated too. The test enable is tied low here and joined to scan_en by scan_swap.tcl.
# Registers whose synchronous reset does not wait for the enable are left ungated by the pass.
# The pass counts word-level registers, not bits, and most registers have an enable of their own,
# so every enabled register gets a gate.
yosys proc
yosys opt
yosys memory -nomap
yosys memory_map
yosys opt
yosys clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 1
yosys opt_clean
