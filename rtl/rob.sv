// Manganite-ROB top level.
// Each engine port lands in a two-entry skid buffer, and the crossbar steers
// the buffer heads to the four banks by slot bits 1:0 under per-bank credits.
// Everything else between the banks and the release partition is plain wiring,
// apart from the OR that merges the four read returns. The top also holds the
// reset synchronizer and the pipeline that releases every level on one edge.
module rob
  import rob_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  // Chains 20 to 23 run through the top registers and are stitched after
  // synthesis, so scan_in[23:20] has no load in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]            scan_out,

  input  logic                   eng0_valid,
  input  logic [DATA_BITS-1:0]   eng0_data,
  input  logic [FIELDS-1:0]      eng0_mask,
  input  logic [8:0]             eng0_slot,
  input  logic [1:0]             eng0_stage,
  output logic                   eng0_ready,

  input  logic                   eng1_valid,
  input  logic [DATA_BITS-1:0]   eng1_data,
  input  logic [FIELDS-1:0]      eng1_mask,
  input  logic [8:0]             eng1_slot,
  input  logic [1:0]             eng1_stage,
  output logic                   eng1_ready,

  input  logic                   eng2_valid,
  input  logic [DATA_BITS-1:0]   eng2_data,
  input  logic [FIELDS-1:0]      eng2_mask,
  input  logic [8:0]             eng2_slot,
  input  logic [1:0]             eng2_stage,
  output logic                   eng2_ready,

  input  logic                   eng3_valid,
  input  logic [DATA_BITS-1:0]   eng3_data,
  input  logic [FIELDS-1:0]      eng3_mask,
  input  logic [8:0]             eng3_slot,
  input  logic [1:0]             eng3_stage,
  output logic                   eng3_ready,

  input  logic                   disp_valid,
  input  logic [8:0]             disp_slot,
  input  logic [5:0]             disp_domain,
  input  logic [1:0]             disp_expected,
  input  logic [HANDLE_BITS-1:0] disp_handle,
  output logic                   disp_ready,

  output logic                   tok_valid,
  output logic [8:0]             tok_slot,
  input  logic                   tok_ready,

  output logic                   egr_valid,
  output logic [DATA_BITS-1:0]   egr_data,
  output logic [HANDLE_BITS-1:0] egr_handle,
  output logic [1:0]             egr_err,
  output logic                   egr_resp,
  input  logic                   egr_ready
);

  localparam int PORTS = 4;
  localparam int ROW_ADDRESS_BITS = $clog2(ROWS);
  localparam int WRITE_BITS = ROW_ADDRESS_BITS + 2 + FIELDS + DATA_BITS;

  // Reset pipeline
  // reset_n_pipe drives every partition's rst_n, and each partition captures
  // it once more in its own reset_n_q. The top's reset_n_q sits at the same
  // depth, so all levels leave reset on the same edge.
  logic reset_n_sync;
  logic reset_n_pipe;
  logic reset_n_q;

  rob_reset_sync u_reset_sync (
    .clk           (core_clk),
    .reset_n_async (rst_n),
    .reset_n_sync  (reset_n_sync)
  );

  always_ff @(posedge core_clk) begin
    reset_n_pipe <= reset_n_sync;
    reset_n_q <= reset_n_pipe;
  end

  // Top scan chains
  assign scan_out[23:20] = '0;

  // Engine ports
  logic [PORTS-1:0]                 eng_valid;
  logic [PORTS-1:0]                 eng_ready;
  logic [PORTS-1:0][BANKS-1:0]      eng_bank;
  logic [PORTS-1:0][WRITE_BITS-1:0] eng_write;

  assign eng_valid = {eng3_valid, eng2_valid, eng1_valid, eng0_valid};
  assign eng_bank[0] = BANKS'(1) << eng0_slot[1:0];
  assign eng_bank[1] = BANKS'(1) << eng1_slot[1:0];
  assign eng_bank[2] = BANKS'(1) << eng2_slot[1:0];
  assign eng_bank[3] = BANKS'(1) << eng3_slot[1:0];
  assign eng_write[0] = {eng0_slot[8:2], eng0_stage, eng0_mask, eng0_data};
  assign eng_write[1] = {eng1_slot[8:2], eng1_stage, eng1_mask, eng1_data};
  assign eng_write[2] = {eng2_slot[8:2], eng2_stage, eng2_mask, eng2_data};
  assign eng_write[3] = {eng3_slot[8:2], eng3_stage, eng3_mask, eng3_data};

  assign eng0_ready = eng_ready[0];
  assign eng1_ready = eng_ready[1];
  assign eng2_ready = eng_ready[2];
  assign eng3_ready = eng_ready[3];

  // Ingress skid buffers
  logic [PORTS-1:0]                       head_valid;
  logic [PORTS-1:0]                       head_taken;
  logic [PORTS-1:0][WRITE_BITS-1:0]       head_write;
  logic [PORTS-1:0][BANKS-1:0]            head_bank;
  logic [PORTS-1:0][ROW_ADDRESS_BITS-1:0] head_row;
  logic [PORTS-1:0][1:0]                  head_stage;
  logic [PORTS-1:0][FIELDS-1:0]           head_mask;
  logic [PORTS-1:0][DATA_BITS-1:0]        head_data;

  for (genvar p = 0; p < PORTS; p++) begin : g_ingress
    rob_skid_buffer #(
      .WIDTH        (WRITE_BITS),
      .SELECT_WIDTH (BANKS)
    ) u_skid_buffer (
      .clk           (core_clk),
      .reset_n       (reset_n_q),
      .reset_n_early (reset_n_pipe),
      .scan_en       (scan_en),
      .in_valid      (eng_valid[p]),
      .in_ready      (eng_ready[p]),
      .in_select     (eng_bank[p]),
      .in_data       (eng_write[p]),
      .out_valid     (head_valid[p]),
      .out_ready     (head_taken[p]),
      .out_select    (head_bank[p]),
      .out_data      (head_write[p])
    );

    assign {head_row[p], head_stage[p], head_mask[p], head_data[p]} = head_write[p];
  end

  // Write crossbar
  logic [BANKS-1:0]                wr_valid;
  logic [BANKS-1:0][6:0]           wr_row;
  logic [BANKS-1:0][DATA_BITS-1:0] wr_data;
  logic [BANKS-1:0][FIELDS-1:0]    wr_mask;
  logic [BANKS-1:0][1:0]           wr_stage;
  logic [BANKS-1:0]                wr_credit;

  rob_crossbar #(
    .PORTS (PORTS)
  ) u_crossbar (
    .clk        (core_clk),
    .reset_n    (reset_n_q),
    .scan_en    (scan_en),
    .head_valid (head_valid),
    .head_bank  (head_bank),
    .head_row   (head_row),
    .head_stage (head_stage),
    .head_mask  (head_mask),
    .head_data  (head_data),
    .head_taken (head_taken),
    .wr_valid   (wr_valid),
    .wr_row     (wr_row),
    .wr_data    (wr_data),
    .wr_mask    (wr_mask),
    .wr_stage   (wr_stage),
    .wr_credit  (wr_credit)
  );

  // Partition buses
  logic [BANKS-1:0]                  init_valid;
  logic [6:0]                        init_row;
  logic [5:0]                        init_domain;
  logic [1:0]                        init_expected;
  logic [HANDLE_BITS-1:0]            init_handle;

  logic [BANKS-1:0]                  inj_valid;
  logic                              inj_tag;
  logic [3:0]                        inj_field;
  logic [5:0]                        inj_bit_a;
  logic [5:0]                        inj_bit_b;
  logic                              inj_double;

  logic [BANKS-1:0]                  evt_complete;
  logic [BANKS-1:0]                  evt_drop;
  logic [BANKS-1:0][6:0]             evt_row;
  logic [BANKS-1:0][5:0]             evt_domain;
  logic [BANKS-1:0]                  evt_tag_corrected;
  logic [BANKS-1:0]                  evt_tag_uncorrectable;
  logic [BANKS-1:0]                  evt_tag_parity;

  logic [BANKS-1:0]                  rd_valid;
  logic [6:0]                        rd_row;
  logic [BANKS-1:0][ROW_BITS-1:0]    bank_rd_data;
  logic [ROW_BITS-1:0]               rd_data;

  // Banks
  rob_bank u_bank0 (
    .core_clk              (core_clk),
    .rst_n                 (reset_n_pipe),
    .scan_en               (scan_en),
    .scan_in               (scan_in[2:0]),
    .scan_out              (scan_out[2:0]),
    .wr_valid              (wr_valid[0]),
    .wr_row                (wr_row[0]),
    .wr_data               (wr_data[0]),
    .wr_mask               (wr_mask[0]),
    .wr_stage              (wr_stage[0]),
    .wr_credit             (wr_credit[0]),
    .init_valid            (init_valid[0]),
    .init_row              (init_row),
    .init_domain           (init_domain),
    .init_expected         (init_expected),
    .init_handle           (init_handle),
    .inj_valid             (inj_valid[0]),
    .inj_tag               (inj_tag),
    .inj_field             (inj_field),
    .inj_bit_a             (inj_bit_a),
    .inj_bit_b             (inj_bit_b),
    .inj_double            (inj_double),
    .evt_complete          (evt_complete[0]),
    .evt_drop              (evt_drop[0]),
    .evt_row               (evt_row[0]),
    .evt_domain            (evt_domain[0]),
    .evt_tag_corrected     (evt_tag_corrected[0]),
    .evt_tag_uncorrectable (evt_tag_uncorrectable[0]),
    .evt_tag_parity        (evt_tag_parity[0]),
    .rd_valid              (rd_valid[0]),
    .rd_row                (rd_row),
    .rd_data               (bank_rd_data[0])
  );

  rob_bank u_bank1 (
    .core_clk              (core_clk),
    .rst_n                 (reset_n_pipe),
    .scan_en               (scan_en),
    .scan_in               (scan_in[5:3]),
    .scan_out              (scan_out[5:3]),
    .wr_valid              (wr_valid[1]),
    .wr_row                (wr_row[1]),
    .wr_data               (wr_data[1]),
    .wr_mask               (wr_mask[1]),
    .wr_stage              (wr_stage[1]),
    .wr_credit             (wr_credit[1]),
    .init_valid            (init_valid[1]),
    .init_row              (init_row),
    .init_domain           (init_domain),
    .init_expected         (init_expected),
    .init_handle           (init_handle),
    .inj_valid             (inj_valid[1]),
    .inj_tag               (inj_tag),
    .inj_field             (inj_field),
    .inj_bit_a             (inj_bit_a),
    .inj_bit_b             (inj_bit_b),
    .inj_double            (inj_double),
    .evt_complete          (evt_complete[1]),
    .evt_drop              (evt_drop[1]),
    .evt_row               (evt_row[1]),
    .evt_domain            (evt_domain[1]),
    .evt_tag_corrected     (evt_tag_corrected[1]),
    .evt_tag_uncorrectable (evt_tag_uncorrectable[1]),
    .evt_tag_parity        (evt_tag_parity[1]),
    .rd_valid              (rd_valid[1]),
    .rd_row                (rd_row),
    .rd_data               (bank_rd_data[1])
  );

  rob_bank u_bank2 (
    .core_clk              (core_clk),
    .rst_n                 (reset_n_pipe),
    .scan_en               (scan_en),
    .scan_in               (scan_in[8:6]),
    .scan_out              (scan_out[8:6]),
    .wr_valid              (wr_valid[2]),
    .wr_row                (wr_row[2]),
    .wr_data               (wr_data[2]),
    .wr_mask               (wr_mask[2]),
    .wr_stage              (wr_stage[2]),
    .wr_credit             (wr_credit[2]),
    .init_valid            (init_valid[2]),
    .init_row              (init_row),
    .init_domain           (init_domain),
    .init_expected         (init_expected),
    .init_handle           (init_handle),
    .inj_valid             (inj_valid[2]),
    .inj_tag               (inj_tag),
    .inj_field             (inj_field),
    .inj_bit_a             (inj_bit_a),
    .inj_bit_b             (inj_bit_b),
    .inj_double            (inj_double),
    .evt_complete          (evt_complete[2]),
    .evt_drop              (evt_drop[2]),
    .evt_row               (evt_row[2]),
    .evt_domain            (evt_domain[2]),
    .evt_tag_corrected     (evt_tag_corrected[2]),
    .evt_tag_uncorrectable (evt_tag_uncorrectable[2]),
    .evt_tag_parity        (evt_tag_parity[2]),
    .rd_valid              (rd_valid[2]),
    .rd_row                (rd_row),
    .rd_data               (bank_rd_data[2])
  );

  rob_bank u_bank3 (
    .core_clk              (core_clk),
    .rst_n                 (reset_n_pipe),
    .scan_en               (scan_en),
    .scan_in               (scan_in[11:9]),
    .scan_out              (scan_out[11:9]),
    .wr_valid              (wr_valid[3]),
    .wr_row                (wr_row[3]),
    .wr_data               (wr_data[3]),
    .wr_mask               (wr_mask[3]),
    .wr_stage              (wr_stage[3]),
    .wr_credit             (wr_credit[3]),
    .init_valid            (init_valid[3]),
    .init_row              (init_row),
    .init_domain           (init_domain),
    .init_expected         (init_expected),
    .init_handle           (init_handle),
    .inj_valid             (inj_valid[3]),
    .inj_tag               (inj_tag),
    .inj_field             (inj_field),
    .inj_bit_a             (inj_bit_a),
    .inj_bit_b             (inj_bit_b),
    .inj_double            (inj_double),
    .evt_complete          (evt_complete[3]),
    .evt_drop              (evt_drop[3]),
    .evt_row               (evt_row[3]),
    .evt_domain            (evt_domain[3]),
    .evt_tag_corrected     (evt_tag_corrected[3]),
    .evt_tag_uncorrectable (evt_tag_uncorrectable[3]),
    .evt_tag_parity        (evt_tag_parity[3]),
    .rd_valid              (rd_valid[3]),
    .rd_row                (rd_row),
    .rd_data               (bank_rd_data[3])
  );

  // Read return merge
  // Each bank forces its rd_data to zero on a cycle with no read, and all
  // banks have the same read latency. A plain OR therefore merges the returns.
  assign rd_data = bank_rd_data[0] | bank_rd_data[1] | bank_rd_data[2] | bank_rd_data[3];

  // Release partition
  rob_release u_release (
    .core_clk                 (core_clk),
    .rst_n                    (reset_n_pipe),
    .scan_en                  (scan_en),
    .scan_in                  (scan_in[19:12]),
    .scan_out                 (scan_out[19:12]),
    .disp_valid               (disp_valid),
    .disp_slot                (disp_slot),
    .disp_domain              (disp_domain),
    .disp_expected            (disp_expected),
    .disp_handle              (disp_handle),
    .disp_ready               (disp_ready),
    .tok_valid                (tok_valid),
    .tok_slot                 (tok_slot),
    .tok_ready                (tok_ready),
    .egr_valid                (egr_valid),
    .egr_data                 (egr_data),
    .egr_handle               (egr_handle),
    .egr_err                  (egr_err),
    .egr_resp                 (egr_resp),
    .egr_ready                (egr_ready),
    .evt0_complete          (evt_complete[0]),
    .evt0_drop              (evt_drop[0]),
    .evt0_row               (evt_row[0]),
    .evt0_domain            (evt_domain[0]),
    .evt0_tag_corrected     (evt_tag_corrected[0]),
    .evt0_tag_uncorrectable (evt_tag_uncorrectable[0]),
    .evt0_tag_parity        (evt_tag_parity[0]),
    .evt1_complete          (evt_complete[1]),
    .evt1_drop              (evt_drop[1]),
    .evt1_row               (evt_row[1]),
    .evt1_domain            (evt_domain[1]),
    .evt1_tag_corrected     (evt_tag_corrected[1]),
    .evt1_tag_uncorrectable (evt_tag_uncorrectable[1]),
    .evt1_tag_parity        (evt_tag_parity[1]),
    .evt2_complete          (evt_complete[2]),
    .evt2_drop              (evt_drop[2]),
    .evt2_row               (evt_row[2]),
    .evt2_domain            (evt_domain[2]),
    .evt2_tag_corrected     (evt_tag_corrected[2]),
    .evt2_tag_uncorrectable (evt_tag_uncorrectable[2]),
    .evt2_tag_parity        (evt_tag_parity[2]),
    .evt3_complete          (evt_complete[3]),
    .evt3_drop              (evt_drop[3]),
    .evt3_row               (evt_row[3]),
    .evt3_domain            (evt_domain[3]),
    .evt3_tag_corrected     (evt_tag_corrected[3]),
    .evt3_tag_uncorrectable (evt_tag_uncorrectable[3]),
    .evt3_tag_parity        (evt_tag_parity[3]),
    .init_valid               (init_valid),
    .init_row                 (init_row),
    .init_domain              (init_domain),
    .init_expected            (init_expected),
    .init_handle              (init_handle),
    .rd_valid                 (rd_valid),
    .rd_row                   (rd_row),
    .rd_data                  (rd_data),
    .inj_valid                (inj_valid),
    .inj_tag                  (inj_tag),
    .inj_field                (inj_field),
    .inj_bit_a                (inj_bit_a),
    .inj_bit_b                (inj_bit_b),
    .inj_double               (inj_double)
  );

endmodule
