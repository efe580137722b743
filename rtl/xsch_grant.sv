// Grant beats
module xsch_grant (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic [3:0]   phase,

  // Match result
  input  logic [31:0]  result_valid,
  input  logic [159:0] result_input,
  input  logic [31:0]  result_mc,
  input  logic [31:0]  result_highest,
  input  logic         result_run,
  input  logic [31:0]  uc_valid,

  // Window returns and group head pointers
  input  logic [511:0] return_ptr,
  input  logic [31:0]  return_empty,
  input  logic [511:0] head_ptr,

  // Datapath
  output logic         gnt_beat_valid,
  output logic [2:0]   gnt_beat,
  output logic [3:0]   gnt_valid,
  output logic [19:0]  gnt_input,
  output logic [63:0]  gnt_ptr,
  output logic [3:0]   gnt_last,

  // Grant counts
  output logic [5:0]   count_uc,
  output logic [5:0]   count_mc
);

  logic         sample_result;
  logic         sample_head;
  logic         result_clock;
  logic         beat_clock;
  logic [31:0]  pointer_clock;
  logic [31:0]  pointer_enable;

  logic         run;
  logic [31:0]  entry_valid;
  logic [159:0] entry_input;
  logic [31:0]  entry_mc;
  logic [31:0]  entry_highest;
  logic [31:0]  cell_empty;
  logic [15:0]  pointer [32];

  logic [31:0]  unicast_entry;
  logic [31:0]  multicast_entry;
  logic [5:0]   total_uc;
  logic [5:0]   total_mc;

  logic         lane_clock;
  logic         lane_load;
  logic [2:0]   next_beat;
  logic [3:0]   next_valid;
  logic [4:0]   next_input [4];
  logic [3:0]   next_last;
  logic [3:0]   lane_valid;
  logic [4:0]   lane_input [4];
  logic [3:0]   lane_last;
  logic         beat_on;
  logic [3:0]   lane_on;
  logic [15:0]  lane_ptr [4];

  // Time the loads
  // The result is sampled at +16, head pointers at +23 (phase 7).
  assign sample_result = (phase == 4'd0);
  assign sample_head = (phase == 4'd7);

  // Sample the result and the window returns
  xsch_cg u_result_cg (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .enable    (sample_result),
    .gated_clk (result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (!reset_n) begin
      run <= 1'b0;
    end else begin
      run <= result_run;
    end
  end

  always_ff @(posedge result_clock) begin
    entry_valid <= result_valid;
    entry_input <= result_input;
    entry_mc <= result_mc;
    entry_highest <= result_highest;
    cell_empty <= return_empty;
  end

  // Collect one pointer per input
  // An input sends either one unicast cell or one multicast cell a slot.
  // The window's return pointer is taken at +16 and replaced by the head
  // pointer at +23 where the input has a unicast match. The match holds
  // uc_valid until its next result, at +28 or later, so it is read here
  // directly.
  for (genvar i = 0; i < 32; i++) begin : g_pointer
    assign pointer_enable[i] = sample_result || (sample_head && uc_valid[i]);

    xsch_cg u_pointer_cg (
      .clk       (clk),
      .reset_n   (reset_n),
      .test_mode (test_mode),
      .enable    (pointer_enable[i]),
      .gated_clk (pointer_clock[i])
    );

    logic [15:0] value;

    always_ff @(posedge pointer_clock[i]) begin
      if (sample_result) begin
        value <= return_ptr[16*i +: 16];
      end else begin
        value <= head_ptr[16*i +: 16];
      end
    end

    assign pointer[i] = value;
  end

  // Count the entries
  assign unicast_entry = entry_valid & ~entry_mc;
  assign multicast_entry = entry_valid & entry_mc;

  always_comb begin
    total_uc = 6'd0;
    total_mc = 6'd0;
    for (int k = 0; k < 32; k++) begin
      total_uc = total_uc + {5'd0, unicast_entry[k]};
      total_mc = total_mc + {5'd0, multicast_entry[k]};
    end
  end

  // Register the counts at +17
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_uc <= 6'd0;
      count_mc <= 6'd0;
    end else if (phase == 4'd1) begin
      count_uc <= total_uc;
      count_mc <= total_mc;
    end else begin
      count_uc <= 6'd0;
      count_mc <= 6'd0;
    end
  end

  // Select the lanes of the next beat
  // The entry of beat b is looked up at +23+b (phases 7 to 14), one cycle
  // ahead of its pointer, so that the beat registers take the pointer
  // behind a short multiplexer.
  assign lane_load = (phase >= 4'd7) && (phase <= 4'd14);
  assign next_beat = 3'(phase + 4'd1);

  for (genvar l = 0; l < 4; l++) begin : g_next
    logic [4:0] output_index;
    logic [4:0] input_index;

    assign output_index = {next_beat, 2'(l)};
    assign input_index = entry_input[5*output_index +: 5];
    assign next_valid[l] = run && entry_valid[output_index];
    assign next_input[l] = input_index;
    assign next_last[l] = !entry_mc[output_index] || (entry_highest[output_index] && cell_empty[input_index]);
  end

  xsch_cg u_lane_cg (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .enable    (lane_load),
    .gated_clk (lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    lane_valid <= next_valid;
    lane_last <= next_last;
    for (int l = 0; l < 4; l++) begin
      lane_input[l] <= next_input[l];
    end
  end

  // Form the beat
  // Beat b loads at +24+b, phases 8 to 15. reset_n clears it at the
  // reset edges, before the run flag has reset.
  assign beat_on = reset_n && run && phase[3];

  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign lane_on[l] = reset_n && phase[3] && lane_valid[l];
    assign lane_ptr[l] = pointer[lane_input[l]];
  end

  // Load the beat registers
  // They change only at phases 8 to 15 and clear at phase 0, or in reset.
  xsch_cg u_beat_cg (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .enable    (phase[3] || sample_result),
    .gated_clk (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    gnt_beat_valid <= beat_on;
    gnt_beat <= beat_on ? phase[2:0] : 3'd0;
    for (int l = 0; l < 4; l++) begin
      gnt_valid[l] <= lane_on[l];
      gnt_input[5*l +: 5] <= lane_on[l] ? lane_input[l] : 5'd0;
      gnt_ptr[16*l +: 16] <= lane_on[l] ? lane_ptr[l] : 16'd0;
      gnt_last[l] <= lane_on[l] && lane_last[l];
    end
  end

endmodule
