// Eligibility sorter: shaped flows wait here in time order until the time counter reaches them.
module pifo_elig
  import pifo_pkg::*;
(
  input  logic                   clk,
  input  logic                   gclk,
  input  logic                   reset,
  input  logic [TIME_BITS-1:0]   now,

  input  logic                   insert_valid,
  input  logic [FLOW_BITS-1:0]   insert_flow,
  input  logic [LEVEL_BITS-1:0]  insert_level,
  input  logic [TIME_BITS-1:0]   insert_time,
  output logic                   insert_accept,

  output logic                   move_valid,
  output logic [FLOW_BITS-1:0]   move_flow,
  output logic [LEVEL_BITS-1:0]  move_level,
  input  logic                   move_accept,

  output logic                   busy
);

  localparam int ENTRY_BITS = TIME_BITS + FLOW_BITS + LEVEL_BITS;

  // ENTRIES
  logic                  entry_valid [ELIG_ENTRIES];
  logic [ENTRY_BITS-1:0] entry_data  [ELIG_ENTRIES];   // time, flow, level
  logic [ENTRY_BITS-1:0] insert_data;

  assign insert_data = {insert_time, insert_flow, insert_level};

  // At most 32 flows are shaped, one entry each
  assign insert_accept = 1'b1;

  // INSERT PLACE
  // An entry moves up for the new one when it is empty or strictly later, so equal times keep arrival order.
  logic [ELIG_ENTRIES:0] displaced;

  always_comb begin
    for (int index = 0; index < ELIG_ENTRIES; index++) begin
      displaced[index] = ~entry_valid[index] |
                         time_before(insert_time, entry_data[index][ENTRY_BITS-1 -: TIME_BITS]);
    end
    displaced[ELIG_ENTRIES] = 1'b1;
  end

  // RELEASE
  logic release_first;

  assign release_first = entry_valid[0] & ~time_before(now, entry_data[0][ENTRY_BITS-1 -: TIME_BITS]) &
                         (~move_valid | move_accept);

  always_ff @(posedge gclk) begin
    if (reset) begin
      move_valid <= 1'b0;
    end else if (release_first) begin
      move_valid <= 1'b1;
      move_flow  <= entry_data[0][LEVEL_BITS +: FLOW_BITS];
      move_level <= entry_data[0][LEVEL_BITS-1:0];
    end else if (move_accept) begin
      move_valid <= 1'b0;
    end
  end

  // SHIFT AND INSERT
  // Each entry holds, takes the one above when the first is released, the one below when the new one goes
  // under it, or the new one. Under a release the places are counted in the list without the first entry.
  for (genvar index = 0; index < ELIG_ENTRIES; index++) begin : g_entry
    logic                  above_valid;
    logic [ENTRY_BITS-1:0] above_data;
    logic                  below_valid;
    logic [ENTRY_BITS-1:0] below_data;
    logic                  below_displaced;
    logic                  shift_in;
    logic                  shift_new;
    logic                  insert_in;
    logic                  insert_new;

    if (index == ELIG_ENTRIES - 1) begin : g_top
      assign above_valid = 1'b0;
      assign above_data  = entry_data[index];
    end else begin : g_inner
      assign above_valid = entry_valid[index + 1];
      assign above_data  = entry_data[index + 1];
    end

    if (index == 0) begin : g_bottom
      assign below_valid     = 1'b0;
      assign below_data      = entry_data[index];
      assign below_displaced = 1'b0;
    end else begin : g_upper
      assign below_valid     = entry_valid[index - 1];
      assign below_data      = entry_data[index - 1];
      assign below_displaced = displaced[index - 1];
    end

    assign shift_in   = insert_valid & displaced[index + 1];
    assign shift_new  = index == 0 || !displaced[index];
    assign insert_in  = insert_valid & displaced[index];
    assign insert_new = ~below_displaced;

    always_ff @(posedge gclk) begin
      if (reset) begin
        entry_valid[index] <= 1'b0;
      end else if (release_first) begin
        if (!shift_in) begin
          entry_valid[index] <= above_valid;
          entry_data[index]  <= above_data;
        end else if (shift_new) begin
          entry_valid[index] <= 1'b1;
          entry_data[index]  <= insert_data;
        end
      end else if (insert_in) begin
        entry_valid[index] <= insert_new | below_valid;
        entry_data[index]  <= insert_new ? insert_data : below_data;
      end
    end
  end

  assign busy = entry_valid[0] | move_valid;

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
      assert (!(insert_valid & entry_valid[ELIG_ENTRIES-1] & ~release_first))
        else $error("pifo_elig: insert into a full sorter");
    end
  end

endmodule
