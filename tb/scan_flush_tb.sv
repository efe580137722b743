// Scan chain flush bench

module scan_flush_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Chains of the stitching
  localparam int CHAINS = 16;

  // Shift clock
  localparam realtime PERIOD = 10ns;

  // Cycles beyond twice the longest chain
  localparam int EXTRA_CYCLES = 64;

  // Bits a found delay must match at least
  localparam int MATCH_MINIMUM = 64;

  // Ports of the design
  logic         clk;
  logic         rst_n;
  logic [1:0]   enq_valid;
  logic [1:0]   enq_mc;
  logic [9:0]   enq_input;
  logic [63:0]  enq_dest;
  logic [31:0]  enq_ptr;
  logic [3:0]   enq_class;
  logic [31:0]  egr_ready;
  logic         gnt_beat_valid;
  logic [2:0]   gnt_beat;
  logic [3:0]   gnt_valid;
  logic [19:0]  gnt_input;
  logic [63:0]  gnt_ptr;
  logic [3:0]   gnt_last;
  logic [1:0]   gnt_drop_valid;
  logic [31:0]  gnt_drop_ptr;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic         test_mode;
  logic [15:0]  scan_out;

  // Chain lengths, streams and what came out
  int           chain_length [CHAINS];
  bit           stream [CHAINS][$];
  logic         observed [CHAINS][$];
  int           cycles;
  int           seed;
  bit [30:0]    lfsr;
  int           failures;

  // Layout netlist
  bellis_xsch u_design (
    .clk            (clk),
    .rst_n          (rst_n),
    .enq_valid      (enq_valid),
    .enq_mc         (enq_mc),
    .enq_input      (enq_input),
    .enq_dest       (enq_dest),
    .enq_ptr        (enq_ptr),
    .enq_class      (enq_class),
    .egr_ready      (egr_ready),
    .gnt_beat_valid (gnt_beat_valid),
    .gnt_beat       (gnt_beat),
    .gnt_valid      (gnt_valid),
    .gnt_input      (gnt_input),
    .gnt_ptr        (gnt_ptr),
    .gnt_last       (gnt_last),
    .gnt_drop_valid (gnt_drop_valid),
    .gnt_drop_ptr   (gnt_drop_ptr),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .test_mode      (test_mode),
    .scan_out       (scan_out)
  );

  // Run the shift clock
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk = !clk;
    end
  end

  // Draw the next stream bit
  // A 31-bit shift register with taps 31 and 28 repeats only after
  // 2^31 - 1 bits.
  function automatic bit next_bit();
    lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
    return lfsr[0];
  endfunction

  // Find how a chain's output follows its input
  // Tries every delay with both polarities and returns the first that
  // agrees with every bit from that delay on, or -1.
  function automatic int found_delay(int chain, output bit inverted);
    for (int delay = 1; delay <= cycles - MATCH_MINIMUM; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit agrees;
        agrees = 1'b1;
        for (int cycle = delay; cycle < cycles && agrees; cycle++) begin
          if (observed[chain][cycle] !== (stream[chain][cycle - delay] ^ polarity[0])) begin
            agrees = 1'b0;
          end
        end
        if (agrees) begin
          inverted = polarity[0];
          return delay;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  // Judge one chain
  // Each SDFH cell drives on QN the complement of the bit it took, and the
  // stitching joins each QN, through buffers at most, to the next flop's SI
  // and the last one to scan_out, so a chain inverts its stream when its
  // length is odd.
  function automatic bit chain_passes(int chain);
    int length;
    bit inverted;
    int mismatches;
    int unknowns;
    int first_difference;
    int delay;
    bit delay_inverted;
    string polarity;
    string finding;
    length = chain_length[chain];
    inverted = length % 2 == 1;
    polarity = inverted ? "inverted" : "not inverted";
    mismatches = 0;
    unknowns = 0;
    first_difference = -1;

    // Compare every bit once the chain is full
    for (int cycle = length; cycle < cycles; cycle++) begin
      if ($isunknown(observed[chain][cycle])) begin
        unknowns++;
      end else if (observed[chain][cycle] !== (stream[chain][cycle - length] ^ inverted)) begin
        mismatches++;
      end
      if (first_difference < 0 && mismatches + unknowns > 0) begin
        first_difference = cycle;
      end
    end

    // Report a pass
    if (mismatches == 0 && unknowns == 0) begin
      $display("chain %2d PASS: length %0d, %s, %0d bits checked", chain, length, polarity, cycles - length);
      return 1'b1;
    end

    // Name what the output follows instead
    delay = found_delay(chain, delay_inverted);
    if (unknowns > 0) begin
      finding = $sformatf("%0d bits unknown", unknowns);
    end else if (delay < 0) begin
      finding = $sformatf("the output follows the input at no delay up to %0d cycles", cycles - MATCH_MINIMUM);
    end else if (delay != length) begin
      finding = $sformatf("length mismatch: the output follows the input %0d cycles later, %s", delay, delay_inverted ? "inverted" : "not inverted");
    end else begin
      finding = $sformatf("polarity mismatch: the output follows the input %0d cycles later, %s", delay, delay_inverted ? "inverted" : "not inverted");
    end
    $error("chain %2d FAIL: expected length %0d, %s; %0d of %0d bits differ from shift cycle %0d; %s",
           chain, length, polarity, mismatches + unknowns, cycles - length, first_difference, finding);
    return 1'b0;
  endfunction

  initial begin
    int longest;

    // Read the chain lengths
    // They come from the stitching's chain report, never from the netlist
    // under test.
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain]) || chain_length[chain] < 1) begin
        $fatal(1, "scan flush: no length for chain %0d (+chain_length_%0d=N)", chain, chain);
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    cycles = 2 * longest + EXTRA_CYCLES;
    $display("scan flush: %0d chains, longest %0d flops, %0d shift cycles of %0.0f ns, seed %0d", CHAINS, longest, cycles, PERIOD / 1ns, seed);

    // Draw one stream a chain
    lfsr = 31'(seed) ^ 31'h5A5A_5A5A;
    if (lfsr == '0) begin
      lfsr = 31'h1;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream[chain].push_back(next_bit());
      end
    end

    // Hold every input but the test controls at 0
    rst_n = 1'b0;
    enq_valid = '0;
    enq_mc = '0;
    enq_input = '0;
    enq_dest = '0;
    enq_ptr = '0;
    enq_class = '0;
    egr_ready = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = '0;
    ahb_hwdata = '0;
    ahb_hready = 1'b0;
    scan_in = '0;

    // Enter shift mode
    // test_mode opens every clock gate and scan_en selects SI on every flop.
    test_mode = 1'b1;
    scan_en = 1'b1;

    // Shift the streams
    // Outputs are read and inputs changed on the falling edge, half a
    // period away from the rising edge that shifts.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain].push_back(scan_out[chain]);
        scan_in[chain] = stream[chain][cycle];
      end
      if (cycle % 1000 == 999) begin
        $display("scan flush: %0d of %0d shift cycles", cycle + 1, cycles);
      end
    end

    // Judge every chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!chain_passes(chain)) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("FLUSH PASS");
    end else begin
      $error("FLUSH FAIL: %0d of %0d chains fail", failures, CHAINS);
    end
    $finish;
  end

endmodule
