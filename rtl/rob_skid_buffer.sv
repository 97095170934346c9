// Two-entry ingress buffer with a registered ready and head select.
// A write always moves into the head register, which drives out_data with no
// mux after it, and the skid register takes a write that arrives while the
// head is held. The head's select is kept in its own register and reads zero
// while the buffer is empty, so the consumer can arbitrate straight from it.
module rob_skid_buffer #(
  parameter int WIDTH = 1,
  parameter int SELECT_WIDTH = 1
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    reset_n_early,
  input  logic                    scan_en,

  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [SELECT_WIDTH-1:0] in_select,
  input  logic [WIDTH-1:0]        in_data,

  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [SELECT_WIDTH-1:0] out_select,
  output logic [WIDTH-1:0]        out_data
);

  logic push;
  logic pop;
  logic head_valid;
  logic skid_valid;
  logic head_load;
  logic skid_load;

  assign push = in_valid & in_ready;
  assign pop = head_valid & out_ready;

  // A push never meets a full buffer because in_ready is registered as not full
  assign head_load = (push & (!head_valid | pop)) | (pop & skid_valid);
  assign skid_load = push & head_valid & !pop;

  // Data registers
  // Both load only on a transfer, so each sits behind its own clock gate.
  // The head's gate enable depends on the late pop, but it is a single net
  // and the data mux select in front of the head is the early skid_valid.
  logic                    head_clk;
  logic                    skid_clk;
  logic [WIDTH-1:0]        head_data;
  logic [WIDTH-1:0]        skid_data;
  logic [SELECT_WIDTH-1:0] skid_select;

  rob_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  rob_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_select <= in_select;
    skid_data <= in_data;
  end

  assign out_valid = head_valid;
  assign out_data = head_data;

  // Head select
  logic [SELECT_WIDTH-1:0] select_after_pop;
  logic [SELECT_WIDTH-1:0] select_after_hold;

  always_comb begin
    if (skid_valid) begin
      select_after_pop = skid_select;
    end else if (push) begin
      select_after_pop = in_select;
    end else begin
      select_after_pop = '0;
    end

    if (head_valid) begin
      select_after_hold = out_select;
    end else if (push) begin
      select_after_hold = in_select;
    end else begin
      select_after_hold = '0;
    end
  end

  // Occupancy and ready
  // reset_n_early is the reset one pipeline stage ahead of reset_n, so ready falls on the edge at which the
  // reset takes effect and no write is accepted while the buffer is in reset.
  logic head_valid_next;
  logic skid_valid_next;

  always_comb begin
    head_valid_next = head_valid;
    skid_valid_next = skid_valid;
    if (pop) begin
      head_valid_next = skid_valid | push;
      skid_valid_next = 1'b0;
    end else if (push) begin
      head_valid_next = 1'b1;
      skid_valid_next = head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      out_select <= '0;
      in_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      out_select <= pop ? select_after_pop : select_after_hold;
      in_ready <= reset_n_early & !skid_valid_next;
    end
  end

endmodule
