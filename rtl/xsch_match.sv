// Multicast and unicast matching
module xsch_match #(
  parameter int LA_DEPTH = 2,
  parameter int UC_ITERS = 3
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      test_mode,
  input  logic [3:0]                phase,
  input  logic                      snap_run,
  input  logic [1023:0]             snap_ureq,
  input  logic [32*LA_DEPTH*32-1:0] snap_mreq,
  input  logic [32*LA_DEPTH-1:0]    snap_mbudget,
  input  logic                      frame_start,
  input  logic                      budget_mode,
  input  logic                      lead_hold,
  output logic [31:0]               commit_take,
  output logic [63:0]               commit_pos,
  output logic [1023:0]             commit_set,
  output logic                      match_run,
  output logic [31:0]               budget_take,
  output logic [31:0]               result_valid,
  output logic [159:0]              result_input,
  output logic [31:0]               result_mc,
  output logic [31:0]               result_highest,
  output logic [31:0]               uc_valid,
  output logic [159:0]              uc_output,
  output logic                      result_run
);

  localparam int D = LA_DEPTH;
  localparam int U = UC_ITERS;
  localparam logic [3:0] LAST_TAKE_PHASE = 4'(3 * D);
  localparam logic [3:0] HIGHEST_PHASE = 4'(3 * D + 1);
  localparam logic [3:0] FIRST_ACCEPT_PHASE = 4'(3 * D + 2);
  localparam logic [3:0] RESULT_PHASE = 4'(3 * D + 2 * U);

  logic [3:0]           coming_phase;
  logic [D-1:0]         coming_position_select;
  logic [1:0]           coming_position;
  logic                 coming_take;
  logic                 coming_accept;
  logic [D-1:0]         position_select;
  logic [1:0]           position;
  logic                 multicast_cycle;
  logic                 take_cycle;
  logic                 accept_cycle;
  logic                 first_accept_cycle;
  logic                 highest_cycle;
  logic                 clear_cycle;
  logic                 result_cycle;

  logic [31:0]          reserved_input;
  logic [31:0]          reserved_output;
  logic [31:0]          reserved_input_next;
  logic [31:0]          output_free;

  logic [D-1:0][31:0]   row_position;
  logic [31:0]          row_unicast;
  logic [31:0]          row_search;
  logic [31:0][31:0]    unicast_column;
  logic [D-1:0][31:0][31:0] multicast_column;
  logic [31:0][31:0]    column_request;
  logic [31:0][4:0]     column_pointer;
  logic [31:0][4:0]     column_choice;
  logic [31:0]          column_any;
  logic [31:0]          column_valid;
  logic [31:0][4:0]     column_index;

  logic [D-1:0][4:0]    lead_pointer;
  logic [D-1:0][4:0]    frame_lead_pointer;
  logic                 slot_frame_lead;
  logic [4:0]           lead_pointer_select;
  logic [31:0]          lead_grant;
  logic [4:0]           lead_choice;
  logic [31:0]          lead_onehot;
  logic [4:0]           lead_index;
  logic                 lead_valid;
  logic                 turn_hit;
  logic                 lead_from_turn;
  logic [4:0]           lead_input_next;
  logic [4:0]           lead_input_index;
  logic [31:0]          lead_input_decoded;
  logic [31:0]          lead_input_onehot;
  logic [31:0]          lead_request_next;
  logic [31:0]          lead_request;

  logic [31:0][31:0]    choice_column;
  logic [31:0][31:0]    choice_row;
  logic [31:0][31:0]    take_column;
  logic [31:0][31:0]    take_row;
  logic [31:0]          take_any;
  logic [31:0]          position_budget;
  logic [31:0]          budget_copy;
  logic [31:0]          own_choice;
  logic [31:0]          overridden;
  logic [4:0]           turn;
  logic                 turn_aged;
  logic [31:0]          turn_mask;
  logic                 turn_move;
  logic [4:0]           overridden_choice;
  logic [4:0]           turn_next;
  logic                 lead_step;
  logic [D-1:0]         lead_step_select;
  logic [4:0]           lead_step_value;

  logic [31:0][31:0]    reversed_set;
  logic [31:0][31:0]    accept_request;
  logic [31:0]          accept_any;
  logic [31:0][4:0]     accept_arb_pointer;
  logic [31:0][31:0]    accept_grant;
  logic [31:0][4:0]     accept_choice;
  logic [31:0]          accepted;

  logic [31:0][4:0]     multicast_pointer;
  logic [31:0][4:0]     grant_pointer;
  logic [31:0][4:0]     accept_pointer;

  logic [31:0][4:0]     work_input;
  logic [31:0]          multicast_output;
  logic [31:0]          highest_output;
  logic [31:0][4:0]     unicast_output;

  logic [31:0]          commit_clock;
  logic                 result_clock;

  // Decode the phase of the coming cycle
  // The decoded phase is registered so that the wide select nets start
  // from flops; a reset edge starts phase 0, as in the phase counter.
  always_comb begin
    coming_phase = reset_n ? phase + 4'd1 : 4'd0;
    coming_position_select = '0;
    coming_position = 2'd0;
    coming_take = 1'b0;
    for (int p = 0; p < D; p++) begin
      coming_position_select[p] = (coming_phase >= 4'(3 * p + 1)) && (coming_phase <= 4'(3 * p + 3));
      if (coming_position_select[p]) begin
        coming_position = 2'(p);
      end
      if (coming_phase == 4'(3 * p + 3)) begin
        coming_take = 1'b1;
      end
    end
    coming_accept = 1'b0;
    for (int u = 0; u < U; u++) begin
      if (coming_phase == 4'(3 * D + 2 + 2 * u)) begin
        coming_accept = 1'b1;
      end
    end
  end

  // Register the decoded phase
  always_ff @(posedge clk) begin
    position_select <= coming_position_select;
    position <= coming_position;
    multicast_cycle <= |coming_position_select;
    take_cycle <= coming_take;
    accept_cycle <= coming_accept;
    first_accept_cycle <= coming_phase == FIRST_ACCEPT_PHASE;
    highest_cycle <= coming_phase == HIGHEST_PHASE;
    clear_cycle <= coming_phase == 4'd0;
    result_cycle <= coming_phase == RESULT_PHASE;
  end

  // Find the outputs taking part
  // A slot that does not run frees no output, so nothing is taken or
  // granted and no pointer moves.
  assign output_free = {32{snap_run}} & ~reserved_output;

  // Select the request source of each input row
  // The selects are registered for each row, from the reservations of the
  // coming cycle, so that no single net drives the whole array.
  always_ff @(posedge clk) begin
    for (int p = 0; p < D; p++) begin
      row_position[p] <= {32{coming_position_select[p]}} & ~reserved_input_next;
    end
    row_unicast <= {32{coming_phase > LAST_TAKE_PHASE}} & ~reserved_input_next;
    row_search <= {32{coming_phase == HIGHEST_PHASE}};
  end

  // Turn the snapshot rows into output columns
  for (genvar k = 0; k < 32; k++) begin : g_snapshot_column
    for (genvar i = 0; i < 32; i++) begin : g_input
      assign unicast_column[k][i] = snap_ureq[32*i + k];
      for (genvar p = 0; p < D; p++) begin : g_position
        assign multicast_column[p][k][i] = snap_mreq[32*(D*i + p) + k];
      end
    end
  end

  // Form the requests of each output column
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      column_request[k] = row_unicast & unicast_column[k];
      for (int p = 0; p < D; p++) begin
        column_request[k] = column_request[k] | (row_position[p] & multicast_column[p][k]);
      end
      column_any[k] = output_free[k] & (|column_request[k]);
    end
  end

  // Arbitrate each output column
  // The column arbiters give the multicast choice c(k) in multicast cycles
  // and the unicast grant in unicast cycles.
  for (genvar k = 0; k < 32; k++) begin : g_column
    assign column_pointer[k] = multicast_cycle ? multicast_pointer[k] : grant_pointer[k];

    /* verilator lint_off PINCONNECTEMPTY */
    xsch_rr_arb u_column_arb (
      .request     (column_request[k]),
      .pointer     (column_pointer[k]),
      .grant       (),
      .grant_index (column_choice[k])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // Register the column choices
  // They load in every cycle: within a position, and within a unicast
  // iteration, the requests and pointers do not change. The valid bits
  // hold only for take and accept cycles, the cycles that read them.
  always_ff @(posedge clk) begin
    column_valid <= column_any & {32{coming_take | coming_accept}};
    column_index <= column_choice;
  end

  // Select the lead pointer of the position
  // A slot that starts a frame in budget mode leads from the frame lead
  // pointers, every other slot from the lead pointers.
  always_comb begin
    lead_pointer_select = 5'd0;
    for (int p = 0; p < D; p++) begin
      lead_pointer_select = lead_pointer_select
                          | ({5{position_select[p] & slot_frame_lead}} & frame_lead_pointer[p])
                          | ({5{position_select[p] & ~slot_frame_lead}} & lead_pointer[p]);
    end
  end

  // Search the lead output
  xsch_rr_arb u_lead_arb (
    .request     (column_any),
    .pointer     (lead_pointer_select),
    .grant       (lead_grant),
    .grant_index (lead_choice)
  );

  // Find whether the output with the turn takes part
  // The turn mask is zero outside budget mode and while no output is
  // marked, so it names at most one output.
  assign turn_hit = |(turn_mask & column_any);

  // Register the lead
  // The output with the turn leads when it takes part; else the search
  // from the pointer gives the lead. The index is only read for the
  // pointer's step, which a lead with the turn does not make.
  always_ff @(posedge clk) begin
    lead_onehot <= turn_hit ? turn_mask : lead_grant;
    lead_index <= lead_choice;
    lead_valid <= |column_any;
    lead_from_turn <= turn_hit;
  end

  // Select the input of the lead
  always_comb begin
    lead_input_next = 5'd0;
    for (int k = 0; k < 32; k++) begin
      lead_input_next = lead_input_next | ({5{lead_onehot[k]}} & column_index[k]);
    end
  end

  // Find the outputs that the input of the lead requests
  always_comb begin
    lead_input_decoded = 32'd1 << lead_input_next;
    for (int k = 0; k < 32; k++) begin
      lead_request_next[k] = output_free[k] & (|(lead_input_decoded & column_request[k]));
    end
  end

  // Register the input of the lead and its requests
  always_ff @(posedge clk) begin
    lead_input_index <= lead_input_next;
    lead_input_onehot <= lead_input_decoded;
    lead_request <= lead_request_next;
  end

  // Decode the column choices
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      choice_column[k] = {32{column_valid[k]}} & (32'd1 << column_index[k]);
    end
  end

  // Take the outputs of each input
  // An output that the input of the lead requests takes that input; every
  // other output with a request takes its own choice.
  always_comb begin
    take_any = '0;
    for (int k = 0; k < 32; k++) begin
      take_column[k] = lead_request[k] ? lead_input_onehot : choice_column[k];
      take_any = take_any | take_column[k];
    end
  end

  // Turn the columns into input rows
  for (genvar i = 0; i < 32; i++) begin : g_row_turn
    for (genvar k = 0; k < 32; k++) begin : g_output
      assign choice_row[i][k] = choice_column[k][i];
      assign take_row[i][k] = take_column[k][i];
    end
  end

  // Select the budget use of each input at the position
  always_comb begin
    position_budget = '0;
    for (int i = 0; i < 32; i++) begin
      for (int p = 0; p < D; p++) begin
        position_budget[i] = position_budget[i] | (position_select[p] & snap_mbudget[D*i + p]);
      end
    end
  end

  // Find the outputs that take a budgeted copy
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      budget_copy[k] = |(take_column[k] & position_budget);
    end
  end

  // Find the outputs that take their own choice
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      own_choice[k] = column_valid[k] & (!lead_request[k] || column_index[k] == lead_input_index);
    end
  end

  // Reverse the multicast set of each input
  for (genvar i = 0; i < 32; i++) begin : g_reverse
    for (genvar k = 0; k < 32; k++) begin : g_output
      assign reversed_set[i][k] = commit_set[32*i + 31 - k];
    end
  end

  // Form the requests of each input row
  // In accept cycles a row holds the unicast grants to its input. In the
  // first grant cycle, where the row arbiters are otherwise idle, it holds
  // the input's multicast set in reverse order, so that the arbiter with
  // pointer 0 finds the highest output of the set.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      accept_request[i] = choice_row[i] | ({32{row_search[i]}} & reversed_set[i]);
      accept_any[i] = |accept_request[i];
      accept_arb_pointer[i] = {5{~row_search[i]}} & accept_pointer[i];
    end
  end

  // Arbitrate each input row
  for (genvar i = 0; i < 32; i++) begin : g_row
    xsch_rr_arb u_accept_arb (
      .request     (accept_request[i]),
      .pointer     (accept_arb_pointer[i]),
      .grant       (accept_grant[i]),
      .grant_index (accept_choice[i])
    );
  end

  // Find the outputs that an input accepted
  always_comb begin
    accepted = '0;
    for (int i = 0; i < 32; i++) begin
      accepted = accepted | accept_grant[i];
    end
  end

  // Track the reserved inputs and outputs
  always_comb begin
    if (clear_cycle) begin
      reserved_input_next = '0;
    end else if (take_cycle) begin
      reserved_input_next = reserved_input | take_any;
    end else if (accept_cycle) begin
      reserved_input_next = reserved_input | accept_any;
    end else begin
      reserved_input_next = reserved_input;
    end
  end

  // Register the reservations
  always_ff @(posedge clk) begin
    reserved_input <= reserved_input_next;
    if (clear_cycle) begin
      reserved_output <= '0;
    end else if (take_cycle) begin
      reserved_output <= reserved_output | column_valid;
    end else if (accept_cycle) begin
      reserved_output <= reserved_output | accepted;
    end
  end

  // Record the input of each matched output
  always_ff @(posedge clk) begin
    for (int k = 0; k < 32; k++) begin
      if (take_cycle && column_valid[k]) begin
        work_input[k] <= lead_request[k] ? lead_input_index : column_index[k];
      end else if (accept_cycle && accepted[k]) begin
        work_input[k] <= column_index[k];
      end
    end
  end

  // Record the output of each unicast input
  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (accept_cycle && accept_any[i]) begin
        unicast_output[i] <= accept_choice[i];
      end
    end
  end

  // Record the multicast outputs and the highest of each set
  // The row arbiters return output 31 - k in grant bit k.
  always_ff @(posedge clk) begin
    if (highest_cycle) begin
      multicast_output <= reserved_output;
      for (int k = 0; k < 32; k++) begin
        highest_output[31 - k] <= accepted[k];
      end
    end
  end

  // Note whether the slot leads from the frame lead pointers
  // A slot does when it starts a frame in budget mode. The frame counter
  // steps at the snapshot, so the flag of the slot is taken there for the
  // passes that follow it; the mode is the one the frame brings into force.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_frame_lead <= 1'b0;
    end else if (clear_cycle) begin
      slot_frame_lead <= frame_start & budget_mode;
    end
  end

  // Mark the outputs whose own choice was overridden
  // At each take, every output that took part is marked when the lead's
  // input took it in place of its own choice c(k), and unmarked when it
  // took c(k). An output that took no part keeps its mark.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 32; k++) begin
      if (!reset_n) begin
        overridden[k] <= 1'b0;
      end else if (take_cycle && column_valid[k]) begin
        overridden[k] <= ~own_choice[k];
      end
    end
  end

  // Find the first marked output at or after one past the turn
  /* verilator lint_off PINCONNECTEMPTY */
  xsch_rr_arb u_overridden_arb (
    .request     (overridden),
    .pointer     (turn + 5'd1),
    .grant       (),
    .grant_index (overridden_choice)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Decide the turn of the slot
  // At the snapshot the turn moves on when its output is not marked, or
  // when a frame starts and the turn has stood since the frame start
  // before. It moves to the first marked output at or after one past it,
  // and stays where it is when no output is marked.
  assign turn_move = ~overridden[turn] | (frame_start & turn_aged);
  assign turn_next = (turn_move && (|overridden)) ? overridden_choice : turn;

  // Move the turn at the snapshot
  // The turn runs in both modes; the mask, which the lead search reads,
  // names the output with the turn in budget mode only.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      turn <= 5'd0;
      turn_aged <= 1'b0;
      turn_mask <= '0;
    end else if (clear_cycle) begin
      turn <= turn_next;
      turn_aged <= ~turn_move & (turn_aged | frame_start);
      turn_mask <= {32{budget_mode & (|overridden)}} & (32'd1 << turn_next);
    end
  end

  // Note the step of the lead pointer at the take
  // A pass with a lead steps the pointer it led from, unless the lead hold
  // is set or the output with the turn led. The step is made at the next
  // edge.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lead_step <= 1'b0;
    end else begin
      lead_step <= take_cycle & lead_valid & ~lead_hold & ~lead_from_turn;
    end
    lead_step_select <= position_select;
    lead_step_value <= lead_index + 5'd1;
  end

  // Move the lead pointers
  // The step goes to the frame lead pointer in a slot that starts a frame
  // in budget mode, else to the lead pointer.
  always_ff @(posedge clk) begin
    for (int p = 0; p < D; p++) begin
      if (!reset_n) begin
        lead_pointer[p] <= 5'd0;
        frame_lead_pointer[p] <= 5'd0;
      end else if (lead_step && lead_step_select[p]) begin
        if (slot_frame_lead) begin
          frame_lead_pointer[p] <= lead_step_value;
        end else begin
          lead_pointer[p] <= lead_step_value;
        end
      end
    end
  end

  // Move the multicast pointers
  always_ff @(posedge clk) begin
    for (int k = 0; k < 32; k++) begin
      if (!reset_n) begin
        multicast_pointer[k] <= 5'd0;
      end else if (take_cycle && own_choice[k]) begin
        multicast_pointer[k] <= column_index[k] + 5'd1;
      end
    end
  end

  // Move the unicast pointers after the first iteration
  // A port whose pointer moves is matched, so the later iterations of the
  // slot never read its new pointer.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 32; k++) begin
      if (!reset_n) begin
        grant_pointer[k] <= 5'd0;
      end else if (first_accept_cycle && accepted[k]) begin
        grant_pointer[k] <= column_index[k] + 5'd1;
      end
    end
    for (int i = 0; i < 32; i++) begin
      if (!reset_n) begin
        accept_pointer[i] <= 5'd0;
      end else if (first_accept_cycle && accept_any[i]) begin
        accept_pointer[i] <= accept_choice[i] + 5'd1;
      end
    end
  end

  // Gate the commit rows
  // A row loads at each position where its input is still free, so it
  // ends with the set that its input took, or none. A row that took at an
  // early position is final before +3D; the windows read the rows only at
  // +3D+1.
  for (genvar i = 0; i < 32; i++) begin : g_commit
    logic        taken;
    logic [1:0]  taken_position;
    logic [31:0] taken_set;

    xsch_cg u_commit_cg (
      .clk       (clk),
      .reset_n   (reset_n),
      .test_mode (test_mode),
      .enable    (take_cycle & ~reserved_input[i]),
      .gated_clk (commit_clock[i])
    );

    // Load the commit row
    always_ff @(posedge commit_clock[i]) begin
      taken <= take_any[i];
      taken_position <= position;
      taken_set <= take_row[i];
    end

    assign commit_take[i] = taken;
    assign commit_pos[2*i +: 2] = taken_position;
    assign commit_set[32*i +: 32] = taken_set;
  end

  // Collect the budgeted copies
  always_ff @(posedge clk) begin
    if (take_cycle) begin
      budget_take <= (position_select[0] ? 32'd0 : budget_take) | budget_copy;
    end
  end

  // Pass the run flag to the windows
  assign match_run = snap_run;

  // Gate the result registers
  xsch_cg u_result_cg (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .enable    (result_cycle),
    .gated_clk (result_clock)
  );

  // Load the result valid bits
  // The last accept cycle is the result cycle, so its matches join here.
  always_ff @(posedge result_clock) begin
    if (!reset_n) begin
      result_valid <= '0;
      uc_valid <= '0;
      result_run <= 1'b0;
    end else begin
      result_valid <= reserved_output | accepted;
      uc_valid <= (reserved_input & ~commit_take) | accept_any;
      result_run <= snap_run;
    end
  end

  // Load the result data
  always_ff @(posedge result_clock) begin
    for (int k = 0; k < 32; k++) begin
      result_input[5*k +: 5] <= accepted[k] ? column_index[k] : work_input[k];
    end
    result_mc <= multicast_output;
    result_highest <= highest_output;
    for (int i = 0; i < 32; i++) begin
      uc_output[5*i +: 5] <= accept_any[i] ? accept_choice[i] : unicast_output[i];
    end
  end

endmodule
