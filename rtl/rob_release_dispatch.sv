// Dispatch input, slot initialization output and the configuration answer register
//
// A data record spends one cycle in the input register and then goes to its bank and to its
// domain's list, whatever happens on egress. A configuration packet moves from the input
// register into the answer register, or waits in the second skid entry while the answer
// register is full, and disp_ready drops only in that case.
module rob_release_dispatch
  import rob_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             reset_n_early,

  input  logic             disp_valid,
  input  logic [8:0]       disp_slot,
  input  logic [5:0]       disp_domain,
  input  logic [1:0]       disp_expected,
  input  logic [31:0]      disp_handle,
  output logic             disp_ready,

  output logic             append_valid,
  output logic [8:0]       append_slot,
  output logic [5:0]       append_domain,

  output logic [BANKS-1:0] init_valid,
  output logic [6:0]       init_row,
  output logic [5:0]       init_domain,
  output logic [1:0]       init_expected,
  output logic [31:0]      init_handle,

  output logic             access_valid,
  output logic [8:0]       access_address,
  output logic [5:0]       access_operation,
  output logic [20:0]      access_data,
  input  logic [31:0]      access_value,
  input  logic [1:0]       access_error,

  output logic             answer_valid,
  output logic [31:0]      answer_handle,
  output logic [1:0]       answer_error,
  input  logic             answer_taken
);

  // Input register. The payload loads every cycle and is qualified by record_valid_q.
  logic        disp_ready_q;
  logic        record_valid_q;
  logic [8:0]  record_slot_q;
  logic [5:0]  record_domain_q;
  logic [1:0]  record_expected_q;
  logic [31:0] record_handle_q;
  logic        accept;

  assign accept = disp_valid & disp_ready_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_valid_q <= 1'b0;
    end
    else begin
      record_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    record_slot_q <= disp_slot;
    record_domain_q <= disp_domain;
    record_expected_q <= disp_expected;
    record_handle_q <= disp_handle;
  end

  // The configuration decode has its own copy of the address and operation, away from the
  // list and bank fanout of the record. It loads only with disp_valid, so that it stays a
  // separate flip-flop from record_slot_q and record_domain_q.
  logic [8:0] record_address_q;
  logic [5:0] record_operation_q;

  always_ff @(posedge clk) begin
    if (disp_valid) begin
      record_address_q <= disp_slot;
      record_operation_q <= disp_domain;
    end
  end

  logic record_data;
  logic record_config;

  assign record_data = record_valid_q & (record_expected_q != 2'd0);
  assign record_config = record_valid_q & (record_expected_q == 2'd0);

  // List append and slot initialization
  assign append_valid = record_data;
  assign append_slot = record_slot_q;
  assign append_domain = record_domain_q;

  logic [BANKS-1:0] init_valid_q;
  logic [6:0]       init_row_q;
  logic [5:0]       init_domain_q;
  logic [1:0]       init_expected_q;
  logic [31:0]      init_handle_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_valid_q <= '0;
    end
    else begin
      init_valid_q <= record_data ? BANKS'(1) << record_slot_q[1:0] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (record_data) begin
      init_row_q <= record_slot_q[8:2];
      init_domain_q <= record_domain_q;
      init_expected_q <= record_expected_q;
      init_handle_q <= record_handle_q;
    end
  end

  assign init_valid = init_valid_q;
  assign init_row = init_row_q;
  assign init_domain = init_domain_q;
  assign init_expected = init_expected_q;
  assign init_handle = init_handle_q;

  // Second skid entry, which only ever holds a configuration packet
  logic        waiting_valid_q;
  logic [8:0]  waiting_address_q;
  logic [5:0]  waiting_operation_q;
  logic [20:0] waiting_data_q;

  logic        answer_valid_q;
  logic [31:0] answer_handle_q;
  logic [1:0]  answer_error_q;
  logic        answer_free;
  logic        waiting_load;
  logic        waiting_valid_next;
  logic        answer_valid_next;

  assign answer_free = ~answer_valid_q | answer_taken;

  // The older packet enters the answer register first
  assign access_valid = answer_free & (waiting_valid_q | record_config);
  assign access_address = waiting_valid_q ? waiting_address_q : record_address_q;
  assign access_operation = waiting_valid_q ? waiting_operation_q : record_operation_q;
  assign access_data = waiting_valid_q ? waiting_data_q : record_handle_q[20:0];

  assign waiting_load = record_config & ~(answer_free & ~waiting_valid_q);
  assign waiting_valid_next = waiting_load | (waiting_valid_q & ~answer_free);
  assign answer_valid_next = access_valid | (answer_valid_q & ~answer_taken);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting_valid_q <= 1'b0;
      answer_valid_q <= 1'b0;
    end
    else begin
      waiting_valid_q <= waiting_valid_next;
      answer_valid_q <= answer_valid_next;
    end
  end

  // Only the last gate sees the dispatch port. The port's reset also clears disp_ready,
  // because reset_n_q falls one edge after it.
  logic ready_kept;
  logic config_would_block;

  assign ready_kept = reset_n & ~(answer_valid_next & waiting_valid_next);
  assign config_would_block = answer_valid_next & disp_ready_q;

  always_ff @(posedge clk) begin
    disp_ready_q <= reset_n_early & ready_kept
                  & ~(config_would_block & disp_valid & (disp_expected == 2'd0));
  end

  always_ff @(posedge clk) begin
    if (waiting_load) begin
      waiting_address_q <= record_address_q;
      waiting_operation_q <= record_operation_q;
      waiting_data_q <= record_handle_q[20:0];
    end

    if (access_valid) begin
      answer_handle_q <= access_value;
      answer_error_q <= access_error;
    end
  end

  assign disp_ready = disp_ready_q;
  assign answer_valid = answer_valid_q;
  assign answer_handle = answer_handle_q;
  assign answer_error = answer_error_q;

  // Checks start with the first reset, since simulation may start from random register values
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && checks_on) begin
      assert (!(waiting_load && waiting_valid_q && !answer_free));
    end
  end

endmodule
