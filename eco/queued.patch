diff --git a/rtl/pifo_csr.sv b/rtl/pifo_csr.sv
index 700a2db..c7b8101 100644
--- a/rtl/pifo_csr.sv
+++ b/rtl/pifo_csr.sv
@@ -50,10 +50,11 @@ module pifo_csr
   input  logic                   event_drop,
   input  logic                   event_raise,
   input  logic                   event_dequeue,
-  input  logic                   event_request_overflow
+  input  logic                   event_request_overflow,
+  input  logic [4:0]             rank_stage_held
 );
 
-  localparam logic [31:0] ID_VALUE   = 32'h5046_0100;
+  localparam logic [31:0] ID_VALUE   = 32'h5046_0101;
   localparam int          DATA_BITS  = 28;   // the highest register field ends at bit 27
   localparam int          INDEX_BITS = 9;    // flow number field of the flow registers
 
@@ -67,6 +68,8 @@ module pifo_csr
   localparam logic [3:0] REG_RAISE_COUNT    = 4'h7;
   localparam logic [3:0] REG_OVERFLOW_COUNT = 4'h8;
   localparam logic [3:0] REG_TIME           = 4'h9;
+  localparam logic [3:0] REG_QUEUED         = 4'hA;
+  localparam int          QUEUED_BITS        = 12;
 
   // TIME COUNTER
   always_ff @(posedge clk) begin
@@ -117,6 +120,18 @@ module pifo_csr
     end
   end
 
+  // DESCRIPTORS HELD
+  // Those counted at E4 and not yet dequeued, and those in the rank pipeline ahead of the count. The block
+  // holds fewer than 2**QUEUED_BITS, so the difference of the counters' low bits is exact across their wrap.
+  logic [QUEUED_BITS-1:0] queued;
+
+  always_comb begin
+    queued = enq_count[QUEUED_BITS-1:0] - deq_count[QUEUED_BITS-1:0];
+    for (int stage = 0; stage < 5; stage++) begin
+      queued = queued + QUEUED_BITS'(rank_stage_held[stage]);
+    end
+  end
+
   // REQUEST SYNCHRONIZER
   logic request_seen;
 
@@ -200,6 +215,9 @@ module pifo_csr
       REG_TIME: begin
         register_data[TIME_BITS-1:0] = now;
       end
+      REG_QUEUED: begin
+        register_data[QUEUED_BITS-1:0] = queued;
+      end
       default: begin
         register_known = 1'b0;
       end
diff --git a/rtl/pifo_rank.sv b/rtl/pifo_rank.sv
index 0aedcf7..f1344ee 100644
--- a/rtl/pifo_rank.sv
+++ b/rtl/pifo_rank.sv
@@ -41,7 +41,12 @@ module pifo_rank
 
   // STATUS EVENTS
   output logic                   event_enqueue,
-  output logic                   event_drop
+  output logic                   event_drop,
+
+  // DESCRIPTORS AHEAD OF THE ENQUEUE COUNT
+  // The port register and E1 to E3 hold descriptors that are not yet counted, and E4 one that its count
+  // takes at the coming edge unless it is dropped
+  output logic [4:0]             stage_held
 );
 
   localparam int WORD_BITS      = 64;
@@ -310,6 +315,7 @@ module pifo_rank
   assign e4_desc = s4_desc;
   assign event_enqueue = e4_valid;
   assign event_drop = s4_valid & s4_drop;
+  assign stage_held = {e4_valid, s3_valid, s2_valid, s1_valid, s0_valid};
 
   // RANK-STATE MEMORY
   // Initialization writes the whole word with zeros, a state write only the last finish and a
diff --git a/rtl/pifo_sched.sv b/rtl/pifo_sched.sv
index bbc18b6..6750b2a 100644
--- a/rtl/pifo_sched.sv
+++ b/rtl/pifo_sched.sv
@@ -193,6 +193,7 @@ module pifo_sched
   logic                   event_raise;
   logic                   event_dequeue;
   logic                   event_request_overflow;
