// Head stage: backlog queue, pending pick, shaper charge and scrubber.
module pifo_head
  import pifo_pkg::*;
#(
  parameter int N_FLOWS = 128
) (
  input  logic                   clk,
  input  logic                   gclk,
  input  logic                   reset,
  input  logic [TIME_BITS-1:0]   now,
  input  logic                   init_active,
  input  logic [FLOW_BITS-1:0]   init_address,

  // FLOW QUEUE
  input  logic                   backlog_push,
  input  logic [FLOW_BITS-1:0]   backlog_flow,
  input  logic [RANK_BITS-1:0]   backlog_rank,
  input  logic [LENGTH_BITS-1:0] backlog_length,
  output logic                   backlog_full,
  input  logic [N_FLOWS-1:0]     pending,
  input  logic [N_FLOWS-1:0]     shaped,
  output logic                   take_valid,
  output logic [FLOW_BITS-1:0]   take_flow,
  output logic                   head_read_request,
  output logic [FLOW_BITS-1:0]   head_read_flow,
  input  logic                   head_read_grant,
  input  logic [RANK_BITS-1:0]   head_read_rank,
  input  logic [LENGTH_BITS-1:0] head_read_length,
  output logic                   head_hold,

  // RESULT
  output logic                   result_valid,
  output logic [FLOW_BITS-1:0]   result_flow,
  output logic [RANK_BITS-1:0]   result_rank,
  output logic                   result_shaped,
  output logic                   result_to_elig,
  output logic [TIME_BITS-1:0]   result_time,
  input  logic                   result_accept,

  // CONFIGURATION ACCESS
  input  logic                   cfg_request,
  input  logic                   cfg_write,
  input  logic [FLOW_BITS-1:0]   cfg_address,
  input  logic [RATE_BITS-1:0]   cfg_wdata,
  output logic                   cfg_done,
  output logic [RATE_BITS-1:0]   cfg_rdata,

  output logic                   busy
);

  localparam int BACKLOG_POINTER_BITS = $clog2(BACKLOG_DEPTH);
  localparam int PICK_DEPTH           = 2;
  localparam int PICK_WIDTH           = 2 ** (FLOW_BITS + 1);
  localparam int PRODUCT_BITS         = LENGTH_BITS + RATE_BITS;
  localparam int SCRUB_BITS           = $clog2(SCRUB_PERIOD);
  localparam int RESULT_DEPTH         = 2;

  // BACKLOG QUEUE
  logic [FLOW_BITS-1:0]            backlog_flows   [BACKLOG_DEPTH];
  logic [RANK_BITS-1:0]            backlog_ranks   [BACKLOG_DEPTH];
  logic [LENGTH_BITS-1:0]          backlog_lengths [BACKLOG_DEPTH];
  logic [BACKLOG_POINTER_BITS-1:0] backlog_read;
  logic [BACKLOG_POINTER_BITS-1:0] backlog_write;
  logic [BACKLOG_POINTER_BITS:0]   backlog_count;
  logic                            backlog_pop;

  assign backlog_full = backlog_count == (BACKLOG_POINTER_BITS + 1)'(BACKLOG_DEPTH);

  always_ff @(posedge gclk) begin
    if (reset) begin
      backlog_read  <= '0;
      backlog_write <= '0;
      backlog_count <= '0;
    end else begin
      if (backlog_push) begin
        backlog_flows[backlog_write]   <= backlog_flow;
        backlog_ranks[backlog_write]   <= backlog_rank;
        backlog_lengths[backlog_write] <= backlog_length;
        backlog_write                  <= backlog_write + 1'b1;
      end
      if (backlog_pop) begin
        backlog_read <= backlog_read + 1'b1;
      end
      backlog_count <= backlog_count + backlog_push - backlog_pop;
    end
  end

  // ROUND-ROBIN PICK OF PENDING FLOWS
  // The lower half of the search holds the pending flows from the pointer on, the upper half all of them, so the
  // first set bit of the whole is the next flow in turn.
  logic [FLOW_BITS-1:0]  pick_pointer;
  logic [PICK_WIDTH-1:0] pick_candidates;
  logic                  pick_found [1:2*PICK_WIDTH-1];
  logic [FLOW_BITS:0]    pick_index [1:2*PICK_WIDTH-1];

  always_comb begin
    pick_candidates = '0;
    for (int flow = 0; flow < N_FLOWS; flow++) begin
      pick_candidates[flow]                  = pending[flow] & (flow >= pick_pointer);
      pick_candidates[PICK_WIDTH / 2 + flow] = pending[flow];
    end
  end

  always_comb begin
    for (int leaf = 0; leaf < PICK_WIDTH; leaf++) begin
      pick_found[PICK_WIDTH + leaf] = pick_candidates[leaf];
      pick_index[PICK_WIDTH + leaf] = leaf[FLOW_BITS:0];
    end
    for (int node = PICK_WIDTH - 1; node >= 1; node--) begin
      pick_found[node] = pick_found[2 * node] | pick_found[2 * node + 1];
      pick_index[node] = pick_found[2 * node] ? pick_index[2 * node] : pick_index[2 * node + 1];
    end
  end

  // PICKED FLOWS
  // A picked flow has left pending for the head stage, so it waits here until its slot at H0.
  logic [FLOW_BITS-1:0] picked_flows [PICK_DEPTH];
  logic                 picked_read;
  logic                 picked_write;
  logic [1:0]           picked_count;
  logic                 picked_pop;

  assign take_valid = pick_found[1] & (picked_count < 2'(PICK_DEPTH));
  assign take_flow  = pick_index[1][FLOW_BITS-1:0];

  always_ff @(posedge gclk) begin
    if (reset) begin
      pick_pointer <= '0;
      picked_read  <= 1'b0;
      picked_write <= 1'b0;
      picked_count <= '0;
    end else begin
      if (take_valid) begin
        pick_pointer               <= take_flow + 1'b1;
        picked_flows[picked_write] <= take_flow;
        picked_write               <= ~picked_write;
      end
      if (picked_pop) begin
        picked_read <= ~picked_read;
      end
      picked_count <= picked_count + take_valid - picked_pop;
    end
  end

  // SCRUB TIMER
  // The request toggles on the free-running clock and the service toggles on the stage's own clock, so a scrub
  // that falls due while the stage clock is off is not lost.
  logic [SCRUB_BITS-1:0] scrub_timer;
  logic                  scrub_request;
  logic                  scrub_served;
  logic                  scrub_due;
  logic [FLOW_BITS-1:0]  scrub_pointer;

  assign scrub_due = scrub_request ^ scrub_served;

  always_ff @(posedge clk) begin
    if (reset) begin
      scrub_timer   <= '0;
      scrub_request <= 1'b0;
    end else begin
      scrub_timer <= scrub_timer + 1'b1;
      if (&scrub_timer & ~scrub_due) begin
        scrub_request <= ~scrub_request;
      end
    end
  end

  // PIPELINE REGISTERS
  logic                    stall;
  logic                    h0_valid;
  logic                    h0_scrub;
  logic                    h0_pending;
  logic [FLOW_BITS-1:0]    h0_flow;
  logic [RANK_BITS-1:0]    h0_rank;
  logic [LENGTH_BITS-1:0]  h0_length;
  logic                    h1_valid;
  logic                    h1_scrub;
  logic                    h1_fresh;     // head-slot data arrives this cycle
  logic                    h1_shaped;
  logic [FLOW_BITS-1:0]    h1_flow;
  logic [RANK_BITS-1:0]    h1_rank;
  logic [LENGTH_BITS-1:0]  h1_length;
  logic                    h2_valid;
  logic                    h2_scrub;
  logic                    h2_shaped;
  logic [FLOW_BITS-1:0]    h2_flow;
  logic [RANK_BITS-1:0]    h2_rank;
  logic [LENGTH_BITS-1:0]  h2_length;
  logic [RATE_BITS-1:0]    h2_rate;
  logic [ELIG_BITS-1:0]    h2_eligible_at;
  logic                    h3_valid;
  logic                    h3_scrub;
  logic                    h3_shaped;
  logic                    h3_rate_zero;
  logic [FLOW_BITS-1:0]    h3_flow;
  logic [RANK_BITS-1:0]    h3_rank;
  logic [ELIG_BITS-1:0]    h3_eligible_at;
  logic [PRODUCT_BITS-1:0] h3_charge;

  // SHAPER MACRO
  logic                 shaper_read_enable;
  logic [FLOW_BITS-1:0] shaper_read_address;
  logic [63:0]          shaper_data;
  logic                 shaper_write_enable;
  logic [FLOW_BITS-1:0] shaper_write_address;
  logic [63:0]          shaper_write_data;
  logic [63:0]          shaper_write_mask;

  sram_1r1w_128x64 u_shaper_mem (
    .clk           (gclk),
    .read_enable   (shaper_read_enable),
    .read_address  (shaper_read_address),
    .read_data     (shaper_data),
    .write_enable  (shaper_write_enable),
    .write_address (shaper_write_address),
    .write_data    (shaper_write_data),
    .write_mask    (shaper_write_mask)
  );

  // H0 CHOICE
  logic h0_reads;
  logic h0_advance;
  logic h0_open;
  logic h0_closed;
  logic scrub_clash;
  logic scrub_load;
  logic backlog_turn;
  logic pending_turn;
  logic pending_next;   // pending flows have the next turn when both sources have work
  logic cfg_waiting;

  assign h0_reads          = h0_valid & ~stall & (h0_scrub | shaped[h0_flow]);
  assign head_read_request = h0_valid & h0_pending & ~stall;
  assign head_read_flow    = h0_flow;
  assign h0_advance        = h0_valid & ~stall & (~h0_pending | head_read_grant);
  assign h0_open           = ~h0_valid | h0_advance;
  assign h0_closed         = cfg_waiting | init_active;

  // A charge ahead of the scrub of its flow has not written yet, so the scrub would read the old time and
  // overwrite the new one. It waits until that flow has left the pipeline.
  assign scrub_clash = (h0_valid & (h0_flow == scrub_pointer)) | (h1_valid & (h1_flow == scrub_pointer)) |
                       (h2_valid & (h2_flow == scrub_pointer)) | (h3_valid & (h3_flow == scrub_pointer));

  assign scrub_load   = h0_open & ~h0_closed & scrub_due & ~scrub_clash;
  assign backlog_turn = (backlog_count != 0) & ((picked_count == 0) | ~pending_next);
  assign pending_turn = (picked_count != 0) & ((backlog_count == 0) | pending_next);
  assign backlog_pop  = h0_open & ~h0_closed & ~scrub_load & backlog_turn;
  assign picked_pop   = h0_open & ~h0_closed & ~scrub_load & pending_turn;

  always_ff @(posedge gclk) begin
    if (reset) begin
      h0_valid      <= 1'b0;
      pending_next  <= 1'b0;
      scrub_served  <= 1'b0;
      scrub_pointer <= '0;
    end else begin
      if (h0_open) begin
        h0_valid   <= scrub_load | backlog_pop | picked_pop;
        h0_scrub   <= scrub_load;
        h0_pending <= picked_pop;
        h0_rank    <= backlog_ranks[backlog_read];
        h0_length  <= backlog_lengths[backlog_read];
        if (scrub_load) begin
          h0_flow <= scrub_pointer;
        end else if (picked_pop) begin
          h0_flow <= picked_flows[picked_read];
        end else begin
          h0_flow <= backlog_flows[backlog_read];
        end
      end
      if (backlog_pop) begin
        pending_next <= 1'b1;
      end else if (picked_pop) begin
        pending_next <= 1'b0;
      end
      if (scrub_load) begin
        scrub_served  <= ~scrub_served;
        scrub_pointer <= (scrub_pointer == FLOW_BITS'(N_FLOWS - 1)) ? '0 : scrub_pointer + 1'b1;
      end
    end
  end

  // HEAD-SLOT READ RETRY
  // The take path wins the descriptor macro, so after seven refusals in a row the take is held for one cycle.
  // Three were too few at full load, where a held take is a missed dequeue.
  logic       head_refused;
  logic [2:0] head_refusals;

  assign head_refused = head_read_request & ~head_read_grant;

  always_ff @(posedge gclk) begin
    if (reset) begin
      head_refusals <= '0;
      head_hold     <= 1'b0;
    end else begin
      head_hold <= head_refused & (head_refusals == 3'd6);
      if (head_refused) begin
        head_refusals <= (head_refusals == 3'd6) ? 3'd0 : head_refusals + 1'b1;
      end else if (head_read_request) begin
        head_refusals <= '0;
      end
    end
  end

  // H1 TO H3
  // Head-slot data is only valid in the cycle after the read, so a stalled H1 keeps it in its own registers.
  logic [RANK_BITS-1:0]   h1_rank_now;
  logic [LENGTH_BITS-1:0] h1_length_now;

  assign h1_rank_now   = h1_fresh ? head_read_rank : h1_rank;
  assign h1_length_now = h1_fresh ? head_read_length : h1_length;

  always_ff @(posedge gclk) begin
    if (reset) begin
      h1_valid <= 1'b0;
      h1_fresh <= 1'b0;
      h2_valid <= 1'b0;
      h3_valid <= 1'b0;
    end else if (stall) begin
      h1_fresh  <= 1'b0;
      h1_rank   <= h1_rank_now;
      h1_length <= h1_length_now;
    end else begin
      h1_valid  <= h0_advance;
      h1_fresh  <= h0_advance & h0_pending;
      h1_scrub  <= h0_scrub;
      h1_shaped <= shaped[h0_flow];
      h1_flow   <= h0_flow;
      h1_rank   <= h0_rank;
      h1_length <= h0_length;

      h2_valid       <= h1_valid;
      h2_scrub       <= h1_scrub;
      h2_shaped      <= h1_shaped;
      h2_flow        <= h1_flow;
      h2_rank        <= h1_rank_now;
      h2_length      <= h1_length_now;
      h2_rate        <= shaper_data[RATE_BITS-1:0];
      h2_eligible_at <= shaper_data[RATE_BITS +: ELIG_BITS];

      h3_valid       <= h2_valid;
      h3_scrub       <= h2_scrub;
      h3_shaped      <= h2_shaped;
      h3_rate_zero   <= h2_rate == '0;
      h3_flow        <= h2_flow;
      h3_rank        <= h2_rank;
      h3_eligible_at <= h2_eligible_at;
      h3_charge      <= PRODUCT_BITS'(h2_length) * PRODUCT_BITS'(h2_rate);
    end
  end

  // H3 CHARGE
  logic [TIME_BITS-1:0] h3_eligible_time;
  logic                 h3_passed;
  logic [ELIG_BITS-1:0] h3_start;
  logic [ELIG_BITS-1:0] h3_finish;
  logic                 h3_to_elig;
  logic                 h3_shaper_op;
  logic                 h3_write;

  assign h3_eligible_time = h3_eligible_at[ELIG_BITS-1 -: TIME_BITS];
  assign h3_passed        = time_before(h3_eligible_time, now);
  assign h3_start         = h3_passed ? {now, {RATE_FRACTION{1'b0}}} : h3_eligible_at;
  assign h3_finish        = h3_start + ELIG_BITS'(h3_charge);
  assign h3_to_elig       = h3_shaped & ~h3_rate_zero & time_before(now, h3_eligible_time);
  assign h3_shaper_op     = h3_valid & (h3_scrub | h3_shaped);
  assign h3_write         = h3_valid & ~stall & (h3_scrub ? h3_passed : h3_shaped & ~h3_rate_zero);

  // CONFIGURATION ACCESS
  // A read takes the read port in a cycle without an H0 read, a write the write port in a cycle without an H3
  // write. H0 takes no new flow while a request waits, so both come within the pipeline depth.
  logic cfg_read_now;
  logic cfg_write_now;

  assign cfg_waiting   = cfg_request & ~cfg_done & ~init_active;
  assign cfg_read_now  = cfg_waiting & ~cfg_write & ~h0_reads & ~(stall & h1_valid & (h1_scrub | h1_shaped));
  assign cfg_write_now = cfg_waiting & cfg_write & ~(h3_shaper_op & ~stall);
  assign cfg_rdata     = shaper_data[RATE_BITS-1:0];

  always_ff @(posedge gclk) begin
    if (reset) begin
      cfg_done <= 1'b0;
    end else begin
      cfg_done <= cfg_read_now | cfg_write_now;
    end
  end

  // SHAPER PORTS
  always_comb begin
    shaper_read_enable  = h0_reads | cfg_read_now;
    shaper_read_address = cfg_read_now ? cfg_address : h0_flow;

    shaper_write_enable  = init_active | cfg_write_now | h3_write;
    shaper_write_address = h3_flow;
    shaper_write_data    = {{(64 - RATE_BITS - ELIG_BITS){1'b0}}, h3_scrub ? h3_start : h3_finish, cfg_wdata};
    shaper_write_mask    = {{(64 - RATE_BITS - ELIG_BITS){1'b0}}, {ELIG_BITS{1'b1}}, {RATE_BITS{1'b0}}};
    if (init_active) begin
      shaper_write_address = init_address;
      shaper_write_data    = '0;
      shaper_write_mask    = '1;
    end else if (cfg_write_now) begin
      shaper_write_address = cfg_address;
      shaper_write_mask    = {{(64 - RATE_BITS){1'b0}}, {RATE_BITS{1'b1}}};
    end
  end

  // RESULT QUEUE
  // The stall is a flop, so it is set while there is still room for the H3 entry that can arrive under it.
  logic                   result_next_valid;
  logic [FLOW_BITS-1:0]   result_next_flow;
  logic [RANK_BITS-1:0]   result_next_rank;
  logic                   result_next_shaped;
  logic                   result_next_to_elig;
  logic [TIME_BITS-1:0]   result_next_time;
  logic                   result_arrive;
  logic                   result_leave;
  logic [1:0]             result_count_next;
  logic                   h3_result_next;

  assign result_arrive     = h3_valid & ~h3_scrub & ~stall;
  assign result_leave      = result_valid & result_accept;
  assign result_count_next = 2'(result_valid) + 2'(result_next_valid) + 2'(result_arrive) - 2'(result_leave);
  assign h3_result_next    = stall ? h3_valid & ~h3_scrub : h2_valid & ~h2_scrub;

  always_ff @(posedge gclk) begin
    if (reset) begin
      stall             <= 1'b0;
      result_valid      <= 1'b0;
      result_next_valid <= 1'b0;
    end else begin
      stall <= (result_count_next == 2'(RESULT_DEPTH)) & h3_result_next;

      if (~result_valid | result_leave) begin
        result_valid <= result_next_valid | result_arrive;
        if (result_next_valid) begin
          result_flow    <= result_next_flow;
          result_rank    <= result_next_rank;
          result_shaped  <= result_next_shaped;
          result_to_elig <= result_next_to_elig;
          result_time    <= result_next_time;
        end else begin
          result_flow    <= h3_flow;
          result_rank    <= h3_rank;
          result_shaped  <= h3_shaped;
          result_to_elig <= h3_to_elig;
          result_time    <= h3_start[ELIG_BITS-1 -: TIME_BITS];
        end
        result_next_valid <= result_next_valid & result_arrive;
      end else if (~result_next_valid) begin
        result_next_valid <= result_arrive;
      end

      if (result_arrive) begin
        result_next_flow    <= h3_flow;
        result_next_rank    <= h3_rank;
        result_next_shaped  <= h3_shaped;
        result_next_to_elig <= h3_to_elig;
        result_next_time    <= h3_start[ELIG_BITS-1 -: TIME_BITS];
      end
    end
  end

  assign busy = (backlog_count != 0) | (picked_count != 0) | (|pending) | scrub_due | cfg_request | cfg_done |
                init_active | h0_valid | h1_valid | h2_valid | h3_valid | result_valid;

  // CHECKS
  // The checks wait for the first reset, because a random start leaves the checked state random until then.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (!reset && reset_seen) begin
      assert (!(backlog_push & backlog_full))
        else $error("pifo_head: backlog push while full");
      assert (!(result_arrive & result_next_valid & ~result_leave))
        else $error("pifo_head: result queue overflow");
    end
  end

endmodule
