// Request snapshot
module xsch_request #(
  parameter int LA_DEPTH = 2
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      test_mode,
  input  logic [3:0]                phase,
  input  logic [31:0]               egr_ready,
  input  logic                      ctrl_enable,
  input  logic [7:0]                flag_valid,
  input  logic [55:0]               flag_voq,
  input  logic [7:0]                flag_ne,
  input  logic [7:0]                flag_m2,
  input  logic [32*LA_DEPTH-1:0]    window_valid,
  input  logic [32*LA_DEPTH*32-1:0] window_residue,
  input  logic [32*LA_DEPTH*2-1:0]  window_class,
  input  logic [31:0]               budget_zero,
  input  logic                      budget_mode,
  input  logic [31:0]               uc_valid,
  input  logic [159:0]              uc_output,
  output logic                      snap_run,
  output logic [1023:0]             snap_ureq,
  output logic [32*LA_DEPTH*32-1:0] snap_mreq,
  output logic [32*LA_DEPTH-1:0]    snap_mbudget,
  output logic                      status_enable
);

  localparam int D = LA_DEPTH;

  logic [31:0]          ready;
  logic [7:0]           update_valid;
  logic [7:0][6:0]      update_voq;
  logic [7:0]           update_ne;
  logic [7:0]           update_m2;
  logic [31:0][31:0]    occupied;
  logic [31:0][31:0]    occupied_two;
  logic [31:0]          row_write;
  logic [31:0]          row_clock;

  logic [31:0][31:0]    unicast_request;
  logic [31:0]          budget_ready;
  logic [32*D-1:0]      budget_use;
  logic [32*D*32-1:0]   multicast_request;
  logic                 snapshot_clock;

  // Register the egress ready port
  always_ff @(posedge clk) begin
    ready <= egr_ready;
  end

  // Register the flag updates of the groups
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_valid <= '0;
    end else begin
      update_valid <= flag_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      update_voq[g] <= flag_voq[7*g +: 7];
    end
    update_ne <= flag_ne;
    update_m2 <= flag_m2;
  end

  // Write the occupancy flags
  // Flag (i, j) belongs to group i / 4 at queue {i mod 4, j}. Each row of
  // 64 flags has its own clock gate, open only in cycles that write the
  // row: a group writes one flag a cycle at most, in about 31% of cycles
  // at the workload, so each of its four rows in about 8%.
  for (genvar i = 0; i < 32; i++) begin : g_row
    assign row_write[i] = update_valid[i/4] & (update_voq[i/4][6:5] == 2'(i % 4));

    xsch_cg u_row_cg (
      .clk       (clk),
      .reset_n   (reset_n),
      .test_mode (test_mode),
      .enable    (row_write[i]),
      .gated_clk (row_clock[i])
    );

    logic [31:0] row_occupied;
    logic [31:0] row_occupied_two;

    always_ff @(posedge row_clock[i]) begin
      for (int j = 0; j < 32; j++) begin
        if (!reset_n) begin
          row_occupied[j] <= 1'b0;
          row_occupied_two[j] <= 1'b0;
        end else if (row_write[i] && update_voq[i/4][4:0] == 5'(j)) begin
          row_occupied[j] <= update_ne[i/4];
          row_occupied_two[j] <= update_m2[i/4];
        end
      end
    end

    assign occupied[i] = row_occupied;
    assign occupied_two[i] = row_occupied_two;
  end

  // Form the unicast requests
  // A queue granted in the previous slot still counts its granted cell,
  // so it requests only with a second cell.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      for (int j = 0; j < 32; j++) begin
        if (uc_valid[i] && uc_output[5*i +: 5] == 5'(j)) begin
          unicast_request[i][j] = ready[j] & occupied_two[i][j];
        end else begin
          unicast_request[i][j] = ready[j] & occupied[i][j];
        end
      end
    end
  end

  // Find the outputs open to budgeted cells
  assign budget_ready = ready & ~budget_zero;

  // Form the multicast requests
  // A valid position has valid positions below it, as the window has no gap.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      for (int p = 0; p < D; p++) begin
        logic [31:0] lower;
        logic [31:0] open_outputs;
        lower = '0;
        for (int q = 0; q < p; q++) begin
          lower = lower | window_residue[32*(D*i + q) +: 32];
        end
        budget_use[D*i + p] = budget_mode & (window_class[2*(D*i + p) +: 2] != 2'd3);
        open_outputs = budget_use[D*i + p] ? budget_ready : ready;
        multicast_request[32*(D*i + p) +: 32] = {32{window_valid[D*i + p]}} & window_residue[32*(D*i + p) +: 32] & ~lower & open_outputs;
      end
    end
  end

  // Gate the snapshot registers
  xsch_cg u_snapshot_cg (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .enable    (phase == 4'd0),
    .gated_clk (snapshot_clock)
  );

  // Load the snapshot
  always_ff @(posedge snapshot_clock) begin
    if (!reset_n) begin
      snap_run <= 1'b0;
    end else begin
      snap_run <= ctrl_enable;
    end
  end

  always_ff @(posedge snapshot_clock) begin
    for (int i = 0; i < 32; i++) begin
      snap_ureq[32*i +: 32] <= unicast_request[i];
    end
    snap_mreq <= multicast_request;
    snap_mbudget <= budget_use;
  end

  // Report the enable of the latest snapshot
  assign status_enable = snap_run;

endmodule
