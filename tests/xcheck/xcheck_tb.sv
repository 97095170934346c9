// Four-state check of the RTL top: no control output may be unknown once reset is over
`timescale 1ns/100ps

module xcheck_tb;

  import rob_pkg::*;

  localparam int RESET_CYCLES = 10;
  localparam int READY_TIMEOUT = 20;
  localparam int IDLE_CYCLES = 200;
  localparam int TRANSFER_TIMEOUT = 100;

  logic                   core_clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [23:0]            scan_out;
  logic [3:0]             eng_valid = '0;
  logic [DATA_BITS-1:0]   eng_data = '0;
  logic [FIELDS-1:0]      eng_mask = '0;
  logic [8:0]             eng_slot = '0;
  logic [1:0]             eng_stage = '0;
  logic [3:0]             eng_ready;
  logic                   disp_valid = 1'b0;
  logic [8:0]             disp_slot = '0;
  logic [5:0]             disp_domain = '0;
  logic [1:0]             disp_expected = '0;
  logic [HANDLE_BITS-1:0] disp_handle = '0;
  logic                   disp_ready;
  logic                   tok_valid;
  logic [8:0]             tok_slot;
  logic                   egr_valid;
  logic [DATA_BITS-1:0]   egr_data;
  logic [HANDLE_BITS-1:0] egr_handle;
  logic [1:0]             egr_err;
  logic                   egr_resp;

  int cycle = 0;
  int unknown = 0;
  int checked = 0;
  int failures = 0;
  bit checking = 1'b0;

  always #0.5 core_clk = ~core_clk;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  rob u_dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (24'd0),
    .scan_out      (scan_out),
    .eng0_valid    (eng_valid[0]),
    .eng0_data     (eng_data),
    .eng0_mask     (eng_mask),
    .eng0_slot     (eng_slot),
    .eng0_stage    (eng_stage),
    .eng0_ready    (eng_ready[0]),
    .eng1_valid    (eng_valid[1]),
    .eng1_data     (eng_data),
    .eng1_mask     (eng_mask),
    .eng1_slot     (eng_slot),
    .eng1_stage    (eng_stage),
    .eng1_ready    (eng_ready[1]),
    .eng2_valid    (eng_valid[2]),
    .eng2_data     (eng_data),
    .eng2_mask     (eng_mask),
    .eng2_slot     (eng_slot),
    .eng2_stage    (eng_stage),
    .eng2_ready    (eng_ready[2]),
    .eng3_valid    (eng_valid[3]),
    .eng3_data     (eng_data),
    .eng3_mask     (eng_mask),
    .eng3_slot     (eng_slot),
    .eng3_stage    (eng_stage),
    .eng3_ready    (eng_ready[3]),
    .disp_valid    (disp_valid),
    .disp_slot     (disp_slot),
    .disp_domain   (disp_domain),
    .disp_expected (disp_expected),
    .disp_handle   (disp_handle),
    .disp_ready    (disp_ready),
    .tok_valid     (tok_valid),
    .tok_slot      (tok_slot),
    .tok_ready     (1'b1),
    .egr_valid     (egr_valid),
    .egr_data      (egr_data),
    .egr_handle    (egr_handle),
    .egr_err       (egr_err),
    .egr_resp      (egr_resp),
    .egr_ready     (1'b1)
  );

  task automatic expect_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      unknown++;
      $display("xcheck: unknown %s = %0b at cycle %0d", name, value, cycle);
    end
  endtask

  // Control outputs, sampled mid-cycle
  always @(negedge core_clk) begin
    if (checking) begin
      checked++;
      if (checked == 1) begin
        $display("xcheck: checking from cycle %0d", cycle);
      end
      for (int port = 0; port < 4; port++) begin
        expect_known($sformatf("eng%0d_ready", port), eng_ready[port]);
      end
      expect_known("disp_ready", disp_ready);
      expect_known("tok_valid", tok_valid);
      expect_known("egr_valid", egr_valid);
      expect_known("egr_resp", egr_resp);
      expect_known("egr_err", egr_err);
      if (tok_valid !== 1'b0) begin
        expect_known("tok_slot", tok_slot);
      end
    end
  end

  function automatic bit all_ready();
    return eng_ready === 4'hf && disp_ready === 1'b1;
  endfunction

  function automatic logic ready_of(int port);
    return port < 4 ? eng_ready[port] : disp_ready;
  endfunction

  // The transfer happens on the rising edge after the falling edge at which ready is seen high
  task automatic wait_ready(string name, int port);
    int waited = 0;
    while (ready_of(port) !== 1'b1 && waited < TRANSFER_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
    end
    if (ready_of(port) !== 1'b1) begin
      $display("xcheck: %s was not high within %0d cycles", name, TRANSFER_TIMEOUT);
      failures++;
    end
  endtask

  int                     slot;
  int                     waited;
  logic [DATA_BITS-1:0]   header;
  logic [HANDLE_BITS-1:0] handle;

  initial begin
    // Reset
    repeat (RESET_CYCLES) @(negedge core_clk);
    rst_n = 1'b1;

    waited = 0;
    while (!all_ready() && waited < READY_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
    end
    if (!all_ready()) begin
      $display("xcheck: readies not all high %0d cycles after reset (eng_ready %b, disp_ready %b)",
               READY_TIMEOUT, eng_ready, disp_ready);
      failures++;
    end
    @(posedge core_clk);
    checking = 1'b1;

    // Idle
    slot = -1;
    repeat (IDLE_CYCLES) begin
      @(negedge core_clk);
      if (slot < 0 && tok_valid === 1'b1) begin
        slot = tok_slot;
      end
    end

    // One packet: dispatch record, one full-mask write, egress beat
    if (slot < 0) begin
      $display("xcheck: no token was offered in %0d cycles", IDLE_CYCLES);
      failures++;
      slot = 0;
    end
    header = {8{32'h5a3c_9612}} ^ DATA_BITS'(slot);
    handle = 32'hc0de_0000 | slot;

    disp_valid = 1'b1;
    disp_slot = 9'(slot);
    disp_domain = 6'd5;
    disp_expected = 2'd1;
    disp_handle = handle;
    wait_ready("disp_ready", 4);
    @(negedge core_clk);
    disp_valid = 1'b0;

    eng_valid[0] = 1'b1;
    eng_slot = 9'(slot);
    eng_mask = '1;
    eng_stage = 2'd1;
    eng_data = header;
    wait_ready("eng0_ready", 0);
    @(negedge core_clk);
    eng_valid[0] = 1'b0;

    waited = 0;
    while (egr_valid !== 1'b1 && waited < TRANSFER_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
    end
    if (egr_valid !== 1'b1) begin
      $display("xcheck: no egress beat within %0d cycles of the write", TRANSFER_TIMEOUT);
      failures++;
    end
    else if (egr_data !== header || egr_handle !== handle || egr_resp !== 1'b0 || egr_err !== 2'b00) begin
      $display("xcheck: egress beat of slot %0d is wrong (handle %h, resp %b, err %b)", slot, egr_handle,
               egr_resp, egr_err);
      failures++;
    end
    else begin
      $display("xcheck: slot %0d left at cycle %0d", slot, cycle);
    end
    repeat (20) @(negedge core_clk);

    $display("xcheck: %0d unknown samples in %0d cycles checked, %0d other failures", unknown, checked, failures);
    $finish;
  end

endmodule
