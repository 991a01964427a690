// Dequeue port: request counter, output FIFO and output register.
module pifo_deq
  import pifo_pkg::*;
(
  input  logic                   clk,
  input  logic                   gclk,
  input  logic                   reset,
  input  logic                   port_reset,

  // DEQUEUE PORT
  input  logic                   deq_req,
  output logic                   deq_valid,
  input  logic                   deq_ready,
  output logic [DESC_BITS-1:0]   deq_desc,
  output logic [FLOW_BITS-1:0]   deq_flow,

  // TAKE
  input  logic                   head_hold,
  output logic                   pop_allowed,
  input  logic                   pop_valid,
  input  logic                   pop_data_valid,
  input  logic [DESC_BITS-1:0]   pop_data_desc,
  input  logic [FLOW_BITS-1:0]   pop_data_flow,

  // STATUS EVENTS
  output logic                   event_dequeue,
  output logic                   event_request_overflow,

  output logic                   busy
);

  localparam int REQUEST_BITS = $clog2(REQUEST_LIMIT + 1);
  localparam int POINTER_BITS = $clog2(OUT_FIFO_DEPTH) + 1;

  // REQUESTS
  logic                    request_q;
  logic [REQUEST_BITS-1:0] request_count;
  logic                    request_taken;

  assign event_request_overflow = request_q & (request_count == REQUEST_BITS'(REQUEST_LIMIT)) & ~pop_valid;
  assign request_taken = request_q & ~event_request_overflow;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_q <= 1'b0;
      request_count <= '0;
    end else begin
      request_q <= deq_req;
      request_count <= request_count + REQUEST_BITS'(request_taken) - REQUEST_BITS'(pop_valid);
    end
  end

  // OUTPUT FIFO
  logic [DESC_BITS+FLOW_BITS-1:0] fifo [OUT_FIFO_DEPTH];
  logic [POINTER_BITS-1:0]        write_pointer;
  logic [POINTER_BITS-1:0]        read_pointer;
  logic [POINTER_BITS-1:0]        fill;
  logic                           fifo_empty;
  logic                           room;
  logic                           output_load;

  assign fill = write_pointer - read_pointer;
  assign fifo_empty = fill == '0;
  // Room for this take and for the one whose data is on its way in
  assign room = fill + POINTER_BITS'(pop_data_valid) < POINTER_BITS'(OUT_FIFO_DEPTH);
  assign pop_allowed = ((request_count != '0) | request_q) & room & ~head_hold;
  assign output_load = ~deq_valid | deq_ready;

  always_ff @(posedge gclk) begin
    if (pop_data_valid) begin
      fifo[write_pointer[POINTER_BITS-2:0]] <= {pop_data_flow, pop_data_desc};
    end
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (pop_data_valid) begin
        write_pointer <= write_pointer + POINTER_BITS'(1);
      end
      if (output_load & ~fifo_empty) begin
        read_pointer <= read_pointer + POINTER_BITS'(1);
      end
    end
  end

  // OUTPUT REGISTER
  // deq_valid clears one edge ahead of the core's reset, so no descriptor is transferred at an edge in reset; the
  // gate is open at that edge whenever deq_valid is high, since it counts as busy.
  always_ff @(posedge gclk) begin
    if (port_reset) begin
      deq_valid <= 1'b0;
    end else if (output_load) begin
      deq_valid <= ~fifo_empty;
    end
    if (output_load & ~fifo_empty) begin
      {deq_flow, deq_desc} <= fifo[read_pointer[POINTER_BITS-2:0]];
    end
  end

  assign event_dequeue = deq_valid & deq_ready;
  assign busy = (request_count != '0) | request_q | ~fifo_empty | deq_valid | pop_data_valid;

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
      assert (!(pop_data_valid && fill == POINTER_BITS'(OUT_FIFO_DEPTH)))
        else $error("pifo_deq: write into a full output FIFO");
    end
  end

endmodule
