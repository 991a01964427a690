// Root clock gates of the core units and their enable flops.
module pifo_clock_ctrl (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic enq_valid,
  input  logic deq_req,
  input  logic rank_tail_busy,
  input  logic busy_rank,
  input  logic busy_flowq,
  input  logic busy_head,
  input  logic busy_sched,
  input  logic busy_elig,
  input  logic busy_deq,
  output logic gclk_rank,
  output logic gclk_flowq,
  output logic gclk_head,
  output logic gclk_sched,
  output logic gclk_elig,
  output logic gclk_deq
);

  logic enable_rank;
  logic enable_flowq;
  logic enable_head;
  logic enable_sched;
  logic enable_elig;
  logic enable_deq;

  // ENABLES ONE CYCLE AHEAD
  // Each enable covers the unit's own occupancy and every unit or port that can hand it work within two
  // edges, because the flop and the gate's latch take one edge before the gated clock follows.
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_rank  <= 1'b1;
      enable_flowq <= 1'b1;
      enable_head  <= 1'b1;
      enable_sched <= 1'b1;
      enable_elig  <= 1'b1;
      enable_deq   <= 1'b1;
    end else begin
      enable_rank  <= enq_valid | busy_rank;
      enable_flowq <= rank_tail_busy | busy_flowq | busy_head | busy_sched | busy_elig | busy_deq | deq_req;
      enable_head  <= rank_tail_busy | busy_head | busy_sched | busy_flowq;
      enable_sched <= rank_tail_busy | busy_sched | busy_head | busy_elig | busy_deq | deq_req;
      enable_elig  <= busy_elig | busy_head;
      enable_deq   <= busy_deq | deq_req;
    end
  end

  // GATES
  clock_gate u_gate_rank (
    .clk         (clk),
    .enable      (enable_rank),
    .test_enable (scan_en),
    .gated_clk   (gclk_rank)
  );

  clock_gate u_gate_flowq (
    .clk         (clk),
    .enable      (enable_flowq),
    .test_enable (scan_en),
    .gated_clk   (gclk_flowq)
  );

  clock_gate u_gate_head (
    .clk         (clk),
    .enable      (enable_head),
    .test_enable (scan_en),
    .gated_clk   (gclk_head)
  );

  clock_gate u_gate_sched (
    .clk         (clk),
    .enable      (enable_sched),
    .test_enable (scan_en),
    .gated_clk   (gclk_sched)
  );

  clock_gate u_gate_elig (
    .clk         (clk),
    .enable      (enable_elig),
    .test_enable (scan_en),
    .gated_clk   (gclk_elig)
  );

  clock_gate u_gate_deq (
    .clk         (clk),
    .enable      (enable_deq),
    .test_enable (scan_en),
    .gated_clk   (gclk_deq)
  );

endmodule
