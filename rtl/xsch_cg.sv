// Clock gate wrapper
module xsch_cg (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  input  logic enable,
  output logic gated_clk
);

  logic cell_enable;

  // Open the gate during reset
  // Gated registers reset synchronously, so the gate passes every edge
  // while reset_n is low.
  assign cell_enable = enable | !reset_n;

  // Gate the clock
  ICGx1_ASAP7_75t_R u_cell (
    .GCLK (gated_clk),
    .ENA  (cell_enable),
    .SE   (test_mode),
    .CLK  (clk)
  );

endmodule
