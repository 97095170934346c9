// Round-robin pick of one ready domain per cycle
//
// The requests are split into groups of eight. Each group picks its lowest request and the
// lowest group with a request wins, which keeps the priority chains eight bits long. Requests
// above the last grant are served before the others, so every domain is served within one
// round.
module rob_release_arbiter #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant,
  output logic             grant_any
);

  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = WIDTH / GROUP_SIZE;

  function automatic logic [GROUP_SIZE-1:0] lowest_of_eight(input logic [GROUP_SIZE-1:0] value);
    logic [GROUP_SIZE-1:0] above;
    above = value;
    for (int shift = 1; shift < GROUP_SIZE; shift *= 2) begin
      above |= above << shift;
    end
    return value & ~(above << 1);
  endfunction

  function automatic logic [WIDTH-1:0] lowest(input logic [WIDTH-1:0] value);
    logic [GROUPS-1:0]     group_any;
    logic [GROUPS-1:0]     group_first;
    logic [WIDTH-1:0]      result;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |value[GROUP_SIZE*g +: GROUP_SIZE];
    end
    group_first = lowest_of_eight(group_any);
    for (int g = 0; g < GROUPS; g++) begin
      result[GROUP_SIZE*g +: GROUP_SIZE] = lowest_of_eight(value[GROUP_SIZE*g +: GROUP_SIZE])
                                         & {GROUP_SIZE{group_first[g]}};
    end
    return result;
  endfunction

  // Requests above the last grant go first
  logic [WIDTH-1:0] mask_q;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] above_grant;

  assign masked = request & mask_q;
  assign grant = (|masked) ? lowest(masked) : lowest(request);
  assign grant_any = |request;

  // Thermometer above the grant, in log2(WIDTH) OR levels
  always_comb begin
    above_grant = grant << 1;
    for (int shift = 1; shift < WIDTH; shift *= 2) begin
      above_grant |= above_grant << shift;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mask_q <= '0;
    end
    else if (advance) begin
      mask_q <= above_grant;
    end
  end

endmodule
