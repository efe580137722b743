// VOQ state register file wrapper
module xsch_rf_voq (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [38:0] write_data,
  output logic [38:0] read_data
);

  logic        macro_read_enable;
  logic        macro_write_enable;
  logic        read_clk;
  logic        write_clk;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] macro_read_data;
  // verilator lint_on UNUSEDSIGNAL

  // Hold the macro idle in test mode
  assign macro_read_enable = read_enable & !test_mode;
  assign macro_write_enable = write_enable & !test_mode;

  // Clock each port only in the cycles that use it
  // The kit's view charges every clock edge of either port the same,
  // enabled or not, so the two ports are gated apart.
  xsch_cg u_read_clock_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .enable    (read_enable),
    .gated_clk (read_clk)
  );

  xsch_cg u_write_clock_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .enable    (write_enable),
    .gated_clk (write_clk)
  );

  // Store the VOQ state words
  // Both ports run on gated copies of clk; writes are whole words, and bits 63:39 of
  // the word are unused and written 0.
  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_read_data),
    .wclk      (write_clk),
    .wen_in    (macro_write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({25'd0, write_data}),
    .wmask_in  ({64{1'b1}})
  );

  // Return the used bits
  assign read_data = macro_read_data[38:0];

endmodule
