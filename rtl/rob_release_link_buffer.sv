// Posted link writes, merged by row, with forwarding to the pop stage
//
// A new link merges into the entry that holds its row, or else takes an empty or retiring
// entry. Each cycle the oldest entry that P0 is not reading and that is not taking a merge is
// written to the link SRAM with its lane mask. Two entries always suffice at one link write
// per cycle: the entries hold different rows and P0 reads one row per edge, so when both are
// full either the new write merges or one entry retires and takes it on the same edge.
module rob_release_link_buffer (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        write_valid,
  input  logic [6:0]  write_row,
  input  logic [1:0]  write_lane,
  input  logic [13:0] write_code,

  input  logic [1:0]  read_blocked,
  output logic [1:0]  entry_valid,
  output logic [6:0]  entry_row [2],

  input  logic [6:0]  lookup_row,
  input  logic [1:0]  lookup_lane,
  output logic        lookup_hit,
  output logic [13:0] lookup_code,

  output logic        sram_write_enable,
  output logic [6:0]  sram_write_address,
  output logic [63:0] sram_write_data,
  output logic [63:0] sram_write_mask
);

  logic [1:0]  entry_valid_q;
  logic [6:0]  entry_row_q [2];
  logic [3:0]  entry_lanes_q [2];
  logic [13:0] entry_code_q [2][4];
  logic        older_q;

  logic [1:0] match;
  logic [1:0] eligible;
  logic [1:0] retire;
  logic       room_first;
  logic [1:0] allocate;
  logic       retire_index;

  // Entry state for the new write
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      match[e] = write_valid & entry_valid_q[e] & (entry_row_q[e] == write_row);
      eligible[e] = entry_valid_q[e] & ~read_blocked[e] & ~match[e];
    end
  end

  // Oldest eligible entry retires
  always_comb begin
    retire = '0;
    if (eligible[older_q]) begin
      retire[older_q] = 1'b1;
    end
    else if (eligible[~older_q]) begin
      retire[~older_q] = 1'b1;
    end
  end

  assign retire_index = retire[1];

  // A new row takes an empty or retiring entry
  assign room_first = ~entry_valid_q[0] | retire[0];

  always_comb begin
    allocate = '0;
    if (write_valid && match == 2'b00) begin
      if (room_first) begin
        allocate[0] = 1'b1;
      end
      else begin
        allocate[1] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid_q <= '0;
      older_q <= 1'b0;
    end
    else begin
      for (int e = 0; e < 2; e++) begin
        if (allocate[e]) begin
          entry_valid_q[e] <= 1'b1;
        end
        else if (retire[e]) begin
          entry_valid_q[e] <= 1'b0;
        end
      end

      if (allocate[0] && entry_valid_q[1] && !retire[1]) begin
        older_q <= 1'b1;
      end
      else if (allocate[1] && entry_valid_q[0] && !retire[0]) begin
        older_q <= 1'b0;
      end
      else if (retire[older_q]) begin
        older_q <= ~older_q;
      end
    end
  end

  // Entry contents
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (allocate[e]) begin
        entry_row_q[e] <= write_row;
        entry_lanes_q[e] <= 4'(1 << write_lane);
        entry_code_q[e][write_lane] <= write_code;
      end
      else if (match[e]) begin
        entry_lanes_q[e][write_lane] <= 1'b1;
        entry_code_q[e][write_lane] <= write_code;
      end
    end
  end

  assign entry_valid = entry_valid_q;
  assign entry_row = entry_row_q;

  // SRAM write of the retiring entry
  assign sram_write_enable = |retire;
  assign sram_write_address = entry_row_q[retire_index];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      sram_write_data[16*lane +: 16] = {2'b00, entry_code_q[retire_index][lane]};
      sram_write_mask[16*lane +: 16] = {16{entry_lanes_q[retire_index][lane]}};
    end
  end

  // Forward to the pop stage
  logic [1:0] hit;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      hit[e] = entry_valid_q[e] & (entry_row_q[e] == lookup_row) & entry_lanes_q[e][lookup_lane];
    end
  end

  assign lookup_hit = |hit;
  assign lookup_code = hit[1] ? entry_code_q[1][lookup_lane] : entry_code_q[0][lookup_lane];

  // Checks start with the first reset, since simulation may start from random register values
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && checks_on) begin
      assert (!(allocate[1] && entry_valid_q[1] && !retire[1]));
      assert (hit != 2'b11);
    end
  end

endmodule
