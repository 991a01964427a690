// Clock-gate and macro-enable check of the testbench's idle run, at RTL and on the netlists.
module tb_idle_gating;

  tb_pifo bench ();

  // NAMES
  localparam int UNITS  = 6;
  localparam int MACROS = 10;

  localparam string UNIT_NAMES [UNITS] = '{"u_rank", "u_flowq", "u_head", "u_sched", "u_elig", "u_deq"};
  localparam string MACRO_NAMES [MACROS] = '{"u_flowq.u_desc_mem_0", "u_flowq.u_desc_mem_1", "u_flowq.u_desc_mem_2",
                                             "u_flowq.u_desc_mem_3", "u_flowq.u_desc_mem_4", "u_flowq.u_desc_mem_5",
                                             "u_flowq.u_desc_mem_6", "u_flowq.u_desc_mem_7", "u_head.u_shaper_mem",
                                             "u_rank.u_state_mem"};

  // The scrubber's slot wakes the head stage, and through its busy flag the flow queues, the scheduling sorter
  // and the eligibility sorter, every SCRUB_CYCLES. Each wake gives six edges: one loads H0, four carry the slot
  // through H1 to H3 and its write, and one more follows because the enable flop lags the busy flag by a cycle.
  // The rank unit and the dequeue port stay off.
  localparam int  SCRUB_CYCLES      = 1024;
  localparam int  SCRUB_EDGES       = 6;
  localparam bit  SCRUB_WAKES [UNITS] = '{0, 1, 1, 1, 1, 0};
  localparam int  SHAPER_MACRO      = 8;
  localparam int  SCRUB_ACCESSES    = 2;     // the scrub's read and write of the shaper word

  // PROBES
  logic [UNITS-1:0]  gated;
  logic [MACROS-1:0] read_clock;
  logic [MACROS-1:0] read_enable;
  logic [MACROS-1:0] write_clock;
  logic [MACROS-1:0] write_enable;

