// Round-robin pick of one ready domain per cycle
//
// The requests are split into groups of eight. Each group picks its lowest request above the
// mask, or else its lowest request, while the groups race for the same choice among
// themselves, so the grant and the granted payload come out of two short trees in parallel.
// The mask is the thermometer above the last grant. It is built from the group choice and the
// choice inside the granted group, which come out of the two trees in parallel, so it loads on
// the issue edge itself. One requester may have its payload replaced by a register outside the
// array.
module rob_release_arbiter #(
  parameter int WIDTH = 64,
  parameter int PAYLOAD_BITS = 1
) (
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic [WIDTH-1:0]                    request,
  input  logic                                advance,
  input  logic [WIDTH-1:0][PAYLOAD_BITS-1:0]  payload,
  input  logic [WIDTH-1:0]                    override,
  input  logic [PAYLOAD_BITS-1:0]             override_payload,
  output logic [WIDTH-1:0]                    grant,
  output logic                                grant_any,
  output logic [PAYLOAD_BITS-1:0]             selected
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

  function automatic logic [GROUP_SIZE-1:0] above_of_eight(input logic [GROUP_SIZE-1:0] onehot);
    logic [GROUP_SIZE-1:0] above;
    above = onehot << 1;
    for (int shift = 1; shift < GROUP_SIZE; shift *= 2) begin
      above |= above << shift;
    end
    return above;
  endfunction

  logic [WIDTH-1:0] mask_q;
  logic [WIDTH-1:0] masked;

  assign masked = request & mask_q;

  // Choice inside each group
  logic [GROUPS-1:0]       group_masked;
  logic [GROUPS-1:0]       group_request;
  logic [GROUP_SIZE-1:0]   local_grant [GROUPS];
  logic [GROUPS-1:0]       local_override;
  logic [PAYLOAD_BITS-1:0] group_payload [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_masked[g] = |masked[GROUP_SIZE*g +: GROUP_SIZE];
      group_request[g] = |request[GROUP_SIZE*g +: GROUP_SIZE];
      local_grant[g] = group_masked[g] ? lowest_of_eight(masked[GROUP_SIZE*g +: GROUP_SIZE])
                                       : lowest_of_eight(request[GROUP_SIZE*g +: GROUP_SIZE]);
      local_override[g] = |(local_grant[g] & override[GROUP_SIZE*g +: GROUP_SIZE]);
      group_payload[g] = override_payload & {PAYLOAD_BITS{local_override[g]}};
      for (int i = 0; i < GROUP_SIZE; i++) begin
        group_payload[g] |= payload[GROUP_SIZE*g + i]
                          & {PAYLOAD_BITS{local_grant[g][i] & ~override[GROUP_SIZE*g + i]}};
      end
    end
  end

  // Choice between the groups
  logic [GROUPS-1:0] group_grant;

  assign group_grant = (|group_masked) ? lowest_of_eight(group_masked) : lowest_of_eight(group_request);
  assign grant_any = |group_request;

  always_comb begin
    selected = '0;
    for (int g = 0; g < GROUPS; g++) begin
      grant[GROUP_SIZE*g +: GROUP_SIZE] = local_grant[g] & {GROUP_SIZE{group_grant[g]}};
      selected |= group_payload[g] & {PAYLOAD_BITS{group_grant[g]}};
    end
  end

  // Thermometer above the grant
  logic [GROUPS-1:0] groups_above;
  logic [WIDTH-1:0]  above_grant;

  always_comb begin
    groups_above = above_of_eight(group_grant);
    for (int g = 0; g < GROUPS; g++) begin
      above_grant[GROUP_SIZE*g +: GROUP_SIZE] = group_grant[g] ? above_of_eight(local_grant[g])
                                                               : {GROUP_SIZE{groups_above[g]}};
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

  // Checks start with the first reset, since simulation may start from random register values
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && checks_on) begin
      assert ((grant & (grant - 1'b1)) == '0);
      assert (grant_any == |grant);
    end
  end

endmodule
