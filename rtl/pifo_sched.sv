// Egress packet scheduler: push-in first-out flow sorter with a rate shaper.
module pifo_sched
  import pifo_pkg::*;
#(
  parameter int N_FLOWS = 128
) (
  // CLOCKS AND RESETS
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 fab_clk,
  input  logic                 fab_rst_n,

  // ENQUEUE
  input  logic                 enq_valid,
  output logic                 enq_ready,
  input  logic [DESC_BITS-1:0] enq_desc,
  input  logic [FLOW_BITS-1:0] enq_flow,

  // DEQUEUE
  input  logic                 deq_req,
  output logic                 deq_valid,
  input  logic                 deq_ready,
  output logic [DESC_BITS-1:0] deq_desc,
  output logic [FLOW_BITS-1:0] deq_flow,

  // AHB-LITE
  input  logic                 ahb_hsel,
  input  logic [15:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,
  output logic [31:0]          ahb_hrdata,

  // SCAN
  input  logic                 scan_en,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // RESETS
  // The ports' flops leave service at the edge after the synchronizer's output rises, and the core enters reset
  // one edge later, so no port accepts a transfer at an edge at which the logic behind it is in reset. Both
  // leave reset with the synchronizer's output.
  logic port_reset;
  logic core_reset_held;
  logic core_reset;
  logic fab_reset;
  logic fab_reset_core;

  reset_sync u_core_reset_sync (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset         (port_reset)
  );

  always_ff @(posedge clk) begin
    core_reset_held <= port_reset;
  end

  assign core_reset = port_reset & core_reset_held;

  reset_sync u_fab_reset_sync (
    .clk           (fab_clk),
    .reset_n_async (fab_rst_n),
    .reset         (fab_reset)
  );

  reset_sync u_fab_reset_core_sync (
    .clk           (clk),
    .reset_n_async (fab_rst_n),
    .reset         (fab_reset_core)
  );

  // CLOCK GATES
  logic busy_rank;
  logic busy_flowq;
  logic busy_head;
  logic busy_sched;
  logic busy_elig;
  logic busy_deq;
  logic gclk_rank;
  logic gclk_flowq;
  logic gclk_head;
  logic gclk_sched;
  logic gclk_elig;
  logic gclk_deq;

  pifo_clock_ctrl u_clkctl (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .enq_valid  (enq_valid),
    .deq_req    (deq_req),
    .rank_tail_busy (rank_tail_busy),
    .busy_rank  (busy_rank),
    .busy_flowq (busy_flowq),
    .busy_head  (busy_head),
    .busy_sched (busy_sched),
    .busy_elig  (busy_elig),
    .busy_deq   (busy_deq),
    .gclk_rank  (gclk_rank),
    .gclk_flowq (gclk_flowq),
    .gclk_head  (gclk_head),
    .gclk_sched (gclk_sched),
    .gclk_elig  (gclk_elig),
    .gclk_deq   (gclk_deq)
  );

  // SHARED STATE
  logic [TIME_BITS-1:0]  now;
  logic                  init_active;
  logic [FLOW_BITS-1:0]  init_address;
  logic [LEVELS-1:0]     level_edf;
  logic [VTIME_BITS-1:0] level_vtime [LEVELS];
  logic [TAG_BITS-1:0]   level_stag [LEVELS];

  // ENQUEUE TO FLOW QUEUE
  logic [FLOW_BITS-1:0]   e1_flow;
  logic [COUNT_BITS-1:0]  e1_count;
  logic                   e4_valid;
  logic [FLOW_BITS-1:0]   e4_flow;
  logic [RANK_BITS-1:0]   e4_rank;
  logic [DESC_BITS-1:0]   e4_desc;
  logic                   rank_tail_busy;

  // TAKE
  logic                   pop_allowed;
  logic                   pop_valid;
  logic                   pop_from_insert;
  logic [FLOW_BITS-1:0]   pop_flow;
  logic [FLOW_BITS-1:0]   first_flow;
  logic [FLOW_BITS-1:0]   insert_flow;
  logic                   next_valid;
  logic [RANK_BITS-1:0]   next_rank;
  logic                   pop_data_valid;
  logic [DESC_BITS-1:0]   pop_data_desc;
  logic [FLOW_BITS-1:0]   pop_data_flow;

  // HEAD STAGE
  logic                   backlog_push;
  logic [FLOW_BITS-1:0]   backlog_flow;
  logic [RANK_BITS-1:0]   backlog_rank;
  logic [LENGTH_BITS-1:0] backlog_length;
  logic                   backlog_full;
  logic                   direct_valid;
  logic                   direct_accept;
  logic [N_FLOWS-1:0]     pending;
  logic [N_FLOWS-1:0]     shaped;
  logic                   take_valid;
  logic [FLOW_BITS-1:0]   take_flow;
  logic                   head_read_request;
  logic [FLOW_BITS-1:0]   head_read_flow;
  logic                   head_read_grant;
  logic [RANK_BITS-1:0]   head_read_rank;
  logic [LENGTH_BITS-1:0] head_read_length;
  logic                   head_hold;
  logic                   head_valid;
  logic [FLOW_BITS-1:0]   head_flow;
  logic [RANK_BITS-1:0]   head_rank;
  logic                   head_shaped;
  logic                   head_to_elig;
  logic [TIME_BITS-1:0]   head_time;
  logic                   head_accept_sched;
  logic                   head_accept_elig;
  logic                   head_accept;

  assign head_accept = head_to_elig ? head_accept_elig : head_accept_sched;

  // ELIGIBILITY RELEASE
  logic                   move_valid;
  logic [FLOW_BITS-1:0]   move_flow;
  logic [LEVEL_BITS-1:0]  move_level;
  logic                   move_accept;

  // CONFIGURATION PORTS
  logic                   cfg_rank_request;
  logic                   cfg_rank_write;
  logic [FLOW_BITS-1:0]   cfg_rank_address;
  logic [CFG_BITS-1:0]    cfg_rank_wdata;
  logic                   cfg_rank_done;
  logic [CFG_BITS-1:0]    cfg_rank_rdata;
  logic                   cfg_rate_request;
  logic                   cfg_rate_write;
  logic [FLOW_BITS-1:0]   cfg_rate_address;
  logic [RATE_BITS-1:0]   cfg_rate_wdata;
  logic                   cfg_rate_done;
  logic [RATE_BITS-1:0]   cfg_rate_rdata;
  logic                   cfg_flag_valid;
  logic [FLOW_BITS-1:0]   cfg_flag_flow;
  logic                   cfg_flag_set;
  logic                   cfg_flag_is_set;
  logic [5:0]             shaped_count;

  // STATUS EVENTS
  logic                   event_enqueue;
  logic                   event_drop;
  logic                   event_raise;
  logic                   event_dequeue;
  logic                   event_request_overflow;
  logic [4:0]             rank_stage_held;

  // CROSSING
  logic                   cross_request;
  logic [15:0]            cross_address;
  logic                   cross_write;
  logic [31:0]            cross_wdata;
  logic                   cross_ack;
  logic [31:0]            cross_rdata;
  logic                   cross_error;
  logic                   core_ready;

  pifo_rank #(
    .N_FLOWS (N_FLOWS)
  ) u_rank (
    .clk              (clk),
    .gclk             (gclk_rank),
    .reset            (core_reset),
    .port_reset       (port_reset),
    .enq_valid        (enq_valid),
    .enq_ready        (enq_ready),
    .enq_desc         (enq_desc),
    .enq_flow         (enq_flow),
    .init_active      (init_active),
    .init_address     (init_address),
    .now              (now),
    .level_vtime      (level_vtime),
    .level_stag       (level_stag),
    .e1_flow          (e1_flow),
    .e1_count         (e1_count),
    .e4_valid         (e4_valid),
    .e4_flow          (e4_flow),
    .e4_rank          (e4_rank),
    .e4_desc          (e4_desc),
    .tail_busy        (rank_tail_busy),
    .busy             (busy_rank),
    .cfg_request      (cfg_rank_request),
    .cfg_write        (cfg_rank_write),
    .cfg_address      (cfg_rank_address),
    .cfg_wdata        (cfg_rank_wdata),
    .cfg_done         (cfg_rank_done),
    .cfg_rdata        (cfg_rank_rdata),
    .event_enqueue    (event_enqueue),
    .event_drop       (event_drop),
    .stage_held       (rank_stage_held)
  );

  pifo_flowq #(
    .N_FLOWS (N_FLOWS)
  ) u_flowq (
    .clk               (clk),
    .gclk              (gclk_flowq),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .e1_flow           (e1_flow),
    .e1_count          (e1_count),
    .e4_valid          (e4_valid),
    .e4_flow           (e4_flow),
    .e4_rank           (e4_rank),
    .e4_desc           (e4_desc),
    .pop_valid         (pop_valid),
    .pop_from_insert   (pop_from_insert),
    .first_flow        (first_flow),
    .insert_flow       (insert_flow),
    .next_valid        (next_valid),
    .next_rank         (next_rank),
    .pop_data_valid    (pop_data_valid),
    .pop_data_desc     (pop_data_desc),
    .pop_data_flow     (pop_data_flow),
    .backlog_push      (backlog_push),
    .backlog_flow      (backlog_flow),
    .backlog_rank      (backlog_rank),
    .backlog_length    (backlog_length),
    .backlog_full      (backlog_full),
    .direct_valid      (direct_valid),
    .direct_accept     (direct_accept),
    .pending           (pending),
    .shaped            (shaped),
    .take_valid        (take_valid),
    .take_flow         (take_flow),
    .head_read_request (head_read_request),
    .head_read_flow    (head_read_flow),
    .head_read_grant   (head_read_grant),
    .head_read_rank    (head_read_rank),
    .head_read_length  (head_read_length),
    .head_done         (head_valid & head_accept),
    .head_done_flow    (head_flow),
    .head_done_to_elig (head_to_elig),
    .move_done         (move_valid & move_accept),
    .move_done_flow    (move_flow),
    .cfg_flag_valid    (cfg_flag_valid),
    .cfg_flag_flow     (cfg_flag_flow),
    .cfg_flag_set      (cfg_flag_set),
    .cfg_flag_is_set   (cfg_flag_is_set),
    .shaped_count      (shaped_count),
    .busy              (busy_flowq)
  );

  pifo_head #(
    .N_FLOWS (N_FLOWS)
  ) u_head (
    .clk               (clk),
    .gclk              (gclk_head),
    .reset             (core_reset),
    .now               (now),
    .init_active       (init_active),
    .init_address      (init_address),
    .backlog_push      (backlog_push),
    .backlog_flow      (backlog_flow),
    .backlog_rank      (backlog_rank),
    .backlog_length    (backlog_length),
    .backlog_full      (backlog_full),
    .pending           (pending),
    .shaped            (shaped),
    .take_valid        (take_valid),
    .take_flow         (take_flow),
    .head_read_request (head_read_request),
    .head_read_flow    (head_read_flow),
    .head_read_grant   (head_read_grant),
    .head_read_rank    (head_read_rank),
    .head_read_length  (head_read_length),
    .head_hold         (head_hold),
    .result_valid      (head_valid),
    .result_flow       (head_flow),
    .result_rank       (head_rank),
    .result_shaped     (head_shaped),
    .result_to_elig    (head_to_elig),
    .result_time       (head_time),
    .result_accept     (head_accept),
    .cfg_request       (cfg_rate_request),
    .cfg_write         (cfg_rate_write),
    .cfg_address       (cfg_rate_address),
    .cfg_wdata         (cfg_rate_wdata),
    .cfg_done          (cfg_rate_done),
    .cfg_rdata         (cfg_rate_rdata),
    .busy              (busy_head)
  );

  pifo_sorter #(
    .N_FLOWS (N_FLOWS)
  ) u_sched (
    .clk             (clk),
    .gclk            (gclk_sched),
    .reset           (core_reset),
    .now             (now),
    .level_edf       (level_edf),
    .pop_allowed     (pop_allowed),
    .pop_valid       (pop_valid),
    .pop_from_insert (pop_from_insert),
    .pop_flow        (pop_flow),
    .first_flow      (first_flow),
    .insert_flow     (insert_flow),
    .next_valid      (next_valid),
    .next_rank       (next_rank),
    .move_valid      (move_valid),
    .move_flow       (move_flow),
    .move_level      (move_level),
    .move_accept     (move_accept),
    .head_valid      (head_valid & ~head_to_elig),
    .head_flow       (head_flow),
    .head_rank       (head_rank),
    .head_shaped     (head_shaped),
    .head_accept     (head_accept_sched),
    .direct_valid    (direct_valid),
    .direct_flow     (backlog_flow),
    .direct_rank     (backlog_rank),
    .direct_accept   (direct_accept),
    .level_vtime     (level_vtime),
    .level_stag      (level_stag),
    .event_raise     (event_raise),
    .busy            (busy_sched)
  );

  pifo_elig u_elig (
    .clk            (clk),
    .gclk           (gclk_elig),
    .reset          (core_reset),
    .now            (now),
    .insert_valid   (head_valid & head_to_elig),
    .insert_flow    (head_flow),
    .insert_level   (head_rank[RANK_BITS-1 -: LEVEL_BITS]),
    .insert_time    (head_time),
    .insert_accept  (head_accept_elig),
    .move_valid     (move_valid),
    .move_flow      (move_flow),
    .move_level     (move_level),
    .move_accept    (move_accept),
    .busy           (busy_elig)
  );

  pifo_deq u_deq (
    .clk                    (clk),
    .gclk                   (gclk_deq),
    .reset                  (core_reset),
    .port_reset             (port_reset),
    .deq_req                (deq_req),
    .deq_valid              (deq_valid),
    .deq_ready              (deq_ready),
    .deq_desc               (deq_desc),
    .deq_flow               (deq_flow),
    .head_hold              (head_hold),
    .pop_allowed            (pop_allowed),
    .pop_valid              (pop_valid),
    .pop_data_valid         (pop_data_valid),
    .pop_data_desc          (pop_data_desc),
    .pop_data_flow          (pop_data_flow),
    .event_dequeue          (event_dequeue),
    .event_request_overflow (event_request_overflow),
    .busy                   (busy_deq)
  );

  pifo_csr #(
    .N_FLOWS (N_FLOWS)
  ) u_csr (
    .clk                    (clk),
    .reset                  (core_reset),
    .fab_reset              (fab_reset_core),
    .scan_en                (scan_en),
    .cross_request          (cross_request),
    .cross_address          (cross_address),
    .cross_write            (cross_write),
    .cross_wdata            (cross_wdata),
    .cross_ack              (cross_ack),
    .cross_rdata            (cross_rdata),
    .cross_error            (cross_error),
    .core_ready             (core_ready),
    .now                    (now),
    .init_active            (init_active),
    .init_address           (init_address),
    .level_edf              (level_edf),
    .cfg_rank_request       (cfg_rank_request),
    .cfg_rank_write         (cfg_rank_write),
    .cfg_rank_address       (cfg_rank_address),
    .cfg_rank_wdata         (cfg_rank_wdata),
    .cfg_rank_done          (cfg_rank_done),
    .cfg_rank_rdata         (cfg_rank_rdata),
    .cfg_rate_request       (cfg_rate_request),
    .cfg_rate_write         (cfg_rate_write),
    .cfg_rate_address       (cfg_rate_address),
    .cfg_rate_wdata         (cfg_rate_wdata),
    .cfg_rate_done          (cfg_rate_done),
    .cfg_rate_rdata         (cfg_rate_rdata),
    .cfg_flag_valid         (cfg_flag_valid),
    .cfg_flag_flow          (cfg_flag_flow),
    .cfg_flag_set           (cfg_flag_set),
    .cfg_flag_is_set        (cfg_flag_is_set),
    .shaped_count           (shaped_count),
    .event_enqueue          (event_enqueue),
    .event_drop             (event_drop),
    .event_raise            (event_raise),
    .event_dequeue          (event_dequeue),
    .event_request_overflow (event_request_overflow),
    .rank_stage_held        (rank_stage_held)
  );

  pifo_ahb u_ahb (
    .fab_clk       (fab_clk),
    .fab_reset     (fab_reset),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .cross_request (cross_request),
    .cross_address (cross_address),
    .cross_write   (cross_write),
    .cross_wdata   (cross_wdata),
    .cross_ack     (cross_ack),
    .cross_rdata   (cross_rdata),
    .cross_error   (cross_error),
    .core_ready    (core_ready)
  );

  // CHECKS
  // The checks wait for the first reset, because a random start leaves the checked state random until then.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (core_reset && reset_seen) begin
      assert (!(enq_valid && enq_ready))
        else $error("pifo_sched: descriptor transferred in at an edge in reset");
      assert (!(deq_valid && deq_ready))
        else $error("pifo_sched: descriptor transferred out at an edge in reset");
    end
  end

endmodule
