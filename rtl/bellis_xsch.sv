// Crossbar scheduler top
module bellis_xsch #(
  parameter int LA_DEPTH = 2,
  parameter int UC_ITERS = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  // Enqueue
  input  logic [1:0]   enq_valid,
  input  logic [1:0]   enq_mc,
  input  logic [9:0]   enq_input,
  input  logic [63:0]  enq_dest,
  input  logic [31:0]  enq_ptr,
  input  logic [3:0]   enq_class,

  // Output ready
  input  logic [31:0]  egr_ready,

  // Grants
  output logic         gnt_beat_valid,
  output logic [2:0]   gnt_beat,
  output logic [3:0]   gnt_valid,
  output logic [19:0]  gnt_input,
  output logic [63:0]  gnt_ptr,
  output logic [3:0]   gnt_last,
  output logic [1:0]   gnt_drop_valid,
  output logic [31:0]  gnt_drop_ptr,

  // Registers
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // Test
  // The scan chains are stitched in the layout, which connects these.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  output logic [15:0]  scan_out
);

  localparam int D = LA_DEPTH;

  // Stop on parameter values that the interface does not allow
  // A slot holds 1 + 3D + 2U cycles of matching in its 16; other values
  // would send one slot's grants with the next slot's matching.
  if (LA_DEPTH < 2 || LA_DEPTH > 3 || UC_ITERS < 3 || 1 + 3 * LA_DEPTH + 2 * UC_ITERS > 16) begin : g_parameter_check
    $fatal(1, "bellis_xsch: LA_DEPTH %0d with UC_ITERS %0d lies outside the interface", LA_DEPTH, UC_ITERS);
  end

  // Control
  logic                 reset_n;
  logic [3:0]           phase;
  logic                 ctrl_enable;
  logic                 ctrl_mode;
  logic                 ctrl_lead_hold;
  logic [15:0]          frame_length;
  logic [255:0]         weight;
  logic                 status_enable;

  // Enqueue to groups and registers
  logic [7:0]           op_valid;
  logic [15:0]          op_input;
  logic [7:0]           op_mc;
  logic [255:0]         op_dest;
  logic [127:0]         op_ptr;
  logic [15:0]          op_class;
  logic [1:0]           count_enq_uc;
  logic [1:0]           count_enq_mc;
  logic [1:0]           count_drop_fifo;
  logic [1:0]           count_drop_fanout;
  logic [1:0]           count_drop_uc_limit;
  logic [1:0]           count_drop_mc_limit;

  // Groups
  logic [7:0]           flag_valid;
  logic [55:0]          flag_voq;
  logic [7:0]           flag_ne;
  logic [7:0]           flag_m2;
  logic [31:0]          fill_valid;
  logic [255:0]         fill_fanout;
  logic [127:0]         fill_ptr;
  logic [15:0]          fill_class;
  logic [31:0]          unstaged;
  logic [511:0]         head_ptr;

  // Windows
  logic [32*D-1:0]      window_valid;
  logic [32*D*32-1:0]   window_residue;
  logic [32*D*2-1:0]    window_class;
  logic [511:0]         return_ptr;
  logic [31:0]          return_empty;
  logic [31:0]          staged_empty;

  // Budgets
  logic [31:0]          budget_zero;
  logic                 budget_mode;
  logic                 frame_start;
  logic                 mode_in_force;

  // Snapshot
  logic                 snap_run;
  logic [1023:0]        snap_ureq;
  logic [32*D*32-1:0]   snap_mreq;
  logic [32*D-1:0]      snap_mbudget;

  // Match
  logic [31:0]          commit_take;
  logic [63:0]          commit_pos;
  logic [1023:0]        commit_set;
  logic                 match_run;
  logic [31:0]          budget_take;
  logic [31:0]          result_valid;
  logic [159:0]         result_input;
  logic [31:0]          result_mc;
  logic [31:0]          result_highest;
  logic [31:0]          uc_valid;
  logic [159:0]         uc_output;
  logic                 result_run;

  // Grant counts
  logic [5:0]           count_uc;
  logic [5:0]           count_mc;

  // Tie the scan outputs
  assign scan_out = 16'd0;

  // Register the reset
  xsch_reset u_reset (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (reset_n)
  );

  // Count the slot phase
  xsch_slot u_slot (
    .clk     (clk),
    .reset_n (reset_n),
    .phase   (phase)
  );

  // Admit notifications
  xsch_enqueue u_enqueue (
    .clk                 (clk),
    .reset_n             (reset_n),
    .test_mode           (test_mode),
    .phase               (phase),
    .enq_valid           (enq_valid),
    .enq_mc              (enq_mc),
    .enq_input           (enq_input),
    .enq_dest            (enq_dest),
    .enq_ptr             (enq_ptr),
    .enq_class           (enq_class),
    .uc_valid            (uc_valid),
    .unstaged            (unstaged),
    .op_valid            (op_valid),
    .op_input            (op_input),
    .op_mc               (op_mc),
    .op_dest             (op_dest),
    .op_ptr              (op_ptr),
    .op_class            (op_class),
    .gnt_drop_valid      (gnt_drop_valid),
    .gnt_drop_ptr        (gnt_drop_ptr),
    .count_enq_uc        (count_enq_uc),
    .count_enq_mc        (count_enq_mc),
    .count_drop_fifo     (count_drop_fifo),
    .count_drop_fanout   (count_drop_fanout),
    .count_drop_uc_limit (count_drop_uc_limit),
    .count_drop_mc_limit (count_drop_mc_limit)
  );

  // Queue cells by group
  for (genvar g = 0; g < 8; g++) begin : g_group
    xsch_group u_group (
      .clk          (clk),
      .reset_n      (reset_n),
      .test_mode    (test_mode),
      .phase        (phase),
      .op_valid     (op_valid[g]),
      .op_input     (op_input[2*g +: 2]),
      .op_mc        (op_mc[g]),
      .op_dest      (op_dest[32*g +: 32]),
      .op_ptr       (op_ptr[16*g +: 16]),
      .op_class     (op_class[2*g +: 2]),
      .uc_valid     (uc_valid[4*g +: 4]),
      .uc_output    (uc_output[20*g +: 20]),
      .staged_empty (staged_empty[4*g +: 4]),
      .flag_valid   (flag_valid[g]),
      .flag_voq     (flag_voq[7*g +: 7]),
      .flag_ne      (flag_ne[g]),
      .flag_m2      (flag_m2[g]),
      .fill_valid   (fill_valid[4*g +: 4]),
      .fill_fanout  (fill_fanout[32*g +: 32]),
      .fill_ptr     (fill_ptr[16*g +: 16]),
      .fill_class   (fill_class[2*g +: 2]),
      .unstaged     (unstaged[4*g +: 4]),
      .head_ptr     (head_ptr[64*g +: 64])
    );
  end

  // Hold each input's window
  // Window i takes its fill from group i / 4, whose fill bus is shared by
  // its four inputs and told apart by the fill valid bit.
  for (genvar i = 0; i < 32; i++) begin : g_window
    xsch_window #(
      .LA_DEPTH (LA_DEPTH)
    ) u_window (
      .clk            (clk),
      .reset_n        (reset_n),
      .test_mode      (test_mode),
      .phase          (phase),
      .match_run      (match_run),
      .commit_take    (commit_take[i]),
      .commit_pos     (commit_pos[2*i +: 2]),
      .commit_set     (commit_set[32*i +: 32]),
      .fill_valid     (fill_valid[i]),
      .fill_fanout    (fill_fanout[32*(i/4) +: 32]),
      .fill_ptr       (fill_ptr[16*(i/4) +: 16]),
      .fill_class     (fill_class[2*(i/4) +: 2]),
      .window_valid   (window_valid[D*i +: D]),
      .window_residue (window_residue[32*D*i +: 32*D]),
      .window_class   (window_class[2*D*i +: 2*D]),
      .return_ptr     (return_ptr[16*i +: 16]),
      .return_empty   (return_empty[i]),
      .staged_empty   (staged_empty[i])
    );
  end

  // Keep frames and budgets
  xsch_budget #(
    .LA_DEPTH (LA_DEPTH)
  ) u_budget (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_mode     (test_mode),
    .phase         (phase),
    .ctrl_mode     (ctrl_mode),
    .frame_length  (frame_length),
    .weight        (weight),
    .budget_take   (budget_take),
    .budget_zero   (budget_zero),
    .budget_mode   (budget_mode),
    .frame_start   (frame_start),
    .mode_in_force (mode_in_force)
  );

  // Take the snapshot
  xsch_request #(
    .LA_DEPTH (LA_DEPTH)
  ) u_request (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_mode      (test_mode),
    .phase          (phase),
    .egr_ready      (egr_ready),
    .ctrl_enable    (ctrl_enable),
    .flag_valid     (flag_valid),
    .flag_voq       (flag_voq),
    .flag_ne        (flag_ne),
    .flag_m2        (flag_m2),
    .window_valid   (window_valid),
    .window_residue (window_residue),
    .window_class   (window_class),
    .budget_zero    (budget_zero),
    .budget_mode    (budget_mode),
    .uc_valid       (uc_valid),
    .uc_output      (uc_output),
    .snap_run       (snap_run),
    .snap_ureq      (snap_ureq),
    .snap_mreq      (snap_mreq),
    .snap_mbudget   (snap_mbudget),
    .status_enable  (status_enable)
  );

  // Match inputs to outputs
  xsch_match #(
    .LA_DEPTH (LA_DEPTH),
    .UC_ITERS (UC_ITERS)
  ) u_match (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_mode      (test_mode),
    .phase          (phase),
    .snap_run       (snap_run),
    .snap_ureq      (snap_ureq),
    .snap_mreq      (snap_mreq),
    .snap_mbudget   (snap_mbudget),
    .frame_start    (frame_start),
    .budget_mode    (budget_mode),
    .lead_hold      (ctrl_lead_hold),
    .commit_take    (commit_take),
    .commit_pos     (commit_pos),
    .commit_set     (commit_set),
    .match_run      (match_run),
    .budget_take    (budget_take),
    .result_valid   (result_valid),
    .result_input   (result_input),
    .result_mc      (result_mc),
    .result_highest (result_highest),
    .uc_valid       (uc_valid),
    .uc_output      (uc_output),
    .result_run     (result_run)
  );

  // Send the grant beats
  xsch_grant u_grant (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_mode      (test_mode),
    .phase          (phase),
    .result_valid   (result_valid),
    .result_input   (result_input),
    .result_mc      (result_mc),
    .result_highest (result_highest),
    .result_run     (result_run),
    .uc_valid       (uc_valid),
    .return_ptr     (return_ptr),
    .return_empty   (return_empty),
    .head_ptr       (head_ptr),
    .gnt_beat_valid (gnt_beat_valid),
    .gnt_beat       (gnt_beat),
    .gnt_valid      (gnt_valid),
    .gnt_input      (gnt_input),
    .gnt_ptr        (gnt_ptr),
    .gnt_last       (gnt_last),
    .count_uc       (count_uc),
    .count_mc       (count_mc)
  );

  // Serve the registers
  xsch_ahb #(
    .LA_DEPTH (LA_DEPTH),
    .UC_ITERS (UC_ITERS)
  ) u_ahb (
    .clk                 (clk),
    .reset_n             (reset_n),
    .test_mode           (test_mode),
    .phase               (phase),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .status_enable       (status_enable),
    .mode_in_force       (mode_in_force),
    .count_enq_uc        (count_enq_uc),
    .count_enq_mc        (count_enq_mc),
    .count_drop_fifo     (count_drop_fifo),
    .count_drop_fanout   (count_drop_fanout),
    .count_drop_uc_limit (count_drop_uc_limit),
    .count_drop_mc_limit (count_drop_mc_limit),
    .count_uc            (count_uc),
    .count_mc            (count_mc),
    .ctrl_enable         (ctrl_enable),
    .ctrl_mode           (ctrl_mode),
    .ctrl_lead_hold      (ctrl_lead_hold),
    .frame_length        (frame_length),
    .weight              (weight)
  );

endmodule
