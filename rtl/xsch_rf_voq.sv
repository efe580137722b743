// VOQ state register file wrapper
module xsch_rf_voq (
  input  logic        clk,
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
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] macro_read_data;
  // verilator lint_on UNUSEDSIGNAL

  // Hold the macro idle in test mode
  assign macro_read_enable = read_enable & !test_mode;
  assign macro_write_enable = write_enable & !test_mode;

  // Store the VOQ state words
  // Both ports run on clk; writes are whole words, and bits 63:39 of
  // the word are unused and written 0.
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_read_data),
    .wclk      (clk),
    .wen_in    (macro_write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({25'd0, write_data}),
    .wmask_in  ({64{1'b1}})
  );

  // Return the used bits
  assign read_data = macro_read_data[38:0];

endmodule
