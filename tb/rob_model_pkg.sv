// Transaction-level reference model of the Manganite-ROB block
package rob_model_pkg;

  import rob_pkg::*;

  localparam int PORTS = 4;

  // Configuration register addresses
  localparam int REG_CONTROL = 'h000;
  localparam int REG_INJECT = 'h001;
  localparam int REG_DATA_CORRECTED = 'h002;
  localparam int REG_DATA_UNCORRECTABLE = 'h003;
  localparam int REG_TAG_CORRECTED = 'h004;
  localparam int REG_TAG_UNCORRECTABLE = 'h005;
  localparam int REG_TAG_PARITY = 'h006;
  localparam int REG_LINK_CORRECTED = 'h007;
  localparam int REG_LINK_UNCORRECTABLE = 'h008;
  localparam int REG_DROPPED = 'h009;
  localparam int REG_FREE_SLOTS = 'h00A;

  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;

  // How a write meets an injected tag word
  typedef enum int {TAG_CLEAN, TAG_CORRECTED, TAG_UNCORRECTABLE, TAG_PARITY} tag_effect_t;

  // How a configuration answer is judged
  typedef enum int {CHECK_MODEL, CHECK_VALUE, CHECK_AT_LEAST, CHECK_ANY} check_t;

  // A slot is free again this many edges after its header beat first shows at egress.
  // The interface allows the third edge after the read data arrives, which is at least one
  // edge before the beat shows, and we give one more edge for the token search.
  localparam int TOKEN_REUSE_EDGES = 3;

  class rob_record;
    bit [8:0] slot;
    bit [5:0] domain;
    bit [1:0] expected;
    bit [31:0] handle;
    int gap;
    int accepted_edge = -1;
    int link_flips;           // bits flipped in the link lane that this append writes
    check_t check = CHECK_MODEL;
    bit [31:0] value;
    bit [1:0] err;
  endclass

  class rob_write;
    int port;
    bit [8:0] slot;
    bit [1:0] stage;
    bit [15:0] mask;
    bit [255:0] data;
    rob_record record;        // presented only from the cycle after this record's acceptance
    int gap;
    int accepted_edge = -1;
    int inject_field = -1;    // data codeword injection armed in the bank
    bit [21:0] inject_flips;
    tag_effect_t tag_effect = TAG_CLEAN;
  endclass

  class rob_packet;
    int slot;
    int domain;
    int expected;
    int received;
    bit [31:0] handle;
    int record_edge;
    int complete_edge = -1;
    int visible_edge = -1;
    int link_flips;
    int tag[FIELDS];
    bit has[FIELDS][PORTS];
    bit [15:0] value[FIELDS][PORTS];
    bit [21:0] flips[FIELDS][PORTS];

    function bit complete();
      return received == expected;
    endfunction
  endclass

  class rob_answer;
    int address;
    bit [31:0] value;
    bit [1:0] err;
    bit any;
    bit at_least;
  endclass

  class rob_model;
    int cycle;
    int errors;
    int max_errors = 10;

    // Slots and tokens
    rob_packet slot_packet[SLOTS];
    bit outstanding[SLOTS];
    int eligible_edge[SLOTS];
    int offered = -1;
    int tokens_taken;

    // Domains and headers
    rob_packet domain_list[DOMAINS][$];
    rob_packet by_handle[bit [31:0]];
    rob_packet retired[bit [31:0]];
    rob_answer answers[$];
    int headers_sent;
    int head_since[DOMAINS];
    int overtaken[DOMAINS];
    int answers_sent;
    int writes_accepted;
    int completions;

    // Registers
    bit control;
    bit [20:0] inject;
    int counter[16];
    bit exact_reads = 1;
    bit headers_blocked;

    // After an uncorrectable link error the list may break, so stray headers and tokens are let
    // through until the next reset
    bit list_broken;

    function new();
      reset();
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
      if (errors >= max_errors) begin
        $display("BENCH FAIL stopping after %0d errors", errors);
        $finish;
      end
    endfunction

    // Reset takes effect
    function void reset();
      for (int s = 0; s < SLOTS; s++) begin
        slot_packet[s] = null;
        outstanding[s] = 0;
        eligible_edge[s] = 0;
      end
      for (int d = 0; d < DOMAINS; d++) begin
        domain_list[d].delete();
        head_since[d] = 0;
        overtaken[d] = 0;
      end
      by_handle.delete();
      retired.delete();
      answers.delete();
      offered = -1;
      control = 1;
      inject = '0;
      for (int r = 0; r < 16; r++) begin
        counter[r] = 0;
      end
      headers_blocked = 0;
      list_broken = 0;
      completions = 0;
    endfunction

    function void count(int address);
      if (counter[address] < 65535) begin
        counter[address]++;
      end
    endfunction

    // Slot tokens

    // A packet may already have been popped and its slot freed before its beat shows
    function bit may_be_freed(rob_packet p);
      foreach (domain_list[p.domain][i]) begin
        if (!domain_list[p.domain][i].complete()) begin
          return 0;
        end
        if (domain_list[p.domain][i] == p) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit surely_free(int s, int edge_number);
      if (outstanding[s] || s == offered) begin
        return 0;
      end
      if (slot_packet[s] == null) begin
        return eligible_edge[s] <= edge_number;
      end
      return slot_packet[s].visible_edge >= 0 && slot_packet[s].visible_edge + TOKEN_REUSE_EDGES <= edge_number;
    endfunction

    function bit any_surely_free(int edge_number);
      for (int s = 0; s < SLOTS; s++) begin
        if (surely_free(s, edge_number)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void token_loaded(int s, int edge_number);
      if (list_broken) begin
        if (slot_packet[s] != null && may_be_freed(slot_packet[s])) begin
          slot_packet[s] = null;
        end
        offered = s;
        return;
      end
      if (outstanding[s]) begin
        fail($sformatf("token %0d offered while it is still held by the dispatcher", s));
      end
      else if (slot_packet[s] != null) begin
        if (!may_be_freed(slot_packet[s])) begin
          fail($sformatf("token %0d offered while its packet (handle %08h) is not released", s, slot_packet[s].handle));
        end
        slot_packet[s] = null;
      end
      for (int x = 0; x < s; x++) begin
        if (surely_free(x, edge_number)) begin
          fail($sformatf("token %0d offered while lower slot %0d is free", s, x));
          break;
        end
      end
      offered = s;
    endfunction

    function void token_taken(int s);
      if (s != offered && !list_broken) begin
        fail($sformatf("token %0d taken but %0d was offered", s, offered));
      end
      outstanding[s] = 1;
      offered = -1;
      tokens_taken++;
    endfunction

    // Dispatch

    function bit volatile_register(int address);
      return address >= REG_DATA_CORRECTED;
    endfunction

    function bit [31:0] read_register(int address);
      case (address)
        REG_CONTROL: return {31'b0, control};
        REG_INJECT: return {11'b0, inject};
        REG_FREE_SLOTS: return free_slots();
        default: return counter[address];
      endcase
    endfunction

    function int free_slots();
      int free = 0;
      for (int s = 0; s < SLOTS; s++) begin
        if (!outstanding[s] && slot_packet[s] == null) begin
          free++;
        end
      end
      return free;
    endfunction

    function void record_accepted(rob_record r);
      r.accepted_edge = cycle;
      if (r.expected == 0) begin
        config_accepted(r);
      end
      else begin
        data_record(r);
      end
    endfunction

    function void config_accepted(rob_record r);
      rob_answer a = new;
      int address = r.slot;
      int operation = r.domain;
      a.address = address;
      if (address > REG_FREE_SLOTS || operation > OP_WRITE) begin
        a.value = 0;
        a.err = 2'b10;
      end
      else begin
        if (operation == OP_WRITE) begin
          case (address)
            REG_CONTROL: begin
              control = r.handle[0];
              if (control) begin
                headers_blocked = 0;
              end
            end
            REG_INJECT: inject = r.handle[20:0];
            REG_FREE_SLOTS: ;
            default: counter[address] = 0;
          endcase
        end
        a.value = read_register(address);
        a.err = 0;
        if (operation == OP_WRITE && address == REG_INJECT && r.handle[1:0] != 3) begin
          inject[1:0] = 0;
        end
      end
      a.any = (!exact_reads || list_broken) && volatile_register(address) && a.err == 0;
      if (r.check == CHECK_VALUE || r.check == CHECK_AT_LEAST) begin
        a.value = r.value;
        a.err = r.err;
        a.any = 0;
        a.at_least = r.check == CHECK_AT_LEAST;
      end
      else if (r.check == CHECK_ANY) begin
        a.any = 1;
      end
      answers.push_back(a);
    endfunction

    function void data_record(rob_record r);
      rob_packet p = new;
      int s = r.slot;
      if (!outstanding[s]) begin
        fail($sformatf("bench error: record for slot %0d without its token", s));
      end
      if (by_handle.exists(r.handle)) begin
        fail($sformatf("bench error: handle %08h reused", r.handle));
      end
      outstanding[s] = 0;
      p.slot = s;
      p.domain = r.domain;
      p.expected = r.expected;
      p.handle = r.handle;
      p.record_edge = cycle;
      if (domain_list[r.domain].size() > 0) begin
        domain_list[r.domain][$].link_flips = r.link_flips;
      end
      if (r.link_flips != 0) begin
        inject[1:0] = 0;
      end
      domain_list[r.domain].push_back(p);
      by_handle[r.handle] = p;
      slot_packet[s] = p;
    endfunction

    // Engine writes

    function void write_accepted(rob_write w);
      rob_packet p = slot_packet[w.slot];
      w.accepted_edge = cycle;
      writes_accepted++;
      case (w.tag_effect)
        TAG_CORRECTED: count(REG_TAG_CORRECTED);
        TAG_PARITY: count(REG_TAG_PARITY);
        TAG_UNCORRECTABLE: begin
          count(REG_TAG_UNCORRECTABLE);
          return;
        end
        default: ;
      endcase
      if (p == null || p.complete()) begin
        count(REG_DROPPED);
        return;
      end
      for (int f = 0; f < FIELDS; f++) begin
        int stage_tag = w.stage + 1;
        if (!w.mask[f]) begin
          continue;
        end
        if (stage_tag > p.tag[f]) begin
          p.tag[f] = stage_tag;
          for (int q = 0; q < PORTS; q++) begin
            p.has[f][q] = 0;
          end
        end
        if (stage_tag == p.tag[f] && !p.has[f][w.port]) begin
          p.has[f][w.port] = 1;
          p.value[f][w.port] = w.data[16*f +: 16];
          p.flips[f][w.port] = (f == w.inject_field) ? w.inject_flips : '0;
        end
      end
      p.received++;
      if (p.complete()) begin
        p.complete_edge = cycle;
        completions++;
      end
    endfunction

    // Egress

    function void beat_visible(bit [31:0] handle, bit resp, int edge_number);
      if (!resp && by_handle.exists(handle) && by_handle[handle].visible_edge < 0) begin
        by_handle[handle].visible_edge = edge_number;
      end
    endfunction

    function void beat(bit [255:0] data, bit [31:0] handle, bit [1:0] err, bit resp);
      if (resp) begin
        answer_beat(data, handle, err);
      end
      else begin
        header_beat(data, handle, err);
      end
    endfunction

    function void answer_beat(bit [255:0] data, bit [31:0] handle, bit [1:0] err);
      rob_answer a;
      answers_sent++;
      if (answers.size() == 0) begin
        fail($sformatf("configuration answer %08h with none pending", handle));
        return;
      end
      a = answers.pop_front();
      if (data != 0) begin
        fail($sformatf("answer to register %03h carries data %064h", a.address, data));
      end
      if (err != a.err) begin
        fail($sformatf("answer to register %03h has err %0b, expected %0b", a.address, err, a.err));
      end
      if (a.at_least && handle < a.value) begin
        fail($sformatf("answer to register %03h reads %08h, expected at least %08h", a.address, handle, a.value));
      end
      else if (!a.any && !a.at_least && handle != a.value) begin
        fail($sformatf("answer to register %03h reads %08h, expected %08h", a.address, handle, a.value));
      end
    endfunction

    function void header_beat(bit [255:0] data, bit [31:0] handle, bit [1:0] err);
      rob_packet p;
      bit [1:0] expected_err = 0;
      headers_sent++;
      if (list_broken && (retired.exists(handle) || !by_handle.exists(handle))) begin
        $display("BENCH INFO cycle %0d: stray header %08h after an uncorrectable link error", cycle, handle);
        return;
      end
      if (retired.exists(handle)) begin
        fail($sformatf("header of slot %0d domain %0d (handle %08h) sent a second time", retired[handle].slot,
                       retired[handle].domain, handle));
        return;
      end
      if (!by_handle.exists(handle)) begin
        fail($sformatf("header with handle %08h matches no packet", handle));
        return;
      end
      p = by_handle[handle];
      if (domain_list[p.domain][0] != p) begin
        fail($sformatf("domain %0d: header of slot %0d (handle %08h) left before slot %0d (handle %08h)",
                       p.domain, p.slot, handle, domain_list[p.domain][0].slot, domain_list[p.domain][0].handle));
      end
      if (!p.complete()) begin
        fail($sformatf("header of slot %0d left with %0d of %0d writes", p.slot, p.received, p.expected));
      end
      if (headers_blocked) begin
        fail($sformatf("header of slot %0d left while release is disabled", p.slot));
      end
      for (int f = 0; f < FIELDS; f++) begin
        bit [15:0] got = data[16*f +: 16];
        bit matched = 0;
        string allowed = "";
        if (p.tag[f] == 0) begin
          matched = got == 0;
          allowed = "0000";
        end
        for (int q = 0; q < PORTS && !matched; q++) begin
          if (p.has[f][q]) begin
            bit [15:0] want = p.value[f][q];
            int flipped = $countones(p.flips[f][q]);
            if (flipped >= 2) begin
              want = want ^ p.flips[f][q][15:0];
            end
            allowed = {allowed, $sformatf(" %04h", want)};
            if (got == want) begin
              matched = 1;
              if (flipped == 1) begin
                expected_err[0] = 1;
              end
              if (flipped >= 2) begin
                expected_err[1] = 1;
              end
            end
          end
        end
        if (!matched) begin
          fail($sformatf("slot %0d field %0d reads %04h, allowed%s", p.slot, f, got, allowed));
        end
      end
      if (err != expected_err) begin
        fail($sformatf("slot %0d header err %02b, expected %02b", p.slot, err, expected_err));
      end
      if (err[0]) begin
        count(REG_DATA_CORRECTED);
      end
      if (err[1]) begin
        count(REG_DATA_UNCORRECTABLE);
      end
      if (p.link_flips == 1) begin
        count(REG_LINK_CORRECTED);
      end
      else if (p.link_flips >= 2) begin
        count(REG_LINK_UNCORRECTABLE);
        list_broken = 1;
      end

      check_fairness(p.domain);

      // Retire
      foreach (domain_list[p.domain][i]) begin
        if (domain_list[p.domain][i] == p) begin
          domain_list[p.domain].delete(i);
          break;
        end
      end
      by_handle.delete(handle);
      retired[handle] = p;
      head_since[p.domain] = cycle;
      overtaken[p.domain] = 0;
      if (slot_packet[p.slot] == p) begin
        slot_packet[p.slot] = null;
        eligible_edge[p.slot] = p.visible_edge + TOKEN_REUSE_EDGES;
      end
    endfunction

    // Round robin: a domain whose head has been complete for a while is passed by at most one
    // header of every other domain, plus the pops in flight
    function void check_fairness(int sender);
      for (int d = 0; d < DOMAINS; d++) begin
        rob_packet h;
        int ready_edge;
        if (d == sender || domain_list[d].size() == 0) begin
          continue;
        end
        h = domain_list[d][0];
        if (!h.complete()) begin
          continue;
        end
        ready_edge = (h.complete_edge > head_since[d]) ? h.complete_edge : head_since[d];
        if (ready_edge + 20 > cycle) begin
          continue;
        end
        overtaken[d]++;
        if (overtaken[d] == 80) begin
          fail($sformatf("domain %0d: complete head slot %0d passed over by 80 headers", d, h.slot));
        end
      end
    endfunction

    // Queries for the bench

    function int ready_domains(int settle_edge);
      int n = 0;
      for (int d = 0; d < DOMAINS; d++) begin
        if (domain_list[d].size() > 0 && domain_list[d][0].complete() && domain_list[d][0].complete_edge <= settle_edge) begin
          n++;
        end
      end
      return n;
    endfunction

    function int releasable_headers();
      int n = 0;
      for (int d = 0; d < DOMAINS; d++) begin
        foreach (domain_list[d][i]) begin
          if (!domain_list[d][i].complete()) begin
            break;
          end
          n++;
        end
      end
      return n;
    endfunction

    function int live_packets();
      return by_handle.num();
    endfunction

    function bit is_live(int s);
      return slot_packet[s] != null && !slot_packet[s].complete();
    endfunction

  endclass

endpackage
