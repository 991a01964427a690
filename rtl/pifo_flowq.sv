// Per-flow ring state, next ranks and the eight descriptor memories.
module pifo_flowq
  import pifo_pkg::*;
#(
  parameter int N_FLOWS = 128
) (
  input  logic                   clk,
  input  logic                   gclk,
  input  logic                   reset,
  input  logic                   scan_en,

  // ENQUEUE
  input  logic [FLOW_BITS-1:0]   e1_flow,
  output logic [COUNT_BITS-1:0]  e1_count,
  input  logic                   e4_valid,
  input  logic [FLOW_BITS-1:0]   e4_flow,
  input  logic [RANK_BITS-1:0]   e4_rank,
  input  logic [DESC_BITS-1:0]   e4_desc,

  // TAKE
  input  logic                   pop_valid,
  input  logic                   pop_from_insert,
  input  logic [FLOW_BITS-1:0]   first_flow,
  input  logic [FLOW_BITS-1:0]   insert_flow,
  output logic                   next_valid,
  output logic [RANK_BITS-1:0]   next_rank,
  output logic                   pop_data_valid,
  output logic [DESC_BITS-1:0]   pop_data_desc,
  output logic [FLOW_BITS-1:0]   pop_data_flow,

  // HEAD STAGE
  output logic                   backlog_push,
  output logic [FLOW_BITS-1:0]   backlog_flow,
  output logic [RANK_BITS-1:0]   backlog_rank,
  output logic [LENGTH_BITS-1:0] backlog_length,
  input  logic                   backlog_full,
  output logic                   direct_valid,
  input  logic                   direct_accept,
  output logic [N_FLOWS-1:0]     pending,
  output logic [N_FLOWS-1:0]     shaped,
  input  logic                   take_valid,
  input  logic [FLOW_BITS-1:0]   take_flow,
  input  logic                   head_read_request,
  input  logic [FLOW_BITS-1:0]   head_read_flow,
  output logic                   head_read_grant,
  output logic [RANK_BITS-1:0]   head_read_rank,
  output logic [LENGTH_BITS-1:0] head_read_length,
  input  logic                   head_done,
  input  logic [FLOW_BITS-1:0]   head_done_flow,
  input  logic                   head_done_to_elig,
  input  logic                   move_done,
  input  logic [FLOW_BITS-1:0]   move_done_flow,

  // SHAPED FLAGS
  input  logic                   cfg_flag_valid,
  input  logic [FLOW_BITS-1:0]   cfg_flag_flow,
  input  logic                   cfg_flag_set,
  output logic                   cfg_flag_is_set,
  output logic [5:0]             shaped_count,

  output logic                   busy
);

  localparam int WORD_BITS = RANK_BITS + DESC_BITS;
  localparam int TOTAL_BITS = $clog2(N_FLOWS * SLOTS + 1);

  function automatic logic [N_FLOWS-1:0] flow_select(input logic enable, input logic [FLOW_BITS-1:0] flow);
    return enable ? N_FLOWS'(1) << flow : '0;
  endfunction

  // PER-FLOW STATE
  // The tail slot is head + count, so it is not stored.
  logic [SLOT_BITS-1:0]  head [N_FLOWS];
  logic [COUNT_BITS-1:0] count [N_FLOWS];
  logic [RANK_BITS-1:0]  stored_rank [N_FLOWS];   // rank of slot head + 1
  logic [N_FLOWS-1:0]    clear_shaped;
  logic [N_FLOWS-1:0]    in_head;
  logic [N_FLOWS-1:0]    in_elig;
  logic [TOTAL_BITS-1:0] total;

  // MEMORY PORTS
  logic [SLOTS-1:0]     read_enable;
  logic [FLOW_BITS-1:0] read_address [SLOTS];
  logic [WORD_BITS-1:0] read_data [SLOTS];
  logic [SLOTS-1:0]     write_enable;

  // LAST TAKE
  logic                 pop_q_valid;
  logic [FLOW_BITS-1:0] pop_q_flow;
  logic [SLOT_BITS-1:0] pop_q_slot;
  logic                 pop_q_refresh;
  logic [RANK_BITS-1:0] refresh_rank;

  assign refresh_rank = read_data[pop_q_slot + SLOT_BITS'(2)][WORD_BITS-1 -: RANK_BITS];

  // TAKE CANDIDATES
  // Both flows that can be taken are looked up from flops in parallel, so the take decision only selects late.
  logic [FLOW_BITS-1:0]  candidate_flow [2];
  logic [SLOT_BITS-1:0]  candidate_head [2];
  logic [COUNT_BITS-1:0] candidate_count [2];
  logic                  candidate_shaped [2];
  logic                  candidate_e4 [2];
  logic                  candidate_refreshed [2];
  logic [RANK_BITS-1:0]  candidate_next_rank [2];

  assign candidate_flow[0] = insert_flow;
  assign candidate_flow[1] = first_flow;

  for (genvar c = 0; c < 2; c++) begin : g_candidate
    assign candidate_head[c] = head[candidate_flow[c]];
    assign candidate_count[c] = count[candidate_flow[c]];
    assign candidate_shaped[c] = shaped[candidate_flow[c]];
    assign candidate_e4[c] = e4_valid & (e4_flow == candidate_flow[c]);
    assign candidate_refreshed[c] = pop_q_valid & pop_q_refresh & (pop_q_flow == candidate_flow[c]);

    // E4 writing slot head + 1 comes first, then refresh data arriving from the last take, then the stored rank
    always_comb begin
      if (candidate_e4[c] & (candidate_count[c] == COUNT_BITS'(1))) begin
        candidate_next_rank[c] = e4_rank;
      end else if (candidate_refreshed[c]) begin
        candidate_next_rank[c] = refresh_rank;
      end else begin
        candidate_next_rank[c] = stored_rank[candidate_flow[c]];
      end
    end
  end

  // TAKEN FLOW
  logic [FLOW_BITS-1:0]  taken_flow;
  logic [SLOT_BITS-1:0]  taken_head;
  logic [COUNT_BITS-1:0] taken_count;
  logic                  taken_shaped;
  logic                  taken_e4;
  logic                  taken_refreshed;
  logic                  taken_keeps;
  logic                  taken_refresh;
  logic [SLOT_BITS-1:0]  refresh_slot;

  assign taken_flow = pop_from_insert ? candidate_flow[0] : candidate_flow[1];
  assign taken_head = pop_from_insert ? candidate_head[0] : candidate_head[1];
  assign taken_count = pop_from_insert ? candidate_count[0] : candidate_count[1];
  assign taken_shaped = pop_from_insert ? candidate_shaped[0] : candidate_shaped[1];
  assign taken_e4 = pop_from_insert ? candidate_e4[0] : candidate_e4[1];
  assign taken_refreshed = pop_from_insert ? candidate_refreshed[0] : candidate_refreshed[1];
  assign next_rank = pop_from_insert ? candidate_next_rank[0] : candidate_next_rank[1];

  assign taken_keeps = (taken_count >= COUNT_BITS'(2)) | taken_e4;
  assign next_valid = ~taken_shaped & taken_keeps;
  assign taken_refresh = taken_count >= COUNT_BITS'(3);
  assign refresh_slot = taken_head + SLOT_BITS'(2);

  // ENQUEUE WRITE
  logic [SLOT_BITS-1:0]  e4_head;
  logic [COUNT_BITS-1:0] e4_count;
  logic [SLOT_BITS-1:0]  e4_slot;
  logic                  e4_taken;
  logic                  e4_new;
  logic                  e4_queued;
  logic [COUNT_BITS-1:0] e4_count_next;
  logic                  e4_next_slot;

  assign e4_head = head[e4_flow];
  assign e4_count = count[e4_flow];
  assign e4_slot = e4_head + e4_count[SLOT_BITS-1:0];
  assign e4_taken = pop_valid & taken_e4;
  assign e4_new = e4_valid & (e4_count == '0);
  assign e4_count_next = e4_taken ? e4_count : e4_count + COUNT_BITS'(1);
  // E4 writes the slot after the head that this edge leaves
  assign e4_next_slot = e4_taken ? (e4_count == COUNT_BITS'(2)) : (e4_count == COUNT_BITS'(1));

  assign e1_count = count[e1_flow];

  // A newly backlogged unshaped flow goes straight to the insert register when no other source needs it, which
  // keeps one flow's credit loop short; otherwise it waits in the head stage.
  assign direct_valid = e4_new & ~shaped[e4_flow];
  assign e4_queued = e4_new & ~direct_accept;
  assign backlog_push = e4_queued & ~backlog_full;
  assign backlog_flow = e4_flow;
  assign backlog_rank = e4_rank;
  assign backlog_length = e4_desc[32 +: LENGTH_BITS];

  // FLOW SELECTS
  logic [N_FLOWS-1:0] e4_select;
  logic [N_FLOWS-1:0] take_select;
  logic [N_FLOWS-1:0] e4_rank_select;
  logic [N_FLOWS-1:0] refresh_select;
  logic [N_FLOWS-1:0] new_select;
  logic [N_FLOWS-1:0] head_take_select;
  logic [N_FLOWS-1:0] head_done_select;
  logic [N_FLOWS-1:0] move_done_select;
  logic [N_FLOWS-1:0] flag_select;
  logic [N_FLOWS-1:0] shaped_drop;

  assign e4_select = flow_select(e4_valid, e4_flow);
  assign take_select = flow_select(pop_valid, taken_flow);
  assign e4_rank_select = flow_select(e4_valid & e4_next_slot, e4_flow);
  // A refresh is dropped when its flow is taken again, because that take reads the following slot
  assign refresh_select = flow_select(pop_q_valid & pop_q_refresh & ~(pop_valid & taken_refreshed), pop_q_flow);
  assign new_select = flow_select(e4_queued, e4_flow);
  assign head_take_select = flow_select(take_valid, take_flow);
  assign head_done_select = flow_select(head_done, head_done_flow);
  assign move_done_select = flow_select(move_done, move_done_flow);
  assign flag_select = flow_select(cfg_flag_valid, cfg_flag_flow);
  assign shaped_drop = clear_shaped & ~in_head & ~in_elig;

  // FLOW CLOCK GATES
  // A flow's ring state, next rank, eligibility flag and shaped flags change only in a cycle in which a flop names
  // the flow: the E4 stage, the two take candidates, the last take, the head stage's result, the eligibility
  // sorter's move or a flag write, or when its cleared flag drops. The gate's enable is the union of these, so it
  // never misses a load. Synthesis may still gate the next rank behind it.
  logic [N_FLOWS-1:0] flow_enable;
  logic [N_FLOWS-1:0] flow_clk;

  assign flow_enable = {N_FLOWS{reset}} | e4_select | flow_select(1'b1, insert_flow) | flow_select(1'b1, first_flow)
                       | flow_select(1'b1, pop_q_flow) | flow_select(1'b1, head_done_flow)
                       | flow_select(1'b1, move_done_flow) | flag_select | shaped_drop;

  for (genvar f = 0; f < N_FLOWS; f++) begin : g_flow
    clock_gate u_gate (
      .clk         (gclk),
      .enable      (flow_enable[f]),
      .test_enable (scan_en),
      .gated_clk   (flow_clk[f])
    );

    // RING STATE AND NEXT RANK
    // Each flow's registers are its own, because an array written on 128 clocks reads as a memory that the
    // sign-off's RTL reader cannot map.
    logic [SLOT_BITS-1:0]  flow_head;
    logic [COUNT_BITS-1:0] flow_count;
    logic [RANK_BITS-1:0]  flow_rank;

    assign head[f] = flow_head;
    assign count[f] = flow_count;
    assign stored_rank[f] = flow_rank;

    always_ff @(posedge flow_clk[f]) begin
      if (reset) begin
        flow_head <= '0;
        flow_count <= '0;
      end else begin
        if (e4_select[f]) begin
          flow_count <= e4_count_next;
        end else if (take_select[f]) begin
          flow_count <= taken_count - COUNT_BITS'(1);
        end
        if (take_select[f]) begin
          flow_head <= taken_head + SLOT_BITS'(1);
        end
      end
    end

    always_ff @(posedge flow_clk[f]) begin
      if (e4_rank_select[f]) begin
        flow_rank <= e4_rank;
      end else if (refresh_select[f]) begin
        flow_rank <= refresh_rank;
      end
    end

    // ELIGIBILITY AND SHAPED FLAGS
    // A cleared flag stays set until the flow has left the head stage and the eligibility sorter.
    always_ff @(posedge flow_clk[f]) begin
      if (reset) begin
        in_elig[f] <= 1'b0;
        shaped[f] <= 1'b0;
        clear_shaped[f] <= 1'b0;
      end else begin
        in_elig[f] <= (in_elig[f] & ~move_done_select[f]) | (head_done_select[f] & head_done_to_elig);
        shaped[f] <= (shaped[f] & ~shaped_drop[f]) | (flag_select[f] & cfg_flag_set);
        clear_shaped[f] <= ((clear_shaped[f] & ~shaped_drop[f]) | (flag_select[f] & ~cfg_flag_set))
                           & ~(flag_select[f] & cfg_flag_set);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      total <= '0;
    end else begin
      total <= total + TOTAL_BITS'(e4_valid) - TOTAL_BITS'(pop_valid);
    end
  end

  // FLOW LOCATION
  // A flow with descriptors and none of these bits set is in the scheduling sorter or its insert register.
  always_ff @(posedge gclk) begin
    if (reset) begin
      pending <= '0;
      in_head <= '0;
    end else begin
      pending <= (pending & ~head_take_select)
                 | (new_select & {N_FLOWS{backlog_full}})
                 | (take_select & {N_FLOWS{taken_shaped & taken_keeps}});
      in_head <= (in_head & ~head_done_select) | (new_select & {N_FLOWS{~backlog_full}}) | head_take_select;
    end
  end

  assign cfg_flag_is_set = shaped[cfg_flag_flow];

  logic [5:0] shaped_total;

  always_comb begin
    shaped_total = '0;
    for (int f = 0; f < N_FLOWS; f++) begin
      shaped_total = shaped_total + 6'(shaped[f]);
    end
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      shaped_count <= '0;
    end else begin
      shaped_count <= shaped_total;
    end
  end

  // MEMORY READS
  // The take reads its slot and the refresh slot. The head stage gets its memory only when the take leaves it free.
  logic [SLOT_BITS-1:0] head_read_slot;
  logic [SLOTS-1:0]     take_reads;
  logic [SLOT_BITS-1:0] head_read_q_slot;

  assign head_read_slot = head[head_read_flow];

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      take_reads[k] = pop_valid & ((taken_head == SLOT_BITS'(k)) | (taken_refresh & (refresh_slot == SLOT_BITS'(k))));
      read_enable[k] = take_reads[k] | (head_read_request & (head_read_slot == SLOT_BITS'(k)));
      read_address[k] = take_reads[k] ? taken_flow : head_read_flow;
    end
  end

  assign head_read_grant = head_read_request & ~take_reads[head_read_slot];

  always_ff @(posedge gclk) begin
    if (head_read_grant) begin
      head_read_q_slot <= head_read_slot;
    end
  end

  assign head_read_rank = read_data[head_read_q_slot][WORD_BITS-1 -: RANK_BITS];
  assign head_read_length = read_data[head_read_q_slot][32 +: LENGTH_BITS];

  // LAST TAKE
  always_ff @(posedge gclk) begin
    if (reset) begin
      pop_q_valid <= 1'b0;
    end else begin
      pop_q_valid <= pop_valid;
    end
    if (pop_valid) begin
      pop_q_flow <= taken_flow;
      pop_q_slot <= taken_head;
      pop_q_refresh <= taken_refresh;
    end
  end

  assign pop_data_valid = pop_q_valid;
  assign pop_data_desc = read_data[pop_q_slot][DESC_BITS-1:0];
  assign pop_data_flow = pop_q_flow;

  // MEMORY WRITES
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      write_enable[k] = e4_valid & (e4_slot == SLOT_BITS'(k));
    end
  end

  // DESCRIPTOR MEMORIES
  sram_1r1w_128x64 u_desc_mem_0 (
    .clk           (gclk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0]),
    .write_enable  (write_enable[0]),
    .write_address (e4_flow),
    .write_data    ({e4_rank, e4_desc}),
    .write_mask    ('1)
  );

  sram_1r1w_128x64 u_desc_mem_1 (
    .clk           (gclk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1]),
    .write_enable  (write_enable[1]),
    .write_address (e4_flow),
    .write_data    ({e4_rank, e4_desc}),
    .write_mask    ('1)
  );

  sram_1r1w_128x64 u_desc_mem_2 (
    .clk           (gclk),
    .read_enable   (read_enable[2]),
    .read_address  (read_address[2]),
    .read_data     (read_data[2]),
    .write_enable  (write_enable[2]),
    .write_address (e4_flow),
    .write_data    ({e4_rank, e4_desc}),
    .write_mask    ('1)
  );

  sram_1r1w_128x64 u_desc_mem_3 (
    .clk           (gclk),
    .read_enable   (read_enable[3]),
    .read_address  (read_address[3]),
    .read_data     (read_data[3]),
    .write_enable  (write_enable[3]),
    .write_address (e4_flow),
    .write_data    ({e4_rank, e4_desc}),
    .write_mask    ('1)
  );

  sram_1r1w_128x64 u_desc_mem_4 (
    .clk           (gclk),
    .read_enable   (read_enable[4]),
    .read_address  (read_address[4]),
    .read_data     (read_data[4]),
    .write_enable  (write_enable[4]),
    .write_address (e4_flow),
    .write_data    ({e4_rank, e4_desc}),
    .write_mask    ('1)
  );

  sram_1r1w_128x64 u_desc_mem_5 (
    .clk           (gclk),
    .read_enable   (read_enable[5]),
    .read_address  (read_address[5]),
    .read_data     (read_data[5]),
    .write_enable  (write_enable[5]),
    .write_address (e4_flow),
    .write_data    ({e4_rank, e4_desc}),
    .write_mask    ('1)
  );

  sram_1r1w_128x64 u_desc_mem_6 (
    .clk           (gclk),
    .read_enable   (read_enable[6]),
    .read_address  (read_address[6]),
    .read_data     (read_data[6]),
    .write_enable  (write_enable[6]),
    .write_address (e4_flow),
    .write_data    ({e4_rank, e4_desc}),
    .write_mask    ('1)
  );

  sram_1r1w_128x64 u_desc_mem_7 (
    .clk           (gclk),
    .read_enable   (read_enable[7]),
    .read_address  (read_address[7]),
    .read_data     (read_data[7]),
    .write_enable  (write_enable[7]),
    .write_address (e4_flow),
    .write_data    ({e4_rank, e4_desc}),
    .write_mask    ('1)
  );

  assign busy = (total != '0) | pop_q_valid | (|clear_shaped) | cfg_flag_valid | head_read_request | e4_valid
                | take_valid | head_done | move_done;

  // CHECKS
  // The checks wait for the first reset, because a random start leaves the checked state random until then.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!reset && reset_seen) begin
      for (int f = 0; f < N_FLOWS; f++) begin
        if (count[f] == '0) begin
          assert (!(pending[f] || in_head[f] || in_elig[f]))
            else $error("pifo_flowq: empty flow %0d is placed", f);
        end else begin
          assert ($onehot0({pending[f], in_head[f], in_elig[f]}) && count[f] <= COUNT_BITS'(SLOTS))
            else $error("pifo_flowq: flow %0d is in more than one place", f);
        end
      end
      if (pop_valid) begin
        assert (taken_count != '0 && !pending[taken_flow] && !in_head[taken_flow] && !in_elig[taken_flow])
          else $error("pifo_flowq: flow %0d taken while not in the sorter", taken_flow);
      end
      if (e4_valid) begin
        assert (e4_count < COUNT_BITS'(SLOTS))
          else $error("pifo_flowq: write to full flow %0d", e4_flow);
      end
      if (take_valid) begin
        assert (pending[take_flow])
          else $error("pifo_flowq: head stage took flow %0d that is not pending", take_flow);
      end
      if (head_done) begin
        assert (in_head[head_done_flow])
          else $error("pifo_flowq: flow %0d left a head stage it was not in", head_done_flow);
      end
      if (move_done) begin
        assert (in_elig[move_done_flow])
          else $error("pifo_flowq: flow %0d left an eligibility sorter it was not in", move_done_flow);
      end
    end
  end

endmodule
