// Reset port register
module xsch_reset (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n
);

  // Register the reset port
  // The port register carries no reset of its own: it is the reset.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

endmodule
