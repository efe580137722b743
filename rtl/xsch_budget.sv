// Frames and output budgets
module xsch_budget #(
  parameter int LA_DEPTH = 2
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic [3:0]   phase,
  input  logic         ctrl_mode,
  input  logic [15:0]  frame_length,
  input  logic [255:0] weight,
  input  logic [31:0]  budget_take,
  output logic [31:0]  budget_zero,
  output logic         budget_mode,
  output logic         frame_start,
  output logic         mode_in_force
);

  localparam logic [3:0] COMMIT_PHASE = 4'(3 * LA_DEPTH + 1);

  logic              snapshot_cycle;
  logic              commit_cycle;
  logic [15:0]       frame_count;
  logic [15:0]       frame_count_next;
  logic [15:0]       length_in_force;
  logic [15:0]       length_now;
  logic [31:0][7:0]  budget;
  logic              budget_clock;

  assign snapshot_cycle = phase == 4'd0;
  assign commit_cycle = phase == COMMIT_PHASE;

  // Find a frame start
  assign frame_start = frame_count == 16'd0;

  // Take the frame length now in force
  // A frame length of 0 is taken as 1.
  always_comb begin
    if (!frame_start) begin
      length_now = length_in_force;
    end else if (frame_length == 16'd0) begin
      length_now = 16'd1;
    end else begin
      length_now = frame_length;
    end
  end

  // Step the frame counter
  // The count stays below the length in force, so count + 1 never wraps.
  always_comb begin
    frame_count_next = frame_count + 16'd1;
    if (frame_count_next == length_now) begin
      frame_count_next = 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_count <= 16'd0;
    end else if (snapshot_cycle) begin
      frame_count <= frame_count_next;
    end
  end

  // Bring the mode and the length into force at a frame start
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mode_in_force <= 1'b0;
    end else if (snapshot_cycle && frame_start) begin
      mode_in_force <= ctrl_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_cycle && frame_start) begin
      length_in_force <= length_now;
    end
  end

  // Gate the budgets
  xsch_cg u_budget_cg (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .enable    ((snapshot_cycle & frame_start) | commit_cycle),
    .gated_clk (budget_clock)
  );

  // Reload or spend the budgets
  // In priority mode no request is budgeted, so no copy is taken from a
  // budget; a budgeted request needs a budget above 0, so none wraps.
  always_ff @(posedge budget_clock) begin
    for (int k = 0; k < 32; k++) begin
      if (snapshot_cycle) begin
        budget[k] <= weight[8*k +: 8];
      end else begin
        budget[k] <= budget[k] - 8'(budget_take[k]);
      end
    end
  end

  // Give the snapshot the budgets and mode as reloaded
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      if (frame_start) begin
        budget_zero[k] = weight[8*k +: 8] == 8'd0;
      end else begin
        budget_zero[k] = budget[k] == 8'd0;
      end
    end
    budget_mode = frame_start ? ctrl_mode : mode_in_force;
  end

endmodule
