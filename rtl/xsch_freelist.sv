// Free list of the unicast store
module xsch_freelist (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       test_mode,
  input  logic       allocate,
  input  logic       release_valid,
  input  logic [7:0] release_index,
  output logic [7:0] free_index
);

  logic         gated_clk;
  logic         free_valid;
  logic         clock_enable;
  logic [255:0] free_bits;
  logic [15:0]  chunk_any;
  logic [3:0]   chunk_lowest [16];
  logic [3:0]   first_chunk;
  logic [7:0]   lowest_index;
  logic         any_free;
  logic         take;
  logic         release_direct;
  logic [255:0] clear_mask;
  logic [255:0] set_mask;

  // Find the lowest set bit of 16
  // A tree of four levels keeps the depth at one multiplexer a level.
  function automatic logic [3:0] lowest_of_16(input logic [15:0] bits);
    logic [7:0] any_2;
    logic [7:0] index_2;
    logic [2:0] any_4;
    logic [7:0] index_4;
    logic       any_low_8;
    logic [2:0] index_low_8;
    logic [2:0] index_high_8;
    for (int k = 0; k < 8; k++) begin
      any_2[k] = bits[2*k] | bits[2*k+1];
      index_2[k] = !bits[2*k];
    end
    for (int k = 0; k < 3; k++) begin
      any_4[k] = any_2[2*k] | any_2[2*k+1];
    end
    for (int k = 0; k < 4; k++) begin
      index_4[2*k +: 2] = any_2[2*k] ? {1'b0, index_2[2*k]} : {1'b1, index_2[2*k+1]};
    end
    any_low_8 = any_4[0] | any_4[1];
    index_low_8 = any_4[0] ? {1'b0, index_4[1:0]} : {1'b1, index_4[3:2]};
    index_high_8 = any_4[2] ? {1'b0, index_4[5:4]} : {1'b1, index_4[7:6]};
    lowest_of_16 = any_low_8 ? {1'b0, index_low_8} : {1'b1, index_high_8};
  endfunction

  // Find the lowest free entry
  // free_bits holds every free entry except the one offered on
  // free_index, so the search never waits for this cycle's allocation.
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      chunk_any[c] = |free_bits[16*c +: 16];
      chunk_lowest[c] = lowest_of_16(free_bits[16*c +: 16]);
    end
  end

  assign first_chunk = lowest_of_16(chunk_any);
  assign lowest_index = {first_chunk, chunk_lowest[first_chunk]};
  assign any_free = |chunk_any;

  // Refill the offered entry
  // With no other free entry, a released entry is offered at once.
  assign take = allocate | !free_valid;
  assign release_direct = take & !any_free & release_valid;
  assign clear_mask = (take & any_free) ? (256'd1 << lowest_index) : 256'd0;
  assign set_mask = (release_valid & !release_direct) ? (256'd1 << release_index) : 256'd0;

  // Gate the clock when idle
  assign clock_enable = take | release_valid;

  xsch_cg u_cg (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .enable    (clock_enable),
    .gated_clk (gated_clk)
  );

  // Update the bitmap and the offered entry
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      free_bits <= {{255{1'b1}}, 1'b0};
      free_valid <= 1'b1;
      free_index <= 8'd0;
    end else begin
      free_bits <= (free_bits & ~clear_mask) | set_mask;
      if (take) begin
        free_valid <= any_free | release_valid;
        free_index <= any_free ? lowest_index : release_index;
      end
    end
  end

  // Check the use of the list
  // They hold in the functional mode only: in scan shift the memories are
  // held and the pipeline runs on outputs that do not change, and a
  // functional reset follows.
  assert property (@(posedge clk) disable iff (!reset_n || test_mode) allocate |-> free_valid);
  assert property (@(posedge clk) disable iff (!reset_n || test_mode) release_valid |-> !free_bits[release_index]);
  assert property (@(posedge clk) disable iff (!reset_n || test_mode) release_valid |-> !(free_valid && free_index == release_index));

endmodule
