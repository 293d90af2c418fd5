// Two-flop synchronizer for single bits, static signals and Gray codes.
module cqe_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* keep *) logic [WIDTH-1:0] sync_stage1_q;
  (* keep *) logic [WIDTH-1:0] sync_stage2_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_stage1_q <= '0;
      sync_stage2_q <= '0;
    end else begin
      sync_stage1_q <= d;
      sync_stage2_q <= sync_stage1_q;
    end
  end

  assign q = sync_stage2_q;

endmodule
