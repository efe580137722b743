// AHB-Lite registers
module xsch_ahb #(
  parameter int LA_DEPTH = 2,
  parameter int UC_ITERS = 3
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic [3:0]   phase,

  // Bus
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  // Bit 0 only tells NONSEQ from SEQ and IDLE from BUSY
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // Status
  input  logic         status_enable,
  input  logic         mode_in_force,

  // Counts
  input  logic [1:0]   count_enq_uc,
  input  logic [1:0]   count_enq_mc,
  input  logic [1:0]   count_drop_fifo,
  input  logic [1:0]   count_drop_fanout,
  input  logic [1:0]   count_drop_uc_limit,
  input  logic [1:0]   count_drop_mc_limit,
  input  logic [5:0]   count_uc,
  input  logic [5:0]   count_mc,

  // Control
  output logic         ctrl_enable,
  output logic         ctrl_mode,
  output logic         ctrl_lead_hold,
  output logic [15:0]  frame_length,
  output logic [255:0] weight
);

  localparam int COUNTERS = 9;
  localparam logic [15:0] FRAME_LENGTH_RESET = 16'd16;

  // Counter numbers, word 64 + number
  localparam int SLOTS = 0;
  localparam int ENQ_UC = 1;
  localparam int ENQ_MC = 2;
  localparam int DROP_FIFO = 3;
  localparam int DROP_FANOUT = 4;
  localparam int DROP_UC_LIMIT = 5;
  localparam int DROP_MC_LIMIT = 6;
  localparam int GNT_UC = 7;
  localparam int GNT_MC = 8;

  logic        bus_select;
  logic [11:0] bus_address;
  logic        bus_transfer;
  logic        bus_write;
  logic [2:0]  bus_size;
  logic [31:0] bus_write_data;
  logic        bus_ready;

  logic [6:0]  word;
  logic        is_control;
  logic        is_weight;
  logic        is_counter;
  logic [3:0]  counter_number;
  logic        refused;
  logic        in_reset;
  logic        address_phase;
  logic        error_now;
  logic        read_now;
  logic        write_now;

  logic        write_pending;
  logic [6:0]  write_word;
  logic        write_control;
  logic        write_frame;
  logic [31:0] write_weight;
  logic [COUNTERS-1:0] write_counter;

  logic [31:0] read_value;

  logic        frame_clock;
  logic [31:0] weight_clock;
  logic [COUNTERS-1:0] counter_clock;
  logic [5:0]  increment [COUNTERS];
  logic [31:0] counter [COUNTERS];
  logic [6:0]  counter_low [COUNTERS];
  logic [25:0] counter_high_step [COUNTERS];
  logic [COUNTERS-1:0] counter_high_full;
  logic [31:0] counter_next [COUNTERS];
  logic [COUNTERS-1:0] counter_enable;

  // Register the bus ports
  // Transfer type bit 0 gets no register: NONSEQ and SEQ are treated
  // alike, and so are IDLE and BUSY.
  always_ff @(posedge clk) begin
    bus_select <= ahb_hsel;
    bus_address <= ahb_haddr;
    bus_transfer <= ahb_htrans[1];
    bus_write <= ahb_hwrite;
    bus_size <= ahb_hsize;
    bus_write_data <= ahb_hwdata;
    bus_ready <= ahb_hready;
  end

  // Decode the address phase
  assign word = bus_address[8:2];
  assign is_control = (bus_address[11:9] == 3'd0) && (word[6:2] == 5'd0);
  assign is_weight = (bus_address[11:9] == 3'd0) && (word[6:5] == 2'b01);
  assign counter_number = word[3:0];
  assign is_counter = (bus_address[11:9] == 3'd0) && word[6] && (word[5:4] == 2'd0) && (counter_number <= 4'(COUNTERS - 1));

  // Refuse unmapped, non-word and read-only writes
  assign refused = !(is_control || is_weight || is_counter) || (bus_size != 3'd2) || (bus_address[1:0] != 2'd0) || (bus_write && is_control && word[1]);

  // Refuse transfers during reset
  assign in_reset = !reset_n;

  // Classify the address phase
  assign address_phase = bus_select && bus_transfer && bus_ready;
  assign error_now = address_phase && (refused || in_reset);
  assign read_now = address_phase && !bus_write && !refused && !in_reset;
  assign write_now = address_phase && bus_write && !refused && !in_reset;

  // Answer on the bus
  // hreadyout falls at the address edge straight from the bus inputs. The
  // second ERROR cycle follows the first, in which the bus ready is low;
  // that term also settles the response from unknown starts.
  always_ff @(posedge clk) begin
    ahb_hreadyout <= !(ahb_hsel && ahb_htrans[1] && ahb_hready) && !error_now;
    ahb_hresp <= error_now || (ahb_hresp && !ahb_hreadyout && !bus_ready);
    ahb_hrdata <= read_now ? read_value : 32'd0;
  end

  // Hold the write for the data phase
  always_ff @(posedge clk) begin
    write_pending <= write_now;
    write_word <= word;
  end

  // Decode the write
  assign write_control = write_pending && (write_word == 7'd0);
  assign write_frame = write_pending && (write_word == 7'd1);

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      write_weight[k] = write_pending && (write_word == 7'(32 + k));
    end
    for (int c = 0; c < COUNTERS; c++) begin
      write_counter[c] = write_pending && (write_word == 7'(64 + c));
    end
  end

  // Keep the control register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctrl_enable <= 1'b0;
      ctrl_mode <= 1'b0;
      ctrl_lead_hold <= 1'b0;
    end else if (write_control) begin
      ctrl_enable <= bus_write_data[0];
      ctrl_mode <= bus_write_data[1];
      ctrl_lead_hold <= bus_write_data[2];
    end
  end

  // Keep the frame length
  xsch_cg u_frame_cg (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .enable    (write_frame),
    .gated_clk (frame_clock)
  );

  always_ff @(posedge frame_clock) begin
    if (!reset_n) begin
      frame_length <= FRAME_LENGTH_RESET;
    end else begin
      frame_length <= bus_write_data[15:0];
    end
  end

  // Keep the weights
  for (genvar k = 0; k < 32; k++) begin : g_weight
    xsch_cg u_weight_cg (
      .clk       (clk),
      .reset_n   (reset_n),
      .test_mode (test_mode),
      .enable    (write_weight[k]),
      .gated_clk (weight_clock[k])
    );

    logic [7:0] value;

    always_ff @(posedge weight_clock[k]) begin
      if (!reset_n) begin
        value <= 8'd0;
      end else begin
        value <= bus_write_data[7:0];
      end
    end

    assign weight[8*k +: 8] = value;
  end

  // Gather the increments
  assign increment[SLOTS] = {5'd0, (phase == 4'd0) && ctrl_enable};
  assign increment[ENQ_UC] = {4'd0, count_enq_uc};
  assign increment[ENQ_MC] = {4'd0, count_enq_mc};
  assign increment[DROP_FIFO] = {4'd0, count_drop_fifo};
  assign increment[DROP_FANOUT] = {4'd0, count_drop_fanout};
  assign increment[DROP_UC_LIMIT] = {4'd0, count_drop_uc_limit};
  assign increment[DROP_MC_LIMIT] = {4'd0, count_drop_mc_limit};
  assign increment[GNT_UC] = count_uc;
  assign increment[GNT_MC] = count_mc;

  // Count with saturation
  // An increment is below 64, so the high 26 bits step by at most one:
  // their step and the saturation test use the count alone, and the low
  // sum only selects, which keeps the read path short. A write replaces
  // the increment of its edge.
  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    assign counter_low[c] = {1'b0, counter[c][5:0]} + {1'b0, increment[c]};
    assign counter_high_step[c] = counter[c][31:6] + 26'd1;
    assign counter_high_full[c] = &counter[c][31:6];

    always_comb begin
      if (!counter_low[c][6]) begin
        counter_next[c] = {counter[c][31:6], counter_low[c][5:0]};
      end else if (counter_high_full[c]) begin
        counter_next[c] = 32'hFFFF_FFFF;
      end else begin
        counter_next[c] = {counter_high_step[c], counter_low[c][5:0]};
      end
    end

    assign counter_enable[c] = write_counter[c] || (increment[c] != 6'd0);

    xsch_cg u_counter_cg (
      .clk       (clk),
      .reset_n   (reset_n),
      .test_mode (test_mode),
      .enable    (counter_enable[c]),
      .gated_clk (counter_clock[c])
    );

    logic [31:0] value;

    always_ff @(posedge counter_clock[c]) begin
      if (!reset_n) begin
        value <= 32'd0;
      end else if (write_counter[c]) begin
        value <= bus_write_data;
      end else begin
        value <= counter_next[c];
      end
    end

    assign counter[c] = value;
  end

  // Select the read value
  // A read returns each register as it stands after the address edge.
  always_comb begin
    read_value = 32'd0;
    if (is_control) begin
      case (word[1:0])
        2'd0: read_value = {29'd0, ctrl_lead_hold, ctrl_mode, ctrl_enable};
        2'd1: read_value = {16'd0, frame_length};
        2'd2: read_value = {30'd0, mode_in_force, status_enable};
        default: read_value = {24'd0, 4'(UC_ITERS), 4'(LA_DEPTH)};
      endcase
    end
    if (is_weight) begin
      read_value = {24'd0, weight[8*word[4:0] +: 8]};
    end
    if (is_counter) begin
      for (int c = 0; c < COUNTERS; c++) begin
        if (counter_number == 4'(c)) begin
          read_value = counter[c];
        end
      end
    end
  end

endmodule
