# LEAF CLOCK GATES
# Yosys gates registers that share a load enable with one ICG each. Memories are mapped to flops first,
# so that FIFO storage is gated too. The test enable is tied low here and joined to scan_en by scan_swap.tcl.
# Registers whose synchronous reset does not wait for the enable are left ungated by the pass.
yosys proc
yosys opt_expr
yosys opt_clean
yosys memory -nomap
yosys memory_map
yosys opt_dff
yosys clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CQE_CLOCK_GATE_MIN_BITS)
yosys opt_clean
