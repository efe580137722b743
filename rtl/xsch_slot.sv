// Slot phase counter
module xsch_slot (
  input  logic       clk,
  input  logic       reset_n,
  output logic [3:0] phase
);

  // Count the phase
  // Phase 0 is the cycle after a reset edge, which ends at the first
  // snapshot; the count then wraps every 16 cycles.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= 4'd0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

endmodule
