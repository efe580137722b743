// Round-robin arbiter
module xsch_rr_arb (
  input  logic [31:0] request,
  input  logic [4:0]  pointer,
  output logic [31:0] grant,
  output logic [4:0]  grant_index
);

  logic [31:0] upper_mask;
  logic [31:0] upper_request;
  logic        upper_any;
  logic [31:0] chosen;
  logic [6:0]  group_any;
  logic [7:0]  group_below;
  logic [31:0] below;

  // Mask requests below the pointer
  assign upper_mask = 32'hFFFF_FFFF << pointer;
  assign upper_request = request & upper_mask;
  assign upper_any = |upper_request;

  // Wrap to the lowest requests when none is at or after the pointer
  assign chosen = upper_any ? upper_request : request;

  // Find requests in groups of four
  always_comb begin
    for (int g = 0; g < 7; g++) begin
      group_any[g] = |chosen[4*g +: 4];
    end
  end

  // Find groups with a request below them
  always_comb begin
    group_below = {group_any[6:0], 1'b0};
    group_below = group_below | {group_below[6:0], 1'b0};
    group_below = group_below | {group_below[5:0], 2'b0};
    group_below = group_below | {group_below[3:0], 4'b0};
  end

  // Find requests below each bit
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      below[4*g] = group_below[g];
      below[4*g+1] = group_below[g] | chosen[4*g];
      below[4*g+2] = group_below[g] | (|chosen[4*g +: 2]);
      below[4*g+3] = group_below[g] | (|chosen[4*g +: 3]);
    end
  end

  // Grant the lowest chosen request
  assign grant = chosen & ~below;

  // Encode the grant
  always_comb begin
    grant_index = 5'd0;
    for (int x = 0; x < 32; x++) begin
      grant_index = grant_index | ({5{grant[x]}} & 5'(x));
    end
  end

endmodule
