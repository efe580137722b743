// Enqueue admission and FIFOs
module xsch_enqueue (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic [3:0]   phase,
  input  logic [1:0]   enq_valid,
  input  logic [1:0]   enq_mc,
  input  logic [9:0]   enq_input,
  input  logic [63:0]  enq_dest,
  input  logic [31:0]  enq_ptr,
  input  logic [3:0]   enq_class,
  input  logic [31:0]  uc_valid,
  input  logic [31:0]  unstaged,
  output logic [7:0]   op_valid,
  output logic [15:0]  op_input,
  output logic [7:0]   op_mc,
  output logic [255:0] op_dest,
  output logic [127:0] op_ptr,
  output logic [15:0]  op_class,
  output logic [1:0]   gnt_drop_valid,
  output logic [31:0]  gnt_drop_ptr,
  output logic [1:0]   count_enq_uc,
  output logic [1:0]   count_enq_mc,
  output logic [1:0]   count_drop_fifo,
  output logic [1:0]   count_drop_fanout,
  output logic [1:0]   count_drop_uc_limit,
  output logic [1:0]   count_drop_mc_limit
);

  // Port registers
  logic [1:0]  port_valid;
  logic [1:0]  port_mc;
  logic [9:0]  port_input;
  logic [63:0] port_dest;
  logic [31:0] port_ptr;
  logic [3:0]  port_class;

  // Enqueue FIFOs, eight entries a group
  logic [1:0]  entry_input [8][8];
  logic [7:0]  entry_mc    [8];
  logic [31:0] entry_dest  [8][8];
  logic [15:0] entry_ptr   [8][8];
  logic [1:0]  entry_class [8][8];
  logic [2:0]  write_index [8];
  logic [2:0]  read_index  [8];
  logic [3:0]  fill        [8];

  // Cells held by each input
  logic [6:0]  uc_count [32];
  logic [6:0]  mc_count [32];
  logic [31:0] unstaged_held;

  // Limits
  logic [31:0] uc_full;
  logic [31:0] uc_near;
  logic [31:0] mc_full;
  logic [31:0] mc_near;
  logic [7:0]  fifo_full;
  logic [7:0]  fifo_near;

  // Lanes
  logic [4:0]  input_0;
  logic [4:0]  input_1;
  logic [2:0]  group_0;
  logic [2:0]  group_1;
  logic        same_group;
  logic        same_input;
  logic        fanout_drop_0;
  logic        fifo_drop_0;
  logic        uc_drop_0;
  logic        mc_drop_0;
  logic        admit_0;
  logic        fanout_drop_1;
  logic        fifo_full_1;
  logic        uc_full_1;
  logic        mc_full_1;
  logic        fifo_drop_1;
  logic        uc_drop_1;
  logic        mc_drop_1;
  logic        admit_1;
  logic        drop_0;
  logic        drop_1;

  // FIFO steps
  logic [7:0]  push_0;
  logic [7:0]  push_1;
  logic [2:0]  write_index_1 [8];
  logic        pop_phase;
  logic [7:0]  pop;

  // Count steps
  logic [31:0] uc_rise_0;
  logic [31:0] uc_rise_1;
  logic [31:0] mc_rise_0;
  logic [31:0] mc_rise_1;
  logic [31:0] uc_fall;

  // Register the enqueue ports
  always_ff @(posedge clk) begin
    port_valid <= enq_valid;
    port_mc <= enq_mc;
    port_input <= enq_input;
    port_dest <= enq_dest;
    port_ptr <= enq_ptr;
    port_class <= enq_class;
  end

  // Flag counts and FIFOs at their limits
  // A count never passes 64 and a fill never passes 8.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      uc_full[i] = uc_count[i][6];
      uc_near[i] = uc_count[i] == 7'd63;
      mc_full[i] = mc_count[i][6];
      mc_near[i] = mc_count[i] == 7'd63;
    end
    for (int g = 0; g < 8; g++) begin
      fifo_full[g] = fill[g][3];
      fifo_near[g] = fill[g] == 4'd7;
    end
  end

  // Name the lanes
  assign input_0 = port_input[4:0];
  assign input_1 = port_input[9:5];
  assign group_0 = input_0[4:2];
  assign group_1 = input_1[4:2];
  assign same_group = group_0 == group_1;
  assign same_input = input_0 == input_1;

  // Check lane 0
  // Rules in order: zero fanout, FIFO full, unicast limit, multicast limit.
  assign fanout_drop_0 = port_valid[0] & port_mc[0] & (port_dest[31:0] == 32'd0);
  assign fifo_drop_0 = port_valid[0] & !fanout_drop_0 & fifo_full[group_0];
  assign uc_drop_0 = port_valid[0] & !port_mc[0] & !fifo_full[group_0] & uc_full[input_0];
  assign mc_drop_0 = port_valid[0] & !fanout_drop_0 & !fifo_full[group_0] & port_mc[0] & mc_full[input_0];
  assign drop_0 = fanout_drop_0 | fifo_drop_0 | uc_drop_0 | mc_drop_0;
  assign admit_0 = port_valid[0] & !drop_0;

  // Check lane 1 behind lane 0
  // Lane 0's admission at the same edge counts against the FIFO and
  // the input's limits.
  assign fifo_full_1 = fifo_full[group_1] | (fifo_near[group_1] & admit_0 & same_group);
  assign uc_full_1 = uc_full[input_1] | (uc_near[input_1] & admit_0 & !port_mc[0] & same_input);
  assign mc_full_1 = mc_full[input_1] | (mc_near[input_1] & admit_0 & port_mc[0] & same_input);
  assign fanout_drop_1 = port_valid[1] & port_mc[1] & (port_dest[63:32] == 32'd0);
  assign fifo_drop_1 = port_valid[1] & !fanout_drop_1 & fifo_full_1;
  assign uc_drop_1 = port_valid[1] & !port_mc[1] & !fifo_full_1 & uc_full_1;
  assign mc_drop_1 = port_valid[1] & !fanout_drop_1 & !fifo_full_1 & port_mc[1] & mc_full_1;
  assign drop_1 = fanout_drop_1 | fifo_drop_1 | uc_drop_1 | mc_drop_1;
  assign admit_1 = port_valid[1] & !drop_1;

  // Return drops and count reasons
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gnt_drop_valid <= 2'd0;
      gnt_drop_ptr <= 32'd0;
      count_enq_uc <= 2'd0;
      count_enq_mc <= 2'd0;
      count_drop_fifo <= 2'd0;
      count_drop_fanout <= 2'd0;
      count_drop_uc_limit <= 2'd0;
      count_drop_mc_limit <= 2'd0;
    end else begin
      gnt_drop_valid <= {drop_1, drop_0};
      gnt_drop_ptr[15:0] <= drop_0 ? port_ptr[15:0] : 16'd0;
      gnt_drop_ptr[31:16] <= drop_1 ? port_ptr[31:16] : 16'd0;
      count_enq_uc <= {1'b0, admit_0 & !port_mc[0]} + {1'b0, admit_1 & !port_mc[1]};
      count_enq_mc <= {1'b0, admit_0 & port_mc[0]} + {1'b0, admit_1 & port_mc[1]};
      count_drop_fifo <= {1'b0, fifo_drop_0} + {1'b0, fifo_drop_1};
      count_drop_fanout <= {1'b0, fanout_drop_0} + {1'b0, fanout_drop_1};
      count_drop_uc_limit <= {1'b0, uc_drop_0} + {1'b0, uc_drop_1};
      count_drop_mc_limit <= {1'b0, mc_drop_0} + {1'b0, mc_drop_1};
    end
  end

  // Push admitted lanes and pop at +3 to +10
  // Lane 1 lands behind lane 0 when both enter one FIFO.
  assign pop_phase = (phase >= 4'd3) & (phase <= 4'd10);

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      push_0[g] = admit_0 & (group_0 == 3'(g));
      push_1[g] = admit_1 & (group_1 == 3'(g));
      write_index_1[g] = write_index[g] + {2'd0, push_0[g]};
      pop[g] = pop_phase & (fill[g] != 4'd0);
    end
  end

  // Move the FIFO pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int g = 0; g < 8; g++) begin
        write_index[g] <= 3'd0;
        read_index[g] <= 3'd0;
        fill[g] <= 4'd0;
      end
    end else begin
      for (int g = 0; g < 8; g++) begin
        write_index[g] <= write_index_1[g] + {2'd0, push_1[g]};
        read_index[g] <= read_index[g] + {2'd0, pop[g]};
        fill[g] <= fill[g] + {3'd0, push_0[g]} + {3'd0, push_1[g]} - {3'd0, pop[g]};
      end
    end
  end

  // Write the FIFO entries
  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      for (int k = 0; k < 8; k++) begin
        if (push_0[g] && write_index[g] == 3'(k)) begin
          entry_input[g][k] <= input_0[1:0];
          entry_mc[g][k] <= port_mc[0];
          entry_dest[g][k] <= port_dest[31:0];
          entry_ptr[g][k] <= port_ptr[15:0];
          entry_class[g][k] <= port_class[1:0];
        end else if (push_1[g] && write_index_1[g] == 3'(k)) begin
          entry_input[g][k] <= input_1[1:0];
          entry_mc[g][k] <= port_mc[1];
          entry_dest[g][k] <= port_dest[63:32];
          entry_ptr[g][k] <= port_ptr[31:16];
          entry_class[g][k] <= port_class[3:2];
        end
      end
    end
  end

  // Drive the ops to the groups
  // The data registers follow the FIFO head in every cycle; the groups
  // take them only with op_valid.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_valid <= 8'd0;
    end else begin
      op_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      op_input[2*g +: 2] <= entry_input[g][read_index[g]];
      op_mc[g] <= entry_mc[g][read_index[g]];
      op_dest[32*g +: 32] <= entry_dest[g][read_index[g]];
      op_ptr[16*g +: 16] <= entry_ptr[g][read_index[g]];
      op_class[2*g +: 2] <= entry_class[g][read_index[g]];
    end
  end

  // Find the count steps
  // Unicast counts fall at +17 from the match result of the slot;
  // multicast counts fall at +19 from the staging reported at +17.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      uc_rise_0[i] = admit_0 & !port_mc[0] & (input_0 == 5'(i));
      uc_rise_1[i] = admit_1 & !port_mc[1] & (input_1 == 5'(i));
      mc_rise_0[i] = admit_0 & port_mc[0] & (input_0 == 5'(i));
      mc_rise_1[i] = admit_1 & port_mc[1] & (input_1 == 5'(i));
      uc_fall[i] = (phase == 4'd1) & uc_valid[i];
    end
  end

  // Hold the staging report for one cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      unstaged_held <= 32'd0;
    end else begin
      unstaged_held <= unstaged;
    end
  end

  // Count the cells held by each input
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int i = 0; i < 32; i++) begin
        uc_count[i] <= 7'd0;
        mc_count[i] <= 7'd0;
      end
    end else begin
      for (int i = 0; i < 32; i++) begin
        uc_count[i] <= uc_count[i] + {6'd0, uc_rise_0[i]} + {6'd0, uc_rise_1[i]} - {6'd0, uc_fall[i]};
        mc_count[i] <= mc_count[i] + {6'd0, mc_rise_0[i]} + {6'd0, mc_rise_1[i]} - {6'd0, unstaged_held[i]};
      end
    end
  end

  // Check the fills and the counts
  // The checks hold in the functional mode only: in scan shift the
  // memories are held, the counts no longer follow the cells, and a
  // functional reset follows.
  for (genvar g = 0; g < 8; g++) begin : g_fill_check
    assert property (@(posedge clk) disable iff (!reset_n || test_mode) fill[g] <= 4'd8);
  end

  for (genvar i = 0; i < 32; i++) begin : g_count_check
    assert property (@(posedge clk) disable iff (!reset_n || test_mode) uc_fall[i] |-> uc_count[i] != 7'd0);
    assert property (@(posedge clk) disable iff (!reset_n || test_mode) unstaged_held[i] |-> mc_count[i] != 7'd0);
    assert property (@(posedge clk) disable iff (!reset_n || test_mode) uc_count[i] <= 7'd64 && mc_count[i] <= 7'd64);
  end

endmodule
