// Pulse check of the clock gates below the root gates in the testbench's workload run, at RTL and on the netlists.
module tb_gate_pulses;

  tb_pifo bench ();

  // NAMES
  localparam int FLOWS          = 128;
  localparam int CSR_GATES      = 5;       // on the free-running clock
  localparam int GATES          = FLOWS + CSR_GATES;
  localparam int FLOW_BITS      = 7;
  localparam int REQUEST_BITS   = 6;
  localparam int POINTER_BITS   = 3;
  localparam int REQUEST_LIMIT  = 63;
  localparam int OUT_FIFO_DEPTH = 4;
  localparam int DROP           = FLOWS;
  localparam int RAISE          = FLOWS + 1;
  localparam int OVERFLOW       = FLOWS + 2;
  localparam int ACCESS         = FLOWS + 3;
  localparam int RESPONSE       = FLOWS + 4;
  localparam int NAMED_FAILURES = 8;       // flow gates named one by one, the rest counted

  function automatic string gate_name(input int gate);
    case (gate)
      DROP:     return "u_csr.u_drop_gate";
      RAISE:    return "u_csr.u_raise_gate";
      OVERFLOW: return "u_csr.u_overflow_gate";
      ACCESS:   return "u_csr.u_access_gate";
      RESPONSE: return "u_csr.u_response_gate";
      default:  return $sformatf("u_flowq.g_flow[%0d].u_gate", gate);
    endcase
  endfunction

  // PROBES
  logic [FLOWS-1:0]        flow_clock;
  logic [CSR_GATES-1:0]    csr_clock;
  logic                    root_clock;       // the flow queues' root gate
  logic                    port_reset;
  logic                    core_reset_held;
  logic                    core_reset;
  logic                    s4_valid;
  logic                    s4_drop;
  logic [FLOW_BITS-1:0]    s4_flow;
  logic                    insert_valid;
  logic [FLOW_BITS-1:0]    insert_flow;
  logic                    first_valid;
  logic [FLOW_BITS-1:0]    first_flow;
  logic [FLOW_BITS-1:0]    pop_q_flow;
  logic [FLOW_BITS-1:0]    head_flow;
  logic [FLOW_BITS-1:0]    move_flow;
  logic                    flag_valid;
  logic [FLOW_BITS-1:0]    flag_flow;
  logic [FLOWS-1:0]        clear_shaped;
  logic [FLOWS-1:0]        in_head;
  logic [FLOWS-1:0]        in_elig;
  logic                    raise;
  logic                    request_q;
  logic [REQUEST_BITS-1:0] request_count;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    pop_q_valid;
  logic                    head_hold;
  logic                    request_seen;
  logic                    acknowledge;
  logic                    decode_pending;
  logic                    rank_request;
  logic                    rate_request;
  logic                    core_ready;
  logic                    access_write;
  logic                    s2_cfg;
  logic                    s4_cfg;
  logic                    rate_done;

  assign core_reset = port_reset & core_reset_held;

`ifdef NETLIST_NAMES
  // Written for each netlist from its flop and gate names; the flops have only an inverted output
  `include "gate_pulses_names.svh"
