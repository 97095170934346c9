// Ordering lists of the 64 domains and the two-stage release loop
//
// Each domain keeps its head, tail, non-empty and single-slot flags in registers, and the links
// between its slots sit in one link SRAM, one (14,9) lane per slot. In P0 a round-robin arbiter
// picks a domain whose head is complete and issues the bank read and the link read for that
// head. In P1 the raw link comes back and is held with the new head's complete bit, looked up
// in the 512-bit complete register, in a small lookup register, which the arbiter reads
// directly and which reaches head_q and head_complete one edge later. A link with a nonzero
// syndrome is replayed one cycle later with the corrected value, and its complete bit takes the
// same one-edge detour, while the domain is held out of P0.
module rob_release_lists
  import rob_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,

  input  logic                        append_valid,
  input  logic [8:0]                  append_slot,
  input  logic [5:0]                  append_domain,

  input  logic [BANKS-1:0]            event_complete,
  input  logic [BANKS-1:0][6:0]       event_row,
  input  logic [BANKS-1:0][5:0]       event_domain,

  input  logic                        release_enable,
  input  logic                        release_allow,

  input  logic                        link_inject_valid,
  input  logic [13:0]                 link_inject_flip,
  output logic                        link_inject_used,

  output logic [BANKS-1:0]            rd_valid,
  output logic [6:0]                  rd_row,
  output logic                        issue_valid,
  output logic [8:0]                  issue_slot,

  output logic                        link_corrected,
  output logic                        link_uncorrectable
);

  // A completion event in the input register names this slot now
  function automatic logic completes_now(
    input logic [8:0]            slot,
    input logic [BANKS-1:0]      complete,
    input logic [BANKS-1:0][6:0] row
  );
    return complete[slot[1:0]] & (row[slot[1:0]] == slot[8:2]);
  endfunction

  // Complete bit of a slot, as an AND-OR on the one-hot octal digits of the slot number, which
  // is shallower than a mux tree on the late link bits
  function automatic logic complete_bit(input logic [8:0] slot, input logic [SLOTS-1:0] complete);
    logic [7:0]  high;
    logic [7:0]  middle;
    logic [7:0]  low;
    logic [63:0] by_low;
    logic [7:0]  by_middle;
    high = 8'(1) << slot[8:6];
    middle = 8'(1) << slot[5:3];
    low = 8'(1) << slot[2:0];
    for (int k = 0; k < 64; k++) begin
      by_low[k] = |(complete[8*k +: 8] & low);
    end
    for (int k = 0; k < 8; k++) begin
      by_middle[k] = |(by_low[8*k +: 8] & middle);
    end
    return |(by_middle & high);
  endfunction

  // List state
  logic [8:0]         head_q [DOMAINS];
  logic [8:0]         tail_q [DOMAINS];
  logic [DOMAINS-1:0] nonempty_q;
  logic [DOMAINS-1:0] single_q;
  logic [DOMAINS-1:0] head_complete_q;
  logic [SLOTS-1:0]   complete_q;

  // Pop and replay stages
  logic               p1_valid_q;
  logic [DOMAINS-1:0] p1_domain_onehot_q;
  logic [5:0]         p1_domain_q;
  logic [8:0]         p1_slot_q;
  logic               p1_is_tail_q;
  logic               replay_valid_q;
  logic [DOMAINS-1:0] replay_domain_onehot_q;
  logic [8:0]         replay_link_q;
  logic               replay_uncorrectable_q;
  logic               replay_single_q;

  // Lookup registers, one edge behind P1 and behind the replay. The complete bit is kept once
  // per group of eight domains to spare the arbiter a fanout of 64.
  localparam int GROUPS = DOMAINS / 8;

  logic [DOMAINS-1:0] lookup_domain_onehot_q;
  logic [5:0]         lookup_domain_q;
  logic [8:0]         lookup_head_q;
  logic [GROUPS-1:0]  lookup_complete_q;
  logic [DOMAINS-1:0] replay_done_onehot_q;
  logic [GROUPS-1:0]  replay_complete_q;
  logic [DOMAINS-1:0] fresh_complete;

  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      fresh_complete[d] = (lookup_domain_onehot_q[d] & lookup_complete_q[d / 8])
                        | (replay_done_onehot_q[d] & replay_complete_q[d / 8]);
    end
  end

  logic [BANKS-1:0]   rd_valid_q;
  logic [6:0]         rd_row_q;

  // P0 arbitration. A domain is busy while it is in P1 or waits for its replay, and a head
  // that P1 has just looked up requests straight from the lookup register.
  localparam int PAYLOAD_BITS = 18;

  logic [DOMAINS-1:0]                   busy;
  logic [DOMAINS-1:0]                   request;
  logic [DOMAINS-1:0][PAYLOAD_BITS-1:0] payload;
  logic [DOMAINS-1:0]                   grant;
  logic                                 grant_any;
  logic [PAYLOAD_BITS-1:0]              selected;
  logic                                 issue;
  logic [8:0]                           head_selected;
  logic [5:0]                           grant_domain;
  logic [1:0]                           selected_in_buffer;
  logic                                 selected_single;
  logic [DOMAINS-1:0]                   head_in_buffer [2];
  logic [DOMAINS-1:0]                   append_onehot;

  logic [PAYLOAD_BITS-1:0]              lookup_payload;
  logic                                 lookup_single;
  logic [1:0]                           lookup_in_buffer;
  logic                                 lookup_event;

  assign busy = p1_domain_onehot_q | replay_domain_onehot_q;
  assign request = (head_complete_q | fresh_complete) & ~busy;

  // The domain in the lookup register offers its new head from there, because head_q takes
  // it only on the next edge. This keeps the link SRAM's data off the 576 head_q inputs.
  assign lookup_single = |(single_q & lookup_domain_onehot_q & ~append_onehot);
  assign lookup_payload = {lookup_single, lookup_in_buffer, lookup_domain_q, lookup_head_q};

  // A record for the domain on this edge moves its tail, so its head is then not the tail
  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      payload[d] = {single_q[d] & ~append_onehot[d], head_in_buffer[1][d], head_in_buffer[0][d],
                    6'(d), head_q[d]};
    end
  end

  rob_release_arbiter #(
    .WIDTH        (DOMAINS),
    .PAYLOAD_BITS (PAYLOAD_BITS)
  ) u_arbiter (
    .clk              (clk),
    .reset_n          (reset_n),
    .request          (request),
    .advance          (issue),
    .payload          (payload),
    .override         (lookup_domain_onehot_q),
    .override_payload (lookup_payload),
    .grant            (grant),
    .grant_any        (grant_any),
    .selected         (selected)
  );

  assign issue = grant_any & release_enable & release_allow;
  assign head_selected = selected[8:0];
  assign grant_domain = selected[14:9];
  assign selected_in_buffer = selected[16:15];
  assign selected_single = selected[17];

  // Link storage
  logic        link_write;
  logic [13:0] append_code;
  logic [13:0] append_code_clean;
  logic [8:0]  append_tail;
  logic        append_nonempty;
  logic        append_after_pop;
  logic [63:0] link_row_data;
  logic        buffer_hit;
  logic [13:0] buffer_code;
  logic        sram_write_enable;
  logic [6:0]  sram_write_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_write_mask;
  logic [1:0]  buffer_valid;
  logic [6:0]  buffer_row [2];
  logic [1:0]  read_blocked;

  rob_release_link_buffer u_link_buffer (
    .clk                (clk),
    .reset_n            (reset_n),
    .write_valid        (link_write),
    .write_row          (append_tail[8:2]),
    .write_lane         (append_tail[1:0]),
    .write_code         (append_code),
    .read_blocked       (read_blocked),
    .entry_valid        (buffer_valid),
    .entry_row          (buffer_row),
    .lookup_row         (p1_slot_q[8:2]),
    .lookup_lane        (p1_slot_q[1:0]),
    .lookup_hit         (buffer_hit),
    .lookup_code        (buffer_code),
    .sram_write_enable  (sram_write_enable),
    .sram_write_address (sram_write_address),
    .sram_write_data    (sram_write_data),
    .sram_write_mask    (sram_write_mask)
  );

  // A buffered row that P0 reads on this edge must wait, because a read and a write of one
  // row on one edge return the old word. Every head row is compared with both buffered rows
  // ahead of the arbiter, which hands out the granted domain's result with its head.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      for (int d = 0; d < DOMAINS; d++) begin
        head_in_buffer[e][d] = head_q[d][8:2] == buffer_row[e];
      end
      lookup_in_buffer[e] = lookup_head_q[8:2] == buffer_row[e];
      read_blocked[e] = issue & buffer_valid[e] & selected_in_buffer[e];
    end
  end

  rob_sram_128x64 u_link_sram (
    .clk           (clk),
    .read_enable   (issue),
    .read_address  (head_selected[8:2]),
    .read_data     (link_row_data),
    .write_enable  (sram_write_enable),
    .write_address (sram_write_address),
    .write_data    (sram_write_data),
    .write_mask    (sram_write_mask)
  );

  // P1 link follow
  logic [8:0]  p1_tail;
  logic        p1_append_same;
  logic [13:0] p1_code;
  logic [8:0]  p1_link;
  logic [8:0]  p1_link_corrected;
  logic        p1_link_single;
  logic        p1_link_double;
  logic        p1_replay;
  logic        p1_link_complete;
  logic        replay_link_complete;

  // An append on the P0 edge has already moved the tail, so a pop that races it is registered
  // as a pop with a successor, and its link comes from the write buffer.
  assign p1_tail = tail_q[p1_domain_q];
  assign p1_append_same = append_valid & (append_domain == p1_domain_q);

  // The selects are ready long before the SRAM data, so the lane and buffer pick is written as
  // one AND-OR level rather than a mux tree.
  logic [4:0] code_select;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      code_select[lane] = ~buffer_hit & (p1_slot_q[1:0] == 2'(lane));
    end
    code_select[4] = buffer_hit;
    p1_code = buffer_code & {14{code_select[4]}};
    for (int lane = 0; lane < 4; lane++) begin
      p1_code |= link_row_data[16*lane +: 14] & {14{code_select[lane]}};
    end
  end
  assign p1_link = p1_code[8:0];

  rob_secded_14_9_decode u_link_decode (
    .codeword      (p1_code),
    .data          (p1_link_corrected),
    .corrected     (p1_link_single),
    .uncorrectable (p1_link_double)
  );

  // A tail's lane was never written, so its syndrome is not looked at. A nonzero syndrome
  // still lets the raw link into head_q on this edge, but the domain stays busy for one more
  // cycle, and the replay writes the corrected head on the next edge.
  assign p1_replay = p1_valid_q & ~p1_is_tail_q & (p1_link_single | p1_link_double);

  // An event in the input register reaches complete_q only on this edge, so the lookup also
  // takes it directly. Otherwise a slot completing as it becomes head would be missed. The
  // SRAM's lane and the buffered link are looked up apart, and the buffer pick comes last,
  // because the SRAM data is the latest input of the loop.
  logic [8:0] sram_link;
  logic       sram_link_complete;
  logic       buffer_link_complete;

  always_comb begin
    sram_link = '0;
    for (int lane = 0; lane < 4; lane++) begin
      sram_link |= link_row_data[16*lane +: 9] & {9{p1_slot_q[1:0] == 2'(lane)}};
    end
  end

  assign sram_link_complete = complete_bit(sram_link, complete_q)
                            | completes_now(sram_link, event_complete, event_row);
  assign buffer_link_complete = complete_bit(buffer_code[8:0], complete_q)
                              | completes_now(buffer_code[8:0], event_complete, event_row);
  assign p1_link_complete = buffer_hit ? buffer_link_complete : sram_link_complete;
  assign replay_link_complete = complete_bit(replay_link_q, complete_q)
                              | completes_now(replay_link_q, event_complete, event_row);

  // head_q still holds the popped slot for the domain in the lookup register, so an event for
  // its new head is matched against the lookup register instead
  assign lookup_event = completes_now(lookup_head_q, event_complete, event_row);

  // Append
  logic [DOMAINS-1:0] head_event;

  assign append_onehot = append_valid ? DOMAINS'(1) << append_domain : '0;
  assign append_tail = tail_q[append_domain];
  assign append_nonempty = nonempty_q[append_domain];

  // The new slot follows the tail that P1 is popping on this edge, so it becomes the head
  // directly and no link is written.
  assign append_after_pop = p1_valid_q & p1_is_tail_q & (p1_domain_q == append_domain);
  assign link_write = append_valid & append_nonempty & ~append_after_pop;

  rob_secded_14_9_encode u_link_encode (
    .data     (append_slot),
    .codeword (append_code_clean)
  );

  assign append_code = append_code_clean ^ (link_inject_valid ? link_inject_flip : 14'd0);
  assign link_inject_used = link_write & link_inject_valid;

  // An event names its domain's head. We look up the head of the event's own domain, which
  // is one 64-to-1 mux per bank instead of a comparator per domain.
  logic [BANKS-1:0] names_head;

  always_comb begin
    head_event = '0;
    for (int b = 0; b < BANKS; b++) begin
      names_head[b] = event_complete[b]
                    & nonempty_q[event_domain[b]]
                    & (head_q[event_domain[b]] == {event_row[b], 2'(b)});
      head_event |= names_head[b] ? DOMAINS'(1) << event_domain[b] : '0;
    end
  end

  // Head and tail. A replay overrides the raw link in the lookup register for its domain.
  always_ff @(posedge clk) begin
    for (int d = 0; d < DOMAINS; d++) begin
      if (replay_domain_onehot_q[d]) begin
        head_q[d] <= replay_link_q;
      end
      else if (lookup_domain_onehot_q[d]) begin
        head_q[d] <= lookup_head_q;
      end
      else if (append_onehot[d] && (!nonempty_q[d] || append_after_pop)) begin
        head_q[d] <= append_slot;
      end

      if (append_onehot[d]) begin
        tail_q[d] <= append_slot;
      end
    end
  end

  // The single-slot flag saves P0 a comparison of head and tail. P1 and the replay compare the
  // new head with the tail, and a record for the domain on the same edge makes it two slots.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      nonempty_q <= '0;
      single_q <= '0;
      head_complete_q <= '0;
    end
    else begin
      for (int d = 0; d < DOMAINS; d++) begin
        if (append_onehot[d]) begin
          nonempty_q[d] <= 1'b1;
        end
        else if (p1_domain_onehot_q[d] && p1_is_tail_q) begin
          nonempty_q[d] <= 1'b0;
        end

        if (append_onehot[d]) begin
          single_q[d] <= ~nonempty_q[d] | append_after_pop;
        end
        else if (replay_domain_onehot_q[d]) begin
          single_q[d] <= replay_single_q;
        end
        else if (p1_domain_onehot_q[d]) begin
          single_q[d] <= ~p1_is_tail_q & (p1_link == p1_tail);
        end

        // A popped domain reads its new head_complete from a lookup register for one cycle,
        // and the register's value lands here on the next edge with any event for the new
        // head captured meanwhile.
        if (replay_domain_onehot_q[d] || p1_domain_onehot_q[d]) begin
          head_complete_q[d] <= 1'b0;
        end
        else if (lookup_domain_onehot_q[d]) begin
          head_complete_q[d] <= lookup_complete_q[d / 8] | lookup_event;
        end
        else if (replay_done_onehot_q[d]) begin
          head_complete_q[d] <= replay_complete_q[d / 8] | head_event[d];
        end
        else if (append_onehot[d] && !nonempty_q[d]) begin
          head_complete_q[d] <= 1'b0;
        end
        else if (head_event[d]) begin
          head_complete_q[d] <= 1'b1;
        end
      end
    end
  end

  // Complete register. Its bits are read only for slots in a list, and every slot is
  // cleared on its append, so the register needs no reset.
  logic [SLOTS-1:0] appended;
  logic [SLOTS-1:0] completed;

  assign appended = append_valid ? SLOTS'(1) << append_slot : '0;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int row = 0; row < SLOTS / BANKS; row++) begin
        completed[BANKS*row + b] = event_complete[b] & (event_row[b] == 7'(row));
      end
    end
  end

  always_ff @(posedge clk) begin
    complete_q <= ~appended & (complete_q | completed);
  end

  // Stage registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p1_valid_q <= 1'b0;
      p1_domain_onehot_q <= '0;
      replay_valid_q <= 1'b0;
      replay_domain_onehot_q <= '0;
      replay_done_onehot_q <= '0;
      lookup_domain_onehot_q <= '0;
      rd_valid_q <= '0;
    end
    else begin
      p1_valid_q <= issue;
      p1_domain_onehot_q <= issue ? grant : '0;
      replay_valid_q <= p1_replay;
      replay_domain_onehot_q <= p1_replay ? p1_domain_onehot_q : '0;
      replay_done_onehot_q <= replay_domain_onehot_q;
      lookup_domain_onehot_q <= p1_is_tail_q ? '0 : p1_domain_onehot_q;
      rd_valid_q <= issue ? BANKS'(1) << head_selected[1:0] : '0;
    end
  end

  always_ff @(posedge clk) begin
    lookup_domain_q <= p1_domain_q;
    lookup_head_q <= p1_link;
    for (int g = 0; g < GROUPS; g++) begin
      lookup_complete_q[g] <= p1_link_complete & |p1_domain_onehot_q[8*g +: 8];
      replay_complete_q[g] <= replay_link_complete & |replay_domain_onehot_q[8*g +: 8];
    end
  end

  // The read row loads on every edge, which keeps it apart from p1_slot_q, so that the two do
  // not merge into one flip-flop that both the port and P1 would load.
  always_ff @(posedge clk) begin
    rd_row_q <= head_selected[8:2];

    if (issue) begin
      p1_domain_q <= grant_domain;
      p1_slot_q <= head_selected;
      p1_is_tail_q <= selected_single;
    end

    if (p1_replay) begin
      replay_link_q <= p1_link_corrected;
      replay_uncorrectable_q <= p1_link_double;
      replay_single_q <= (p1_link_corrected == p1_tail) & ~p1_append_same;
    end
  end

  assign rd_valid = rd_valid_q;
  assign rd_row = rd_row_q;
  assign issue_valid = p1_valid_q;
  assign issue_slot = p1_slot_q;

  assign link_corrected = replay_valid_q & ~replay_uncorrectable_q;
  assign link_uncorrectable = replay_valid_q & replay_uncorrectable_q;

  // Checks start with the first reset, since simulation may start from random register values
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_on <= 1'b1;
    end
  end

  // Protocol rules
  always_ff @(posedge clk) begin
    if (reset_n && checks_on) begin
      assert (!(p1_valid_q && replay_valid_q && (p1_domain_onehot_q & replay_domain_onehot_q) != '0));
      assert (!(append_valid && append_after_pop && !append_nonempty));
      assert (!(p1_valid_q && p1_is_tail_q != (p1_tail == p1_slot_q)));
    end
  end

endmodule
