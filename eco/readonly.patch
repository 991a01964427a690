--- a/rtl/pifo_csr.sv
+++ b/rtl/pifo_csr.sv
@@ -54,7 +54,7 @@
   input  logic [4:0]             rank_stage_held
 );
 
-  localparam logic [31:0] ID_VALUE   = 32'h5046_0101;
+  localparam logic [31:0] ID_VALUE   = 32'h5046_0102;
   localparam int          DATA_BITS  = 28;   // the highest register field ends at bit 27
   localparam int          INDEX_BITS = 9;    // flow number field of the flow registers
 
@@ -224,11 +224,12 @@
     endcase
   end
 
-  // Formula 3 is refused, and so is a rate that would set a flag beyond the sorter's 32 entries
+  // Formula 3 is refused, and so is a rate that would set a flag beyond the sorter's 32 entries. On the global
+  // page a write to any register but LEVEL_EDF is refused, since the others are read-only.
   always_comb begin
     refused = 1'b1;
     if (global_page) begin
-      refused = ~register_known;
+      refused = ~register_known | (access_write & (register_index != REG_LEVEL_EDF));
     end else if (flow_page & ~rate_register) begin
       refused = access_write & (access_data[1:0] == 2'd3);
     end else if (flow_page) begin
--- a/model/pifo_model.sv
+++ b/model/pifo_model.sv
@@ -404,4 +404,30 @@
     endfunction
   endclass
 
+  // REGISTER ACCESS
+  // Whether the slave answers an access with ERROR, from its direction, address and size. Formula 3 and a 33rd
+  // shaped flag are refused by their data, which the tests check where they write them. From 0x5046_0102 on,
+  // every register of the global page but LEVEL_EDF refuses a write.
+  localparam int GLOBAL_WORDS   = 11;   // ID to QUEUED
+  localparam int UNMAPPED_WORD  = 3;
+  localparam int LEVEL_EDF_WORD = 2;
+
+  function automatic bit access_refused(bit write, logic [15:0] address, logic [2:0] size);
+    int word;
+    if (size != 3'd2 || address[1:0] != 2'b00) begin
+      return 1;
+    end
+    if (address[15:6] == '0) begin
+      word = int'(address[5:2]);
+      if (word == UNMAPPED_WORD || word >= GLOBAL_WORDS) begin
+        return 1;
+      end
+      return write && word != LEVEL_EDF_WORD;
+    end
+    if (address[15:12] == 4'h1) begin
+      return int'(address[11:3]) >= FLOWS;
+    end
+    return 1;
+  endfunction
+
 endpackage
--- a/tb/tb_pifo.sv
+++ b/tb/tb_pifo.sv
@@ -14,7 +14,7 @@
   localparam logic [15:0] REG_REQ_OVERFLOW = 16'h0020;
   localparam logic [15:0] REG_TIME         = 16'h0024;
   localparam logic [15:0] REG_QUEUED       = 16'h0028;
-  localparam logic [31:0] ID_VALUE         = 32'h5046_0101;
+  localparam logic [31:0] ID_VALUE         = 32'h5046_0102;
 
   // BENCH LIMITS
   localparam int  CORE_RESET_CYCLES = 8;
@@ -1294,8 +1294,9 @@
         while (ahb_hreadyout !== 1'b1) begin
           @(negedge fab_clk);
         end
-        if (ahb_hresp !== 1'b0) begin
-          fail($sformatf("AHB burst: access %0d to %h gave ERROR", k, burst_jobs[k].address));
+        if (ahb_hresp !== (burst_jobs[k].check == CHECK_ERROR)) begin
+          fail($sformatf("AHB burst: access %0d to %h gave %s", k, burst_jobs[k].address,
+                         ahb_hresp === 1'b1 ? "ERROR" : "OKAY"));
         end
         burst_read_data.push_back(ahb_hrdata);
       end
@@ -1310,13 +1311,14 @@
     @(burst_done);
   endtask
 
-  task automatic burst_add(input bit write, input logic [15:0] address, input logic [31:0] data);
+  task automatic burst_add(input bit write, input logic [15:0] address, input logic [31:0] data,
+                           input bit expect_error = 0);
     ahb_job_t job;
     job.write = write;
     job.address = address;
     job.data = data;
     job.size = 3'd2;
-    job.check = CHECK_NONE;
+    job.check = expect_error ? CHECK_ERROR : CHECK_NONE;
     job.what = "burst";
     burst_jobs.push_back(job);
   endtask
@@ -1925,6 +1927,68 @@
     end
   endtask
 
+  // READ-ONLY WRITES
+  // Each read-only register of the global page is written with a value that it does not hold. The write must get
+  // ERROR from the core, so no sooner than an access can cross and at most the ERROR's own cycle and one edge of
+  // phase later than the read that follows it. The register must read as it would have, a counter having counted
+  // on by at most one an edge. LEVEL_EDF keeps its value, and so do flows 0 to 5, which bits 9:3 of these
+  // addresses would select in the state memories.
+  localparam int REFUSED_EXTRA_EDGES = 2;
+  localparam int READ_ONLY_FLOWS     = 6;
+
+  task automatic read_only_writes(input string what);
+    logic [15:0] read_only [$];
+    logic [31:0] level_edf;
+    logic [31:0] previous;
+    logic [31:0] value;
+    longint      first_edge;
+    longint      refused_span;
+    string       name;
+    read_only = '{REG_ID, REG_STATUS, REG_ENQ_COUNT, REG_DEQ_COUNT, REG_DROP_COUNT, REG_RAISE_COUNT, REG_REQ_OVERFLOW,
+                  REG_TIME, REG_QUEUED};
+    reg_read(REG_LEVEL_EDF, level_edf);
+    foreach (read_only[i]) begin
+      name = $sformatf("%s, read-only %h", what, read_only[i]);
+      reg_read(read_only[i], previous);
+      first_edge = ahb_start_core_edge;
+      ahb_run(1'b1, read_only[i], {~previous[31:8], ~level_edf[7:0]}, 3'd2, CHECK_ERROR, name);
+      refused_span = ahb_end_edge - ahb_address_edge;
+      case (read_only[i])
+        REG_ID: begin
+          reg_expect(REG_ID, ID_VALUE, name);
+        end
+        REG_STATUS: begin
+          check_status_flags(name);
+        end
+        REG_TIME: begin
+          check_time(name);
+        end
+        REG_QUEUED: begin
+          check_queued(name);
+        end
+        default: begin
+          reg_read(read_only[i], value);
+          if (value - previous > 32'(ahb_end_core_edge - first_edge)) begin
+            fail($sformatf("%s: reads %h after a refused write, %h before it, %0d core edges apart", name, value,
+                           previous, ahb_end_core_edge - first_edge));
+          end
+        end
+      endcase
+      if (!ahb_cut && (refused_span < CROSSING_EDGES
+                       || refused_span > ahb_end_edge - ahb_address_edge + REFUSED_EXTRA_EDGES)) begin
+        fail($sformatf("%s: the refused write took %0d fabric edges, the read after it %0d", name, refused_span,
+                       ahb_end_edge - ahb_address_edge));
+      end
+    end
+    reg_expect(REG_LEVEL_EDF, level_edf, $sformatf("%s, LEVEL_EDF after the refused writes", what));
+    for (int f = 0; f < READ_ONLY_FLOWS; f++) begin
+      reg_expect(cfg_address(f), config_word(model_state.formula[f], model_state.level[f], model_state.factor[f]),
+                 $sformatf("%s, FLOW_CFG of flow %0d after the refused writes", what, f));
+      reg_expect(rate_address(f), 32'(flow_rate[f]), $sformatf("%s, FLOW_RATE of flow %0d after the refused writes",
+                                                               what, f));
+    end
+  endtask
+
   // EXACT ORDER
   // Fill with no request outstanding, let every flow reach the sorter, then request everything: the drain
   // order must be the model's.
@@ -3810,6 +3874,61 @@
     check_queued($sformatf("%s, after the reset", what));
   endtask
 
+  // A write to a read-only register as the first access after the reset ends gets ERROR and changes nothing.
+  // With the fabric reset alone, a refused write is cut by the reset first. The core still finishes that one, and
+  // if it completes at all it must be refused too.
+  task automatic refused_after_reset(input bit core, input bit fabric, input logic [15:0] address, input string what);
+    logic [31:0] unused;
+    bit          error;
+    bit          cut;
+    if (fabric && !core) begin
+      fork
+        ahb_access(1'b1, REG_DEQ_COUNT, 32'h0, 3'd2, unused, error, cut);
+        begin
+          fab_cycles(4);
+          fab_reset_pin(FAB_RESET_CYCLES);
+        end
+      join
+      if (!cut && !error) begin
+        fail($sformatf("%s: a write to DEQ_COUNT that the fabric reset did not cut gave OKAY", what));
+      end
+    end else begin
+      fork
+        if (core) begin
+          core_reset_pin(CORE_RESET_CYCLES);
+        end
+        if (fabric) begin
+          fab_reset_pin(FAB_RESET_CYCLES);
+        end
+        if (core) begin
+          @(negedge rst_n);
+          #(0.1);
+          enq_percent = 0;
+          req_mode = REQ_OFF;
+        end
+      join
+    end
+    if (fabric) begin
+      fab_first_cycle();
+    end else begin
+      while (edge_ahead < core_rise_edge + 3) begin
+        @(posedge clk);
+      end
+    end
+    ahb_run(1'b1, address, 32'h03FF_FFF0, 3'd2, CHECK_ERROR, $sformatf("%s, first access after the reset", what));
+    if (fabric) begin
+      check_fab_first_cycle($sformatf("%s, refused write", what));
+    end
+    if (core) begin
+      wait_core_ready();
+      check_counters($sformatf("%s, refused write", what));
+    end
+    reg_expect(REG_ID, ID_VALUE, $sformatf("%s, ID after the refused write", what));
+    check_time($sformatf("%s, after the refused write", what));
+    check_queued($sformatf("%s, after the refused write", what));
+    read_only_writes($sformatf("%s, after the reset", what));
+  endtask
+
   task automatic test_core_reset_alone();
     light_traffic(0, 15);
     configure_level_edf(8'h0C);
@@ -3841,6 +3960,9 @@
     queued_after_reset(1'b1, 1'b0, "core reset alone");
     light_traffic(0, 15);
     cycles(300);
+    refused_after_reset(1'b1, 1'b0, REG_ENQ_COUNT, "core reset alone");
+    light_traffic(0, 15);
+    cycles(300);
     drain("core reset alone");
     check_counters("core reset alone, after traffic");
   endtask
@@ -3880,6 +4002,8 @@
     cycles(300);
     queued_after_reset(1'b0, 1'b1, "fabric reset alone");
     cycles(100);
+    refused_after_reset(1'b0, 1'b1, REG_TIME, "fabric reset alone");
+    cycles(100);
     drain("fabric reset alone");
     check_counters("fabric reset alone");
   endtask
@@ -3913,6 +4037,9 @@
     queued_after_reset(1'b1, 1'b1, "both resets");
     light_traffic(32, 47);
     cycles(200);
+    refused_after_reset(1'b1, 1'b1, REG_QUEUED, "both resets");
+    light_traffic(32, 47);
+    cycles(200);
     drain("both resets");
     check_counters("both resets, after traffic");
   endtask
@@ -4269,22 +4396,27 @@
     logic [31:0] first_time;
     logic [31:0] word;
     logic [15:0] unmapped [$];
+    logic [15:0] sweep [$];
+    logic [15:0] address;
+    bit          refused;
 
     // READ-ONLY REGISTERS
     reg_expect(REG_ID, ID_VALUE, "ID");
     check_status_flags("STATUS");
-    reg_write(REG_ID, 32'h0);
-    reg_write(REG_STATUS, 32'hFFFF_FFFF);
-    reg_write(REG_ENQ_COUNT, 32'h1234);
-    reg_write(REG_DEQ_COUNT, 32'h1234);
-    reg_write(REG_DROP_COUNT, 32'h1234);
-    reg_write(REG_RAISE_COUNT, 32'h1234);
-    reg_write(REG_REQ_OVERFLOW, 32'h1234);
-    reg_write(REG_TIME, 32'h0);
-    reg_write(REG_QUEUED, 32'hFFFF_FFFF);
+    reg_write(REG_ID, 32'h0, 1);
+    reg_write(REG_STATUS, 32'hFFFF_FFFF, 1);
+    reg_write(REG_ENQ_COUNT, 32'h1234, 1);
+    reg_write(REG_DEQ_COUNT, 32'h1234, 1);
+    reg_write(REG_DROP_COUNT, 32'h1234, 1);
+    reg_write(REG_RAISE_COUNT, 32'h1234, 1);
+    reg_write(REG_REQ_OVERFLOW, 32'h1234, 1);
+    reg_write(REG_TIME, 32'h0, 1);
+    reg_write(REG_QUEUED, 32'hFFFF_FFFF, 1);
     reg_expect(REG_ID, ID_VALUE, "ID after a write");
     check_status_flags("STATUS after a write");
     check_counters("counters after writes");
+    read_only_writes("idle");
+    check_counters("counters after refused writes");
 
     // TIME
     reg_read(REG_TIME, first_time);
@@ -4324,8 +4456,49 @@
         expect_error_response(1'b1, cfg_address(3), 3'(size), "size");
       end
     end
+
+    // Every word of the global page at each byte offset, and the edges of both pages, read and written, with
+    // the response from the model. A write that is taken leaves LEVEL_EDF at zero, as it is here, and one that
+    // is refused would set every bit of it.
+    sweep = '{16'h0040, 16'h0048, 16'h0080, 16'h0100, 16'h0200, 16'h0400, 16'h0800, 16'h0FFC, 16'h1000, 16'h13FC,
+              16'h1400, 16'h1404, 16'h17FC, 16'h1800, 16'h1FFC, 16'h2000, 16'h2008, 16'h4000, 16'h8000, 16'hFFFC};
+    for (int word = 0; word < 16; word++) begin
+      sweep.push_back(16'(4 * word));
+    end
+    foreach (sweep[i]) begin
+      for (int offset = 0; offset < 4; offset++) begin
+        address = sweep[i] | 16'(offset);
+        for (int write = 0; write < 2; write++) begin
+          if (write == 1 && address[15:12] == 4'h1 && !access_refused(1'b1, address, 3'd2)) begin
+            continue;
+          end
+          refused = access_refused(write == 1, address, 3'd2);
+          ahb_run(write == 1, address, refused ? 32'hFFFF_FFFF : 32'hFFFF_FF00, 3'd2,
+                  refused ? CHECK_ERROR : CHECK_OKAY, "access sweep");
+        end
+      end
+    end
+    sweep = '{REG_ID, REG_STATUS, REG_LEVEL_EDF, REG_ENQ_COUNT, REG_TIME, REG_QUEUED, cfg_address(3), rate_address(3)};
+    foreach (sweep[i]) begin
+      for (int size = 0; size < 8; size++) begin
+        for (int write = 0; write < 2; write++) begin
+          if (size != 2) begin
+            ahb_run(write == 1, sweep[i], 32'hFFFF_FFFF, 3'(size),
+                    access_refused(write == 1, sweep[i], 3'(size)) ? CHECK_ERROR : CHECK_OKAY, "size sweep");
+          end
+        end
+      end
+    end
+
     reg_expect(REG_LEVEL_EDF, 32'h0, "LEVEL_EDF after refused writes");
     reg_expect(cfg_address(3), 32'h0, "FLOW_CFG after refused writes");
+    for (int f = 0; f < FLOWS; f++) begin
+      if (f < 8 || f == FLOWS - 1) begin
+        reg_expect(cfg_address(f), 32'h0, $sformatf("FLOW_CFG %0d after the sweeps", f));
+        reg_expect(rate_address(f), 32'h0, $sformatf("FLOW_RATE %0d after the sweeps", f));
+      end
+    end
+    check_counters("counters after the sweeps");
     reg_expect(cfg_address(0), 32'h0, "FLOW_CFG 0 after a write past the last flow");
 
     // FLOW_CFG OF EVERY FLOW
@@ -4386,6 +4559,25 @@
     model_state.configure(4, config_word(FORMULA_EDF, 2, 300));
     model_state.configure(5, config_word(FORMULA_SFQ, 7, 4000));
 
+    // Refused writes between accesses taken back to back
+    burst_jobs.delete();
+    burst_add(1'b1, REG_LEVEL_EDF, 32'h24);
+    burst_add(1'b1, REG_ENQ_COUNT, 32'h24, 1);
+    burst_add(1'b0, REG_LEVEL_EDF, 32'h0);
+    burst_add(1'b1, REG_QUEUED, 32'hFFF, 1);
+    burst_add(1'b1, REG_TIME, 32'h0, 1);
+    burst_add(1'b1, REG_LEVEL_EDF, 32'h0);
+    burst_add(1'b1, REG_ID, 32'h0, 1);
+    burst_add(1'b0, REG_ID, 32'h0);
+    burst_add(1'b0, REG_LEVEL_EDF, 32'h0);
+    ahb_burst();
+    if (burst_read_data.size() != 9 || burst_read_data[2] !== 32'h24 || burst_read_data[7] !== ID_VALUE
+        || burst_read_data[8] !== 32'h0) begin
+      fail("registers: back-to-back accesses with refused writes read back wrong values");
+    end
+    check_time("TIME after a refused write in a burst");
+    check_counters("counters after refused writes in a burst");
+
     // LEVEL_EDF bits made the service tags follow the time counter, so the levels restart from a reset
     core_reset_pin(CORE_RESET_CYCLES);
     wait_core_ready();
@@ -4525,6 +4717,7 @@
       configure_flow(24 + i % 8, 2'(i % 3), i % 4, 37 * i + 1);
       cycles(50);
     end
+    read_only_writes("mid-traffic");
     drain("changes in mid-traffic");
     check_counters("changes");
   endtask
@@ -4660,15 +4853,15 @@
     test_queued_single();
     test_queued_handover();
 
-    // A write is ignored
+    // A write is refused
     ready_mode = READY_LOW;
     count_before = accepted_count;
     send(QUEUED_FLOW, 64);
     wait_transfers_in(count_before + 1);
     cycles(10);
-    reg_write(REG_QUEUED, 32'h0);
+    reg_write(REG_QUEUED, 32'h0, 1);
     check_queued("QUEUED after a write of 0");
-    reg_write(REG_QUEUED, 32'hFFFF_FFFF);
+    reg_write(REG_QUEUED, 32'hFFFF_FFFF, 1);
     check_queued("QUEUED after a write of FFFFFFFF");
     ready_mode = READY_HIGH;
     drain("QUEUED after writes");
