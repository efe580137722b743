// Memory port duty of a bench run
module memory_duty_tb;

  // Name the port kinds in print order
  // Each group has a register file with a read and a write port, a
  // unicast store and a multicast store, one enable pin each.
  localparam int GROUPS = 8;
  localparam int KINDS = 4;
  localparam string KIND_NAME [KINDS] = '{"rf_read", "rf_write", "uc_store", "mc_store"};

  // Enable pins of each group, one bit a kind
  logic [KINDS-1:0] enable_pin [GROUPS];

  // Counts of the run
  longint edges;
  longint cycles;
  longint unknown_edges;
  longint enabled_cycles [GROUPS][KINDS];

  // Run the bench as it is
  bellis_xsch_tb u_bench ();

  // Read the enable pins at the macro instances
  for (genvar g = 0; g < GROUPS; g++) begin : g_pins
    assign enable_pin[g][0] = u_bench.dut.g_group[g].u_group.u_rf_voq.u_macro.ren_in;
    assign enable_pin[g][1] = u_bench.dut.g_group[g].u_group.u_rf_voq.u_macro.wen_in;
    assign enable_pin[g][2] = u_bench.dut.g_group[g].u_group.u_sram_uc.u_macro.ce_in;
    assign enable_pin[g][3] = u_bench.dut.g_group[g].u_group.u_sram_mc.u_macro.ce_in;
  end

  // Clear the counts
  initial begin
    edges = 0;
    cycles = 0;
    unknown_edges = 0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 0; k < KINDS; k++) begin
        enabled_cycles[g][k] = 0;
      end
    end
    $display("DUTY counting: %0d groups, %0d port kinds, at the rising edges of bellis_xsch.clk out of reset", GROUPS, KINDS);
  end

  // Count each edge of the block's clock out of reset
  // The block is out of reset where its reset register holds 1; the pins
  // read here hold the values that the edge samples.
  always @(posedge u_bench.dut.clk) begin
    edges++;
    if (u_bench.dut.reset_n === 1'b1) begin
      cycles++;
      for (int g = 0; g < GROUPS; g++) begin
        // Record a pin that is neither 0 nor 1
        if ($isunknown(enable_pin[g])) begin
          unknown_edges++;
          if (unknown_edges == 1) begin
            $display("DUTY ERROR enable pins of group %0d are %b at time %0t", g, enable_pin[g], $time);
          end
        end
        for (int k = 0; k < KINDS; k++) begin
          if (enable_pin[g][k] === 1'b1) begin
            enabled_cycles[g][k]++;
          end
        end
      end
    end
  end

  // Format one duty figure
  function automatic string duty_line(string label, longint enabled, longint total);
    return $sformatf("DUTY %s: %0d of %0d cycles, %.1f%%", label, enabled, total, 100.0 * real'(enabled) / real'(total));
  endfunction

  // Print the duties at the end of the run
  final begin
    string test_name;
    int seed;
    real period_ns;
    longint kind_enabled;
    int lowest_group;
    int highest_group;

    // Name the run
    if (!$value$plusargs("test=%s", test_name)) test_name = "(none given)";
    if (!$value$plusargs("seed=%d", seed)) seed = -1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.0;
    $display("DUTY run: test %s, seed %0d, period %.3f ns; %0d cycles out of reset of %0d clock edges",
             test_name, seed, period_ns, cycles, edges);

    // Refuse a run that counted nothing or read unknown pins
    if (cycles == 0) begin
      $display("DUTY ERROR no cycle counted: the block never left reset");
      $error("memory duty: no cycle counted");
    end else if (unknown_edges != 0) begin
      $display("DUTY ERROR %0d group edges with an unknown enable pin", unknown_edges);
      $error("memory duty: unknown enable pins");
    end else begin
      for (int k = 0; k < KINDS; k++) begin
        // Print each group
        kind_enabled = 0;
        lowest_group = 0;
        highest_group = 0;
        for (int g = 0; g < GROUPS; g++) begin
          $display("%s", duty_line($sformatf("%s group %0d", KIND_NAME[k], g), enabled_cycles[g][k], cycles));
          kind_enabled += enabled_cycles[g][k];
          if (enabled_cycles[g][k] < enabled_cycles[lowest_group][k]) lowest_group = g;
          if (enabled_cycles[g][k] > enabled_cycles[highest_group][k]) highest_group = g;
        end

        // Print the kind over all groups
        $display("%s", duty_line($sformatf("%s all", KIND_NAME[k]), kind_enabled, GROUPS * cycles));
        $display("DUTY %s lowest: group %0d, %.1f%%", KIND_NAME[k], lowest_group,
                 100.0 * real'(enabled_cycles[lowest_group][k]) / real'(cycles));
        $display("DUTY %s highest: group %0d, %.1f%%", KIND_NAME[k], highest_group,
                 100.0 * real'(enabled_cycles[highest_group][k]) / real'(cycles));
      end
    end
  end

endmodule