`ifdef NETLIST_NAMES
  assign gated[0] = bench.dut.\u_clkctl.u_gate_rank.u_icg .GCLK;
  assign gated[1] = bench.dut.\u_clkctl.u_gate_flowq.u_icg .GCLK;
  assign gated[2] = bench.dut.\u_clkctl.u_gate_head.u_icg .GCLK;
  assign gated[3] = bench.dut.\u_clkctl.u_gate_sched.u_icg .GCLK;
  assign gated[4] = bench.dut.\u_clkctl.u_gate_elig.u_icg .GCLK;
  assign gated[5] = bench.dut.\u_clkctl.u_gate_deq.u_icg .GCLK;

  assign read_clock[0] = bench.dut.\u_flowq.u_desc_mem_0.u_macro .rclk;
  assign read_clock[1] = bench.dut.\u_flowq.u_desc_mem_1.u_macro .rclk;
  assign read_clock[2] = bench.dut.\u_flowq.u_desc_mem_2.u_macro .rclk;
  assign read_clock[3] = bench.dut.\u_flowq.u_desc_mem_3.u_macro .rclk;
  assign read_clock[4] = bench.dut.\u_flowq.u_desc_mem_4.u_macro .rclk;
  assign read_clock[5] = bench.dut.\u_flowq.u_desc_mem_5.u_macro .rclk;
  assign read_clock[6] = bench.dut.\u_flowq.u_desc_mem_6.u_macro .rclk;
  assign read_clock[7] = bench.dut.\u_flowq.u_desc_mem_7.u_macro .rclk;
  assign read_clock[8] = bench.dut.\u_head.u_shaper_mem.u_macro .rclk;
  assign read_clock[9] = bench.dut.\u_rank.u_state_mem.u_macro .rclk;

  assign read_enable[0] = bench.dut.\u_flowq.u_desc_mem_0.u_macro .ren_in;
  assign read_enable[1] = bench.dut.\u_flowq.u_desc_mem_1.u_macro .ren_in;
  assign read_enable[2] = bench.dut.\u_flowq.u_desc_mem_2.u_macro .ren_in;
  assign read_enable[3] = bench.dut.\u_flowq.u_desc_mem_3.u_macro .ren_in;
  assign read_enable[4] = bench.dut.\u_flowq.u_desc_mem_4.u_macro .ren_in;
  assign read_enable[5] = bench.dut.\u_flowq.u_desc_mem_5.u_macro .ren_in;
  assign read_enable[6] = bench.dut.\u_flowq.u_desc_mem_6.u_macro .ren_in;
  assign read_enable[7] = bench.dut.\u_flowq.u_desc_mem_7.u_macro .ren_in;
  assign read_enable[8] = bench.dut.\u_head.u_shaper_mem.u_macro .ren_in;
  assign read_enable[9] = bench.dut.\u_rank.u_state_mem.u_macro .ren_in;

  assign write_clock[0] = bench.dut.\u_flowq.u_desc_mem_0.u_macro .wclk;
  assign write_clock[1] = bench.dut.\u_flowq.u_desc_mem_1.u_macro .wclk;
  assign write_clock[2] = bench.dut.\u_flowq.u_desc_mem_2.u_macro .wclk;
  assign write_clock[3] = bench.dut.\u_flowq.u_desc_mem_3.u_macro .wclk;
  assign write_clock[4] = bench.dut.\u_flowq.u_desc_mem_4.u_macro .wclk;
  assign write_clock[5] = bench.dut.\u_flowq.u_desc_mem_5.u_macro .wclk;
  assign write_clock[6] = bench.dut.\u_flowq.u_desc_mem_6.u_macro .wclk;
  assign write_clock[7] = bench.dut.\u_flowq.u_desc_mem_7.u_macro .wclk;
  assign write_clock[8] = bench.dut.\u_head.u_shaper_mem.u_macro .wclk;
  assign write_clock[9] = bench.dut.\u_rank.u_state_mem.u_macro .wclk;

  assign write_enable[0] = bench.dut.\u_flowq.u_desc_mem_0.u_macro .wen_in;
  assign write_enable[1] = bench.dut.\u_flowq.u_desc_mem_1.u_macro .wen_in;
  assign write_enable[2] = bench.dut.\u_flowq.u_desc_mem_2.u_macro .wen_in;
  assign write_enable[3] = bench.dut.\u_flowq.u_desc_mem_3.u_macro .wen_in;
  assign write_enable[4] = bench.dut.\u_flowq.u_desc_mem_4.u_macro .wen_in;
  assign write_enable[5] = bench.dut.\u_flowq.u_desc_mem_5.u_macro .wen_in;
  assign write_enable[6] = bench.dut.\u_flowq.u_desc_mem_6.u_macro .wen_in;
  assign write_enable[7] = bench.dut.\u_flowq.u_desc_mem_7.u_macro .wen_in;
  assign write_enable[8] = bench.dut.\u_head.u_shaper_mem.u_macro .wen_in;
  assign write_enable[9] = bench.dut.\u_rank.u_state_mem.u_macro .wen_in;
`else
  assign gated[0] = bench.dut.u_clkctl.u_gate_rank.u_icg.GCLK;
  assign gated[1] = bench.dut.u_clkctl.u_gate_flowq.u_icg.GCLK;
  assign gated[2] = bench.dut.u_clkctl.u_gate_head.u_icg.GCLK;
  assign gated[3] = bench.dut.u_clkctl.u_gate_sched.u_icg.GCLK;
  assign gated[4] = bench.dut.u_clkctl.u_gate_elig.u_icg.GCLK;
  assign gated[5] = bench.dut.u_clkctl.u_gate_deq.u_icg.GCLK;

  assign read_clock[0] = bench.dut.u_flowq.u_desc_mem_0.u_macro.rclk;
  assign read_clock[1] = bench.dut.u_flowq.u_desc_mem_1.u_macro.rclk;
  assign read_clock[2] = bench.dut.u_flowq.u_desc_mem_2.u_macro.rclk;
  assign read_clock[3] = bench.dut.u_flowq.u_desc_mem_3.u_macro.rclk;
  assign read_clock[4] = bench.dut.u_flowq.u_desc_mem_4.u_macro.rclk;
  assign read_clock[5] = bench.dut.u_flowq.u_desc_mem_5.u_macro.rclk;
  assign read_clock[6] = bench.dut.u_flowq.u_desc_mem_6.u_macro.rclk;
  assign read_clock[7] = bench.dut.u_flowq.u_desc_mem_7.u_macro.rclk;
  assign read_clock[8] = bench.dut.u_head.u_shaper_mem.u_macro.rclk;
  assign read_clock[9] = bench.dut.u_rank.u_state_mem.u_macro.rclk;

  assign read_enable[0] = bench.dut.u_flowq.u_desc_mem_0.u_macro.ren_in;
  assign read_enable[1] = bench.dut.u_flowq.u_desc_mem_1.u_macro.ren_in;
  assign read_enable[2] = bench.dut.u_flowq.u_desc_mem_2.u_macro.ren_in;
  assign read_enable[3] = bench.dut.u_flowq.u_desc_mem_3.u_macro.ren_in;
  assign read_enable[4] = bench.dut.u_flowq.u_desc_mem_4.u_macro.ren_in;
  assign read_enable[5] = bench.dut.u_flowq.u_desc_mem_5.u_macro.ren_in;
  assign read_enable[6] = bench.dut.u_flowq.u_desc_mem_6.u_macro.ren_in;
  assign read_enable[7] = bench.dut.u_flowq.u_desc_mem_7.u_macro.ren_in;
  assign read_enable[8] = bench.dut.u_head.u_shaper_mem.u_macro.ren_in;
  assign read_enable[9] = bench.dut.u_rank.u_state_mem.u_macro.ren_in;

  assign write_clock[0] = bench.dut.u_flowq.u_desc_mem_0.u_macro.wclk;
  assign write_clock[1] = bench.dut.u_flowq.u_desc_mem_1.u_macro.wclk;
  assign write_clock[2] = bench.dut.u_flowq.u_desc_mem_2.u_macro.wclk;
  assign write_clock[3] = bench.dut.u_flowq.u_desc_mem_3.u_macro.wclk;
  assign write_clock[4] = bench.dut.u_flowq.u_desc_mem_4.u_macro.wclk;
  assign write_clock[5] = bench.dut.u_flowq.u_desc_mem_5.u_macro.wclk;
  assign write_clock[6] = bench.dut.u_flowq.u_desc_mem_6.u_macro.wclk;
  assign write_clock[7] = bench.dut.u_flowq.u_desc_mem_7.u_macro.wclk;
  assign write_clock[8] = bench.dut.u_head.u_shaper_mem.u_macro.wclk;
  assign write_clock[9] = bench.dut.u_rank.u_state_mem.u_macro.wclk;

  assign write_enable[0] = bench.dut.u_flowq.u_desc_mem_0.u_macro.wen_in;
  assign write_enable[1] = bench.dut.u_flowq.u_desc_mem_1.u_macro.wen_in;
  assign write_enable[2] = bench.dut.u_flowq.u_desc_mem_2.u_macro.wen_in;
  assign write_enable[3] = bench.dut.u_flowq.u_desc_mem_3.u_macro.wen_in;
  assign write_enable[4] = bench.dut.u_flowq.u_desc_mem_4.u_macro.wen_in;
  assign write_enable[5] = bench.dut.u_flowq.u_desc_mem_5.u_macro.wen_in;
  assign write_enable[6] = bench.dut.u_flowq.u_desc_mem_6.u_macro.wen_in;
  assign write_enable[7] = bench.dut.u_flowq.u_desc_mem_7.u_macro.wen_in;
  assign write_enable[8] = bench.dut.u_head.u_shaper_mem.u_macro.wen_in;
  assign write_enable[9] = bench.dut.u_rank.u_state_mem.u_macro.wen_in;
