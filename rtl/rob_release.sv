// Manganite-ROB release partition
//
// The partition hands out slot tokens, takes dispatch records, keeps every ordering domain as a
// linked list of slots and releases the complete head slots round robin through the banks'
// read ports. Configuration packets are answered in-band on egress. Each port is registered
// inside its submodule, except the bank events, which are registered here once.
module rob_release
  import rob_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan flip-flops are swapped in and stitched after synthesis
  input  logic [7:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]             scan_out,

  input  logic                   disp_valid,
  input  logic [8:0]             disp_slot,
  input  logic [5:0]             disp_domain,
  input  logic [1:0]             disp_expected,
  input  logic [31:0]            disp_handle,
  output logic                   disp_ready,

  output logic                   tok_valid,
  output logic [8:0]             tok_slot,
  input  logic                   tok_ready,

  output logic                   egr_valid,
  output logic [DATA_BITS-1:0]   egr_data,
  output logic [HANDLE_BITS-1:0] egr_handle,
  output logic [1:0]             egr_err,
  output logic                   egr_resp,
  input  logic                   egr_ready,

  input  logic                   evt0_complete,
  input  logic                   evt0_drop,
  input  logic [6:0]             evt0_row,
  input  logic [5:0]             evt0_domain,
  input  logic                   evt0_tag_corrected,
  input  logic                   evt0_tag_uncorrectable,
  input  logic                   evt0_tag_parity,
  input  logic                   evt1_complete,
  input  logic                   evt1_drop,
  input  logic [6:0]             evt1_row,
  input  logic [5:0]             evt1_domain,
  input  logic                   evt1_tag_corrected,
  input  logic                   evt1_tag_uncorrectable,
  input  logic                   evt1_tag_parity,
  input  logic                   evt2_complete,
  input  logic                   evt2_drop,
  input  logic [6:0]             evt2_row,
  input  logic [5:0]             evt2_domain,
  input  logic                   evt2_tag_corrected,
  input  logic                   evt2_tag_uncorrectable,
  input  logic                   evt2_tag_parity,
  input  logic                   evt3_complete,
  input  logic                   evt3_drop,
  input  logic [6:0]             evt3_row,
  input  logic [5:0]             evt3_domain,
  input  logic                   evt3_tag_corrected,
  input  logic                   evt3_tag_uncorrectable,
  input  logic                   evt3_tag_parity,

  output logic [BANKS-1:0]       init_valid,
  output logic [6:0]             init_row,
  output logic [5:0]             init_domain,
  output logic [1:0]             init_expected,
  output logic [31:0]            init_handle,

  output logic [BANKS-1:0]       rd_valid,
  output logic [6:0]             rd_row,
  input  logic [ROW_BITS-1:0]    rd_data,

  output logic [BANKS-1:0]       inj_valid,
  output logic                   inj_tag,
  output logic [3:0]             inj_field,
  output logic [5:0]             inj_bit_a,
  output logic [5:0]             inj_bit_b,
  output logic                   inj_double
);

  assign scan_out = '0;

  logic reset_n_q;

  always_ff @(posedge core_clk) begin
    reset_n_q <= rst_n;
  end

  // Bank event input registers
  logic [BANKS-1:0]      event_complete_q;
  logic [BANKS-1:0]      event_drop_q;
  logic [BANKS-1:0]      event_tag_corrected_q;
  logic [BANKS-1:0]      event_tag_uncorrectable_q;
  logic [BANKS-1:0]      event_tag_parity_q;
  logic [BANKS-1:0][6:0] event_row_q;
  logic [BANKS-1:0][5:0] event_domain_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      event_complete_q <= '0;
      event_drop_q <= '0;
      event_tag_corrected_q <= '0;
      event_tag_uncorrectable_q <= '0;
      event_tag_parity_q <= '0;
    end
    else begin
      event_complete_q <= {evt3_complete, evt2_complete, evt1_complete, evt0_complete};
      event_drop_q <= {evt3_drop, evt2_drop, evt1_drop, evt0_drop};
      event_tag_corrected_q <= {evt3_tag_corrected, evt2_tag_corrected, evt1_tag_corrected, evt0_tag_corrected};
      event_tag_uncorrectable_q <= {evt3_tag_uncorrectable, evt2_tag_uncorrectable,
                                    evt1_tag_uncorrectable, evt0_tag_uncorrectable};
      event_tag_parity_q <= {evt3_tag_parity, evt2_tag_parity, evt1_tag_parity, evt0_tag_parity};
    end
  end

  always_ff @(posedge core_clk) begin
    event_row_q <= {evt3_row, evt2_row, evt1_row, evt0_row};
    event_domain_q <= {evt3_domain, evt2_domain, evt1_domain, evt0_domain};
  end

  // Dispatch
  logic        append_valid;
  logic [8:0]  append_slot;
  logic [5:0]  append_domain;
  logic        access_valid;
  logic [8:0]  access_address;
  logic [5:0]  access_operation;
  logic [20:0] access_data;
  logic [31:0] access_value;
  logic [1:0]  access_error;
  logic        answer_valid;
  logic [31:0] answer_handle;
  logic [1:0]  answer_error;
  logic        answer_taken;

  rob_release_dispatch u_dispatch (
    .clk              (core_clk),
    .reset_n          (reset_n_q),
    .reset_n_early    (rst_n),
    .disp_valid       (disp_valid),
    .disp_slot        (disp_slot),
    .disp_domain      (disp_domain),
    .disp_expected    (disp_expected),
    .disp_handle      (disp_handle),
    .disp_ready       (disp_ready),
    .append_valid     (append_valid),
    .append_slot      (append_slot),
    .append_domain    (append_domain),
    .init_valid       (init_valid),
    .init_row         (init_row),
    .init_domain      (init_domain),
    .init_expected    (init_expected),
    .init_handle      (init_handle),
    .access_valid     (access_valid),
    .access_address   (access_address),
    .access_operation (access_operation),
    .access_data      (access_data),
    .access_value     (access_value),
    .access_error     (access_error),
    .answer_valid     (answer_valid),
    .answer_handle    (answer_handle),
    .answer_error     (answer_error),
    .answer_taken     (answer_taken)
  );

  // Lists and release loop
  logic        release_enable;
  logic        release_allow;
  logic        link_inject_valid;
  logic [13:0] link_inject_flip;
  logic        link_inject_used;
  logic        issue_valid;
  logic [8:0]  issue_slot;
  logic [1:0]  link_corrected;
  logic [1:0]  link_uncorrectable;

  rob_release_lists u_lists (
    .clk                (core_clk),
    .reset_n            (reset_n_q),
    .append_valid       (append_valid),
    .append_slot        (append_slot),
    .append_domain      (append_domain),
    .event_complete     (event_complete_q),
    .event_row          (event_row_q),
    .event_domain       (event_domain_q),
    .release_enable     (release_enable),
    .release_allow      (release_allow),
    .link_inject_valid  (link_inject_valid),
    .link_inject_flip   (link_inject_flip),
    .link_inject_used   (link_inject_used),
    .rd_valid           (rd_valid),
    .rd_row             (rd_row),
    .issue_valid        (issue_valid),
    .issue_slot         (issue_slot),
    .link_corrected     (link_corrected),
    .link_uncorrectable (link_uncorrectable)
  );

  // Read return and egress
  logic       free_valid;
  logic [8:0] free_slot;
  logic       header_corrected;
  logic       header_uncorrectable;

  rob_release_egress u_egress (
    .clk                  (core_clk),
    .reset_n              (reset_n_q),
    .reset_n_early        (rst_n),
    .scan_en              (scan_en),
    .issue_valid          (issue_valid),
    .issue_slot           (issue_slot),
    .rd_data              (rd_data),
    .answer_valid         (answer_valid),
    .answer_handle        (answer_handle),
    .answer_error         (answer_error),
    .answer_taken         (answer_taken),
    .release_allow        (release_allow),
    .free_valid           (free_valid),
    .free_slot            (free_slot),
    .header_corrected     (header_corrected),
    .header_uncorrectable (header_uncorrectable),
    .egr_valid            (egr_valid),
    .egr_data             (egr_data),
    .egr_handle           (egr_handle),
    .egr_err              (egr_err),
    .egr_resp             (egr_resp),
    .egr_ready            (egr_ready)
  );

  // Slot tokens
  logic [9:0] free_count;

  rob_release_tokens u_tokens (
    .clk           (core_clk),
    .reset_n       (reset_n_q),
    .reset_n_early (rst_n),
    .free_valid    (free_valid),
    .free_slot     (free_slot),
    .tok_valid     (tok_valid),
    .tok_slot      (tok_slot),
    .tok_ready     (tok_ready),
    .free_count    (free_count)
  );

  // Configuration
  rob_release_config u_config (
    .clk                  (core_clk),
    .reset_n              (reset_n_q),
    .access_valid         (access_valid),
    .access_address       (access_address),
    .access_operation     (access_operation),
    .access_data          (access_data),
    .access_value         (access_value),
    .access_error         (access_error),
    .header_corrected     (header_corrected),
    .header_uncorrectable (header_uncorrectable),
    .tag_corrected        (event_tag_corrected_q),
    .tag_uncorrectable    (event_tag_uncorrectable_q),
    .tag_parity           (event_tag_parity_q),
    .link_corrected       (link_corrected),
    .link_uncorrectable   (link_uncorrectable),
    .dropped              (event_drop_q),
    .free_count           (free_count),
    .release_enable       (release_enable),
    .link_inject_valid    (link_inject_valid),
    .link_inject_flip     (link_inject_flip),
    .link_inject_used     (link_inject_used),
    .inj_valid            (inj_valid),
    .inj_tag              (inj_tag),
    .inj_field            (inj_field),
    .inj_bit_a            (inj_bit_a),
    .inj_bit_b            (inj_bit_b),
    .inj_double           (inj_double)
  );

  // Set by an uncorrectable link error and cleared by reset, for the tokens' free-slot check
  // in simulation: after such an error a list may free a slot twice until the next reset
  // (doc/interface.rst, configuration registers). The flag drives no logic, so synthesis
  // removes it. It is set on the error's own cycle, ahead of any free that follows from it.
  logic link_broken;
  logic link_broken_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      link_broken_q <= 1'b0;
    end else if (link_uncorrectable != '0) begin
      link_broken_q <= 1'b1;
    end
  end

  assign link_broken = link_broken_q || link_uncorrectable != '0;

endmodule
