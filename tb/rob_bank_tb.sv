// Self-checking testbench of one bank partition at its own ports
`timescale 1ns/1ps

module rob_bank_tb;

  import rob_pkg::*;

  localparam int MAX_EDGES = 5000;
  localparam int OPEN_LIMIT = 8;

  // Hsiao (22,16) columns of data bits 0 to 15, bit 0 in the lowest six bits
  localparam logic [95:0] COLUMNS = {
    6'h2C, 6'h1C, 6'h32, 6'h2A, 6'h1A, 6'h26, 6'h16, 6'h0E,
    6'h31, 6'h29, 6'h19, 6'h25, 6'h15, 6'h0D, 6'h23, 6'h13
  };

  // Clock from +period_ns
  logic core_clk = 0;
  int period_ps = 909;

  initial begin
    real period_ns;
    real high_ns;
    real low_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    end
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) core_clk = 1;
      #(high_ns) core_clk = 0;
    end
  end

  // Ports
  logic rst_n = 0;
  logic scan_en = 0;
  logic [2:0] scan_in = '0;
  logic [2:0] scan_out;

  logic wr_valid = 0;
  logic [6:0] wr_row = '0;
  logic [255:0] wr_data = '0;
  logic [15:0] wr_mask = '0;
  logic [1:0] wr_stage = '0;
  logic wr_credit;

  logic init_valid = 0;
  logic [6:0] init_row = '0;
  logic [5:0] init_domain = '0;
  logic [1:0] init_expected = '0;
  logic [31:0] init_handle = '0;

  logic inj_valid = 0;
  logic inj_tag = 0;
  logic [3:0] inj_field = '0;
  logic [5:0] inj_bit_a = '0;
  logic [5:0] inj_bit_b = '0;
  logic inj_double = 0;

  logic evt_complete;
  logic evt_drop;
  logic [6:0] evt_row;
  logic [5:0] evt_domain;
  logic evt_tag_corrected;
  logic evt_tag_uncorrectable;
  logic evt_tag_parity;

  logic rd_valid = 0;
  logic [6:0] rd_row = '0;
  logic [ROW_BITS-1:0] rd_data;

  rob_bank dut (
    .core_clk (core_clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .wr_valid (wr_valid),
    .wr_row (wr_row),
    .wr_data (wr_data),
    .wr_mask (wr_mask),
    .wr_stage (wr_stage),
    .wr_credit (wr_credit),
    .init_valid (init_valid),
    .init_row (init_row),
    .init_domain (init_domain),
    .init_expected (init_expected),
    .init_handle (init_handle),
    .inj_valid (inj_valid),
    .inj_tag (inj_tag),
    .inj_field (inj_field),
    .inj_bit_a (inj_bit_a),
    .inj_bit_b (inj_bit_b),
    .inj_double (inj_double),
    .evt_complete (evt_complete),
    .evt_drop (evt_drop),
    .evt_row (evt_row),
    .evt_domain (evt_domain),
    .evt_tag_corrected (evt_tag_corrected),
    .evt_tag_uncorrectable (evt_tag_uncorrectable),
    .evt_tag_parity (evt_tag_parity),
    .rd_valid (rd_valid),
    .rd_row (rd_row),
    .rd_data (rd_data)
  );

  // Reference decode of the returned fields
  logic [FIELDS-1:0][15:0] decoded_data;
  logic [FIELDS-1:0] decoded_corrected;
  logic [FIELDS-1:0] decoded_uncorrectable;

  for (genvar f = 0; f < FIELDS; f++) begin : g_decode
    rob_secded_22_16_decode u_decode (
      .codeword (rd_data[22*f +: 22]),
      .data (decoded_data[f]),
      .corrected (decoded_corrected[f]),
      .uncorrectable (decoded_uncorrectable[f])
    );
  end

  function automatic logic [21:0] encode(logic [15:0] data);
    logic [5:0] check = '0;
    for (int i = 0; i < 16; i++) begin
      if (data[i]) begin
        check ^= COLUMNS[6*i +: 6];
      end
    end
    return {check, data};
  endfunction

  // Edge count and failure
  int edge_count = 0;
  int judge_from = 3;
  bit failed = 0;

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL edge %0d: %s", edge_count, message);
      $finish;
    end
  endfunction

  always @(posedge core_clk) begin
    edge_count++;
    if (edge_count > MAX_EDGES) begin
      fail($sformatf("watchdog: the run passed %0d edges", MAX_EDGES));
    end
  end

  // Operations as the bank sees them
  typedef enum logic [1:0] {OP_NONE, OP_INIT, OP_WRITE} op_kind;

  typedef struct packed {
    op_kind kind;
    logic [6:0] row;
    logic [255:0] data;
    logic [15:0] mask;
    logic [1:0] stage;
    logic [5:0] domain;
    logic [1:0] expected;
    logic [31:0] handle;
    logic drop;
  } operation;

  // Row contents as the bench stored them
  logic [255:0] stored_data [ROWS];
  logic [47:0] stored_tags [ROWS];
  logic [31:0] stored_handle [ROWS];
  logic [5:0] stored_domain [ROWS];
  int stored_expected [ROWS];
  int stored_received [ROWS];
  bit stored_known [ROWS];
  bit live [ROWS];

  // Stimulus state of each row
  typedef enum int {ROW_UNUSED, ROW_OPEN, ROW_WRITTEN, ROW_HALF, ROW_COMPLETE, ROW_READING, ROW_DONE} row_state;

  row_state state [ROWS];
  int writes_left [ROWS];
  bit leave_open [ROWS];
  int open_edge [ROWS];
  int outstanding_writes [ROWS];
  int outstanding_reads [ROWS];

  initial begin
    for (int row = 0; row < ROWS; row++) begin
      stored_data[row] = '0;
      stored_tags[row] = '0;
      stored_handle[row] = '0;
      stored_domain[row] = '0;
      stored_expected[row] = 0;
      stored_received[row] = 0;
      stored_known[row] = 0;
      live[row] = 0;
      state[row] = ROW_UNUSED;
      writes_left[row] = 0;
      leave_open[row] = 0;
      open_edge[row] = 0;
      outstanding_writes[row] = 0;
      outstanding_reads[row] = 0;
    end
  end

  // Write queue, initialization register and M1
  operation queue_entry [QUEUE_DEPTH];
  int queue_count = 0;
  operation init_register = '0;
  operation m1_operation = '0;
  operation driven_write = '0;
  operation driven_init = '0;

  // Read returns, loaded at the edge that samples rd_valid and due on rd_data two edges later
  bit [1:0] pipe_valid = '0;
  logic [6:0] pipe_row [2];
  logic [255:0] pipe_data [2];
  logic [31:0] pipe_handle [2];

  initial begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_entry[i] = '0;
    end
    for (int i = 0; i < 2; i++) begin
      pipe_row[i] = '0;
      pipe_data[i] = '0;
      pipe_handle[i] = '0;
    end
  end

  // Outputs due at the current edge
  bit expect_credit = 0;
  bit expect_complete = 0;
  bit expect_drop = 0;
  logic [6:0] expect_row = '0;
  logic [5:0] expect_domain = '0;
  bit return_valid = 0;
  logic [6:0] return_row = '0;
  logic [255:0] return_data = '0;
  logic [31:0] return_handle = '0;

  // Stimulus controls
  int credits = QUEUE_DEPTH;
  bit traffic_on = 0;
  int init_budget = 0;
  int leave_open_budget = 0;
  bit hold_rd_row = 0;
  int held_row = 0;
  int last_write_row = -1;
  int trailing_drop_row = -1;
  bit read_last_edge = 0;
  int forced_reads [$];
  int forced_drops [$];

  // Totals
  int inits_sent = 0;
  int writes_sent = 0;
  int drops_seen = 0;
  int completions_seen = 0;
  int reads_checked = 0;
  int resets_done = 0;
  int reset_returns_checked = 0;
  int queue_peak = 0;
  int forwards = 0;
  int held_heads = 0;
  int trailing_drops = 0;

  function automatic void bench_error(string message);
    fail({"bench error: ", message});
  endfunction

  function automatic void model_reset();
    queue_count = 0;
    init_register = '0;
    m1_operation = '0;
    pipe_valid = '0;
    credits = QUEUE_DEPTH;
    last_write_row = -1;
    trailing_drop_row = -1;
    for (int row = 0; row < ROWS; row++) begin
      live[row] = 0;
      state[row] = ROW_UNUSED;
      writes_left[row] = 0;
      outstanding_writes[row] = 0;
      outstanding_reads[row] = 0;
    end
  endfunction

  // M2 of one operation
  function automatic void merge(operation op);
    int row = op.row;
    logic [255:0] data;
    logic [255:0] written;
    logic [15:0] mask;
    logic [47:0] tags;
    logic [2:0] tag;
    logic [2:0] stage_tag;
    if (op.kind == OP_INIT) begin
      stored_data[row] = '0;
      stored_tags[row] = '0;
      stored_handle[row] = op.handle;
      stored_domain[row] = op.domain;
      stored_expected[row] = op.expected;
      stored_received[row] = 0;
      stored_known[row] = 1;
      live[row] = 1;
    end
    else if (op.kind == OP_WRITE) begin
      outstanding_writes[row]--;
      if (!live[row]) begin
        if (!op.drop) begin
          bench_error($sformatf("a write meant to merge found row %0d not live", row));
        end
        expect_drop = 1;
        drops_seen++;
      end
      else begin
        if (op.drop) begin
          bench_error($sformatf("a write meant as a drop found row %0d live", row));
        end
        data = stored_data[row];
        tags = stored_tags[row];
        written = op.data;
        mask = op.mask;
        stage_tag = {1'b0, op.stage} + 3'd1;
        for (int f = 0; f < FIELDS; f++) begin
          tag = tags[3*f +: 3];
          if (mask[f] && stage_tag > tag) begin
            data[16*f +: 16] = written[16*f +: 16];
            tags[3*f +: 3] = stage_tag;
          end
        end
        stored_data[row] = data;
        stored_tags[row] = tags;
        stored_received[row]++;
        if (stored_received[row] == stored_expected[row]) begin
          live[row] = 0;
          state[row] = ROW_COMPLETE;
          expect_complete = 1;
          expect_row = op.row;
          expect_domain = stored_domain[row];
          completions_seen++;
        end
      end
    end
  endfunction

  // Bench model at the edge just passed, using the inputs that edge sampled
  function automatic void model_edge();
    operation to_m2;
    expect_credit = 0;
    expect_complete = 0;
    expect_drop = 0;
    return_valid = 0;

    if (rst_n !== 1'b1) begin
      model_reset();
      return;
    end

    // Read return
    return_valid = pipe_valid[1];
    return_row = pipe_row[1];
    return_data = pipe_data[1];
    return_handle = pipe_handle[1];
    pipe_valid[1] = pipe_valid[0];
    pipe_row[1] = pipe_row[0];
    pipe_data[1] = pipe_data[0];
    pipe_handle[1] = pipe_handle[0];
    pipe_valid[0] = rd_valid;
    if (rd_valid) begin
      if (!stored_known[rd_row]) begin
        bench_error($sformatf("read of row %0d, which the bench never stored", rd_row));
      end
      pipe_row[0] = rd_row;
      pipe_data[0] = stored_data[rd_row];
      pipe_handle[0] = stored_handle[rd_row];
    end

    // An initialization in its input register takes M1 ahead of the queue head
    to_m2 = m1_operation;
    if (init_register.kind == OP_INIT) begin
      m1_operation = init_register;
      held_heads += queue_count > 0;
    end
    else if (queue_count > 0) begin
      m1_operation = queue_entry[0];
      for (int i = 1; i < queue_count; i++) begin
        queue_entry[i-1] = queue_entry[i];
      end
      queue_count--;
      expect_credit = 1;
    end
    else begin
      m1_operation = '0;
    end

    // Captures at this edge
    init_register = driven_init;
    if (driven_write.kind == OP_WRITE) begin
      if (queue_count == QUEUE_DEPTH) begin
        bench_error("a write was sent to a full queue");
      end
      else begin
        queue_entry[queue_count] = driven_write;
        queue_count++;
      end
    end

    if (to_m2.kind != OP_NONE && m1_operation.kind != OP_NONE && to_m2.row == m1_operation.row) begin
      forwards++;
    end
    queue_peak = queue_count > queue_peak ? queue_count : queue_peak;
    merge(to_m2);

    if (return_valid) begin
      outstanding_reads[return_row]--;
      if (state[return_row] == ROW_READING && outstanding_reads[return_row] == 0) begin
        state[return_row] = ROW_DONE;
      end
      reads_checked++;
    end
  endfunction

  function automatic string describe_row(logic [ROW_BITS-1:0] data);
    for (int f = 0; f < FIELDS; f++) begin
      if (data[22*f +: 22] != '0) begin
        return $sformatf("field %0d codeword %h, handle %h", f, data[22*f +: 22], data[383:352]);
      end
    end
    return $sformatf("handle %h", data[383:352]);
  endfunction

  function automatic void check_return();
    logic [15:0] field;
    if (!return_valid) begin
      if (rd_data !== '0) begin
        fail($sformatf("rd_data is nonzero with no read returning (%s; rd_valid %b, rd_row %0d, rst_n %b)",
                       describe_row(rd_data), rd_valid, rd_row, rst_n));
      end
      return;
    end
    for (int f = 0; f < FIELDS; f++) begin
      field = return_data[16*f +: 16];
      if (decoded_corrected[f] !== 1'b0 || decoded_uncorrectable[f] !== 1'b0) begin
        fail($sformatf("read of row %0d, field %0d codeword %h decodes with corrected %b uncorrectable %b",
                       return_row, f, rd_data[22*f +: 22], decoded_corrected[f], decoded_uncorrectable[f]));
        return;
      end
      if (decoded_data[f] !== field) begin
        fail($sformatf("read of row %0d, field %0d data %h, %h expected", return_row, f, decoded_data[f], field));
        return;
      end
      if (rd_data[22*f +: 22] !== encode(field)) begin
        fail($sformatf("read of row %0d, field %0d codeword %h, %h expected", return_row, f, rd_data[22*f +: 22],
                       encode(field)));
        return;
      end
    end
    if (rd_data[383:352] !== return_handle) begin
      fail($sformatf("read of row %0d, handle %h, %h expected", return_row, rd_data[383:352], return_handle));
    end
  endfunction

  function automatic void check_outputs();
    if (wr_credit !== expect_credit) begin
      fail($sformatf("wr_credit is %b, %b expected", wr_credit, expect_credit));
    end
    if (evt_complete !== expect_complete) begin
      fail($sformatf("evt_complete is %b, %b expected (evt_row %0d, bench row %0d)", evt_complete, expect_complete,
                     evt_row, expect_row));
    end
    else if (expect_complete && (evt_row !== expect_row || evt_domain !== expect_domain)) begin
      fail($sformatf("completion names row %0d domain %0d, row %0d domain %0d expected", evt_row, evt_domain,
                     expect_row, expect_domain));
    end
    if (evt_drop !== expect_drop) begin
      fail($sformatf("evt_drop is %b, %b expected", evt_drop, expect_drop));
    end

    // The interface leaves a drop's tag flags open, so they are judged only on other cycles
    if (!expect_drop && {evt_tag_corrected, evt_tag_uncorrectable, evt_tag_parity} !== 3'b000) begin
      fail($sformatf("tag flags corrected %b uncorrectable %b parity %b with no injection", evt_tag_corrected,
                     evt_tag_uncorrectable, evt_tag_parity));
    end

    check_return();
  endfunction

  // Stimulus
  int candidates [ROWS];
  int candidate_count = 0;
  int stale_rows [ROWS];
  int stale_count = 0;

  function automatic void add_candidate(int row);
    candidates[candidate_count] = row;
    candidate_count++;
  endfunction

  function automatic int pick_candidate();
    return candidates[$urandom_range(candidate_count - 1)];
  endfunction

  function automatic logic [255:0] random_vector();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [15:0] random_mask();
    case ($urandom_range(5))
      0: return 16'hFFFF;
      1: return 16'h0000;
      2: return 16'(1 << $urandom_range(15));
      3: return 16'($urandom) & 16'($urandom);
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic void send_write(int row, bit drop);
    operation op = '0;
    op.kind = OP_WRITE;
    op.row = 7'(row);
    op.data = random_vector();
    op.mask = random_mask();
    op.stage = 2'($urandom_range(3));
    op.drop = drop;
    wr_valid = 1;
    wr_row = op.row;
    wr_data = op.data;
    wr_mask = op.mask;
    wr_stage = op.stage;
    driven_write = op;
    credits--;
    outstanding_writes[row]++;
    writes_sent++;
    last_write_row = row;
    if (!drop) begin
      writes_left[row]--;
      if (writes_left[row] == 0) begin
        state[row] = leave_open[row] ? ROW_HALF : ROW_WRITTEN;
        if (!leave_open[row] && $urandom_range(3) == 0) begin
          trailing_drop_row = row;
        end
      end
    end
  endfunction

  function automatic void send_read(int row);
    rd_valid = 1;
    rd_row = 7'(row);
    outstanding_reads[row]++;
    read_last_edge = 1;
  endfunction

  function automatic int open_rows();
    int count = 0;
    for (int row = 0; row < ROWS; row++) begin
      if (state[row] == ROW_OPEN || state[row] == ROW_WRITTEN) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void drive_init();
    int row;
    int expected;
    operation op = '0;
    if (init_budget == 0 || open_rows() >= OPEN_LIMIT || $urandom_range(99) >= 30) begin
      return;
    end
    candidate_count = 0;
    for (int r = 0; r < ROWS; r++) begin
      if ((state[r] == ROW_UNUSED || state[r] == ROW_DONE) && outstanding_writes[r] == 0 && outstanding_reads[r] == 0
          && !(hold_rd_row && r == held_row)) begin
        add_candidate(r);
      end
    end
    if (candidate_count == 0) begin
      return;
    end
    row = pick_candidate();

    leave_open[row] = leave_open_budget > 0 && ($urandom_range(3) == 0 || init_budget <= leave_open_budget);
    expected = leave_open[row] ? $urandom_range(2, 3) : $urandom_range(1, 3);
    if (leave_open[row]) begin
      leave_open_budget--;
    end
    writes_left[row] = leave_open[row] ? expected - 1 : expected;
    open_edge[row] = edge_count + $urandom_range(4, 6);
    state[row] = ROW_OPEN;

    op.kind = OP_INIT;
    op.row = 7'(row);
    op.domain = 6'($urandom);
    op.expected = 2'(expected);
    op.handle = $urandom;
    init_valid = 1;
    init_row = op.row;
    init_domain = op.domain;
    init_expected = op.expected;
    init_handle = op.handle;
    driven_init = op;
    init_budget--;
    inits_sent++;
  endfunction

  function automatic void drive_write();
    int row;
    if (credits == 0) begin
      return;
    end
    if (forced_drops.size() > 0) begin
      send_write(forced_drops.pop_front(), 1);
      return;
    end

    // One write too many, right behind the completing one
    if (trailing_drop_row >= 0) begin
      row = trailing_drop_row;
      trailing_drop_row = -1;
      send_write(row, 1);
      trailing_drops++;
      return;
    end
    if (!traffic_on || $urandom_range(99) >= 75) begin
      return;
    end

    // Drops to rows that are not live
    if (init_budget > 0 && $urandom_range(99) < 8) begin
      candidate_count = 0;
      for (int r = 0; r < ROWS; r++) begin
        if ((state[r] == ROW_UNUSED || state[r] == ROW_COMPLETE || state[r] == ROW_DONE)
            && outstanding_reads[r] == 0) begin
          add_candidate(r);
        end
      end
      if (candidate_count > 0) begin
        send_write(pick_candidate(), 1);
      end
      return;
    end

    candidate_count = 0;
    for (int r = 0; r < ROWS; r++) begin
      if (state[r] == ROW_OPEN && writes_left[r] > 0 && edge_count >= open_edge[r]) begin
        add_candidate(r);
      end
    end
    if (candidate_count == 0) begin
      return;
    end
    if (last_write_row >= 0 && state[last_write_row] == ROW_OPEN && writes_left[last_write_row] > 0
        && edge_count >= open_edge[last_write_row] && $urandom_range(1) == 0) begin
      send_write(last_write_row, 0);
    end
    else begin
      send_write(pick_candidate(), 0);
    end
  endfunction

  function automatic void drive_read();
    int row;
    bit was_reading = read_last_edge;
    read_last_edge = 0;
    if (forced_reads.size() > 0) begin
      if (outstanding_writes[forced_reads[0]] == 0) begin
        send_read(forced_reads.pop_front());
      end
      return;
    end
    if (!traffic_on || $urandom_range(99) >= (was_reading ? 85 : 40)) begin
      return;
    end
    candidate_count = 0;
    for (int r = 0; r < ROWS; r++) begin
      if (state[r] == ROW_COMPLETE && outstanding_writes[r] == 0) begin
        add_candidate(r);
      end
    end
    if (candidate_count == 0) begin
      return;
    end
    row = pick_candidate();
    state[row] = ROW_READING;
    send_read(row);
  endfunction

  // Inputs for the next edge, idle ones carrying noise
  function automatic void drive_inputs();
    if (wr_credit === 1'b1 && rst_n === 1'b1 && edge_count >= judge_from) begin
      credits++;
    end

    wr_valid = 0;
    wr_row = 7'($urandom);
    wr_data = random_vector();
    wr_mask = 16'($urandom);
    wr_stage = 2'($urandom);
    init_valid = 0;
    init_row = 7'($urandom);
    init_domain = 6'($urandom);
    init_expected = 2'($urandom);
    init_handle = $urandom;
    rd_valid = 0;
    rd_row = hold_rd_row ? 7'(held_row) : 7'($urandom);
    driven_write = '0;
    driven_init = '0;

    if (rst_n === 1'b1) begin
      drive_init();
      drive_write();
      drive_read();
    end
  endfunction

  // One edge of the run, judged at the falling edge after it
  task automatic tick(int count = 1);
    repeat (count) begin
      @(negedge core_clk);
      model_edge();
      if (edge_count >= judge_from) begin
        check_outputs();
      end
      drive_inputs();
    end
  endtask

  function automatic bit quiet();
    if (init_budget != 0 || queue_count != 0 || init_register.kind != OP_NONE || m1_operation.kind != OP_NONE
        || pipe_valid != '0 || forced_reads.size() != 0 || forced_drops.size() != 0 || driven_write.kind != OP_NONE
        || driven_init.kind != OP_NONE || rd_valid || trailing_drop_row >= 0) begin
      return 0;
    end
    for (int row = 0; row < ROWS; row++) begin
      if (outstanding_writes[row] != 0 || outstanding_reads[row] != 0 || state[row] == ROW_OPEN
          || state[row] == ROW_WRITTEN || state[row] == ROW_COMPLETE || state[row] == ROW_READING) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_quiet(string what, int limit = 1500);
    int start = edge_count;
    while (!quiet()) begin
      tick(1);
      if (edge_count - start > limit) begin
        fail($sformatf("%s still busy after %0d edges", what, limit));
      end
    end
  endtask

  task automatic run_phase(int inits, int half_rows);
    init_budget = inits;
    leave_open_budget = half_rows;
    traffic_on = 1;
    wait_quiet("traffic");
    traffic_on = 0;
    tick(3);
  endtask

  // Reset with rd_row held on a stored row and no read requested
  task automatic run_reset(int low_edges);
    candidate_count = 0;
    stale_count = 0;
    for (int row = 0; row < ROWS; row++) begin
      if (state[row] == ROW_DONE && (stored_data[row] != '0 || stored_handle[row] != '0)) begin
        add_candidate(row);
      end
      if (state[row] == ROW_HALF) begin
        stale_rows[stale_count] = row;
        stale_count++;
      end
    end
    if (candidate_count == 0) begin
      fail("no stored row with a nonzero word to hold rd_row on");
      return;
    end
    if (credits != QUEUE_DEPTH) begin
      fail($sformatf("%0d of %0d credits returned before the reset", credits, QUEUE_DEPTH));
    end
    held_row = pick_candidate();
    hold_rd_row = 1;
    tick(4);

    rst_n = 0;
    tick(low_edges);
    rst_n = 1;
    tick(8);
    resets_done++;

    // The SRAM contents outlast the reset, so the held row reads back as stored
    forced_reads.push_back(held_row);
    wait_quiet("read after reset");
    reset_returns_checked++;
    hold_rd_row = 0;

    // Writes to rows that were live before the reset
    for (int i = 0; i < stale_count; i++) begin
      forced_drops.push_back(stale_rows[i]);
    end
    forced_drops.push_back(held_row);
    wait_quiet("drops after reset");
    tick(3);
  endtask

  // Run
  string test_name = "";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (test_name != "read_return") begin
      fail($sformatf("unknown test '%s'", test_name));
    end
    else begin
      tick(6);
      rst_n = 1;
      tick(5);

      run_phase(30, 3);
      run_reset(6);
      run_phase(30, 3);
      run_reset(10);
      run_phase(30, 2);

      if (credits != QUEUE_DEPTH) begin
        fail($sformatf("%0d of %0d credits returned at the end", credits, QUEUE_DEPTH));
      end
      if (resets_done < 2 || reset_returns_checked < 2 || completions_seen < 60 || drops_seen < 8 || reads_checked < 60
          || forwards < 10 || held_heads < 5 || trailing_drops < 5) begin
        fail($sformatf({"run too thin: %0d resets, %0d completions, %0d drops (%0d right behind a completion), ",
                        "%0d reads, %0d forwards, %0d held queue heads"}, resets_done, completions_seen, drops_seen,
                       trailing_drops, reads_checked, forwards, held_heads));
      end
      if (!failed) begin
        $display("BENCH INFO read_return: %0d edges, %0d initializations, %0d writes, %0d drops, %0d completions",
                 edge_count, inits_sent, writes_sent, drops_seen, completions_seen);
        $display("BENCH INFO read_return: %0d reads, %0d resets, %0d same-row merges in consecutive cycles",
                 reads_checked, resets_done, forwards);
        $display("BENCH INFO read_return: %0d drops behind a completion, %0d held queue heads, queue peak %0d of %0d",
                 trailing_drops, held_heads, queue_peak, QUEUE_DEPTH);
        $display("BENCH PASS");
        $finish;
      end
    end
  end

endmodule
