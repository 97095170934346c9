// Read return, header correction, egress queue and egress output register
//
// Reads are tracked by a fixed-latency pipeline, so the slot of the row that arrives in the
// read-data register is known without a tag. The sixteen corrected fields go straight to the
// egress output register when the queue is empty, or else into the queue. P0 may issue only
// while the queue has an entry for every read in flight, because a read cannot be stalled.
module rob_release_egress
  import rob_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   reset_n_early,
  input  logic                   scan_en,

  input  logic                   issue_valid,
  input  logic [8:0]             issue_slot,
  input  logic [ROW_BITS-1:0]    rd_data,

  input  logic                   answer_valid,
  input  logic [31:0]            answer_handle,
  input  logic [1:0]             answer_error,
  output logic                   answer_taken,

  output logic                   release_allow,
  output logic                   free_valid,
  output logic [8:0]             free_slot,
  output logic                   header_corrected,
  output logic                   header_uncorrectable,

  output logic                   egr_valid,
  output logic [DATA_BITS-1:0]   egr_data,
  output logic [HANDLE_BITS-1:0] egr_handle,
  output logic [1:0]             egr_err,
  output logic                   egr_resp,
  input  logic                   egr_ready
);

  // Reads in flight. Stage k holds the read issued k+1 edges before, and stage 3 lines up with
  // the read-data register.
  logic [3:0] return_valid_q;
  logic [8:0] return_slot_q [4];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_valid_q <= '0;
    end
    else begin
      return_valid_q <= {return_valid_q[2:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    return_slot_q[0] <= issue_slot;
    for (int k = 1; k < 4; k++) begin
      return_slot_q[k] <= return_slot_q[k-1];
    end
  end

  assign free_valid = return_valid_q[3];
  assign free_slot = return_slot_q[3];

  // Read data and correction
  logic                  read_data_clk;
  logic [ROW_BITS-1:0]   read_data_q;
  logic [DATA_BITS-1:0]  decoded_data;
  logic [FIELDS-1:0]     field_corrected;
  logic [FIELDS-1:0]     field_uncorrectable;
  logic [1:0]            decoded_error;
  logic                  arrive;

  rob_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (return_valid_q[2]),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data_q <= rd_data;
  end

  for (genvar f = 0; f < FIELDS; f++) begin : g_field
    rob_secded_22_16_decode u_decode (
      .codeword      (read_data_q[CODEWORD_BITS*f +: CODEWORD_BITS]),
      .data          (decoded_data[16*f +: 16]),
      .corrected     (field_corrected[f]),
      .uncorrectable (field_uncorrectable[f])
    );
  end

  assign decoded_error = {|field_uncorrectable, |field_corrected};
  assign arrive = return_valid_q[3];

  // Space. Every read in flight and every queued beat holds a claim on a queue entry, and a
  // waiting configuration answer goes ahead of a new read.
  logic [3:0] fifo_count;
  logic [2:0] in_flight;
  logic [4:0] claimed;

  assign in_flight = 3'(issue_valid) + 3'(return_valid_q[0]) + 3'(return_valid_q[1])
                   + 3'(return_valid_q[2]) + 3'(return_valid_q[3]);
  assign claimed = 5'(fifo_count) + 5'(in_flight);
  assign answer_taken = answer_valid & (claimed < 5'(EGRESS_DEPTH));
  assign release_allow = (claimed + 5'(answer_taken)) < 5'(EGRESS_DEPTH);

  // Queue, with one-hot pointers. An answer taken on the edge of a return goes in ahead of
  // it, which the interface allows, so that its entry is known from registers alone.
  logic [EGRESS_DEPTH-1:0] fifo_head_q;
  logic [EGRESS_DEPTH-1:0] fifo_tail_q;
  logic [DATA_BITS-1:0]    entry_data [EGRESS_DEPTH];
  logic [HANDLE_BITS-1:0]  entry_handle [EGRESS_DEPTH];
  logic [1:0]              entry_error [EGRESS_DEPTH];
  logic [EGRESS_DEPTH-1:0] entry_response;

  logic                    fifo_empty;
  logic                    output_free;
  logic                    return_to_fifo;
  logic [EGRESS_DEPTH-1:0] tail_next;
  logic [EGRESS_DEPTH-1:0] return_position;
  logic [EGRESS_DEPTH-1:0] return_write;
  logic [EGRESS_DEPTH-1:0] answer_write;

  function automatic logic [EGRESS_DEPTH-1:0] rotate(input logic [EGRESS_DEPTH-1:0] pointer);
    return {pointer[EGRESS_DEPTH-2:0], pointer[EGRESS_DEPTH-1]};
  endfunction

  assign fifo_empty = fifo_count == 4'd0;
  assign output_free = ~egr_valid | egr_ready;
  assign return_to_fifo = arrive & ~(output_free & fifo_empty);

  assign tail_next = rotate(fifo_tail_q);
  assign return_position = answer_taken ? tail_next : fifo_tail_q;
  assign answer_write = answer_taken ? fifo_tail_q : '0;
  assign return_write = return_to_fifo ? return_position : '0;

  // Tail pointer for a held and for a free output, so that egr_ready only picks one
  logic [EGRESS_DEPTH-1:0] tail_if_held;
  logic [EGRESS_DEPTH-1:0] tail_if_free;

  always_comb begin
    tail_if_held = answer_taken ? tail_next : fifo_tail_q;
    tail_if_held = arrive ? rotate(tail_if_held) : tail_if_held;
    tail_if_free = answer_taken ? tail_next : fifo_tail_q;
    tail_if_free = (arrive && !fifo_empty) ? rotate(tail_if_free) : tail_if_free;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fifo_head_q <= EGRESS_DEPTH'(1);
      fifo_tail_q <= EGRESS_DEPTH'(1);
    end
    else if (output_free) begin
      fifo_head_q <= fifo_empty ? fifo_head_q : rotate(fifo_head_q);
      fifo_tail_q <= tail_if_free;
    end
    else begin
      fifo_tail_q <= tail_if_held;
    end
  end

  // Count. Every return and answer enters it, and a beat that the output register takes, from
  // the queue or straight from the read data, is registered and taken off one edge late, which
  // keeps egr_ready away from the adder. fifo_total_q still holds the beat that left last.
  logic [3:0] fifo_total_q;
  logic       fifo_left_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fifo_total_q <= '0;
      fifo_left_q <= 1'b0;
    end
    else begin
      fifo_total_q <= fifo_total_q - 4'(fifo_left_q) + 4'(arrive) + 4'(answer_taken);
      fifo_left_q <= output_free & (~fifo_empty | arrive);
    end
  end

  assign fifo_count = fifo_total_q - 4'(fifo_left_q);

  // Queue entries load rarely, so each one has its own clock gate
  for (genvar e = 0; e < EGRESS_DEPTH; e++) begin : g_entry
    logic                   entry_clk;
    logic [DATA_BITS-1:0]   data_q;
    logic [HANDLE_BITS-1:0] handle_q;
    logic [1:0]             error_q;
    logic                   response_q;

    rob_clock_gate u_gate (
      .clk         (clk),
      .enable      (return_write[e] | answer_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // An answer leaves the data field as it is, and the head select below zeroes it
    always_ff @(posedge entry_clk) begin
      data_q <= decoded_data;
      if (answer_write[e]) begin
        handle_q <= answer_handle;
        error_q <= answer_error;
        response_q <= 1'b1;
      end
      else begin
        handle_q <= read_data_q[ROW_BITS-1 -: HANDLE_BITS];
        error_q <= decoded_error;
        response_q <= 1'b0;
      end
    end

    assign entry_data[e] = data_q;
    assign entry_handle[e] = handle_q;
    assign entry_error[e] = error_q;
    assign entry_response[e] = response_q;
  end

  // Queue head
  logic [DATA_BITS-1:0]   head_data;
  logic [HANDLE_BITS-1:0] head_handle;
  logic [1:0]             head_error;
  logic                   head_response;

  logic [EGRESS_DEPTH-1:0] head_carries_data;

  assign head_carries_data = fifo_head_q & ~entry_response;

  always_comb begin
    head_data = '0;
    head_handle = '0;
    head_error = '0;
    head_response = 1'b0;
    for (int e = 0; e < EGRESS_DEPTH; e++) begin
      head_data |= entry_data[e] & {DATA_BITS{head_carries_data[e]}};
      head_handle |= entry_handle[e] & {HANDLE_BITS{fifo_head_q[e]}};
      head_error |= entry_error[e] & {2{fifo_head_q[e]}};
      head_response |= entry_response[e] & fifo_head_q[e];
    end
  end

  // Egress output register. It loads whenever it is free, from the queue head or else from
  // the read data. It is clock gated although it loads often, because egr_ready arrives late
  // and would otherwise have to reach 291 load enables.
  logic                   output_clk;
  logic                   egr_valid_q;
  logic [DATA_BITS-1:0]   egr_data_q;
  logic [HANDLE_BITS-1:0] egr_handle_q;
  logic [1:0]             egr_err_q;
  logic                   egr_resp_q;

  // The port's reset also clears egr_valid, because reset_n_q falls one edge after it
  always_ff @(posedge clk) begin
    if (!reset_n || !reset_n_early) begin
      egr_valid_q <= 1'b0;
    end
    else if (output_free) begin
      egr_valid_q <= ~fifo_empty | arrive;
    end
  end

  rob_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_free),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    egr_data_q <= fifo_empty ? decoded_data : head_data;
    egr_handle_q <= fifo_empty ? read_data_q[ROW_BITS-1 -: HANDLE_BITS] : head_handle;
    egr_err_q <= fifo_empty ? decoded_error & {2{arrive}} : head_error;
    egr_resp_q <= ~fifo_empty & head_response;
  end

  assign egr_valid = egr_valid_q;
  assign egr_data = egr_data_q;
  assign egr_handle = egr_handle_q;
  assign egr_err = egr_err_q;
  assign egr_resp = egr_resp_q;

  // Header error counts. The flags are registered so that egr_ready meets only flip-flop
  // inputs, and the counters move on the edge after the transfer. The beat's flags have their
  // own copy, so that egr_err drives nothing but its port.
  logic [1:0] beat_error_q;
  logic       header_corrected_q;
  logic       header_uncorrectable_q;

  always_ff @(posedge output_clk) begin
    beat_error_q <= fifo_empty ? decoded_error : head_error & {2{~head_response}};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      header_corrected_q <= 1'b0;
      header_uncorrectable_q <= 1'b0;
    end
    else begin
      header_corrected_q <= egr_valid_q & egr_ready & beat_error_q[0];
      header_uncorrectable_q <= egr_valid_q & egr_ready & beat_error_q[1];
    end
  end

  assign header_corrected = header_corrected_q;
  assign header_uncorrectable = header_uncorrectable_q;

  // Checks start with the first reset, since simulation may start from random register values
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && checks_on) begin
      assert (fifo_count <= 4'(EGRESS_DEPTH));
      assert (!(return_to_fifo && fifo_count == 4'(EGRESS_DEPTH)));
    end
  end

endmodule