+  logic [4:0]             rank_stage_held;
 
   // CROSSING
   logic                   cross_request;
@@ -234,7 +235,8 @@ module pifo_sched
     .cfg_done         (cfg_rank_done),
     .cfg_rdata        (cfg_rank_rdata),
     .event_enqueue    (event_enqueue),
-    .event_drop       (event_drop)
+    .event_drop       (event_drop),
+    .stage_held       (rank_stage_held)
   );
 
   pifo_flowq #(
@@ -438,7 +440,8 @@ module pifo_sched
     .event_drop             (event_drop),
     .event_raise            (event_raise),
     .event_dequeue          (event_dequeue),
-    .event_request_overflow (event_request_overflow)
+    .event_request_overflow (event_request_overflow),
+    .rank_stage_held        (rank_stage_held)
   );
 
   pifo_ahb u_ahb (
diff --git a/model/pifo_model.sv b/model/pifo_model.sv
index 44e9eca..928d5e8 100644
--- a/model/pifo_model.sv
+++ b/model/pifo_model.sv
@@ -317,4 +317,91 @@ package pifo_model;
     endfunction
   endclass
 
+  // DESCRIPTORS HELD
+  // The number that QUEUED reports in the core cycle after each edge. A descriptor counts from the edge of its
+  // transfer at the enqueue port to the edge of its transfer at the dequeue port, or to the edge that loads E4
+  // when it is dropped. Each edge keeps a lowest and highest value, which stay open while the bench cannot
+  // follow the ports.
+  localparam int QUEUED_BITS    = 12;
+  localparam int QUEUED_HISTORY = 8192;
+  localparam int DROP_EDGES     = 4;    // transfer to the edge that loads E4
+
+  class held_count;
+    int     held;
+    bit     known;
+    longint drop_edges [$];
+    longint first_edge;
+    longint last_edge;
+    int     lowest [QUEUED_HISTORY];
+    int     highest [QUEUED_HISTORY];
+
+    function new();
+      held = 0;
+      known = 0;
+      first_edge = -1;
+      last_edge = -1;
+    endfunction
+
+    // A core reset empties the counters and the rank pipeline at the edge at which it takes effect
+    function void clear();
+      held = 0;
+      known = 1;
+      drop_edges.delete();
+    endfunction
+
+    function void forget();
+      known = 0;
+      drop_edges.delete();
+    endfunction
+
+    function void enqueue(longint edge_number, bit dropped);
+      held++;
+      if (dropped) begin
+        drop_edges.push_back(edge_number + DROP_EDGES);
+      end
+    endfunction
+
+    function void dequeue();
+      held--;
+    endfunction
+
+    // Called once for every edge, after its transfers
+    function void record(longint edge_number);
+      int slot;
+      while (drop_edges.size() != 0 && drop_edges[0] <= edge_number) begin
+        void'(drop_edges.pop_front());
+        held--;
+      end
+      slot = int'(edge_number % QUEUED_HISTORY);
+      lowest[slot] = known ? held : 0;
+      highest[slot] = known ? held : (1 << QUEUED_BITS) - 1;
+      if (first_edge < 0) begin
+        first_edge = edge_number;
+      end
+      last_edge = edge_number;
+    endfunction
+
+    // Lowest and highest over the cycles after edges first to last; open when they are not all kept
+    function void bounds(longint first, longint last, output int low, output int high);
+      int slot;
+      if (first_edge < 0 || first < first_edge || last > last_edge || last < first
+          || last_edge - first >= QUEUED_HISTORY) begin
+        low = 0;
+        high = (1 << QUEUED_BITS) - 1;
+        return;
+      end
+      low = (1 << QUEUED_BITS) - 1;
+      high = 0;
+      for (longint edge_number = first; edge_number <= last; edge_number++) begin
+        slot = int'(edge_number % QUEUED_HISTORY);
+        if (lowest[slot] < low) begin
+          low = lowest[slot];
+        end
+        if (highest[slot] > high) begin
+          high = highest[slot];
+        end
+      end
+    endfunction
+  endclass
+
 endpackage
diff --git a/tb/tb_pifo.sv b/tb/tb_pifo.sv
index 1eecca4..e82bc04 100644
--- a/tb/tb_pifo.sv
+++ b/tb/tb_pifo.sv
@@ -13,7 +13,8 @@ module tb_pifo;
   localparam logic [15:0] REG_RAISE_COUNT  = 16'h001C;
   localparam logic [15:0] REG_REQ_OVERFLOW = 16'h0020;
   localparam logic [15:0] REG_TIME         = 16'h0024;
-  localparam logic [31:0] ID_VALUE         = 32'h5046_0100;
+  localparam logic [15:0] REG_QUEUED       = 16'h0028;
+  localparam logic [31:0] ID_VALUE         = 32'h5046_0101;
 
   // BENCH LIMITS
   localparam int  CORE_RESET_CYCLES = 8;
@@ -36,6 +37,8 @@ module tb_pifo;
   localparam int READY_HIGH    = 0;
   localparam int READY_TOGGLE  = 1;
   localparam int READY_RANDOM  = 2;
+  localparam int READY_LOW     = 3;
+  localparam int READY_ENQUEUE = 4;   // high only at an edge that transfers a descriptor in
 
   localparam int CHOOSE_UNIFORM      = 0;
   localparam int CHOOSE_LEVEL_SHARE  = 1;
@@ -154,6 +157,8 @@ module tb_pifo;
   // MODEL
   rank_state model_state;
   head_pifo  model_order;
+  held_count queued_model;
+  longint    queued_reads;
 
   // EDGE COUNTS
   // edge_ahead is advanced at each falling edge, so during the second half of a cycle and at the rising edge
@@ -538,6 +543,7 @@ module tb_pifo;
       if (drop_on_enqueue(flow, model_order.held(flow))) begin
         dropped_count++;
         credits[flow]++;
+        queued_model.enqueue(edge_number, 1'b1);
         return;
       end
       rank = model_state.enqueue(flow, offer_length, now_at(edge_number + 3));
@@ -552,12 +558,14 @@ module tb_pifo;
       end
       if (offer_forced) begin
         drops_known = 0;
+        queued_model.forget();
       end
     end
     if (expected[flow].size() == 0 && !record.shaped && record.shaped_sure) begin
       start_entry(flow);
     end
     expected[flow].push_back(id);
+    queued_model.enqueue(edge_number, 1'b0);
     accepted_count++;
     if (first_accept_edge < 0) begin
       first_accept_edge = edge_number;
@@ -869,6 +877,8 @@ module tb_pifo;
     case (ready_mode)
       READY_TOGGLE: return edge_ahead[0];
       READY_RANDOM: return chance(ready_percent);
+      READY_LOW: return 1'b0;
+      READY_ENQUEUE: return offer_taken;
       default: return 1'b1;
     endcase
   endfunction
@@ -926,6 +936,7 @@ module tb_pifo;
       if (!rst_n && offer_through_reset && edge_number <= core_fall_edge + 2 && enq_valid) begin
         if (enq_ready === 1'b1) begin
           discarded_in_reset++;
+          queued_model.enqueue(edge_number, 1'b0);
           enq_desc[31:0] = enq_desc[31:0] + 32'h0100_0000;
         end
       end else begin
@@ -987,6 +998,7 @@ module tb_pifo;
     end
     xfer = deq_valid === 1'b1 && deq_ready;
     if (xfer) begin
+      queued_model.dequeue();
       output_transfer(edge_number);
       present_active = 0;
     end else begin
@@ -1000,8 +1012,21 @@ module tb_pifo;
     end
   endfunction
 
+  // What the block holds after the edge that port_cycle has just prepared. The core reset empties it at the
+  // edge at which the logic enters reset, and garbage on the ports leaves it unknown until then.
+  function automatic void queued_cycle();
+    if (junk_mode) begin
+      queued_model.forget();
+    end
+    if (!rst_n && edge_ahead == core_fall_edge + 3) begin
+      queued_model.clear();
+    end
+    queued_model.record(edge_ahead);
+  endfunction
+
   always @(negedge clk) begin
     port_cycle();
+    queued_cycle();
   end
 
   // FABRIC SIDE
@@ -1056,6 +1081,7 @@ module tb_pifo;
   logic [31:0] ahb_read_data;
   bit          ahb_error;
   bit          ahb_cut;
+  longint      ahb_start_core_edge;     // last core edge when the last access was driven
   longint      ahb_address_edge;        // fabric edge that took the last address phase
   longint      ahb_address_core_edge;   // last core edge at that time
   longint      ahb_end_edge;            // fabric edge at which the last access ended
@@ -1090,6 +1116,7 @@ module tb_pifo;
       ahb_end_core_edge = last_core_edge();
       return;
     end
+    ahb_start_core_edge = last_core_edge();
     ahb_hsel = 1'b1;
     ahb_htrans = 2'b10;
     ahb_haddr = ahb_job.address;
@@ -1569,6 +1596,42 @@ module tb_pifo;
     end
   endtask
 
+  // QUEUED is taken in one core cycle of the read, so it lies between the lowest and the highest number held
+  // from the cycle in which the read was driven to the one in which it completed.
+  task automatic check_queued(input string what);
+    logic [31:0] value;
+    int low;
+    int high;
+    reg_read(REG_QUEUED, value);
+    if (ahb_error || ahb_cut) begin
+      return;
+    end
+    queued_model.bounds(ahb_start_core_edge, ahb_end_core_edge, low, high);
+    queued_reads++;
+    if (value[31:QUEUED_BITS] != 0 || int'(value) < low || int'(value) > high) begin
+      fail($sformatf("%s: QUEUED reads %0d (%h), expected %0d to %0d over core edges %0d to %0d", what, value, value,
+                     low, high, ahb_start_core_edge, ahb_end_core_edge));
+    end else if (debug_level > 1) begin
+      note($sformatf("%s: QUEUED reads %0d over core edges %0d to %0d", what, value, ahb_start_core_edge,
+                     ahb_end_core_edge));
+    end
+  endtask
+
+  // Reads QUEUED over a stretch of traffic, which ends at the same edge as cycles(count)
+  localparam int QUEUED_READ_CYCLES = 60;   // longest read under traffic, with margin
+
+  task automatic cycles_reading_queued(input int count, input string what);
+    longint last;
+    last = last_core_edge() + count;
+    fab_first_cycle();
+    while (last_core_edge() + QUEUED_READ_CYCLES < last) begin
+      check_queued(what);
+    end
+    while (last_core_edge() < last) begin
+      @(posedge clk);
+    end
+  endtask
+
   // What a core reset clears, and what its initialization writes
   string       cleared_what;
   int          cleared_first;
@@ -1833,6 +1896,7 @@ module tb_pifo;
         fail($sformatf("%s: RAISE_COUNT %0d, expected %0d", what, value, model_state.raises));
       end
     end
+    check_queued(what);
   endtask
 
   string counters_what;
@@ -3712,6 +3776,40 @@ module tb_pifo;
     req_percent = 60;
   endtask
 
+  // QUEUED in the first access after a reset ends and once the core is ready again. Traffic stops with the core
+  // reset, as its neighbours reset with it, and runs on through a fabric reset alone.
+  task automatic queued_after_reset(input bit core, input bit fabric, input string what);
+    fork
+      if (core) begin
+        core_reset_pin(CORE_RESET_CYCLES);
+      end
+      if (fabric) begin
+        fab_reset_pin(FAB_RESET_CYCLES);
+      end
+      if (core) begin
+        @(negedge rst_n);
+        #(0.1);
+        enq_percent = 0;
+        req_mode = REQ_OFF;
+      end
+    join
+    if (fabric) begin
+      fab_first_cycle();
+    end else begin
+      while (edge_ahead < core_rise_edge + 3) begin
+        @(posedge clk);
+      end
+    end
+    check_queued($sformatf("%s, first access after the reset", what));
+    if (fabric) begin
+      check_fab_first_cycle($sformatf("%s, QUEUED", what));
+    end
+    if (core) begin
+      wait_core_ready();
+    end
+    check_queued($sformatf("%s, after the reset", what));
+  endtask
+
   task automatic test_core_reset_alone();
     light_traffic(0, 15);
     configure_level_edf(8'h0C);
@@ -3740,6 +3838,9 @@ module tb_pifo;
     check_counters("core reset alone");
     light_traffic(0, 15);
     cycles(500);
+    queued_after_reset(1'b1, 1'b0, "core reset alone");
+    light_traffic(0, 15);
+    cycles(300);
     drain("core reset alone");
     check_counters("core reset alone, after traffic");
   endtask
@@ -3777,6 +3878,8 @@ module tb_pifo;
     end
     check_time("fabric reset alone");
     cycles(300);
+    queued_after_reset(1'b0, 1'b1, "fabric reset alone");
+    cycles(100);
     drain("fabric reset alone");
     check_counters("fabric reset alone");
   endtask
@@ -3807,6 +3910,9 @@ module tb_pifo;
     configure_level_edf(8'h00);
     light_traffic(32, 47);
     cycles(400);
+    queued_after_reset(1'b1, 1'b1, "both resets");
+    light_traffic(32, 47);
+    cycles(200);
     drain("both resets");
     check_counters("both resets, after traffic");
   endtask
@@ -4175,6 +4281,7 @@ module tb_pifo;
     reg_write(REG_RAISE_COUNT, 32'h1234);
     reg_write(REG_REQ_OVERFLOW, 32'h1234);
     reg_write(REG_TIME, 32'h0);
+    reg_write(REG_QUEUED, 32'hFFFF_FFFF);
     reg_expect(REG_ID, ID_VALUE, "ID after a write");
     check_status_flags("STATUS after a write");
     check_counters("counters after writes");
@@ -4199,7 +4306,7 @@ module tb_pifo;
     reg_expect(REG_LEVEL_EDF, 32'h0, "LEVEL_EDF");
 
     // ERROR RESPONSES
-    unmapped = '{16'h000C, 16'h0028, 16'h002C, 16'h0030, 16'h0100, 16'h0FFC, 16'h1400, 16'h1404,
+    unmapped = '{16'h000C, 16'h002C, 16'h0030, 16'h0100, 16'h0FFC, 16'h1400, 16'h1404,
                  16'h17FC, 16'h2000, 16'h4000, 16'h8000, 16'hFFFC};
     foreach (unmapped[i]) begin
       expect_error_response(1'b0, unmapped[i], 3'd2, "unmapped");
@@ -4422,11 +4529,175 @@ module tb_pifo;
     check_counters("changes");
   endtask
 
+  // QUEUED
+  localparam int QUEUED_FLOW  = 60;
+  localparam int QUEUED_STEPS = 32;   // read starts, half a core cycle apart
+
+  task automatic wait_transfers_in(input longint count);
+    while (accepted_count < count) begin
+      @(posedge clk);
+    end
+  endtask
+
+  task automatic wait_presented(input longint transferred);
+    while (!present_active || transferred_count < transferred) begin
+      @(posedge clk);
+    end
+  endtask
+
+  // One descriptor in a drained block, held in the sorter or presented at a dequeue port that is not ready.
+  // Each read starts half a core cycle later than the one before, from the transfer edge on, so the reads meet
+  // many phases of the two clocks. Note that a read takes at least seven core cycles to reach the core, so none
+  // of these is taken while the descriptor is still in the rank pipeline; the hand-over covers that.
+  task automatic test_queued_single();
+    longint count_before;
+    for (int step = 0; step < QUEUED_STEPS; step++) begin
+      count_before = accepted_count;
+      ready_mode = READY_LOW;
+      if (step % 2 == 1) begin
+        request(1);
+      end
+      send(QUEUED_FLOW, 64);
+      wait_transfers_in(count_before + 1);
+      #(period_ns * 0.5 * step + 0.001);
+      check_queued($sformatf("QUEUED, one descriptor, read %0d half cycles after its transfer", step));
+      ready_mode = READY_HIGH;
+      drain("QUEUED, one descriptor");
+      check_queued("QUEUED, drained");
+    end
+  endtask
+
+  // A hand-over step starts at the first core edge after a point of the fab_clk cycle, which takes three
+  // places in turn. A read is driven only at a falling edge of fab_clk, so its start moves in steps of more than
+  // two core cycles; the offer moves one core cycle every three steps instead, from 1 to 16 edges after the
+  // step's start, and the reads are taken at every cycle from about ten before the transfer to eight after it.
+  localparam int HANDOVER_STEPS = 48;
+
+  function automatic int handover_gap(int step);
+    return step / 3;
+  endfunction
+
+  task automatic handover_align(input int step);
+    if (step % 3 == 0) begin
+      @(negedge fab_clk);
+    end else begin
+      @(posedge fab_clk);
+    end
+    if (step % 3 == 2) begin
+      #(fab_period_ns * 0.25);
+    end
+    @(posedge clk);
+  endtask
+
+  // The presented descriptor leaves at the edge at which the next one is transferred in, so the block holds
+  // one all along while ENQ_COUNT - DEQ_COUNT is zero for five edges.
+  task automatic test_queued_handover();
+    longint count_before;
+    ready_mode = READY_ENQUEUE;
+    send(QUEUED_FLOW, 64);
+    request(1);
+    wait_presented(transferred_count);
+    for (int step = 0; step < HANDOVER_STEPS; step++) begin
+      count_before = transferred_count;
+      request(1);
+      handover_align(step);
+      send(QUEUED_FLOW, 64, handover_gap(step));
+      check_queued($sformatf("QUEUED, hand-over step %0d", step));
+      wait_presented(count_before + 1);
+    end
+    ready_mode = READY_HIGH;
+    drain("QUEUED, hand-over");
+    check_queued("QUEUED, after the hand-over");
+  endtask
+
+  // As the hand-over, with a dropped descriptor in place of the new one and a descriptor that is not dropped
+  // following it four edges later, at the edge that loads the dropped one into E4. The count stays at nine,
+  // and a read taken in E4 must not count the dropped one. Drops are known only to the order model, so this
+  // starts from a core reset with both flows' levels known.
+  localparam int DROP_FLOW = 61;
+
+  task automatic test_queued_drop();
+    longint count_before;
+    longint accepted_before;
+    core_reset_pin(CORE_RESET_CYCLES);
+    wait_core_ready();
+    configure_flow(DROP_FLOW, FORMULA_SP, 7, 0);
+    configure_flow(QUEUED_FLOW, FORMULA_SP, 0, 0);
+    exact_begin();
+    for (int i = 0; i < RING_SLOTS; i++) begin
+      send(DROP_FLOW, 64);
+    end
+    send(QUEUED_FLOW, 64);
+    wait_sent();
+    cycles(SETTLE_CYCLES);
+    ready_mode = READY_ENQUEUE;
+    request(1);
+    wait_presented(transferred_count);
+    for (int step = 0; step < HANDOVER_STEPS; step++) begin
+      count_before = transferred_count;
+      accepted_before = accepted_count;
+      handover_align(step);
+      send(DROP_FLOW, 64, handover_gap(step), 1'b1);
+      send(QUEUED_FLOW, 64, 3);
+      check_queued($sformatf("QUEUED, drop step %0d", step));
+      wait_transfers_in(accepted_before + 1);
+      cycles(SETTLE_CYCLES);
+      request(1);
+      wait_presented(count_before + 1);
+    end
+    ready_mode = READY_HIGH;
+    exact_end("QUEUED, drop");
+    if (dropped_count != HANDOVER_STEPS) begin
+      fail($sformatf("QUEUED, drop: the model dropped %0d, expected %0d", dropped_count, HANDOVER_STEPS));
+    end
+    check_counters("QUEUED, drop");
+  endtask
+
+  task automatic test_queued();
+    longint count_before;
+    configure_flow(QUEUED_FLOW, FORMULA_SP, 0, 0);
+    check_queued("QUEUED, drained");
+    test_queued_single();
+    test_queued_handover();
+
+    // A write is ignored
+    ready_mode = READY_LOW;
+    count_before = accepted_count;
+    send(QUEUED_FLOW, 64);
+    wait_transfers_in(count_before + 1);
+    cycles(10);
+    reg_write(REG_QUEUED, 32'h0);
+    check_queued("QUEUED after a write of 0");
+    reg_write(REG_QUEUED, 32'hFFFF_FFFF);
+    check_queued("QUEUED after a write of FFFFFFFF");
+    ready_mode = READY_HIGH;
+    drain("QUEUED after writes");
+
+    // Every ring full, 1,024 descriptors
+    for (int f = 0; f < FLOWS; f++) begin
+      for (int i = 0; i < RING_SLOTS; i++) begin
+        send(f, 64);
+      end
+    end
+    wait_sent();
+    cycles(20);
+    check_queued("QUEUED, every ring full");
+    request(4);
+    ready_mode = READY_LOW;
+    cycles(20);
+    check_queued("QUEUED, every ring full and four descriptors taken");
+    ready_mode = READY_HIGH;
+    drain("QUEUED, every ring full");
+    check_counters("QUEUED");
+    test_queued_drop();
+  endtask
+
   task automatic test_registers();
     test_register_map();
     test_bus_sharing();
     test_drops();
     test_changes();
+    test_queued();
   endtask
 
   // RANDOM
@@ -4463,7 +4734,7 @@ module tb_pifo;
         note($sformatf("random phase %0d: enqueue %0d%%, requests %0d (%0d%%), ready %0d (%0d%%) for %0d cycles",
                        phase, enq_percent, req_mode, req_percent, ready_mode, ready_percent, duration));
       end
-      cycles(duration);
+      cycles_reading_queued(duration, $sformatf("random phase %0d", phase));
       action = pick(0, 9);
       if (debug_level > 0) begin
         note($sformatf("random phase %0d: action %0d", phase, action));
@@ -4563,6 +4834,8 @@ module tb_pifo;
     // bench state, set explicitly because a run may start with random values everywhere
     model_state = new();
     model_order = new(model_state);
+    queued_model = new();
+    queued_reads = 0;
     handle_base = 32'h1000_0000;
     edge_ahead = 0;
     fab_edge_ahead = 0;
@@ -4650,6 +4923,7 @@ module tb_pifo;
     note($sformatf("checked %0d descriptors, %0d against the order model, %0d level comparisons, %0d paced, %0d latencies (worst %0d), %0d enqueue bubbles for %0d rank-state accesses",
                    total_outputs, exact_compared, priority_compared, pace_compared, latency_samples, worst_latency,
                    enq_ready_low, rank_state_accesses));
+    note($sformatf("QUEUED read %0d times", queued_reads));
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
