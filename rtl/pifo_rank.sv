// Enqueue port register and rank pipeline with the rank-state memory.
module pifo_rank
  import pifo_pkg::*;
#(
  parameter int N_FLOWS = 128
) (
  input  logic                   clk,
  input  logic                   gclk,
  input  logic                   reset,
  input  logic                   port_reset,

  // ENQUEUE PORT
  input  logic                   enq_valid,
  output logic                   enq_ready,
  input  logic [DESC_BITS-1:0]   enq_desc,
  input  logic [FLOW_BITS-1:0]   enq_flow,

  // INITIALIZATION AND SHARED STATE
  input  logic                   init_active,
  input  logic [FLOW_BITS-1:0]   init_address,
  input  logic [TIME_BITS-1:0]   now,
  input  logic [VTIME_BITS-1:0]  level_vtime [LEVELS],
  input  logic [TAG_BITS-1:0]    level_stag [LEVELS],

  // FLOW QUEUE
  output logic [FLOW_BITS-1:0]   e1_flow,
  input  logic [COUNT_BITS-1:0]  e1_count,
  output logic                   e4_valid,
  output logic [FLOW_BITS-1:0]   e4_flow,
  output logic [RANK_BITS-1:0]   e4_rank,
  output logic [DESC_BITS-1:0]   e4_desc,
  output logic                   tail_busy,
  output logic                   busy,

  // CONFIGURATION ACCESS
  input  logic                   cfg_request,
  input  logic                   cfg_write,
  input  logic [FLOW_BITS-1:0]   cfg_address,
  input  logic [CFG_BITS-1:0]    cfg_wdata,
  output logic                   cfg_done,
  output logic [CFG_BITS-1:0]    cfg_rdata,

  // STATUS EVENTS
  output logic                   event_enqueue,
  output logic                   event_drop,

  // DESCRIPTORS AHEAD OF THE ENQUEUE COUNT
  // The port register and E1 to E3 hold descriptors that are not yet counted, and E4 one that its count
  // takes at the coming edge unless it is dropped
  output logic [4:0]             stage_held
);

  localparam int WORD_BITS      = 64;
  localparam int PRODUCT_BITS   = LENGTH_BITS + FACTOR_BITS;
  localparam int INCREMENT_BITS = PRODUCT_BITS - 3;
  localparam int SOURCES        = 5;   // s4, s5, s6, s7 and the memory word

  // PORT REGISTER
  logic                   s0_valid;
  logic                   s0_cfg;
  logic [DESC_BITS-1:0]   s0_desc;
  logic [FLOW_BITS-1:0]   s0_flow;

  // E1
  logic                   s1_valid;
  logic                   s1_cfg;
  logic [DESC_BITS-1:0]   s1_desc;
  logic [FLOW_BITS-1:0]   s1_flow;
  logic                   s1_match2;
  logic                   s1_match3;
  logic                   s1_match4;
  logic [1:0]             s1_ahead;   // accepted packets of the same flow in s2 to s4
  logic                   s1_drop;

  // E2
  logic                   s2_valid;
  logic                   s2_cfg;
  logic                   s2_drop;
  logic [DESC_BITS-1:0]   s2_desc;
  logic [FLOW_BITS-1:0]   s2_flow;
  logic [WORD_BITS-1:0]   s2_word;
  logic [INCREMENT_BITS-1:0] s2_increment;
  logic [SOURCES-1:0]     s2_select;

  // E3
  logic                   s3_valid;
  logic                   s3_cfg;
  logic                   s3_drop;
  logic [DESC_BITS-1:0]   s3_desc;
  logic [FLOW_BITS-1:0]   s3_flow;
  logic [1:0]             s3_formula;
  logic [LEVEL_BITS-1:0]  s3_level;
  logic [DEADLINE_BITS-1:0] s3_deadline;
  logic [FINISH_BITS-1:0] s3_stored_finish;
  logic [INCREMENT_BITS-1:0] s3_increment;
  logic [SOURCES-1:0]     s3_select;
  logic [FINISH_BITS-1:0] base_finish;
  logic [VTIME_BITS-1:0]  vtime;
  logic [FINISH_BITS-1:0] vtime_fixed;
  logic [FINISH_BITS-1:0] vtime_distance;
  logic                   vtime_ahead;
  logic [FINISH_BITS-1:0] finish_from_vtime;
  logic [FINISH_BITS-1:0] finish_from_base;
  logic [TAG_BITS-1:0]    fair_tag;
  logic [TAG_BITS-1:0]    new_tag;
  logic [FINISH_BITS-1:0] new_finish;

  // E4 AND FORWARDING
  logic                   s4_valid;
  logic                   s4_cfg;
  logic                   s4_drop;
  logic [DESC_BITS-1:0]   s4_desc;
  logic [FLOW_BITS-1:0]   s4_flow;
  logic [RANK_BITS-1:0]   s4_rank;
  logic [FINISH_BITS-1:0] s4_finish;
  logic                   s5_live;
  logic [FLOW_BITS-1:0]   s5_flow;
  logic [FINISH_BITS-1:0] s5_finish;
  logic                   s6_live;
  logic [FLOW_BITS-1:0]   s6_flow;
  logic [FINISH_BITS-1:0] s6_finish;
  logic [FINISH_BITS-1:0] s7_finish;

  // MEMORY PORTS
  logic                   cfg_started;
  logic                   cfg_waiting;
  logic [WORD_BITS-1:0]   read_data;
  logic                   write_enable;
  logic [FLOW_BITS-1:0]   write_address;
  logic [WORD_BITS-1:0]   write_data;
  logic                   mask_state;
  logic                   mask_config;

  // CONFIGURATION SLOT
  // A waiting access lowers enq_ready for one cycle, and the empty slot behind it carries the access down
  // the pipeline. A read uses the slot's E1 read and a write its E4 write slot. The marker goes on past E2
  // only for a write, so no marker outlives its access.
  assign cfg_waiting = cfg_request & ~cfg_started;
  assign cfg_done = (s2_cfg & ~cfg_write) | s4_cfg;
  assign cfg_rdata = s2_word[CFG_BITS-1:0];

  // The handshake and the slot's first step run on the ungated clock, because a request can arrive while
  // the unit's clock is off.
  // enq_ready clears one edge ahead of the core's reset, so no descriptor is transferred at an edge in reset.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      enq_ready <= 1'b0;
    end else begin
      enq_ready <= ~init_active & ~cfg_waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_started <= 1'b0;
      s0_valid <= 1'b0;
      s0_cfg <= 1'b0;
    end else begin
      cfg_started <= cfg_waiting | (cfg_started & ~cfg_done);
      s0_valid <= enq_valid & enq_ready;
      s0_cfg <= cfg_started & ~enq_ready;
    end
  end

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (enq_valid & enq_ready) begin
      s0_desc <= enq_desc;
      s0_flow <= enq_flow;
    end
  end

  // E1
  always_ff @(posedge gclk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s1_cfg <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s1_cfg <= s0_cfg;
    end
  end

  always_ff @(posedge gclk) begin
    s1_desc <= s0_desc;
    s1_flow <= s0_flow;
  end

  // Drop test, counting the accepted packets of this flow that the ring count does not hold yet
  assign e1_flow = s1_flow;
  assign s1_match2 = s2_valid & ~s2_drop & (s2_flow == s1_flow);
  assign s1_match3 = s3_valid & ~s3_drop & (s3_flow == s1_flow);
  assign s1_match4 = s4_valid & ~s4_drop & (s4_flow == s1_flow);
  assign s1_ahead = {1'b0, s1_match2} + {1'b0, s1_match3} + {1'b0, s1_match4};
  assign s1_drop = ({1'b0, s1_flow} >= (FLOW_BITS + 1)'(N_FLOWS))
                 | (({1'b0, e1_count} + {3'b0, s1_ahead}) >= 5'(SLOTS));

  // E2
  always_ff @(posedge gclk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s2_cfg <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_cfg <= s1_cfg;
    end
  end

  always_ff @(posedge gclk) begin
    s2_drop <= s1_drop;
    s2_desc <= s1_desc;
    s2_flow <= s1_flow;
    s2_word <= read_data;
  end

  // Length times factor over 2^17 tag units, kept with 15 fraction bits
  assign s2_increment = INCREMENT_BITS'((PRODUCT_BITS'(s2_desc[DESC_BITS-3 -: LENGTH_BITS])
                                         * PRODUCT_BITS'(s2_word[CFG_BITS-1 -: FACTOR_BITS])) >> 3);

  // Newest state first, since the packets one to four ahead sit in s4 to s7 when this one reaches E3
  always_comb begin
    s2_select = '0;
    if (s3_valid & ~s3_drop & (s3_flow == s2_flow)) begin
      s2_select[0] = 1'b1;
    end else if (s4_valid & ~s4_drop & (s4_flow == s2_flow)) begin
      s2_select[1] = 1'b1;
    end else if (s5_live & (s5_flow == s2_flow)) begin
      s2_select[2] = 1'b1;
    end else if (s6_live & (s6_flow == s2_flow)) begin
      s2_select[3] = 1'b1;
    end else begin
      s2_select[4] = 1'b1;
    end
  end

  // E3
  always_ff @(posedge gclk) begin
    if (reset) begin
      s3_valid <= 1'b0;
      s3_cfg <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_cfg <= s2_cfg & cfg_write;
    end
  end

  always_ff @(posedge gclk) begin
    s3_drop <= s2_drop;
    s3_desc <= s2_desc;
    s3_flow <= s2_flow;
    s3_formula <= s2_word[1:0];
    s3_level <= s2_word[4:2];
    s3_deadline <= s2_word[5 +: DEADLINE_BITS];
    s3_stored_finish <= s2_word[WORD_BITS-1 -: FINISH_BITS];
    s3_increment <= s2_increment;
    s3_select <= s2_select;
  end

  always_comb begin
    base_finish = s3_stored_finish & {FINISH_BITS{s3_select[4]}};
    base_finish = base_finish | (s4_finish & {FINISH_BITS{s3_select[0]}});
    base_finish = base_finish | (s5_finish & {FINISH_BITS{s3_select[1]}});
    base_finish = base_finish | (s6_finish & {FINISH_BITS{s3_select[2]}});
    base_finish = base_finish | (s7_finish & {FINISH_BITS{s3_select[3]}});
  end

  // Both sums are formed beside the compare, so the loop holds one carry chain and a select
  assign vtime = level_vtime[s3_level];
  assign vtime_fixed = {vtime, FINISH_FRACTION'(0)};
  assign vtime_distance = vtime_fixed - base_finish;
  assign vtime_ahead = ~vtime_distance[FINISH_BITS-1];
  assign finish_from_vtime = vtime_fixed + FINISH_BITS'(s3_increment);
  assign finish_from_base = base_finish + FINISH_BITS'(s3_increment);
  assign fair_tag = vtime_ahead ? vtime[TAG_BITS-1:0] : base_finish[FINISH_FRACTION +: TAG_BITS];

  always_comb begin
    new_finish = base_finish;
    case (s3_formula)
      FORMULA_SFQ: begin
        new_tag = fair_tag;
        new_finish = vtime_ahead ? finish_from_vtime : finish_from_base;
      end
      FORMULA_EDF: begin
        new_tag = now[EDF_SHIFT +: TAG_BITS] + TAG_BITS'(s3_deadline);
      end
      default: begin
        new_tag = level_stag[s3_level];
      end
    endcase
  end

  // E4
  always_ff @(posedge gclk) begin
    if (reset) begin
      s4_valid <= 1'b0;
      s4_cfg <= 1'b0;
      s5_live <= 1'b0;
      s6_live <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_cfg <= s3_cfg;
      s5_live <= e4_valid;
      s6_live <= s5_live;
    end
  end

  always_ff @(posedge gclk) begin
    s4_drop <= s3_drop;
    s4_desc <= s3_desc;
    s4_flow <= s3_flow;
    s4_rank <= {s3_level, new_tag};
    s4_finish <= new_finish;
    s5_flow <= s4_flow;
    s5_finish <= s4_finish;
    s6_flow <= s5_flow;
    s6_finish <= s5_finish;
    s7_finish <= s6_finish;
  end

  assign e4_valid = s4_valid & ~s4_drop;
  assign e4_flow = s4_flow;
  assign e4_rank = s4_rank;
  assign e4_desc = s4_desc;
  assign event_enqueue = e4_valid;
  assign event_drop = s4_valid & s4_drop;
  assign stage_held = {e4_valid, s3_valid, s2_valid, s1_valid, s0_valid};

  // RANK-STATE MEMORY
  // Initialization writes the whole word with zeros, a state write only the last finish and a
  // configuration write only the configuration fields.
  assign write_enable = init_active | e4_valid | s4_cfg;
  assign mask_state = init_active | ~s4_cfg;
  assign mask_config = init_active | s4_cfg;

  always_comb begin
    write_address = s4_cfg ? cfg_address : s4_flow;
    if (init_active) begin
      write_address = init_address;
    end
  end

  assign write_data = {s4_finish, cfg_wdata} & {WORD_BITS{~init_active}};

  sram_1r1w_128x64 u_state_mem (
    .clk           (gclk),
    .read_enable   (s0_valid | s0_cfg),
    .read_address  (s0_cfg ? cfg_address : s0_flow),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    ({{FINISH_BITS{mask_state}}, {CFG_BITS{mask_config}}})
  );

  // OCCUPANCY
  assign tail_busy = s2_valid | s3_valid | s4_valid;
  assign busy = s0_valid | s1_valid | tail_busy | s5_live | s6_live | cfg_request | init_active;

  // CHECKS
  // The checks wait for the first reset, because a random start leaves the checked state random until then.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && reset_seen) begin
      assert (!(cfg_request && init_active))
        else $error("pifo_rank: configuration access during initialization");
    end
  end

endmodule
