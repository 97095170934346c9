// Bank partition: 128 slot rows in six data SRAMs and one tag SRAM, merged two stages after the
// write queue. In M1 the queue head (or an initialization) reads the tag word and its fields are
// encoded. In M2 each field is kept when its mask bit is set and the stage beats the stored tag, and
// the data and tag SRAMs are written on the same edge. The tag word M2 writes is forwarded to the
// next operation on the same row, because that read sees the old word.
module rob_bank
  import rob_pkg::*;
#(
  parameter int DEPTH = QUEUE_DEPTH,
  localparam int ROW_ADDRESS_BITS = $clog2(ROWS),
  localparam int DOMAIN_BITS = $clog2(DOMAINS),
  localparam int FIELD_BITS = DATA_BITS / FIELDS,
  localparam int FIELD_INDEX_BITS = $clog2(FIELDS),
  localparam int CODED_BITS = FIELDS * CODEWORD_BITS,
  localparam int DATA_SRAMS = ROW_BITS / 64
) (
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [2:0]                  scan_in,
  output logic [2:0]                  scan_out,

  input  logic                        wr_valid,
  input  logic [ROW_ADDRESS_BITS-1:0] wr_row,
  input  logic [DATA_BITS-1:0]        wr_data,
  input  logic [FIELDS-1:0]           wr_mask,
  input  logic [1:0]                  wr_stage,
  output logic                        wr_credit,

  input  logic                        init_valid,
  input  logic [ROW_ADDRESS_BITS-1:0] init_row,
  input  logic [DOMAIN_BITS-1:0]      init_domain,
  input  logic [1:0]                  init_expected,
  input  logic [HANDLE_BITS-1:0]      init_handle,

  input  logic                        inj_valid,
  input  logic                        inj_tag,
  input  logic [FIELD_INDEX_BITS-1:0] inj_field,
  input  logic [5:0]                  inj_bit_a,
  input  logic [5:0]                  inj_bit_b,
  input  logic                        inj_double,

  output logic                        evt_complete,
  output logic                        evt_drop,
  output logic [ROW_ADDRESS_BITS-1:0] evt_row,
  output logic [DOMAIN_BITS-1:0]      evt_domain,
  output logic                        evt_tag_corrected,
  output logic                        evt_tag_uncorrectable,
  output logic                        evt_tag_parity,

  input  logic                        rd_valid,
  input  logic [ROW_ADDRESS_BITS-1:0] rd_row,
  output logic [ROW_BITS-1:0]         rd_data
);

  // Scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_unused = scan_in;
  assign scan_out = '0;

  // Reset capture
  logic reset_n_q;

  always_ff @(posedge core_clk) begin
    reset_n_q <= rst_n;
  end

  // Initialization input register
  logic                        init_valid_q;
  logic [ROW_ADDRESS_BITS-1:0] init_row_q;
  logic [DOMAIN_BITS-1:0]      init_domain_q;
  logic [1:0]                  init_expected_q;
  logic [HANDLE_BITS-1:0]      init_handle_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      init_valid_q <= 1'b0;
    end
    else begin
      init_valid_q <= init_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    init_row_q <= init_row;
    init_domain_q <= init_domain;
    init_expected_q <= init_expected;
    init_handle_q <= init_handle;
  end

  // Injection input register
  logic                        inj_valid_q;
  logic                        inj_tag_q;
  logic [FIELD_INDEX_BITS-1:0] inj_field_q;
  logic [5:0]                  inj_bit_a_q;
  logic [5:0]                  inj_bit_b_q;
  logic                        inj_double_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      inj_valid_q <= 1'b0;
    end
    else begin
      inj_valid_q <= inj_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    inj_tag_q <= inj_tag;
    inj_field_q <= inj_field;
    inj_bit_a_q <= inj_bit_a;
    inj_bit_b_q <= inj_bit_b;
    inj_double_q <= inj_double;
  end

  // Read request input register
  logic                        rd_valid_q;
  logic [ROW_ADDRESS_BITS-1:0] rd_row_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      rd_valid_q <= 1'b0;
    end
    else begin
      rd_valid_q <= rd_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    rd_row_q <= rd_row;
  end

  // Write queue
  logic                        issue;
  logic [ROW_ADDRESS_BITS-1:0] head_row;
  logic [DATA_BITS-1:0]        head_data;
  logic [FIELDS-1:0]           head_mask;
  logic [1:0]                  head_stage;

  rob_bank_queue #(
    .DEPTH (DEPTH)
  ) u_queue (
    .clk        (core_clk),
    .reset_n    (reset_n_q),
    .scan_en    (scan_en),
    .wr_valid   (wr_valid),
    .wr_row     (wr_row),
    .wr_data    (wr_data),
    .wr_mask    (wr_mask),
    .wr_stage   (wr_stage),
    .hold       (init_valid_q),
    .issue      (issue),
    .head_row   (head_row),
    .head_data  (head_data),
    .head_mask  (head_mask),
    .head_stage (head_stage)
  );

  // M1: field encoders
  logic [CODED_BITS-1:0] head_codewords;

  for (genvar f = 0; f < FIELDS; f++) begin : g_encode
    rob_secded_22_16_encode u_encode (
      .data     (head_data[FIELD_BITS*f +: FIELD_BITS]),
      .codeword (head_codewords[CODEWORD_BITS*f +: CODEWORD_BITS])
    );
  end

  // M1: keep table per field, indexed by the stored tag (0 to 3). Tags 4 and above never lose.
  logic [4*FIELDS-1:0] head_keep_table;

  always_comb begin
    for (int f = 0; f < FIELDS; f++) begin
      head_keep_table[4*f] = head_mask[f];
      head_keep_table[4*f+1] = head_mask[f] & (head_stage != 2'd0);
      head_keep_table[4*f+2] = head_mask[f] & head_stage[1];
      head_keep_table[4*f+3] = head_mask[f] & (head_stage == 2'd3);
    end
  end

  // M1: live lookup and forward match
  logic [ROWS-1:0]             live_q;
  logic                        clear_pending_q;
  logic [ROW_ADDRESS_BITS-1:0] clear_row_q;
  logic                        m2_write_q;
  logic                        m2_init_q;
  logic [ROW_ADDRESS_BITS-1:0] m2_row_q;
  logic                        head_live;
  logic                        head_forward;

  assign head_live = live_q[head_row] & ~(clear_pending_q & (clear_row_q == head_row));
  assign head_forward = (m2_write_q | m2_init_q) & (m2_row_q == head_row);

  // M1 to M2 register
  logic [2:0]             m2_tag_value_q;
  logic [4*FIELDS-1:0]    m2_keep_table_q;
  logic [CODED_BITS-1:0]  m2_codewords_q;
  logic [HANDLE_BITS-1:0] m2_handle_q;
  logic [DOMAIN_BITS-1:0] m2_domain_q;
  logic [1:0]             m2_expected_q;
  logic                   m2_live_q;
  logic                   m2_forward_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      m2_write_q <= 1'b0;
      m2_init_q <= 1'b0;
    end
    else begin
      m2_write_q <= issue;
      m2_init_q <= init_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    m2_row_q <= init_valid_q ? init_row_q : head_row;
    m2_tag_value_q <= {1'b0, head_stage} + 3'd1;
    m2_keep_table_q <= head_keep_table;
    m2_codewords_q <= head_codewords & {CODED_BITS{~init_valid_q}};
    m2_handle_q <= init_handle_q;
    m2_domain_q <= init_domain_q;
    m2_expected_q <= init_expected_q;
    m2_live_q <= head_live;
    m2_forward_q <= head_forward;
  end

  // M2: tag word as read, or as written on the previous edge
  logic [63:0] tag_read_data;
  logic [63:0] forward_word_q;
  logic        forward_live_q;
  logic [63:0] tag_word;
  logic        live;

  assign tag_word = m2_forward_q ? forward_word_q : tag_read_data;
  assign live = m2_forward_q ? forward_live_q : m2_live_q;

  // M2: field compare
  logic [FIELDS-1:0]   keep;
  logic [3*FIELDS-1:0] tag_next;

  always_comb begin
    for (int f = 0; f < FIELDS; f++) begin
      keep[f] = ~tag_word[3*f+2] & m2_keep_table_q[4*f + int'(tag_word[3*f +: 2])];
      tag_next[3*f +: 3] = keep[f] ? m2_tag_value_q : tag_word[3*f +: 3];
    end
  end

  // M2: counts and domain, corrected inline
  logic [9:0]  control;
  logic        control_corrected;
  logic        control_uncorrectable;
  logic [1:0]  received_next;
  logic [14:0] control_next;
  logic        parity_error;

  rob_secded_15_10_decode u_control_decode (
    .codeword      (tag_word[62:48]),
    .data          (control),
    .corrected     (control_corrected),
    .uncorrectable (control_uncorrectable)
  );

  assign received_next = control[3:2] + 2'd1;

  // New check bits as an update of the stored ones, which is shallower than re-encoding the
  // corrected data. A check bit error is undone, the low count bit always toggles and the high
  // count bit toggles when the low one was set. The two column constants come from the encoder.
  logic [4:0]  control_syndrome;
  logic [4:0]  control_check_flip;
  logic [4:0]  control_check_next;

  // Only the check bits of these three encoders are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0] control_recomputed;
  logic [14:0] received_low_column;
  logic [14:0] received_high_column;
  /* verilator lint_on UNUSEDSIGNAL */

  rob_secded_15_10_encode u_control_syndrome (
    .data     (tag_word[57:48]),
    .codeword (control_recomputed)
  );

  rob_secded_15_10_encode u_received_low_column (
    .data     (10'b00_0000_0100),
    .codeword (received_low_column)
  );

  rob_secded_15_10_encode u_received_high_column (
    .data     (10'b00_0000_1000),
    .codeword (received_high_column)
  );

  assign control_syndrome = control_recomputed[14:10] ^ tag_word[62:58];

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      control_check_flip[j] = control_syndrome == 5'(1 << j);
    end
  end

  assign control_check_next = tag_word[62:58] ^ control_check_flip ^ received_low_column[14:10]
                              ^ (received_high_column[14:10] & {5{control[2]}});
  assign control_next = {control_check_next, control[9:4], received_next, control[1:0]};

  assign parity_error = ^{tag_word[63], tag_word[47:0]};

  // M2: merge decision
  logic merge;
  logic complete;
  logic tag_write_enable;
  logic data_write_enable;

  assign merge = m2_write_q & live & ~control_uncorrectable;
  assign complete = merge & (received_next == control[1:0]);
  assign tag_write_enable = merge | m2_init_q;

  // The data SRAMs also write when the tag word is uncorrectable, which keeps the (15,10) decode
  // off their enables. Nobody can see that write, because the slot cannot merge or complete
  // again before an initialization rewrites the whole row.
  assign data_write_enable = (m2_write_q & live) | m2_init_q;

  // Armed injection
  logic                        armed_q;
  logic                        armed_tag_q;
  logic [FIELD_INDEX_BITS-1:0] armed_field_q;
  logic [5:0]                  armed_bit_a_q;
  logic [5:0]                  armed_bit_b_q;
  logic                        armed_double_q;
  logic [63:0]                 flip_bits;
  logic [63:0]                 tag_flip;
  logic [CODED_BITS-1:0]       data_flip;
  logic                        data_armed;

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      armed_q <= 1'b0;
    end
    else if (inj_valid_q) begin
      armed_q <= 1'b1;
    end
    else if (merge) begin
      armed_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (inj_valid_q) begin
      armed_tag_q <= inj_tag_q;
      armed_field_q <= inj_field_q;
      armed_bit_a_q <= inj_bit_a_q;
      armed_bit_b_q <= inj_bit_b_q;
      armed_double_q <= inj_double_q;
    end
  end

  assign flip_bits = (64'd1 << armed_bit_a_q) ^ ((64'd1 << armed_bit_b_q) & {64{armed_double_q}});
  assign tag_flip = flip_bits & {64{armed_q & armed_tag_q}};

  // An initialization writes every field, so a data injection must stay clear of it
  assign data_armed = armed_q & ~armed_tag_q & ~m2_init_q;

  always_comb begin
    for (int f = 0; f < FIELDS; f++) begin
      data_flip[CODEWORD_BITS*f +: CODEWORD_BITS] =
        flip_bits[CODEWORD_BITS-1:0] & {CODEWORD_BITS{data_armed & (armed_field_q == FIELD_INDEX_BITS'(f))}};
    end
  end

  // M2: tag SRAM write data
  logic [14:0] init_control;
  logic [63:0] merged_word;
  logic [63:0] init_word;
  logic [63:0] tag_write_data;

  rob_secded_15_10_encode u_init_encode (
    .data     ({m2_domain_q, 2'd0, m2_expected_q}),
    .codeword (init_control)
  );

  // Parity of the new tags as the old parity plus the change of each kept field, so that only an
  // AND and an XOR tree sit behind the compare
  logic [FIELDS-1:0] parity_change;
  logic              parity_next;

  always_comb begin
    for (int f = 0; f < FIELDS; f++) begin
      parity_change[f] = keep[f] & (^tag_word[3*f +: 3] ^ ^m2_tag_value_q);
    end
  end

  assign parity_next = ^tag_word[47:0] ^ ^parity_change;
  assign merged_word = {parity_next, control_next, tag_next};
  assign init_word = {1'b0, init_control, 48'd0};
  assign tag_write_data = m2_init_q ? init_word : merged_word ^ tag_flip;

  // M2: data SRAM write data and mask. The handle is written only by an initialization.
  logic [ROW_BITS-1:0] data_write_data;
  logic [ROW_BITS-1:0] data_write_mask;

  assign data_write_data = {m2_handle_q, m2_codewords_q ^ data_flip};

  always_comb begin
    data_write_mask[ROW_BITS-1:CODED_BITS] = {HANDLE_BITS{m2_init_q}};
    for (int f = 0; f < FIELDS; f++) begin
      data_write_mask[CODEWORD_BITS*f +: CODEWORD_BITS] = {CODEWORD_BITS{keep[f] | m2_init_q}};
    end
  end

  // Forwarding state
  always_ff @(posedge core_clk) begin
    forward_word_q <= tag_write_enable ? tag_write_data : tag_word;
    forward_live_q <= m2_init_q | (live & ~complete);
  end

  // Live bits. A completion clears its bit one edge late, which keeps the tag decode away from
  // the 128 live registers. M1 masks the pending clear, and an initialization on that edge wins.
  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      clear_pending_q <= 1'b0;
      live_q <= '0;
    end
    else begin
      clear_pending_q <= complete;
      if (clear_pending_q) begin
        live_q[clear_row_q] <= 1'b0;
      end
      if (m2_init_q) begin
        live_q[m2_row_q] <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    clear_row_q <= m2_row_q;
  end

  // SRAMs
  logic [ROW_BITS-1:0] data_read_data;

  rob_sram_128x64 u_tag_sram (
    .clk           (core_clk),
    .read_enable   (issue),
    .read_address  (head_row),
    .read_data     (tag_read_data),
    .write_enable  (tag_write_enable),
    .write_address (m2_row_q),
    .write_data    (tag_write_data),
    .write_mask    ({64{1'b1}})
  );

  for (genvar k = 0; k < DATA_SRAMS; k++) begin : g_data_sram
    rob_sram_128x64 u_sram (
      .clk           (core_clk),
      .read_enable   (rd_valid_q),
      .read_address  (rd_row_q),
      .read_data     (data_read_data[64*k +: 64]),
      .write_enable  (data_write_enable),
      .write_address (m2_row_q),
      .write_data    (data_write_data[64*k +: 64]),
      .write_mask    (data_write_mask[64*k +: 64])
    );
  end

  // Events and credit
  logic                        wr_credit_q;
  logic                        evt_complete_q;
  logic                        evt_drop_q;
  logic [ROW_ADDRESS_BITS-1:0] evt_row_q;
  logic [DOMAIN_BITS-1:0]      evt_domain_q;
  logic                        evt_tag_corrected_q;
  logic                        evt_tag_uncorrectable_q;
  logic                        evt_tag_parity_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      wr_credit_q <= 1'b0;
      evt_complete_q <= 1'b0;
      evt_drop_q <= 1'b0;
      evt_row_q <= '0;
      evt_domain_q <= '0;
      evt_tag_corrected_q <= 1'b0;
      evt_tag_uncorrectable_q <= 1'b0;
      evt_tag_parity_q <= 1'b0;
    end
    else begin
      wr_credit_q <= issue;
      evt_complete_q <= complete;
      evt_drop_q <= m2_write_q & ~live;
      evt_row_q <= m2_row_q & {ROW_ADDRESS_BITS{complete}};
      evt_domain_q <= control[9:4] & {DOMAIN_BITS{complete}};
      evt_tag_corrected_q <= m2_write_q & live & control_corrected;
      evt_tag_uncorrectable_q <= m2_write_q & live & control_uncorrectable;
      evt_tag_parity_q <= m2_write_q & live & parity_error;
    end
  end

  assign wr_credit = wr_credit_q;
  assign evt_complete = evt_complete_q;
  assign evt_drop = evt_drop_q;
  assign evt_row = evt_row_q;
  assign evt_domain = evt_domain_q;
  assign evt_tag_corrected = evt_tag_corrected_q;
  assign evt_tag_uncorrectable = evt_tag_uncorrectable_q;
  assign evt_tag_parity = evt_tag_parity_q;

  // Read return, zero when no read arrives so that the top can OR the banks
  logic                read_return_q;
  logic [ROW_BITS-1:0] rd_data_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      read_return_q <= 1'b0;
    end
    else begin
      read_return_q <= rd_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    rd_data_q <= data_read_data & {ROW_BITS{read_return_q & reset_n_q}};
  end

  assign rd_data = rd_data_q;

endmodule
