// Free-slot bitmap and the slot token output
//
// The lowest free slot is found in two registered steps. Stage A keeps, for each group of 32
// slots, the lowest free slot that has not been offered, and the token register takes the
// lowest group's candidate, while stage A skips the slot being offered on the same edge so that
// tokens come out one per cycle. The offered slot leaves the bitmap one edge after the token
// register loads, which keeps the late tok_ready away from the 512-bit bitmap.
module rob_release_tokens
  import rob_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,
  input  logic       reset_n_early,

  input  logic       free_valid,
  input  logic [8:0] free_slot,

  output logic       tok_valid,
  output logic [8:0] tok_slot,
  input  logic       tok_ready,

  output logic [9:0] free_count
);

  localparam int GROUPS = 16;
  localparam int GROUP_SIZE = SLOTS / GROUPS;

  // Lowest set bit of a group as {found, index}, by nibbles to keep the tree shallow
  function automatic logic [5:0] find_first(input logic [GROUP_SIZE-1:0] value);
    logic [7:0]     nibble_any;
    logic [1:0]     nibble_index [8];
    logic [5:0]     result;
    for (int k = 0; k < 8; k++) begin
      nibble_any[k] = |value[4*k +: 4];
      nibble_index[k] = value[4*k] ? 2'd0 : value[4*k+1] ? 2'd1 : value[4*k+2] ? 2'd2 : 2'd3;
    end
    result = '0;
    for (int k = 7; k >= 0; k--) begin
      if (nibble_any[k]) begin
        result = {1'b1, 3'(k), nibble_index[k]};
      end
    end
    return result;
  endfunction

  logic [SLOTS-1:0]  free_q;
  logic [5:0]        first_q [GROUPS];
  logic [5:0]        after_offer_q [GROUPS];
  logic [GROUPS-1:0] loaded_q;
  logic              tok_valid_q;
  logic [8:0]        tok_slot_q;
  logic [9:0]        count_q;
  logic              taken_q;

  // Stage A candidate of each group. Both choices are registered, and the choice between
  // them is registered too, so tok_ready only reaches flip-flop inputs.
  logic [GROUPS-1:0] group_valid;
  logic [4:0]        group_index [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_valid[g] = loaded_q[g] ? after_offer_q[g][5] : first_q[g][5];
      group_index[g] = loaded_q[g] ? after_offer_q[g][4:0] : first_q[g][4:0];
    end
  end

  // Token register load from the lowest group
  logic [GROUPS-1:0] group_above;
  logic [GROUPS-1:0] group_select;
  logic [8:0]        candidate;
  logic              load;

  always_comb begin
    group_above = group_valid;
    for (int shift = 1; shift < GROUPS; shift *= 2) begin
      group_above |= group_above << shift;
    end
    group_select = group_valid & ~(group_above << 1);

    candidate = '0;
    for (int g = 0; g < GROUPS; g++) begin
      candidate |= {4'(g), group_index[g]} & {9{group_select[g]}};
    end
  end

  assign load = (|group_valid) & (~tok_valid_q | tok_ready);

  // Next candidates, with and without the slot offered on this edge
  logic [GROUP_SIZE-1:0] offered [GROUPS];
  logic [GROUPS-1:0]     loaded;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      offered[g] = GROUP_SIZE'(1) << group_index[g];
      loaded[g] = load & group_select[g];
    end
  end

  // Bitmap without the slot loaded on the last edge
  logic [SLOTS-1:0] taken;
  logic [SLOTS-1:0] free_now;

  assign taken = (|loaded_q) ? SLOTS'(1) << tok_slot_q : '0;
  assign free_now = free_q & ~taken;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loaded_q <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        first_q[g] <= '0;
      end
    end
    else begin
      loaded_q <= loaded;
      for (int g = 0; g < GROUPS; g++) begin
        first_q[g] <= find_first(free_now[GROUP_SIZE*g +: GROUP_SIZE]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      after_offer_q[g] <= find_first(free_now[GROUP_SIZE*g +: GROUP_SIZE] & ~offered[g]);
    end
  end

  // Bitmap
  logic [SLOTS-1:0] freed;

  assign freed = free_valid ? SLOTS'(1) << free_slot : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_q <= '1;
    end
    else begin
      free_q <= freed | free_now;
    end
  end

  // Count. A take is registered and subtracted one edge late, which keeps tok_ready away from
  // the adder. count_q therefore still includes the token taken on the last edge.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_q <= 10'(SLOTS);
      taken_q <= 1'b0;
    end
    else begin
      count_q <= count_q - 10'(taken_q) + 10'(free_valid);
      taken_q <= tok_valid_q & tok_ready;
    end
  end

  assign free_count = count_q - 10'(taken_q);

  // The port's reset also clears tok_valid, because reset_n_q falls one edge after it
  always_ff @(posedge clk) begin
    if (!reset_n || !reset_n_early) begin
      tok_valid_q <= 1'b0;
    end
    else if (load) begin
      tok_valid_q <= 1'b1;
    end
    else if (tok_ready) begin
      tok_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      tok_slot_q <= candidate;
    end
  end

  assign tok_valid = tok_valid_q;
  assign tok_slot = tok_slot_q;

  // Checks start with the first reset, since simulation may start from random register values
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_on <= 1'b1;
    end
  end

  // A freed slot is not already free, unless an uncorrectable link error has broken a list
  // since reset: the interface then lets a slot be freed twice until the next reset
  // (doc/interface.rst, configuration registers). rob_release holds that flag for simulation.
  // Synthesis ignores assertions, and it reads the check as it stood at the RTL freeze, so that
  // the synthesized netlist stays byte for byte the frozen one.
  always_ff @(posedge clk) begin
    if (reset_n && checks_on) begin
`ifdef SYNTHESIS
      assert (!(free_valid && free_now[free_slot]));
`else
      assert (!(free_valid && free_now[free_slot]) || rob_release.link_broken);
`endif
    end
  end

endmodule
