// Self-checking top-level testbench of the Manganite-ROB block
`timescale 1ns/1ps

module rob_tb;

  import rob_pkg::*;
  import rob_model_pkg::*;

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
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  logic eng_valid [PORTS];
  logic [255:0] eng_data [PORTS];
  logic [15:0] eng_mask [PORTS];
  logic [8:0] eng_slot [PORTS];
  logic [1:0] eng_stage [PORTS];
  logic eng_ready [PORTS];

  logic disp_valid = 0;
  logic [8:0] disp_slot = '0;
  logic [5:0] disp_domain = '0;
  logic [1:0] disp_expected = '0;
  logic [31:0] disp_handle = '0;
  logic disp_ready;

  logic tok_valid;
  logic [8:0] tok_slot;
  logic tok_ready = 0;

  logic egr_valid;
  logic [255:0] egr_data;
  logic [31:0] egr_handle;
  logic [1:0] egr_err;
  logic egr_resp;
  logic egr_ready = 0;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      eng_valid[p] = 0;
      eng_data[p] = '0;
      eng_mask[p] = '0;
      eng_slot[p] = '0;
      eng_stage[p] = '0;
    end
  end

  rob dut (
    .core_clk (core_clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .eng0_valid (eng_valid[0]),
    .eng0_data (eng_data[0]),
    .eng0_mask (eng_mask[0]),
    .eng0_slot (eng_slot[0]),
    .eng0_stage (eng_stage[0]),
    .eng0_ready (eng_ready[0]),
    .eng1_valid (eng_valid[1]),
    .eng1_data (eng_data[1]),
    .eng1_mask (eng_mask[1]),
    .eng1_slot (eng_slot[1]),
    .eng1_stage (eng_stage[1]),
    .eng1_ready (eng_ready[1]),
    .eng2_valid (eng_valid[2]),
    .eng2_data (eng_data[2]),
    .eng2_mask (eng_mask[2]),
    .eng2_slot (eng_slot[2]),
    .eng2_stage (eng_stage[2]),
    .eng2_ready (eng_ready[2]),
    .eng3_valid (eng_valid[3]),
    .eng3_data (eng_data[3]),
    .eng3_mask (eng_mask[3]),
    .eng3_slot (eng_slot[3]),
    .eng3_stage (eng_stage[3]),
    .eng3_ready (eng_ready[3]),
    .disp_valid (disp_valid),
    .disp_slot (disp_slot),
    .disp_domain (disp_domain),
    .disp_expected (disp_expected),
    .disp_handle (disp_handle),
    .disp_ready (disp_ready),
    .tok_valid (tok_valid),
    .tok_slot (tok_slot),
    .tok_ready (tok_ready),
    .egr_valid (egr_valid),
    .egr_data (egr_data),
    .egr_handle (egr_handle),
    .egr_err (egr_err),
    .egr_resp (egr_resp),
    .egr_ready (egr_ready)
  );

  // Bench state
  rob_model model = new;
  int cycle;
  string test_name = "random";
  int seed = 1;
  bit trace;
  int max_cycles = 60000;

  // Payload noise on idle inputs. A separate generator keeps the seeded stimulus unchanged.
  bit idle_noise;
  bit [63:0] noise_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic bit [31:0] noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 7;
    noise_state ^= noise_state << 17;
    return noise_state[31:0];
  endfunction

  rob_write port_queue [PORTS][$];
  rob_write port_current [PORTS];
  int port_wait [PORTS];
  rob_record disp_queue [$];
  rob_record disp_current;
  int disp_wait;
  int pool [$];

  int tok_ready_percent = 100;
  bit tok_alternate = 0;
  int pool_target = 8;
  int egr_ready_percent = 100;

  // Reset tracking. A reset has acted once the ports show it, or 7 edges after the fall of rst_n
  // while it is still low. Transfers before that are cancelled and not given to the model.
  bit in_reset = 1;
  bit reset_acted = 0;
  bit reset_hold = 0;
  bit reset_marked = 0;
  int reset_fall_edge = 0;
  int reset_acted_edge = 0;
  int reset_rise_edge = -100;
  bit tok_rose, disp_rose;
  bit [PORTS-1:0] eng_rose;

  // Accesses presented from the first cycle after a short reset
  rob_write after_reset_writes [$];
  rob_record after_reset_records [$];

  // Handshake history
  bit tok_valid_seen;
  bit tok_taken_seen;
  logic [8:0] tok_slot_seen;
  bit egr_valid_seen;
  bit egr_taken_seen;
  logic [255:0] egr_data_seen;
  logic [31:0] egr_handle_seen;
  logic [1:0] egr_err_seen;
  logic egr_resp_seen;
  int last_progress_edge;
  int tok_idle_cycles;
  int tokens_since_reset;
  int token_after_reset [SLOTS];
  int token_edge_after_reset [SLOTS];
  int header_stall_cycles;
  int port_blocked [PORTS];
  int port_accept_edges [PORTS][$];
  int header_edges [$];
  int answer_edges [$];
  bit [31:0] header_handles [$];
  bit record_edges;

  // Output checks during reset
  function automatic void check_reset_outputs(string when);
    for (int p = 0; p < PORTS; p++) begin
      if (eng_ready[p] !== 1'b0) begin
        model.fail($sformatf("eng%0d_ready is %b %s", p, eng_ready[p], when));
      end
    end
    if (disp_ready !== 1'b0) begin
      model.fail($sformatf("disp_ready is %b %s", disp_ready, when));
    end
    if (tok_valid !== 1'b0) begin
      model.fail($sformatf("tok_valid is %b %s", tok_valid, when));
    end
    if (egr_valid !== 1'b0) begin
      model.fail($sformatf("egr_valid is %b %s", egr_valid, when));
    end
  endfunction

  // Per-edge monitors and drivers
  always @(posedge core_clk) begin
    cycle++;
    model.cycle = cycle;

    if (cycle > max_cycles) begin
      model.fail($sformatf("watchdog: test %s ran past %0d cycles", test_name, max_cycles));
      $finish;
    end

    if (!rst_n && !in_reset) begin
      in_reset = 1;
      reset_acted = 0;
      reset_fall_edge = cycle;
      reset_marked = reset_hold && tok_valid === 1'b1 && tok_ready === 1'b0;
      model.reset();
    end

    if (in_reset) begin
      if (rst_n && reset_rise_edge < reset_fall_edge) begin
        reset_rise_edge = cycle;
      end

      // A short pulse is marked by a token held on the fall, which only the reset can withdraw
      if (!reset_acted) begin
        if ((reset_marked && tok_valid !== 1'b1) || (!rst_n && cycle >= reset_fall_edge + 7)) begin
          reset_acted = 1;
          reset_acted_edge = cycle;
          reset_has_acted();
        end
        else if (cycle >= reset_fall_edge + 7) begin
          model.fail(reset_marked ? "reset did not act within 6 cycles of the fall of rst_n"
                                  : "bench error: short reset pulse without a held token");
          reset_acted = 1;
          reset_acted_edge = cycle;
          reset_has_acted();
        end
      end

      if (reset_acted && (!rst_n || cycle <= reset_acted_edge || cycle <= reset_rise_edge + 2)) begin
        check_reset_outputs(rst_n ? "before reset can have ended" : "during reset");
      end
      else if (reset_acted) begin
        in_reset = 0;
        tok_rose = 0;
        tokens_since_reset = 0;
        disp_rose = 0;
        eng_rose = '0;
      end
      tok_valid_seen = 0;
      tok_taken_seen = 0;
      egr_valid_seen = 0;
      egr_taken_seen = 0;
      header_stall_cycles = 0;
      last_progress_edge = cycle;
    end

    if (!in_reset) begin
      tok_rose |= tok_valid;
      disp_rose |= disp_ready;
      for (int p = 0; p < PORTS; p++) begin
        eng_rose[p] |= eng_ready[p];
      end
      if (cycle == reset_rise_edge + 12 && !(tok_rose && disp_rose && &eng_rose)) begin
        model.fail($sformatf("readies not up 12 cycles after reset: tok_valid %b disp_ready %b eng_ready %b",
                             tok_rose, disp_rose, eng_rose));
      end
      monitor_edge();
    end

    drive_edge();
  end

  task automatic monitor_edge();
    bit tok_taken = 0;
    bit egr_taken = 0;

    // Slot tokens, one per cycle after a reset
    if (tok_taken_seen && !tok_valid && tokens_since_reset < 16) begin
      model.fail($sformatf("no token in the cycle after token %0d was taken, %0d tokens after reset", tok_slot_seen,
                           tokens_since_reset));
    end
    if (tok_valid && (!tok_valid_seen || tok_taken_seen)) begin
      model.token_loaded(tok_slot, cycle - 1);
    end
    if (tok_valid_seen && !tok_taken_seen) begin
      if (!tok_valid) begin
        model.fail($sformatf("tok_valid dropped without a transfer of token %0d", tok_slot_seen));
      end
      else if (tok_slot != tok_slot_seen) begin
        model.fail($sformatf("tok_slot changed from %0d to %0d without a transfer", tok_slot_seen, tok_slot));
      end
    end
    if (tok_valid && tok_ready) begin
      tok_taken = 1;

      // Until a packet completes, no slot can have been freed since the reset
      if (model.completions == 0 && !model.list_broken && tokens_since_reset < SLOTS) begin
        if (tok_slot != tokens_since_reset) begin
          model.fail($sformatf("token %0d after reset is slot %0d", tokens_since_reset, tok_slot));
        end
        token_after_reset[tokens_since_reset] = tok_slot;
        token_edge_after_reset[tokens_since_reset] = cycle;
      end
      tokens_since_reset++;
      model.token_taken(tok_slot);
      pool.push_back(tok_slot);
      if (trace) begin
        $display("TRACE %0d token %0d", cycle, tok_slot);
      end
      last_progress_edge = cycle;
    end
    tok_valid_seen = tok_valid;
    tok_taken_seen = tok_taken;
    tok_slot_seen = tok_slot;

    // A surely free slot must be offered within a few cycles
    if (!tok_valid && cycle > reset_rise_edge + 12 && model.any_surely_free(cycle - 1)) begin
      tok_idle_cycles++;
      if (tok_idle_cycles > 4) begin
        model.fail("tok_valid stayed low for 5 cycles with a free slot");
        tok_idle_cycles = 0;
      end
    end
    else begin
      tok_idle_cycles = 0;
    end

    // Dispatch waits only behind two configuration packets
    if (!disp_ready && cycle > reset_rise_edge + 12 && model.answers.size() < 2) begin
      model.fail($sformatf("disp_ready low with %0d configuration packets unanswered", model.answers.size()));
    end

    // Dispatch
    if (disp_current != null && disp_valid && disp_ready) begin
      if (trace) begin
        $display("TRACE %0d record slot %0d domain %0d expected %0d handle %08h", cycle, disp_current.slot,
                 disp_current.domain, disp_current.expected, disp_current.handle);
      end
      model.record_accepted(disp_current);
      disp_current = null;
      last_progress_edge = cycle;
    end

    // Engine writes. With round robin between ports no presented write waits long.
    for (int p = 0; p < PORTS; p++) begin
      if (eng_valid[p] && !eng_ready[p]) begin
        port_blocked[p]++;
        if (port_blocked[p] == 40) begin
          model.fail($sformatf("eng%0d_ready low for 40 cycles under a presented write", p));
        end
      end
      else begin
        port_blocked[p] = 0;
      end
      if (port_current[p] != null && eng_valid[p] && eng_ready[p]) begin
        if (trace) begin
          $display("TRACE %0d write port %0d slot %0d stage %0d mask %04h", cycle, p, port_current[p].slot,
                   port_current[p].stage, port_current[p].mask);
        end
        model.write_accepted(port_current[p]);
        port_current[p] = null;
        if (record_edges) begin
          port_accept_edges[p].push_back(cycle);
        end
        last_progress_edge = cycle;
      end
    end

    // Egress
    if (egr_valid && (!egr_valid_seen || egr_taken_seen)) begin
      model.beat_visible(egr_handle, egr_resp, cycle - 1);
    end
    if (egr_valid_seen && !egr_taken_seen) begin
      if (!egr_valid) begin
        model.fail("egr_valid dropped without a transfer");
      end
      else if (egr_data != egr_data_seen || egr_handle != egr_handle_seen || egr_err != egr_err_seen ||
               egr_resp != egr_resp_seen) begin
        model.fail($sformatf("egress beat changed without a transfer (handle %08h to %08h)", egr_handle_seen, egr_handle));
      end
    end
    if (egr_valid && egr_ready) begin
      egr_taken = 1;
      if (record_edges) begin
        if (egr_resp) begin
          answer_edges.push_back(cycle);
        end
        else begin
          header_edges.push_back(cycle);
        end
      end
      if (!egr_resp) begin
        header_handles.push_back(egr_handle);
      end
      if (trace) begin
        $display("TRACE %0d beat handle %08h err %02b resp %0b", cycle, egr_handle, egr_err, egr_resp);
      end
      model.beat(egr_data, egr_handle, egr_err, egr_resp);
      last_progress_edge = cycle;
    end
    egr_valid_seen = egr_valid;
    egr_taken_seen = egr_taken;
    egr_data_seen = egr_data;
    egr_handle_seen = egr_handle;
    egr_err_seen = egr_err;
    egr_resp_seen = egr_resp;

    // Headers must flow while a complete head waits, release is enabled and egress is ready
    if (egr_taken && !egr_resp) begin
      header_stall_cycles = 0;
    end
    else if (egr_ready && model.control && model.ready_domains(cycle - 30) > 0) begin
      header_stall_cycles++;
      if (header_stall_cycles == 100) begin
        model.fail($sformatf("no header for 100 ready cycles while %0d domains have a complete head",
                             model.ready_domains(cycle - 30)));
      end
    end

    // Hang watchdog
    if (cycle - last_progress_edge > 1500) begin
      if (pending_work()) begin
        model.fail($sformatf("watchdog: no transfer for 1500 cycles with work pending (%0d headers releasable, %0d answers)",
                             model.releasable_headers(), model.answers.size()));
        $finish;
      end
      last_progress_edge = cycle;
    end
  endtask

  function automatic bit ports_busy();
    if (disp_current != null || disp_queue.size() > 0) begin
      return 1;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (port_current[p] != null || port_queue[p].size() > 0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit pending_work();
    return ports_busy() || model.releasable_headers() > 0 || model.answers.size() > 0;
  endfunction

  function automatic bit write_presentable(rob_write w);
    return w.record == null || w.record.accepted_edge >= 0;
  endfunction

  task automatic drive_edge();
    if (tok_alternate) begin
      tok_ready <= !tok_ready && pool.size() < pool_target;
    end
    else begin
      tok_ready <= pool.size() < pool_target && $urandom_range(99) < tok_ready_percent;
    end
    egr_ready <= ($urandom_range(99) < egr_ready_percent);

    if (disp_current == null) begin
      if (disp_queue.size() > 0 && disp_wait < disp_queue[0].gap) begin
        disp_wait++;
      end
      else if (disp_queue.size() > 0) begin
        disp_current = disp_queue.pop_front();
        disp_wait = 0;
      end
    end
    if (disp_current != null) begin
      disp_valid <= 1;
      disp_slot <= disp_current.slot;
      disp_domain <= disp_current.domain;
      disp_expected <= disp_current.expected;
      disp_handle <= disp_current.handle;
    end
    else begin
      disp_valid <= 0;
      if (idle_noise) begin
        disp_slot <= 9'(noise());
        disp_domain <= 6'(noise());
        disp_expected <= 2'(noise());
        disp_handle <= noise();
      end
    end

    for (int p = 0; p < PORTS; p++) begin
      if (port_current[p] == null && port_queue[p].size() > 0 && write_presentable(port_queue[p][0])) begin
        if (port_wait[p] < port_queue[p][0].gap) begin
          port_wait[p]++;
        end
        else begin
          port_current[p] = port_queue[p].pop_front();
          port_wait[p] = 0;
        end
      end
      if (port_current[p] != null) begin
        eng_valid[p] <= 1;
        eng_data[p] <= port_current[p].data;
        eng_mask[p] <= port_current[p].mask;
        eng_slot[p] <= port_current[p].slot;
        eng_stage[p] <= port_current[p].stage;
      end
      else begin
        eng_valid[p] <= 0;
        if (idle_noise) begin
          bit [255:0] data;
          for (int i = 0; i < 8; i++) begin
            data[32*i +: 32] = noise();
          end
          eng_data[p] <= data;
          eng_mask[p] <= 16'(noise());
          eng_slot[p] <= 9'(noise());
          eng_stage[p] <= 2'(noise());
        end
      end
    end
  endtask

  // Test program tasks

  task automatic tick(int n = 1);
    repeat (n) @(negedge core_clk);
  endtask

  int handle_sequence;

  function automatic bit [31:0] new_handle();
    handle_sequence++;
    return handle_sequence * 32'h9E3779B1 + 32'h3C6EF372;
  endfunction

  function automatic bit [255:0] random_data();
    bit [255:0] data;
    for (int i = 0; i < 8; i++) begin
      data[32*i +: 32] = $urandom;
    end
    return data;
  endfunction

  function automatic bit [15:0] random_mask();
    case ($urandom_range(7))
      0: return 16'hFFFF;
      1: return 16'h0000;
      2: return 16'h0001 << $urandom_range(15);
      3: return 16'h00FF;
      default: return $urandom;
    endcase
  endfunction

  function automatic void flush_drivers();
    for (int p = 0; p < PORTS; p++) begin
      port_queue[p].delete();
      port_current[p] = null;
      port_wait[p] = 0;
    end
    disp_queue.delete();
    disp_current = null;
    disp_wait = 0;
    pool.delete();
  endfunction

  // Drop what the reset cancelled and present what was queued for the first cycle after it
  function automatic void reset_has_acted();
    flush_drivers();
    foreach (after_reset_writes[i]) begin
      port_queue[after_reset_writes[i].port].push_back(after_reset_writes[i]);
    end
    foreach (after_reset_records[i]) begin
      disp_queue.push_back(after_reset_records[i]);
    end
    after_reset_writes.delete();
    after_reset_records.delete();
  endfunction

  // Reset, with an access at every port in the first cycle after it ends. The engine writes go to
  // the slots in first_cycle_slots, else to slots 508 to 511, and are dropped either way.
  int first_cycle_slots [$];

  task automatic apply_reset(int low_cycles = 12);
    int saved_tok = tok_ready_percent;
    int saved_egr = egr_ready_percent;
    rst_n = 0;
    flush_drivers();
    tick(low_cycles > 8 ? 8 : low_cycles);
    for (int p = 0; p < PORTS; p++) begin
      rob_write w = new;
      w.port = p;
      w.slot = (p < first_cycle_slots.size()) ? first_cycle_slots[p] : 508 + p;
      w.stage = p;
      w.mask = 16'hFFFF;
      w.data = random_data();
      port_queue[p].push_back(w);
    end
    void'(config_packet(REG_CONTROL, OP_READ, 0));
    first_cycle_slots.delete();
    tok_ready_percent = 100;
    egr_ready_percent = 100;
    tick(low_cycles > 8 ? low_cycles - 8 : 1);
    rst_n = 1;
    wait_until_up();
    tok_ready_percent = saved_tok;
    egr_ready_percent = saved_egr;
    tick(1);
    wait_ports_idle(200);
    tick(8);
  endtask

  task automatic wait_until_up();
    int start = cycle;
    while (in_reset || !disp_rose) begin
      tick(1);
      if (cycle - start > 40) begin
        model.fail("block did not leave reset");
        break;
      end
    end
  endtask

  task automatic wait_ports_idle(int limit);
    int start = cycle;
    while (ports_busy()) begin
      tick(1);
      if (cycle - start > limit) begin
        model.fail($sformatf("ports still busy after %0d cycles", limit));
        break;
      end
    end
  endtask

  // Wait until every presented transfer is done and every releasable header has left. The limit
  // is for full egress readiness and stretches as readiness falls, because a random phase can
  // leave a few hundred headers behind an egress that is ready in 5% of cycles.
  task automatic drain(int limit = 3000);
    int start = cycle;
    int saved = egr_ready_percent;
    if (egr_ready_percent == 0) begin
      egr_ready_percent = 100;
    end
    limit = limit * 100 / egr_ready_percent;
    while (ports_busy() || model.releasable_headers() > 0 || model.answers.size() > 0) begin
      tick(1);
      if (cycle - start > limit) begin
        model.fail($sformatf("drain timeout: %0d headers and %0d answers still due, ports busy %b, egress ready %0d%%",
                             model.releasable_headers(), model.answers.size(), ports_busy(), egr_ready_percent));
        break;
      end
    end
    egr_ready_percent = saved;
    tick(2);
  endtask

  // Tokens
  task automatic take_tokens(int count);
    int start = cycle;
    int saved = tok_ready_percent;
    int saved_target = pool_target;
    tok_ready_percent = 100;
    if (pool_target < count) begin
      pool_target = count;
    end
    while (pool.size() < count) begin
      tick(1);
      if (cycle - start > count + 200) begin
        model.fail($sformatf("only %0d of %0d tokens arrived", pool.size(), count));
        break;
      end
    end
    tok_ready_percent = saved;
    pool_target = saved_target;
  endtask

  task automatic get_slot(output int slot);
    int start = cycle;
    while (pool.size() == 0) begin
      tick(1);
      if (cycle - start > 2000) begin
        model.fail("no token arrived");
        slot = 0;
        return;
      end
    end
    slot = pool.pop_front();
  endtask

  // Takes tokens until the wanted slot comes
  task automatic take_slot(int slot);
    int start = cycle;
    int saved_target = pool_target;
    int saved = tok_ready_percent;
    forever begin
      foreach (pool[i]) begin
        if (pool[i] == slot) begin
          pool.delete(i);
          pool_target = saved_target;
          tok_ready_percent = saved;
          return;
        end
      end
      pool_target = SLOTS;
      tok_ready_percent = 100;
      tick(1);
      if (cycle - start > 2000) begin
        model.fail($sformatf("token %0d never arrived", slot));
        pool_target = saved_target;
        tok_ready_percent = saved;
        return;
      end
    end
  endtask

  // Takes tokens until one of the bank comes
  task automatic get_slot_in_bank(int bank, output int slot);
    int start = cycle;
    int saved_target = pool_target;
    int saved = tok_ready_percent;
    slot = -1;
    while (slot < 0) begin
      foreach (pool[i]) begin
        if (pool[i] % PORTS == bank) begin
          slot = pool[i];
          pool.delete(i);
          break;
        end
      end
      if (slot >= 0) begin
        break;
      end
      pool_target = pool.size() + 1;
      tok_ready_percent = 100;
      tick(1);
      if (cycle - start > 2000) begin
        model.fail($sformatf("no token of bank %0d arrived", bank));
        slot = bank;
      end
    end
    pool_target = saved_target;
    tok_ready_percent = saved;
  endtask

  // Records and writes
  function automatic rob_record data_record(int slot, int domain, int expected, int gap = 0);
    rob_record r = new;
    r.slot = slot;
    r.domain = domain;
    r.expected = expected;
    r.handle = new_handle();
    r.gap = gap;
    disp_queue.push_back(r);
    return r;
  endfunction

  function automatic rob_record config_packet(int address, int operation, bit [31:0] data,
                                              check_t check = CHECK_MODEL, bit [31:0] value = 0, bit [1:0] err = 0);
    rob_record r = new;
    r.slot = address;
    r.domain = operation;
    r.expected = 0;
    r.handle = data;
    r.check = check;
    r.value = value;
    r.err = err;
    disp_queue.push_back(r);
    return r;
  endfunction

  function automatic rob_write engine_write(rob_record r, int port, int stage, bit [15:0] mask, int gap = 0);
    rob_write w = new;
    w.port = port;
    w.slot = r.slot;
    w.stage = stage;
    w.mask = mask;
    w.data = random_data();
    w.record = r;
    w.gap = gap;
    port_queue[port].push_back(w);
    return w;
  endfunction

  function automatic rob_write loose_write(int slot, int port, int stage = 0, bit [15:0] mask = 16'hFFFF, int gap = 0);
    rob_write w = new;
    w.port = port;
    w.slot = slot;
    w.stage = stage;
    w.mask = mask;
    w.data = random_data();
    w.gap = gap;
    port_queue[port].push_back(w);
    return w;
  endfunction

  // A packet with random writes over the ports in port_set
  task automatic random_packet(int domain, int expected, bit [3:0] port_set = 4'hF, int max_gap = 0);
    int slot;
    rob_record r;
    get_slot(slot);
    r = data_record(slot, domain, expected);
    for (int i = 0; i < expected; i++) begin
      int port;
      do begin
        port = $urandom_range(PORTS - 1);
      end while (!port_set[port]);
      void'(engine_write(r, port, $urandom_range(3), random_mask(), $urandom_range(max_gap)));
    end
  endtask

  // Wait for a write's acceptance
  task automatic wait_accepted(rob_write w, int limit = 500);
    int start = cycle;
    while (w.accepted_edge < 0) begin
      tick(1);
      if (cycle - start > limit) begin
        model.fail($sformatf("write to slot %0d never accepted", w.slot));
        return;
      end
    end
  endtask

  task automatic wait_record(rob_record r, int limit = 500);
    int start = cycle;
    while (r.accepted_edge < 0) begin
      tick(1);
      if (cycle - start > limit) begin
        model.fail($sformatf("record for slot %0d never accepted", r.slot));
        return;
      end
    end
  endtask

  // Wait for the header of a handle and return its handshake edge
  task automatic wait_header(bit [31:0] handle, output int header_edge, input int limit = 500);
    int start = cycle;
    int seen = header_handles.size();
    header_edge = -1;
    forever begin
      for (int i = seen; i < header_handles.size(); i++) begin
        if (header_handles[i] == handle) begin
          header_edge = cycle;
          return;
        end
      end
      seen = header_handles.size();
      tick(1);
      if (cycle - start > limit) begin
        model.fail($sformatf("header %08h never left", handle));
        return;
      end
    end
  endtask

  // Configuration access in a quiet block, checked exactly
  task automatic quiet_read(int address, check_t check = CHECK_MODEL, bit [31:0] value = 0);
    int saved = tok_ready_percent;
    bit exact = model.exact_reads;
    tok_ready_percent = 0;
    drain();
    tick(12);
    model.exact_reads = 1;
    void'(config_packet(address, OP_READ, 0, check, value));
    drain();
    model.exact_reads = exact;
    tok_ready_percent = saved;
  endtask

  // Configuration read answered while headers are held back
  task automatic read_now(int address, check_t check = CHECK_MODEL, bit [31:0] value = 0);
    int start = cycle;
    void'(config_packet(address, OP_READ, 0, check, value));
    while (ports_busy() || model.answers.size() > 0) begin
      tick(1);
      if (cycle - start > 500) begin
        model.fail($sformatf("no answer for register %03h", address));
        break;
      end
    end
  endtask

  task automatic quiet_write(int address, bit [31:0] data);
    drain();
    void'(config_packet(address, OP_WRITE, data));
    drain();
    tick(4);
  endtask

  task automatic read_all_counters();
    int saved = tok_ready_percent;
    bit exact = model.exact_reads;
    tok_ready_percent = 0;
    drain();
    tick(12);
    model.exact_reads = 1;
    for (int address = REG_CONTROL; address <= REG_FREE_SLOTS; address++) begin
      void'(config_packet(address, OP_READ, 0));
    end
    drain();
    model.exact_reads = exact;
    tok_ready_percent = saved;
  endtask

  task automatic expect_counter(int address, int value);
    if (model.counter[address] != value) begin
      model.fail($sformatf("bench model counts %0d at register %03h, the case expects %0d", model.counter[address], address, value));
    end
    quiet_read(address, CHECK_VALUE, value);
  endtask

  task automatic set_release(bit enable);
    void'(config_packet(REG_CONTROL, OP_WRITE, {31'b0, enable}));
  endtask

  task automatic finish_test();
    drain(4000);
    read_all_counters();
    if (model.releasable_headers() != 0 || model.answers.size() != 0) begin
      model.fail("work left at the end of the test");
    end
    tick(5);
    $display("BENCH INFO %s: %0d cycles, %0d writes, %0d headers, %0d answers, %0d tokens",
             test_name, cycle, model.writes_accepted, model.headers_sent, model.answers_sent, model.tokens_taken);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", model.errors);
    end
    $finish;
  endtask

  // Sustained traffic in the background
  bit traffic_on;
  int traffic_domains = 48;
  int traffic_first_domain = 0;
  int traffic_max_live = 160;
  int traffic_max_gap = 2;
  int traffic_percent = 100;

  task automatic traffic();
    forever begin
      tick(1);
      if (traffic_on && pool.size() > 0 && disp_queue.size() == 0 && model.live_packets() < traffic_max_live &&
          $urandom_range(99) < traffic_percent) begin
        random_packet(traffic_first_domain + $urandom_range(traffic_domains - 1), $urandom_range(1, 3), 4'hF,
                      traffic_max_gap);
      end
    end
  endtask

  // Headers per cycle over the first count header beats from edge start, answer beats left out
  function automatic real header_rate(int start, int count);
    int first = -1;
    int last = -1;
    int taken = 0;
    int answers_between = 0;
    foreach (header_edges[i]) begin
      if (header_edges[i] >= start && taken < count) begin
        if (first < 0) begin
          first = header_edges[i];
        end
        last = header_edges[i];
        taken++;
      end
    end
    foreach (answer_edges[i]) begin
      if (answer_edges[i] > first && answer_edges[i] < last) begin
        answers_between++;
      end
    end
    if (taken < 2) begin
      return 0.0;
    end
    return (taken - 1) * 1.0 / (last - first - answers_between);
  endfunction

  // workload: sustained traffic on every port and bank over many domains. Release is then held off
  // while traffic goes on, so that many domains have a complete head, and the rate is taken over
  // the burst that follows. R8 is exercised by the pops across all banks.
  task automatic test_workload();
    int start;
    int backlog;
    real rate;
    traffic_domains = 48;
    traffic_max_live = 200;
    fork
      traffic();
    join_none
    traffic_on = 1;
    tick(1500);

    set_release(0);
    tick(40);
    model.headers_blocked = 1;
    tick(260);
    traffic_max_live = 400;
    tick(20);

    backlog = model.releasable_headers();
    record_edges = 1;
    start = cycle;
    set_release(1);
    tick(backlog + 60);
    rate = header_rate(start, backlog / 2);
    $display("BENCH INFO workload backlog %0d headers over %0d domains", backlog, model.ready_domains(cycle));
    $display("FIGURE multi_domain_headers_per_cycle %0.3f", rate);
    if (rate < 1.0) begin
      model.fail($sformatf("multi-domain rate %0.3f headers per cycle, 1.0 required", rate));
    end
    record_edges = 0;

    traffic_max_live = 200;
    tick(800);
    egr_ready_percent = 70;
    tok_ready_percent = 80;
    tick(600);
    traffic_on = 0;
    egr_ready_percent = 100;
    tok_ready_percent = 100;
    drain();
  endtask

  // lone_domain: one domain piles up complete headers with release held off, then drains
  task automatic test_lone_domain();
    real rate;
    real worst = 2.0;
    int start;
    for (int round = 0; round < 3; round++) begin
      set_release(0);
      tick(30);
      model.headers_blocked = 1;
      for (int i = 0; i < 40; i++) begin
        random_packet(5 + round, round + 1, 4'hF, 1);
      end
      wait_ports_idle(1000);
      tick(30);
      record_edges = 1;
      header_edges.delete();
      answer_edges.delete();
      start = cycle;
      set_release(1);
      drain();
      rate = header_rate(start, 40);
      $display("BENCH INFO lone domain round %0d: %0.3f headers per cycle", round, rate);
      if (rate < worst) begin
        worst = rate;
      end
      record_edges = 0;
    end

    // A lone domain fed while it drains
    for (int i = 0; i < 60; i++) begin
      random_packet(40, $urandom_range(1, 3), 4'hF, 0);
    end
    drain();

    $display("FIGURE lone_domain_headers_per_cycle %0.3f", worst);
    if (worst < 0.5) begin
      model.fail($sformatf("lone-domain rate %0.3f headers per cycle, 0.5 required", worst));
    end
  endtask

  // latency: from the acceptance of the write that completes a domain's head to its egress transfer,
  // without contention. A packet's other writes go ahead on the completing write's own port, one per edge,
  // because two writes to one bank on one edge hold the completing write a cycle in the crossbar.
  task automatic test_latency();
    int worst = 0;
    int best = 1000;
    for (int i = 0; i < 16; i++) begin
      int slot;
      int header_edge;
      int latency;
      rob_record r;
      rob_write w;
      get_slot(slot);
      r = data_record(slot, i % 8, 1 + i % 3);
      for (int k = 0; k < i % 3; k++) begin
        void'(engine_write(r, i % PORTS, k, random_mask()));
      end
      w = engine_write(r, i % PORTS, 3, random_mask(), (i < 4) ? 0 : 20);
      wait_accepted(w);
      wait_header(r.handle, header_edge);
      latency = header_edge - w.accepted_edge;
      if (latency > worst) begin
        worst = latency;
      end
      if (latency < best) begin
        best = latency;
      end
      drain();
      tick(10);
    end
    $display("BENCH INFO head latency %0d to %0d cycles", best, worst);
    $display("FIGURE head_latency_cycles %0d", worst);
    if (worst > 20) begin
      model.fail($sformatf("head latency %0d cycles, at most 20 allowed", worst));
    end
  endtask

  // bank_rate: dispatch idle, each port streams writes to its own bank, which needs the full four-cycle
  // credit loop of R7
  task automatic test_bank_rate();
    rob_record records [$];
    real rate;
    real worst = 2.0;
    int window = 64;
    int start;
    take_tokens(128);
    for (int i = 0; i < 128; i++) begin
      int slot = pool.pop_front();
      records.push_back(data_record(slot, i % 32, 3));
    end
    wait_ports_idle(400);
    tok_ready_percent = 0;
    tick(20);

    foreach (records[i]) begin
      int port = records[i].slot % PORTS;
      for (int k = 0; k < 3; k++) begin
        void'(engine_write(records[i], port, $urandom_range(3), random_mask()));
      end
    end
    record_edges = 1;
    start = cycle + 8;
    wait_ports_idle(1000);
    record_edges = 0;
    for (int p = 0; p < PORTS; p++) begin
      int count = 0;
      foreach (port_accept_edges[p][i]) begin
        if (port_accept_edges[p][i] > start && port_accept_edges[p][i] <= start + window) begin
          count++;
        end
      end
      rate = count * 1.0 / window;
      $display("BENCH INFO bank %0d: %0.3f writes per cycle", p, rate);
      if (rate < worst) begin
        worst = rate;
      end
    end
    $display("FIGURE bank_writes_per_cycle %0.3f", worst);
    if (worst < 1.0) begin
      model.fail($sformatf("bank write rate %0.3f per cycle, 1.0 required", worst));
    end
    tok_ready_percent = 100;
    drain();
  endtask

  // merge: precedence, back-to-back writes and unwritten fields
  task automatic test_merge();
    int slot;
    rob_record r;

    // R3: a partial mask right after reset, then on a reused slot
    take_slot(0);
    r = data_record(0, 1, 1);
    void'(engine_write(r, 0, 2, 16'h00FF));
    drain();
    take_slot(0);
    r = data_record(0, 1, 2);
    void'(engine_write(r, 1, 0, 16'hFFFF));
    void'(engine_write(r, 2, 1, 16'h0000));
    drain();
    take_slot(0);
    r = data_record(0, 2, 1);
    void'(engine_write(r, 3, 3, 16'h0F0F));
    drain();

    // R12: writes on every port in the first cycle after their record
    for (int i = 0; i < 24; i++) begin
      get_slot(slot);
      r = data_record(slot, i % 5, 3);
      void'(engine_write(r, i % PORTS, $urandom_range(3), random_mask()));
      void'(engine_write(r, (i + 1) % PORTS, $urandom_range(3), random_mask()));
      void'(engine_write(r, (i + 2) % PORTS, $urandom_range(3), random_mask()));
    end
    drain();

    // Back-to-back writes to one slot from one port, equal and rising and falling stages
    for (int i = 0; i < 24; i++) begin
      int port = i % PORTS;
      get_slot(slot);
      r = data_record(slot, 8 + i % 3, 3);
      case (i % 4)
        0: begin
          void'(engine_write(r, port, 1, 16'hFFFF));
          void'(engine_write(r, port, 1, 16'hFFFF));
          void'(engine_write(r, port, 1, 16'hFFFF));
        end
        1: begin
          void'(engine_write(r, port, 0, 16'hFFFF));
          void'(engine_write(r, port, 1, 16'h5555));
          void'(engine_write(r, port, 2, 16'h3333));
        end
        2: begin
          void'(engine_write(r, port, 3, 16'h00F0));
          void'(engine_write(r, port, 2, 16'hFFFF));
          void'(engine_write(r, port, 0, 16'hFFFF));
        end
        default: begin
          void'(engine_write(r, port, $urandom_range(3), random_mask()));
          void'(engine_write(r, port, $urandom_range(3), random_mask()));
          void'(engine_write(r, port, $urandom_range(3), random_mask()));
        end
      endcase
    end
    drain();

    // R13: equal stages from different ports in one cycle, either may win
    for (int i = 0; i < 24; i++) begin
      int stage = $urandom_range(3);
      get_slot(slot);
      r = data_record(slot, 12, 3);
      void'(engine_write(r, 0, stage, 16'hFFFF));
      void'(engine_write(r, 1, stage, 16'hFFFF));
      void'(engine_write(r, 2 + i % 2, (i % 3 == 0) ? 3 : stage, 16'hF00F));
    end
    drain();

    // Higher stage wins whatever the arrival order, one write far after the other
    for (int i = 0; i < 8; i++) begin
      get_slot(slot);
      r = data_record(slot, 13, 2);
      void'(engine_write(r, i % PORTS, 3 - i % 2, 16'hFFFF));
      void'(engine_write(r, (i + 1) % PORTS, i % 2 + 1, 16'hFFFF, 25));
    end
    drain();

    // Random merges in four domains
    for (int i = 0; i < 80; i++) begin
      random_packet($urandom_range(20, 23), $urandom_range(1, 3), 4'hF, 3);
    end
    drain();

    late_write_sweep();
  endtask

  // A write that reaches the bank in the cycle after the write that completed its slot must be
  // dropped, counted and leave the header alone. In every bank: back-to-back on one port after a
  // completion of one or two writes, and from a second port in the same or the next cycle. Writes
  // that meet from two ports in one cycle carry equal data, because either may merge first.
  task automatic late_write_sweep();
    int slot;
    int drops = 0;
    rob_record r;
    rob_write w;
    rob_write twin;

    quiet_write(REG_DROPPED, 0);
    for (int bank = 0; bank < PORTS; bank++) begin
      int port = (bank + 1) % PORTS;
      int other = (bank + 2) % PORTS;

      // One port, expected 1 and 2
      get_slot_in_bank(bank, slot);
      r = data_record(slot, 16, 1);
      void'(engine_write(r, port, 1, 16'hFFFF));
      void'(engine_write(r, port, 3, 16'hFFFF));
      get_slot_in_bank(bank, slot);
      r = data_record(slot, 17, 2);
      void'(engine_write(r, bank, 0, 16'h0FF0));
      void'(engine_write(r, bank, 1, 16'hF00F));
      void'(engine_write(r, bank, 3, 16'hFFFF));
      drops += 2;
      drain();

      // Two ports in one cycle
      get_slot_in_bank(bank, slot);
      r = data_record(slot, 16, 1);
      w = engine_write(r, port, 2, 16'hFFFF);
      twin = engine_write(r, other, 2, 16'hFFFF);
      twin.data = w.data;
      get_slot_in_bank(bank, slot);
      r = data_record(slot, 17, 2);
      void'(engine_write(r, bank, 0, 16'hFFFF));
      wait_ports_idle(50);
      tick(10);
      w = engine_write(r, port, 2, 16'hFFFF);
      twin = engine_write(r, other, 2, 16'hFFFF);
      twin.data = w.data;
      drops += 2;
      drain();

      // Second port one cycle later
      get_slot_in_bank(bank, slot);
      r = data_record(slot, 18, 1);
      void'(engine_write(r, port, 1, 16'hFFFF));
      void'(engine_write(r, other, 3, 16'hFFFF, 1));
      get_slot_in_bank(bank, slot);
      r = data_record(slot, 19, 2);
      void'(engine_write(r, other, 0, 16'h00FF));
      wait_ports_idle(50);
      tick(10);
      void'(engine_write(r, port, 1, 16'hFF00));
      void'(engine_write(r, other, 3, 16'hFFFF, 1));
      drops += 2;
      drain();
    end
    expect_counter(REG_DROPPED, drops);
  endtask

  // Arm one error injection and wait until it has been handed on
  task automatic arm_injection(int target, int bank, int field, int bit_a, int bit_b, bit double_flip);
    bit [31:0] value;
    value = target | (bank << 2) | (field << 4) | (bit_a << 8) | (bit_b << 14) | (double_flip << 20);
    drain();
    void'(config_packet(REG_INJECT, OP_WRITE, value, CHECK_VALUE, value));
    drain();
    tick(4);
    if (target != 3) begin
      quiet_read(REG_INJECT, CHECK_VALUE, value & ~32'h3);
    end
    else begin
      quiet_read(REG_INJECT, CHECK_VALUE, value);
    end
  endtask

  function automatic bit [21:0] flip_mask(int bit_a, int bit_b, bit double_flip);
    bit [21:0] m = '0;
    m[bit_a] = 1;
    if (double_flip) begin
      m[bit_b] = 1;
    end
    return m;
  endfunction

  // A packet of one write into bank, with a data codeword injection armed there
  task automatic data_injection_case(int bank, int field, int bit_a, int bit_b, bit double_flip, bit [15:0] mask);
    int slot;
    rob_record r;
    rob_write w;
    arm_injection(1, bank, field, bit_a, bit_b, double_flip);
    get_slot_in_bank(bank, slot);
    r = data_record(slot, 30, 1);
    w = engine_write(r, bank, 1, mask);
    if (mask[field]) begin
      w.inject_field = field;
      w.inject_flips = flip_mask(bit_a, bit_b, double_flip);
    end
    drain();
  endtask

  // A tag word injection on the first of two writes, seen by the second
  task automatic tag_injection_case(int bank, int bit_a, int bit_b, bit double_flip, tag_effect_t effect, int domain);
    int slot;
    rob_record r;
    rob_write w;
    arm_injection(2, bank, 0, bit_a, bit_b, double_flip);
    get_slot_in_bank(bank, slot);
    r = data_record(slot, domain, 2);
    w = engine_write(r, bank, 0, 16'h00FF);
    wait_accepted(w);
    tick(20);
    w = engine_write(r, (bank + 1) % PORTS, 2, 16'hFFFF);
    w.tag_effect = effect;
    drain();
  endtask

  // Columns of the (15,10) code over tag bits 48 to 57, data bit 0 last
  localparam bit [49:0] CONTROL_COLUMNS = {
    5'b11100, 5'b11010, 5'b10110, 5'b01110, 5'b11001,
    5'b10101, 5'b01101, 5'b10011, 5'b01011, 5'b00111
  };

  function automatic bit [4:0] control_syndrome(bit [63:0] flips);
    bit [4:0] syndrome = flips[62:58];
    for (int i = 0; i < 10; i++) begin
      if (flips[48 + i]) begin
        syndrome ^= CONTROL_COLUMNS[5*i +: 5];
      end
    end
    return syndrome;
  endfunction

  // Three flips in the control codeword of a stored tag word, written into the bank's tag SRAM
  // model after the first of three writes. The injection port flips at most two bits, and no two
  // flips give the all-ones syndrome. That syndrome has odd weight but names no bit, so the next
  // two writes must both be counted uncorrectable, never corrected, and dropped.
  task automatic tag_upset_case(int bank, int bit_a, int bit_b, int bit_c, int domain);
    int slot;
    int applied = fakeregfile_upset_pkg::upsets_applied;
    bit [63:0] flips = '0;
    rob_record r;
    rob_write w;

    flips[bit_a] = 1;
    flips[bit_b] = 1;
    flips[bit_c] = 1;
    if (control_syndrome(flips) != 5'b11111 || $countones(flips[62:48]) != 3) begin
      model.fail($sformatf("bench error: tag bits %0d, %0d and %0d give syndrome %05b", bit_a, bit_b, bit_c,
                           control_syndrome(flips)));
    end

    get_slot_in_bank(bank, slot);
    r = data_record(slot, domain, 3);
    w = engine_write(r, bank, 0, 16'hFFFF);
    wait_accepted(w);
    tick(20);

    // Row of the slot in its bank
    fakeregfile_upset_pkg::upset_row = slot / PORTS;
    fakeregfile_upset_pkg::upset_flips = flips;
    fakeregfile_upset_pkg::upset_scope = $sformatf("u_bank%0d.*tag_sram", bank);
    fakeregfile_upset_pkg::upset_pending = 1;
    tick(3);
    if (fakeregfile_upset_pkg::upsets_applied != applied + 1) begin
      model.fail($sformatf("no tag SRAM model of bank %0d took the upset of row %0d", bank, slot / PORTS));
      fakeregfile_upset_pkg::upset_pending = 0;
    end

    w = engine_write(r, (bank + 1) % PORTS, 2, 16'hFFFF);
    w.tag_effect = TAG_UNCORRECTABLE;
    w = engine_write(r, (bank + 2) % PORTS, 3, 16'hFFFF, 4);
    w.tag_effect = TAG_UNCORRECTABLE;
    drain();
  endtask

  // Injections for the sweeps, target 1 (data codeword) or 2 (tag word)
  typedef struct {
    int target;
    int bank;
    int field;
    int bit_a;
    int bit_b;
    bit double_flip;
  } injection_t;

  function automatic injection_t injection(int target, int bank, int field, int bit_a, int bit_b = 0,
                                           bit double_flip = 0);
    injection_t c;
    c.target = target;
    c.bank = bank;
    c.field = field;
    c.bit_a = bit_a;
    c.bit_b = bit_b;
    c.double_flip = double_flip;
    return c;
  endfunction

  function automatic tag_effect_t tag_effect_of(injection_t c);
    if (c.double_flip) begin
      return TAG_UNCORRECTABLE;
    end
    return (c.bit_a >= 48 && c.bit_a <= 62) ? TAG_CORRECTED : TAG_PARITY;
  endfunction

  // Write INJECT and wait for the answer, by which time a bank injection has been handed on
  task automatic arm_now(bit [31:0] value);
    int start = cycle;
    void'(config_packet(REG_INJECT, OP_WRITE, value, CHECK_VALUE, value));
    while (disp_current != null || disp_queue.size() > 0 || model.answers.size() > 0) begin
      tick(1);
      if (cycle - start > 200) begin
        model.fail($sformatf("no answer to the INJECT write %08h", value));
        break;
      end
    end
    tick(1);
  endtask

  // At most one injection per bank, all armed before any write, so that a bank must keep its own
  // injection while the next one is handed to another bank. A data case is a one-write packet that
  // keeps every field. A tag case is the only slot of its domain, so that a wrong domain hangs it.
  // Its first write stores the flipped tag word, the second reads it back and a third, from the
  // same port, reads what the second wrote. A field whose stage tag was flipped is not written
  // again, which keeps its value defined.
  task automatic injection_batch(injection_t cases [$], int first_domain);
    rob_record records [$];
    rob_write writes [$];
    int slot;

    foreach (cases[i]) begin
      int domain = (first_domain + i) % DOMAINS;
      get_slot_in_bank(cases[i].bank, slot);
      records.push_back(data_record(slot, domain, (cases[i].target == 1) ? 1 : 2 + domain % 2));
    end
    wait_record(records[records.size() - 1]);
    foreach (cases[i]) begin
      arm_now(cases[i].target | (cases[i].bank << 2) | (cases[i].field << 4) | (cases[i].bit_a << 8) |
              (cases[i].bit_b << 14) | (cases[i].double_flip << 20));
    end

    foreach (cases[i]) begin
      rob_write w;
      if (cases[i].target == 1) begin
        w = engine_write(records[i], cases[i].bank, $urandom_range(3), 16'hFFFF);
        w.inject_field = cases[i].field;
        w.inject_flips = flip_mask(cases[i].bit_a, cases[i].bit_b, cases[i].double_flip);
      end
      else begin
        w = engine_write(records[i], cases[i].bank, 0, 16'h00FF);
      end
      writes.push_back(w);
    end
    foreach (writes[i]) begin
      wait_accepted(writes[i]);
    end
    tick(6);

    foreach (cases[i]) begin
      if (cases[i].target == 2) begin
        bit [15:0] untouched = (cases[i].bit_a < 48) ? 16'(1) << (cases[i].bit_a / 3) : 16'h0;
        int port = (cases[i].bank + 1) % PORTS;
        rob_write w = engine_write(records[i], port, 2, ~untouched);
        w.tag_effect = tag_effect_of(cases[i]);
        if (records[i].expected == 3) begin
          w = engine_write(records[i], port, 1, random_mask() & ~untouched, 4);
          if (cases[i].double_flip) begin
            w.tag_effect = TAG_UNCORRECTABLE;
          end
        end
      end
    end
    drain();
  endtask

  // Single flips of every bit of every field codeword, of every control bit of the tag word and of
  // some stage tag and parity bits, in every bank. Each batch holds one tag case, armed before or
  // after the data cases of the other banks.
  task automatic injection_sweep();
    injection_t data_cases [PORTS][$];
    injection_t tag_cases [PORTS][$];
    int data_single = 0;
    int data_double = 0;
    int tag_control = 0;
    int tag_parity = 0;
    int base_data_corrected = model.counter[REG_DATA_CORRECTED];
    int base_data_uncorrectable = model.counter[REG_DATA_UNCORRECTABLE];
    int base_tag_corrected = model.counter[REG_TAG_CORRECTED];
    int base_tag_parity = model.counter[REG_TAG_PARITY];
    int batch = 0;

    // Every bit of every field, spread over the banks, and every bit of one field in each bank
    for (int field = 0; field < FIELDS; field++) begin
      for (int bit_index = 0; bit_index < CODEWORD_BITS; bit_index++) begin
        int bank = (field + bit_index) % PORTS;
        data_cases[bank].push_back(injection(1, bank, field, bit_index));
      end
    end
    for (int bank = 0; bank < PORTS; bank++) begin
      for (int bit_index = 0; bit_index < CODEWORD_BITS; bit_index++) begin
        data_cases[bank].push_back(injection(1, bank, (5 * bank + 2) % FIELDS, bit_index));
      end
    end
    for (int field = 0; field < FIELDS; field++) begin
      int bit_a = (3 * field) % CODEWORD_BITS;
      int bit_b = (bit_a + 1 + (5 * field) % 20) % CODEWORD_BITS;
      data_cases[field % PORTS].push_back(injection(1, field % PORTS, field, bit_a, bit_b, 1));
    end

    // Control bits 48 to 62, the parity bit and stage tags of written and unwritten fields
    for (int bank = 0; bank < PORTS; bank++) begin
      for (int bit_index = 48; bit_index <= 62; bit_index++) begin
        tag_cases[bank].push_back(injection(2, bank, 0, bit_index));
      end
      tag_cases[bank].push_back(injection(2, bank, 0, 63));
      tag_cases[bank].push_back(injection(2, bank, 0, 3 * (8 + 2 * bank) + bank % 3));
      tag_cases[bank].push_back(injection(2, bank, 0, 3 * (2 * bank + 1) + 2));
    end

    while (data_cases[0].size() + data_cases[1].size() + data_cases[2].size() + data_cases[3].size() +
           tag_cases[0].size() + tag_cases[1].size() + tag_cases[2].size() + tag_cases[3].size() > 0) begin
      injection_t cases [$];
      int tag_bank = batch % PORTS;
      bit tag_first = (batch / PORTS) % 2 == 0;
      for (int n = 1; n < PORTS; n++) begin
        int bank = (tag_bank + n) % PORTS;
        if (data_cases[bank].size() > 0) begin
          cases.push_back(data_cases[bank].pop_front());
        end
      end
      if (tag_cases[tag_bank].size() > 0) begin
        if (tag_first) begin
          cases.push_front(tag_cases[tag_bank].pop_front());
        end
        else begin
          cases.push_back(tag_cases[tag_bank].pop_front());
        end
      end
      else if (data_cases[tag_bank].size() > 0) begin
        cases.push_back(data_cases[tag_bank].pop_front());
      end

      foreach (cases[i]) begin
        if (cases[i].target == 1 && cases[i].double_flip) begin
          data_double++;
        end
        else if (cases[i].target == 1) begin
          data_single++;
        end
        else if (tag_effect_of(cases[i]) == TAG_CORRECTED) begin
          tag_control++;
        end
        else begin
          tag_parity++;
        end
      end
      injection_batch(cases, 4 * batch);
      batch++;
    end

    expect_counter(REG_DATA_CORRECTED, base_data_corrected + data_single);
    expect_counter(REG_DATA_UNCORRECTABLE, base_data_uncorrectable + data_double);
    expect_counter(REG_TAG_CORRECTED, base_tag_corrected + tag_control);
    expect_counter(REG_TAG_PARITY, base_tag_parity + tag_parity);
  endtask

  // Two corrected links in every domain: one flip of bit d % 14 and one of a link data bit, so that
  // each domain's replay must move its own head
  task automatic link_sweep();
    rob_record lists [DOMAINS][$];
    int slot;
    int base_link_corrected = model.counter[REG_LINK_CORRECTED];

    for (int domain = 0; domain < DOMAINS; domain++) begin
      get_slot(slot);
      lists[domain].push_back(data_record(slot, domain, 1 + domain % 3));
    end
    wait_record(lists[DOMAINS - 1][0]);
    for (int pass = 0; pass < 2; pass++) begin
      for (int domain = 0; domain < DOMAINS; domain++) begin
        int bit_index = (pass == 0) ? domain % 14 : (5 * domain + 3) % 9;
        rob_record r;
        arm_now(3 | (bit_index << 8));
        get_slot(slot);
        r = data_record(slot, domain, 1 + (domain + pass) % 3);
        r.link_flips = 1;
        wait_record(r);
        tick(3);
        lists[domain].push_back(r);
      end
    end

    // Tails first, so that every pop finds its successor complete
    for (int domain = 0; domain < DOMAINS; domain++) begin
      for (int i = lists[domain].size() - 1; i >= 0; i--) begin
        for (int n = 0; n < lists[domain][i].expected; n++) begin
          void'(engine_write(lists[domain][i], (domain + i + n) % PORTS, $urandom_range(3), random_mask()));
        end
      end
    end
    drain();
    expect_counter(REG_LINK_CORRECTED, base_link_corrected + 2 * DOMAINS);
  endtask

  // inject: R4, every decoder and every error counter
  task automatic test_inject();
    int slot;
    rob_record r;
    rob_record first;
    rob_write w;

    // Data codewords, single and double flips in data and check bits
    data_injection_case(0, 3, 5, 0, 0, 16'hFFFF);
    data_injection_case(1, 15, 20, 0, 0, 16'h8001);
    data_injection_case(2, 0, 2, 9, 1, 16'hFFFF);
    data_injection_case(3, 7, 4, 18, 1, 16'h0080);
    data_injection_case(0, 9, 16, 21, 1, 16'h0200);
    data_injection_case(1, 4, 1, 0, 0, 16'h0001);
    expect_counter(REG_DATA_CORRECTED, 2);
    expect_counter(REG_DATA_UNCORRECTABLE, 3);

    // A flipped field that a higher stage writes again carries no error
    arm_injection(1, 2, 6, 3, 0, 0);
    get_slot_in_bank(2, slot);
    r = data_record(slot, 31, 2);
    w = engine_write(r, 2, 0, 16'hFFFF);
    w.inject_field = 6;
    w.inject_flips = flip_mask(3, 0, 0);
    void'(engine_write(r, 2, 3, 16'h0040, 4));
    drain();
    expect_counter(REG_DATA_CORRECTED, 2);

    // Tag words: counts, domain and stage tags
    tag_injection_case(0, 51, 0, 0, TAG_CORRECTED, 32);
    tag_injection_case(1, 48, 0, 0, TAG_CORRECTED, 32);
    tag_injection_case(2, 55, 0, 0, TAG_CORRECTED, 33);
    tag_injection_case(3, 60, 0, 0, TAG_CORRECTED, 33);
    expect_counter(REG_TAG_CORRECTED, 4);
    tag_injection_case(0, 63, 0, 0, TAG_PARITY, 34);
    tag_injection_case(1, 24, 0, 0, TAG_PARITY, 34);
    expect_counter(REG_TAG_PARITY, 2);
    expect_counter(REG_TAG_UNCORRECTABLE, 0);
    read_all_counters();
    injection_sweep();

    // Links. Slot 7 is released first, then a lone domain holds slots 4 and 5 with one bit flipped
    // in link[4], so that the raw link names slot 7. Slot 7 must not be sent or offered twice.
    apply_reset();
    take_tokens(8);
    take_slot(7);
    r = data_record(7, 40, 1);
    void'(engine_write(r, 3, 0, 16'hFFFF));
    drain();
    arm_injection(3, 0, 0, 1, 0, 0);
    take_slot(4);
    take_slot(5);
    first = data_record(4, 41, 1);
    r = data_record(5, 41, 1);
    r.link_flips = 1;
    wait_record(r);
    tick(3);
    quiet_read(REG_INJECT, CHECK_VALUE, 32'h100);
    void'(engine_write(r, 1, 0, 16'hFFFF));
    tick(10);
    void'(engine_write(first, 0, 0, 16'hFFFF));
    tok_ready_percent = 100;
    drain();
    tick(30);
    expect_counter(REG_LINK_CORRECTED, 1);
    expect_counter(REG_LINK_UNCORRECTABLE, 0);

    // A single flip in a check bit and in bit 0, each in a longer list
    for (int bit_index = 0; bit_index < 14; bit_index += 13) begin
      rob_record chain [4];
      get_slot(slot);
      chain[0] = data_record(slot, 42, 1);
      wait_record(chain[0]);
      arm_injection(3, 0, 0, bit_index, 0, 0);
      for (int i = 1; i < 4; i++) begin
        get_slot(slot);
        chain[i] = data_record(slot, 42, 1);
      end
      chain[1].link_flips = 1;
      for (int i = 3; i >= 0; i--) begin
        void'(engine_write(chain[i], i, 2, 16'hFFFF, 2));
      end
      drain();
    end
    expect_counter(REG_LINK_CORRECTED, 3);
    link_sweep();

    // Clearing counters
    quiet_write(REG_DATA_CORRECTED, 32'hFFFF_FFFF);
    quiet_write(REG_LINK_CORRECTED, 32'h0);
    read_all_counters();

    // Uncorrectable errors last, since they may break a list. A tag word double flip drops the
    // next write and the slot stays live. A link double flip is counted, and its flips (bits 7 and
    // 8) make the raw link name a slot not used since reset. What the broken list sends after that
    // is left open, so stray headers are let through until the reset below.
    tag_injection_case(2, 49, 57, 1, TAG_UNCORRECTABLE, 50);
    expect_counter(REG_TAG_UNCORRECTABLE, 1);

    // Double flips in the other banks. The word stays uncorrectable, so every later write to the slot
    // is counted and dropped as well.
    begin
      injection_t doubles [$];
      doubles.push_back(injection(2, 0, 0, 48, 62, 1));
      doubles.push_back(injection(2, 1, 0, 53, 58, 1));
      doubles.push_back(injection(2, 3, 0, 55, 56, 1));
      injection_batch(doubles, 53);
      expect_counter(REG_TAG_UNCORRECTABLE, 1 + 2 + 1 + 2);
    end
    expect_counter(REG_DROPPED, 4);

    // All-ones syndromes in every bank: three domain bits, a data bit with the two check bits that
    // its column leaves out (twice), and three count bits
    begin
      int tag_parity = model.counter[REG_TAG_PARITY];
      quiet_write(REG_TAG_CORRECTED, 0);
      tag_upset_case(0, 53, 56, 57, 56);
      tag_upset_case(1, 48, 61, 62, 57);
      tag_upset_case(2, 57, 58, 59, 58);
      tag_upset_case(3, 48, 49, 50, 59);
      expect_counter(REG_TAG_UNCORRECTABLE, 6 + 4 * 2);
      expect_counter(REG_TAG_CORRECTED, 0);
      expect_counter(REG_TAG_PARITY, tag_parity);
      expect_counter(REG_DROPPED, 4);
    end

    get_slot(slot);
    first = data_record(slot, 51, 1);
    arm_injection(3, 0, 0, 7, 8, 1);
    get_slot(slot);
    r = data_record(slot, 51, 1);
    r.link_flips = 2;
    wait_record(r);
    void'(engine_write(first, 0, 0, 16'hFFFF, 5));
    drain();
    tick(40);
    quiet_read(REG_LINK_UNCORRECTABLE, CHECK_AT_LEAST, 1);

    // Every counter reads zero after a reset
    apply_reset();
    model.exact_reads = 1;
    read_all_counters();
    random_packet(3, 2);
    random_packet(4, 1);
    drain();
  endtask

  // config: registers, and R1 with egress held low
  task automatic test_config();
    int slot;
    int header_edge;
    rob_record r;
    rob_write w;

    // Reset values, and unknown addresses and operations, which change nothing
    read_all_counters();
    for (int i = 0; i < 3; i++) begin
      void'(loose_write(300 + i, i));
    end
    wait_ports_idle(50);
    tick(20);
    void'(config_packet(REG_FREE_SLOTS + 1, OP_READ, 0));
    void'(config_packet(9'h1FF, OP_READ, 0));
    void'(config_packet(9'h080, OP_WRITE, 32'h1234));
    void'(config_packet(REG_CONTROL, 2, 0));
    void'(config_packet(REG_CONTROL, OP_READ, 0));
    void'(config_packet(REG_DROPPED, 63, 0));
    void'(config_packet(REG_DROPPED, 2, 0));
    void'(config_packet(REG_INJECT, 3, 32'h0000_0001));
    void'(config_packet(REG_DROPPED, OP_READ, 0, CHECK_VALUE, 3));
    void'(config_packet(REG_INJECT, OP_READ, 0, CHECK_VALUE, 0));
    void'(config_packet(REG_CONTROL, OP_WRITE, 32'hFFFF_FFFE));
    void'(config_packet(REG_CONTROL, OP_READ, 0));
    void'(config_packet(REG_CONTROL, OP_WRITE, 32'h8000_0001));
    void'(config_packet(REG_INJECT, OP_WRITE, 32'hFFFF_FFFC));
    void'(config_packet(REG_INJECT, OP_READ, 0));
    void'(config_packet(REG_INJECT, OP_WRITE, 32'h0));
    drain();

    // Drops in every bank, to complete slots held back from release (R10), counted and cleared
    set_release(0);
    tick(30);
    model.headers_blocked = 1;
    for (int bank = 0; bank < PORTS; bank++) begin
      get_slot_in_bank(bank, slot);
      r = data_record(slot, 2, 1);
      void'(engine_write(r, bank, 1, 16'hFFFF));
      void'(engine_write(r, bank, 2, 16'hFFFF, 6));
    end
    wait_ports_idle(200);
    tick(20);
    read_now(REG_DROPPED, CHECK_VALUE, 7);
    set_release(1);
    drain();
    quiet_write(REG_DROPPED, 32'h5);
    expect_counter(REG_DROPPED, 0);

    // R1: egress held low with its queue full, two configuration packets, then a data record and
    // its write in the first allowed cycle. The header must leave once egress resumes.
    for (int variant = 0; variant < 3; variant++) begin
      egr_ready_percent = 0;
      for (int i = 0; i < ((variant == 2) ? 4 : 14); i++) begin
        random_packet(10 + i % 4, 1);
      end
      wait_ports_idle(300);
      tick(40);
      void'(config_packet(REG_CONTROL, OP_READ, 0));
      if (variant != 1) begin
        void'(config_packet(REG_DROPPED, OP_READ, 0));
      end
      get_slot(slot);
      r = data_record(slot, 20 + variant, 1);
      w = engine_write(r, variant, 1, 16'hFFFF);
      tick(40);
      if (variant == 0 && r.accepted_edge >= 0) begin
        model.fail("R1: a data record was accepted behind two waiting configuration packets");
      end
      if (variant != 0 && r.accepted_edge < 0) begin
        model.fail("R1: a data record waited behind a configuration packet");
      end
      egr_ready_percent = 100;
      wait_header(r.handle, header_edge, 600);
      drain();
      if (variant != 0) begin
        if (w.accepted_edge != r.accepted_edge + 1) begin
          model.fail("R1: the write was not taken in the first allowed cycle");
        end
      end
    end

    // Two configuration packets held behind a full egress queue while dispatch is idle. The idle
    // dispatch inputs carry noise and then the payload of a third packet, and neither may replace
    // the waiting packet. The waiting packet is a write, because a read has no data to lose.
    for (int variant = 0; variant < 2; variant++) begin
      rob_record second;
      egr_ready_percent = 0;
      for (int i = 0; i < 14; i++) begin
        random_packet(10 + i % 4, 1);
      end
      wait_ports_idle(300);
      tick(40);
      if (variant == 0) begin
        void'(config_packet(REG_CONTROL, OP_READ, 0));
        second = config_packet(REG_INJECT, OP_WRITE, 32'h0012_3450, CHECK_VALUE, 32'h0012_3450);
      end
      else begin
        void'(config_packet(REG_INJECT, OP_WRITE, 32'h0005_6780, CHECK_VALUE, 32'h0005_6780));
        second = config_packet(REG_INJECT, OP_WRITE, 32'h000A_9870, CHECK_VALUE, 32'h000A_9870);
      end
      wait_record(second);
      tick(12);
      idle_noise = 0;
      disp_slot <= (variant == 0) ? REG_DROPPED : REG_CONTROL;
      disp_domain <= OP_WRITE;
      disp_expected <= 0;
      disp_handle <= 32'h001F_FFF0;
      tick(12);
      idle_noise = 1;
      egr_ready_percent = 100;
      drain();
    end
    quiet_write(REG_INJECT, 32'h0);

    // R1 with room in the egress queue, and answers against headers
    egr_ready_percent = 0;
    for (int i = 0; i < 3; i++) begin
      void'(config_packet(REG_CONTROL, OP_READ, 0));
      random_packet(14, 1);
    end
    tick(60);
    egr_ready_percent = 100;
    drain();

    // Egress and token back-pressure with traffic
    fork
      traffic();
    join_none
    traffic_domains = 12;
    traffic_on = 1;
    for (int phase = 0; phase < 6; phase++) begin
      egr_ready_percent = (phase % 2) ? 25 : 60;
      tok_ready_percent = (phase % 3 == 0) ? 10 : 90;
      for (int i = 0; i < 6; i++) begin
        void'(config_packet($urandom_range(2) ? REG_CONTROL : 9'h0F0, $urandom_range(1) ? OP_READ : 3, 0));
        tick(40);
      end
    end
    traffic_on = 0;
    egr_ready_percent = 100;
    tok_ready_percent = 100;
    drain();

    // A token held for a long time while slots are freed below it
    take_tokens(8);
    tok_ready_percent = 0;
    for (int i = 0; i < 8; i++) begin
      random_packet(15, 1);
    end
    tick(150);
    tok_ready_percent = 100;
    drain();
    read_all_counters();
  endtask

  // collisions: all four ports on one bank, then DROPPED saturation
  task automatic test_collisions();
    int slot;
    rob_record r;
    for (int bank = 0; bank < PORTS; bank++) begin
      for (int i = 0; i < 40; i++) begin
        get_slot_in_bank(bank, slot);
        r = data_record(slot, bank * 4 + i % 4, $urandom_range(1, 3));
        for (int k = 0; k < r.expected; k++) begin
          void'(engine_write(r, (i + k) % PORTS, $urandom_range(3), random_mask()));
        end
      end
      drain();
    end

    // Every port on one bank, each with its own stream of slots
    for (int i = 0; i < 64; i++) begin
      get_slot_in_bank(i / 16, slot);
      r = data_record(slot, 60 + i % 4, 2);
      void'(engine_write(r, i % PORTS, 1, random_mask()));
      void'(engine_write(r, (i + 2) % PORTS, 2, random_mask()));
    end
    drain();

    // Stream drops into every bank until DROPPED saturates at 65,535
    quiet_write(REG_DROPPED, 0);
    for (int i = 0; i < 16500; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        rob_write w = new;
        w.port = p;
        w.slot = 9'h1F0 + 4 * (i % 4) + ((p + i) % PORTS);
        w.mask = 16'hFFFF;
        port_queue[p].push_back(w);
      end
    end
    drain(20000);
    expect_counter(REG_DROPPED, 65535);
    quiet_write(REG_DROPPED, 0);
    expect_counter(REG_DROPPED, 0);
  endtask

  // A short rst_n pulse with the ports still busy. A token is held on the fall, so its loss shows when
  // the reset has acted. Until then one record (a write that clears TAG_UNCORRECTABLE, or a data
  // record for slot 0 of domain 9) is presented from record_offset cycles after the fall, so that one
  // of its transfers meets the edge where the reset acts, and it must be cancelled with the rest.
  // Every port makes an access in the first cycle after the reset, and slots 0 and 1 then carry
  // packets of domains 10 and 9, which a surviving record would break.
  //
  // The clear is chosen because uncorrectable tag words are still being written when the reset
  // acts. A clear that meets the reset together with such an event must leave TAG_UNCORRECTABLE at
  // zero, and the read after the reset checks it.
  task automatic reset_pulse(int low_cycles, int record_offset, bit record_is_config);
    int start;
    rob_record late = new;
    rob_record answer = new;
    rob_record first;
    rob_record second;

    tok_ready_percent = 0;
    start = cycle;
    while (tok_valid !== 1'b1 || tok_ready !== 1'b0) begin
      tick(1);
      if (cycle - start > 100) begin
        model.fail("no token to hold ahead of a reset pulse");
        break;
      end
    end

    late.slot = record_is_config ? REG_TAG_UNCORRECTABLE : 0;
    late.domain = record_is_config ? OP_WRITE : 9;
    late.expected = record_is_config ? 0 : 1;
    late.handle = new_handle();
    for (int p = 0; p < PORTS; p++) begin
      rob_write w = new;
      w.port = p;
      w.slot = 508 + p;
      w.stage = p;
      w.mask = 16'hFFFF;
      w.data = random_data();
      after_reset_writes.push_back(w);
    end
    answer.slot = REG_TAG_UNCORRECTABLE;
    answer.domain = OP_READ;
    answer.check = CHECK_VALUE;
    after_reset_records.push_back(answer);

    reset_hold = 1;
    reset_acted = 0;
    rst_n = 0;
    for (int t = 0; !reset_acted || !rst_n; t++) begin
      if (t == record_offset && !reset_acted) begin
        disp_current = late;
      end
      if (t == low_cycles) begin
        rst_n = 1;
      end
      tick(1);
      if (t > 40) begin
        model.fail("reset pulse never acted");
        rst_n = 1;
        break;
      end
    end
    reset_hold = 0;
    tok_ready_percent = 100;
    egr_ready_percent = 100;
    wait_until_up();
    wait_ports_idle(100);

    take_slot(0);
    take_slot(1);
    first = data_record(0, 10, 1);
    second = data_record(1, 9, 1);
    void'(engine_write(first, 0, 1, 16'hFFFF));
    void'(engine_write(second, 1, 2, 16'hFFFF));
    drain();
    read_all_counters();
  endtask

  // Traffic for a short reset: per port, writes to a slot whose tag word is uncorrectable, writes to a
  // slot that is not live, or packets in its own bank, so that every bank has an event in every cycle
  // and no port waits for another. Configuration reads go on beside them.
  task automatic short_reset_round(int round);
    rob_record poisoned [PORTS];
    rob_record packets [PORTS][$];
    int dead [PORTS];
    int kind [PORTS];
    int slot;

    model.exact_reads = 0;
    for (int p = 0; p < PORTS; p++) begin
      kind[p] = (round + p) % 3;
      case (kind[p])
        0: begin
          get_slot_in_bank(p, slot);
          poisoned[p] = data_record(slot, 56 + p, 3);
        end
        1: begin
          get_slot_in_bank(p, dead[p]);
        end
        default: begin
          for (int n = 0; n < 16; n++) begin
            get_slot_in_bank(p, slot);
            packets[p].push_back(data_record(slot, 40 + 2 * p + n % 2, 1 + n % 3));
          end
        end
      endcase
    end
    wait_ports_idle(300);

    for (int p = 0; p < PORTS; p++) begin
      if (kind[p] == 0) begin
        arm_now(2 | (p << 2) | ((48 + p + round % 5) << 8) | ((58 + p) << 14) | (1 << 20));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (kind[p] == 0) begin
        void'(engine_write(poisoned[p], p, 0, 16'hFFFF));
      end
    end
    wait_ports_idle(100);
    tick(6);

    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < 48 && kind[p] != 2; n++) begin
        rob_write w = loose_write((kind[p] == 0) ? poisoned[p].slot : dead[p], p, n % 4, random_mask());
        if (kind[p] == 0) begin
          w.tag_effect = TAG_UNCORRECTABLE;
        end
      end
      foreach (packets[p][i]) begin
        for (int n = 0; n < packets[p][i].expected; n++) begin
          void'(engine_write(packets[p][i], p, $urandom_range(3), random_mask()));
        end
      end
    end
    void'(config_packet(REG_DROPPED, OP_READ, 0));
    void'(config_packet(REG_CONTROL, OP_READ, 0));
    tick(8 + (7 * round) % 23);
    reset_pulse((round % 2 == 0) ? 1 : 1 + (round / 2) % 6, round % 7, round % 3 != 2);
    model.exact_reads = 1;
  endtask

  // Every counter is made non-zero and read back, then rst_n is held low for low_cycles and every
  // counter must read zero. A token is held over the reset, so that a one-cycle pulse shows when it
  // has acted.
  task automatic counter_reset_case(int low_cycles);
    injection_t cases [$];
    rob_record first;
    rob_record r;
    int slot;
    int start;

    // Data and tag word errors
    cases.push_back(injection(1, 0, 4, 9));
    cases.push_back(injection(2, 1, 0, 52));
    cases.push_back(injection(2, 2, 0, 63));
    cases.push_back(injection(1, 3, 11, 2, 17, 1));
    injection_batch(cases, 24);
    cases.delete();
    cases.push_back(injection(2, 0, 0, 50, 61, 1));
    injection_batch(cases, 28);
    void'(loose_write(500, 1));

    // Corrected link
    get_slot(slot);
    first = data_record(slot, 29, 1);
    wait_record(first);
    arm_now(3 | (4 << 8));
    get_slot(slot);
    r = data_record(slot, 29, 1);
    r.link_flips = 1;
    void'(engine_write(r, 2, 1, 16'hFFFF));
    void'(engine_write(first, 2, 0, 16'hFFFF));
    drain();

    // Uncorrectable link, last because it may break the list. Flipping bits 7 and 8 of a link
    // below 128 names a slot that cannot have been dispatched since the last reset.
    get_slot(slot);
    first = data_record(slot, 30, 1);
    wait_record(first);
    arm_now(3 | (7 << 8) | (8 << 14) | (1 << 20));
    get_slot(slot);
    if (slot >= 128) begin
      model.fail($sformatf("bench error: slot %0d too high for the double link flip", slot));
    end
    r = data_record(slot, 30, 1);
    r.link_flips = 2;
    wait_record(r);
    void'(engine_write(first, 3, 0, 16'hFFFF));
    drain();

    // Every counter non-zero
    tick(12);
    for (int address = REG_DATA_CORRECTED; address <= REG_DROPPED; address++) begin
      void'(config_packet(address, OP_READ, 0, CHECK_AT_LEAST, 1));
    end
    drain();

    // Reset with a token held
    tok_ready_percent = 0;
    start = cycle;
    while (tok_valid !== 1'b1 || tok_ready !== 1'b0) begin
      tick(1);
      if (cycle - start > 100) begin
        model.fail("no token to hold ahead of the counter reset");
        break;
      end
    end
    reset_hold = 1;
    rst_n = 0;
    tick(low_cycles);
    rst_n = 1;
    start = cycle;
    while (!reset_acted) begin
      tick(1);
      if (cycle - start > 20) begin
        model.fail("counter reset never acted");
        break;
      end
    end
    reset_hold = 0;
    tok_ready_percent = 100;
    wait_until_up();

    // Every counter zero
    for (int address = REG_DATA_CORRECTED; address <= REG_DROPPED; address++) begin
      void'(config_packet(address, OP_READ, 0, CHECK_VALUE, 0));
    end
    drain();
  endtask

  // reset: R2, stale links and leftover writes
  task automatic test_reset();
    int slot;
    rob_record records [8];
    rob_record r;

    // R2: slots 0 to 7 half merged, reset in mid-traffic, and the remaining write of slot 5 in the
    // first cycle after reset, with a configuration read, a token and egress ready there too. No
    // header may leave for slot 5 and DROPPED must read 1.
    take_tokens(8);
    for (int i = 0; i < 8; i++) begin
      take_slot(i);
      records[i] = data_record(i, i % 3, 2);
      void'(engine_write(records[i], i % PORTS, 1, 16'hFFFF));
    end
    for (int i = 0; i < 12; i++) begin
      random_packet(20 + i % 3, 2);
    end
    tick(25);
    rst_n = 0;
    flush_drivers();
    tick(9);
    void'(loose_write(5, 0, 2));
    void'(config_packet(REG_DROPPED, OP_READ, 0, CHECK_ANY));
    tok_ready_percent = 100;
    egr_ready_percent = 100;
    tick(3);
    rst_n = 1;
    wait_until_up();
    wait_ports_idle(100);
    tick(30);
    expect_counter(REG_DROPPED, 1);
    quiet_read(REG_FREE_SLOTS);

    // Writes left over from before a reset on slots not dispatched since, and the slots used again
    take_tokens(4);
    for (int i = 0; i < 4; i++) begin
      get_slot(slot);
      records[i] = data_record(slot, 4, 3);
      void'(engine_write(records[i], i, 0, 16'hFFFF));
    end
    tick(20);
    for (int p = 0; p < PORTS; p++) begin
      first_cycle_slots.push_back(records[p].slot);
    end
    apply_reset(10);
    tick(20);
    expect_counter(REG_DROPPED, 4);
    random_packet(4, 2);
    random_packet(4, 1);
    drain();

    // After reset a domain gets one slot whose link lane holds stale bits, and a new record for the
    // domain arrives around its pop. Before each reset a double flip is written into link[0], so
    // that checking the stale link would count.
    for (int offset = 0; offset < 14; offset++) begin
      rob_record lone;
      rob_write w;
      apply_reset();
      take_tokens(2);
      take_slot(0);
      take_slot(1);
      arm_injection(3, 0, 0, 2, 7, 1);
      r = data_record(0, 9, 1);
      records[0] = data_record(1, 9, 1);
      records[0].link_flips = 2;
      wait_record(records[0]);
      tick(6);
      apply_reset();
      take_tokens(2);
      take_slot(0);
      take_slot(1);
      lone = data_record(0, 9, 1);
      w = engine_write(lone, offset % PORTS, 0, 16'hFFFF, 3);
      wait_accepted(w);
      tick(offset);
      r = data_record(1, 9, 1);
      void'(engine_write(r, (offset + 1) % PORTS, 1, 16'hFFFF, 6));
      drain();
      tick(10);
      if (offset % 4 == 0 || offset == 13) begin
        expect_counter(REG_LINK_CORRECTED, 0);
        expect_counter(REG_LINK_UNCORRECTABLE, 0);
      end
      else begin
        read_all_counters();
      end
    end

    // Reset with headers waiting on a held egress, tokens held and release disabled
    set_release(0);
    egr_ready_percent = 0;
    for (int i = 0; i < 20; i++) begin
      random_packet(i % 6, $urandom_range(1, 3));
    end
    tick(20);
    set_release(1);
    tick(60);
    set_release(0);
    take_tokens(6);
    tick(10);
    apply_reset();
    egr_ready_percent = 100;
    read_all_counters();
    take_tokens(4);
    for (int i = 0; i < 4; i++) begin
      if (pool[i] != i) begin
        model.fail($sformatf("token %0d after reset is %0d", i, pool[i]));
      end
    end
    for (int i = 0; i < 16; i++) begin
      random_packet(i % 6, $urandom_range(1, 3));
    end
    drain();

    // Reset with every part busy: counters non-zero, an injection armed, release disabled, egress
    // held with its queue full, two configuration packets waiting, engine buffers and bank queues
    // full on one bank, tokens held. Afterwards everything must read as after power-up.
    for (int i = 0; i < 6; i++) begin
      void'(loose_write(500 + i, i % PORTS));
    end
    wait_ports_idle(100);
    egr_ready_percent = 0;
    for (int i = 0; i < 16; i++) begin
      random_packet(i % 8, 1);
    end
    wait_ports_idle(300);
    tick(20);
    take_tokens(40);
    for (int i = 0; i < 12; i++) begin
      get_slot_in_bank(1, slot);
      r = data_record(slot, 30 + i % 4, 3);
      for (int p = 0; p < 3; p++) begin
        void'(engine_write(r, p, p, 16'hFFFF));
      end
      void'(loose_write(501, 3));
    end
    wait_record(r);
    void'(config_packet(REG_INJECT, OP_WRITE, 32'h0000_0503));
    void'(config_packet(REG_CONTROL, OP_WRITE, 0));
    tick(8);
    apply_reset(10);
    egr_ready_percent = 100;
    read_all_counters();
    for (int i = 0; i < 40; i++) begin
      random_packet(i % 8, $urandom_range(1, 3), 4'hF, 2);
    end
    drain();
    read_all_counters();

    // Every counter cleared by a long reset and by a one-cycle pulse
    counter_reset_case(12);
    counter_reset_case(1);

    // Short pulses at many offsets into busy traffic
    for (int round = 0; round < 28; round++) begin
      short_reset_round(round);
    end
  endtask

  // Tokens after a reset come out as 0 to 511, in consecutive cycles with tok_ready held high. With
  // tok_ready alternating, every token is found by a fresh search instead of following the last one.
  task automatic token_sweep(bit alternate);
    int start;
    int spacing = alternate ? 2 : 1;
    pool_target = SLOTS + 1;
    tok_ready_percent = 100;
    tok_alternate = alternate;
    apply_reset();
    start = cycle;
    while (pool.size() < SLOTS) begin
      tick(1);
      if (cycle - start > 2 * SLOTS + 100) begin
        model.fail($sformatf("token sweep stopped at %0d of %0d tokens", pool.size(), SLOTS));
        break;
      end
    end
    tok_alternate = 0;
    pool_target = 8;

    if (tokens_since_reset < SLOTS) begin
      model.fail($sformatf("token sweep: only %0d tokens after the reset", tokens_since_reset));
    end
    for (int i = 0; i < SLOTS && i < tokens_since_reset; i++) begin
      if (token_after_reset[i] != i) begin
        model.fail($sformatf("token sweep: token %0d is slot %0d", i, token_after_reset[i]));
      end
      if (i > 0 && token_edge_after_reset[i] - token_edge_after_reset[i-1] != spacing) begin
        model.fail($sformatf("token sweep: token %0d came %0d cycles after the one before, %0d expected", i,
                             token_edge_after_reset[i] - token_edge_after_reset[i-1], spacing));
      end
    end
  endtask

  // Every slot completes while the head of its domain is still incomplete, and leaves in order once
  // the head is written. Records go in ascending or descending slot order with domain slot % 64, so
  // the heads are slots 0 to 63 or 448 to 511. Needs all 512 tokens in the pool.
  task automatic completion_sweep(bit descending);
    rob_record records [SLOTS];
    pool.delete();
    for (int k = 0; k < SLOTS; k++) begin
      int slot = descending ? SLOTS - 1 - k : k;
      records[slot] = data_record(slot, slot % DOMAINS, 1 + k % 3);
    end

    for (int k = DOMAINS; k < SLOTS; k++) begin
      int slot = descending ? SLOTS - 1 - k : k;
      for (int n = 0; n < records[slot].expected; n++) begin
        void'(engine_write(records[slot], slot % PORTS, $urandom_range(3), random_mask()));
      end
    end
    wait_ports_idle(3000);
    tick(20);
    if (model.releasable_headers() != 0) begin
      model.fail("completion sweep: headers releasable before any head was written");
    end

    for (int k = 0; k < DOMAINS; k++) begin
      int slot = descending ? SLOTS - 1 - k : k;
      for (int n = 0; n < records[slot].expected; n++) begin
        void'(engine_write(records[slot], (slot + n) % PORTS, $urandom_range(3), random_mask()));
      end
    end
    drain();
    if (model.live_packets() != 0) begin
      model.fail($sformatf("completion sweep: %0d packets never left", model.live_packets()));
    end
  endtask

  // Every slot joins a chain in one domain behind a complete head that pops as the slot's record is
  // appended, so the pop takes its link from the link write buffer and must find the new head
  // incomplete. A slot is written only after that pop and then heads the chain for the next one.
  // The odd stride changes bank, row and lane from link to link. Needs all 512 tokens in the pool.
  task automatic successor_sweep(int domain, int stride, int first_offset, int offsets);
    rob_record head;
    rob_record next;
    rob_write w;
    pool.delete();
    head = data_record((stride * 511) % SLOTS, domain, 1);
    wait_record(head);
    for (int i = 0; i < SLOTS - 1; i++) begin
      int offset = first_offset + i % offsets;
      w = engine_write(head, i % PORTS, $urandom_range(3), 16'hFFFF);
      wait_accepted(w);
      tick(offset);
      next = data_record((stride * i) % SLOTS, domain, 1 + i % 2);
      tick(12 - offset);
      if (next.expected == 2) begin
        void'(engine_write(next, (i + 1) % PORTS, 0, random_mask()));
      end
      head = next;
    end
    void'(engine_write(head, 0, 0, 16'hFFFF));
    drain();
  endtask

  // ordering: pops of one link row, R9, appends and pops meeting on one domain, R11
  task automatic test_ordering();
    int slot;
    int header_edge;
    rob_record r;
    rob_record head;
    rob_write w;

    // Domains A to D hold complete slots 0 to 3, all in link row 0, E and F are non-empty in other
    // rows, and records for D, E and F arrive while 0 to 3 pop in consecutive cycles
    for (int offset = 0; offset < 10; offset++) begin
      rob_record later [6];
      apply_reset();
      take_tokens(12);
      set_release(0);
      tick(20);
      for (int i = 0; i < 4; i++) begin
        take_slot(i);
        r = data_record(i, 1 + i, 1);
        void'(engine_write(r, i, 0, 16'hFFFF));
      end
      take_slot(5);
      later[0] = data_record(5, 5, 1);
      take_slot(10);
      later[1] = data_record(10, 6, 1);
      wait_ports_idle(100);
      tick(20);
      set_release(1);
      tick(offset);
      for (int i = 0; i < 3; i++) begin
        get_slot(slot);
        later[2 + i] = data_record(slot, 4 + i, 1);
      end
      wait_ports_idle(100);
      for (int i = 0; i < 5; i++) begin
        void'(engine_write(later[i], i % PORTS, 1, 16'hFFFF, 4));
      end
      drain();
    end

    // R8: pops across all four banks in consecutive cycles
    set_release(0);
    tick(20);
    for (int i = 0; i < 64; i++) begin
      random_packet(i % 16, 1);
    end
    wait_ports_idle(300);
    tick(20);
    set_release(1);
    drain();

    // R9: domain A's head in a row where domain B appends in another lane, at every offset
    for (int offset = 0; offset < 8; offset++) begin
      rob_record b_tail;
      rob_record a_next;
      rob_record b_next;
      apply_reset();
      take_tokens(16);
      set_release(0);
      tick(20);
      take_slot(8);
      head = data_record(8, 1, 1);
      take_slot(9);
      b_tail = data_record(9, 2, 1);
      take_slot(12);
      a_next = data_record(12, 1, 1);
      void'(engine_write(head, 0, 0, 16'hFFFF));
      wait_ports_idle(100);
      tick(20);
      set_release(1);
      tick(offset);
      take_slot(13);
      b_next = data_record(13, 2, 1);
      void'(engine_write(a_next, 2, 0, 16'hFFFF, 6));
      void'(engine_write(b_tail, 1, 0, 16'hFFFF, 8));
      void'(engine_write(b_next, 3, 0, 16'hFFFF, 6));
      drain();
    end

    // Append and pop on one domain in one cycle, and a pop of the last slot against a record
    for (int offset = 0; offset < 12; offset++) begin
      rob_record second;
      get_slot(slot);
      head = data_record(slot, 3, 1);
      w = engine_write(head, offset % PORTS, 0, 16'hFFFF);
      if (offset % 2) begin
        get_slot(slot);
        second = data_record(slot, 3, 1);
        void'(engine_write(second, (offset + 1) % PORTS, 0, 16'hFFFF));
      end
      wait_accepted(w);
      tick(offset);
      get_slot(slot);
      r = data_record(slot, 3, 1);
      void'(engine_write(r, (offset + 2) % PORTS, 0, 16'hFFFF, 2));
      drain();
    end

    // In every domain, a lone slot popped while the next record of its domain arrives, over a range of
    // offsets around the pop. The new slots are written only at the end, so that no other pop moves
    // the timing. Slots repeat from round to round, so the new slot is chosen to differ from the
    // successor that the popped slot had last time. Otherwise its stale link lane would already
    // name the new slot, and a head taken from the lane would go unnoticed.
    begin
      int successor [int];
      for (int offset = 2; offset < 10; offset++) begin
        rob_record heads [DOMAINS];
        rob_record nexts [DOMAINS];
        for (int domain = 0; domain < DOMAINS; domain++) begin
          get_slot(slot);
          heads[domain] = data_record(slot, domain, 1);
        end
        wait_record(heads[DOMAINS - 1]);
        for (int domain = 0; domain < DOMAINS; domain++) begin
          int head_slot = heads[domain].slot;
          w = engine_write(heads[domain], domain % PORTS, 0, 16'hFFFF);
          wait_accepted(w);
          tick(offset);
          get_slot(slot);
          if (successor.exists(head_slot) && successor[head_slot] == slot) begin
            int other;
            get_slot(other);
            pool.push_front(slot);
            slot = other;
          end
          successor[head_slot] = slot;
          nexts[domain] = data_record(slot, domain, 1 + domain % 2);
          tick(10 - offset);
        end
        for (int domain = 0; domain < DOMAINS; domain++) begin
          for (int n = 0; n < nexts[domain].expected; n++) begin
            void'(engine_write(nexts[domain], (domain + 1 + n) % PORTS, n, 16'hFFFF));
          end
        end
        drain();
      end
    end

    // Completion of the slot that has just become head
    for (int offset = 0; offset < 12; offset++) begin
      rob_record second;
      get_slot(slot);
      head = data_record(slot, 7, 1);
      get_slot(slot);
      second = data_record(slot, 7, 2);
      void'(engine_write(second, 1, 1, 16'h0FF0));
      w = engine_write(head, 0, 0, 16'hFFFF, 2);
      wait_accepted(w);
      tick(offset);
      void'(engine_write(second, 2, 2, 16'hF00F));
      drain();
    end

    // R11: a slot released, freed and dispatched again as its domain's only slot, with its writes
    // delayed, must wait for them
    for (int delay = 0; delay < 6; delay++) begin
      apply_reset();
      take_tokens(2);
      take_slot(0);
      head = data_record(0, 11, 1);
      void'(engine_write(head, 0, 0, 16'hFFFF));
      take_slot(1);
      wait_header(head.handle, header_edge);
      tick(delay);
      take_tokens(2);
      take_slot(0);
      r = data_record(0, 11, 2);
      void'(engine_write(r, 1, 2, 16'h00FF, 30));
      void'(engine_write(r, 2, 1, 16'hFF00, 34));
      drain();
    end

    // Many domains interleaved with short lists
    for (int i = 0; i < 150; i++) begin
      random_packet($urandom_range(63), $urandom_range(1, 3), 4'hF, 4);
    end
    drain();

    // Every token in order, and every slot completing behind an incomplete head
    token_sweep(0);
    completion_sweep(0);
    token_sweep(1);
    completion_sweep(1);

    // Every slot as the successor of a head that pops against its record
    take_tokens(SLOTS);
    successor_sweep(9, 137, 2, 4);
  endtask

  // random: a seeded mix of everything, with back-pressure and an occasional reset
  task automatic test_random();
    fork
      traffic();
    join_none
    for (int phase = 0; phase < 14; phase++) begin
      int kind = $urandom_range(5);
      traffic_domains = (kind == 0) ? 1 : $urandom_range(2, 64);
      traffic_first_domain = $urandom_range(64 - traffic_domains);
      traffic_max_gap = $urandom_range(6);
      traffic_percent = $urandom_range(20, 100);
      traffic_max_live = $urandom_range(8, 300);
      egr_ready_percent = (kind == 1) ? $urandom_range(5, 40) : $urandom_range(60, 100);
      tok_ready_percent = (kind == 2) ? $urandom_range(5, 40) : $urandom_range(60, 100);
      model.exact_reads = 0;
      traffic_on = 1;
      for (int i = 0; i < 8; i++) begin
        tick($urandom_range(20, 80));
        case ($urandom_range(5))
          0: void'(config_packet(REG_CONTROL, OP_READ, 0));
          1: void'(config_packet($urandom_range(REG_DATA_CORRECTED, REG_FREE_SLOTS), OP_READ, 0));
          2: void'(config_packet($urandom_range(11, 511), $urandom_range(63), $urandom));
          3: begin
            // Drop a write on a slot held as a token, which is not live
            if (pool.size() > 0) begin
              void'(loose_write(pool.pop_back(), $urandom_range(3), $urandom_range(3), $urandom));
            end
          end
          default: ;
        endcase
      end
      if (kind == 3) begin
        rst_n = 0;
        traffic_on = 0;
        tick($urandom_range(1, 10));
        apply_reset($urandom_range(10, 20));
      end
      else begin
        traffic_on = 0;
        read_all_counters();
      end
    end
    traffic_on = 0;
    model.exact_reads = 1;
    egr_ready_percent = 100;
    tok_ready_percent = 100;
    drain();
  endtask

  // Test selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    idle_noise = test_name inside {"merge", "inject", "config", "collisions", "reset", "ordering", "random"};
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    rst_n = 0;
    tick(14);
    rst_n = 1;
    wait_until_up();
    tick(2);
    case (test_name)
      "workload": begin
        max_cycles = 12000;
        test_workload();
      end
      "lone_domain": begin
        max_cycles = 8000;
        test_lone_domain();
      end
      "latency": begin
        max_cycles = 4000;
        test_latency();
      end
      "bank_rate": begin
        max_cycles = 4000;
        test_bank_rate();
      end
      "merge": begin
        max_cycles = 12000;
        test_merge();
      end
      "inject": begin
        max_cycles = 30000;
        test_inject();
      end
      "config": begin
        max_cycles = 20000;
        test_config();
      end
      "collisions": begin
        max_cycles = 40000;
        test_collisions();
      end
      "reset": begin
        max_cycles = 30000;
        test_reset();
      end
      "ordering": begin
        max_cycles = 30000;
        test_ordering();
      end
      "random": begin
        max_cycles = 40000;
        test_random();
      end
      default: begin
        model.fail($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase
    finish_test();
  end

endmodule
