// Multicast store wrapper
module xsch_sram_mc (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [49:0] write_data,
  output logic [49:0] read_data
);

  logic        chip_enable;
  logic        macro_clk;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] macro_read_data;
  // verilator lint_on UNUSEDSIGNAL

  // Hold the macro idle in test mode
  assign chip_enable = enable & !test_mode;

  // Clock the macro only in the cycles that access it
  // The kit's view charges every clock edge the same, enabled or not.
  xsch_cg u_clock_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .enable    (enable),
    .gated_clk (macro_clk)
  );

  // Store the multicast cells
  // Bits 63:50 of the word are unused and written 0.
  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   ({14'd0, write_data}),
    .rd_out  (macro_read_data)
  );

  // Return the used bits
  assign read_data = macro_read_data[49:0];

endmodule
