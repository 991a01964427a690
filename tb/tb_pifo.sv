`timescale 1ns/1ps

module tb_pifo;
  import pifo_model::*;

  // REGISTER MAP
  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_STATUS       = 16'h0004;
  localparam logic [15:0] REG_LEVEL_EDF    = 16'h0008;
  localparam logic [15:0] REG_ENQ_COUNT    = 16'h0010;
  localparam logic [15:0] REG_DEQ_COUNT    = 16'h0014;
  localparam logic [15:0] REG_DROP_COUNT   = 16'h0018;
  localparam logic [15:0] REG_RAISE_COUNT  = 16'h001C;
  localparam logic [15:0] REG_REQ_OVERFLOW = 16'h0020;
  localparam logic [15:0] REG_TIME         = 16'h0024;
  localparam logic [15:0] REG_QUEUED       = 16'h0028;
  localparam logic [31:0] ID_VALUE         = 32'h5046_0102;

  // BENCH LIMITS
  localparam int  CORE_RESET_CYCLES = 8;
  localparam int  FAB_RESET_CYCLES  = 8;
  localparam int  INIT_CYCLES       = 128;
  localparam int  READY_MARGIN      = 4;    // edges from the end of initialization to enq_ready, at most
  localparam int  CROSSING_EDGES    = 4;    // fab_clk edges of the shortest access through the crossing
  localparam int  LATENCY_LIMIT     = 5;
  localparam int  SETTLE_CYCLES     = 24;   // enqueue to sorter, with margin
  localparam int  TAKE_TO_SEEN      = 3;    // take edge to the edge that first sees deq_valid
  localparam int  PRIORITY_WINDOW   = 10;
  localparam int  MAX_ERRORS        = 12;

  localparam int REQ_OFF       = 0;
  localparam int REQ_EVERY     = 1;
  localparam int REQ_RANDOM    = 2;
  localparam int REQ_BUDGET    = 3;
  localparam int REQ_SCHEDULE  = 4;

  localparam int READY_HIGH    = 0;
  localparam int READY_TOGGLE  = 1;
  localparam int READY_RANDOM  = 2;
  localparam int READY_LOW     = 3;
  localparam int READY_ENQUEUE = 4;   // high only at an edge that transfers a descriptor in

  localparam int CHOOSE_UNIFORM      = 0;
  localparam int CHOOSE_LEVEL_SHARE  = 1;
  localparam int CHOOSE_MOST_CREDITS = 2;
  localparam int CHOOSE_ROTATE       = 3;

  // CLOCKS
  real  period_ns;
  real  fab_period_ns;
  logic clk;
  logic fab_clk;

  initial begin
    period_ns = 1.176;
    fab_period_ns = 2.5;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    fab_clk = 1'b0;
    #(0.3);
    forever #(fab_period_ns / 2.0) fab_clk = ~fab_clk;
  end

  // DUT
  logic        rst_n;
  logic        fab_rst_n;
  logic        enq_valid;
  logic        enq_ready;
  logic [47:0] enq_desc;
  logic [6:0]  enq_flow;
  logic        deq_req;
  logic        deq_valid;
  logic        deq_ready;
  logic [47:0] deq_desc;
  logic [6:0]  deq_flow;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        other_slave_wait;   // another slave of the bus holding hready low

  assign ahb_hready = ahb_hreadyout & ~other_slave_wait;

  pifo_sched dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .enq_valid     (enq_valid),
    .enq_ready     (enq_ready),
    .enq_desc      (enq_desc),
    .enq_flow      (enq_flow),
    .deq_req       (deq_req),
    .deq_valid     (deq_valid),
    .deq_ready     (deq_ready),
    .deq_desc      (deq_desc),
    .deq_flow      (deq_flow),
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ERRORS
  int    errors;
  int    debug_level;
  string test_name;

  function automatic void fail(string message);
    errors++;
    $display("%0.1f ns BENCH FAIL: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $error("bench failed");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns %s", $realtime, message);
  endfunction

  // RANDOM NUMBERS
  function automatic int pick(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom_range(0, high - low));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(0, 99)) < percent;
  endfunction

  // MODEL
  rank_state model_state;
  head_pifo  model_order;
  held_count queued_model;
  longint    queued_reads;

  // EDGE COUNTS
  // edge_ahead is advanced at each falling edge, so during the second half of a cycle and at the rising edge
  // that ends it, it holds the number of that rising edge.
  longint edge_ahead;
  longint fab_edge_ahead;

  // RESET BOOKKEEPING
  longint core_fall_edge;
  longint core_rise_edge;
  longint fab_fall_edge;
  longint fab_rise_edge;
  bit     core_judged;
  bit     fab_judged;
  bit     offer_through_reset;
  bit     junk_mode;
  bit     probe_requests;
  bit     ports_held;           // both ports kept busy from the pin's fall to the end of initialization
  int     held_in_edges [$];    // edges after the fall that transferred a descriptor in or out
  int     held_out_edges [$];
  int     discarded_in_reset;
  longint first_request_edge;   // since the core pin last fell
  longint first_accept_edge;
  int     fab_low_edges;        // rising edges of fab_clk since the fabric pin fell

  function automatic logic [25:0] now_at(longint edge_number);
    return 26'(edge_number - (core_rise_edge + 2));
  endfunction

  function automatic bit core_quiet(longint edge_number);
    return !rst_n || edge_number <= core_rise_edge + 2;
  endfunction

  // DESCRIPTOR RECORDS
  typedef struct {
    logic [47:0] desc;
    int          flow;
    longint      enq_edge;
    longint      seen_edge;
    int          length;
    int          level;
    bit          level_sure;
    bit          shaped;
    bit          shaped_sure;
    bit          quiet;        // at most a backlog queue of flows waited to enter the sorter
    logic [21:0] rate;
  } record_t;

  record_t records [$];
  int      expected [FLOWS][$];
  logic [31:0] handle_base;

  // FLOW MIRROR
  int          credits [FLOWS];
  logic [21:0] flow_rate [FLOWS];
  bit          shaped_flag [FLOWS];
  bit          clear_pending [FLOWS];
  longint      config_edge [FLOWS];     // last configuration change seen by the bench
  int          length_min [FLOWS];
  int          length_max [FLOWS];

  // COUNTS SINCE THE LAST CORE RESET
  longint accepted_count;
  longint transferred_count;
  longint dropped_count;
  longint overflow_count;
  bit     raises_known;
  bit     drops_known;

  // UPSTREAM
  typedef struct {
    int flow;
    int length;
    int gap;
    bit forced;
    bit edf_safe;
  } command_t;

  command_t    enq_script [$];
  int          gap_count;
  bit          offer_taken;
  int          offer_length;
  bit          offer_forced;
  int          enq_percent;
  int          choose_mode;
  int          traffic_flows [$];
  int          level_share [LEVELS];
  int          rotate_index;

  // DOWNSTREAM
  int          req_mode;
  int          req_percent;
  int          req_budget;
  int          req_cap;
  int          ready_mode;
  int          ready_percent;
  longint      requests_counted;
  longint      presentations;
  bit          present_active;
  logic [47:0] present_desc;
  logic [6:0]  present_flow;
  longint      present_edge;
  longint      last_ready_low;
  bit          fifo_known_empty;   // output FIFO seen empty since deq_ready was last low
  longint      last_output_edge;

  typedef struct {
    longint edge_number;
    bit     measurable;
  } request_t;

  request_t    request_queue [$];
  longint      request_edges [$];    // edges at which REQ_SCHEDULE requests, in order

  // WHAT THE MODEL KNOWS
  // Traffic outside the exact-order tests moves last finish tags, virtual times and service tags in ways the
  // model does not follow, so those flows and levels are marked and an exact-order test refuses them.
  bit          finish_known [FLOWS];
  bit          level_known [LEVELS];

  // CHECK SWITCHES
  bit          exact_mode;
  bit          exact_broken;
  bit          priority_check;
  bit          pace_check;
  int          pace_tolerance;

  // PRIORITY CHECK STATE
  longint      reinsert_since [FLOWS];
  bit          entering [FLOWS];
  longint      entry_base [FLOWS];
  longint      entry_need [FLOWS];
  longint      free_slots;

  // ENQUEUE BUBBLES
  // Out of reset and initialization, enq_ready may only fall for one cycle per configuration access to the
  // rank-state memory.
  longint      enq_ready_low;
  longint      rank_state_accesses;

  // CHECK COUNTS
  longint      exact_compared;
  longint      priority_compared;
  longint      pace_compared;
  longint      total_outputs;

  // PACING STATE
  elig_t       pace_next [FLOWS];
  bit          pace_valid [FLOWS];

  // MEASUREMENT WINDOW
  bit          window_open;
  longint      window_start_edge;
  longint      window_enqueues;
  longint      window_dequeues;
  int          worst_latency;
  int          latency_samples;
  int          window_latency;
  int          window_latency_samples;
  bit          idle_stretch;       // the idle test's stretch with no traffic, for the clock-gate check

  // OUTPUT LOG FOR DIRECTED TESTS
  int          output_flows [$];
  longint      output_edges [$];
  int          output_ids [$];

  // FLOW QUERIES
  function automatic int queued_total();
    int total;
    total = 0;
    for (int f = 0; f < FLOWS; f++) begin
      total += expected[f].size();
    end
    return total;
  endfunction

  function automatic longint outstanding();
    return requests_counted - presentations;
  endfunction

  function automatic int entering_count();
    int total;
    total = 0;
    for (int f = 0; f < FLOWS; f++) begin
      total += entering[f];
    end
    return total;
  endfunction

  function automatic bit flow_is_shaped(int flow);
    return flow_rate[flow] != 0 || shaped_flag[flow];
  endfunction

  // RESET OF THE NEIGHBOURS AND THE SCOREBOARD
  // The queue manager's credits and the transmit pipeline's request state share rst_n with the core, so
  // all of them restart together and every queued descriptor is forgotten.
  function automatic void forget_core_state();
    for (int f = 0; f < FLOWS; f++) begin
      expected[f].delete();
      credits[f] = RING_SLOTS;
      flow_rate[f] = 0;
      shaped_flag[f] = 0;
      clear_pending[f] = 0;
      config_edge[f] = 0;
      reinsert_since[f] = -1;
      entering[f] = 0;
      entry_base[f] = 0;
      entry_need[f] = 0;
      pace_valid[f] = 0;
      pace_next[f] = 0;
      finish_known[f] = 1;
    end
    for (int l = 0; l < LEVELS; l++) begin
      level_known[l] = 1;
    end
    model_state.clear();
    model_order.clear();
    accepted_count = 0;
    transferred_count = 0;
    dropped_count = 0;
    overflow_count = 0;
    raises_known = 1;
    drops_known = 1;
    requests_counted = 0;
    presentations = 0;
    present_active = 0;
    request_queue.delete();
    request_edges.delete();
    free_slots = 0;
    enq_ready_low = 0;
    rank_state_accesses = 0;
    req_budget = 0;
    enq_script.delete();
    gap_count = 0;
    offer_taken = 0;
    exact_broken = 0;
    first_request_edge = -1;
    first_accept_edge = -1;
  endfunction

  // ENQUEUE PORT
  function automatic int choose_flow();
    int candidates [$];
    int best;
    int level;
    int roll;
    int total;
    if (traffic_flows.size() == 0) begin
      return -1;
    end
    case (choose_mode)
      CHOOSE_LEVEL_SHARE: begin
        roll = pick(0, 99);
        total = 0;
        level = -1;
        for (int l = 0; l < LEVELS; l++) begin
          total += level_share[l];
          if (level < 0 && roll < total) begin
            level = l;
          end
        end
        foreach (traffic_flows[i]) begin
          if (credits[traffic_flows[i]] > 0 && model_state.level[traffic_flows[i]] == level) begin
            candidates.push_back(traffic_flows[i]);
          end
        end
      end
      CHOOSE_MOST_CREDITS: begin
        best = -1;
        foreach (traffic_flows[i]) begin
          if (credits[traffic_flows[i]] > 0 && (best < 0 || credits[traffic_flows[i]] > credits[best])) begin
            best = traffic_flows[i];
          end
        end
        return best;
      end
      CHOOSE_ROTATE: begin
        for (int i = 0; i < traffic_flows.size(); i++) begin
          best = traffic_flows[(rotate_index + i) % traffic_flows.size()];
          if (credits[best] > 0) begin
            rotate_index = (rotate_index + i + 1) % traffic_flows.size();
            return best;
          end
        end
        return -1;
      end
      default: begin
      end
    endcase
    if (candidates.size() == 0) begin
      foreach (traffic_flows[i]) begin
        if (credits[traffic_flows[i]] > 0) begin
          candidates.push_back(traffic_flows[i]);
        end
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    return candidates[pick(0, candidates.size() - 1)];
  endfunction

  function automatic bit edf_time_safe(int flow, longint edge_number);
    logic [25:0] now_e3;
    if (model_state.formula[flow] != FORMULA_EDF) begin
      return 1'b1;
    end
    now_e3 = now_at(edge_number + 3);
    return now_e3[3:0] >= 3 && now_e3[3:0] <= 12;
  endfunction

  function automatic void make_offer(int flow, int length, bit forced);
    logic [47:0] desc;
    desc[31:0] = handle_base + 32'(records.size());
    desc[45:32] = 14'(length);
    desc[47:46] = 2'($urandom_range(0, 3));
    enq_valid = 1'b1;
    enq_flow = 7'(flow);
    enq_desc = desc;
    offer_length = length;
    offer_forced = forced;
  endfunction

  function automatic void choose_offer(longint edge_number);
    int flow;
    command_t command;
    if (enq_script.size() != 0) begin
      command = enq_script[0];
      if (gap_count < command.gap) begin
        gap_count++;
        return;
      end
      if (!command.forced && credits[command.flow] <= 0) begin
        return;
      end
      if (command.edf_safe && !edf_time_safe(command.flow, edge_number)) begin
        return;
      end
      void'(enq_script.pop_front());
      gap_count = 0;
      make_offer(command.flow, command.length, command.forced);
      return;
    end
    if (enq_percent > 0 && chance(enq_percent)) begin
      flow = choose_flow();
      if (flow >= 0) begin
        make_offer(flow, pick(length_min[flow], length_max[flow]), 1'b0);
      end
    end
  endfunction

  function automatic void accept_enqueue(longint edge_number);
    record_t record;
    int flow;
    int id;
    rank_t rank;
    flow = enq_flow;
    id = records.size();
    record.desc = enq_desc;
    record.flow = flow;
    record.enq_edge = edge_number;
    record.seen_edge = -1;
    record.length = offer_length;
    record.level = model_state.level[flow];
    record.level_sure = edge_number > config_edge[flow] + 4;
    record.shaped = flow_is_shaped(flow);
    record.shaped_sure = !clear_pending[flow] && edge_number > config_edge[flow] + 4;
    record.rate = flow_rate[flow];
    record.quiet = entering_count() <= 4;
    records.push_back(record);
    credits[flow]--;
    if (debug_level > 1) begin
      note($sformatf("in edge %0d flow %0d level %0d id %0d length %0d%s", edge_number, flow, record.level, id,
                     offer_length, record.shaped ? " shaped" : ""));
    end
    if (window_open) begin
      window_enqueues++;
    end
    if (exact_mode) begin
      if (model_state.formula[flow] == FORMULA_EDF ? !(level_known[record.level] || model_state.level_edf[record.level])
                                                    : !(level_known[record.level] && (finish_known[flow] ||
                                                        model_state.formula[flow] != FORMULA_SFQ))) begin
        fail($sformatf("bench: an exact-order test uses flow %0d at level %0d, whose state the model does not know",
                       flow, record.level));
      end
      if (drop_on_enqueue(flow, model_order.held(flow))) begin
        dropped_count++;
        credits[flow]++;
        queued_model.enqueue(edge_number, 1'b1);
        return;
      end
      rank = model_state.enqueue(flow, offer_length, now_at(edge_number + 3));
      if (model_state.level_edf[rank[15:13]] && model_order.level_empty(rank[15:13])) begin
        model_state.follow_time(rank[15:13], now_at(edge_number + 12));
      end
      model_order.push(flow, rank, id, model_state.formula[flow] == FORMULA_SFQ);
    end else begin
      raises_known = 0;
      if (model_state.formula[flow] == FORMULA_SFQ) begin
        finish_known[flow] = 0;
      end
      if (offer_forced) begin
        drops_known = 0;
        queued_model.forget();
      end
    end
    if (expected[flow].size() == 0 && !record.shaped && record.shaped_sure) begin
      start_entry(flow);
    end
    expected[flow].push_back(id);
    queued_model.enqueue(edge_number, 1'b0);
    accepted_count++;
    if (first_accept_edge < 0) begin
      first_accept_edge = edge_number;
    end
  endfunction

  // PRIORITY CHECK
  // Two rules tell when a flow's head descriptor is surely competing in the sorter:
  // - Reinsert. The next descriptor of a taken unshaped flow competes from the next edge, so once a flow's
  //   next descriptor was in its ring at the take, no descriptor of a later level may leave before it.
  // - Entry. A newly backlogged flow enters through a free cycle of the insert register, which the head stage
  //   fills alternately from its backlog queue and, round-robin, from the pending flows. The bench counts the
  //   cycles that are surely free (no take, or a take that reinserted nothing) and allows two for every flow
  //   that can be pending, then the settling time and a further window.
  function automatic void start_entry(int flow);
    entering[flow] = 1;
    entry_base[flow] = free_slots;
    entry_need[flow] = 2 * FLOWS + SETTLE_CYCLES + PRIORITY_WINDOW;
  endfunction

  function automatic void check_priority(int flow, int id, longint take_edge);
    int level;
    int head;
    bit reinserted;
    bit entered;
    level = records[id].level;
    if (!records[id].level_sure) begin
      return;
    end
    for (int g = 0; g < FLOWS; g++) begin
      if (g == flow || expected[g].size() == 0) begin
        continue;
      end
      reinserted = reinsert_since[g] >= 0;
      entered = entering[g] && free_slots - entry_base[g] >= entry_need[g];
      if (!reinserted && !entered) begin
        continue;
      end
      head = expected[g][0];
      if (!records[head].level_sure || records[head].shaped || !records[head].shaped_sure) begin
        continue;
      end
      priority_compared++;
      if (records[head].level < level) begin
        if (reinserted) begin
          fail($sformatf("priority: flow %0d level %0d left at edge %0d while flow %0d level %0d had its next descriptor competing since edge %0d",
                         flow, level, take_edge + TAKE_TO_SEEN, g, records[head].level, reinsert_since[g]));
        end else begin
          fail($sformatf("priority: flow %0d level %0d left at edge %0d while flow %0d level %0d, backlogged at edge %0d, had had %0d free insert cycles",
                         flow, level, take_edge + TAKE_TO_SEEN, g, records[head].level, records[head].enq_edge,
                         free_slots - entry_base[g]));
        end
        reinsert_since[g] = -1;
        entering[g] = 0;
      end
    end
  endfunction

  function automatic void update_reinsert(int flow, int id, longint take_edge);
    int next;
    reinsert_since[flow] = -1;
    entering[flow] = 0;
    if (expected[flow].size() == 0 || records[id].shaped || !records[id].shaped_sure) begin
      return;
    end
    next = expected[flow][0];
    if (records[next].shaped || !records[next].shaped_sure) begin
      return;
    end

    // The take is three edges before the output only while the output FIFO is known to have been empty since
    // deq_ready was last low; otherwise it may have come any number of edges earlier.
    if (!fifo_known_empty) begin
      return;
    end
    if (records[next].enq_edge + 5 + 2 <= take_edge) begin
      reinsert_since[flow] = take_edge + 1;
    end else if (records[next].enq_edge + 5 - 2 > take_edge) begin
      start_entry(flow);
    end
  endfunction

  // Free cycles of the insert register, known three edges late from what the output shows
  function automatic void count_free_slot(longint edge_number, bit presented, int id);
    int flow;
    int next;
    longint take_edge;
    take_edge = edge_number - TAKE_TO_SEEN;
    if (!fifo_known_empty) begin
      return;
    end
    if (!presented) begin
      free_slots++;
      return;
    end
    if (id < 0 || id >= records.size()) begin
      return;
    end
    flow = records[id].flow;
    if (records[id].shaped && records[id].shaped_sure) begin
      free_slots++;
      return;
    end
    if (expected[flow].size() == 0 || expected[flow][0] != id) begin
      return;
    end
    if (expected[flow].size() == 1) begin
      free_slots++;
      return;
    end
    next = expected[flow][1];
    if (records[next].enq_edge + 5 - 2 > take_edge) begin
      free_slots++;
    end
  endfunction

  // PACING CHECK
  // A lower bound of each shaped descriptor's eligible time follows from the model's charge: the flow's next
  // time only moves forward by len * rate at each charge, and a charge never comes before the enqueue.
  function automatic void check_pace(int flow, int id, longint seen_edge);
    elig_t  start;
    elig_t  next;
    bit     eligible;
    longint earliest_edge;
    if (!records[id].shaped || !records[id].shaped_sure || records[id].rate == 0) begin
      pace_valid[flow] = 0;
      return;
    end
    shaper_charge(now_at(records[id].enq_edge), pace_valid[flow] ? pace_next[flow] : elig_t'(0), records[id].length,
                  records[id].rate, start, next, eligible);
    earliest_edge = longint'(start[37:12]) + core_rise_edge + 2 + TAKE_TO_SEEN - pace_tolerance;
    if (pace_check) begin
      pace_compared++;
    end
    if (pace_check && seen_edge < earliest_edge) begin
      fail($sformatf("pacing: flow %0d descriptor %0d seen at edge %0d, before its earliest eligible edge %0d",
                     flow, id, seen_edge, earliest_edge + pace_tolerance));
    end
    pace_next[flow] = next;
    pace_valid[flow] = 1;
  endfunction

  // DEQUEUE PORT
  function automatic void output_transfer(longint edge_number);
    int flow;
    int id;
    int model_id;
    int model_flow;
    rank_t model_rank;
    longint take_edge;
    flow = deq_flow;
    id = int'(deq_desc[31:0] - handle_base);
    transferred_count++;
    total_outputs++;
    last_output_edge = edge_number;
    if (window_open) begin
      window_dequeues++;
    end
    credits[flow]++;
    if (credits[flow] > RING_SLOTS) begin
      fail($sformatf("dequeue: flow %0d gave out more descriptors than it was given", flow));
      credits[flow] = RING_SLOTS;
    end
    if (id < 0 || id >= records.size()) begin
      fail($sformatf("dequeue: invented descriptor %h on flow %0d", deq_desc, flow));
      return;
    end
    if (expected[flow].size() == 0 || expected[flow][0] != id) begin
      if (records[id].flow != flow) begin
        fail($sformatf("dequeue: descriptor %0d of flow %0d came out on flow %0d", id, records[id].flow, flow));
      end else if (records[id].seen_edge >= 0) begin
        fail($sformatf("dequeue: descriptor %0d of flow %0d came out twice (first at edge %0d)", id, flow, records[id].seen_edge));
      end else if (expected[flow].size() == 0) begin
        fail($sformatf("dequeue: descriptor %0d of flow %0d was not expected (dropped or discarded)", id, flow));
      end else begin
        fail($sformatf("dequeue: flow %0d order broken, descriptor %0d left before %0d", flow, id, expected[flow][0]));
        for (int i = 0; i < expected[flow].size(); i++) begin
          if (expected[flow][i] == id) begin
            expected[flow].delete(i);
            break;
          end
        end
      end
      return;
    end
    if (deq_desc != records[id].desc) begin
      fail($sformatf("dequeue: descriptor %0d changed from %h to %h", id, records[id].desc, deq_desc));
    end
    void'(expected[flow].pop_front());
    records[id].seen_edge = present_edge;
    output_flows.push_back(flow);
    output_edges.push_back(present_edge);
    output_ids.push_back(id);
    take_edge = present_edge - TAKE_TO_SEEN;
    if (debug_level > 0) begin
      note($sformatf("out edge %0d flow %0d level %0d id %0d enq %0d entering %0d reinsert %0d", present_edge, flow,
                     records[id].level, id, records[id].enq_edge, entering[flow], reinsert_since[flow]));
    end

    if (!exact_mode) begin
      level_known[records[id].level] = 0;
    end
    if (exact_mode && !exact_broken) begin
      model_flow = model_order.pop(model_id, model_rank);
      exact_compared++;
      if (model_flow != flow || model_id != id) begin
        fail($sformatf("order: expected flow %0d descriptor %0d (rank %h), got flow %0d descriptor %0d",
                       model_flow, model_id, model_rank, flow, id));
        exact_broken = 1;
      end
    end
    if (priority_check) begin
      check_priority(flow, id, take_edge);
    end
    update_reinsert(flow, id, take_edge);
    check_pace(flow, id, present_edge);
  endfunction

  function automatic void answer_request(longint edge_number);
    request_t request;
    int latency;
    presentations++;
    if (request_queue.size() == 0) begin
      fail("dequeue: a descriptor was presented with no request outstanding");
      return;
    end
    request = request_queue.pop_front();
    latency = int'(edge_number - request.edge_number);
    if (request.measurable && last_ready_low < request.edge_number - 8) begin
      latency_samples++;
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      if (window_open && request.edge_number >= window_start_edge) begin
        window_latency_samples++;
        if (latency > window_latency) begin
          window_latency = latency;
        end
      end
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("latency: request sampled at edge %0d answered at edge %0d, %0d edges (limit %0d)",
                       request.edge_number, edge_number, latency, LATENCY_LIMIT));
      end
    end
  endfunction

  // Unshaped descriptors surely waiting: in the ring of a flow whose next descriptor is known to compete, or
  // queued long enough while the head stage had few flows to place.
  function automatic int waiting_unshaped(longint edge_number);
    int total;
    int id;
    total = 0;
    for (int f = 0; f < FLOWS; f++) begin
      for (int i = 0; i < expected[f].size(); i++) begin
        id = expected[f][i];
        if (records[id].shaped || !records[id].shaped_sure) begin
          continue;
        end
        if (reinsert_since[f] >= 0 ? records[id].enq_edge + 7 <= edge_number
                                   : records[id].quiet && records[id].enq_edge + SETTLE_CYCLES <= edge_number) begin
          total++;
        end
      end
    end
    return total;
  endfunction

  function automatic void sample_request(longint edge_number);
    request_t request;
    if (outstanding() >= REQUEST_LIMIT) begin
      overflow_count++;
      return;
    end
    requests_counted++;
    if (first_request_edge < 0) begin
      first_request_edge = edge_number;
    end
    request.edge_number = edge_number;
    request.measurable = request_queue.size() <= 3 && waiting_unshaped(edge_number) > request_queue.size();
    request_queue.push_back(request);
  endfunction

  function automatic bit want_request();
    if (outstanding() >= req_cap) begin
      return 1'b0;
    end
    case (req_mode)
      REQ_EVERY: return 1'b1;
      REQ_RANDOM: return chance(req_percent);
      REQ_BUDGET: begin
        if (req_budget > 0) begin
          req_budget--;
          return 1'b1;
        end
        return 1'b0;
      end
      REQ_SCHEDULE: begin
        if (request_edges.size() != 0 && request_edges[0] == edge_ahead) begin
          void'(request_edges.pop_front());
          return 1'b1;
        end
        return 1'b0;
      end
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit want_ready();
    case (ready_mode)
      READY_TOGGLE: return edge_ahead[0];
      READY_RANDOM: return chance(ready_percent);
      READY_LOW: return 1'b0;
      READY_ENQUEUE: return offer_taken;
      default: return 1'b1;
    endcase
  endfunction

  // PORTS THROUGH A CORE RESET
  // With ports_held set, the upstream offers, the downstream takes and requests at every edge from the pin's fall
  // until initialization has ended. Only the first three edges after the fall may transfer, and what they take
  // is discarded by the reset, so the scoreboard leaves them out. Of the requests, only the one sampled at the
  // third edge after the rise is counted.
  localparam int HELD_TRANSFER_EDGES = 3;
  localparam int HELD_END_EDGES      = FLOWS + 4;   // rise to the first edge at which enq_ready may be high

  function automatic void held_port_cycle(longint edge_number);
    longint after_fall;
    longint after_rise;
    bit transfer_in;
    bit transfer_out;
    after_fall = edge_number - core_fall_edge;
    after_rise = rst_n ? edge_number - core_rise_edge : 0;
    present_active = 0;
    offer_taken = 0;
    last_ready_low = edge_number;
    fifo_known_empty = 0;
    if (after_rise >= HELD_END_EDGES) begin
      ports_held = 0;
      enq_valid = 1'b0;
      deq_req = 1'b0;
      deq_ready = 1'b0;
      return;
    end

    enq_valid = 1'b1;
    enq_flow = 7'(after_fall % 8);
    deq_ready = 1'b1;
    transfer_in = enq_ready === 1'b1;
    transfer_out = deq_valid === 1'b1;
    if (!rst_n && after_fall <= HELD_TRANSFER_EDGES) begin
      if (transfer_in) begin
        held_in_edges.push_back(int'(after_fall));
        enq_desc[31:0] = enq_desc[31:0] + 32'h0100_0000;
      end
      if (transfer_out) begin
        held_out_edges.push_back(int'(after_fall));
      end
    end else if (enq_ready !== 1'b0 || deq_valid !== 1'b0) begin
      fail($sformatf("core reset: enq_ready %b deq_valid %b with both ports offered at edge %0d, %0d edges after the pin fell%s",
                     enq_ready, deq_valid, edge_number, after_fall,
                     rst_n ? $sformatf(" and %0d after it rose", after_rise) : ""));
    end

    deq_req = !rst_n || after_rise <= 3;
    if (rst_n && after_rise == 3) begin
      sample_request(edge_number);
    end
  endfunction

  // CORE PORT CYCLE
  // Runs at each falling edge of clk: reads the outputs, which are stable until the next rising edge, sets the
  // inputs for that edge and records the transfers that it will make.
  function automatic void port_cycle();
    longint edge_number;
    logic [31:0] presented_id;
    bit xfer;
    edge_ahead++;
    edge_number = edge_ahead;

    // OUTPUT CHECKS
    if (!core_judged && !rst_n && edge_number >= core_fall_edge + 5) begin
      core_judged = 1;
    end
    if (core_judged) begin
      if ($isunknown({enq_ready, deq_valid})) begin
        fail($sformatf("unknown control output at edge %0d: enq_ready %b deq_valid %b", edge_number, enq_ready, deq_valid));
      end
      if (deq_valid === 1'b1 && $isunknown({deq_desc, deq_flow})) begin
        fail($sformatf("unknown dequeue data at edge %0d", edge_number));
      end
      if (!rst_n && edge_number >= core_fall_edge + 5) begin
        if (enq_ready !== 1'b0 || deq_valid !== 1'b0) begin
          fail($sformatf("core reset: enq_ready %b deq_valid %b at edge %0d, %0d edges after the pin fell",
                         enq_ready, deq_valid, edge_number, edge_number - core_fall_edge));
        end
      end
      if (rst_n && edge_number > core_rise_edge + 2 + INIT_CYCLES + 20 && enq_ready === 1'b0) begin
        enq_ready_low++;
      end
      if (rst_n && edge_number <= core_rise_edge + 2 + INIT_CYCLES && enq_ready !== 1'b0) begin
        fail($sformatf("initialization: enq_ready high at edge %0d, %0d edges after the pin rose",
                       edge_number, edge_number - core_rise_edge));
      end
    end

    // GARBAGE BEFORE A RESET
    if (junk_mode) begin
      enq_valid = 1'($urandom_range(0, 1));
      enq_desc = {16'($urandom), $urandom};
      enq_flow = 7'($urandom);
      deq_req = 1'($urandom_range(0, 1));
      deq_ready = 1'($urandom_range(0, 1));
      present_active = 0;
      offer_taken = 0;
      return;
    end

    if (ports_held) begin
      held_port_cycle(edge_number);
      return;
    end

    // NEIGHBOURS IN RESET
    if (core_quiet(edge_number)) begin
      if (!rst_n && offer_through_reset && edge_number <= core_fall_edge + 2 && enq_valid) begin
        if (enq_ready === 1'b1) begin
          discarded_in_reset++;
          queued_model.enqueue(edge_number, 1'b0);
          enq_desc[31:0] = enq_desc[31:0] + 32'h0100_0000;
        end
      end else begin
        enq_valid = 1'b0;
      end
      deq_req = rst_n && probe_requests;
      deq_ready = 1'b0;
      present_active = 0;
      last_ready_low = edge_number;
      fifo_known_empty = 0;
      offer_taken = 0;
      return;
    end

    // ENQUEUE
    if (offer_taken) begin
      enq_valid = 1'b0;
      offer_taken = 0;
    end
    if (!enq_valid) begin
      choose_offer(edge_number);
    end
    if (enq_valid && enq_ready === 1'b1) begin
      accept_enqueue(edge_number);
      offer_taken = 1;
    end

    // PRESENTATION
    if (deq_valid === 1'b1) begin
      if (!present_active) begin
        present_desc = deq_desc;
        present_flow = deq_flow;
        present_edge = edge_number;
        presented_id = deq_desc[31:0] - handle_base;
        if (presented_id < 32'(records.size())) begin
          count_free_slot(edge_number, 1'b1, int'(presented_id));
        end
        answer_request(edge_number);
      end else if (deq_desc !== present_desc || deq_flow !== present_flow) begin
        fail($sformatf("DR-8: the presented descriptor changed at edge %0d without a transfer", edge_number));
        present_desc = deq_desc;
        present_flow = deq_flow;
      end
    end else if (present_active) begin
      fail($sformatf("DR-8: deq_valid fell at edge %0d without a transfer", edge_number));
      present_active = 0;
    end
    if (deq_valid !== 1'b1) begin
      count_free_slot(edge_number, 1'b0, -1);
    end

    // DEQUEUE
    deq_ready = want_ready();
    if (!deq_ready) begin
      last_ready_low = edge_number;
      fifo_known_empty = 0;
    end else if (deq_valid !== 1'b1) begin
      fifo_known_empty = 1;
    end
    xfer = deq_valid === 1'b1 && deq_ready;
    if (xfer) begin
      queued_model.dequeue();
      output_transfer(edge_number);
      present_active = 0;
    end else begin
      present_active = deq_valid === 1'b1;
    end

    // REQUEST
    deq_req = want_request();
    if (deq_req) begin
      sample_request(edge_number);
    end
  endfunction

  // What the block holds after the edge that port_cycle has just prepared. The core reset empties it at the
  // edge at which the logic enters reset, and garbage on the ports leaves it unknown until then.
  function automatic void queued_cycle();
    if (junk_mode) begin
      queued_model.forget();
    end
    if (!rst_n && edge_ahead == core_fall_edge + 3) begin
      queued_model.clear();
    end
    queued_model.record(edge_ahead);
  endfunction

  // COUNT HISTORY
  // The bench's own counts after each edge, which bound a status counter read while traffic runs
  localparam int COUNT_HISTORY   = 1024;
  localparam int COUNT_LAG_EDGES = 8;   // transfer to its count in the register, with margin

  longint enq_history [COUNT_HISTORY];
  longint deq_history [COUNT_HISTORY];
  longint drop_history [COUNT_HISTORY];
  longint overflow_history [COUNT_HISTORY];

  function automatic void count_cycle();
    int slot;
    slot = int'(edge_ahead % COUNT_HISTORY);
    enq_history[slot] = accepted_count;
    deq_history[slot] = transferred_count;
    drop_history[slot] = dropped_count;
    overflow_history[slot] = overflow_count;
  endfunction

  always @(negedge clk) begin
    port_cycle();
    queued_cycle();
    count_cycle();
  end

  // FABRIC SIDE
  bit     ahb_busy;
  bit     ahb_unowned;       // inputs driven at random until the next fabric reset
  longint ahb_data_phase_edges;

  always @(posedge fab_clk) begin
    fab_low_edges = fab_rst_n ? 0 : fab_low_edges + 1;
  end

  always @(negedge fab_clk) begin
    fab_edge_ahead++;
    if (!fab_judged && !fab_rst_n && fab_edge_ahead >= fab_fall_edge + 5) begin
      fab_judged = 1;
    end
    if (fab_judged && !ahb_unowned) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        fail($sformatf("unknown AHB control output at fabric edge %0d: hreadyout %b hresp %b",
                       fab_edge_ahead, ahb_hreadyout, ahb_hresp));
      end
      if ((!fab_rst_n && fab_edge_ahead >= fab_fall_edge + 5) || (fab_rst_n && !ahb_busy)) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          fail($sformatf("AHB slave not idle at fabric edge %0d: hreadyout %b hresp %b",
                         fab_edge_ahead, ahb_hreadyout, ahb_hresp));
        end
      end
    end
  end

  // AHB MASTER
  // One process runs every access and checks its response, so the access sequence exists once however many
  // places ask for one. It drives at falling edges of fab_clk and reads the slave's outputs there, so every
  // value is stable for the rising edge that follows. An access ended by the fabric reset is reported as cut.
  // The master sees the fabric pin through a synchronizer of its own, so it can still start an access in the
  // two edges after the pin falls.
  localparam int CHECK_NONE  = 0;
  localparam int CHECK_OKAY  = 1;
  localparam int CHECK_ERROR = 2;
  localparam int CHECK_VALUE = 3;

  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    int          check;
    string       what;
  } ahb_job_t;

  ahb_job_t    ahb_job;
  logic [31:0] ahb_read_data;
  bit          ahb_error;
  bit          ahb_cut;
  longint      ahb_start_core_edge;     // last core edge when the last access was driven
  longint      ahb_address_edge;        // fabric edge that took the last address phase
  longint      ahb_address_core_edge;   // last core edge at that time
  longint      ahb_end_edge;            // fabric edge at which the last access ended
  longint      ahb_end_core_edge;       // last core edge at that time

  function automatic longint last_core_edge();
    return clk === 1'b1 ? edge_ahead : edge_ahead - 1;
  endfunction

  function automatic longint last_fab_edge();
    return fab_clk === 1'b1 ? fab_edge_ahead : fab_edge_ahead - 1;
  endfunction

  function automatic bit fab_master_reset();
    return !fab_rst_n && fab_low_edges >= 2;
  endfunction
  event        ahb_go;
  event        ahb_done;

  task automatic ahb_transfer();
    int waits;
    bit first_error;
    ahb_error = 0;
    ahb_cut = 0;
    ahb_read_data = '0;
    first_error = 0;
    ahb_address_edge = -1;
    @(negedge fab_clk);
    if (fab_master_reset()) begin
      ahb_cut = 1;
      ahb_end_edge = last_fab_edge();
      ahb_end_core_edge = last_core_edge();
      return;
    end
    ahb_start_core_edge = last_core_edge();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = ahb_job.address;
    ahb_hwrite = ahb_job.write;
    ahb_hsize = ahb_job.size;
    while (ahb_hready !== 1'b1 && !fab_master_reset()) begin
      @(negedge fab_clk);
    end
    if (fab_master_reset()) begin
      ahb_idle();
      ahb_cut = 1;
      ahb_end_edge = last_fab_edge();
      ahb_end_core_edge = last_core_edge();
      return;
    end
    ahb_busy = 1;
    if (ahb_job.address[15:12] == 4'h1 && ahb_job.address[11:10] == 2'b00 && ahb_job.address[2:0] == 3'b000) begin
      rank_state_accesses++;
    end
    @(posedge fab_clk);
    ahb_address_edge = fab_edge_ahead;
    ahb_address_core_edge = last_core_edge();
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = ahb_job.write ? ahb_job.data : 32'hDEAD_BEEF;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && fab_rst_n && waits <= 2000) begin
      if (ahb_hresp === 1'b1) begin
        first_error = 1;
      end else if (first_error) begin
        fail($sformatf("AHB: hresp fell during the ERROR response to %h", ahb_job.address));
      end
      waits++;
      @(negedge fab_clk);
    end
    if (!fab_rst_n || waits > 2000) begin
      if (waits > 2000) begin
        fail($sformatf("AHB: access to %h never completed", ahb_job.address));
      end
      ahb_idle();
      ahb_cut = 1;
      ahb_end_edge = last_fab_edge();
      ahb_end_core_edge = last_core_edge();
      return;
    end
    ahb_error = ahb_hresp === 1'b1;
    if (ahb_error && !first_error) begin
      fail($sformatf("AHB: ERROR response to %h without its first cycle", ahb_job.address));
    end
    if (!ahb_error && first_error) begin
      fail($sformatf("AHB: OKAY completion to %h after an ERROR cycle", ahb_job.address));
    end
    if (!ahb_error && !ahb_job.write && $isunknown(ahb_hrdata)) begin
      fail($sformatf("AHB: unknown read data from %h", ahb_job.address));
    end
    ahb_read_data = ahb_hrdata;
    @(posedge fab_clk);
    ahb_end_edge = fab_edge_ahead;
    ahb_end_core_edge = last_core_edge();
    if (!ahb_error && ahb_end_edge - ahb_address_edge < CROSSING_EDGES) begin
      fail($sformatf("AHB: access to %h completed %0d fabric edges after its address phase, too soon to have crossed to the core",
                     ahb_job.address, ahb_end_edge - ahb_address_edge));
    end
    if (debug_level > 2) begin
      note($sformatf("AHB: %h took %0d fabric edges", ahb_job.address, ahb_end_edge - ahb_address_edge));
    end
    ahb_busy = 0;
  endtask

  initial begin
    forever begin
      @(ahb_go);
      ahb_transfer();
      case (ahb_job.check)
        CHECK_OKAY, CHECK_ERROR: begin
          if (ahb_cut) begin
            fail($sformatf("AHB: %s access to %h cut by a reset", ahb_job.what, ahb_job.address));
          end else if (ahb_error != (ahb_job.check == CHECK_ERROR)) begin
            fail($sformatf("AHB: %s %s %h at %h size %0d gave %s", ahb_job.what, ahb_job.write ? "write of" : "read",
                           ahb_job.data, ahb_job.address, ahb_job.size, ahb_error ? "ERROR" : "OKAY"));
          end
        end
        CHECK_VALUE: begin
          if (ahb_cut || ahb_error) begin
            fail($sformatf("%s: read of %h failed", ahb_job.what, ahb_job.address));
          end else if (ahb_read_data !== ahb_job.data) begin
            fail($sformatf("%s: register %h reads %h, expected %h", ahb_job.what, ahb_job.address, ahb_read_data,
                           ahb_job.data));
          end
        end
        default: begin
        end
      endcase
      -> ahb_done;
    end
  end

  task automatic ahb_run(input bit write, input logic [15:0] address, input logic [31:0] data, input logic [2:0] size,
                         input int check, input string what);
    ahb_job.write = write;
    ahb_job.address = address;
    ahb_job.data = data;
    ahb_job.size = size;
    ahb_job.check = check;
    ahb_job.what = what;
    -> ahb_go;
    @(ahb_done);
  endtask

  task automatic ahb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input logic [2:0] size, output logic [31:0] read_data, output bit error, output bit cut);
    ahb_run(write, address, data, size, CHECK_NONE, "");
    read_data = ahb_read_data;
    error = ahb_error;
    cut = ahb_cut;
  endtask

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_haddr = '0;
    ahb_busy = 0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data, input bit expect_error = 0);
    ahb_run(1'b1, address, data, 3'd2, expect_error ? CHECK_ERROR : CHECK_OKAY, "register");
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data, input bit expect_error = 0);
    ahb_run(1'b0, address, 32'h0, 3'd2, expect_error ? CHECK_ERROR : CHECK_OKAY, "register");
    data = ahb_read_data;
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] value, input string what);
    ahb_run(1'b0, address, value, 3'd2, CHECK_VALUE, what);
  endtask

  // Back-to-back accesses: each address phase is presented during the data phase of the one before, so the
  // slave sees a new access in the cycle that completes the previous one.
  ahb_job_t    burst_jobs [$];
  logic [31:0] burst_read_data [$];
  event        burst_go;
  event        burst_done;

  initial begin
    forever begin
      @(burst_go);
      burst_read_data.delete();
      ahb_busy = 1;
      @(negedge fab_clk);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = burst_jobs[0].address;
      ahb_hwrite = burst_jobs[0].write;
      ahb_hsize = 3'd2;
      while (ahb_hready !== 1'b1) begin
        @(negedge fab_clk);
      end
      for (int k = 0; k < burst_jobs.size(); k++) begin
        if (burst_jobs[k].address[15:12] == 4'h1 && burst_jobs[k].address[2:0] == 3'b000) begin
          rank_state_accesses++;
        end
        @(negedge fab_clk);
        ahb_hwdata = burst_jobs[k].data;
        if (k + 1 < burst_jobs.size()) begin
          ahb_haddr = burst_jobs[k + 1].address;
          ahb_hwrite = burst_jobs[k + 1].write;
        end else begin
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
        end
        while (ahb_hreadyout !== 1'b1) begin
          @(negedge fab_clk);
        end
        if (ahb_hresp !== (burst_jobs[k].check == CHECK_ERROR)) begin
          fail($sformatf("AHB burst: access %0d to %h gave %s", k, burst_jobs[k].address,
                         ahb_hresp === 1'b1 ? "ERROR" : "OKAY"));
        end
        burst_read_data.push_back(ahb_hrdata);
      end
      @(posedge fab_clk);
      ahb_idle();
      -> burst_done;
    end
  end

  task automatic ahb_burst();
    -> burst_go;
    @(burst_done);
  endtask

  task automatic burst_add(input bit write, input logic [15:0] address, input logic [31:0] data,
                           input bit expect_error = 0);
    ahb_job_t job;
    job.write = write;
    job.address = address;
    job.data = data;
    job.size = 3'd2;
    job.check = expect_error ? CHECK_ERROR : CHECK_NONE;
    job.what = "burst";
    burst_jobs.push_back(job);
  endtask

  function automatic logic [15:0] cfg_address(int flow);
    return 16'h1000 + 16'(8 * flow);
  endfunction

  function automatic logic [15:0] rate_address(int flow);
    return 16'h1004 + 16'(8 * flow);
  endfunction

  // CONFIGURATION
  int          config_flow;
  logic [31:0] config_data;
  bit          config_rate;
  bit          config_expect_error;
  event        config_go;
  event        config_done;

  initial begin
    forever begin
      @(config_go);
      config_edge[config_flow] = edge_ahead + 100000;

      // A rate write changes how descriptors already queued are charged, from their next charge on.
      if (config_rate) begin
        for (int i = 0; i < expected[config_flow].size(); i++) begin
          records[expected[config_flow][i]].shaped_sure = 0;
        end
      end
      reg_write(config_rate ? rate_address(config_flow) : cfg_address(config_flow), config_data, config_expect_error);
      if (!config_rate) begin
        model_state.configure(config_flow, config_data);
      end else if (!config_expect_error) begin
        flow_rate[config_flow] = config_data[21:0];
        if (config_data[21:0] != 0) begin
          shaped_flag[config_flow] = 1;
          clear_pending[config_flow] = 0;
        end else if (shaped_flag[config_flow]) begin
          clear_pending[config_flow] = 1;
        end
        pace_valid[config_flow] = 0;
      end
      config_edge[config_flow] = edge_ahead;
      if (debug_level > 0) begin
        note($sformatf("configuration: flow %0d %s %h%s", config_flow, config_rate ? "FLOW_RATE" : "FLOW_CFG", config_data,
                       config_expect_error ? " refused" : ""));
      end
      -> config_done;
    end
  end

  task automatic configure_flow(input int flow, input logic [1:0] formula, input int level, input int factor);
    config_flow = flow;
    config_data = config_word(formula, level, factor);
    config_rate = 0;
    config_expect_error = 0;
    -> config_go;
    @(config_done);
  endtask

  task automatic configure_rate(input int flow, input logic [21:0] rate, input bit expect_error = 0);
    config_flow = flow;
    config_data = {10'b0, rate};
    config_rate = 1;
    config_expect_error = expect_error;
    -> config_go;
    @(config_done);
  endtask

  task automatic configure_level_edf(input logic [7:0] mask);
    for (int l = 0; l < LEVELS; l++) begin
      if (mask[l]) begin
        level_known[l] = 0;
      end
    end
    reg_write(REG_LEVEL_EDF, {24'b0, mask});
    model_state.level_edf = mask;
  endtask

  function automatic int shaped_flags_set();
    int total;
    total = 0;
    for (int f = 0; f < FLOWS; f++) begin
      total += shaped_flag[f];
    end
    return total;
  endfunction

  // A cleared rate frees its flag once the flow has left the head stage and the eligibility sorter. The bench
  // takes that as done once the flow has nothing queued.
  function automatic void settle_clears();
    for (int f = 0; f < FLOWS; f++) begin
      if (clear_pending[f] && expected[f].size() == 0) begin
        shaped_flag[f] = 0;
        clear_pending[f] = 0;
      end
    end
  endfunction

  // TIME HELPERS
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) @(posedge fab_clk);
  endtask

  // RESETS
  // A pulse drops its pin at once. The fall and rise are recorded as the last rising edge before them, so the
  // logic is in reset from edge fall + 3 to edge rise + 2.
  function automatic void core_pin_fall();
    rst_n = 1'b0;
    core_fall_edge = last_core_edge();
    forget_core_state();
  endfunction

  function automatic void core_pin_rise();
    rst_n = 1'b1;
    core_rise_edge = last_core_edge();
  endfunction

  task automatic core_reset_pulse(input int low_cycles);
    core_pin_fall();
    #(period_ns * low_cycles);
    core_pin_rise();
  endtask

  task automatic fab_reset_pulse(input int low_cycles);
    fab_rst_n = 1'b0;
    fab_fall_edge = last_fab_edge();
    junk_mode = 0;
    if (!ahb_busy) begin
      ahb_idle();
    end
    #(fab_period_ns * low_cycles);
    fab_rst_n = 1'b1;
    fab_rise_edge = last_fab_edge();
  endtask

  task automatic core_reset_pin(input int low_cycles);
    @(posedge clk);
    #(period_ns * 0.25);
    core_reset_pulse(low_cycles);
  endtask

  task automatic fab_reset_pin(input int low_cycles);
    @(posedge fab_clk);
    #(fab_period_ns * 0.25);
    fab_reset_pulse(low_cycles);
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int attempts;
    attempts = 0;
    while (edge_ahead <= core_rise_edge + 2) begin
      @(posedge clk);
    end
    while (fab_edge_ahead <= fab_rise_edge + 2) begin
      @(posedge fab_clk);
    end
    do begin
      reg_read(REG_STATUS, status);
      attempts++;
    end while (status[0] !== 1'b1 && attempts < 20);
    if (status[0] !== 1'b1) begin
      fail("reset: STATUS.ready never rose");
    end
    if (edge_ahead < core_rise_edge + 2 + INIT_CYCLES) begin
      fail($sformatf("reset: STATUS.ready at edge %0d, %0d edges after the pin rose, before initialization could end",
                     edge_ahead, edge_ahead - core_rise_edge));
    end
    if (status[13:8] != 0) begin
      fail($sformatf("reset: %0d shaped flags set after reset", status[13:8]));
    end
  endtask

  task automatic reset_both();
    fork
      core_reset_pin(CORE_RESET_CYCLES);
      fab_reset_pin(FAB_RESET_CYCLES);
    join
    wait_core_ready();
  endtask

  // FIRST CYCLE AFTER A RESET
  // Called while the core pin is low: a descriptor is offered and one request made from the first edge out of
  // reset on, and the request input is held high in the edges before it, in which nothing may be counted.
  int probe_flow;

  task automatic core_probe(input int flow);
    probe_flow = flow;
    probe_requests = 1;
    request(1);
    send(flow, 300);
  endtask

  task automatic check_core_first_cycle_body(input string what);
    longint ready_edge;
    int waited;
    probe_requests = 0;
    ready_edge = core_rise_edge + 2 + INIT_CYCLES;
    if (first_request_edge != core_rise_edge + 3) begin
      fail($sformatf("%s: first request counted at edge %0d, expected at the first edge out of reset, %0d", what,
                     first_request_edge, core_rise_edge + 3));
    end
    waited = 0;
    while (transferred_count == 0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (first_accept_edge <= ready_edge || first_accept_edge > ready_edge + READY_MARGIN) begin
      fail($sformatf("%s: the descriptor offered from the first edge out of reset was taken at edge %0d, expected edges %0d to %0d",
                     what, first_accept_edge, ready_edge + 1, ready_edge + READY_MARGIN));
    end
    if (transferred_count != 1) begin
      fail($sformatf("%s: %0d descriptors answered the request of the first edge out of reset", what, transferred_count));
    end

    // Requests sampled in reset would take this one too
    send(probe_flow, 400);
    wait_sent();
    cycles(100);
    if (transferred_count != 1 || present_active) begin
      fail($sformatf("%s: a request sampled while the logic was in reset was counted", what));
    end
  endtask

  // The checks that follow a reset run in processes of their own, which keeps the generated routines small
  // enough that Verilator never splits one between a fork and its join.
  string first_cycle_what;
  event  first_cycle_go;
  event  first_cycle_done;

  initial begin
    forever begin
      @(first_cycle_go);
      check_core_first_cycle_body(first_cycle_what);
      -> first_cycle_done;
    end
  end

  task automatic check_core_first_cycle(input string what);
    first_cycle_what = what;
    -> first_cycle_go;
    @(first_cycle_done);
  endtask

  // Returns in the cycle before the first fabric edge out of reset, so that an access started now has its
  // address phase at that edge.
  task automatic fab_first_cycle();
    while (fab_edge_ahead < fab_rise_edge + 2) begin
      @(posedge fab_clk);
    end
  endtask

  function automatic void check_fab_first_cycle(string what);
    if (ahb_address_edge != fab_rise_edge + 3) begin
      fail($sformatf("%s: the access after the fabric reset had its address phase at fabric edge %0d, not the first edge out of reset, %0d",
                     what, ahb_address_edge, fab_rise_edge + 3));
    end
  endfunction

  // TIME holds the edges since the core left reset, sampled in some core cycle of the read.
  task automatic check_time(input string what);
    logic [31:0] value;
    longint low;
    longint high;
    reg_read(REG_TIME, value);
    low = ahb_address_core_edge - (core_rise_edge + 2);
    high = ahb_end_core_edge - (core_rise_edge + 2);
    if (longint'(value) < low || longint'(value) > high) begin
      fail($sformatf("%s: TIME reads %0d, expected %0d to %0d edges since the core left reset", what, value, low, high));
    end
  endtask

  // QUEUED is taken in one core cycle of the read, so it lies between the lowest and the highest number held
  // from the cycle in which the read was driven to the one in which it completed.
  task automatic check_queued(input string what);
    logic [31:0] value;
    int low;
    int high;
    reg_read(REG_QUEUED, value);
    if (ahb_error || ahb_cut) begin
      return;
    end
    queued_model.bounds(ahb_start_core_edge, ahb_end_core_edge, low, high);
    queued_reads++;
    if (value[31:QUEUED_BITS] != 0 || int'(value) < low || int'(value) > high) begin
      fail($sformatf("%s: QUEUED reads %0d (%h), expected %0d to %0d over core edges %0d to %0d", what, value, value,
                     low, high, ahb_start_core_edge, ahb_end_core_edge));
    end else if (debug_level > 1) begin
      note($sformatf("%s: QUEUED reads %0d over core edges %0d to %0d", what, value, ahb_start_core_edge,
                     ahb_end_core_edge));
    end
  endtask

  // Reads QUEUED over a stretch of traffic, which ends at the same edge as cycles(count)
  localparam int QUEUED_READ_CYCLES = 60;   // longest read under traffic, with margin

  task automatic cycles_reading_queued(input int count, input string what);
    longint last;
    last = last_core_edge() + count;
    fab_first_cycle();
    while (last_core_edge() + QUEUED_READ_CYCLES < last) begin
      check_queued(what);
    end
    while (last_core_edge() < last) begin
      @(posedge clk);
    end
  endtask

  // What a core reset clears, and what its initialization writes
  string       cleared_what;
  int          cleared_first;
  int          cleared_last;
  logic [7:0]  cleared_level_edf;
  event        cleared_go;
  event        cleared_done;

  initial begin
    forever begin
      @(cleared_go);
      reg_expect(REG_LEVEL_EDF, 32'(cleared_level_edf), $sformatf("%s, LEVEL_EDF", cleared_what));
      check_time(cleared_what);
      for (int f = cleared_first; f <= cleared_last; f++) begin
        reg_expect(cfg_address(f), 32'h0, $sformatf("%s, FLOW_CFG of flow %0d", cleared_what, f));
        reg_expect(rate_address(f), 32'h0, $sformatf("%s, FLOW_RATE of flow %0d", cleared_what, f));
      end
      -> cleared_done;
    end
  end

  task automatic check_cleared(input string what, input int first, input int last, input logic [7:0] level_edf);
    cleared_what = what;
    cleared_first = first;
    cleared_last = last;
    cleared_level_edf = level_edf;
    -> cleared_go;
    @(cleared_done);
  endtask

  // POWER-ON
  // Both pins are low from time zero for their minimum length and 1 ps, which keeps the rise off a clock edge.
  // With +start=core or +start=fab only that pin starts low, and the other domain runs on from its start state
  // until its own pin follows without overlap: the fabric pin during the core's initialization, or the core pin
  // as the fabric pin rises.
  // With probe set, the resets are followed by an access in the first cycle of each domain, and what the
  // resets clear is read back. Each pin has a process of its own, which keeps the generated routines small.
  bit    power_on_start = 1'b0;
  bit    power_on_probe = 1'b0;
  string start_order = "both";
  bit    core_powered = 1'b0;
  bit    fab_powered = 1'b0;
  event  power_on_done;

  initial begin
    wait (power_on_start);
    if (start_order == "fab") begin
      @(posedge fab_rst_n);
      core_pin_fall();
      if (power_on_probe) begin
        core_probe(9);
      end
      #(period_ns * CORE_RESET_CYCLES);
    end else begin
      if (power_on_probe) begin
        core_probe(9);
      end
      #(period_ns * CORE_RESET_CYCLES + 0.001);
    end
    core_pin_rise();
    core_powered = 1'b1;
  end

  initial begin
    wait (power_on_start);
    if (start_order == "core") begin
      @(posedge rst_n);
      fab_cycles(4);
      fab_reset_pin(FAB_RESET_CYCLES);
    end else begin
      #(fab_period_ns * FAB_RESET_CYCLES + 0.001);
      fab_rst_n = 1'b1;
      fab_rise_edge = fab_edge_ahead;
    end
    if (power_on_probe) begin
      fab_first_cycle();
      configure_level_edf(8'h5A);
      check_fab_first_cycle($sformatf("power-on (%s first)", start_order));
    end
    fab_powered = 1'b1;
  end

  initial begin
    wait (power_on_start);
    wait (core_powered && fab_powered);
    wait_core_ready();
    if (power_on_probe) begin
      check_core_first_cycle($sformatf("power-on (%s first)", start_order));
      check_cleared($sformatf("power-on (%s first)", start_order), 0, FLOWS - 1, 8'h5A);
      check_counters($sformatf("power-on (%s first)", start_order));
      configure_level_edf(8'h00);
      note($sformatf("power-on: %s first, and every register that a reset clears read back", start_order));
    end
    -> power_on_done;
  end

  task automatic power_on(input bit probe);
    void'($value$plusargs("start=%s", start_order));
    if (!(start_order inside {"both", "core", "fab"})) begin
      fail($sformatf("unknown start order %s", start_order));
      start_order = "both";
    end
    rst_n = start_order == "fab";
    fab_rst_n = start_order == "core";
    core_fall_edge = 0;
    fab_fall_edge = 0;
    power_on_probe = probe;
    power_on_start = 1'b1;
    @(power_on_done);
  endtask

  // TRAFFIC HELPERS
  task automatic send(input int flow, input int length, input int gap = 0, input bit forced = 0);
    command_t command;
    command.flow = flow;
    command.length = length;
    command.gap = gap;
    command.forced = forced;
    command.edf_safe = 1;
    enq_script.push_back(command);
  endtask

  task automatic wait_sent(input int limit = 20000);
    int waited;
    waited = 0;
    while ((enq_script.size() != 0 || enq_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("enqueue: %0d scripted descriptors not taken after %0d cycles", enq_script.size(), limit));
      enq_script.delete();
    end
  endtask

  task automatic stop_traffic();
    enq_percent = 0;
    wait_sent();
    @(posedge clk);
  endtask

  task automatic request(input int count);
    req_budget += count;
    req_mode = REQ_BUDGET;
  endtask

  // Requests exactly what is queued and waits until every queued descriptor has left.
  task automatic drain_body(input string what, input int limit);
    longint needed;
    longint last_count;
    int still;
    int surplus;
    int flow;
    stop_traffic();
    if (req_mode != REQ_BUDGET) begin
      req_mode = REQ_BUDGET;
      req_budget = 0;
    end
    needed = longint'(queued_total()) - outstanding() - req_budget;
    if (needed > 0) begin
      req_budget += int'(needed);
    end
    still = 0;
    last_count = transferred_count;
    while ((queued_total() != 0 || present_active) && still < limit) begin
      @(posedge clk);
      if (transferred_count != last_count) begin
        last_count = transferred_count;
        still = 0;
      end else begin
        still++;
      end
    end
    if (queued_total() != 0) begin
      fail($sformatf("%s: %0d descriptors never left (lost), %0d requests outstanding", what, queued_total(), outstanding()));
      for (int f = 0; f < FLOWS; f++) begin
        if (expected[f].size() != 0) begin
          note($sformatf("  flow %0d holds %0d, first enqueued at edge %0d", f, expected[f].size(), records[expected[f][0]].enq_edge));
          credits[f] += expected[f].size();
          expected[f].delete();
        end
      end
    end
    req_budget = 0;
    cycles(12);

    // Requests left over from random request traffic are answered with filler descriptors, so the next test
    // starts with none outstanding.
    surplus = int'(outstanding());
    flow = FLOWS - 1;
    while (surplus > 0 && flow >= 0) begin
      if (!flow_is_shaped(flow)) begin
        for (int i = 0; i < credits[flow] && surplus > 0; i++) begin
          send(flow, 64);
          surplus--;
        end
      end
      flow--;
    end
    still = 0;
    while ((outstanding() != 0 || queued_total() != 0 || enq_script.size() != 0 || present_active) && still < limit) begin
      @(posedge clk);
      still++;
    end
    if (outstanding() != 0 || queued_total() != 0) begin
      fail($sformatf("%s: %0d requests and %0d descriptors left after the drain", what, outstanding(), queued_total()));
    end
    req_mode = REQ_OFF;
    req_cap = 48;
    cycles(4);
    settle_clears();
  endtask

  string drain_what;
  int    drain_limit;
  event  drain_go;
  event  drain_done;

  initial begin
    forever begin
      @(drain_go);
      drain_body(drain_what, drain_limit);
      -> drain_done;
    end
  end

  task automatic drain(input string what, input int limit = 30000);
    drain_what = what;
    drain_limit = limit;
    -> drain_go;
    @(drain_done);
  endtask

  // Checks the status counters against the bench's own counts; only valid with no traffic in flight.
  task automatic check_counters_body(input string what);
    logic [31:0] value;
    if (enq_ready_low > rank_state_accesses) begin
      fail($sformatf("%s: enq_ready was low in %0d cycles with only %0d configuration accesses to the rank state",
                     what, enq_ready_low, rank_state_accesses));
    end
    reg_read(REG_ENQ_COUNT, value);
    if (value !== 32'(accepted_count)) begin
      fail($sformatf("%s: ENQ_COUNT %0d, expected %0d", what, value, accepted_count));
    end
    reg_read(REG_DEQ_COUNT, value);
    if (value !== 32'(transferred_count)) begin
      fail($sformatf("%s: DEQ_COUNT %0d, expected %0d", what, value, transferred_count));
    end
    if (drops_known) begin
      reg_read(REG_DROP_COUNT, value);
      if (value !== 32'(dropped_count)) begin
        fail($sformatf("%s: DROP_COUNT %0d, expected %0d", what, value, dropped_count));
      end
    end
    reg_read(REG_REQ_OVERFLOW, value);
    if (value !== 32'(overflow_count)) begin
      fail($sformatf("%s: REQ_OVERFLOW_COUNT %0d, expected %0d", what, value, overflow_count));
    end
    if (raises_known) begin
      reg_read(REG_RAISE_COUNT, value);
      if (value !== 32'(model_state.raises)) begin
        fail($sformatf("%s: RAISE_COUNT %0d, expected %0d", what, value, model_state.raises));
      end
    end
    check_queued(what);
  endtask

  string counters_what;
  event  counters_go;
  event  counters_done;

  initial begin
    forever begin
      @(counters_go);
      check_counters_body(counters_what);
      -> counters_done;
    end
  end

  task automatic check_counters(input string what);
    counters_what = what;
    -> counters_go;
    @(counters_done);
  endtask

  task automatic check_status_flags(input string what);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[0] !== 1'b1 || status[13:8] != shaped_flags_set()) begin
      fail($sformatf("%s: STATUS %h, expected ready with %0d shaped flags", what, status, shaped_flags_set()));
    end
  endtask

  // READ-ONLY WRITES
  // Each read-only register of the global page is written with a value that it does not hold. The write must get
  // ERROR from the core, so no sooner than an access can cross and at most the ERROR's own cycle and one edge of
  // phase later than the read that follows it. The register must read as it would have, a counter having counted
  // on by at most one an edge. LEVEL_EDF keeps its value, and so do flows 0 to 5, which bits 9:3 of these
  // addresses would select in the state memories.
  localparam int REFUSED_EXTRA_EDGES = 2;
  localparam int READ_ONLY_FLOWS     = 6;

  task automatic read_only_writes(input string what);
    logic [15:0] read_only [$];
    logic [31:0] level_edf;
    logic [31:0] previous;
    logic [31:0] value;
    longint      first_edge;
    longint      refused_span;
    string       name;
    read_only = '{REG_ID, REG_STATUS, REG_ENQ_COUNT, REG_DEQ_COUNT, REG_DROP_COUNT, REG_RAISE_COUNT, REG_REQ_OVERFLOW,
                  REG_TIME, REG_QUEUED};
    reg_read(REG_LEVEL_EDF, level_edf);
    foreach (read_only[i]) begin
      name = $sformatf("%s, read-only %h", what, read_only[i]);
      reg_read(read_only[i], previous);
      first_edge = ahb_start_core_edge;
      ahb_run(1'b1, read_only[i], {~previous[31:8], ~level_edf[7:0]}, 3'd2, CHECK_ERROR, name);
      refused_span = ahb_end_edge - ahb_address_edge;
      case (read_only[i])
        REG_ID: begin
          reg_expect(REG_ID, ID_VALUE, name);
        end
        REG_STATUS: begin
          check_status_flags(name);
        end
        REG_TIME: begin
          check_time(name);
        end
        REG_QUEUED: begin
          check_queued(name);
        end
        default: begin
          reg_read(read_only[i], value);
          if (value - previous > 32'(ahb_end_core_edge - first_edge)) begin
            fail($sformatf("%s: reads %h after a refused write, %h before it, %0d core edges apart", name, value,
                           previous, ahb_end_core_edge - first_edge));
          end
        end
      endcase
      if (!ahb_cut && (refused_span < CROSSING_EDGES
                       || refused_span > ahb_end_edge - ahb_address_edge + REFUSED_EXTRA_EDGES)) begin
        fail($sformatf("%s: the refused write took %0d fabric edges, the read after it %0d", name, refused_span,
                       ahb_end_edge - ahb_address_edge));
      end
    end
    reg_expect(REG_LEVEL_EDF, level_edf, $sformatf("%s, LEVEL_EDF after the refused writes", what));
    for (int f = 0; f < READ_ONLY_FLOWS; f++) begin
      reg_expect(cfg_address(f), config_word(model_state.formula[f], model_state.level[f], model_state.factor[f]),
                 $sformatf("%s, FLOW_CFG of flow %0d after the refused writes", what, f));
      reg_expect(rate_address(f), 32'(flow_rate[f]), $sformatf("%s, FLOW_RATE of flow %0d after the refused writes",
                                                               what, f));
    end
  endtask

  // READ-ONLY WRITES UNDER TRAFFIC
  // A refused write crosses to the core as an access to an unmapped address does: it ends no sooner than the
  // shortest crossing and the ERROR's own cycle, and no later than the longest crossing of the interface note
  // and REFUSED_EXTRA_EDGES. One presented during the core's initialization completes after it has ended, once
  // the fabric end has seen the core ready through its synchronizer.
  localparam int CROSSING_LIMIT_EDGES = 12;    // wait states of an access through the crossing, at most
  localparam int SYNC_EDGES           = 2;
  localparam int REFUSED_CHECK_CYCLES = 200;   // a refused write and the four reads after it, with margin
  localparam int REFUSED_PERCENT      = 15;

  logic [15:0] read_only_deck [$];
  int          refused_under_traffic [logic [15:0]];
  int          refused_after_core_reset;
  int          refused_after_fab_reset;
  logic [31:0] raise_seen;
  longint      raise_seen_fall;   // core_fall_edge when RAISE_COUNT was last read

  function automatic string register_name(logic [15:0] address);
    case (address)
      REG_ID:           return "ID";
      REG_STATUS:       return "STATUS";
      REG_ENQ_COUNT:    return "ENQ_COUNT";
      REG_DEQ_COUNT:    return "DEQ_COUNT";
      REG_DROP_COUNT:   return "DROP_COUNT";
      REG_RAISE_COUNT:  return "RAISE_COUNT";
      REG_REQ_OVERFLOW: return "REQ_OVERFLOW_COUNT";
      REG_TIME:         return "TIME";
      REG_QUEUED:       return "QUEUED";
      default:          return $sformatf("%h", address);
    endcase
  endfunction

  // Read-only addresses in shuffled rounds
  function automatic logic [15:0] next_read_only();
    logic [15:0] swap;
    int index;
    if (read_only_deck.size() == 0) begin
      read_only_deck = '{REG_ID, REG_STATUS, REG_ENQ_COUNT, REG_DEQ_COUNT, REG_DROP_COUNT, REG_RAISE_COUNT,
                         REG_REQ_OVERFLOW, REG_TIME, REG_QUEUED};
      for (int i = read_only_deck.size() - 1; i > 0; i--) begin
        index = pick(0, i);
        swap = read_only_deck[i];
        read_only_deck[i] = read_only_deck[index];
        read_only_deck[index] = swap;
      end
    end
    return read_only_deck.pop_front();
  endfunction

  function automatic longint fab_to_core_edges(int fab_edges);
    real span_ns;
    span_ns = fab_edges * fab_period_ns;
    return longint'($ceil(span_ns / period_ns));
  endfunction

  // The bench does not follow RAISE_COUNT outside the exact-order tests, so it is held only to never falling and
  // never passing the descriptors accepted.
  task automatic check_counter_read(input logic [15:0] address, input string what);
    logic [31:0] value;
    longint from;
    longint low;
    longint high;
    int low_slot;
    int high_slot;
    reg_read(address, value);
    if (ahb_error || ahb_cut) begin
      return;
    end
    from = ahb_start_core_edge - COUNT_LAG_EDGES;
    if (from <= core_fall_edge) begin
      from = core_fall_edge + 1;
    end
    if (edge_ahead - from >= COUNT_HISTORY) begin
      fail($sformatf("bench: %s, a read over core edges %0d to %0d is longer than the count history", what,
                     ahb_start_core_edge, ahb_end_core_edge));
      return;
    end
    low_slot = int'(from % COUNT_HISTORY);
    high_slot = int'(ahb_end_core_edge % COUNT_HISTORY);
    case (address)
      REG_ENQ_COUNT: begin
        low = enq_history[low_slot];
        high = enq_history[high_slot];
      end
      REG_DEQ_COUNT: begin
        low = deq_history[low_slot];
        high = deq_history[high_slot];
      end
      REG_DROP_COUNT: begin
        low = drop_history[low_slot];
        high = drop_history[high_slot];
      end
      REG_REQ_OVERFLOW: begin
        low = overflow_history[low_slot];
        high = overflow_history[high_slot];
      end
      default: begin
        low = raise_seen_fall == core_fall_edge ? longint'(raise_seen) : 0;
        high = enq_history[high_slot];
        raise_seen = value;
        raise_seen_fall = core_fall_edge;
      end
    endcase
    if (longint'(value) < low || longint'(value) > high) begin
      fail($sformatf("%s: %s reads %0d, expected %0d to %0d over core edges %0d to %0d", what, register_name(address),
                     value, low, high, ahb_start_core_edge, ahb_end_core_edge));
    end
  endtask

  // A cleared rate frees its flag once the flow has left the head stage and the eligibility sorter, which the
  // bench knows only when the flow's ring is empty, so STATUS may still count such a flag.
  task automatic check_status_range(input string what);
    logic [31:0] status;
    int low;
    int high;
    low = 0;
    high = 0;
    for (int f = 0; f < FLOWS; f++) begin
      if (shaped_flag[f]) begin
        high++;
        low += !clear_pending[f];
      end
    end
    reg_read(REG_STATUS, status);
    if (status[0] !== 1'b1 || int'(status[13:8]) < low || int'(status[13:8]) > high
        || status[31:14] !== '0 || status[7:1] !== '0) begin
      fail($sformatf("%s: STATUS %h, expected ready with %0d to %0d shaped flags", what, status, low, high));
    end
  endtask

  // Register and the configuration its address would select
  task automatic check_refused_reads(input logic [15:0] address, input string what, output longint read_span);
    int flow;
    case (address)
      REG_ID: begin
        reg_expect(REG_ID, ID_VALUE, what);
      end
      REG_STATUS: begin
        check_status_range(what);
      end
      REG_TIME: begin
        check_time(what);
      end
      REG_QUEUED: begin
        check_queued(what);
      end
      default: begin
        check_counter_read(address, what);
      end
    endcase
    read_span = ahb_cut ? -1 : ahb_end_edge - ahb_address_edge;
    flow = int'(address[9:3]);
    reg_expect(REG_LEVEL_EDF, 32'(model_state.level_edf), $sformatf("%s, LEVEL_EDF", what));
    reg_expect(cfg_address(flow), config_word(model_state.formula[flow], model_state.level[flow],
                                              model_state.factor[flow]),
               $sformatf("%s, FLOW_CFG of flow %0d", what, flow));
    reg_expect(rate_address(flow), 32'(flow_rate[flow]), $sformatf("%s, FLOW_RATE of flow %0d", what, flow));
  endtask

  // Low byte unlike LEVEL_EDF
  task automatic refused_write(input logic [15:0] address, input string what, output longint span);
    ahb_run(1'b1, address, {24'($urandom), ~model_state.level_edf}, 3'd2, CHECK_ERROR, what);
    span = ahb_cut ? -1 : ahb_end_edge - ahb_address_edge;
  endtask

  task automatic check_refused_span(input string what, input longint span, input int longest);
    if (span >= 0 && (span < CROSSING_EDGES + 1 || span > longest)) begin
      fail($sformatf("%s: the refused write took %0d fabric edges from its address phase, expected %0d to %0d", what,
                     span, CROSSING_EDGES + 1, longest));
    end else if (debug_level > 1) begin
      note($sformatf("%s: the refused write took %0d fabric edges", what, span));
    end
  endtask

  task automatic check_no_bubble(input string what, input longint bubbles);
    if (enq_ready_low != bubbles) begin
      fail($sformatf("%s: enq_ready fell in %0d cycles during the refused write", what, enq_ready_low - bubbles));
    end
  endtask

  // Under traffic
  task automatic refused_write_under_traffic(input string where);
    logic [15:0] address;
    string       what;
    longint      bubbles;
    longint      span;
    longint      read_span;
    address = next_read_only();
    what = $sformatf("%s, refused write to %h", where, address);
    bubbles = enq_ready_low;
    refused_write(address, what, span);
    check_no_bubble(what, bubbles);
    check_refused_span(what, span, CROSSING_LIMIT_EDGES + REFUSED_EXTRA_EDGES);
    check_refused_reads(address, what, read_span);
    if (span >= 0 && read_span >= 0 && span > read_span + REFUSED_EXTRA_EDGES) begin
      fail($sformatf("%s: the refused write took %0d fabric edges, the read after it %0d", what, span, read_span));
    end
    refused_under_traffic[address]++;
  endtask

  // First cycle after the core reset
  task automatic refused_write_after_core_reset(input string where);
    logic [15:0] address;
    string       what;
    longint      span;
    longint      read_span;
    longint      ready_edge;
    longint      latest;
    address = next_read_only();
    what = $sformatf("%s, refused write to %h after the core reset", where, address);
    while (edge_ahead < core_rise_edge + 3) begin
      @(posedge clk);
    end
    refused_write(address, what, span);
    ready_edge = core_rise_edge + 2 + INIT_CYCLES;
    latest = ready_edge + READY_MARGIN + fab_to_core_edges(SYNC_EDGES + CROSSING_LIMIT_EDGES + REFUSED_EXTRA_EDGES);
    if (ahb_address_edge < 0 || ahb_address_core_edge >= ready_edge) begin
      fail($sformatf("bench: %s, the write was not presented during the initialization", what));
    end else if (span >= 0 && (ahb_end_core_edge <= ready_edge || ahb_end_core_edge > latest)) begin
      fail($sformatf("%s: the refused write completed %0d core edges after the pin rose, expected %0d to %0d", what,
                     ahb_end_core_edge - core_rise_edge, ready_edge + 1 - core_rise_edge, latest - core_rise_edge));
    end else if (debug_level > 1) begin
      note($sformatf("%s: the refused write completed %0d core edges after the pin rose", what,
                     ahb_end_core_edge - core_rise_edge));
    end
    wait_core_ready();
    check_refused_reads(address, what, read_span);
    refused_after_core_reset++;
  endtask

  // First cycle after the fabric reset
  // The fabric end's ready synchronizer starts from reset, so its edges may add to the crossing.
  task automatic refused_write_after_fab_reset(input string where);
    logic [15:0] address;
    string       what;
    longint      bubbles;
    longint      span;
    longint      read_span;
    address = next_read_only();
    what = $sformatf("%s, refused write to %h after the fabric reset", where, address);
    fab_first_cycle();
    bubbles = enq_ready_low;
    refused_write(address, what, span);
    check_fab_first_cycle(what);
    check_no_bubble(what, bubbles);
    check_refused_span(what, span, SYNC_EDGES + CROSSING_LIMIT_EDGES + REFUSED_EXTRA_EDGES);
    check_refused_reads(address, what, read_span);
    refused_after_fab_reset++;
  endtask

  // As cycles_reading_queued, with refused writes in place of some reads
  task automatic cycles_writing_read_only(input int count, input string what);
    longint last;
    last = last_core_edge() + count;
    fab_first_cycle();
    while (last_core_edge() + QUEUED_READ_CYCLES < last) begin
      if (last_core_edge() + REFUSED_CHECK_CYCLES < last && chance(REFUSED_PERCENT)) begin
        refused_write_under_traffic(what);
      end else begin
        check_queued(what);
      end
    end
    while (last_core_edge() < last) begin
      @(posedge clk);
    end
  endtask

  task automatic report_refused_writes(input string what);
    logic [15:0] read_only [$];
    string counts;
    string separator;
    read_only = '{REG_ID, REG_STATUS, REG_ENQ_COUNT, REG_DEQ_COUNT, REG_DROP_COUNT, REG_RAISE_COUNT, REG_REQ_OVERFLOW,
                  REG_TIME, REG_QUEUED};
    counts = "";
    separator = "";
    foreach (read_only[i]) begin
      if (!refused_under_traffic.exists(read_only[i])) begin
        refused_under_traffic[read_only[i]] = 0;
      end
      counts = {counts, separator,
                $sformatf("%s %0d", register_name(read_only[i]), refused_under_traffic[read_only[i]])};
      separator = ", ";
      if (refused_under_traffic[read_only[i]] == 0) begin
        fail($sformatf("%s: no refused write to %s under traffic", what, register_name(read_only[i])));
      end
    end
    note($sformatf("%s: refused writes under traffic: %s; in the first cycle after %0d core and %0d fabric resets",
                   what, counts, refused_after_core_reset, refused_after_fab_reset));
  endtask

  // EXACT ORDER
  // Fill with no request outstanding, let every flow reach the sorter, then request everything: the drain
  // order must be the model's.
  task automatic exact_begin();
    if (outstanding() != 0 || queued_total() != 0) begin
      fail("exact order: the scheduler was not empty before the fill");
    end
    model_order.clear();
    exact_mode = 1;
    exact_broken = 0;
  endtask

  task automatic exact_end(input string what);
    wait_sent();
    cycles(40);
    drain(what);
    if (model_order.size() != 0 && !exact_broken) begin
      fail($sformatf("%s: the model still holds %0d descriptors", what, model_order.size()));
    end
    exact_mode = 0;
    model_order.clear();
  endtask

  // Records the outputs of a directed test from here on.
  task automatic log_clear();
    output_flows.delete();
    output_edges.delete();
    output_ids.delete();
  endtask

  // MEASUREMENT WINDOW
  task automatic window_begin();
    @(posedge clk);
    window_open = 1;
    window_start_edge = edge_ahead + 1;
    window_enqueues = 0;
    window_dequeues = 0;
    window_latency = 0;
    window_latency_samples = 0;
  endtask

  task automatic window_end(output real enq_mpps, output real deq_mpps, output longint span);
    @(posedge clk);
    window_open = 0;
    span = edge_ahead - window_start_edge + 1;
    enq_mpps = real'(window_enqueues) * 1000.0 / (real'(span) * period_ns);
    deq_mpps = real'(window_dequeues) * 1000.0 / (real'(span) * period_ns);
  endtask

  // FIGURES
  task automatic figure(input string name, input real value);
    $display("FIGURE %s %0.1f", name, value);
  endtask

  task automatic figure_int(input string name, input longint value);
    $display("FIGURE %s %0d", name, value);
  endtask

  // Requests one descriptor at a time, spaced so that every request finds its descriptor waiting and no other
  // request ahead, and checks the latency of each.
  task automatic isolated_requests(input int count);
    longint count_before;
    for (int i = 0; i < count; i++) begin
      count_before = transferred_count;
      request(1);
      while (transferred_count == count_before) begin
        @(posedge clk);
      end
      cycles(4);
    end
  endtask

  // Outputs of the log from index first on must sit on consecutive edges.
  function automatic bit back_to_back(int first, int count);
    for (int i = first + 1; i < first + count; i++) begin
      if (output_edges[i] != output_edges[i - 1] + 1) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic use_flows(input int first, input int last);
    traffic_flows.delete();
    for (int f = first; f <= last; f++) begin
      traffic_flows.push_back(f);
    end
  endtask

  task automatic set_lengths(input int first, input int last, input int low, input int high);
    for (int f = first; f <= last; f++) begin
      length_min[f] = low;
      length_max[f] = high;
    end
  endtask

  task automatic clear_rates();
    for (int f = 0; f < FLOWS; f++) begin
      if (flow_rate[f] != 0) begin
        configure_rate(f, 0);
      end
    end
    cycles(20);
    settle_clears();
  endtask

  // WORKLOAD
  task automatic test_workload();
    real enq_mpps;
    real deq_mpps;
    longint span;
    real start_ns;
    for (int f = 0; f < 10; f++) begin
      configure_flow(f, FORMULA_SP, 0, 0);
    end
    for (int f = 10; f < 40; f++) begin
      configure_flow(f, FORMULA_SFQ, 1, 200 + 130 * (f - 10));
    end
    for (int f = 40; f < 60; f++) begin
      configure_flow(f, FORMULA_EDF, 2, 40 + 25 * (f - 40));
    end
    for (int f = 60; f < 90; f++) begin
      configure_flow(f, FORMULA_SFQ, 3, 50 + 135 * (f - 60));
    end
    for (int f = 90; f < 96; f++) begin
      configure_flow(f, FORMULA_SP, 5, 0);
    end
    for (int f = 96; f < 100; f++) begin
      configure_flow(f, FORMULA_SFQ, 1, 1000);
      configure_rate(f, 22'(300 + 300 * (f - 96)));
    end
    configure_level_edf(8'b0000_0100);
    set_lengths(0, 9, 64, 256);
    set_lengths(10, 39, 64, 1518);
    set_lengths(40, 59, 64, 512);
    set_lengths(60, 99, 64, 1518);
    use_flows(0, 99);
    choose_mode = CHOOSE_LEVEL_SHARE;
    level_share = '{10, 45, 25, 15, 0, 5, 0, 0};
    priority_check = 1;
    pace_check = 1;

    // PREFILL
    enq_percent = 100;
    cycles(300);

    // STEADY STATE
    // The transmit pipeline keeps at most four requests outstanding. At a latency of 4 that still asks every
    // cycle, and it keeps the requests at the point where the latency is defined (three earlier ones open).
    req_cap = 4;
    req_mode = REQ_EVERY;
    cycles(400);
    start_ns = $realtime;
    window_begin();
    cycles(3000);
    window_end(enq_mpps, deq_mpps, span);
    figure("window_start_ns", start_ns);
    figure("window_end_ns", $realtime);
    figure("enq_mpps", enq_mpps);
    figure("deq_mpps", deq_mpps);
    figure_int("deq_latency_cycles", window_latency);
    note($sformatf("workload: %0d enqueues and %0d dequeues in %0d cycles, %0d latency samples",
                   window_enqueues, window_dequeues, span, window_latency_samples));
    // The head stage may hold a take now and then, so the run fails only well below one per cycle and the
    // figures are left to the throughput goals.
    if (window_enqueues < span * 99 / 100 || window_dequeues < span * 99 / 100) begin
      fail($sformatf("DR-3 workload: well below one enqueue and one dequeue per cycle (%0d and %0d in %0d cycles)",
                     window_enqueues, window_dequeues, span));
    end
    if (window_latency_samples == 0) begin
      fail("workload: no request met the latency measuring condition");
    end

    drain("workload");
    check_counters("workload");
  endtask

  // IDLE
  task automatic test_idle();
    real start_ns;
    longint count_before;
    longint waited;
    for (int f = 0; f < 16; f++) begin
      configure_flow(f, 2'(f % 3), f % 4, 100 + 200 * f);
    end
    configure_rate(14, 22'd800);
    configure_rate(15, 22'd1600);
    configure_level_edf(8'b0000_0100);
    set_lengths(0, 15, 64, 1518);
    use_flows(0, 15);
    enq_percent = 60;
    req_mode = REQ_RANDOM;
    req_percent = 60;
    cycles(400);
    drain("idle warm-up");
    check_counters("idle warm-up");
    cycles(50);

    // IDLE STRETCH
    start_ns = $realtime;
    figure("idle_start_ns", start_ns);
    idle_stretch = 1;
    for (int i = 0; i < 3000; i++) begin
      @(negedge clk);
      if (enq_ready !== 1'b1 || deq_valid !== 1'b0) begin
        fail($sformatf("idle: enq_ready %b deq_valid %b during the idle stretch", enq_ready, deq_valid));
        break;
      end
    end
    @(posedge clk);
    idle_stretch = 0;
    figure("idle_end_ns", $realtime);

    // DR-11: an enqueue and a request in the first cycle after the stretch
    count_before = transferred_count;
    send(3, 64);
    request(1);
    waited = 0;
    while (transferred_count == count_before && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (transferred_count == count_before) begin
      fail("DR-11: the descriptor sent in the first cycle after the idle stretch never left");
    end else begin
      note($sformatf("DR-11: the first descriptor after the idle stretch left after %0d cycles", waited));
    end

    // DR-11: a request alone after another idle stretch
    cycles(1500);
    request(1);
    cycles(30);
    count_before = transferred_count;
    send(5, 100);
    waited = 0;
    while (transferred_count == count_before && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (transferred_count == count_before) begin
      fail("DR-11: the request made in the first cycle after an idle stretch was lost");
    end
    drain("idle");
    check_counters("idle");
  endtask

  // LINE RATE, ONE FLOW
  task automatic test_line_one();
    real enq_mpps;
    real deq_mpps;
    longint span;
    configure_flow(7, FORMULA_SFQ, 0, 500);
    set_lengths(7, 7, 64, 1518);

    // DR-3: a burst of eight leaves back to back
    log_clear();
    for (int i = 0; i < RING_SLOTS; i++) begin
      send(7, pick(64, 1518));
    end
    wait_sent();
    cycles(40);
    request(RING_SLOTS);
    cycles(40);
    if (output_flows.size() != RING_SLOTS || !back_to_back(0, RING_SLOTS)) begin
      fail("DR-3 one flow: a burst of eight queued descriptors did not leave on consecutive edges");
    end

    // LATENCY
    for (int i = 0; i < RING_SLOTS; i++) begin
      send(7, 64);
    end
    wait_sent();
    cycles(40);
    isolated_requests(RING_SLOTS);

    // SUSTAINED
    use_flows(7, 7);
    enq_percent = 100;
    req_mode = REQ_EVERY;
    req_cap = 4;
    cycles(300);
    window_begin();
    cycles(2000);
    window_end(enq_mpps, deq_mpps, span);
    note($sformatf("one flow: %0d dequeues in %0d cycles, the queue manager's eight credits limit the rate",
                   window_dequeues, span));
    figure("deq_mpps", deq_mpps);
    figure_int("deq_latency_cycles", worst_latency);
    if (latency_samples == 0) begin
      fail("one flow: no latency measured");
    end
    req_mode = REQ_OFF;
    drain("one flow");
    check_counters("one flow");
  endtask

  // LINE RATE, SEVERAL FLOWS
  task automatic sustained(input int first, input int last, input int warm, input int length, output real deq_mpps);
    real enq_mpps;
    longint span;
    for (int f = first; f <= last; f++) begin
      if (length > 0) begin
        set_lengths(f, f, length, length);
      end
    end
    use_flows(first, last);
    choose_mode = CHOOSE_ROTATE;
    enq_percent = 100;
    req_cap = 4;
    req_mode = REQ_EVERY;
    cycles(warm);
    window_begin();
    cycles(2000);
    window_end(enq_mpps, deq_mpps, span);
    note($sformatf("flows %0d to %0d: %0d dequeues in %0d cycles", first, last, window_dequeues, span));
    req_mode = REQ_OFF;
    drain($sformatf("flows %0d to %0d", first, last));
  endtask

  // Two flows whose ranks interleave: after the flows have swapped, no flow may take twice in a row while the
  // other had a descriptor waiting.
  task automatic check_alternation(input int a, input int b, input int from, input string what);
    int bad;
    int other;
    bad = 0;
    for (int i = from + 1; i < output_flows.size(); i++) begin
      if (output_flows[i] != output_flows[i - 1]) begin
        continue;
      end
      other = output_flows[i] == a ? b : a;
      for (int k = 0; k < records.size(); k++) begin
        if (records[k].flow == other && records[k].enq_edge + SETTLE_CYCLES <= output_edges[i - 1] - TAKE_TO_SEEN
            && (records[k].seen_edge > output_edges[i] || records[k].seen_edge < 0) && records[k].enq_edge >= 0) begin
          bad++;
          break;
        end
      end
    end
    if (bad != 0) begin
      fail($sformatf("%s: %0d takes out of rank order between the interleaved flows", what, bad));
    end
  endtask

  task automatic test_line_multi();
    real rate_four;
    real rate_interleaved;
    real rate_levels;

    // CASE 1: LEVELS
    configure_flow(26, FORMULA_SFQ, 0, 700);
    configure_flow(27, FORMULA_SP, 7, 0);
    log_clear();
    exact_begin();
    send(26, 200);
    send(26, 300);
    send(27, 100);
    exact_end("case 1 levels");
    if (output_flows.size() != 3 || !back_to_back(0, 3)) begin
      fail("case 1 levels: three queued descriptors did not leave on consecutive edges");
    end

    // CASE 1: INTERLEAVED RANKS
    configure_flow(24, FORMULA_SFQ, 0, 2048);
    configure_flow(25, FORMULA_SFQ, 0, 2048);
    exact_begin();
    send(25, 128);
    exact_end("case 1 offset");
    log_clear();
    exact_begin();
    for (int i = 0; i < RING_SLOTS; i++) begin
      send(24, 256);
      send(25, 256);
    end
    exact_end("case 1 interleaved");
    if (output_flows.size() != 2 * RING_SLOTS || !back_to_back(0, 2 * RING_SLOTS)) begin
      fail("case 1: interleaved ranks of two flows were not taken one per cycle");
    end
    check_counters("case 1 interleaved");

    // FOUR FLOWS
    for (int f = 20; f < 24; f++) begin
      configure_flow(f, FORMULA_SFQ, 0, 300);
    end
    set_lengths(20, 23, 64, 1518);
    priority_check = 1;
    sustained(20, 23, 300, 0, rate_four);
    if (rate_four < 0.99 * 1000.0 / period_ns) begin
      fail($sformatf("DR-3 four flows: %0.1f Mpps, well below one per cycle", rate_four));
    end

    // SUSTAINED INTERLEAVED AND LEVELS
    log_clear();
    sustained(24, 25, 200, 256, rate_interleaved);
    check_alternation(24, 25, 0, "case 1 sustained");
    if (rate_interleaved < 0.99 * 1000.0 / period_ns) begin
      fail($sformatf("case 1 interleaved: %0.1f Mpps, well below one per cycle", rate_interleaved));
    end
    set_lengths(26, 27, 64, 1518);
    sustained(26, 27, 200, 0, rate_levels);
    if (rate_levels < 0.99 * 1000.0 / period_ns) begin
      fail($sformatf("case 1 levels: %0.1f Mpps, well below one per cycle", rate_levels));
    end

    // LATENCY
    for (int i = 0; i < 6; i++) begin
      send(20 + i % 4, 64);
    end
    wait_sent();
    cycles(40);
    isolated_requests(6);

    figure("deq_mpps", rate_four < rate_interleaved ? (rate_four < rate_levels ? rate_four : rate_levels)
                                                    : (rate_interleaved < rate_levels ? rate_interleaved : rate_levels));
    figure_int("deq_latency_cycles", worst_latency);
    if (latency_samples == 0) begin
      fail("line rate: no latency measured");
    end
    check_counters("line rate");
  endtask

  // EXACT ORDER
  // DR-1: one flow at every spacing from 1 to 7 cycles among other flows, ranks checked by the drain order
  task automatic test_order_spacing();
    int spacing;
    int next_other;
    configure_flow(1, FORMULA_SFQ, 0, 4095);
    for (int f = 2; f < 9; f++) begin
      configure_flow(f, FORMULA_SFQ, 0, 1000 + 300 * f);
    end
    for (int round = 0; round < 3; round++) begin
      exact_begin();
      next_other = 0;
      for (int i = 0; i < RING_SLOTS; i++) begin
        send(1, 1000);
        if (i == RING_SLOTS - 1) begin
          break;
        end
        spacing = round == 0 ? i + 1 : (round == 1 ? 7 - i : 1 + i % 4);
        for (int k = 0; k < spacing - 1; k++) begin
          send(2 + next_other % 7, pick(100, 400));
          next_other++;
        end
      end
      exact_end($sformatf("DR-1 spacing round %0d", round));
    end

    // two flows both repeating at short spacings
    exact_begin();
    for (int i = 0; i < RING_SLOTS / 2; i++) begin
      send(1, 1500);
      send(2, 200);
      send(3, 300);
      send(2, 250);
      send(1, 700);
    end
    exact_end("DR-1 two flows");
    check_counters("DR-1");
  endtask

  // DR-12: the length by factor product at its extremes
  task automatic test_order_product();
    configure_flow(10, FORMULA_SFQ, 6, 4095);
    configure_flow(11, FORMULA_SFQ, 6, 1);
    configure_flow(12, FORMULA_SFQ, 6, 4095);
    configure_flow(13, FORMULA_SFQ, 6, 2);
    configure_flow(14, FORMULA_SFQ, 6, 0);
    configure_flow(15, FORMULA_SFQ, 6, 2731);
    exact_begin();
    for (int i = 0; i < RING_SLOTS; i++) begin
      send(10, 16383);
      send(11, 64);
      send(12, 1);
      send(13, 16383);
      send(14, 9000);
      send(15, 12001);
    end
    exact_end("DR-12 product");
    check_counters("DR-12");
  endtask

  // DR-4: a flow idles while its level's virtual time moves on by more than half the tag range
  task automatic test_order_idle_flow();
    configure_flow(16, FORMULA_SFQ, 5, 100);
    configure_flow(17, FORMULA_SFQ, 5, 4095);
    configure_flow(18, FORMULA_SFQ, 5, 4095);
    exact_begin();
    send(16, 500);
    for (int i = 0; i < RING_SLOTS; i++) begin
      send(17, 16383);
      send(18, 16383);
    end
    exact_end("DR-4 round 0");
    exact_begin();
    for (int i = 0; i < RING_SLOTS; i++) begin
      send(17, 16383);
      send(18, 16383);
    end
    exact_end("DR-4 round 1");
    note($sformatf("DR-4: level 5 virtual time %0d, flow 16 last finish %0d", model_state.virtual_time[5],
                   model_state.last_finish[16] >> FINISH_FRACTION));
    log_clear();
    exact_begin();
    for (int i = 0; i < 4; i++) begin
      send(17, 16383);
      send(18, 16383);
    end
    send(16, 500);
    exact_end("DR-4 idle flow");
    if (output_flows.size() == 0 || output_flows[0] != 16) begin
      fail("DR-4: the flow back from idle did not leave first");
    end
    check_counters("DR-4");
  endtask

  // Random fills. Each level keeps one formula (0 and 3 fair queuing, 1 strict priority, 2 earliest deadline
  // following the time counter), so ties come from arrival order alone and no tag is raised.
  task automatic test_order_random(input int rounds);
    int flows [$];
    int count;
    int flow;
    int index;
    int remaining [FLOWS];
    logic [1:0] level_formula [4];
    command_t command;
    level_formula = '{FORMULA_SFQ, FORMULA_SP, FORMULA_EDF, FORMULA_SFQ};
    configure_level_edf(8'b0000_0100);
    for (int round = 0; round < rounds; round++) begin
      flows.delete();
      count = pick(4, 14);
      for (int i = 0; i < count; i++) begin
        flow = 32 + pick(0, 40);
        if (remaining[flow] != 0) begin
          continue;
        end
        flows.push_back(flow);
        remaining[flow] = pick(1, RING_SLOTS);
        configure_flow(flow, level_formula[flow % 4], flow % 4,
                       level_formula[flow % 4] == FORMULA_EDF ? pick(2, 2047) : pick(0, 4095));
      end
      exact_begin();
      while (flows.size() != 0) begin
        index = pick(0, flows.size() - 1);
        command.flow = flows[index];
        command.length = chance(80) ? pick(64, 1518) : pick(1, 16383);
        command.gap = chance(70) ? 0 : pick(1, 3);
        command.forced = 0;
        command.edf_safe = 1;
        enq_script.push_back(command);
        remaining[flows[index]]--;
        if (remaining[flows[index]] == 0) begin
          flows.delete(index);
        end
      end
      exact_end($sformatf("random fill %0d", round));
    end
    check_counters("random fills");
  endtask

  // A strict-priority descriptor that waits while its level moves on is raised on entry.
  task automatic test_order_raise();
    logic [31:0] count_before;
    logic [31:0] after;
    configure_flow(19, FORMULA_SFQ, 4, 4095);
    configure_flow(20, FORMULA_SP, 4, 0);
    reg_read(REG_RAISE_COUNT, count_before);
    for (int i = 0; i < RING_SLOTS; i++) begin
      send(19, 16383);
    end
    wait_sent();
    cycles(40);
    log_clear();
    request(RING_SLOTS + 1);
    send(20, 64);
    drain("raise");
    reg_read(REG_RAISE_COUNT, after);
    if (after - count_before != 1) begin
      fail($sformatf("raise: RAISE_COUNT moved by %0d, expected 1", after - count_before));
    end
    if (output_flows.size() != RING_SLOTS + 1 || output_flows[RING_SLOTS] != 20) begin
      fail("raise: the strict-priority descriptor did not leave after the eight queued ahead of it");
    end
  endtask

  // Every flow in the sorter at once, at every level, so that each sorter position takes inserts, with and
  // without a take at the same edge.
  task automatic test_order_full();
    int order [$];
    int swap;
    int index;
    core_reset_pin(CORE_RESET_CYCLES);
    wait_core_ready();
    configure_level_edf(8'hFF);
    for (int f = 0; f < FLOWS; f++) begin
      configure_flow(f, FORMULA_EDF, pick(0, 7), pick(2, 2047));
      order.push_back(f);
    end
    for (int round = 0; round < 2; round++) begin
      for (int i = order.size() - 1; i > 0; i--) begin
        index = pick(0, i);
        swap = order[i];
        order[i] = order[index];
        order[index] = swap;
      end
      exact_begin();
      foreach (order[i]) begin
        send(order[i], 64);
        if (round == 1 && i % 2 == 0) begin
          send(order[i], 64);
        end
      end
      exact_end($sformatf("full sorter, deadlines, round %0d", round));
    end
    check_counters("full sorter, deadlines");

    core_reset_pin(CORE_RESET_CYCLES);
    wait_core_ready();
    for (int f = 0; f < FLOWS; f++) begin
      configure_flow(f, FORMULA_SFQ, pick(0, 3), pick(0, 4095));
    end
    exact_begin();
    for (int i = 0; i < 3; i++) begin
      foreach (order[k]) begin
        if (i < 2 || k % 3 == 0) begin
          send(order[k], pick(64, 9000));
        end
      end
    end
    exact_end("full sorter, fair queuing");
    check_counters("full sorter, fair queuing");
  endtask

  // Every flow at one level with ranks one unit apart, so that a wrong next rank of any flow changes the
  // order. A first descriptor of 128 f bytes at factor 2,048 leaves flow f a last finish of f units, and three
  // more of 16,256 bytes each then give it tags f, f + 127 and f + 254. The second comes from the next rank
  // that E4 stores and the third from the refresh read.
  task automatic test_order_dense();
    core_reset_pin(CORE_RESET_CYCLES);
    wait_core_ready();
    for (int f = 0; f < FLOWS; f++) begin
      configure_flow(f, FORMULA_SFQ, 0, 2048);
    end
    exact_begin();
    for (int f = 0; f < FLOWS; f++) begin
      send(f, f == 0 ? 1 : 128 * f);
    end
    exact_end("dense ranks, offsets");
    exact_begin();
    for (int k = 0; k < 3; k++) begin
      for (int f = 0; f < FLOWS; f++) begin
        send(f, 16256);
      end
    end
    exact_end("dense ranks");
    check_counters("dense ranks");
  endtask

  // SERVICE TAG
  // A flow that reaches the insert register at the edge at which a later tag of its level is taken, and is taken
  // at the next edge, falls behind the service tag that the first take set, which must stay. Each level gets a
  // descriptor at tag 255 and a new flow at tag 0 timed to reach the insert register at its take. Fair-queuing
  // and strict-priority descriptors sent afterwards both get tag 255 and must leave in the order sent.
  task automatic test_service_lag();
    int ahead;
    int late;
    int fair;
    int strict;
    int id;
    longint transfer_edge;
    int position [FLOWS];
    core_reset_pin(CORE_RESET_CYCLES);
    wait_core_ready();
    for (int l = 0; l < LEVELS; l++) begin
      configure_flow(96 + 4 * l, FORMULA_SFQ, l, 4095);
      configure_flow(97 + 4 * l, FORMULA_SFQ, l, 100);
      configure_flow(98 + 4 * l, FORMULA_SFQ, l, 100);
      configure_flow(99 + 4 * l, FORMULA_SP, l, 0);
    end
    for (int l = 0; l < LEVELS; l++) begin
      send(96 + 4 * l, 16383);
    end
    drain("service tag, last finish");

    // LATE FLOW AT EACH LEVEL
    log_clear();
    for (int l = 0; l < LEVELS; l++) begin
      ahead = 96 + 4 * l;
      late = 97 + 4 * l;
      send(ahead, 64);
      wait_sent();
      cycles(30);
      id = records.size();
      send(late, 64);
      while (records.size() <= id) begin
        @(posedge clk);
      end
      transfer_edge = records[id].enq_edge;

      // Requests sampled four and five edges after the transfer take the queued descriptor at the edge that
      // loads the new flow into the insert register, and the new flow at the next.
      request_edges = '{transfer_edge + 4, transfer_edge + 5};
      req_mode = REQ_SCHEDULE;
      cycles(30);
      req_mode = REQ_OFF;
      if (output_flows.size() != 2 * (l + 1) || output_flows[2 * l] != ahead || output_flows[2 * l + 1] != late
          || output_edges[2 * l + 1] != output_edges[2 * l] + 1) begin
        fail($sformatf("service tag: level %0d, flow %0d did not follow flow %0d at the next edge", l, late, ahead));
      end
    end
    reg_expect(REG_RAISE_COUNT, 32'd0, "service tag, no raise for the late flow");

    // EQUAL TAGS AFTERWARDS
    for (int l = 0; l < LEVELS; l++) begin
      send(98 + 4 * l, 64);
      send(99 + 4 * l, 64);
    end
    wait_sent();
    cycles(30);
    log_clear();
    drain("service tag");
    foreach (output_flows[i]) begin
      position[output_flows[i]] = i;
    end
    for (int l = 0; l < LEVELS; l++) begin
      fair = 98 + 4 * l;
      strict = 99 + 4 * l;
      if (position[strict] < position[fair]) begin
        fail($sformatf("service tag: level %0d went back to the late flow's tag, strict-priority flow %0d passed flow %0d",
                       l, strict, fair));
      end
    end
    reg_expect(REG_RAISE_COUNT, 32'd0, "service tag, no raise");
  endtask

  task automatic test_order();
    test_order_spacing();
    test_order_product();
    test_order_idle_flow();
    test_order_random(8);
    test_order_raise();
    test_order_full();
    test_order_dense();
    test_service_lag();
  endtask

  // DESIGN REVIEW ROWS
  // DR-2: a flow holding one descriptor is taken at the edge at which its next one is written
  task automatic test_dr2();
    longint count_before;
    for (int f = 30; f < 34; f++) begin
      configure_flow(f, FORMULA_SFQ, 0, 500);
    end
    for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
      for (int offset = -7; offset <= 2; offset++) begin
        for (int f = 30; f < 34; f++) begin
          send(f, 64);
          wait_sent();
          cycles(30);
          count_before = transferred_count;
          if (offset >= 0) begin
            request(1);
            cycles(offset);
            send(f, 100);
          end else begin
            send(f, 100);
            cycles(-offset);
            request(1);
          end
          wait_sent();
          cycles(20);
          request(1);
          cycles(20);
          if (transferred_count != count_before + 2) begin
            fail($sformatf("DR-2: flow %0d with its next descriptor written %0d edges from the request: %0d of 2 left",
                           f, offset, transferred_count - count_before));
            drain("DR-2");
          end
        end
      end
    end
    drain("DR-2");
    check_counters("DR-2");
  endtask

  // Shaped descriptors must leave near their eligible times when nothing else competes.
  task automatic check_shaped_times(input int first, input int last, input int per_flow, input int spacing,
                                    input int slack, input string what);
    int index [$];
    for (int f = first; f <= last; f++) begin
      index.delete();
      foreach (output_flows[i]) begin
        if (output_flows[i] == f) begin
          index.push_back(i);
        end
      end
      if (index.size() != per_flow) begin
        fail($sformatf("%s: flow %0d had %0d of %0d descriptors out", what, f, index.size(), per_flow));
        continue;
      end
      if (output_edges[index[0]] > records[output_ids[index[0]]].enq_edge + slack) begin
        fail($sformatf("%s: flow %0d first descriptor held %0d cycles", what, f,
                       output_edges[index[0]] - records[output_ids[index[0]]].enq_edge));
      end
      for (int k = 1; k < per_flow; k++) begin
        if (output_edges[index[k]] > output_edges[index[k - 1]] + spacing + slack) begin
          fail($sformatf("%s: flow %0d descriptor %0d came %0d cycles after the one before, expected about %0d",
                         what, f, k, output_edges[index[k]] - output_edges[index[k - 1]], spacing));
        end
      end
    end
  endtask

  // DR-10 and DR-5. Slow shaped flows keep a future eligible time while the scrubber passes them, then every
  // flow idles for longer than half an earliest-deadline window.
  task automatic test_dr10_dr5();
    for (int f = 0; f < 8; f++) begin
      configure_flow(f, FORMULA_SFQ, 5, 500);
      configure_rate(f, 22'd10240);
    end
    configure_flow(40, FORMULA_EDF, 6, 100);
    configure_flow(41, FORMULA_EDF, 6, 2047);
    configure_flow(42, FORMULA_EDF, 6, 2000);
    configure_level_edf(8'b0100_0000);
    pace_check = 1;

    // DR-10: three descriptors per flow, each eligible 2,500 cycles after the one before
    log_clear();
    for (int k = 0; k < 3; k++) begin
      for (int f = 0; f < 8; f++) begin
        send(f, 1000);
      end
    end
    send(40, 64);
    wait_sent();
    request(25);
    drain("DR-10 before idle", 12000);
    check_shaped_times(0, 7, 3, 2500, 60, "DR-10 before idle");

    // DR-5: the level idles for more than half its tag window
    note("DR-5: idle stretch");
    cycles(40000);
    log_clear();
    exact_begin();
    send(41, 64);
    send(42, 64);
    exact_end("DR-5 crossed deadlines");
    if (output_flows.size() != 2 || output_flows[0] != 42) begin
      fail("DR-5: the earlier deadline did not leave first after the idle stretch");
    end

    // DR-10: after the idle stretch the shaped flows start at once and keep their rate
    log_clear();
    for (int k = 0; k < 3; k++) begin
      for (int f = 0; f < 8; f++) begin
        send(f, 1000);
      end
    end
    wait_sent();
    request(24);
    drain("DR-10 after idle", 12000);
    check_shaped_times(0, 7, 3, 2500, 60, "DR-10 after idle");
    clear_rates();
    check_counters("DR-10");
  endtask

  // DR-6: 32 shaped flags, the 33rd refused, a cleared flag freed, and rate zero eligible at once
  task automatic test_dr6();
    logic [31:0] value;
    longint count_before;
    int waited;
    for (int f = 64; f < 96; f++) begin
      configure_flow(f, FORMULA_SFQ, 2, 100);
      configure_rate(f, 22'd8192);
    end
    check_status_flags("DR-6 32 flags");
    configure_rate(96, 22'd1000, 1);
    reg_expect(rate_address(96), 32'h0, "DR-6 refused rate");
    configure_rate(70, 22'd5000);
    check_status_flags("DR-6 rate rewritten");

    // an idle flow frees its flag at once
    send(72, 1000);
    request(1);
    drain("DR-6 stored time");
    configure_rate(72, 22'd0);
    cycles(10);
    settle_clears();
    check_status_flags("DR-6 flag cleared");
    configure_rate(96, 22'd1000);
    check_status_flags("DR-6 33rd after a clear");
    configure_rate(97, 22'd1000, 1);

    // flow 72 keeps a stored time about 8,000 cycles ahead, which rate zero must ignore
    count_before = transferred_count;
    send(72, 64);
    request(1);
    waited = 0;
    while (transferred_count == count_before && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (waited > 60) begin
      fail($sformatf("DR-6: a flow with rate zero was held %0d cycles by its stored eligible time", waited));
    end
    clear_rates();
    drain("DR-6");
    check_status_flags("DR-6 all cleared");
    check_counters("DR-6");
  endtask

  // DR-7: accesses right after each reset ends and in the middle of the initialization
  task automatic test_dr7();
    logic [31:0] word;
    logic [31:0] value;
    core_reset_pin(CORE_RESET_CYCLES);
    while (edge_ahead < core_rise_edge + 3) begin
      @(posedge clk);
    end
    word = config_word(FORMULA_SP, 3, 77);
    reg_write(cfg_address(9), word);
    if (edge_ahead < core_rise_edge + 2 + INIT_CYCLES) begin
      fail("DR-7: an access made just after the core reset completed before the initialization could end");
    end
    model_state.configure(9, word);
    reg_expect(cfg_address(9), word, "DR-7 write after the core reset");

    core_reset_pin(CORE_RESET_CYCLES);
    cycles(60);
    configure_rate(10, 22'd4096);
    reg_expect(rate_address(10), 32'd4096, "DR-7 write during initialization");
    check_status_flags("DR-7");
    configure_rate(10, 22'd0);

    fork
      core_reset_pin(CORE_RESET_CYCLES);
      begin
        cycles(3);
        reg_expect(REG_ID, ID_VALUE, "DR-7 read during the core reset");
      end
    join
    wait_core_ready();

    fab_reset_pin(FAB_RESET_CYCLES);
    while (fab_edge_ahead < fab_rise_edge + 2) begin
      @(posedge fab_clk);
    end
    reg_write(REG_LEVEL_EDF, 32'h3C);
    model_state.level_edf = 8'h3C;
    reg_expect(REG_LEVEL_EDF, 32'h3C, "DR-7 write after the fabric reset");
    configure_level_edf(8'h00);
  endtask

  // DR-8: deq_ready toggling every cycle and at random
  task automatic test_dr8();
    for (int f = 48; f < 64; f++) begin
      configure_flow(f, 2'(f % 3), f % 4, 300 + 20 * f);
    end
    set_lengths(48, 63, 64, 1518);
    use_flows(48, 63);
    choose_mode = CHOOSE_UNIFORM;
    enq_percent = 70;
    req_mode = REQ_RANDOM;
    req_percent = 80;
    ready_mode = READY_TOGGLE;
    cycles(1500);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    cycles(1500);
    ready_percent = 15;
    cycles(800);
    ready_percent = 90;
    cycles(800);
    req_mode = REQ_OFF;
    drain("DR-8");
    ready_mode = READY_HIGH;
    check_counters("DR-8");
  endtask

  // DR-9: the core reset in mid-traffic, then every flow sends again
  task automatic test_dr9();
    for (int f = 48; f < 64; f++) begin
      configure_flow(f, 2'(f % 3), f % 4, 300 + 20 * f);
    end
    set_lengths(0, 127, 64, 1518);
    use_flows(48, 63);
    enq_percent = 80;
    req_mode = REQ_RANDOM;
    req_percent = 70;
    cycles(700);
    fork
      core_reset_pin(CORE_RESET_CYCLES);
      begin
        @(negedge rst_n);
        enq_percent = 0;
        req_mode = REQ_OFF;
      end
    join
    wait_core_ready();
    cycles(100);
    check_counters("DR-9 after the reset");
    for (int f = 0; f < FLOWS; f++) begin
      send(f, pick(64, 1518));
    end
    drain("DR-9 every flow");
    check_counters("DR-9");
  endtask

  // DR-11: a transfer in the first cycle after an idle stretch
  task automatic test_dr11();
    longint count_before;
    int waited;
    cycles(1000);
    count_before = transferred_count;
    send(12, 300);
    request(1);
    waited = 0;
    while (transferred_count == count_before && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (transferred_count == count_before) begin
      fail("DR-11: the descriptor sent after the idle stretch never left");
    end
  endtask

  // DR-13: 64 requests with every flow empty
  task automatic test_dr13();
    longint count_before;
    req_cap = 100;
    request(64);
    cycles(80);
    req_cap = 48;
    if (overflow_count != 1) begin
      fail($sformatf("DR-13: the bench expected one overflow, counted %0d", overflow_count));
    end
    reg_expect(REG_REQ_OVERFLOW, 32'd1, "DR-13 overflow count");
    count_before = transferred_count;
    for (int i = 0; i < 70; i++) begin
      send(i % 10, 64);
    end
    wait_sent();
    cycles(400);
    if (transferred_count - count_before != REQUEST_LIMIT) begin
      fail($sformatf("DR-13: %0d descriptors answered 63 counted requests", transferred_count - count_before));
    end
    drain("DR-13");
    check_counters("DR-13");
  endtask

  // DR-14: garbage on every input, scan shifting included, then both resets at their minimum length

  always @(negedge clk) begin
    if (junk_mode) begin
      scan_en = 1'($urandom_range(0, 1));
      scan_in = 16'($urandom);
    end
  end

  always @(negedge fab_clk) begin
    if (junk_mode) begin
      ahb_hsel = 1'($urandom_range(0, 1));
      ahb_haddr = chance(50) ? 16'($urandom) : 16'h1000 + 16'($urandom_range(0, 1023));
      ahb_htrans = 2'($urandom);
      ahb_hwrite = 1'($urandom_range(0, 1));
      ahb_hsize = chance(80) ? 3'd2 : 3'($urandom);
      ahb_hwdata = $urandom;
    end
  end

  task automatic test_dr14();
    longint count_before;
    junk_mode = 1;
    ahb_unowned = 1;
    cycles(400);
    fork
      core_reset_pin(CORE_RESET_CYCLES);
      fab_reset_pin(FAB_RESET_CYCLES);
      begin
        @(negedge rst_n or negedge fab_rst_n);
        junk_mode = 0;
        scan_en = 1'b0;
        scan_in = '0;
        ahb_idle();
      end
    join
    ahb_unowned = 0;
    wait_core_ready();
    check_counters("DR-14 after the resets");
    check_status_flags("DR-14 after the resets");
    count_before = transferred_count;
    request(8);
    cycles(300);
    if (transferred_count != count_before || present_active) begin
      fail("DR-14: a descriptor came out of an empty scheduler after the resets");
    end
    for (int f = 0; f < 8; f++) begin
      send(f * 9, 200);
    end
    drain("DR-14");
    check_counters("DR-14");
  endtask

  task automatic test_review();
    test_dr10_dr5();
    test_dr2();
    test_dr6();
    test_dr8();
    test_dr11();
    test_dr13();
    test_dr7();
    test_dr9();
    test_dr14();
  endtask

  // SECOND REVIEW CASES
  // Case 1: a popped flow's next rank competes in the cycle after each pop
  task automatic test_case1();
    configure_flow(26, FORMULA_SFQ, 0, 700);
    configure_flow(27, FORMULA_SP, 7, 0);
    log_clear();
    exact_begin();
    send(26, 200);
    send(26, 300);
    send(27, 100);
    exact_end("case 1 levels");
    if (output_flows.size() != 3 || output_flows[2] != 27 || !back_to_back(0, 3)) begin
      fail("case 1: the level 7 descriptor left between the two level 0 descriptors, or with a gap");
    end

    configure_flow(24, FORMULA_SFQ, 0, 2048);
    configure_flow(25, FORMULA_SFQ, 0, 2048);
    exact_begin();
    send(25, 128);
    exact_end("case 1 offset");
    log_clear();
    exact_begin();
    for (int i = 0; i < RING_SLOTS; i++) begin
      send(24, 256);
      send(25, 256);
    end
    exact_end("case 1 interleaved");
    if (output_flows.size() != 2 * RING_SLOTS || !back_to_back(0, 2 * RING_SLOTS)) begin
      fail("case 1: interleaved ranks were not taken one per cycle");
    end
    for (int i = 1; i < output_flows.size(); i++) begin
      if (output_flows[i] == output_flows[i - 1]) begin
        fail("case 1: interleaved ranks did not alternate");
        break;
      end
    end
  endtask

  // Case 2: fair-queuing shares follow the factors with 64-byte packets
  task automatic test_case2();
    int count_a;
    int count_b;
    int gap;
    int worst_gap;
    real ratio;
    configure_flow(100, FORMULA_SFQ, 2, 1000);
    configure_flow(101, FORMULA_SFQ, 2, 4095);
    set_lengths(100, 101, 64, 64);
    use_flows(100, 101);
    choose_mode = CHOOSE_ROTATE;
    enq_percent = 100;
    req_mode = REQ_RANDOM;
    req_percent = 30;
    cycles(300);
    log_clear();
    cycles(6000);
    count_a = 0;
    count_b = 0;
    gap = 0;
    worst_gap = 0;
    foreach (output_flows[i]) begin
      if (output_flows[i] == 100) begin
        count_a++;
        gap++;
        if (gap > worst_gap) begin
          worst_gap = gap;
        end
      end else begin
        count_b++;
        gap = 0;
      end
    end
    req_mode = REQ_OFF;
    drain("case 2");
    ratio = count_b == 0 ? 0.0 : real'(count_a) / real'(count_b);
    note($sformatf("case 2: %0d and %0d descriptors, ratio %0.2f, longest run of the first flow %0d",
                   count_a, count_b, ratio, worst_gap));
    if (ratio < 3.6 || ratio > 4.6) begin
      fail($sformatf("case 2: shares %0d to %0d, expected about 4.1 to 1", count_a, count_b));
    end
    if (worst_gap > 24) begin
      fail($sformatf("case 2: the flow with factor 4,095 waited behind %0d descriptors", worst_gap));
    end
    choose_mode = CHOOSE_UNIFORM;
  endtask

  // Case 3: one descriptor to each of 128 flows with a request every cycle
  task automatic test_case3();
    longint span;
    core_reset_pin(CORE_RESET_CYCLES);
    wait_core_ready();
    log_clear();
    for (int f = 0; f < FLOWS; f++) begin
      send(f, 64);
    end
    request(FLOWS);
    drain("case 3");
    span = output_edges.size() == FLOWS ? output_edges[FLOWS - 1] - output_edges[0] + 1 : 0;
    note($sformatf("case 3: 128 descriptors left within %0d cycles", span));
    if (span > 150) begin
      fail($sformatf("case 3: 128 newly backlogged flows took %0d cycles to leave", span));
    end
    check_counters("case 3");
  endtask

  // Case 4: the reinsert of a taken flow has the first claim on the insert register
  // A first round gives the level 1 flows last finish tags at least one unit apart, so in the second round their
  // ranks are distinct and dense whichever way they enter, and the whole drain is checked against the model.
  task automatic test_case4();
    int order [$];
    int swap;
    int index;
    core_reset_pin(CORE_RESET_CYCLES);
    wait_core_ready();
    for (int f = 1; f <= 4; f++) begin
      configure_flow(f, FORMULA_SFQ, 0, 100);
    end
    for (int f = 10; f < 110; f++) begin
      configure_flow(f, FORMULA_SFQ, 1, 4095);
      order.push_back(f);
    end
    for (int i = order.size() - 1; i > 0; i--) begin
      index = pick(0, i);
      swap = order[i];
      order[i] = order[index];
      order[index] = swap;
    end
    exact_begin();
    foreach (order[i]) begin
      send(order[i], 64 * (order[i] - 10) + 32);
    end
    exact_end("case 4 first round");

    priority_check = 1;
    log_clear();
    exact_begin();
    for (int i = 0; i < RING_SLOTS; i++) begin
      for (int f = 1; f <= 4; f++) begin
        send(f, 64);
      end
    end
    wait_sent();
    cycles(30);
    request(4 * RING_SLOTS);
    foreach (order[i]) begin
      send(order[i], 64);
    end
    wait_sent();
    cycles(60);
    exact_end("case 4");
    if (!back_to_back(0, 4 * RING_SLOTS)) begin
      fail("case 4: the level 0 flows were not taken one per cycle");
    end
    for (int i = 0; i < 4 * RING_SLOTS && i < output_flows.size(); i++) begin
      if (output_flows[i] > 4) begin
        fail($sformatf("case 4: a level 1 descriptor left at position %0d, while level 0 descriptors were queued", i));
        break;
      end
    end
    check_counters("case 4");
  endtask

  // The head stage alternates between its backlog queue and the pending flows. Four flows reinsert at every
  // take, so the head stage cannot place anything, while four level 0 flows reach the head stage first and
  // sixty level 3 flows become pending behind them. Once the insert register is free, the level 0 flows must
  // get in within a few places, not after every pending flow.
  task automatic test_head_alternation();
    int position;
    int low_seen;
    core_reset_pin(CORE_RESET_CYCLES);
    wait_core_ready();
    for (int f = 0; f < 4; f++) begin
      configure_flow(f, FORMULA_SFQ, 2, 100);
      configure_flow(4 + f, FORMULA_SP, 0, 0);
    end
    for (int f = 10; f < 70; f++) begin
      configure_flow(f, FORMULA_SP, 3, 0);
    end
    for (int i = 0; i < RING_SLOTS; i++) begin
      for (int f = 0; f < 4; f++) begin
        send(f, 64);
      end
    end
    wait_sent();
    cycles(30);
    log_clear();
    request(4 * RING_SLOTS + 64);
    cycles(4);
    for (int f = 4; f < 8; f++) begin
      send(f, 64);
    end
    for (int f = 10; f < 70; f++) begin
      send(f, 64);
    end
    drain("head stage alternation");
    position = 0;
    low_seen = 0;
    foreach (output_flows[i]) begin
      if (output_flows[i] >= 10) begin
        position++;
      end else if (output_flows[i] >= 4 && output_flows[i] < 8) begin
        low_seen++;
        if (position > 12) begin
          fail($sformatf("head stage: level 0 flow %0d entered after %0d pending level 3 flows", output_flows[i], position));
        end
      end
    end
    if (low_seen != 4) begin
      fail($sformatf("head stage: %0d of 4 level 0 descriptors seen", low_seen));
    end
    check_counters("head stage alternation");
  endtask

  // Case 5: a released shaped descriptor takes its level's service tag
  task automatic test_case5();
    int previous;
    int waited_behind;
    int shaped_seen [$];
    configure_flow(50, FORMULA_SFQ, 3, 4095);
    configure_rate(50, 22'd1638);
    configure_flow(51, FORMULA_SFQ, 3, 4095);
    set_lengths(51, 51, 16383, 16383);
    use_flows(51, 51);
    choose_mode = CHOOSE_UNIFORM;
    pace_check = 1;
    enq_percent = 100;
    req_mode = REQ_RANDOM;
    req_percent = 50;
    cycles(200);
    log_clear();
    for (int i = 0; i < 5; i++) begin
      send(50, 1000);
    end
    cycles(2600);
    enq_percent = 0;
    req_mode = REQ_OFF;
    drain("case 5");
    foreach (output_flows[i]) begin
      if (output_flows[i] == 50) begin
        shaped_seen.push_back(i);
      end
    end
    if (shaped_seen.size() != 5) begin
      fail($sformatf("case 5: %0d of 5 shaped descriptors left", shaped_seen.size()));
    end else begin
      for (int k = 1; k < 5; k++) begin
        waited_behind = 0;
        for (int i = shaped_seen[k - 1] + 1; i < shaped_seen[k]; i++) begin
          if (output_edges[i] > output_edges[shaped_seen[k - 1]] + 400) begin
            waited_behind++;
          end
        end
        if (output_edges[shaped_seen[k]] > output_edges[shaped_seen[k - 1]] + 400 + 25 || waited_behind > 4) begin
          fail($sformatf("case 5: shaped descriptor %0d left %0d cycles after the one before, behind %0d others after its release",
                         k, output_edges[shaped_seen[k]] - output_edges[shaped_seen[k - 1]], waited_behind));
        end
      end
    end
    clear_rates();
    check_counters("case 5");
  endtask

  // Case 6: a cleared rate keeps its flag while the flow waits in the eligibility sorter
  task automatic test_case6();
    logic [31:0] unused;
    bit error;
    bit cut;
    bit freed;
    longint start;
    longint earliest_release;
    longint count_before;
    int second_id;
    int waited;
    int attempts;
    for (int f = 60; f < 92; f++) begin
      configure_flow(f, FORMULA_SFQ, 4, 100);
      configure_rate(f, 22'd8192);
    end
    pace_check = 1;
    for (int f = 60; f < 92; f++) begin
      send(f, 1000);
      send(f, 1000);
    end
    count_before = transferred_count;
    request(64);
    while (transferred_count < count_before + 32) begin
      @(posedge clk);
    end
    second_id = expected[75][0];
    earliest_release = records[second_id - 1].enq_edge + 2000;
    configure_rate(75, 22'd0);
    check_status_flags("case 6 clear requested");

    // the 33rd flag is refused until flow 75 has left the eligibility sorter
    freed = 0;
    attempts = 0;
    while (!freed && attempts < 60) begin
      start = edge_ahead;
      ahb_access(1'b1, rate_address(100), 32'd4096, 3'd2, unused, error, cut);
      attempts++;
      if (!error) begin
        freed = 1;
        if (edge_ahead < earliest_release) begin
          fail($sformatf("case 6: the 33rd flag was granted at edge %0d, before flow 75 could leave the eligibility sorter at %0d",
                         edge_ahead, earliest_release));
        end
      end else if (records[second_id].seen_edge >= 0 && start > records[second_id].seen_edge + 40) begin
        fail("case 6: the 33rd flag was still refused after flow 75 had left");
        attempts = 60;
      end
      cycles(100);
    end
    if (!freed) begin
      fail("case 6: the 33rd flag was never granted");
    end else begin
      flow_rate[100] = 22'd4096;
      shaped_flag[100] = 1;
      note($sformatf("case 6: the 33rd flag was granted at edge %0d, flow 75 left the eligibility sorter at edge %0d",
                     edge_ahead, records[second_id].seen_edge));
    end
    drain("case 6");
    settle_clears();
    check_status_flags("case 6 after the drain");

    // flow 75 keeps a stored time in the future, which rate zero ignores
    count_before = transferred_count;
    send(75, 64);
    request(1);
    waited = 0;
    while (transferred_count == count_before && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (waited > 60) begin
      fail($sformatf("case 6: flow 75 at rate zero was held %0d cycles", waited));
    end
    clear_rates();
    drain("case 6 end");
    check_status_flags("case 6 end");
    check_counters("case 6");
  endtask

  // Shaped flows whose waits are drawn at random fill the eligibility sorter with entries that arrive out of
  // time order, so every position takes inserts and releases.
  task automatic test_elig_order();
    int wait_cycles [FLOWS];
    int index [$];
    for (int f = 20; f < 20 + SHAPED_LIMIT; f++) begin
      wait_cycles[f] = pick(300, 3000);
      configure_flow(f, FORMULA_SFQ, 4, 100);
      configure_rate(f, 22'(wait_cycles[f] * 4096 / 1000));
    end
    pace_check = 1;
    log_clear();
    for (int k = 0; k < 3; k++) begin
      for (int f = 20; f < 20 + SHAPED_LIMIT; f++) begin
        send(f, 1000);
      end
    end
    wait_sent();
    request(3 * SHAPED_LIMIT);
    drain("eligibility order", 20000);
    for (int f = 20; f < 20 + SHAPED_LIMIT; f++) begin
      index.delete();
      foreach (output_flows[i]) begin
        if (output_flows[i] == f) begin
          index.push_back(i);
        end
      end
      for (int k = 1; k < index.size(); k++) begin
        if (output_edges[index[k]] > output_edges[index[k - 1]] + wait_cycles[f] + 40) begin
          fail($sformatf("eligibility order: flow %0d descriptor %0d came %0d cycles after the one before, expected %0d",
                         f, k, output_edges[index[k]] - output_edges[index[k - 1]], wait_cycles[f]));
        end
      end
    end
    clear_rates();
    check_counters("eligibility order");
  endtask

  // Shaped flows at a negligible rate are charged once per descriptor, so every take of one sends it back
  // through the head stage as a pending flow whose head-slot read competes with the take path. Eight unshaped
  // level 7 flows keep the sorter from running empty, so requests are answered in time while 24 such flows
  // keep the head stage busy. Every shaped flow must keep its turn, and level 0 flows that become backlogged
  // now and then must get in at once.
  task automatic test_pending_pressure();
    longint last_seen [FLOWS];
    longint start_edge;
    int late;
    int waited;
    core_reset_pin(CORE_RESET_CYCLES);
    wait_core_ready();
    for (int f = 40; f < 64; f++) begin
      configure_flow(f, FORMULA_SFQ, 2, 500);
      configure_rate(f, 22'd1);
    end
    for (int f = 64; f < 80; f++) begin
      configure_flow(f, FORMULA_SP, 0, 0);
    end
    for (int f = 80; f < 88; f++) begin
      configure_flow(f, FORMULA_SFQ, 7, 300);
    end
    set_lengths(40, 63, 64, 64);
    set_lengths(80, 87, 64, 1518);
    use_flows(40, 63);
    for (int f = 80; f < 88; f++) begin
      traffic_flows.push_back(f);
    end
    choose_mode = CHOOSE_UNIFORM;
    enq_percent = 100;
    req_cap = 4;
    req_mode = REQ_EVERY;
    priority_check = 1;
    cycles(300);
    log_clear();
    start_edge = edge_ahead;
    for (int f = 64; f < 80; f++) begin
      send(f, 64);
      cycles(60);
    end
    late = 0;
    for (int f = 0; f < FLOWS; f++) begin
      last_seen[f] = start_edge;
    end
    foreach (output_flows[i]) begin
      if (output_flows[i] >= 64 && output_flows[i] < 80) begin
        waited = int'(output_edges[i] - records[output_ids[i]].enq_edge);
        if (waited > 60) begin
          late++;
        end
      end else if (output_flows[i] < 64) begin
        if (records[output_ids[i]].enq_edge > last_seen[output_flows[i]]) begin
          last_seen[output_flows[i]] = records[output_ids[i]].enq_edge;
        end
        if (output_edges[i] - last_seen[output_flows[i]] > 200) begin
          fail($sformatf("pending flows: flow %0d waited %0d cycles for its turn", output_flows[i],
                         output_edges[i] - last_seen[output_flows[i]]));
        end
        last_seen[output_flows[i]] = output_edges[i];
      end
    end
    if (late != 0) begin
      fail($sformatf("pending flows: %0d newly backlogged level 0 flows waited more than 60 cycles", late));
    end
    req_mode = REQ_OFF;
    drain("pending flows");
    clear_rates();
    check_counters("pending flows");
  endtask

  // A pending flow's head-slot read gives way to the take path, which can read the same memory in every cycle.
  // Thirty-two level 1 flows whose head descriptors all sit in slot 1 are taken one per cycle, while a shaped
  // level 0 flow that has just been taken waits for the read of its own slot 1. After seven refusals in a row
  // the take path holds for one cycle, so the shaped flow's second descriptor must leave a few cycles after its
  // first and not after the level 1 flows.
  localparam int HOLD_LIMIT = 20;

  task automatic test_head_read_hold();
    int shaped_seen [$];
    int gap;
    core_reset_pin(CORE_RESET_CYCLES);
    wait_core_ready();
    configure_flow(8, FORMULA_SFQ, 0, 100);
    configure_rate(8, 22'd1);
    for (int f = 32; f < 64; f++) begin
      configure_flow(f, FORMULA_SP, 1, 0);
    end
    for (int f = 32; f < 64; f++) begin
      send(f, 64);
    end
    drain("head-slot hold, heads to slot 1");
    log_clear();
    for (int f = 32; f < 64; f++) begin
      send(f, 64);
    end
    send(8, 64);
    send(8, 64);
    wait_sent();
    cycles(40);
    drain("head-slot hold");
    foreach (output_flows[i]) begin
      if (output_flows[i] == 8) begin
        shaped_seen.push_back(i);
      end
    end
    if (shaped_seen.size() != 2) begin
      fail($sformatf("head-slot hold: %0d of 2 shaped descriptors left", shaped_seen.size()));
    end else begin
      gap = int'(output_edges[shaped_seen[1]] - output_edges[shaped_seen[0]]);
      note($sformatf("head-slot hold: the shaped flow's second descriptor left %0d cycles after its first", gap));
      if (gap > HOLD_LIMIT) begin
        fail($sformatf("head-slot hold: the shaped flow's second descriptor left %0d cycles after its first, behind %0d others",
                       gap, shaped_seen[1] - shaped_seen[0] - 1));
      end
    end
    clear_rates();
    check_counters("head-slot hold");
  endtask

  // ROUND-ROBIN ORDER OF PENDING FLOWS
  // Fourteen level 0 flows of eight descriptors reinsert at every take, so the insert register stays busy while
  // ten fillers fill the head stage's pipeline (result queue and H3 to H0) and its backlog queue, and every flow
  // backlogged after them goes pending. The first two pending flows are picked at once and set the pointer, and
  // the rest wait. Once the insert register is free again, the head stage places the six fillers of its
  // pipeline, then pending flows and the other four fillers in turn, the pending flows round-robin from the
  // pointer. Equal strict-priority ranks at level 3 keep that order to the output. Each round moves the pointer
  // on by 16 flows, with pending flows on both sides of it.
  localparam int HEAD_PIPELINE = 6;
  localparam int FILLERS       = 10;
  localparam int BLOCKERS      = 14;

  task automatic test_pending_order();
    int base;
    int index;
    int swap;
    int fillers [$];
    int blockers [$];
    int waiting [$];
    int shuffled [$];
    int expected_order [$];
    int placed [$];
    bit blocker_now [FLOWS];
    bit blocker_set [FLOWS];
    core_reset_pin(CORE_RESET_CYCLES);
    wait_core_ready();
    for (int f = 0; f < FLOWS; f++) begin
      configure_flow(f, FORMULA_SP, 3, 0);
      blocker_set[f] = 0;
    end
    for (int round = 0; round < 8; round++) begin
      base = 8 + 16 * round;

      // ROLES
      // The waiting flows are listed in round-robin order from base + 2.
      fillers.delete();
      blockers.delete();
      waiting.delete();
      for (int f = 0; f < FLOWS; f++) begin
        blocker_now[f] = 0;
      end
      for (int k = 0; k < FILLERS; k++) begin
        fillers.push_back((base + 24 + k) % FLOWS);
      end
      for (int k = 0; k < BLOCKERS; k++) begin
        blockers.push_back((base + 36 + k) % FLOWS);
        blocker_now[(base + 36 + k) % FLOWS] = 1;
      end
      for (int k = 2; k < 22; k++) begin
        waiting.push_back((base + k) % FLOWS);
      end
      for (int k = -20; k < 0; k++) begin
        waiting.push_back((base + k + FLOWS) % FLOWS);
      end
      for (int f = 0; f < FLOWS; f++) begin
        if (blocker_set[f] != blocker_now[f]) begin
          configure_flow(f, FORMULA_SP, blocker_now[f] ? 0 : 3, 0);
          blocker_set[f] = blocker_now[f];
        end
      end

      // EXPECTED PLACING ORDER
      expected_order.delete();
      for (int k = 0; k < HEAD_PIPELINE; k++) begin
        expected_order.push_back(fillers[k]);
      end
      for (int k = 0; k < waiting.size() + 2; k++) begin
        expected_order.push_back(k == 0 ? base : (k == 1 ? (base + 1) % FLOWS : waiting[k - 2]));
        if (HEAD_PIPELINE + k < FILLERS) begin
          expected_order.push_back(fillers[HEAD_PIPELINE + k]);
        end
      end

      // FILL
      foreach (blockers[i]) begin
        for (int k = 0; k < RING_SLOTS; k++) begin
          send(blockers[i], 64);
        end
      end
      wait_sent();
      cycles(30);

      // The scrubber takes an H0 slot every 1,024 cycles, which would shift the pipeline by one, so the fill
      // keeps clear of it.
      while (now_at(edge_ahead) % 1024 < 32 || now_at(edge_ahead) % 1024 > 900) begin
        @(posedge clk);
      end
      log_clear();
      request(BLOCKERS * RING_SLOTS);

      // Odd rounds start the fill a cycle later, so the head stage stalls for an odd number of cycles in half of
      // them, and the turn after the stall must not depend on its length.
      cycles(round % 2);
      foreach (fillers[i]) begin
        send(fillers[i], 64);
      end
      send(base, 64, 10);
      send((base + 1) % FLOWS, 64);
      shuffled = waiting;
      for (int i = shuffled.size() - 1; i > 0; i--) begin
        index = pick(0, i);
        swap = shuffled[i];
        shuffled[i] = shuffled[index];
        shuffled[index] = swap;
      end
      foreach (shuffled[i]) begin
        send(shuffled[i], 64);
      end
      wait_sent();
      cycles(100);
      drain($sformatf("pending order, round %0d", round));

      // CHECK
      placed.delete();
      foreach (output_flows[i]) begin
        if (!blocker_now[output_flows[i]]) begin
          placed.push_back(output_flows[i]);
        end
      end
      if (placed.size() != expected_order.size()) begin
        fail($sformatf("pending order, round %0d: %0d of %0d level 3 descriptors left", round, placed.size(),
                       expected_order.size()));
      end else begin
        foreach (placed[i]) begin
          if (placed[i] != expected_order[i]) begin
            fail($sformatf("pending order, round %0d: place %0d went to flow %0d, expected flow %0d (pointer at %0d)",
                           round, i, placed[i], expected_order[i], base + 2));
            break;
          end
        end
      end
    end
    check_counters("pending order");
  endtask

  // Shaped flows, always backlogged, with periods spread over four to one. The eligibility sorter then releases
  // an entry and inserts another at the same edge again and again, at most places. Thirty-two flows at periods
  // of 40 to 164 cycles keep 22 to 32 entries, at 16 to 78 cycles 3 to 17, where the shortest are bound by
  // their loop through the take and the head stage rather than by their rate, and six flows keep a few. Each
  // flow must keep its period, and every descriptor must leave exactly once.
  localparam int CHURN_FIRST = 40;
  localparam int CHURN_SLACK = 40;   // loop through the take and the head stage, with margin

  task automatic test_elig_churn();
    int period [FLOWS];
    longint last_edge [FLOWS];
    longint end_edge;
    int flows;
    int flow;
    int late;
    core_reset_pin(CORE_RESET_CYCLES);
    wait_core_ready();
    for (int f = CHURN_FIRST; f < CHURN_FIRST + SHAPED_LIMIT; f++) begin
      configure_flow(f, FORMULA_SFQ, 4, 100);
    end
    set_lengths(CHURN_FIRST, CHURN_FIRST + SHAPED_LIMIT - 1, 64, 64);
    pace_check = 1;
    for (int scale = 0; scale < 3; scale++) begin
      flows = scale == 2 ? 6 : SHAPED_LIMIT;
      for (int i = 0; i < flows; i++) begin
        flow = CHURN_FIRST + i;
        case (scale)
          0: period[flow] = 40 + 4 * ((i * 13) % SHAPED_LIMIT);
          1: period[flow] = 16 + 2 * ((i * 7) % SHAPED_LIMIT);
          default: period[flow] = 20 + 8 * i;
        endcase
        configure_rate(flow, 22'(period[flow] * 64));
      end
      use_flows(CHURN_FIRST, CHURN_FIRST + flows - 1);
      choose_mode = CHOOSE_MOST_CREDITS;
      enq_percent = 100;
      req_cap = 4;
      req_mode = REQ_EVERY;
      cycles(400);
      log_clear();
      cycles(2500);
      end_edge = edge_ahead;

      // PERIODS
      // A flow's first descriptor in the window is measured from the window's first output.
      for (int f = 0; f < FLOWS; f++) begin
        last_edge[f] = output_edges.size() == 0 ? end_edge - 2500 : output_edges[0];
      end
      late = 0;
      foreach (output_flows[i]) begin
        flow = output_flows[i];
        if (output_edges[i] > last_edge[flow] + period[flow] + CHURN_SLACK) begin
          late++;
          if (late <= 3) begin
            note($sformatf("eligibility churn: flow %0d left %0d cycles after its last, period %0d", flow,
                           output_edges[i] - last_edge[flow], period[flow]));
          end
        end
        last_edge[flow] = output_edges[i];
      end
      for (int f = CHURN_FIRST; f < CHURN_FIRST + flows; f++) begin
        if (end_edge > last_edge[f] + period[f] + CHURN_SLACK) begin
          late++;
          note($sformatf("eligibility churn: flow %0d silent for the last %0d cycles, period %0d", f,
                         end_edge - last_edge[f], period[f]));
        end
      end
      if (late != 0) begin
        fail($sformatf("eligibility churn, %0d flows from period %0d: %0d descriptors or flows late beyond their period",
                       flows, period[CHURN_FIRST], late));
      end
      req_mode = REQ_OFF;
      drain("eligibility churn", 4000);
    end
    clear_rates();
    check_counters("eligibility churn");
  endtask

  // EMPTY LEVEL FOLLOWING THE TIME
  // The service tag must stay where a candidate entering the insert register was held against it.
  // Three rounds of eight long descriptors on a fair-queuing flow of the largest factor carry level 0's service
  // tag about 5,800 units ahead of now / 16. A late flow's descriptor then reaches the insert register two edges
  // after the level's last take, at the edge at which the empty level would follow the time again, and waits in
  // the sorter while a strict-priority and a deadline descriptor of the level enter after it. That window is one
  // edge wide, so the late enqueue is made one edge early, on time and one edge late, each after a core reset.
  localparam int JUMP_PUMP   = 50;
  localparam int JUMP_LATE   = 51;
  localparam int JUMP_LOW    = 52;
  localparam int JUMP_NEAR   = 53;
  localparam int JUMP_START  = 600;   // now at the first round, so both grades run the same core edges
  localparam int JUMP_OFFSET = 5;     // edges from the last round's requests to the late enqueue

  task automatic edf_jump_attempt(input int offset);
    string what;
    what = $sformatf("level following the time, late enqueue %0d edges after the requests", offset);
    core_reset_pin(CORE_RESET_CYCLES);
    wait_core_ready();
    configure_flow(JUMP_PUMP, FORMULA_SFQ, 0, 4095);
    configure_flow(JUMP_LATE, FORMULA_SFQ, 0, 4095);
    configure_flow(JUMP_LOW, FORMULA_SP, 0, 0);
    configure_flow(JUMP_NEAR, FORMULA_EDF, 0, 2000);
    configure_level_edf(8'h01);
    ready_mode = READY_HIGH;
    req_mode = REQ_BUDGET;
    if (now_at(edge_ahead) >= JUMP_START) begin
      fail($sformatf("%s: set-up ended at time %0d, after the planned start", what, now_at(edge_ahead)));
    end
    while (now_at(edge_ahead) < JUMP_START) begin
      @(posedge clk);
    end

    // SERVICE TAG RAISED
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < RING_SLOTS; i++) begin
        send(JUMP_PUMP, 16383);
      end
      cycles(RING_SLOTS + SETTLE_CYCLES);
      request(RING_SLOTS);
      if (round < 2) begin
        cycles(RING_SLOTS + SETTLE_CYCLES);
      end
    end

    // LATE CANDIDATE
    cycles(offset);
    send(JUMP_LATE, 64);
    cycles(SETTLE_CYCLES);
    send(JUMP_LOW, 64);
    cycles(SETTLE_CYCLES);
    send(JUMP_NEAR, 64);
    cycles(SETTLE_CYCLES);
    drain(what);
    check_counters(what);
  endtask

  task automatic test_edf_jump();
    for (int offset = JUMP_OFFSET - 1; offset <= JUMP_OFFSET + 1; offset++) begin
      edf_jump_attempt(offset);
    end
    configure_level_edf(8'h00);
  endtask

  task automatic test_review2();
    test_case1();
    test_case2();
    test_case4();
    test_case5();
    test_case6();
    test_elig_order();
    test_elig_churn();
    test_head_alternation();
    test_pending_pressure();
    test_head_read_hold();
    test_pending_order();
    test_case3();
    test_edf_jump();
  endtask

  // RESETS
  task automatic light_traffic(input int first, input int last);
    for (int f = first; f <= last; f++) begin
      configure_flow(f, 2'(f % 3), f % 4, 200 + 40 * f);
    end
    set_lengths(first, last, 64, 1518);
    use_flows(first, last);
    choose_mode = CHOOSE_UNIFORM;
    enq_percent = 60;
    req_mode = REQ_RANDOM;
    req_percent = 60;
  endtask

  // QUEUED in the first access after a reset ends and once the core is ready again. Traffic stops with the core
  // reset, as its neighbours reset with it, and runs on through a fabric reset alone.
  task automatic queued_after_reset(input bit core, input bit fabric, input string what);
    fork
      if (core) begin
        core_reset_pin(CORE_RESET_CYCLES);
      end
      if (fabric) begin
        fab_reset_pin(FAB_RESET_CYCLES);
      end
      if (core) begin
        @(negedge rst_n);
        #(0.1);
        enq_percent = 0;
        req_mode = REQ_OFF;
      end
    join
    if (fabric) begin
      fab_first_cycle();
    end else begin
      while (edge_ahead < core_rise_edge + 3) begin
        @(posedge clk);
      end
    end
    check_queued($sformatf("%s, first access after the reset", what));
    if (fabric) begin
      check_fab_first_cycle($sformatf("%s, QUEUED", what));
    end
    if (core) begin
      wait_core_ready();
    end
    check_queued($sformatf("%s, after the reset", what));
  endtask

  // A write to a read-only register as the first access after the reset ends gets ERROR and changes nothing.
  // With the fabric reset alone, a refused write is cut by the reset first. The core still finishes that one, and
  // if it completes at all it must be refused too.
  task automatic refused_after_reset(input bit core, input bit fabric, input logic [15:0] address, input string what);
    logic [31:0] unused;
    bit          error;
    bit          cut;
    if (fabric && !core) begin
      fork
        ahb_access(1'b1, REG_DEQ_COUNT, 32'h0, 3'd2, unused, error, cut);
        begin
          fab_cycles(4);
          fab_reset_pin(FAB_RESET_CYCLES);
        end
      join
      if (!cut && !error) begin
        fail($sformatf("%s: a write to DEQ_COUNT that the fabric reset did not cut gave OKAY", what));
      end
    end else begin
      fork
        if (core) begin
          core_reset_pin(CORE_RESET_CYCLES);
        end
        if (fabric) begin
          fab_reset_pin(FAB_RESET_CYCLES);
        end
        if (core) begin
          @(negedge rst_n);
          #(0.1);
          enq_percent = 0;
          req_mode = REQ_OFF;
        end
      join
    end
    if (fabric) begin
      fab_first_cycle();
    end else begin
      while (edge_ahead < core_rise_edge + 3) begin
        @(posedge clk);
      end
    end
    ahb_run(1'b1, address, 32'h03FF_FFF0, 3'd2, CHECK_ERROR, $sformatf("%s, first access after the reset", what));
    if (fabric) begin
      check_fab_first_cycle($sformatf("%s, refused write", what));
    end
    if (core) begin
      wait_core_ready();
      check_counters($sformatf("%s, refused write", what));
    end
    reg_expect(REG_ID, ID_VALUE, $sformatf("%s, ID after the refused write", what));
    check_time($sformatf("%s, after the refused write", what));
    check_queued($sformatf("%s, after the refused write", what));
    read_only_writes($sformatf("%s, after the reset", what));
  endtask

  task automatic test_core_reset_alone();
    light_traffic(0, 15);
    configure_level_edf(8'h0C);
    configure_rate(15, 22'd300);
    cycles(500);
    fork
      core_reset_pin(CORE_RESET_CYCLES);
      begin
        @(negedge rst_n);
        #(0.1);
        enq_percent = 0;
        req_mode = REQ_OFF;
        core_probe(9);
      end
      begin
        cycles(2);
        reg_expect(REG_ID, ID_VALUE, "core reset alone, read across the reset");
        if (ahb_end_core_edge <= core_rise_edge + 2 + INIT_CYCLES) begin
          fail("core reset alone: a read made during the reset completed before initialization ended");
        end
      end
    join
    wait_core_ready();
    check_core_first_cycle("core reset alone");
    check_cleared("core reset alone", 0, 15, 8'h00);
    check_counters("core reset alone");
    light_traffic(0, 15);
    cycles(500);
    queued_after_reset(1'b1, 1'b0, "core reset alone");
    light_traffic(0, 15);
    cycles(300);
    refused_after_reset(1'b1, 1'b0, REG_ENQ_COUNT, "core reset alone");
    light_traffic(0, 15);
    cycles(300);
    drain("core reset alone");
    check_counters("core reset alone, after traffic");
  endtask

  task automatic test_fab_reset_alone();
    logic [31:0] value;
    light_traffic(16, 31);
    cycles(300);
    fork
      begin
        logic [31:0] unused;
        bit error;
        bit cut;
        ahb_access(1'b1, REG_LEVEL_EDF, 32'h55, 3'd2, unused, error, cut);
      end
      begin
        fab_cycles(4);
        fab_reset_pin(FAB_RESET_CYCLES);
      end
    join
    fab_first_cycle();
    reg_read(REG_LEVEL_EDF, value);
    check_fab_first_cycle("fabric reset alone");
    if (value !== 32'h0 && value !== 32'h55) begin
      fail($sformatf("fabric reset alone: LEVEL_EDF reads %h after a cut write of 55", value));
    end
    configure_level_edf(8'h21);
    reg_expect(REG_LEVEL_EDF, 32'h21, "fabric reset alone, access after the reset");
    configure_level_edf(8'h00);

    // The core ran on through it
    for (int f = 16; f <= 31; f++) begin
      reg_expect(cfg_address(f), config_word(model_state.formula[f], model_state.level[f], model_state.factor[f]),
                 $sformatf("fabric reset alone, FLOW_CFG of flow %0d", f));
    end
    check_time("fabric reset alone");
    cycles(300);
    queued_after_reset(1'b0, 1'b1, "fabric reset alone");
    cycles(100);
    refused_after_reset(1'b0, 1'b1, REG_TIME, "fabric reset alone");
    cycles(100);
    drain("fabric reset alone");
    check_counters("fabric reset alone");
  endtask

  task automatic test_both_resets();
    light_traffic(32, 47);
    configure_level_edf(8'h81);
    configure_rate(40, 22'd500);
    cycles(400);
    fork
      core_reset_pin(CORE_RESET_CYCLES);
      fab_reset_pin(FAB_RESET_CYCLES);
      begin
        @(negedge rst_n);
        #(0.1);
        enq_percent = 0;
        req_mode = REQ_OFF;
        core_probe(9);
      end
    join
    fab_first_cycle();
    configure_level_edf(8'h33);
    check_fab_first_cycle("both resets");
    wait_core_ready();
    check_core_first_cycle("both resets");
    check_cleared("both resets", 32, 47, 8'h33);
    check_counters("both resets");
    configure_level_edf(8'h00);
    light_traffic(32, 47);
    cycles(400);
    queued_after_reset(1'b1, 1'b1, "both resets");
    light_traffic(32, 47);
    cycles(200);
    refused_after_reset(1'b1, 1'b1, REG_QUEUED, "both resets");
    light_traffic(32, 47);
    cycles(200);
    drain("both resets");
    check_counters("both resets, after traffic");
  endtask

  // Descriptors offered in the two cycles after the pin falls are discarded by the reset.
  task automatic test_enqueue_into_reset();
    for (int f = 0; f < 4; f++) begin
      configure_flow(f, FORMULA_SFQ, 0, 100);
    end
    use_flows(0, 3);
    set_lengths(0, 3, 64, 64);
    enq_percent = 100;
    req_mode = REQ_EVERY;
    cycles(40);
    offer_through_reset = 1;
    discarded_in_reset = 0;
    fork
      core_reset_pin(CORE_RESET_CYCLES);
      begin
        @(negedge rst_n);
        #(0.1);
        enq_percent = 0;
        req_mode = REQ_OFF;
      end
    join
    offer_through_reset = 0;
    wait_core_ready();
    note($sformatf("enqueue into the reset: %0d descriptors taken in the two cycles after the pin fell", discarded_in_reset));
    request(8);
    cycles(200);
    if (transferred_count != 0 || present_active) begin
      fail("enqueue into the reset: a descriptor taken as the reset began came out");
    end
    check_counters("enqueue into the reset");
    for (int f = 0; f < 8; f++) begin
      send(f, 100);
    end
    drain("enqueue into the reset");
  endtask

  // Both ports stay busy as the pin falls, once in each twelfth of the clock period. After initialization the
  // request of the third edge after the rise is answered, and a fill of levels 4 to 7 leaves in the model's order.
  localparam int HELD_RESETS = 12;

  task automatic test_ports_through_reset();
    int in_count [HELD_TRANSFER_EDGES + 1];
    int out_count [HELD_TRANSFER_EDGES + 1];
    real phase;
    string what;
    for (int e = 0; e <= HELD_TRANSFER_EDGES; e++) begin
      in_count[e] = 0;
      out_count[e] = 0;
    end
    for (int k = 0; k < HELD_RESETS; k++) begin
      phase = (real'(k) + real'(pick(5, 95)) / 100.0) / real'(HELD_RESETS);
      what = $sformatf("ports through a core reset at phase %0.3f", phase);

      // TRAFFIC AT THE FALL
      use_flows(0, 7);
      set_lengths(0, 7, 64, 64);
      choose_mode = CHOOSE_UNIFORM;
      enq_percent = 100;
      ready_mode = READY_HIGH;
      req_mode = REQ_EVERY;
      cycles(40);
      @(posedge clk);
      #(period_ns * phase);
      held_in_edges.delete();
      held_out_edges.delete();
      core_pin_fall();
      ports_held = 1;
      enq_percent = 0;
      req_mode = REQ_OFF;
      #(period_ns * CORE_RESET_CYCLES);
      core_pin_rise();
      while (ports_held) begin
        @(posedge clk);
      end
      foreach (held_in_edges[i]) begin
        in_count[held_in_edges[i]]++;
      end
      foreach (held_out_edges[i]) begin
        out_count[held_out_edges[i]]++;
      end

      // FIRST REQUEST AND ORDER
      wait_core_ready();
      send(9, 300);
      wait_sent();
      cycles(40);
      if (transferred_count != 1 || outstanding() != 0) begin
        fail($sformatf("%s: %0d descriptors answered the request of the third edge after the rise", what,
                       transferred_count));
      end
      for (int f = 0; f < 4; f++) begin
        configure_flow(f, FORMULA_SP, 7 - f, 0);
      end
      exact_begin();
      for (int f = 0; f < 4; f++) begin
        send(f, 64 + 100 * f);
        send(f, 1000);
      end
      exact_end(what);
      check_counters(what);
    end
    note($sformatf("ports through a core reset: %0d falls, transfers in at edges 1 to 3: %0d %0d %0d, out: %0d %0d %0d",
                   HELD_RESETS, in_count[1], in_count[2], in_count[3], out_count[1], out_count[2], out_count[3]));
  endtask

  // CROSSING SWEEPS
  // A reset is made to act at each edge of a FLOW_CFG write's request and acknowledge, from the address phase
  // until after the acknowledge has returned to zero. The pins fall one clk period further into the write at
  // each step, so a reset acts at every clk edge and at least once at every fab_clk edge. Every step starts at a
  // rising edge of fab_clk with the same phase of clk, which makes the write run through the same edges each
  // time. The edges come from an undisturbed write first. Light traffic runs throughout.
  localparam int SWEEP_FLOW        = 100;
  localparam int RETURN_CORE_EDGES = 8;   // completion to the acknowledge seen low, with margin
  localparam int RETURN_FAB_EDGES  = 3;
  localparam int ALIGN_LIMIT_PS    = 3_000_000;

  longint align_ps;         // the two clocks repeat their phase after this
  longint phase_ps;         // a rising edge of fab_clk at the sweeps' phase
  longint sweep_start;      // fabric edge at which a step starts
  longint sweep_core;       // first core edge after it
  longint address_core;     // core edges from there to the address phase, to the end of the write
  longint end_core;
  longint span_fab;         // fabric edges from the address phase to the end of the write
  longint sweep_fab;        // fabric edge of the step's reset, from the address phase
  longint fab_first;
  longint fab_last;

  // The time goes through a real variable, because Verilator scales $realtime wrongly inside a product.
  function automatic longint time_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'($rtoi(now_ns * 1000.0 + 0.5));
  endfunction

  function automatic longint common_multiple(longint a, longint b);
    longint x;
    longint y;
    longint r;
    x = a;
    y = b;
    while (y != 0) begin
      r = x % y;
      x = y;
      y = r;
    end
    return a / x * b;
  endfunction

  task automatic sweep_align();
    @(posedge fab_clk);
    if (align_ps <= ALIGN_LIMIT_PS) begin
      while ((time_ps() - phase_ps) % align_ps != 0) begin
        @(posedge fab_clk);
      end
    end
    sweep_start = fab_edge_ahead;
  endtask

  // The write's address phase is at fabric edge sweep_start + 4.
  task automatic sweep_write(input logic [31:0] word, output bit error, output bit cut);
    logic [31:0] unused;
    fab_cycles(3);
    ahb_access(1'b1, cfg_address(SWEEP_FLOW), word, 3'd2, unused, error, cut);
  endtask

  task automatic measure_crossing();
    bit error;
    bit cut;
    align_ps = common_multiple(longint'($rtoi(period_ns * 1000.0 + 0.5)), longint'($rtoi(fab_period_ns * 1000.0 + 0.5)));
    if (align_ps > ALIGN_LIMIT_PS) begin
      note($sformatf("crossing sweep: the clocks realign only every %0d ps, so the steps start at any phase", align_ps));
    end
    @(posedge fab_clk);
    phase_ps = time_ps() + longint'($rtoi(fab_period_ns * 1000.0 + 0.5));
    sweep_align();
    fork
      sweep_write(32'h0, error, cut);
      begin
        @(posedge clk);
        sweep_core = edge_ahead;
      end
    join
    if (error || cut) begin
      fail("crossing sweep: the undisturbed write failed");
    end
    model_state.configure(SWEEP_FLOW, 32'h0);
    address_core = ahb_address_core_edge - sweep_core;
    end_core = ahb_end_core_edge - sweep_core;
    span_fab = ahb_end_edge - ahb_address_edge;
    fab_first = -1;
    fab_last = -1;
  endtask

  function automatic logic [31:0] sweep_word(longint step);
    return config_word(2'(step % 3), int'(step % 8), 100 + int'(step % 1000));
  endfunction

  // One step: the write, and the chosen pins falling so that a core reset acts at core edge edge_number from
  // the step's start. A fabric reset acts through the core's own synchronizer at that edge too.
  task automatic sweep_step_body(input longint edge_number, input bit core, input bit fabric, input logic [31:0] word,
                                 output bit error, output bit cut, output longint end_edge);
    longint fall_core;
    sweep_align();
    fork
      begin
        sweep_write(word, error, cut);
        end_edge = ahb_end_core_edge;
      end
      begin
        @(posedge clk);
        sweep_core = edge_ahead;
        repeat (edge_number - 3) @(posedge clk);

        // Every edge of both clocks lies on an even picosecond, so an odd delay keeps the fall off them all
        #(period_ns * 0.25 + 0.001);
        fall_core = last_core_edge();
        fork
          if (core) begin
            core_reset_pulse(CORE_RESET_CYCLES);
          end
          if (fabric) begin
            fab_reset_pulse(FAB_RESET_CYCLES);
          end
        join
      end
    join
    if (align_ps <= ALIGN_LIMIT_PS && ahb_address_edge >= 0 && ahb_address_core_edge - sweep_core != address_core) begin
      fail($sformatf("bench: the write's address phase moved from core edge %0d to %0d", address_core,
                     ahb_address_core_edge - sweep_core));
    end
    if (fall_core + 3 - sweep_core != edge_number) begin
      fail($sformatf("bench: a reset meant for core edge %0d acted at edge %0d", edge_number, fall_core + 3 - sweep_core));
    end
    if (fabric) begin
      sweep_fab = fab_fall_edge + 3 - (sweep_start + 4);
      if (fab_last >= 0 && sweep_fab > fab_last + 1) begin
        fail($sformatf("bench: the fabric reset skipped from edge %0d to %0d of the write", fab_last, sweep_fab));
      end
      if (fab_first < 0) begin
        fab_first = sweep_fab;
      end
      fab_last = sweep_fab;
    end
    if (debug_level > 0) begin
      note($sformatf("sweep: %s at core edge %0d%s of a write%s", core ? (fabric ? "both resets" : "core reset") : "fabric reset",
                     edge_number - address_core, fabric ? $sformatf(", fabric edge %0d", sweep_fab) : "", cut ? ", cut" : ""));
    end
  endtask

  longint      step_edge;
  bit          step_core;
  bit          step_fabric;
  logic [31:0] step_word;
  bit          step_error;
  bit          step_cut;
  longint      step_end_edge;
  event        step_go;
  event        step_done;

  initial begin
    forever begin
      @(step_go);
      sweep_step_body(step_edge, step_core, step_fabric, step_word, step_error, step_cut, step_end_edge);
      -> step_done;
    end
  end

  task automatic sweep_step(input longint edge_number, input bit core, input bit fabric, input logic [31:0] word,
                            output bit error, output bit cut, output longint end_edge);
    step_edge = edge_number;
    step_core = core;
    step_fabric = fabric;
    step_word = word;
    -> step_go;
    @(step_done);
    error = step_error;
    cut = step_cut;
    end_edge = step_end_edge;
  endtask

  function automatic void check_fab_span(string what);
    if (fab_first > 1 || fab_last < span_fab + RETURN_FAB_EDGES) begin
      fail($sformatf("bench: %s covered fabric edges %0d to %0d of a write that ends at edge %0d", what, fab_first,
                     fab_last, span_fab));
    end
  endfunction

  // The write completes, and has taken effect if it completed after initialization, or else been cleared by it.
  task automatic test_core_reset_phases();
    logic [31:0] word;
    logic [31:0] value;
    logic [31:0] expected;
    longint end_edge;
    longint last;
    bit error;
    bit cut;
    light_traffic(48, 55);
    enq_percent = 30;
    req_percent = 30;
    measure_crossing();
    last = end_core + RETURN_CORE_EDGES;
    for (longint edge_number = address_core - 1; edge_number <= last; edge_number++) begin
      word = sweep_word(edge_number);
      sweep_step(edge_number, 1'b1, 1'b0, word, error, cut, end_edge);
      if (error || cut) begin
        fail($sformatf("core reset at edge %0d of a write: the write was refused or cut", edge_number - address_core));
      end
      wait_core_ready();
      expected = end_edge > core_rise_edge + 2 + INIT_CYCLES ? word : 32'h0;
      reg_read(cfg_address(SWEEP_FLOW), value);
      if (value !== expected) begin
        fail($sformatf("core reset at edge %0d of a write that ended at edge %0d: FLOW_CFG reads %h, expected %h",
                       edge_number - address_core, end_edge - sweep_core - address_core, value, expected));
      end
      model_state.configure(SWEEP_FLOW, value);
    end
    note($sformatf("core reset: acted at each clk edge from -1 to %0d of a write, which ends at edge %0d undisturbed",
                   last - address_core, end_core - address_core));
    drain("core reset phases");
    check_counters("core reset phases");
  endtask

  // A write that completed must have taken effect, and one that was cut before its request rose must not have.
  // The core ran on, so a write that it had started completes there.
  task automatic test_fab_reset_phases();
    logic [31:0] word;
    logic [31:0] value;
    logic [31:0] previous;
    longint end_edge;
    longint last;
    bit cut;
    bit error;
    light_traffic(48, 55);
    enq_percent = 30;
    req_percent = 30;
    measure_crossing();
    previous = 32'h0;
    last = end_core + RETURN_CORE_EDGES;
    for (longint edge_number = address_core - 1; edge_number <= last; edge_number++) begin
      word = sweep_word(edge_number + 7);
      sweep_step(edge_number, 1'b0, 1'b1, word, error, cut, end_edge);
      fab_first_cycle();
      reg_read(cfg_address(SWEEP_FLOW), value);
      check_fab_first_cycle($sformatf("fabric reset at edge %0d of a write", sweep_fab));
      if (!cut && (error || value !== word)) begin
        fail($sformatf("fabric reset at edge %0d of a write that completed: FLOW_CFG reads %h, expected %h",
                       sweep_fab, value, word));
      end else if (cut && sweep_fab <= 1 && value !== previous) begin
        fail($sformatf("fabric reset at edge %0d of a write, before its request rose: FLOW_CFG reads %h, expected %h",
                       sweep_fab, value, previous));
      end else if (value !== previous && value !== word) begin
        fail($sformatf("fabric reset at edge %0d of a write: FLOW_CFG reads %h, expected %h or %h", sweep_fab, value,
                       previous, word));
      end
      model_state.configure(SWEEP_FLOW, value);
      previous = value;
    end
    check_fab_span("the fabric reset sweep");
    note($sformatf("fabric reset: acted at each fab_clk edge from %0d to %0d and each clk edge from -1 to %0d of a write",
                   fab_first, fab_last, last - address_core));
    drain("fabric reset phases");
    check_counters("fabric reset phases");
  endtask

  // The write is lost whatever it had reached, because the core's initialization clears the memory and no
  // request survives on either side.
  task automatic test_both_reset_phases();
    longint end_edge;
    longint last;
    bit error;
    bit cut;
    light_traffic(56, 63);
    enq_percent = 30;
    req_percent = 30;
    measure_crossing();
    last = end_core + RETURN_CORE_EDGES;
    for (longint edge_number = address_core - 1; edge_number <= last; edge_number++) begin
      sweep_step(edge_number, 1'b1, 1'b1, sweep_word(edge_number), error, cut, end_edge);
      fab_first_cycle();
      reg_expect(cfg_address(SWEEP_FLOW), 32'h0, $sformatf("both resets at core edge %0d, fabric edge %0d of a write",
                                                           edge_number - address_core, sweep_fab));
      check_fab_first_cycle($sformatf("both resets at core edge %0d of a write", edge_number - address_core));
      if (ahb_end_core_edge <= core_rise_edge + 2 + INIT_CYCLES) begin
        fail($sformatf("both resets at core edge %0d of a write: the read after them completed before initialization ended",
                       edge_number - address_core));
      end
      wait_core_ready();
    end
    check_fab_span("the sweep of both resets");
    note($sformatf("both resets: acted at each clk edge from -1 to %0d and each fab_clk edge from %0d to %0d of a write",
                   last - address_core, fab_first, fab_last));
    reg_expect(REG_LEVEL_EDF, 32'h0, "both resets during writes, LEVEL_EDF");
    drain("both reset phases");
    check_counters("both reset phases");
  endtask

  task automatic test_resets();
    light_traffic(0, 15);
    cycles(400);
    drain("random start");
    check_counters("random start");
    test_core_reset_alone();
    test_fab_reset_alone();
    test_both_resets();
    test_enqueue_into_reset();
    test_ports_through_reset();
    test_core_reset_phases();
    test_fab_reset_phases();
    test_both_reset_phases();
  endtask

  // REGISTERS
  task automatic expect_error_response(input bit write, input logic [15:0] address, input logic [2:0] size,
                                       input string what);
    ahb_run(write, address, 32'hFFFF_FFFF, size, CHECK_ERROR, what);
  endtask

  task automatic test_register_map();
    logic [31:0] value;
    logic [31:0] first_time;
    logic [31:0] word;
    logic [15:0] unmapped [$];
    logic [15:0] sweep [$];
    logic [15:0] address;
    bit          refused;

    // READ-ONLY REGISTERS
    reg_expect(REG_ID, ID_VALUE, "ID");
    check_status_flags("STATUS");
    reg_write(REG_ID, 32'h0, 1);
    reg_write(REG_STATUS, 32'hFFFF_FFFF, 1);
    reg_write(REG_ENQ_COUNT, 32'h1234, 1);
    reg_write(REG_DEQ_COUNT, 32'h1234, 1);
    reg_write(REG_DROP_COUNT, 32'h1234, 1);
    reg_write(REG_RAISE_COUNT, 32'h1234, 1);
    reg_write(REG_REQ_OVERFLOW, 32'h1234, 1);
    reg_write(REG_TIME, 32'h0, 1);
    reg_write(REG_QUEUED, 32'hFFFF_FFFF, 1);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    check_status_flags("STATUS after a write");
    check_counters("counters after writes");
    read_only_writes("idle");
    check_counters("counters after refused writes");

    // TIME
    reg_read(REG_TIME, first_time);
    cycles(1000);
    reg_read(REG_TIME, value);
    if (value[31:26] != 0 || value - first_time < 1000 || value - first_time > 1100) begin
      fail($sformatf("TIME: moved by %0d over about 1,030 cycles", value - first_time));
    end
    if (32'(now_at(edge_ahead)) - value > 40) begin
      fail($sformatf("TIME: reads %0d, the bench counts %0d cycles since the reset ended", value, now_at(edge_ahead)));
    end

    // LEVEL_EDF
    reg_write(REG_LEVEL_EDF, 32'hFFFF_FFFF);
    reg_expect(REG_LEVEL_EDF, 32'hFF, "LEVEL_EDF");
    reg_write(REG_LEVEL_EDF, 32'h5A);
    reg_expect(REG_LEVEL_EDF, 32'h5A, "LEVEL_EDF");
    reg_write(REG_LEVEL_EDF, 32'h0);
    reg_expect(REG_LEVEL_EDF, 32'h0, "LEVEL_EDF");

    // ERROR RESPONSES
    unmapped = '{16'h000C, 16'h002C, 16'h0030, 16'h0100, 16'h0FFC, 16'h1400, 16'h1404,
                 16'h17FC, 16'h2000, 16'h4000, 16'h8000, 16'hFFFC};
    foreach (unmapped[i]) begin
      expect_error_response(1'b0, unmapped[i], 3'd2, "unmapped");
      expect_error_response(1'b1, unmapped[i], 3'd2, "unmapped");
    end
    expect_error_response(1'b0, 16'h0001, 3'd2, "unaligned");
    expect_error_response(1'b0, 16'h0006, 3'd2, "unaligned");
    expect_error_response(1'b1, 16'h0009, 3'd2, "unaligned");
    expect_error_response(1'b1, 16'h1002, 3'd2, "unaligned");
    expect_error_response(1'b0, 16'h1007, 3'd2, "unaligned");
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error_response(1'b0, REG_ID, 3'(size), "size");
        expect_error_response(1'b1, REG_LEVEL_EDF, 3'(size), "size");
        expect_error_response(1'b1, cfg_address(3), 3'(size), "size");
      end
    end

    // Every word of the global page at each byte offset, and the edges of both pages, read and written, with
    // the response from the model. A write that is taken leaves LEVEL_EDF at zero, as it is here, and one that
    // is refused would set every bit of it.
    sweep = '{16'h0040, 16'h0048, 16'h0080, 16'h0100, 16'h0200, 16'h0400, 16'h0800, 16'h0FFC, 16'h1000, 16'h13FC,
              16'h1400, 16'h1404, 16'h17FC, 16'h1800, 16'h1FFC, 16'h2000, 16'h2008, 16'h4000, 16'h8000, 16'hFFFC};
    for (int word = 0; word < 16; word++) begin
      sweep.push_back(16'(4 * word));
    end
    foreach (sweep[i]) begin
      for (int offset = 0; offset < 4; offset++) begin
        address = sweep[i] | 16'(offset);
        for (int write = 0; write < 2; write++) begin
          if (write == 1 && address[15:12] == 4'h1 && !access_refused(1'b1, address, 3'd2)) begin
            continue;
          end
          refused = access_refused(write == 1, address, 3'd2);
          ahb_run(write == 1, address, refused ? 32'hFFFF_FFFF : 32'hFFFF_FF00, 3'd2,
                  refused ? CHECK_ERROR : CHECK_OKAY, "access sweep");
        end
      end
    end
    sweep = '{REG_ID, REG_STATUS, REG_LEVEL_EDF, REG_ENQ_COUNT, REG_TIME, REG_QUEUED, cfg_address(3), rate_address(3)};
    foreach (sweep[i]) begin
      for (int size = 0; size < 8; size++) begin
        for (int write = 0; write < 2; write++) begin
          if (size != 2) begin
            ahb_run(write == 1, sweep[i], 32'hFFFF_FFFF, 3'(size),
                    access_refused(write == 1, sweep[i], 3'(size)) ? CHECK_ERROR : CHECK_OKAY, "size sweep");
          end
        end
      end
    end

    reg_expect(REG_LEVEL_EDF, 32'h0, "LEVEL_EDF after refused writes");
    reg_expect(cfg_address(3), 32'h0, "FLOW_CFG after refused writes");
    for (int f = 0; f < FLOWS; f++) begin
      if (f < 8 || f == FLOWS - 1) begin
        reg_expect(cfg_address(f), 32'h0, $sformatf("FLOW_CFG %0d after the sweeps", f));
        reg_expect(rate_address(f), 32'h0, $sformatf("FLOW_RATE %0d after the sweeps", f));
      end
    end
    check_counters("counters after the sweeps");
    reg_expect(cfg_address(0), 32'h0, "FLOW_CFG 0 after a write past the last flow");

    // FLOW_CFG OF EVERY FLOW
    for (int f = 0; f < FLOWS; f++) begin
      word = config_word(2'(f % 3), (f * 5) % 8, (f * 37 + 5) % (f % 3 == 2 ? 2048 : 4096));
      reg_write(cfg_address(f), word | 32'hF000_FF8C);
      model_state.configure(f, word);
    end
    for (int f = 0; f < FLOWS; f++) begin
      reg_expect(cfg_address(f), config_word(model_state.formula[f], model_state.level[f], model_state.factor[f]),
                 $sformatf("FLOW_CFG %0d", f));
    end
    reg_write(cfg_address(7), config_word(2'd3, 1, 1), 1);
    reg_expect(cfg_address(7), config_word(model_state.formula[7], model_state.level[7], model_state.factor[7]),
               "FLOW_CFG after formula 3");

    // FLOW_RATE OF EVERY FLOW AND THE 33RD FLAG
    for (int f = 0; f < FLOWS; f++) begin
      configure_rate(f, 22'(f * 4099 + 1), f >= SHAPED_LIMIT);
    end
    for (int f = 0; f < FLOWS; f++) begin
      reg_expect(rate_address(f), f < SHAPED_LIMIT ? 32'(22'(f * 4099 + 1)) : 32'h0, $sformatf("FLOW_RATE %0d", f));
    end
    check_status_flags("32 flags");
    reg_write(rate_address(5), 32'hFFC0_0000 | 32'd77);
    flow_rate[5] = 22'd77;
    reg_expect(rate_address(5), 32'd77, "FLOW_RATE upper bits");
    configure_rate(6, 22'd0);
    cycles(10);
    settle_clears();
    check_status_flags("31 flags");
    configure_rate(40, 22'd999);
    configure_rate(41, 22'd999, 1);
    check_status_flags("32 flags again");
    clear_rates();
    check_status_flags("no flags");

    // BACK-TO-BACK ACCESSES
    burst_jobs.delete();
    burst_add(1'b1, REG_LEVEL_EDF, 32'h11);
    burst_add(1'b0, REG_LEVEL_EDF, 32'h0);
    burst_add(1'b1, cfg_address(3), config_word(FORMULA_SP, 5, 9));
    burst_add(1'b0, cfg_address(3), 32'h0);
    burst_add(1'b0, REG_ID, 32'h0);
    burst_add(1'b1, cfg_address(4), config_word(FORMULA_EDF, 2, 300));
    burst_add(1'b1, cfg_address(5), config_word(FORMULA_SFQ, 7, 4000));
    burst_add(1'b0, cfg_address(4), 32'h0);
    burst_add(1'b0, cfg_address(5), 32'h0);
    burst_add(1'b1, REG_LEVEL_EDF, 32'h0);
    burst_add(1'b0, REG_LEVEL_EDF, 32'h0);
    ahb_burst();
    if (burst_read_data.size() != 11 || burst_read_data[1] !== 32'h11 || burst_read_data[3] !== config_word(FORMULA_SP, 5, 9)
        || burst_read_data[4] !== ID_VALUE || burst_read_data[7] !== config_word(FORMULA_EDF, 2, 300)
        || burst_read_data[8] !== config_word(FORMULA_SFQ, 7, 4000) || burst_read_data[10] !== 32'h0) begin
      fail("registers: back-to-back accesses read back wrong values");
    end
    model_state.configure(3, config_word(FORMULA_SP, 5, 9));
    model_state.configure(4, config_word(FORMULA_EDF, 2, 300));
    model_state.configure(5, config_word(FORMULA_SFQ, 7, 4000));

    // Refused writes between accesses taken back to back
    burst_jobs.delete();
    burst_add(1'b1, REG_LEVEL_EDF, 32'h24);
    burst_add(1'b1, REG_ENQ_COUNT, 32'h24, 1);
    burst_add(1'b0, REG_LEVEL_EDF, 32'h0);
    burst_add(1'b1, REG_QUEUED, 32'hFFF, 1);
    burst_add(1'b1, REG_TIME, 32'h0, 1);
    burst_add(1'b1, REG_LEVEL_EDF, 32'h0);
    burst_add(1'b1, REG_ID, 32'h0, 1);
    burst_add(1'b0, REG_ID, 32'h0);
    burst_add(1'b0, REG_LEVEL_EDF, 32'h0);
    ahb_burst();
    if (burst_read_data.size() != 9 || burst_read_data[2] !== 32'h24 || burst_read_data[7] !== ID_VALUE
        || burst_read_data[8] !== 32'h0) begin
      fail("registers: back-to-back accesses with refused writes read back wrong values");
    end
    check_time("TIME after a refused write in a burst");
    check_counters("counters after refused writes in a burst");

    // LEVEL_EDF bits made the service tags follow the time counter, so the levels restart from a reset
    core_reset_pin(CORE_RESET_CYCLES);
    wait_core_ready();
    for (int f = 0; f < 4; f++) begin
      reg_expect(cfg_address(f * 37), 32'h0, "FLOW_CFG after the core reset");
      reg_expect(rate_address(f * 37), 32'h0, "FLOW_RATE after the core reset");
    end
    reg_expect(REG_LEVEL_EDF, 32'h0, "LEVEL_EDF after the core reset");
  endtask

  // Another slave holds hready low: an address phase offered then is not taken.
  task automatic test_bus_sharing();
    @(negedge fab_clk);
    other_slave_wait = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_LEVEL_EDF;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    repeat (3) @(negedge fab_clk);
    ahb_hwdata = 32'h77;
    ahb_htrans = 2'b01;
    @(negedge fab_clk);
    ahb_htrans = 2'b00;
    other_slave_wait = 1'b0;
    @(negedge fab_clk);
    ahb_idle();
    reg_expect(REG_LEVEL_EDF, 32'h0, "an address phase with hready low");
  endtask

  // Drops of a full ring and the counters
  task automatic test_drops();
    configure_flow(3, FORMULA_SFQ, 0, 100);
    configure_flow(4, FORMULA_SFQ, 0, 200);
    exact_begin();
    for (int i = 0; i < RING_SLOTS; i++) begin
      send(3, 100);
    end
    send(3, 100, 0, 1);
    send(3, 100, 0, 1);
    send(4, 100);
    send(3, 100, 0, 1);
    exact_end("drops");
    if (dropped_count != 3) begin
      fail($sformatf("drops: the model dropped %0d, expected 3", dropped_count));
    end
    check_counters("drops");
  endtask

  // Weight, level and rate changes between and during fills
  task automatic test_changes();
    longint gap;
    configure_flow(20, FORMULA_SFQ, 1, 100);
    configure_flow(21, FORMULA_SFQ, 1, 2000);
    exact_begin();
    for (int i = 0; i < 6; i++) begin
      send(20, 1000);
      send(21, 1000);
    end
    exact_end("weights before the change");
    configure_flow(20, FORMULA_SFQ, 1, 4000);
    configure_flow(21, FORMULA_SFQ, 1, 50);
    exact_begin();
    for (int i = 0; i < 6; i++) begin
      send(20, 1000);
      send(21, 1000);
    end
    exact_end("weights after the change");

    // a level change applies to descriptors that read the state after it
    configure_flow(22, FORMULA_SP, 2, 0);
    configure_flow(23, FORMULA_SP, 1, 0);
    exact_begin();
    send(22, 100);
    send(22, 100);
    wait_sent();
    cycles(10);
    configure_flow(22, FORMULA_SP, 0, 0);
    send(22, 100);
    send(22, 100);
    send(23, 100);
    send(23, 100);
    exact_end("level change");

    // a rate change applies from the next charge
    configure_flow(24, FORMULA_SFQ, 3, 100);
    configure_rate(24, 22'd4096);
    pace_check = 1;
    log_clear();
    for (int i = 0; i < 4; i++) begin
      send(24, 200);
    end
    wait_sent();
    request(4);
    drain("rate 1");
    check_shaped_times(24, 24, 4, 200, 40, "rate of one cycle per byte");
    cycles(250);
    configure_rate(24, 22'd2048);
    log_clear();
    for (int i = 0; i < 4; i++) begin
      send(24, 200);
    end
    wait_sent();
    request(4);
    drain("rate 0.5");
    cycles(150);
    check_shaped_times(24, 24, 4, 100, 40, "rate of half a cycle per byte");
    gap = output_edges[3] - output_edges[0];
    if (gap < 3 * 100 - 6) begin
      fail($sformatf("rate change: four descriptors at half a cycle per byte spread over %0d cycles", gap));
    end
    configure_rate(24, 22'd0);
    cycles(10);
    settle_clears();
    log_clear();
    for (int i = 0; i < 4; i++) begin
      send(24, 200);
    end
    wait_sent();
    cycles(40);
    request(4);
    drain("rate 0");
    if (!back_to_back(0, 4)) begin
      fail("rate change: a flow set to rate zero was still paced");
    end

    // weight and level changes in mid-traffic
    for (int f = 24; f < 32; f++) begin
      configure_flow(f, FORMULA_SFQ, f % 3, 100 * f);
    end
    set_lengths(24, 31, 64, 1518);
    use_flows(24, 31);
    enq_percent = 70;
    req_mode = REQ_RANDOM;
    req_percent = 70;
    for (int i = 0; i < 12; i++) begin
      configure_flow(24 + i % 8, 2'(i % 3), i % 4, 37 * i + 1);
      cycles(50);
    end
    read_only_writes("mid-traffic");
    drain("changes in mid-traffic");
    check_counters("changes");
  endtask

  // QUEUED
  localparam int QUEUED_FLOW  = 60;
  localparam int QUEUED_STEPS = 32;   // read starts, half a core cycle apart

  task automatic wait_transfers_in(input longint count);
    while (accepted_count < count) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_presented(input longint transferred);
    while (!present_active || transferred_count < transferred) begin
      @(posedge clk);
    end
  endtask

  // One descriptor in a drained block, held in the sorter or presented at a dequeue port that is not ready.
  // Each read starts half a core cycle later than the one before, from the transfer edge on, so the reads meet
  // many phases of the two clocks. Note that a read takes at least seven core cycles to reach the core, so none
  // of these is taken while the descriptor is still in the rank pipeline; the hand-over covers that.
  task automatic test_queued_single();
    longint count_before;
    for (int step = 0; step < QUEUED_STEPS; step++) begin
      count_before = accepted_count;
      ready_mode = READY_LOW;
      if (step % 2 == 1) begin
        request(1);
      end
      send(QUEUED_FLOW, 64);
      wait_transfers_in(count_before + 1);
      #(period_ns * 0.5 * step + 0.001);
      check_queued($sformatf("QUEUED, one descriptor, read %0d half cycles after its transfer", step));
      ready_mode = READY_HIGH;
      drain("QUEUED, one descriptor");
      check_queued("QUEUED, drained");
    end
  endtask

  // A hand-over step starts at the first core edge after a point of the fab_clk cycle, which takes three
  // places in turn. A read is driven only at a falling edge of fab_clk, so its start moves in steps of more than
  // two core cycles; the offer moves one core cycle every three steps instead, from 1 to 16 edges after the
  // step's start, and the reads are taken at every cycle from about ten before the transfer to eight after it.
  localparam int HANDOVER_STEPS = 48;

  function automatic int handover_gap(int step);
    return step / 3;
  endfunction

  task automatic handover_align(input int step);
    if (step % 3 == 0) begin
      @(negedge fab_clk);
    end else begin
      @(posedge fab_clk);
    end
    if (step % 3 == 2) begin
      #(fab_period_ns * 0.25);
    end
    @(posedge clk);
  endtask

  // The presented descriptor leaves at the edge at which the next one is transferred in, so the block holds
  // one all along while ENQ_COUNT - DEQ_COUNT is zero for five edges.
  task automatic test_queued_handover();
    longint count_before;
    ready_mode = READY_ENQUEUE;
    send(QUEUED_FLOW, 64);
    request(1);
    wait_presented(transferred_count);
    for (int step = 0; step < HANDOVER_STEPS; step++) begin
      count_before = transferred_count;
      request(1);
      handover_align(step);
      send(QUEUED_FLOW, 64, handover_gap(step));
      check_queued($sformatf("QUEUED, hand-over step %0d", step));
      wait_presented(count_before + 1);
    end
    ready_mode = READY_HIGH;
    drain("QUEUED, hand-over");
    check_queued("QUEUED, after the hand-over");
  endtask

  // As the hand-over, with a dropped descriptor in place of the new one and a descriptor that is not dropped
  // following it four edges later, at the edge that loads the dropped one into E4. The count stays at nine,
  // and a read taken in E4 must not count the dropped one. Drops are known only to the order model, so this
  // starts from a core reset with both flows' levels known.
  localparam int DROP_FLOW = 61;

  task automatic test_queued_drop();
    longint count_before;
    longint accepted_before;
    core_reset_pin(CORE_RESET_CYCLES);
    wait_core_ready();
    configure_flow(DROP_FLOW, FORMULA_SP, 7, 0);
    configure_flow(QUEUED_FLOW, FORMULA_SP, 0, 0);
    exact_begin();
    for (int i = 0; i < RING_SLOTS; i++) begin
      send(DROP_FLOW, 64);
    end
    send(QUEUED_FLOW, 64);
    wait_sent();
    cycles(SETTLE_CYCLES);
    ready_mode = READY_ENQUEUE;
    request(1);
    wait_presented(transferred_count);
    for (int step = 0; step < HANDOVER_STEPS; step++) begin
      count_before = transferred_count;
      accepted_before = accepted_count;
      handover_align(step);
      send(DROP_FLOW, 64, handover_gap(step), 1'b1);
      send(QUEUED_FLOW, 64, 3);
      check_queued($sformatf("QUEUED, drop step %0d", step));
      wait_transfers_in(accepted_before + 1);
      cycles(SETTLE_CYCLES);
      request(1);
      wait_presented(count_before + 1);
    end
    ready_mode = READY_HIGH;
    exact_end("QUEUED, drop");
    if (dropped_count != HANDOVER_STEPS) begin
      fail($sformatf("QUEUED, drop: the model dropped %0d, expected %0d", dropped_count, HANDOVER_STEPS));
    end
    check_counters("QUEUED, drop");
  endtask

  task automatic test_queued();
    longint count_before;
    configure_flow(QUEUED_FLOW, FORMULA_SP, 0, 0);
    check_queued("QUEUED, drained");
    test_queued_single();
    test_queued_handover();

    // A write is refused
    ready_mode = READY_LOW;
    count_before = accepted_count;
    send(QUEUED_FLOW, 64);
    wait_transfers_in(count_before + 1);
    cycles(10);
    reg_write(REG_QUEUED, 32'h0, 1);
    check_queued("QUEUED after a write of 0");
    reg_write(REG_QUEUED, 32'hFFFF_FFFF, 1);
    check_queued("QUEUED after a write of FFFFFFFF");
    ready_mode = READY_HIGH;
    drain("QUEUED after writes");

    // Every ring full, 1,024 descriptors
    for (int f = 0; f < FLOWS; f++) begin
      for (int i = 0; i < RING_SLOTS; i++) begin
        send(f, 64);
      end
    end
    wait_sent();
    cycles(20);
    check_queued("QUEUED, every ring full");
    request(4);
    ready_mode = READY_LOW;
    cycles(20);
    check_queued("QUEUED, every ring full and four descriptors taken");
    ready_mode = READY_HIGH;
    drain("QUEUED, every ring full");
    check_counters("QUEUED");
    test_queued_drop();
  endtask

  // SHAPED FLAGS CLEARED IN THE ELIGIBILITY SORTER
  // Flow 73 and two flows drawn with the seed each send one descriptor, charged at once, and after a filler flow
  // has been taken a second one, whose charge waits in the eligibility sorter. Their rates are cleared there,
  // 29 more flags fill the 32, and a 33rd must be refused until the heads have moved on. No request is made
  // until then, so the heads wait in the scheduling sorter and the flags must drop before anything is taken.
  // The filler keeps the insert register's and the first entry's flows away from the flows under test.
  localparam int          CLEARED_FLOW   = 73;
  localparam int          CLEARED_DRAWN  = 2;
  localparam int          CLEARED_LENGTH = 1000;
  localparam logic [21:0] CLEARED_RATE   = 22'd16384;   // 4 cycles per byte, so each head waits 4,000 cycles
  localparam int          CLEARED_WAIT   = 4000;

  task automatic expect_shaped_count(input int count, input string what);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[13:8] != count) begin
      fail($sformatf("%s: STATUS counts %0d shaped flags, expected %0d", what, status[13:8], count));
    end
  endtask

  task automatic test_cleared_flags();
    int tested [$];
    int others [$];
    int filler;
    int flow;
    int flags_counted;
    int remaining;
    longint earliest;
    longint count_before;
    logic [31:0] status;
    logic [31:0] unused;
    bit error;
    bit cut;
    core_reset_pin(CORE_RESET_CYCLES);
    wait_core_ready();
    ready_mode = READY_HIGH;

    // FLOWS
    tested.push_back(CLEARED_FLOW);
    while (tested.size() < 1 + CLEARED_DRAWN) begin
      flow = pick(0, FLOWS - 1);
      if (!(flow inside {tested})) begin
        tested.push_back(flow);
      end
    end
    for (int f = 0; f < FLOWS; f++) begin
      if (!(f inside {tested})) begin
        others.push_back(f);
      end
    end
    others.shuffle();
    filler = others.pop_front();
    note($sformatf("cleared flags: flows %0d, %0d and %0d, filler %0d", tested[0], tested[1], tested[2], filler));

    // HEADS INTO THE ELIGIBILITY SORTER
    foreach (tested[i]) begin
      configure_rate(tested[i], CLEARED_RATE);
    end
    count_before = transferred_count;
    foreach (tested[i]) begin
      send(tested[i], CLEARED_LENGTH);
    end
    request(tested.size());
    wait_sent();
    earliest = edge_ahead + CLEARED_WAIT;
    foreach (tested[i]) begin
      if (records[expected[tested[i]][0]].enq_edge + CLEARED_WAIT < earliest) begin
        earliest = records[expected[tested[i]][0]].enq_edge + CLEARED_WAIT;
      end
    end
    while (transferred_count < count_before + tested.size()) begin
      @(posedge clk);
    end
    send(filler, 64);
    request(1);
    while (transferred_count < count_before + tested.size() + 1) begin
      @(posedge clk);
    end
    foreach (tested[i]) begin
      send(tested[i], CLEARED_LENGTH);
    end
    wait_sent();
    cycles(SETTLE_CYCLES);

    // RATES CLEARED WHILE THE HEADS WAIT
    foreach (tested[i]) begin
      configure_rate(tested[i], 22'd0);
    end
    expect_shaped_count(tested.size(), "cleared flags, rates cleared while the heads wait");
    for (int i = 0; i < SHAPED_LIMIT - tested.size(); i++) begin
      configure_rate(others[i], 22'(pick(1, 4095)));
    end
    expect_shaped_count(SHAPED_LIMIT, "cleared flags, 32 set");
    ahb_access(1'b1, rate_address(others[SHAPED_LIMIT]), 32'd4096, 3'd2, unused, error, cut);
    if (!error) begin
      fail($sformatf("cleared flags: a write that would set a 33rd flag gave OKAY at edge %0d, before the heads could leave at %0d",
                     ahb_end_core_edge, earliest));
      flow_rate[others[SHAPED_LIMIT]] = 22'd4096;
      shaped_flag[others[SHAPED_LIMIT]] = 1;
    end
    if (ahb_end_core_edge >= earliest) begin
      fail("cleared flags: the heads were due to leave before the 33rd flag was tried");
    end
    remaining = SHAPED_LIMIT - tested.size() + (error ? 0 : 1);

    // HEADS MOVED ON
    flags_counted = SHAPED_LIMIT;
    while (flags_counted > remaining && edge_ahead < earliest + 2 * CLEARED_WAIT) begin
      cycles(100);
      reg_read(REG_STATUS, status);
      flags_counted = status[13:8];
      if (flags_counted < SHAPED_LIMIT && ahb_end_core_edge < earliest) begin
        fail($sformatf("cleared flags: %0d flags dropped by edge %0d, before the heads could leave at %0d",
                       SHAPED_LIMIT - flags_counted, ahb_end_core_edge, earliest));
      end
    end
    if (flags_counted != remaining) begin
      fail($sformatf("cleared flags: %0d flags set %0d edges after the heads could leave, expected %0d", flags_counted,
                     edge_ahead - earliest, remaining));
    end
    if (outstanding() != 0 || present_active) begin
      fail("cleared flags: a request was outstanding while the flags were checked");
    end
    foreach (tested[i]) begin
      shaped_flag[tested[i]] = 0;
      clear_pending[tested[i]] = 0;
    end
    configure_rate(others[SHAPED_LIMIT], 22'd4096);
    check_status_flags("cleared flags, a flag set after the heads left");

    clear_rates();
    drain("cleared flags");
    check_status_flags("cleared flags, end");
    check_counters("cleared flags");
  endtask

  // SHAPED FLAGS OF EVERY FLOW
  // Every flow, in batches of 32, gets a rate and two descriptors. The first is charged at once and taken, which
  // moves the flow's next eligible time ahead, and the second, sent after that take, waits a few hundred cycles
  // in the eligibility sorter. Once every second descriptor is due to have moved on, the rates are cleared one
  // at a time with no request made: each flow then waits in the scheduling sorter, in neither the head stage
  // nor the eligibility sorter, so its flag must be gone from the count by the next STATUS read. The heads are
  // taken only after that, so that a flag kept by a stale location shows before the take.
  localparam int          SWEEP_LENGTH = 128;
  localparam logic [21:0] SWEEP_RATE   = 22'd16384;   // 4 cycles per byte
  localparam int          SWEEP_CHARGE = SWEEP_LENGTH * int'(SWEEP_RATE) / 4096;
  localparam int          SWEEP_LEAD   = 100;         // from the second enqueue to its charge, with margin
  localparam int          SWEEP_MARGIN = 64;          // a full eligibility sorter releasing its entries
  localparam int          SWEEP_LIMIT  = 4000;

  task automatic sweep_batch(input int batch [$], output bit held);
    int first_id [$];
    int second_id [$];
    int counted;
    longint count_before;
    longint leave_edge;
    logic [31:0] status;
    string span;
    held = 0;
    span = $sformatf("flows %0d to %0d", batch[0], batch[$]);

    // FLAGS SET
    foreach (batch[i]) begin
      configure_rate(batch[i], SWEEP_RATE);
    end
    expect_shaped_count(batch.size(), $sformatf("shaped flag sweep, %s set", span));

    // FIRST DESCRIPTORS CHARGED AND TAKEN
    count_before = transferred_count;
    foreach (batch[i]) begin
      send(batch[i], SWEEP_LENGTH);
    end
    wait_sent();
    foreach (batch[i]) begin
      first_id.push_back(expected[batch[i]][$]);
    end
    request(batch.size());
    leave_edge = edge_ahead + SWEEP_LIMIT;
    while (transferred_count < count_before + batch.size() && edge_ahead < leave_edge) begin
      @(posedge clk);
    end
    if (transferred_count < count_before + batch.size()) begin
      fail($sformatf("shaped flag sweep: %0d first descriptors of %s not taken after %0d cycles",
                     count_before + batch.size() - transferred_count, span, SWEEP_LIMIT));
      drain("shaped flag sweep");
      held = 1;
      return;
    end

    // SECOND DESCRIPTORS INTO THE ELIGIBILITY SORTER
    foreach (batch[i]) begin
      send(batch[i], SWEEP_LENGTH);
    end
    wait_sent();
    leave_edge = 0;
    foreach (batch[i]) begin
      second_id.push_back(expected[batch[i]][$]);
      if (records[second_id[i]].enq_edge + SWEEP_LEAD > records[first_id[i]].enq_edge + SWEEP_CHARGE) begin
        fail($sformatf("shaped flag sweep: flow %0d sent its second descriptor at edge %0d, too late to wait for edge %0d",
                       batch[i], records[second_id[i]].enq_edge, records[first_id[i]].enq_edge + SWEEP_CHARGE));
      end

      // The first charge came before the take, so the second head is due by this edge
      if (records[first_id[i]].seen_edge + SWEEP_CHARGE > leave_edge) begin
        leave_edge = records[first_id[i]].seen_edge + SWEEP_CHARGE;
      end
    end
    while (edge_ahead < leave_edge + SWEEP_MARGIN) begin
      @(posedge clk);
    end

    // RATES CLEARED IN THE SCHEDULING SORTER
    counted = batch.size();
    foreach (batch[i]) begin
      configure_rate(batch[i], 22'd0);
      shaped_flag[batch[i]] = 0;
      clear_pending[batch[i]] = 0;
      reg_read(REG_STATUS, status);
      if (status[13:8] != counted - 1) begin
        fail($sformatf("shaped flag sweep: rate of flow %0d cleared in the scheduling sorter, STATUS counts %0d shaped flags, expected %0d",
                       batch[i], status[13:8], counted - 1));
        held = 1;
      end
      counted = status[13:8];
    end
    if (outstanding() != 0 || transferred_count != count_before + batch.size()) begin
      fail($sformatf("shaped flag sweep: a head of %s was requested before the flags were read", span));
    end

    // HEADS TAKEN
    drain("shaped flag sweep");
  endtask

  // A flag that stays set would make the next batch's 32nd write an ERROR, so the sweep stops at the first one
  task automatic test_flag_sweep();
    int batch [$];
    bit held;
    core_reset_pin(CORE_RESET_CYCLES);
    wait_core_ready();
    ready_mode = READY_HIGH;
    for (int first = 0; first < FLOWS && !held; first += SHAPED_LIMIT) begin
      batch.delete();
      for (int f = first; f < first + SHAPED_LIMIT && f < FLOWS; f++) begin
        batch.push_back(f);
      end
      sweep_batch(batch, held);
    end
    check_status_flags("shaped flag sweep, end");
    check_counters("shaped flag sweep");
  endtask

  task automatic test_registers();
    test_register_map();
    test_bus_sharing();
    test_drops();
    test_changes();
    test_queued();
    test_cleared_flags();
    test_flag_sweep();
  endtask

  // RANDOM
  task automatic test_random(input int seed);
    int phases;
    int action;
    int duration;
    int flow;
    logic [21:0] rate;
    void'($urandom(seed));
    handle_base = $urandom;
    for (int f = 0; f < 48; f++) begin
      configure_flow(f, 2'(pick(0, 2)), pick(0, 7), pick(0, 4095) % (f % 3 == 2 ? 2048 : 4096));
    end
    for (int i = 0; i < 5; i++) begin
      configure_rate(pick(0, 39), 22'(pick(200, 1500)));
    end
    configure_level_edf(8'($urandom));
    set_lengths(0, 47, 64, 1518);
    set_lengths(40, 47, 1, 16383);
    use_flows(0, 47);
    pace_check = 1;
    phases = 36;
    for (int phase = 0; phase < phases; phase++) begin
      enq_percent = pick(20, 100);
      choose_mode = pick(0, 1) == 0 ? CHOOSE_UNIFORM : CHOOSE_MOST_CREDITS;
      req_mode = chance(50) ? REQ_EVERY : REQ_RANDOM;
      req_percent = pick(20, 100);
      ready_mode = chance(50) ? READY_HIGH : (chance(50) ? READY_RANDOM : READY_TOGGLE);
      ready_percent = pick(30, 100);
      priority_check = ready_mode == READY_HIGH;
      duration = pick(200, 800);
      if (debug_level > 0) begin
        note($sformatf("random phase %0d: enqueue %0d%%, requests %0d (%0d%%), ready %0d (%0d%%) for %0d cycles",
                       phase, enq_percent, req_mode, req_percent, ready_mode, ready_percent, duration));
      end
      cycles_writing_read_only(duration, $sformatf("random phase %0d", phase));
      action = pick(0, 9);
      if (debug_level > 0) begin
        note($sformatf("random phase %0d: action %0d", phase, action));
      end
      case (action)
        0, 1: begin
          flow = pick(0, 47);
          configure_flow(flow, 2'(pick(0, 2)), pick(0, 7), pick(0, 2047));
        end
        2: begin
          flow = pick(0, 39);
          rate = chance(50) ? 22'd0 : 22'(pick(200, 1500));
          configure_rate(flow, rate, rate != 0 && !shaped_flag[flow] && shaped_flags_set() >= SHAPED_LIMIT);
        end
        3: begin
          configure_level_edf(8'($urandom));
        end
        4: begin
          drain($sformatf("random phase %0d", phase));
          check_counters($sformatf("random phase %0d", phase));
        end
        5: begin
          if (chance(50)) begin
            fork
              core_reset_pin(CORE_RESET_CYCLES + pick(0, 20));
              begin
                @(negedge rst_n);
                #(0.1);
                enq_percent = 0;
                req_mode = REQ_OFF;
              end
            join
            refused_write_after_core_reset($sformatf("random phase %0d", phase));
            for (int f = 0; f < 48; f++) begin
              configure_flow(f, 2'(pick(0, 2)), pick(0, 7), pick(0, 2047));
            end
          end else begin
            fab_reset_pin(FAB_RESET_CYCLES + pick(0, 10));
            refused_write_after_fab_reset($sformatf("random phase %0d", phase));
          end
        end
        default: begin
        end
      endcase
    end
    ready_mode = READY_HIGH;
    drain("random end");
    check_counters("random end");
    report_refused_writes("random");
  endtask

  // FOUR-STATE CHECK
  // Used on its own in the four-state simulator: every reset is followed by a short check that no control
  // output is unknown, which the output monitors do at every edge.
  task automatic test_xcheck();
    light_traffic(0, 7);
    cycles(200);
    drain("four-state");
    fab_reset_pin(FAB_RESET_CYCLES);
    cycles(50);
    core_reset_pin(CORE_RESET_CYCLES);
    wait_core_ready();
    light_traffic(0, 7);
    cycles(100);
    drain("four-state after the core reset");
    reset_both();
    check_counters("four-state");
  endtask

  // RUN
  int     watchdog_cycles;
  int     seed;
  event   test_start;
  event   test_finished;

  // Each test runs in a process of its own, which keeps every generated routine small.
  initial begin @(test_start); if (test_name == "workload")   begin test_workload();    -> test_finished; end end
  initial begin @(test_start); if (test_name == "idle")       begin test_idle();        -> test_finished; end end
  initial begin @(test_start); if (test_name == "line_one")   begin test_line_one();    -> test_finished; end end
  initial begin @(test_start); if (test_name == "line_multi") begin test_line_multi();  -> test_finished; end end
  initial begin @(test_start); if (test_name == "order")      begin test_order();       -> test_finished; end end
  initial begin @(test_start); if (test_name == "review")     begin test_review();      -> test_finished; end end
  initial begin @(test_start); if (test_name == "review2")    begin test_review2();     -> test_finished; end end
  initial begin @(test_start); if (test_name == "resets")     begin test_resets();      -> test_finished; end end
  initial begin @(test_start); if (test_name == "registers")  begin test_registers();   -> test_finished; end end
  initial begin @(test_start); if (test_name == "random")     begin test_random(seed);  -> test_finished; end end
  initial begin @(test_start); if (test_name == "xcheck")     begin test_xcheck();      -> test_finished; end end

  initial begin
    errors = 0;
    debug_level = 0;
    void'($value$plusargs("debug=%d", debug_level));
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // bench state, set explicitly because a run may start with random values everywhere
    model_state = new();
    model_order = new(model_state);
    queued_model = new();
    queued_reads = 0;
    refused_after_core_reset = 0;
    refused_after_fab_reset = 0;
    raise_seen = '0;
    raise_seen_fall = -1;
    handle_base = 32'h1000_0000;
    edge_ahead = 0;
    fab_edge_ahead = 0;
    core_fall_edge = 0;
    core_rise_edge = 1_000_000;
    fab_fall_edge = 0;
    fab_rise_edge = 1_000_000;
    core_judged = 0;
    fab_judged = 0;
    offer_through_reset = 0;
    ports_held = 0;
    junk_mode = 0;
    idle_stretch = 0;
    probe_requests = 0;
    probe_flow = 9;
    discarded_in_reset = 0;
    fab_low_edges = 0;
    enq_valid = 1'b0;
    enq_desc = '0;
    enq_flow = '0;
    deq_req = 1'b0;
    deq_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    other_slave_wait = 1'b0;
    ahb_hwdata = '0;
    ahb_unowned = 0;
    ahb_idle();
    enq_percent = 0;
    choose_mode = CHOOSE_UNIFORM;
    rotate_index = 0;
    req_mode = REQ_OFF;
    req_percent = 0;
    req_cap = 48;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    exact_mode = 0;
    exact_compared = 0;
    priority_compared = 0;
    pace_compared = 0;
    total_outputs = 0;
    priority_check = 0;
    pace_check = 0;
    pace_tolerance = 3;
    window_open = 0;
    worst_latency = 0;
    latency_samples = 0;
    last_ready_low = 0;
    fifo_known_empty = 0;
    last_output_edge = 0;
    for (int l = 0; l < LEVELS; l++) begin
      level_share[l] = 0;
    end
    for (int f = 0; f < FLOWS; f++) begin
      length_min[f] = 64;
      length_max[f] = 1518;
    end
    forget_core_state();

    case (test_name)
      "workload":   watchdog_cycles = 60000;
      "idle":       watchdog_cycles = 40000;
      "review":     watchdog_cycles = 200000;
      "registers":  watchdog_cycles = 120000;
      "resets":     watchdog_cycles = 200000;
      default:      watchdog_cycles = 100000;
    endcase
    fork
      begin
        repeat (watchdog_cycles) @(posedge clk);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        $error("watchdog");
        $finish;
      end
    join_none

    power_on(test_name == "resets");
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));
    if (test_name inside {"workload", "idle", "line_one", "line_multi", "order", "review", "review2", "resets",
                          "registers", "random", "xcheck"}) begin
      -> test_start;
      @(test_finished);
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    cycles(20);
    note($sformatf("checked %0d descriptors, %0d against the order model, %0d level comparisons, %0d paced, %0d latencies (worst %0d), %0d enqueue bubbles for %0d rank-state accesses",
                   total_outputs, exact_compared, priority_compared, pace_compared, latency_samples, worst_latency,
                   enq_ready_low, rank_state_accesses));
    note($sformatf("QUEUED read %0d times", queued_reads));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("bench failed");
    end
    $finish;
  end

endmodule
