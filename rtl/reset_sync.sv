// Turns an asynchronous active-low reset pin into a synchronous active-high reset.
module reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  logic stage1;
  logic stage2;

  // Both stages sample the pin, so assertion also takes two edges and every flop stays a plain scan flop
  always_ff @(posedge clk) begin
    stage1 <= ~reset_n_async;
    stage2 <= stage1;
  end

  assign reset = stage2;

endmodule
