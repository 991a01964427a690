package pifo_model;

  // SIZES
  localparam int FLOWS          = 128;
  localparam int LEVELS         = 8;
  localparam int RING_SLOTS     = 8;
  localparam int SHAPED_LIMIT   = 32;
  localparam int REQUEST_LIMIT  = 63;
  localparam int EDF_SHIFT      = 4;
  localparam int FINISH_FRACTION = 15;

  localparam logic [1:0] FORMULA_SFQ = 2'd0;
  localparam logic [1:0] FORMULA_SP  = 2'd1;
  localparam logic [1:0] FORMULA_EDF = 2'd2;

  typedef logic [15:0] rank_t;
  typedef logic [12:0] tag_t;
  typedef logic [46:0] finish_t;  // 32.15 fixed point
  typedef logic [37:0] elig_t;    // 26.12 fixed point

  // ORDER
  function automatic bit tag_before(tag_t a, tag_t b);
    tag_t difference;
    difference = a - b;
    return difference[12];
  endfunction

  function automatic bit rank_before(rank_t a, rank_t b);
    if (a[15:13] != b[15:13]) begin
      return a[15:13] < b[15:13];
    end
    return tag_before(a[12:0], b[12:0]);
  endfunction

  function automatic bit time_before(logic [25:0] a, logic [25:0] b);
    logic [25:0] difference;
    difference = a - b;
    return difference[25];
  endfunction

  function automatic rank_t make_rank(int level, tag_t tag);
    return {level[2:0], tag};
  endfunction

  // RANK FORMULAS
  function automatic finish_t fair_start(logic [31:0] virtual_time, finish_t last_finish);
    finish_t virtual_fixed;
    finish_t ahead;
    virtual_fixed = {virtual_time, 15'b0};
    ahead = virtual_fixed - last_finish;
    if (ahead != 0 && !ahead[46]) begin
      return virtual_fixed;
    end
    return last_finish;
  endfunction

  function automatic finish_t fair_increment(int length, int factor);
    longint product;
    product = longint'(length) * longint'(factor);
    return finish_t'(product >> 3);
  endfunction

  function automatic tag_t fair_tag(finish_t start);
    return start[27:15];
  endfunction

  function automatic tag_t deadline_tag(logic [25:0] now, int deadline);
    tag_t scaled;
    scaled = tag_t'(now >> EDF_SHIFT);
    return scaled + tag_t'(deadline);
  endfunction

  // DROP RULE
  function automatic bit drop_on_enqueue(int flow, int held);
    return flow >= FLOWS || held >= RING_SLOTS;
  endfunction

  // SHAPER CHARGE
  function automatic void shaper_charge(input logic [25:0] now, input elig_t next_eligible, input int length,
                                        input logic [21:0] rate, output elig_t start, output elig_t next,
                                        output bit eligible);
    longint charge;
    if (rate == 0) begin
      start = {now, 12'b0};
      next = next_eligible;
      eligible = 1'b1;
      return;
    end
    if (time_before(now, next_eligible[37:12])) begin
      start = next_eligible;
      eligible = 1'b0;
    end else begin
      start = {now, 12'b0};
      eligible = 1'b1;
    end
    charge = longint'(length) * longint'(rate);
    next = start + elig_t'(charge);
  endfunction

  // FLOW_CFG WORD
  function automatic logic [31:0] config_word(logic [1:0] formula, int level, int factor);
    logic [31:0] word;
    word = '0;
    word[1:0] = formula;
    word[6:4] = level[2:0];
    word[27:16] = factor[11:0];
    return word;
  endfunction

  // RANK STATE OF FLOWS AND LEVELS
  class rank_state;
    logic [1:0]  formula     [FLOWS];
    logic [2:0]  level       [FLOWS];
    logic [11:0] factor      [FLOWS];
    finish_t     last_finish [FLOWS];
    logic [31:0] virtual_time [LEVELS];
    tag_t        service     [LEVELS];
    logic [7:0]  level_edf;
    int          raises;

    function new();
      clear();
    endfunction

    function void clear();
      for (int f = 0; f < FLOWS; f++) begin
        formula[f] = FORMULA_SFQ;
        level[f] = 0;
        factor[f] = 0;
        last_finish[f] = 0;
      end
      for (int l = 0; l < LEVELS; l++) begin
        virtual_time[l] = 0;
        service[l] = 0;
      end
      level_edf = 0;
      raises = 0;
    endfunction

    // A configuration write keeps the last finish, as the masked macro write does.
    function void configure(int flow, logic [31:0] word);
      formula[flow] = word[1:0];
      level[flow] = word[6:4];
      factor[flow] = word[27:16];
    endfunction

    function rank_t enqueue(int flow, int length, logic [25:0] now);
      finish_t start;
      int lvl;
      lvl = level[flow];
      case (formula[flow])
        FORMULA_SFQ: begin
          start = fair_start(virtual_time[lvl], last_finish[flow]);
          last_finish[flow] = start + fair_increment(length, factor[flow]);
          return make_rank(lvl, fair_tag(start));
        end
        FORMULA_EDF: begin
          return make_rank(lvl, deadline_tag(now, factor[flow][10:0]));
        end
        default: begin
          return make_rank(lvl, service[lvl]);
        end
      endcase
    endfunction

    // Raise on entry to the sorter
    function rank_t enter(rank_t rank);
      int lvl;
      tag_t distance;
      lvl = rank[15:13];
      distance = rank[12:0] - service[lvl];
      if (distance[12]) begin
        raises++;
        return make_rank(lvl, service[lvl]);
      end
      if (distance[11]) begin
        raises++;
        return make_rank(lvl, tag_t'(service[lvl] + 2047));
      end
      return rank;
    endfunction

    function void take(rank_t rank, bit fair);
      int lvl;
      tag_t distance;
      lvl = rank[15:13];
      if (!tag_before(rank[12:0], service[lvl])) begin
        service[lvl] = rank[12:0];
      end
      // Every take at the level moves its virtual time, whatever the formula of the flow
      distance = rank[12:0] - virtual_time[lvl][12:0];
      if (!distance[12]) begin
        virtual_time[lvl] = virtual_time[lvl] + distance;
      end
    endfunction

    function void follow_time(int lvl, logic [25:0] now);
      if (level_edf[lvl]) begin
        service[lvl] = tag_t'(now >> EDF_SHIFT);
      end
    endfunction
  endclass

  // FLOW-HEAD PIFO
  // One entry per backlogged flow holds the rank of its head descriptor. The lowest rank leaves first and
  // equal ranks leave in the order in which they entered, so a taken flow's next descriptor queues behind
  // equal ranks that were already waiting.
  typedef struct {
    rank_t rank;
    int    id;
    bit    fair;
  } queued_t;

  typedef struct {
    rank_t  rank;
    int     flow;
    longint order;
  } entry_t;

  class head_pifo;
    rank_state state;
    queued_t   ring [FLOWS][$];
    entry_t    sorter [$];
    longint    arrivals;

    function new(rank_state state);
      this.state = state;
      clear();
    endfunction

    function void clear();
      for (int f = 0; f < FLOWS; f++) begin
        ring[f].delete();
      end
      sorter.delete();
      arrivals = 0;
    endfunction

    function int held(int flow);
      return ring[flow].size();
    endfunction

    function int size();
      int total;
      total = 0;
      for (int f = 0; f < FLOWS; f++) begin
        total += ring[f].size();
      end
      return total;
    endfunction

    function bit level_empty(int lvl);
      foreach (sorter[i]) begin
        if (sorter[i].rank[15:13] == lvl) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function void push(int flow, rank_t rank, int id, bit fair);
      queued_t item;
      item.rank = rank;
      item.id = id;
      item.fair = fair;
      ring[flow].push_back(item);
      if (ring[flow].size() == 1) begin
        enter(flow);
      end
    endfunction

    function void enter(int flow);
      entry_t entry;
      entry.rank = state.enter(ring[flow][0].rank);
      entry.flow = flow;
      entry.order = arrivals++;
      ring[flow][0].rank = entry.rank;
      sorter.push_back(entry);
    endfunction

    function int first();
      int best;
      best = -1;
      foreach (sorter[i]) begin
        if (best < 0) begin
          best = i;
        end else if (rank_before(sorter[i].rank, sorter[best].rank)) begin
          best = i;
        end else if (sorter[i].rank == sorter[best].rank && sorter[i].order < sorter[best].order) begin
          best = i;
        end
      end
      return best;
    endfunction

    // Returns the flow taken, or -1 when nothing is queued.
    function int pop(output int id, output rank_t rank);
      int index;
      int flow;
      queued_t item;
      index = first();
      if (index < 0) begin
        id = -1;
        rank = 0;
        return -1;
      end
      flow = sorter[index].flow;
      sorter.delete(index);
      item = ring[flow].pop_front();
      id = item.id;
      rank = item.rank;
      if (ring[flow].size() != 0) begin
        enter(flow);
      end
      state.take(item.rank, item.fair);
      return flow;
    endfunction
  endclass

  // DESCRIPTORS HELD
  // The number that QUEUED reports in the core cycle after each edge. A descriptor counts from the edge of its
  // transfer at the enqueue port to the edge of its transfer at the dequeue port, or to the edge that loads E4
  // when it is dropped. Each edge keeps a lowest and highest value, which stay open while the bench cannot
  // follow the ports.
  localparam int QUEUED_BITS    = 12;
  localparam int QUEUED_HISTORY = 8192;
  localparam int DROP_EDGES     = 4;    // transfer to the edge that loads E4

  class held_count;
    int     held;
    bit     known;
    longint drop_edges [$];
    longint first_edge;
    longint last_edge;
    int     lowest [QUEUED_HISTORY];
    int     highest [QUEUED_HISTORY];

    function new();
      held = 0;
      known = 0;
      first_edge = -1;
      last_edge = -1;
    endfunction

    // A core reset empties the counters and the rank pipeline at the edge at which it takes effect
    function void clear();
      held = 0;
      known = 1;
      drop_edges.delete();
    endfunction

    function void forget();
      known = 0;
      drop_edges.delete();
    endfunction

    function void enqueue(longint edge_number, bit dropped);
      held++;
      if (dropped) begin
        drop_edges.push_back(edge_number + DROP_EDGES);
      end
    endfunction

    function void dequeue();
      held--;
    endfunction

    // Called once for every edge, after its transfers
    function void record(longint edge_number);
      int slot;
      while (drop_edges.size() != 0 && drop_edges[0] <= edge_number) begin
        void'(drop_edges.pop_front());
        held--;
      end
      slot = int'(edge_number % QUEUED_HISTORY);
      lowest[slot] = known ? held : 0;
      highest[slot] = known ? held : (1 << QUEUED_BITS) - 1;
      if (first_edge < 0) begin
        first_edge = edge_number;
      end
      last_edge = edge_number;
    endfunction

    // Lowest and highest over the cycles after edges first to last; open when they are not all kept
    function void bounds(longint first, longint last, output int low, output int high);
      int slot;
      if (first_edge < 0 || first < first_edge || last > last_edge || last < first
          || last_edge - first >= QUEUED_HISTORY) begin
        low = 0;
        high = (1 << QUEUED_BITS) - 1;
        return;
      end
      low = (1 << QUEUED_BITS) - 1;
      high = 0;
      for (longint edge_number = first; edge_number <= last; edge_number++) begin
        slot = int'(edge_number % QUEUED_HISTORY);
        if (lowest[slot] < low) begin
          low = lowest[slot];
        end
        if (highest[slot] > high) begin
          high = highest[slot];
        end
      end
    endfunction
  endclass

  // REGISTER ACCESS
  // Whether the slave answers an access with ERROR, from its direction, address and size. Formula 3 and a 33rd
  // shaped flag are refused by their data, which the tests check where they write them. From 0x5046_0102 on,
  // every register of the global page but LEVEL_EDF refuses a write.
  localparam int GLOBAL_WORDS   = 11;   // ID to QUEUED
  localparam int UNMAPPED_WORD  = 3;
  localparam int LEVEL_EDF_WORD = 2;

  function automatic bit access_refused(bit write, logic [15:0] address, logic [2:0] size);
    int word;
    if (size != 3'd2 || address[1:0] != 2'b00) begin
      return 1;
    end
    if (address[15:6] == '0) begin
      word = int'(address[5:2]);
      if (word == UNMAPPED_WORD || word >= GLOBAL_WORDS) begin
        return 1;
      end
      return write && word != LEVEL_EDF_WORD;
    end
    if (address[15:12] == 4'h1) begin
      return int'(address[11:3]) >= FLOWS;
    end
    return 1;
  endfunction

endpackage
