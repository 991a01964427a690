`timescale 1ns/1ps

module scan_flush_bench;

  localparam int    CHAINS    = 16;
  localparam real   PERIOD_NS = 10.0;
  localparam int    MARGIN    = 64;   // pattern bits beyond the longest chain

  // CLOCKS
  // Both clocks run in phase in shift mode, so every chain moves one place a cycle
  logic clk = 1'b0;
  logic fab_clk = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #(PERIOD_NS / 2.0) fab_clk = ~fab_clk;

  // DUT
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              enq_ready;
  logic              deq_valid;
  logic [47:0]       deq_desc;
  logic [6:0]        deq_flow;
  logic              ahb_hreadyout;
  logic              ahb_hresp;
  logic [31:0]       ahb_hrdata;

  pifo_sched dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .fab_clk       (fab_clk),
    .fab_rst_n     (1'b1),
    .enq_valid     (1'b0),
    .enq_ready     (enq_ready),
    .enq_desc      (48'b0),
    .enq_flow      (7'b0),
    .deq_req       (1'b0),
    .deq_valid     (deq_valid),
    .deq_ready     (1'b0),
    .deq_desc      (deq_desc),
    .deq_flow      (deq_flow),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'b0),
    .ahb_htrans    (2'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b0),
    .ahb_hwdata    (32'b0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest;

  // PATTERNS
  bit     pattern [CHAINS][$];
  int     wrong_true [CHAINS];
  int     wrong_inverted [CHAINS];
  int     first_true [CHAINS];       // first shift that breaks each polarity
  int     first_inverted [CHAINS];
  logic [31:0] lfsr [CHAINS];

  function automatic bit next_bit(int chain);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  initial begin
    int failed;
    bit expected;

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1) begin
        $display("SCAN FAIL: no length for chain %0d (+length%0d=N)", c, c);
        $finish;
      end
      longest = length[c] > longest ? length[c] : longest;
      lfsr[c] = 32'h9E37_79B9 ^ (32'h0101_0101 * (c + 1));
      wrong_true[c] = 0;
      wrong_inverted[c] = 0;
      first_true[c] = -1;
      first_inverted[c] = -1;
    end

    // FLUSH
    // Zeros first, so that every flop holds a known value before the pattern goes in
    scan_en = 1'b1;
    scan_in = '0;
    repeat (longest + 4) @(negedge clk);

    // SHIFT
    // At each falling edge the output has settled from the rising edge before. Bit m of a chain of length n
    // went in at edge m and must come out at falling edge m + n.
    for (int m = 0; m < longest + MARGIN; m++) begin
      for (int c = 0; c < CHAINS; c++) begin
        expected = m >= length[c] ? pattern[c][m - length[c]] : 1'b0;
        if (scan_out[c] !== expected) begin
          first_true[c] = wrong_true[c]++ == 0 ? m : first_true[c];
        end
        if (scan_out[c] !== !expected) begin
          first_inverted[c] = wrong_inverted[c]++ == 0 ? m : first_inverted[c];
        end
        pattern[c].push_back(next_bit(c));
        scan_in[c] = pattern[c][m];
      end
      @(negedge clk);
    end

    // VERDICT
    // A chain may invert its data (every flop drives the next from QN), so either polarity passes, but the
    // whole stream must keep it.
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (wrong_true[c] == 0 || wrong_inverted[c] == 0) begin
        $display("CHAIN %0d length %0d ok %s", c, length[c], wrong_true[c] == 0 ? "true" : "inverted");
      end else if (wrong_true[c] <= wrong_inverted[c]) begin
        failed++;
        $display("CHAIN %0d length %0d broken: %0d of %0d bits wrong, the first at shift %0d",
                 c, length[c], wrong_true[c], longest + MARGIN, first_true[c]);
      end else begin
        failed++;
        $display("CHAIN %0d length %0d broken: %0d of %0d bits wrong inverted, the first at shift %0d",
                 c, length[c], wrong_inverted[c], longest + MARGIN, first_inverted[c]);
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
