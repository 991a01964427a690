// Core end of the register crossing, register decode, counters, time counter and initialization.
module pifo_csr
  import pifo_pkg::*;
#(
  parameter int N_FLOWS = 128
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   fab_reset,
  input  logic                   scan_en,

  // CROSSING
  input  logic                   cross_request,
  input  logic [15:0]            cross_address,
  input  logic                   cross_write,
  input  logic [31:0]            cross_wdata,
  output logic                   cross_ack,
  output logic [31:0]            cross_rdata,
  output logic                   cross_error,
  output logic                   core_ready,

  // SHARED STATE
  output logic [TIME_BITS-1:0]   now,
  output logic                   init_active,
  output logic [FLOW_BITS-1:0]   init_address,
  output logic [LEVELS-1:0]      level_edf,

  // MEMORY ACCESS
  output logic                   cfg_rank_request,
  output logic                   cfg_rank_write,
  output logic [FLOW_BITS-1:0]   cfg_rank_address,
  output logic [CFG_BITS-1:0]    cfg_rank_wdata,
  input  logic                   cfg_rank_done,
  input  logic [CFG_BITS-1:0]    cfg_rank_rdata,
  output logic                   cfg_rate_request,
  output logic                   cfg_rate_write,
  output logic [FLOW_BITS-1:0]   cfg_rate_address,
  output logic [RATE_BITS-1:0]   cfg_rate_wdata,
  input  logic                   cfg_rate_done,
  input  logic [RATE_BITS-1:0]   cfg_rate_rdata,

  // SHAPED FLAGS
  output logic                   cfg_flag_valid,
  output logic [FLOW_BITS-1:0]   cfg_flag_flow,
  output logic                   cfg_flag_set,
  input  logic                   cfg_flag_is_set,
  input  logic [5:0]             shaped_count,

  // STATUS EVENTS
  input  logic                   event_enqueue,
  input  logic                   event_drop,
  input  logic                   event_raise,
  input  logic                   event_dequeue,
  input  logic                   event_request_overflow,
  input  logic [4:0]             rank_stage_held
);

  localparam logic [31:0] ID_VALUE   = 32'h5046_0102;
  localparam int          DATA_BITS  = 28;   // the highest register field ends at bit 27
  localparam int          INDEX_BITS = 9;    // flow number field of the flow registers

  // REGISTER INDEX (address bits 5:2 in the global page)
  localparam logic [3:0] REG_ID             = 4'h0;
  localparam logic [3:0] REG_STATUS         = 4'h1;
  localparam logic [3:0] REG_LEVEL_EDF      = 4'h2;
  localparam logic [3:0] REG_ENQ_COUNT      = 4'h4;
  localparam logic [3:0] REG_DEQ_COUNT      = 4'h5;
  localparam logic [3:0] REG_DROP_COUNT     = 4'h6;
  localparam logic [3:0] REG_RAISE_COUNT    = 4'h7;
  localparam logic [3:0] REG_OVERFLOW_COUNT = 4'h8;
  localparam logic [3:0] REG_TIME           = 4'h9;
  localparam logic [3:0] REG_QUEUED         = 4'hA;
  localparam int          QUEUED_BITS        = 12;

  // TIME COUNTER
  always_ff @(posedge clk) begin
    if (reset) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // INITIALIZATION
  always_ff @(posedge clk) begin
    if (reset) begin
      init_active <= 1'b1;
      init_address <= '0;
      core_ready <= 1'b0;
    end else begin
      if (init_active) begin
        init_address <= init_address + 1'b1;
      end
      if (init_address == FLOW_BITS'(N_FLOWS - 1)) begin
        init_active <= 1'b0;
      end
      core_ready <= ~init_active;
    end
  end

  // STATUS COUNTERS
  logic [31:0] enq_count;
  logic [31:0] deq_count;
  logic [31:0] drop_count;
  logic [31:0] raise_count;
  logic [31:0] overflow_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      enq_count <= '0;
      deq_count <= '0;
    end else begin
      enq_count <= enq_count + 32'(event_enqueue);
      deq_count <= deq_count + 32'(event_dequeue);
    end
  end

  // RARE EVENT COUNTERS
  // Drops, raises and request overflows are rare at any load, so each counter is clocked only for its event
  // and for the core reset that clears it.
  logic drop_clk;
  logic raise_clk;
  logic overflow_clk;

  clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (reset | event_drop),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  clock_gate u_raise_gate (
    .clk         (clk),
    .enable      (reset | event_raise),
    .test_enable (scan_en),
    .gated_clk   (raise_clk)
  );

  clock_gate u_overflow_gate (
    .clk         (clk),
    .enable      (reset | event_request_overflow),
    .test_enable (scan_en),
    .gated_clk   (overflow_clk)
  );

  always_ff @(posedge drop_clk) begin
    if (reset) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count + 32'(event_drop);
    end
  end

  always_ff @(posedge raise_clk) begin
    if (reset) begin
      raise_count <= '0;
    end else begin
      raise_count <= raise_count + 32'(event_raise);
    end
  end

  always_ff @(posedge overflow_clk) begin
    if (reset) begin
      overflow_count <= '0;
    end else begin
      overflow_count <= overflow_count + 32'(event_request_overflow);
    end
  end

  // DESCRIPTORS HELD
  // Those counted at E4 and not yet dequeued, and those in the rank pipeline ahead of the count. The block
  // holds fewer than 2**QUEUED_BITS, so the difference of the counters' low bits is exact across their wrap.
  logic [QUEUED_BITS-1:0] queued;

  always_comb begin
    queued = enq_count[QUEUED_BITS-1:0] - deq_count[QUEUED_BITS-1:0];
    for (int stage = 0; stage < 5; stage++) begin
      queued = queued + QUEUED_BITS'(rank_stage_held[stage]);
    end
  end

  // REQUEST SYNCHRONIZER
  logic request_seen;

  sync_2ff u_request_sync (
    .clk      (clk),
    .reset    (fab_reset),
    .data_in  (cross_request),
    .data_out (request_seen)
  );

  // ACCESS CAPTURE
  // The fabric end holds address and data while its request is high, so they are taken once the request
  // has passed the synchronizer.
  logic                   acknowledge;
  logic                   cancelled;
  logic                   decode_pending;
  logic                   flag_pending;
  logic                   engine_busy;
  logic                   start;
  logic                   finish;
  logic [15:2]            access_address;
  logic                   access_write;
  logic [DATA_BITS-1:0]   access_data;

  assign engine_busy = decode_pending | cfg_rank_request | cfg_rate_request;
  assign start = request_seen & ~acknowledge & ~engine_busy & core_ready;

  // The held access and the response load once an access, so each has its own gate
  logic access_clk;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (start) begin
      access_address <= cross_address[15:2];
      access_write <= cross_write;
      access_data <= cross_wdata[DATA_BITS-1:0];
    end
  end

  // DECODE
  logic [INDEX_BITS-1:0]  access_index;
  logic [3:0]             register_index;
  logic                   global_page;
  logic                   flow_page;
  logic                   rate_register;
  logic                   register_known;
  logic                   refused;
  logic [31:0]            register_data;

  assign access_index = access_address[11:3];
  assign register_index = access_address[5:2];
  assign global_page = (access_address[15:12] == 4'h0) & (access_address[11:6] == '0);
  assign flow_page = (access_address[15:12] == 4'h1) & ({1'b0, access_index} < (INDEX_BITS + 1)'(N_FLOWS));
  assign rate_register = access_address[2];

  always_comb begin
    register_known = 1'b1;
    register_data = '0;
    case (register_index)
      REG_ID: begin
        register_data = ID_VALUE;
      end
      REG_STATUS: begin
        register_data[13:8] = shaped_count;
        register_data[0] = core_ready;
      end
      REG_LEVEL_EDF: begin
        register_data[LEVELS-1:0] = level_edf;
      end
      REG_ENQ_COUNT: begin
        register_data = enq_count;
      end
      REG_DEQ_COUNT: begin
        register_data = deq_count;
      end
      REG_DROP_COUNT: begin
        register_data = drop_count;
      end
      REG_RAISE_COUNT: begin
        register_data = raise_count;
      end
      REG_OVERFLOW_COUNT: begin
        register_data = overflow_count;
      end
      REG_TIME: begin
        register_data[TIME_BITS-1:0] = now;
      end
      REG_QUEUED: begin
        register_data[QUEUED_BITS-1:0] = queued;
      end
      default: begin
        register_known = 1'b0;
      end
    endcase
  end

  // Formula 3 is refused, and so is a rate that would set a flag beyond the sorter's 32 entries. On the global
  // page a write to any register but LEVEL_EDF is refused, since the others are read-only.
  always_comb begin
    refused = 1'b1;
    if (global_page) begin
      refused = ~register_known | (access_write & (register_index != REG_LEVEL_EDF));
    end else if (flow_page & ~rate_register) begin
      refused = access_write & (access_data[1:0] == 2'd3);
    end else if (flow_page) begin
      refused = access_write & cfg_flag_set & ~cfg_flag_is_set & (shaped_count == 6'(SHAPED_LIMIT));
    end
  end

  // ACCESS ENGINE
  // The engine finishes an access even when the fabric reset cuts it, so the memories and flags stay
  // consistent, and then withholds the acknowledge from the fabric end that no longer waits for it.
  assign finish = (decode_pending & (refused | global_page)) | cfg_rank_done | cfg_rate_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_pending <= 1'b0;
      cfg_rank_request <= 1'b0;
      cfg_rate_request <= 1'b0;
      flag_pending <= 1'b0;
      cfg_flag_valid <= 1'b0;
      level_edf <= '0;
    end else begin
      decode_pending <= start;
      cfg_flag_valid <= cfg_rate_done & flag_pending;
      if (decode_pending & ~refused & flow_page) begin
        cfg_rank_request <= ~rate_register;
        cfg_rate_request <= rate_register;
        flag_pending <= rate_register & access_write;
      end
      if (cfg_rank_done) begin
        cfg_rank_request <= 1'b0;
      end
      if (cfg_rate_done) begin
        cfg_rate_request <= 1'b0;
      end
      if (decode_pending & global_page & access_write & (register_index == REG_LEVEL_EDF)) begin
        level_edf <= access_data[LEVELS-1:0];
      end
    end
  end

  // RESPONSE
  logic [31:0] response_data;
  logic        response_error;

  logic response_clk;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (decode_pending | cfg_rank_done | cfg_rate_done),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (decode_pending) begin
      response_data <= register_data;
      response_error <= refused;
    end else if (cfg_rank_done) begin
      response_data <= {4'b0, cfg_rank_rdata[16:5], 9'b0, cfg_rank_rdata[4:2], 2'b0, cfg_rank_rdata[1:0]};
    end else if (cfg_rate_done) begin
      response_data <= 32'(cfg_rate_rdata);
    end
  end

  always_ff @(posedge clk) begin
    cancelled <= fab_reset | (cancelled & ~start);
  end

  always_ff @(posedge clk) begin
    if (reset | fab_reset) begin
      acknowledge <= 1'b0;
    end else if (finish) begin
      acknowledge <= ~cancelled;
    end else if (~request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  assign cross_ack = acknowledge;
  assign cross_rdata = response_data;
  assign cross_error = response_error;

  // MEMORY AND FLAG REQUESTS
  assign cfg_rank_write = access_write;
  assign cfg_rank_address = access_address[9:3];
  assign cfg_rank_wdata = {access_data[27:16], access_data[6:4], access_data[1:0]};
  assign cfg_rate_write = access_write;
  assign cfg_rate_address = access_address[9:3];
  assign cfg_rate_wdata = access_data[RATE_BITS-1:0];
  assign cfg_flag_flow = access_address[9:3];
  assign cfg_flag_set = access_data[RATE_BITS-1:0] != '0;

endmodule
