// Scheduling sorter with its insert register, take decision, service tags and virtual times.
module pifo_sorter
  import pifo_pkg::*;
#(
  parameter int N_FLOWS = 128
) (
  input  logic                   clk,
  input  logic                   gclk,
  input  logic                   reset,
  input  logic [TIME_BITS-1:0]   now,
  input  logic [LEVELS-1:0]      level_edf,

  // TAKE
  input  logic                   pop_allowed,
  output logic                   pop_valid,
  output logic                   pop_from_insert,
  output logic [FLOW_BITS-1:0]   pop_flow,
  output logic [FLOW_BITS-1:0]   first_flow,
  output logic [FLOW_BITS-1:0]   insert_flow,
  input  logic                   next_valid,
  input  logic [RANK_BITS-1:0]   next_rank,

  // INSERT SOURCES
  input  logic                   move_valid,
  input  logic [FLOW_BITS-1:0]   move_flow,
  input  logic [LEVEL_BITS-1:0]  move_level,
  output logic                   move_accept,
  input  logic                   head_valid,
  input  logic [FLOW_BITS-1:0]   head_flow,
  input  logic [RANK_BITS-1:0]   head_rank,
  input  logic                   head_shaped,
  output logic                   head_accept,
  input  logic                   direct_valid,
  input  logic [FLOW_BITS-1:0]   direct_flow,
  input  logic [RANK_BITS-1:0]   direct_rank,
  output logic                   direct_accept,

  // LEVEL STATE
  output logic [VTIME_BITS-1:0]  level_vtime [LEVELS],
  output logic [TAG_BITS-1:0]    level_stag [LEVELS],
  output logic                   event_raise,

  output logic                   busy
);

  localparam int LEVEL_COUNT_BITS = $clog2(N_FLOWS + 1);

  typedef struct packed {
    logic                 valid;
    logic [RANK_BITS-1:0] rank;
    logic [FLOW_BITS-1:0] flow;
  } entry_t;

  localparam int ENTRY_BITS = $bits(entry_t);

  entry_t entries [N_FLOWS];
  entry_t insert;

  // TAKE DECISION
  logic insert_first;
  logic take_first;
  logic reinsert;

  assign insert_first = insert.valid & (~entries[0].valid | rank_before(insert.rank, entries[0].rank));
  assign pop_valid = pop_allowed & (insert.valid | entries[0].valid);
  assign pop_from_insert = insert_first;
  assign pop_flow = insert_first ? insert.flow : entries[0].flow;
  assign first_flow = entries[0].flow;
  assign insert_flow = insert.flow;
  assign take_first = pop_valid & ~insert_first;
  assign reinsert = pop_valid & next_valid;

  // INSERT PLACE
  // Entries that are not after the insert register stay ahead of it, so equal ranks keep their arrival order.
  logic [N_FLOWS:0]   not_after;
  logic [N_FLOWS-1:0] ahead_stays;
  logic [N_FLOWS-1:0] from_below;
  logic [N_FLOWS-1:0] from_above;
  logic [N_FLOWS-1:0] load_insert;

  always_comb begin
    for (int i = 0; i < N_FLOWS; i++) begin
      not_after[i] = entries[i].valid & ~rank_before(insert.rank, entries[i].rank);
    end
    not_after[N_FLOWS] = 1'b0;
  end

  assign ahead_stays = {not_after[N_FLOWS-2:0], 1'b1};

  // SHIFT SELECTS
  // A take from entry 0 moves every entry down, so the insert place is one lower. Without a take the entries
  // behind the place move up.
  always_comb begin
    for (int i = 0; i < N_FLOWS; i++) begin
      from_below[i] = take_first & (~insert.valid | not_after[i+1]);
      from_above[i] = insert.valid & ~pop_valid & ~ahead_stays[i];
      if (take_first) begin
        load_insert[i] = insert.valid & not_after[i] & ~not_after[i+1];
      end else begin
        load_insert[i] = insert.valid & ~pop_valid & ~not_after[i] & ahead_stays[i];
      end
    end
  end

  // ENTRIES
  // Only the valid bits are reset, because the rank and flow of an empty entry are never read.
  for (genvar i = 0; i < N_FLOWS; i++) begin : g_entry
    entry_t below;
    entry_t above;
    entry_t entry_next;

    if (i == N_FLOWS - 1) begin : g_last
      assign below = '0;
    end else begin : g_inner
      assign below = entries[i+1];
    end

    if (i == 0) begin : g_first
      assign above = '0;
    end else begin : g_rest
      assign above = entries[i-1];
    end

    assign entry_next = entry_t'(({ENTRY_BITS{from_below[i]}} & below)
                                 | ({ENTRY_BITS{from_above[i]}} & above)
                                 | ({ENTRY_BITS{load_insert[i]}} & insert));

    always_ff @(posedge gclk) begin
      if (reset) begin
        entries[i].valid <= 1'b0;
      end else if (from_below[i] | from_above[i] | load_insert[i]) begin
        entries[i] <= entry_next;
      end
    end
  end

  // TAKEN RANK
  logic                 taken_valid;
  logic [RANK_BITS-1:0] taken_rank;

  always_ff @(posedge gclk) begin
    if (reset) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= pop_valid;
    end
    if (pop_valid) begin
      taken_rank <= insert_first ? insert.rank : entries[0].rank;
    end
  end

  logic [LEVEL_BITS-1:0] recorded_level;
  logic [TAG_BITS-1:0]   recorded_tag;

  assign recorded_level = taken_rank[RANK_BITS-1 -: LEVEL_BITS];
  assign recorded_tag = taken_rank[TAG_BITS-1:0];

  // INSERT CANDIDATES
  // Every candidate's tag is held within 2,047 units after its level's service tag: a tag behind it is raised to
  // it, and one further ahead is lowered to its far end. With half the compare window as margin, the service tag's
  // one-take lag cannot put two tags of a level 4,096 apart, where the wrap-around order would stop being an order
  // and the sorter's insert place would no longer be unique. A shaped flow takes the service tag outright.
  logic [TAG_BITS-1:0]   service_tag [LEVELS];
  logic [TAG_BITS-1:0]   service_end [LEVELS];

  always_comb begin
    for (int l = 0; l < LEVELS; l++) begin
      if (taken_valid & (recorded_level == LEVEL_BITS'(l)) & ~tag_before(recorded_tag, level_stag[l])) begin
        service_tag[l] = recorded_tag;
      end else begin
        service_tag[l] = level_stag[l];
      end
      service_end[l] = service_tag[l] + TAG_BITS'(TAG_SPAN - 1);
    end
  end

  function automatic logic [TAG_BITS-1:0] held_tag(input logic [TAG_BITS-1:0] tag,
                                                   input logic [TAG_BITS-1:0] start,
                                                   input logic [TAG_BITS-1:0] finish);
    logic [TAG_BITS-1:0] distance;
    distance = tag - start;
    if (distance[TAG_BITS-1]) begin
      return start;
    end
    if (distance[TAG_BITS-2]) begin
      return finish;
    end
    return tag;
  endfunction

  function automatic logic tag_moved(input logic [TAG_BITS-1:0] tag, input logic [TAG_BITS-1:0] start);
    logic [TAG_BITS-1:0] distance;
    distance = tag - start;
    return distance[TAG_BITS-1] | distance[TAG_BITS-2];
  endfunction

  logic [LEVEL_BITS-1:0] reinsert_level;
  logic                  reinsert_raise;
  logic [RANK_BITS-1:0]  reinsert_rank;
  logic [LEVEL_BITS-1:0] head_level;
  logic                  head_raise;
  logic [RANK_BITS-1:0]  head_new_rank;
  logic [LEVEL_BITS-1:0] direct_level;
  logic                  direct_raise;
  logic [RANK_BITS-1:0]  direct_new_rank;

  assign reinsert_level = next_rank[RANK_BITS-1 -: LEVEL_BITS];
  assign reinsert_raise = tag_moved(next_rank[TAG_BITS-1:0], service_tag[reinsert_level]);
  assign reinsert_rank = {reinsert_level, held_tag(next_rank[TAG_BITS-1:0], service_tag[reinsert_level],
                                                   service_end[reinsert_level])};

  assign head_level = head_rank[RANK_BITS-1 -: LEVEL_BITS];
  assign head_raise = ~head_shaped & tag_moved(head_rank[TAG_BITS-1:0], service_tag[head_level]);
  assign head_new_rank = {head_level, head_shaped ? service_tag[head_level]
                                                  : held_tag(head_rank[TAG_BITS-1:0], service_tag[head_level],
                                                             service_end[head_level])};

  assign direct_level = direct_rank[RANK_BITS-1 -: LEVEL_BITS];
  assign direct_raise = tag_moved(direct_rank[TAG_BITS-1:0], service_tag[direct_level]);
  assign direct_new_rank = {direct_level, held_tag(direct_rank[TAG_BITS-1:0], service_tag[direct_level],
                                                   service_end[direct_level])};

  assign move_accept = move_valid & ~reinsert;
  assign head_accept = head_valid & ~reinsert & ~move_valid;
  assign direct_accept = direct_valid & ~reinsert & ~move_valid & ~head_valid;

  entry_t insert_next;
  logic   raise_next;

  always_comb begin
    if (reinsert) begin
      insert_next = '{valid: 1'b1, rank: reinsert_rank, flow: pop_flow};
      raise_next = reinsert_raise;
    end else if (move_valid) begin
      insert_next = '{valid: 1'b1, rank: {move_level, service_tag[move_level]}, flow: move_flow};
      raise_next = 1'b0;
    end else if (head_valid) begin
      insert_next = '{valid: 1'b1, rank: head_new_rank, flow: head_flow};
      raise_next = head_raise;
    end else begin
      insert_next = '{valid: direct_valid, rank: direct_new_rank, flow: direct_flow};
      raise_next = direct_valid & direct_raise;
    end
  end

  // INSERT REGISTER
  // The raise event is registered to keep the take loop off the counter, so it is counted one cycle late.
  always_ff @(posedge gclk) begin
    if (reset) begin
      insert.valid <= 1'b0;
      event_raise <= 1'b0;
    end else begin
      insert <= insert_next;
      event_raise <= raise_next;
    end
  end

  // LEVEL OCCUPANCY
  logic [LEVEL_BITS-1:0]       entering_level;
  logic [LEVELS-1:0]           level_entering;
  logic [LEVEL_BITS-1:0]       taken_level;
  logic [LEVEL_COUNT_BITS-1:0] level_count [LEVELS];

  assign entering_level = insert_next.rank[RANK_BITS-1 -: LEVEL_BITS];
  assign taken_level = insert_first ? insert.rank[RANK_BITS-1 -: LEVEL_BITS]
                                    : entries[0].rank[RANK_BITS-1 -: LEVEL_BITS];

  always_comb begin
    for (int l = 0; l < LEVELS; l++) begin
      level_entering[l] = insert_next.valid & (entering_level == LEVEL_BITS'(l));
    end
  end

  always_ff @(posedge gclk) begin
    for (int l = 0; l < LEVELS; l++) begin
      if (reset) begin
        level_count[l] <= '0;
      end else begin
        level_count[l] <= level_count[l] + LEVEL_COUNT_BITS'(level_entering[l])
                          - LEVEL_COUNT_BITS'(pop_valid & (taken_level == LEVEL_BITS'(l)));
      end
    end
  end

  // SERVICE TAGS AND VIRTUAL TIMES
  logic [TAG_BITS-1:0]   advance;
  logic [VTIME_BITS-1:0] advanced_vtime;

  assign advance = recorded_tag - level_vtime[recorded_level][TAG_BITS-1:0];
  assign advanced_vtime = level_vtime[recorded_level] + VTIME_BITS'(advance);

  always_ff @(posedge clk) begin
    for (int l = 0; l < LEVELS; l++) begin
      if (reset) begin
        level_stag[l] <= '0;
        level_vtime[l] <= '0;
      end else if (taken_valid & (recorded_level == LEVEL_BITS'(l))) begin
        // The service tag only moves forward while the level holds descriptors
        if (~tag_before(recorded_tag, level_stag[l])) begin
          level_stag[l] <= recorded_tag;
        end
        if (~advance[TAG_BITS-1]) begin
          level_vtime[l] <= advanced_vtime;
        end
      end else if (level_edf[l] & (level_count[l] == '0) & ~level_entering[l]) begin
        // An empty level follows now / 16, but not at an edge at which a candidate of it enters the insert
        // register, since that candidate was held against the service tag as it stands before the edge
        level_stag[l] <= now[EDF_SHIFT +: TAG_BITS];
      end
    end
  end

  assign busy = entries[0].valid | insert.valid;

  // CHECKS
  // The checks wait for the first reset, because a random start leaves the checked state random until then.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge gclk) begin
    if (!reset && reset_seen) begin
      assert (!(insert.valid && !pop_valid && entries[N_FLOWS-1].valid))
        else $error("pifo_sorter: insert into a full sorter");
    end
  end

endmodule
