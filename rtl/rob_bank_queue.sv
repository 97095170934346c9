// Bank write queue. Its entries are the partition's input registers for wr_*: on every edge the
// entry at the capture pointer loads the port through its own clock gate, and arrival_q, registered
// straight from wr_valid, tells us one cycle later whether that load was a write. Writes leave in
// order, one per cycle, into M1 unless an initialization holds M1 for the cycle.
module rob_bank_queue
  import rob_pkg::*;
#(
  parameter int DEPTH = QUEUE_DEPTH,
  localparam int ROW_ADDRESS_BITS = $clog2(ROWS)
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,

  input  logic                        wr_valid,
  input  logic [ROW_ADDRESS_BITS-1:0] wr_row,
  input  logic [DATA_BITS-1:0]        wr_data,
  input  logic [FIELDS-1:0]           wr_mask,
  input  logic [1:0]                  wr_stage,

  input  logic                        hold,
  output logic                        issue,
  output logic [ROW_ADDRESS_BITS-1:0] head_row,
  output logic [DATA_BITS-1:0]        head_data,
  output logic [FIELDS-1:0]           head_mask,
  output logic [1:0]                  head_stage
);

  logic                        arrival_q;
  logic [DEPTH-1:0]            last_entry_q;
  logic [DEPTH-1:0]            stored_q;
  logic [DEPTH-1:0]            head_q;

  logic [DEPTH-1:0]            capture_entry;
  logic [DEPTH-1:0]            occupied;
  logic [DEPTH-1:0]            leaving;
  logic [DEPTH-1:0]            capture_enable;
  logic [DEPTH-1:0]            entry_clk;

  logic [DEPTH*ROW_ADDRESS_BITS-1:0] row_at_head;
  logic [DEPTH*DATA_BITS-1:0]        data_at_head;
  logic [DEPTH*FIELDS-1:0]           mask_at_head;
  logic [DEPTH*2-1:0]                stage_at_head;

  // Occupancy and pointers
  assign occupied = stored_q | (last_entry_q & {DEPTH{arrival_q}});
  assign issue = |(occupied & head_q) & ~hold;
  assign leaving = head_q & {DEPTH{issue}};
  assign capture_entry = arrival_q ? {last_entry_q[DEPTH-2:0], last_entry_q[DEPTH-1]} : last_entry_q;

  // A full queue points the capture entry at the head. The credits keep wr_valid low then, and we
  // block the idle load so that it cannot overwrite a write still waiting there.
  assign capture_enable = capture_entry & ~(occupied & ~leaving);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrival_q <= 1'b0;
      last_entry_q <= DEPTH'(1);
      stored_q <= '0;
      head_q <= DEPTH'(1);
    end
    else begin
      arrival_q <= wr_valid;
      last_entry_q <= capture_entry;
      stored_q <= occupied & ~leaving;
      if (issue) begin
        head_q <= {head_q[DEPTH-2:0], head_q[DEPTH-1]};
      end
    end
  end

  // Entries, each on its own gated clock
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic [ROW_ADDRESS_BITS-1:0] row_q;
    logic [DATA_BITS-1:0]        data_q;
    logic [FIELDS-1:0]           mask_q;
    logic [1:0]                  stage_q;

    rob_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (capture_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      row_q <= wr_row;
      data_q <= wr_data;
      mask_q <= wr_mask;
      stage_q <= wr_stage;
    end

    assign row_at_head[ROW_ADDRESS_BITS*k +: ROW_ADDRESS_BITS] = row_q & {ROW_ADDRESS_BITS{head_q[k]}};
    assign data_at_head[DATA_BITS*k +: DATA_BITS] = data_q & {DATA_BITS{head_q[k]}};
    assign mask_at_head[FIELDS*k +: FIELDS] = mask_q & {FIELDS{head_q[k]}};
    assign stage_at_head[2*k +: 2] = stage_q & {2{head_q[k]}};
  end

  // Head select
  always_comb begin
    head_row = '0;
    head_data = '0;
    head_mask = '0;
    head_stage = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head_row |= row_at_head[ROW_ADDRESS_BITS*k +: ROW_ADDRESS_BITS];
      head_data |= data_at_head[DATA_BITS*k +: DATA_BITS];
      head_mask |= mask_at_head[FIELDS*k +: FIELDS];
      head_stage |= stage_at_head[2*k +: 2];
    end
  end

endmodule