`else
  for (genvar f = 0; f < FLOWS; f++) begin : g_flow
    assign flow_clock[f] = bench.dut.u_flowq.g_flow[f].u_gate.u_icg.GCLK;
  end
  assign csr_clock[0] = bench.dut.u_csr.u_drop_gate.u_icg.GCLK;
  assign csr_clock[1] = bench.dut.u_csr.u_raise_gate.u_icg.GCLK;
  assign csr_clock[2] = bench.dut.u_csr.u_overflow_gate.u_icg.GCLK;
  assign csr_clock[3] = bench.dut.u_csr.u_access_gate.u_icg.GCLK;
  assign csr_clock[4] = bench.dut.u_csr.u_response_gate.u_icg.GCLK;
  assign root_clock = bench.dut.u_clkctl.u_gate_flowq.u_icg.GCLK;

  assign port_reset = bench.dut.u_core_reset_sync.stage2;
  assign core_reset_held = bench.dut.core_reset_held;
  assign s4_valid = bench.dut.u_rank.s4_valid;
  assign s4_drop = bench.dut.u_rank.s4_drop;
  assign s4_flow = bench.dut.u_rank.s4_flow;
  assign insert_valid = bench.dut.u_sched.insert.valid;
  assign insert_flow = bench.dut.u_sched.insert.flow;
  assign first_valid = bench.dut.u_sched.entries[0].valid;
  assign first_flow = bench.dut.u_sched.entries[0].flow;
  assign pop_q_flow = bench.dut.u_flowq.pop_q_flow;
  assign head_flow = bench.dut.u_head.result_flow;
  assign move_flow = bench.dut.u_elig.move_flow;
  assign flag_valid = bench.dut.u_csr.cfg_flag_valid;
  assign flag_flow = bench.dut.u_csr.access_address[9:3];
  assign clear_shaped = bench.dut.u_flowq.clear_shaped;
  assign in_head = bench.dut.u_flowq.in_head;
  assign in_elig = bench.dut.u_flowq.in_elig;
  assign raise = bench.dut.u_sched.event_raise;
  assign request_q = bench.dut.u_deq.request_q;
  assign request_count = bench.dut.u_deq.request_count;
  assign write_pointer = bench.dut.u_deq.write_pointer;
  assign read_pointer = bench.dut.u_deq.read_pointer;
  assign pop_q_valid = bench.dut.u_flowq.pop_q_valid;
  assign head_hold = bench.dut.u_head.head_hold;
  assign request_seen = bench.dut.u_csr.u_request_sync.stage2;
  assign acknowledge = bench.dut.u_csr.acknowledge;
  assign decode_pending = bench.dut.u_csr.decode_pending;
  assign rank_request = bench.dut.u_csr.cfg_rank_request;
  assign rate_request = bench.dut.u_csr.cfg_rate_request;
  assign core_ready = bench.dut.u_csr.core_ready;
  assign access_write = bench.dut.u_csr.access_write;
  assign s2_cfg = bench.dut.u_rank.s2_cfg;
  assign s4_cfg = bench.dut.u_rank.s4_cfg;
  assign rate_done = bench.dut.u_head.cfg_done;
`endif

  // ENABLES
  // Each enable is rebuilt from the flops 100 ps into the low phase before the edge, after the testbench has
  // driven scan_en on the falling edge. Three terms take more than two flops. The request overflow is a request
  // at the limit with no take, so the take is rebuilt from the request counter, the output FIFO's pointers, the
  // head stage's hold and the two sorter heads. An access starts when the synchronized request finds the engine
  // idle, and the rank state's configuration is done in S2 for a read and in S4 for a write.
  function automatic logic [FLOWS-1:0] flow_select(input logic valid, input logic [FLOW_BITS-1:0] flow);
    return valid ? FLOWS'(1) << flow : '0;
  endfunction

  logic [GATES-1:0]        enable_held;
  logic                    reset_held;
  logic [POINTER_BITS-1:0] fill;
  logic                    room;
  logic                    take;
  logic                    overflow;
  logic                    start;
  logic                    rank_done;

  always @(negedge bench.clk) begin
    #(0.1);
    fill = write_pointer - read_pointer;
    room = fill + POINTER_BITS'(pop_q_valid) < POINTER_BITS'(OUT_FIFO_DEPTH);
    take = ((request_count != '0) | request_q) & room & ~head_hold & (insert_valid | first_valid);
    overflow = request_q & (request_count == REQUEST_BITS'(REQUEST_LIMIT)) & ~take;
    start = request_seen & ~acknowledge & ~(decode_pending | rank_request | rate_request) & core_ready;
    rank_done = (s2_cfg & ~access_write) | s4_cfg;

    enable_held[FLOWS-1:0] = {FLOWS{core_reset | bench.scan_en}} | flow_select(s4_valid & ~s4_drop, s4_flow)
                             | flow_select(1'b1, insert_flow) | flow_select(1'b1, first_flow)
                             | flow_select(1'b1, pop_q_flow) | flow_select(1'b1, head_flow)
                             | flow_select(1'b1, move_flow)
                             | flow_select(flag_valid, flag_flow) | (clear_shaped & ~in_head & ~in_elig);
    enable_held[DROP] = core_reset | bench.scan_en | (s4_valid & s4_drop);
    enable_held[RAISE] = core_reset | bench.scan_en | raise;
    enable_held[OVERFLOW] = core_reset | bench.scan_en | overflow;
    enable_held[ACCESS] = bench.scan_en | start;
    enable_held[RESPONSE] = bench.scan_en | decode_pending | rank_done | rate_done;
    reset_held = core_reset;
  end

  // COUNTS
  // Counting starts on the first edge after a low phase with the core reset asserted, so the reset term is
  // checked from the power-on reset on. Every later edge is judged, 100 ps after the core clock rises.
  bit        counting;
  longint    core_edges;
  longint    root_edges;
  longint    pulses [GATES];
  longint    enabled [GATES];
  longint    extra [GATES];
  longint    missed [GATES];
  longint    unknown [GATES];
  realtime   first_extra [GATES];
  realtime   first_missed [GATES];
  realtime   first_unknown [GATES];
  logic [GATES-1:0] gated;
  logic [GATES-1:0] parent;
  logic      open_edge;

  initial begin
    counting = 0;
    core_edges = 0;
    root_edges = 0;
    for (int g = 0; g < GATES; g++) begin
      pulses[g] = 0;
      enabled[g] = 0;
      extra[g] = 0;
      missed[g] = 0;
      unknown[g] = 0;
    end
  end

  always @(posedge bench.clk) begin
    #(0.1);
    if (reset_held === 1'b1) begin
      counting = 1;
    end
    if (counting) begin
      gated = {csr_clock, flow_clock};
      parent = {{CSR_GATES{bench.clk}}, {FLOWS{root_clock}}};
      core_edges++;
      if (root_clock === 1'b1) begin
        root_edges++;
      end
      for (int g = 0; g < GATES; g++) begin
        open_edge = enable_held[g] & parent[g];
        if (gated[g] === 1'b1) begin
          pulses[g]++;
        end
        if (open_edge === 1'b1) begin
          enabled[g]++;
        end
        if ($isunknown({gated[g], open_edge})) begin
          if (unknown[g] == 0) begin
            first_unknown[g] = $realtime;
          end
          unknown[g]++;
        end else if (gated[g] && !open_edge) begin
          if (extra[g] == 0) begin
            first_extra[g] = $realtime;
          end
          extra[g]++;
        end else if (!gated[g] && open_edge) begin
          if (missed[g] == 0) begin
            first_missed[g] = $realtime;
          end
          missed[g]++;
        end
      end
    end
  end

  // VERDICT
  function automatic real percent(input longint part, input longint whole);
    return whole == 0 ? 0.0 : 100.0 * part / whole;
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL gate pulses: %s", message);
  endfunction

  final begin
    longint flow_pulses;
    longint flow_enabled;
    int     lowest;
    int     highest;
    int     failed_flows;
    int     failures;
    flow_pulses = 0;
    flow_enabled = 0;
    lowest = 0;
    highest = 0;
    failed_flows = 0;
    failures = 0;
    for (int f = 0; f < FLOWS; f++) begin
      flow_pulses += pulses[f];
      flow_enabled += enabled[f];
      lowest = pulses[f] < pulses[lowest] ? f : lowest;
      highest = pulses[f] > pulses[highest] ? f : highest;
    end

    $display("GATE PULSES core clock: %0d edges from the first core reset, %0d of them on the flow queues' root clock",
             core_edges, root_edges);
    $display("GATE PULSES flow gates: %0d pulses in %0d enabled edges, open on %0.2f%% of the root clock's edges (flow %0d %0.2f%% to flow %0d %0.2f%%)",
             flow_pulses, flow_enabled, percent(flow_pulses, root_edges * FLOWS), lowest,
             percent(pulses[lowest], root_edges), highest, percent(pulses[highest], root_edges));
    for (int g = FLOWS; g < GATES; g++) begin
      $display("GATE PULSES %s: %0d pulses in %0d enabled edges, open on %0.3f%% of the core clock's edges",
               gate_name(g), pulses[g], enabled[g], percent(pulses[g], core_edges));
    end

    if (core_edges == 0) begin
      fail("the core reset was never seen asserted, so no edge was judged");
      failures++;
    end
    for (int g = 0; g < GATES; g++) begin
      if (extra[g] == 0 && missed[g] == 0 && unknown[g] == 0) begin
        continue;
      end
      failures++;
      if (g < FLOWS) begin
        failed_flows++;
        if (failed_flows > NAMED_FAILURES) begin
          continue;
        end
      end
      if (extra[g] != 0) begin
        fail($sformatf("%s pulsed on %0d edges with its enable low, first at %0.3f ns", gate_name(g), extra[g],
                       first_extra[g]));
      end
      if (missed[g] != 0) begin
        fail($sformatf("%s stayed shut on %0d edges with its enable high and its clock running, first at %0.3f ns",
                       gate_name(g), missed[g], first_missed[g]));
      end
      if (unknown[g] != 0) begin
        fail($sformatf("%s had an unknown clock or enable on %0d edges, first at %0.3f ns", gate_name(g),
                       unknown[g], first_unknown[g]));
      end
    end
    if (failed_flows > NAMED_FAILURES) begin
      fail($sformatf("%0d more flow gates failed, %0d in all", failed_flows - NAMED_FAILURES, failed_flows));
    end
    if (failures == 0) begin
      $display("GATE PULSES PASS");
    end
  end

endmodule
