// Multicast window of one input
module xsch_window #(
  parameter int LA_DEPTH = 2
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   test_mode,
  input  logic [3:0]             phase,
  input  logic                   match_run,
  input  logic                   commit_take,
  input  logic [1:0]             commit_pos,
  input  logic [31:0]            commit_set,
  input  logic                   fill_valid,
  input  logic [31:0]            fill_fanout,
  input  logic [15:0]            fill_ptr,
  input  logic [1:0]             fill_class,
  output logic [LA_DEPTH-1:0]    window_valid,
  output logic [32*LA_DEPTH-1:0] window_residue,
  output logic [2*LA_DEPTH-1:0]  window_class,
  output logic [15:0]            return_ptr,
  output logic                   return_empty,
  output logic                   staged_empty
);

  localparam int D = LA_DEPTH;
  localparam logic [3:0] COMMIT_PHASE = 4'(3 * D + 1);

  logic               commit_cycle;
  logic               commit_clock;
  logic               staged_clock;

  logic [D-1:0][31:0] residue;
  logic [D-1:0][15:0] pointer;
  logic [D-1:0][1:0]  class_code;
  logic [31:0]        staged_fanout;
  logic [15:0]        staged_pointer;
  logic [1:0]         staged_class;

  logic [D-1:0]       served;
  logic [D-1:0][31:0] reduced;
  logic               emptied;
  logic [D-1:0]       shift;
  logic [D-1:0]       kept_valid;
  logic [D-1:0]       enter;
  logic [D-1:0]       next_valid;
  logic [D-1:0][31:0] next_residue;
  logic [D-1:0][15:0] next_pointer;
  logic [D-1:0][1:0]  next_class;
  logic [15:0]        served_pointer;

  // Find the commit cycle
  assign commit_cycle = phase == COMMIT_PHASE;

  // Remove the served outputs
  always_comb begin
    emptied = 1'b0;
    served_pointer = 16'd0;
    for (int p = 0; p < D; p++) begin
      served[p] = match_run & commit_take & (commit_pos == 2'(p));
      reduced[p] = residue[p] & ~({32{served[p]}} & commit_set);
      emptied = emptied | (served[p] & ~(|reduced[p]));
      served_pointer = served_pointer | ({16{served[p]}} & pointer[p]);
    end
  end

  // Close up behind an emptied cell
  always_comb begin
    for (int p = 0; p < D; p++) begin
      shift[p] = emptied & (commit_pos <= 2'(p));
    end
    for (int p = 0; p < D - 1; p++) begin
      kept_valid[p] = shift[p] ? window_valid[p+1] : window_valid[p];
    end
    kept_valid[D-1] = window_valid[D-1] & ~shift[D-1];
  end

  // Move the staged cell into the lowest free position
  always_comb begin
    enter[0] = ~staged_empty & ~kept_valid[0];
    for (int p = 1; p < D; p++) begin
      enter[p] = ~staged_empty & ~kept_valid[p] & kept_valid[p-1];
    end
  end

  // Form the next positions
  // Only the cell at commit_pos is served, so a cell that moves down keeps
  // its residue. The top position keeps its own data when it shifts out, as
  // it is then empty and its data unused.
  always_comb begin
    for (int p = 0; p < D; p++) begin
      next_valid[p] = kept_valid[p] | enter[p];
      if (enter[p]) begin
        next_residue[p] = staged_fanout;
        next_pointer[p] = staged_pointer;
        next_class[p] = staged_class;
      end else if (p < D - 1 && shift[p]) begin
        next_residue[p] = residue[(p + 1) % D];
        next_pointer[p] = pointer[(p + 1) % D];
        next_class[p] = class_code[(p + 1) % D];
      end else begin
        next_residue[p] = reduced[p];
        next_pointer[p] = pointer[p];
        next_class[p] = class_code[p];
      end
    end
  end

  // Gate the window at the commit
  xsch_cg u_commit_cg (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .enable    (commit_cycle),
    .gated_clk (commit_clock)
  );

  // Commit the positions
  always_ff @(posedge commit_clock) begin
    if (!reset_n) begin
      window_valid <= '0;
    end else begin
      window_valid <= next_valid;
    end
  end

  always_ff @(posedge commit_clock) begin
    residue <= next_residue;
    pointer <= next_pointer;
    class_code <= next_class;
  end

  // Load the return of the served cell
  always_ff @(posedge commit_clock) begin
    return_ptr <= served_pointer;
    return_empty <= emptied;
  end

  // Gate the staged cell at the fill
  xsch_cg u_staged_cg (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .enable    (fill_valid),
    .gated_clk (staged_clock)
  );

  // Load the staged cell
  always_ff @(posedge staged_clock) begin
    staged_fanout <= fill_fanout;
    staged_pointer <= fill_ptr;
    staged_class <= fill_class;
  end

  // Track the staged cell
  // A fill comes at phases 1 to 4 and the commit at phase 3D + 1, so the two
  // never meet.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      staged_empty <= 1'b1;
    end else if (fill_valid) begin
      staged_empty <= 1'b0;
    end else if (commit_cycle && (|enter)) begin
      staged_empty <= 1'b1;
    end
  end

  // Drive the window outputs
  always_comb begin
    for (int p = 0; p < D; p++) begin
      window_residue[32*p +: 32] = residue[p];
      window_class[2*p +: 2] = class_code[p];
    end
  end

endmodule
