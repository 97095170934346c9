// Configuration registers, error counters and error injection
module rob_release_config
  import rob_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  access_valid,
  input  logic [8:0]            access_address,
  input  logic [5:0]            access_operation,
  input  logic [20:0]           access_data,
  output logic [31:0]           access_value,
  output logic [1:0]            access_error,

  input  logic                  header_corrected,
  input  logic                  header_uncorrectable,
  input  logic [BANKS-1:0]      tag_corrected,
  input  logic [BANKS-1:0]      tag_uncorrectable,
  input  logic [BANKS-1:0]      tag_parity,
  input  logic [1:0]            link_corrected,
  input  logic [1:0]            link_uncorrectable,
  input  logic [BANKS-1:0]      dropped,
  input  logic [9:0]            free_count,

  output logic                  release_enable,
  output logic                  link_inject_valid,
  output logic [13:0]           link_inject_flip,
  input  logic                  link_inject_used,

  output logic [BANKS-1:0]      inj_valid,
  output logic                  inj_tag,
  output logic [3:0]            inj_field,
  output logic [5:0]            inj_bit_a,
  output logic [5:0]            inj_bit_b,
  output logic                  inj_double
);

  localparam logic [8:0] ADDRESS_CONTROL = 9'h000;
  localparam logic [8:0] ADDRESS_INJECT = 9'h001;
  localparam logic [8:0] ADDRESS_FIRST_COUNTER = 9'h002;
  localparam logic [8:0] ADDRESS_FREE_SLOTS = 9'h00A;
  localparam int COUNTERS = 8;

  logic        control_q;
  logic [20:0] inject_q;
  logic [15:0] counter_q [COUNTERS];

  // Access decode
  logic       operation_read;
  logic       operation_write;
  logic       known;
  logic       write_control;
  logic       write_inject;
  logic [COUNTERS-1:0] clear_counter;
  logic [31:0] current_value;
  logic [31:0] written_value;

  assign operation_read = access_operation == 6'd0;
  assign operation_write = access_operation == 6'd1;
  assign known = (access_address <= ADDRESS_FREE_SLOTS) & (operation_read | operation_write);

  assign write_control = access_valid & operation_write & (access_address == ADDRESS_CONTROL);
  assign write_inject = access_valid & operation_write & (access_address == ADDRESS_INJECT);

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      clear_counter[c] = access_valid & operation_write
                       & (access_address == ADDRESS_FIRST_COUNTER + 9'(c));
    end
  end

  always_comb begin
    current_value = '0;
    written_value = '0;
    case (access_address)
      ADDRESS_CONTROL: begin
        current_value = {31'd0, control_q};
        written_value = {31'd0, access_data[0]};
      end
      ADDRESS_INJECT: begin
        current_value = {11'd0, inject_q};
        written_value = {11'd0, access_data[20:0]};
      end
      ADDRESS_FREE_SLOTS: begin
        current_value = {22'd0, free_count};
        written_value = current_value;
      end
      default: begin
        for (int c = 0; c < COUNTERS; c++) begin
          if (access_address == ADDRESS_FIRST_COUNTER + 9'(c)) begin
            current_value = {16'd0, counter_q[c]};
          end
        end
      end
    endcase
  end

  // The answer is the value after the operation
  always_comb begin
    if (!known) begin
      access_value = '0;
      access_error = 2'b10;
    end
    else if (operation_write) begin
      access_value = written_value;
      access_error = 2'b00;
    end
    else begin
      access_value = current_value;
      access_error = 2'b00;
    end
  end

  // Counters. An event on the edge of a clearing write is counted after the clear.
  logic [2:0] increment [COUNTERS];

  function automatic logic [2:0] count_ones(input logic [BANKS-1:0] flags);
    logic [2:0] total;
    total = '0;
    for (int b = 0; b < BANKS; b++) begin
      total += 3'(flags[b]);
    end
    return total;
  endfunction

  assign increment[0] = 3'(header_corrected);
  assign increment[1] = 3'(header_uncorrectable);
  assign increment[2] = count_ones(tag_corrected);
  assign increment[3] = count_ones(tag_uncorrectable);
  assign increment[4] = count_ones(tag_parity);
  assign increment[5] = 3'(link_corrected);
  assign increment[6] = 3'(link_uncorrectable);
  assign increment[7] = count_ones(dropped);

  // The clear picks between two finished results, so the access decode does not feed the adder
  logic [16:0] sum [COUNTERS];
  logic [15:0] counted [COUNTERS];

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      sum[c] = {1'b0, counter_q[c]} + 17'(increment[c]);
      counted[c] = sum[c][16] ? 16'hFFFF : sum[c][15:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (!reset_n) begin
        counter_q[c] <= '0;
      end
      else if (clear_counter[c]) begin
        counter_q[c] <= 16'(increment[c]);
      end
      else begin
        counter_q[c] <= counted[c];
      end
    end
  end

  // Control and injection
  logic [1:0] inject_target;
  logic       bank_handoff;

  assign inject_target = inject_q[1:0];
  assign bank_handoff = (inject_target == 2'd1) | (inject_target == 2'd2);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      control_q <= 1'b1;
      inject_q <= '0;
      inj_valid <= '0;
    end
    else begin
      if (write_control) begin
        control_q <= access_data[0];
      end

      if (write_inject) begin
        inject_q <= access_data[20:0];
      end
      else if (bank_handoff || link_inject_used) begin
        inject_q[1:0] <= 2'd0;
      end

      inj_valid <= bank_handoff ? BANKS'(1) << inject_q[3:2] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_handoff) begin
      inj_tag <= inject_target == 2'd2;
      inj_field <= inject_q[7:4];
      inj_bit_a <= inject_q[13:8];
      inj_bit_b <= inject_q[19:14];
      inj_double <= inject_q[20];
    end
  end

  // Lane bits 14 and 15 are not stored, so a bit number above 13 flips nothing
  logic [13:0] flip_a;
  logic [13:0] flip_b;

  assign flip_a = (inject_q[13:8] < 6'd14) ? 14'(1) << inject_q[11:8] : '0;
  assign flip_b = (inject_q[20] && inject_q[19:14] < 6'd14) ? 14'(1) << inject_q[17:14] : '0;

  assign release_enable = control_q;
  assign link_inject_valid = inject_target == 2'd3;
  assign link_inject_flip = flip_a | flip_b;

endmodule
