// Reset synchronizer with asynchronous assertion and synchronous release.
module cqe_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_n
);

  // SYNCHRONIZER STAGES
  (* keep *) logic [2:0] reset_stage_q;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) reset_stage_q <= 3'b000;
    else            reset_stage_q <= {reset_stage_q[1:0], 1'b1};
  end

  // Test mode gives the pin direct control of the domain reset.
  assign rst_n = scan_mode ? rst_pin_n : reset_stage_q[2];

endmodule
