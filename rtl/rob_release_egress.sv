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
  logic [3:0] fifo_count_q;
  logic [2:0] in_flight;
  logic [4:0] claimed;

  assign in_flight = 3'(issue_valid) + 3'(return_valid_q[0]) + 3'(return_valid_q[1])
                   + 3'(return_valid_q[2]) + 3'(return_valid_q[3]);
  assign claimed = 5'(fifo_count_q) + 5'(in_flight);
  assign answer_taken = answer_valid & (claimed < 5'(EGRESS_DEPTH));
  assign release_allow = (claimed + 5'(answer_taken)) < 5'(EGRESS_DEPTH);

  // Queue, with one-hot pointers
  logic [EGRESS_DEPTH-1:0] fifo_head_q;
  logic [EGRESS_DEPTH-1:0] fifo_tail_q;
  logic [DATA_BITS-1:0]    entry_data [EGRESS_DEPTH];
  logic [HANDLE_BITS-1:0]  entry_handle [EGRESS_DEPTH];
  logic [1:0]              entry_error [EGRESS_DEPTH];
  logic [EGRESS_DEPTH-1:0] entry_response;

  logic                    fifo_empty;
  logic                    output_free;
  logic                    output_from_fifo;
  logic                    output_from_return;
  logic                    return_to_fifo;
  logic [EGRESS_DEPTH-1:0] tail_next;
  logic [EGRESS_DEPTH-1:0] answer_position;
  logic [EGRESS_DEPTH-1:0] return_write;
  logic [EGRESS_DEPTH-1:0] answer_write;

  function automatic logic [EGRESS_DEPTH-1:0] rotate(input logic [EGRESS_DEPTH-1:0] pointer);
    return {pointer[EGRESS_DEPTH-2:0], pointer[EGRESS_DEPTH-1]};
  endfunction

  assign fifo_empty = fifo_count_q == 4'd0;
  assign output_free = ~egr_valid | egr_ready;
  assign output_from_fifo = output_free & ~fifo_empty;
  assign output_from_return = output_free & fifo_empty & arrive;
  assign return_to_fifo = arrive & ~output_from_return;

  assign tail_next = rotate(fifo_tail_q);
  assign answer_position = return_to_fifo ? tail_next : fifo_tail_q;
  assign return_write = return_to_fifo ? fifo_tail_q : '0;
  assign answer_write = answer_taken ? answer_position : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fifo_head_q <= EGRESS_DEPTH'(1);
      fifo_tail_q <= EGRESS_DEPTH'(1);
      fifo_count_q <= '0;
    end
    else begin
      if (output_from_fifo) begin
        fifo_head_q <= rotate(fifo_head_q);
      end

      if (return_to_fifo && answer_taken) begin
        fifo_tail_q <= rotate(tail_next);
      end
      else if (return_to_fifo || answer_taken) begin
        fifo_tail_q <= tail_next;
      end

      fifo_count_q <= fifo_count_q + 4'(return_to_fifo) + 4'(answer_taken) - 4'(output_from_fifo);
    end
  end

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

  // Egress output register
  logic                   egr_valid_q;
  logic [DATA_BITS-1:0]   egr_data_q;
  logic [HANDLE_BITS-1:0] egr_handle_q;
  logic [1:0]             egr_err_q;
  logic                   egr_resp_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      egr_valid_q <= 1'b0;
    end
    else if (output_free) begin
      egr_valid_q <= output_from_fifo | output_from_return;
    end
  end

  always_ff @(posedge clk) begin
    if (output_from_fifo) begin
      egr_data_q <= head_data;
      egr_handle_q <= head_handle;
      egr_err_q <= head_error;
      egr_resp_q <= head_response;
    end
    else if (output_from_return) begin
      egr_data_q <= decoded_data;
      egr_handle_q <= read_data_q[ROW_BITS-1 -: HANDLE_BITS];
      egr_err_q <= decoded_error;
      egr_resp_q <= 1'b0;
    end
  end

  assign egr_valid = egr_valid_q;
  assign egr_data = egr_data_q;
  assign egr_handle = egr_handle_q;
  assign egr_err = egr_err_q;
  assign egr_resp = egr_resp_q;

  // Header error counts. The flags are registered so that egr_ready meets only flip-flop
  // inputs, and the counters move on the edge after the transfer.
  logic header_corrected_q;
  logic header_uncorrectable_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      header_corrected_q <= 1'b0;
      header_uncorrectable_q <= 1'b0;
    end
    else begin
      header_corrected_q <= egr_valid_q & egr_ready & ~egr_resp_q & egr_err_q[0];
      header_uncorrectable_q <= egr_valid_q & egr_ready & ~egr_resp_q & egr_err_q[1];
    end
  end

  assign header_corrected = header_corrected_q;
  assign header_uncorrectable = header_uncorrectable_q;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (fifo_count_q <= 4'(EGRESS_DEPTH));
      assert (!(return_to_fifo && fifo_count_q == 4'(EGRESS_DEPTH)));
    end
  end

endmodule
