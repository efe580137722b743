// Queue engine of one group of four inputs
module xsch_group (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic [3:0]  phase,
  input  logic        op_valid,
  input  logic [1:0]  op_input,
  input  logic        op_mc,
  input  logic [31:0] op_dest,
  input  logic [15:0] op_ptr,
  input  logic [1:0]  op_class,
  input  logic [3:0]  uc_valid,
  input  logic [19:0] uc_output,
  input  logic [3:0]  staged_empty,
  output logic        flag_valid,
  output logic [6:0]  flag_voq,
  output logic        flag_ne,
  output logic        flag_m2,
  output logic [3:0]  fill_valid,
  output logic [31:0] fill_fanout,
  output logic [15:0] fill_ptr,
  output logic [1:0]  fill_class,
  output logic [3:0]  unstaged,
  output logic [63:0] head_ptr
);

  // Op taken from the enqueue FIFO at P+1
  logic        accept_valid;
  logic [1:0]  accept_input;
  logic        accept_mc;
  logic [31:0] accept_dest;
  logic [15:0] accept_ptr;
  logic [1:0]  accept_class;

  // Issue
  logic        dequeue_phase;
  logic [1:0]  dequeue_input;
  logic        dequeue_now;
  logic        enqueue_now;
  logic        collision;

  // Stages 0 and 1
  logic        stage0_valid;
  logic        stage0_dequeue;
  logic [6:0]  stage0_voq;
  logic [15:0] stage0_cell;
  logic        stage1_valid;
  logic        stage1_dequeue;
  logic [6:0]  stage1_voq;
  logic [15:0] stage1_cell;
  logic [7:2]  stage1_match;

  // Stages 2 to 5: the op and the VOQ state after it
  logic        stage_valid    [2:5];
  logic        stage_dequeue  [2:5];
  logic [6:0]  stage_voq      [2:5];
  logic [6:0]  stage_count    [2:5];
  logic [7:0]  stage_tail     [2:5];
  logic [7:0]  stage_head     [2:5];
  logic [15:0] stage_head_ptr [2:5];
  logic        stage_pending  [2:5];
  logic [15:0] stage2_cell;
  logic        stage2_was_empty;

  // State after each op in stages 2 to 5
  logic        resolve       [2:4];
  logic [7:0]  post_tail     [2:5];
  logic [7:0]  post_head     [2:5];
  logic [15:0] post_head_ptr [2:5];
  logic        post_pending  [2:5];

  // Stages 6 and 7: the word written and the word just written
  logic        word_valid    [6:7];
  logic [6:0]  word_voq      [6:7];
  logic [6:0]  word_count    [6:7];
  logic [7:0]  word_tail     [6:7];
  logic [7:0]  word_head     [6:7];
  logic [15:0] word_head_ptr [6:7];

  // State read in stage 1
  logic [127:0] occupied;
  logic [3:0]   occupied_write;
  logic [3:0]   occupied_clock;
  logic [38:0]  read_word;
  logic [6:0]   source_count;
  logic [7:0]   source_tail;
  logic [7:0]   source_head;
  logic [15:0]  source_head_ptr;
  logic         source_pending;
  logic         source_empty;

  // Unicast store and free list
  logic         uc_enable;
  logic         uc_write;
  logic [7:0]   uc_address;
  logic [23:0]  uc_write_data;
  logic [23:0]  uc_read_data;
  logic [23:0]  store_next;
  logic [7:0]   free_index;

  // Multicast FIFOs, store and staging
  logic [6:0]   mc_write_pointer [4];
  logic [6:0]   mc_read_pointer  [4];
  logic [3:0]   mc_nonempty;
  logic         mc_issue;
  logic         staging_phase;
  logic [1:0]   staging_input;
  logic         staging_take;
  logic [3:0]   take;
  logic         mc_enable;
  logic         mc_write;
  logic [7:0]   mc_address;
  logic [49:0]  mc_write_data;
  logic [49:0]  mc_read_data;
  logic [49:0]  mc_read_held;

  // Take the op at P+1
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accept_valid <= 1'b0;
    end else begin
      accept_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    accept_input <= op_input;
    accept_mc <= op_mc;
    accept_dest <= op_dest;
    accept_ptr <= op_ptr;
    accept_class <= op_class;
  end

  // Choose the op to issue
  // Dequeues of local input j issue at +17+j (phases 1 to 4); enqueue
  // ops issue at P+2 (phases 5 to 12), so the two never meet.
  assign dequeue_phase = (phase >= 4'd1) & (phase <= 4'd4);
  assign dequeue_input = phase[1:0] - 2'd1;
  assign dequeue_now = dequeue_phase & uc_valid[dequeue_input];
  assign enqueue_now = accept_valid & !accept_mc;
  assign mc_issue = accept_valid & accept_mc;

  // Issue into stage 0
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage0_valid <= 1'b0;
    end else begin
      stage0_valid <= dequeue_now | enqueue_now;
    end
  end

  always_ff @(posedge clk) begin
    stage0_dequeue <= dequeue_phase;
    stage0_voq <= dequeue_phase ? {dequeue_input, uc_output[5*dequeue_input +: 5]} : {accept_input, accept_dest[4:0]};
    stage0_cell <= accept_ptr;
  end

  // Skip a read that meets a write
  // The register file is never read and written at one address in one
  // cycle; the op takes that write's word by forwarding instead.
  assign collision = word_valid[6] & (word_voq[6] == stage0_voq);

  // Read the VOQ state
  xsch_rf_voq u_rf_voq (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_mode     (test_mode),
    .read_enable   (stage0_valid & !collision),
    .read_address  (stage0_voq),
    .write_enable  (word_valid[6]),
    .write_address (word_voq[6]),
    .write_data    ({word_head[6], word_tail[6], word_count[6], word_head_ptr[6]}),
    .read_data     (read_word)
  );

  // Move to stage 1 and match older ops
  // Each match bit names the stage that the older op of the same VOQ
  // will hold in the next cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_dequeue <= stage0_dequeue;
    stage1_voq <= stage0_voq;
    stage1_cell <= stage0_cell;
    stage1_match[2] <= stage1_valid & (stage1_voq == stage0_voq);
    stage1_match[3] <= stage_valid[2] & (stage_voq[2] == stage0_voq);
    stage1_match[4] <= stage_valid[3] & (stage_voq[3] == stage0_voq);
    stage1_match[5] <= stage_valid[4] & (stage_voq[4] == stage0_voq);
    stage1_match[6] <= stage_valid[5] & (stage_voq[5] == stage0_voq);
    stage1_match[7] <= collision;
  end

  // Find the state after each op in flight
  // Count and tail are known from stage 2 on; a dequeue knows its new
  // head in stage 5. An op waiting for that head is pending and takes it
  // when the dequeue reaches stage 5.
  always_comb begin
    for (int s = 2; s <= 4; s++) begin
      resolve[s] = stage_pending[s] & stage_valid[5] & stage_dequeue[5] & (stage_voq[5] == stage_voq[s]);
    end
    for (int s = 2; s <= 4; s++) begin
      post_tail[s] = stage_tail[s];
      post_head[s] = resolve[s] ? store_next[23:16] : stage_head[s];
      post_head_ptr[s] = resolve[s] ? store_next[15:0] : stage_head_ptr[s];
      post_pending[s] = stage_dequeue[s] ? (stage_count[s] != 7'd0) : (stage_pending[s] & !resolve[s]);
    end
    if (!stage_dequeue[2]) begin
      post_tail[2] = free_index;
    end
    if (!stage_dequeue[2] && stage2_was_empty) begin
      post_head[2] = free_index;
    end
    post_tail[5] = stage_tail[5];
    post_head[5] = stage_dequeue[5] ? store_next[23:16] : stage_head[5];
    post_head_ptr[5] = stage_dequeue[5] ? store_next[15:0] : stage_head_ptr[5];
    post_pending[5] = stage_pending[5];
  end

  // Take the state from the youngest older op of the same VOQ
  // Without one, the register file word holds it, valid only while
  // the VOQ is occupied.
  always_comb begin
    source_count = occupied[stage1_voq] ? read_word[22:16] : 7'd0;
    source_tail = read_word[30:23];
    source_head = read_word[38:31];
    source_head_ptr = read_word[15:0];
    source_pending = 1'b0;
    for (int s = 7; s >= 6; s--) begin
      if (stage1_match[s]) begin
        source_count = word_count[s];
        source_tail = word_tail[s];
        source_head = word_head[s];
        source_head_ptr = word_head_ptr[s];
        source_pending = 1'b0;
      end
    end
    for (int s = 5; s >= 2; s--) begin
      if (stage1_match[s]) begin
        source_count = stage_count[s];
        source_tail = post_tail[s];
        source_head = post_head[s];
        source_head_ptr = post_head_ptr[s];
        source_pending = post_pending[s];
      end
    end
  end

  assign source_empty = source_count == 7'd0;

  // Register the state in stage 2 and advance stages 3 to 5
  // An enqueue into an empty VOQ sets head_ptr to its cell in stage 2
  // and head to its entry when it allocates one.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int s = 2; s <= 5; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[2] <= stage1_valid;
      for (int s = 3; s <= 5; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_dequeue[2] <= stage1_dequeue;
    stage_voq[2] <= stage1_voq;
    stage_count[2] <= stage1_dequeue ? source_count - 7'd1 : source_count + 7'd1;
    stage_tail[2] <= source_tail;
    stage_head[2] <= source_head;
    stage_head_ptr[2] <= (!stage1_dequeue && source_empty) ? stage1_cell : source_head_ptr;
    stage_pending[2] <= !stage1_dequeue & source_pending;
    for (int s = 3; s <= 5; s++) begin
      stage_dequeue[s] <= stage_dequeue[s-1];
      stage_voq[s] <= stage_voq[s-1];
      stage_count[s] <= stage_count[s-1];
      stage_tail[s] <= post_tail[s-1];
      stage_head[s] <= post_head[s-1];
      stage_head_ptr[s] <= post_head_ptr[s-1];
      stage_pending[s] <= !stage_dequeue[s-1] & post_pending[s-1];
    end
  end

  always_ff @(posedge clk) begin
    stage2_cell <= stage1_cell;
    stage2_was_empty <= source_empty;
  end

  // Return the granted pointer at +19+j
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (stage1_valid && stage1_dequeue && stage1_voq[6:5] == 2'(j)) begin
        head_ptr[16*j +: 16] <= source_head_ptr;
      end
    end
  end

  // Allocate and release store entries in stage 2
  // An enqueue takes the offered entry; a dequeue frees its old head.
  xsch_freelist u_freelist (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_mode     (test_mode),
    .allocate      (stage_valid[2] & !stage_dequeue[2]),
    .release_valid (stage_valid[2] & stage_dequeue[2]),
    .release_index (stage_head[2]),
    .free_index    (free_index)
  );

  // Update the flags at I+3
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flag_valid <= 1'b0;
    end else begin
      flag_valid <= stage_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    flag_voq <= stage_voq[2];
    flag_ne <= stage_count[2] != 7'd0;
    flag_m2 <= stage_count[2][6:1] != 6'd0;
  end

  // Address the unicast store at I+3
  // An enqueue links its cell behind the old tail unless the VOQ was
  // empty; a dequeue reads the link of its head.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      uc_enable <= 1'b0;
    end else begin
      uc_enable <= stage_valid[2] & (stage_dequeue[2] | !stage2_was_empty);
    end
  end

  always_ff @(posedge clk) begin
    uc_write <= !stage_dequeue[2];
    uc_address <= stage_dequeue[2] ? stage_head[2] : stage_tail[2];
    uc_write_data <= {free_index, stage2_cell};
  end

  xsch_sram_uc u_sram_uc (
    .clk        (clk),
    .reset_n    (reset_n),
    .test_mode  (test_mode),
    .enable     (uc_enable),
    .write      (uc_write),
    .address    (uc_address),
    .write_data (uc_write_data),
    .read_data  (uc_read_data)
  );

  // Register the store read at I+5
  always_ff @(posedge clk) begin
    store_next <= uc_read_data;
  end

  // Register the new state word at I+6 and keep it one more cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid[6] <= 1'b0;
      word_valid[7] <= 1'b0;
    end else begin
      word_valid[6] <= stage_valid[5];
      word_valid[7] <= word_valid[6];
    end
  end

  always_ff @(posedge clk) begin
    word_voq[6] <= stage_voq[5];
    word_count[6] <= stage_count[5];
    word_tail[6] <= post_tail[5];
    word_head[6] <= post_head[5];
    word_head_ptr[6] <= post_head_ptr[5];
    word_voq[7] <= word_voq[6];
    word_count[7] <= word_count[6];
    word_tail[7] <= word_tail[6];
    word_head[7] <= word_head[6];
    word_head_ptr[7] <= word_head_ptr[6];
  end

  // Mark occupied VOQs as their words are written
  // Each local input's 32 flags have their own clock gate, open only in
  // cycles that write one of them.
  for (genvar q = 0; q < 4; q++) begin : g_occupied
    assign occupied_write[q] = word_valid[6] & (word_voq[6][6:5] == 2'(q));

    xsch_cg u_occupied_cg (
      .clk       (clk),
      .reset_n   (reset_n),
      .test_mode (test_mode),
      .enable    (occupied_write[q]),
      .gated_clk (occupied_clock[q])
    );

    logic [31:0] quarter_occupied;

    always_ff @(posedge occupied_clock[q]) begin
      if (!reset_n) begin
        quarter_occupied <= 32'd0;
      end else if (occupied_write[q]) begin
        quarter_occupied[word_voq[6][4:0]] <= word_count[6] != 7'd0;
      end
    end

    assign occupied[32*q +: 32] = quarter_occupied;
  end

  // Find the staging read of this phase
  // Local input j reads at +13+j (phases 13, 14, 15 and 0).
  assign staging_phase = (phase >= 4'd13) | (phase == 4'd0);
  assign staging_input = phase[1:0] - 2'd1;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      mc_nonempty[j] = mc_write_pointer[j] != mc_read_pointer[j];
    end
  end

  assign staging_take = staging_phase & take[staging_input] & mc_nonempty[staging_input];

  // Move the multicast FIFO pointers
  // Seven bits tell a full FIFO of 64 from an empty one.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int j = 0; j < 4; j++) begin
        mc_write_pointer[j] <= 7'd0;
        mc_read_pointer[j] <= 7'd0;
      end
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (mc_issue && accept_input == 2'(j)) begin
          mc_write_pointer[j] <= mc_write_pointer[j] + 7'd1;
        end
        if (staging_take && staging_input == 2'(j)) begin
          mc_read_pointer[j] <= mc_read_pointer[j] + 7'd1;
        end
      end
    end
  end

  // Record the staging reads
  // Sample the windows at +12, then keep the inputs whose read took a
  // cell until the fills and the report are sent.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      take <= 4'd0;
    end else if (phase == 4'd12) begin
      take <= staged_empty;
    end else if (staging_phase) begin
      take[staging_input] <= staging_take;
    end
  end

  // Access the multicast store
  // Enqueue writes at issue and staging reads never share a phase.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mc_enable <= 1'b0;
    end else begin
      mc_enable <= mc_issue | staging_take;
    end
  end

  always_ff @(posedge clk) begin
    mc_write <= !staging_phase;
    mc_address <= staging_phase ? {staging_input, mc_read_pointer[staging_input][5:0]} : {accept_input, mc_write_pointer[accept_input][5:0]};
    mc_write_data <= {accept_dest, accept_ptr, accept_class};
  end

  xsch_sram_mc u_sram_mc (
    .clk        (clk),
    .reset_n    (reset_n),
    .test_mode  (test_mode),
    .enable     (mc_enable),
    .write      (mc_write),
    .address    (mc_address),
    .write_data (mc_write_data),
    .read_data  (mc_read_data)
  );

  // Register the staged cell at +15+j and send it at +16+j
  always_ff @(posedge clk) begin
    mc_read_held <= mc_read_data;
    fill_fanout <= mc_read_held[49:18];
    fill_ptr <= mc_read_held[17:2];
    fill_class <= mc_read_held[1:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_valid <= 4'd0;
      unstaged <= 4'd0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        fill_valid[j] <= (phase == 4'(j)) & take[j];
      end
      unstaged <= (phase == 4'd1) ? take : 4'd0;
    end
  end

  // Check the invariants the pipeline relies on
  // They hold in the functional mode only: in scan shift the memories are
  // held and the pipeline runs on outputs that do not change, and a
  // functional reset follows.
  assert property (@(posedge clk) disable iff (!reset_n || test_mode) !(dequeue_phase && accept_valid));
  assert property (@(posedge clk) disable iff (!reset_n || test_mode) !(staging_phase && accept_valid));
  assert property (@(posedge clk) disable iff (!reset_n || test_mode) (stage1_valid && stage1_dequeue) |-> !source_empty);
  assert property (@(posedge clk) disable iff (!reset_n || test_mode) (stage1_valid && stage1_dequeue) |-> !source_pending);
  assert property (@(posedge clk) disable iff (!reset_n || test_mode) (stage1_valid && !stage1_dequeue) |-> source_count < 7'd64);
  assert property (@(posedge clk) disable iff (!reset_n || test_mode) stage_valid[5] |-> !stage_pending[5]);
  assert property (@(posedge clk) disable iff (!reset_n || test_mode) mc_issue |-> (mc_write_pointer[accept_input] - mc_read_pointer[accept_input]) != 7'd64);

endmodule