`endif

  // COUNTS
  // Each window counts the rising edges of every gated clock and the macro accesses, that is, an enable held
  // through the low phase ahead of a rising edge of the macro's clock.
  localparam int BEFORE  = 0;
  localparam int STRETCH = 1;
  localparam int AFTER   = 2;
  localparam string WINDOW_NAMES [3] = '{"before", "idle stretch", "after"};

  int          window;
  bit          stretch_seen;
  longint      window_cycles [3];
  longint      unit_edges [3][UNITS];
  longint      macro_reads [3][MACROS];
  longint      macro_writes [3][MACROS];
  logic [MACROS-1:0] read_enable_held;
  logic [MACROS-1:0] write_enable_held;

  initial begin
    window = BEFORE;
    stretch_seen = 0;
    for (int w = 0; w < 3; w++) begin
      window_cycles[w] = 0;
      for (int u = 0; u < UNITS; u++) begin
        unit_edges[w][u] = 0;
      end
      for (int m = 0; m < MACROS; m++) begin
        macro_reads[w][m] = 0;
        macro_writes[w][m] = 0;
      end
    end
  end

  always @(negedge bench.clk) begin
    read_enable_held = read_enable;
    write_enable_held = write_enable;
  end

  // The edge is read 100 ps after the core clock rises, when every gated copy of it has risen too.
  always @(posedge bench.clk) begin
    #(0.1);
    if (bench.idle_stretch) begin
      window = STRETCH;
      stretch_seen = 1;
    end else if (stretch_seen) begin
      window = AFTER;
    end
    if (bench.rst_n === 1'b1) begin
      window_cycles[window]++;
      for (int u = 0; u < UNITS; u++) begin
        if (gated[u] === 1'b1) begin
          unit_edges[window][u]++;
        end
      end
      for (int m = 0; m < MACROS; m++) begin
        if (read_clock[m] === 1'b1 && read_enable_held[m] !== 1'b0) begin
          macro_reads[window][m]++;
        end
        if (write_clock[m] === 1'b1 && write_enable_held[m] !== 1'b0) begin
          macro_writes[window][m]++;
        end
      end
    end
  end

  // VERDICT
  function automatic void fail(string message);
    $display("BENCH FAIL idle gating: %s", message);
  endfunction

  final begin
    longint slots;
    longint allowed;
    int     failures;
    failures = 0;
    for (int w = 0; w < 3; w++) begin
      $display("IDLE GATING %s: %0d cycles", WINDOW_NAMES[w], window_cycles[w]);
      for (int u = 0; u < UNITS; u++) begin
        $display("IDLE GATING %s: %s clock %0d edges", WINDOW_NAMES[w], UNIT_NAMES[u], unit_edges[w][u]);
      end
      for (int m = 0; m < MACROS; m++) begin
        if (macro_reads[w][m] != 0 || macro_writes[w][m] != 0) begin
          $display("IDLE GATING %s: %s %0d reads %0d writes", WINDOW_NAMES[w], MACRO_NAMES[m], macro_reads[w][m],
                   macro_writes[w][m]);
        end
      end
    end
    if (!stretch_seen || window_cycles[STRETCH] < SCRUB_CYCLES) begin
      fail($sformatf("no idle stretch of at least %0d core cycles was seen", SCRUB_CYCLES));
      failures++;
    end
    slots = window_cycles[STRETCH] / SCRUB_CYCLES + 1;
    for (int u = 0; u < UNITS; u++) begin
      allowed = SCRUB_WAKES[u] ? slots * SCRUB_EDGES : 0;
      if (unit_edges[STRETCH][u] > allowed) begin
        fail($sformatf("%s clock rose %0d times in %0d idle cycles, at most %0d allowed", UNIT_NAMES[u],
                       unit_edges[STRETCH][u], window_cycles[STRETCH], allowed));
        failures++;
      end
      if (unit_edges[BEFORE][u] == 0 || unit_edges[AFTER][u] == 0) begin
        fail($sformatf("%s clock did not run for the traffic %s the idle stretch", UNIT_NAMES[u],
                       unit_edges[BEFORE][u] == 0 ? "before" : "after"));
        failures++;
      end
    end
    for (int m = 0; m < MACROS; m++) begin
      allowed = m == SHAPER_MACRO ? slots * SCRUB_ACCESSES : 0;
      if (macro_reads[STRETCH][m] + macro_writes[STRETCH][m] > allowed) begin
        fail($sformatf("%s was read %0d and written %0d times in the idle stretch, at most %0d accesses allowed",
                       MACRO_NAMES[m], macro_reads[STRETCH][m], macro_writes[STRETCH][m], allowed));
        failures++;
      end
    end
    if (failures == 0) begin
      $display("IDLE GATING PASS");
    end
  end

endmodule
