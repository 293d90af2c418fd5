// Asynchronous FIFO with Gray pointers and a flush handshake between its two clock domains.
module cqe_async_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 2
) (
  input  logic             wr_clk,
  input  logic             wr_sync_clk,    // ungated write clock for the synchronizers
  input  logic             wr_rst_n,
  input  logic             wr_flush,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_blocked,
  output logic             wr_wake,        // write side has work for its clock
  output logic             wr_flushed,     // far side reset or flush taken, for one cycle

  input  logic             rd_clk,
  input  logic             rd_sync_clk,    // ungated read clock for the synchronizers
  input  logic             rd_rst_n,
  input  logic             rd_flush,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_blocked,
  output logic             rd_wake,        // read side has work for its clock
  output logic             rd_flushed      // far side reset or flush taken, for one cycle
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR_W = DEPTH_LOG2 + 1;
  localparam logic [PTR_W-1:0] FULL_FLIP = PTR_W'(2'b11) << (PTR_W - 2);

  // Flush request of one side. Bit 1 is the request line seen by the far side.
  typedef enum logic [1:0] {
    IDLE    = 2'b00,
    RELEASE = 2'b01,                   // request dropped, waiting for the acknowledge to fall
    REQUEST = 2'b10,                   // waiting for the acknowledge
    CLEARED = 2'b11                    // own pointer cleared, waiting for reset and flush to end
  } flush_state_t;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  // STORAGE
  logic [WIDTH-1:0] storage_q [DEPTH];

  // WRITE SIDE
  flush_state_t     wr_state_q, wr_state_d;
  logic             wr_pending_q;      // reset seen while releasing, request again
  logic             wr_ack_q;
  logic             wr_blocked_q;
  logic [1:0]       wr_settle_q;       // synchronizer outputs valid after reset
  logic [PTR_W-1:0] wr_bin_q, wr_gray_q, wr_bin_d, wr_gray_d;
  logic             wr_full_q;
  logic             wr_pending_d, wr_ack_d, wr_blocked_d, wr_full_d;
  logic [PTR_W-1:0] wr_far_gray;
  logic             wr_far_req, wr_far_ack;
  logic             wr_trust, wr_see_ack, wr_see_req, wr_take_req, wr_clear, wr_push;

  // READ SIDE
  flush_state_t     rd_state_q, rd_state_d;
  logic             rd_pending_q;
  logic             rd_ack_q;
  logic             rd_blocked_q;
  logic [1:0]       rd_settle_q;
  logic [PTR_W-1:0] rd_bin_q, rd_gray_q, rd_bin_d, rd_gray_d;
  logic             rd_empty_q;
  logic             rd_pending_d, rd_ack_d, rd_blocked_d, rd_empty_d;
  logic [PTR_W-1:0] rd_far_gray;
  logic             rd_far_req, rd_far_ack;
  logic             rd_trust, rd_see_ack, rd_see_req, rd_take_req, rd_clear, rd_pop;

  // SYNCHRONIZERS
  // They run on the ungated clocks, so that a change from the far side is seen while
  // the own side's clock is stopped, and raises the wake output.
  cqe_sync #(.WIDTH(PTR_W)) u_wr_gray_sync (
    .clk (rd_sync_clk), .rst_n (rd_rst_n), .d (wr_gray_q), .q (rd_far_gray)
  );

  // The acknowledge synchronizers keep running through the own reset, so that a
  // side entering reset still sees whether the far side's last acknowledge is up.
  cqe_sync u_wr_request_sync (
    .clk (rd_sync_clk), .rst_n (rd_rst_n), .d (wr_state_q[1]), .q (rd_far_req)
  );

  cqe_sync u_wr_ack_sync (
    .clk (rd_sync_clk), .rst_n (1'b1), .d (wr_ack_q), .q (rd_far_ack)
  );

  cqe_sync #(.WIDTH(PTR_W)) u_rd_gray_sync (
    .clk (wr_sync_clk), .rst_n (wr_rst_n), .d (rd_gray_q), .q (wr_far_gray)
  );

  cqe_sync u_rd_request_sync (
    .clk (wr_sync_clk), .rst_n (wr_rst_n), .d (rd_state_q[1]), .q (wr_far_req)
  );

  cqe_sync u_rd_ack_sync (
    .clk (wr_sync_clk), .rst_n (1'b1), .d (rd_ack_q), .q (wr_far_ack)
  );

  // WRITE HANDSHAKE
  // The request synchronizer is held low by the own reset, and no synchronizer
  // output is read until two cycles after the release.
  assign wr_trust    = wr_settle_q[1];
  assign wr_see_ack  = wr_trust && wr_far_ack;
  assign wr_see_req  = wr_trust && wr_far_req;
  assign wr_take_req = wr_see_req && !wr_ack_q;
  assign wr_clear    = wr_take_req || (wr_state_q == REQUEST && wr_see_ack);

  always_comb begin
    wr_state_d = wr_state_q;
    case (wr_state_q)
      IDLE:    if (wr_flush)   wr_state_d = REQUEST;
      REQUEST: if (wr_see_ack) wr_state_d = CLEARED;
      CLEARED: if (!wr_flush)  wr_state_d = RELEASE;
      RELEASE: begin
        if (wr_trust && !wr_far_ack && (wr_flush || wr_pending_q)) wr_state_d = REQUEST;
        else if (wr_trust && !wr_far_ack)                            wr_state_d = IDLE;
      end
      default: wr_state_d = REQUEST;
    endcase
  end

  assign wr_pending_d = wr_pending_q && wr_state_d == RELEASE;
  assign wr_ack_d     = wr_take_req || (wr_ack_q && !(wr_trust && !wr_far_req));
  assign wr_blocked_d = wr_state_d != IDLE || wr_flush || wr_ack_q || wr_see_req;

  // A reset raises the request at once, except while a release is waiting for the
  // far acknowledge to fall. The acknowledge is read from its synchronizer, which
  // the own reset leaves running, so an unknown state at power-up settles.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_settle_q  <= 2'b00;
      wr_ack_q     <= 1'b0;
      wr_blocked_q <= 1'b1;
      if (wr_state_q == RELEASE && wr_far_ack) begin
        wr_pending_q <= 1'b1;
        wr_state_q   <= RELEASE;
      end else begin
        wr_pending_q <= 1'b0;
        wr_state_q   <= REQUEST;
      end
    end else begin
      wr_settle_q  <= {wr_settle_q[0], 1'b1};
      wr_state_q   <= wr_state_d;
      wr_pending_q <= wr_pending_d;
      wr_ack_q     <= wr_ack_d;
      wr_blocked_q <= wr_blocked_d;
    end
  end

  // WRITE POINTER
  // Pointers are cleared by the handshake only, never by the domain reset, so
  // the far side is always blocked when a pointer jumps.
  assign wr_push = wr_valid && wr_ready;

  always_comb begin
    wr_bin_d  = wr_bin_q;
    wr_gray_d = wr_gray_q;
    if (wr_clear) begin
      wr_bin_d  = '0;
      wr_gray_d = '0;
    end else if (wr_push) begin
      wr_bin_d  = wr_bin_q + 1'b1;
      wr_gray_d = to_gray(wr_bin_d);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_clear || wr_push) begin
      wr_bin_q  <= wr_bin_d;
      wr_gray_q <= wr_gray_d;
    end
  end

  assign wr_full_d = wr_gray_d == (wr_far_gray ^ FULL_FLIP);

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) wr_full_q <= 1'b1;
    else           wr_full_q <= wr_full_d;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) storage_q[wr_bin_q[DEPTH_LOG2-1:0]] <= wr_data;
  end

  // A flush also blocks in its first cycle, before the flop follows. The domain reset asserts at
  // any time, so it blocks only through wr_blocked_q, from the edge that samples it. That keeps the
  // enables of the storage word and the Gray pointer changing at clock edges only, and an entry
  // pushed at that edge is whole.
  assign wr_ready   = !wr_full_q && !wr_blocked_q && !wr_flush;
  assign wr_blocked = wr_blocked_q;
  assign wr_flushed = wr_take_req;

  // WRITE SIDE WAKE
  // High in every cycle in which a write-side flop would change. The full flag is
  // left out while blocked, because the pointers may be unknown until the flush
  // handshake clears them and the flag is not read then.
  assign wr_wake = !wr_settle_q[1]
                || wr_state_d != wr_state_q
                || wr_pending_d != wr_pending_q
                || wr_ack_d != wr_ack_q
                || wr_blocked_d != wr_blocked_q
                || wr_clear
                || wr_push
                || (!wr_blocked_q && wr_full_d != wr_full_q);

  // READ HANDSHAKE
  assign rd_trust    = rd_settle_q[1];
  assign rd_see_ack  = rd_trust && rd_far_ack;
  assign rd_see_req  = rd_trust && rd_far_req;
  assign rd_take_req = rd_see_req && !rd_ack_q;
  assign rd_clear    = rd_take_req || (rd_state_q == REQUEST && rd_see_ack);

  always_comb begin
    rd_state_d = rd_state_q;
    case (rd_state_q)
      IDLE:    if (rd_flush)   rd_state_d = REQUEST;
      REQUEST: if (rd_see_ack) rd_state_d = CLEARED;
      CLEARED: if (!rd_flush)  rd_state_d = RELEASE;
      RELEASE: begin
        if (rd_trust && !rd_far_ack && (rd_flush || rd_pending_q)) rd_state_d = REQUEST;
        else if (rd_trust && !rd_far_ack)                            rd_state_d = IDLE;
      end
      default: rd_state_d = REQUEST;
    endcase
  end

  assign rd_pending_d = rd_pending_q && rd_state_d == RELEASE;
  assign rd_ack_d     = rd_take_req || (rd_ack_q && !(rd_trust && !rd_far_req));
  assign rd_blocked_d = rd_state_d != IDLE || rd_flush || rd_ack_q || rd_see_req;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_settle_q  <= 2'b00;
      rd_ack_q     <= 1'b0;
      rd_blocked_q <= 1'b1;
      if (rd_state_q == RELEASE && rd_far_ack) begin
        rd_pending_q <= 1'b1;
        rd_state_q   <= RELEASE;
      end else begin
        rd_pending_q <= 1'b0;
        rd_state_q   <= REQUEST;
      end
    end else begin
      rd_settle_q  <= {rd_settle_q[0], 1'b1};
      rd_state_q   <= rd_state_d;
      rd_pending_q <= rd_pending_d;
      rd_ack_q     <= rd_ack_d;
      rd_blocked_q <= rd_blocked_d;
    end
  end

  // READ POINTER
  assign rd_pop = rd_valid && rd_ready;

  always_comb begin
    rd_bin_d  = rd_bin_q;
    rd_gray_d = rd_gray_q;
    if (rd_clear) begin
      rd_bin_d  = '0;
      rd_gray_d = '0;
    end else if (rd_pop) begin
      rd_bin_d  = rd_bin_q + 1'b1;
      rd_gray_d = to_gray(rd_bin_d);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_clear || rd_pop) begin
      rd_bin_q  <= rd_bin_d;
      rd_gray_q <= rd_gray_d;
    end
  end

  assign rd_empty_d = rd_gray_d == rd_far_gray;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) rd_empty_q <= 1'b1;
    else           rd_empty_q <= rd_empty_d;
  end

  // As on the write side, the domain reset blocks only through rd_blocked_q.
  assign rd_valid   = !rd_empty_q && !rd_blocked_q && !rd_flush;
  assign rd_data    = storage_q[rd_bin_q[DEPTH_LOG2-1:0]];
  assign rd_blocked = rd_blocked_q;
  assign rd_flushed = rd_take_req;

  // READ SIDE WAKE
  assign rd_wake = !rd_settle_q[1]
                || rd_state_d != rd_state_q
                || rd_pending_d != rd_pending_q
                || rd_ack_d != rd_ack_q
                || rd_blocked_d != rd_blocked_q
                || rd_clear
                || rd_pop
                || (!rd_blocked_q && rd_empty_d != rd_empty_q);

endmodule
