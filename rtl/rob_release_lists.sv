// Ordering lists of the 64 domains and the two-stage release loop
//
// Each domain keeps its head, tail and non-empty flag in registers, and the links between its
// slots sit in one link SRAM, one (14,9) lane per slot. In P0 a round-robin arbiter picks a
// domain whose head is complete and issues the bank read and the link read for that head. In
// P1 the raw link comes back, the head moves to it and head_complete is looked up in the
// 512-bit complete register. A link with a nonzero syndrome is replayed one cycle later with
// the corrected value, while the domain is held out of P0.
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

  // List state
  logic [8:0]         head_q [DOMAINS];
  logic [8:0]         tail_q [DOMAINS];
  logic [DOMAINS-1:0] nonempty_q;
  logic [DOMAINS-1:0] head_complete_q;
  logic [SLOTS-1:0]   complete_q;

  // Pop and replay stages
  logic               p1_valid_q;
  logic [DOMAINS-1:0] p1_domain_onehot_q;
  logic [5:0]         p1_domain_q;
  logic [8:0]         p1_slot_q;
  logic               replay_valid_q;
  logic [DOMAINS-1:0] replay_domain_onehot_q;
  logic [8:0]         replay_link_q;
  logic               replay_uncorrectable_q;

  // A domain is busy while it is in P1 or waits for its replay
  logic [DOMAINS-1:0] busy_q;

  logic [BANKS-1:0]   rd_valid_q;
  logic [6:0]         rd_row_q;

  // P0 arbitration
  logic [DOMAINS-1:0] request;
  logic [DOMAINS-1:0] grant;
  logic               grant_any;
  logic               issue;
  logic [8:0]         head_selected;
  logic [5:0]         grant_domain;

  assign request = head_complete_q & ~busy_q;

  rob_release_arbiter #(
    .WIDTH (DOMAINS)
  ) u_arbiter (
    .clk       (clk),
    .reset_n   (reset_n),
    .request   (request),
    .advance   (issue),
    .grant     (grant),
    .grant_any (grant_any)
  );

  assign issue = grant_any & release_enable & release_allow;

  always_comb begin
    head_selected = '0;
    grant_domain = '0;
    for (int d = 0; d < DOMAINS; d++) begin
      head_selected |= head_q[d] & {9{grant[d]}};
      grant_domain |= 6'(d) & {6{grant[d]}};
    end
  end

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
  // ahead of the arbiter, so that only an AND-OR of the grant is left after it.
  logic [DOMAINS-1:0] head_in_buffer [2];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      for (int d = 0; d < DOMAINS; d++) begin
        head_in_buffer[e][d] = head_q[d][8:2] == buffer_row[e];
      end
      read_blocked[e] = issue & buffer_valid[e] & |(grant & head_in_buffer[e]);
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
  logic        p1_is_tail;
  logic [13:0] p1_code;
  logic [8:0]  p1_link;
  logic [8:0]  p1_link_corrected;
  logic        p1_link_single;
  logic        p1_link_double;
  logic        p1_replay;
  logic        p1_link_complete;
  logic        replay_link_complete;

  // An append on the P0 edge has already moved the tail, so a pop that races it is seen here
  // as a pop with a successor, and its link comes from the write buffer.
  assign p1_tail = tail_q[p1_domain_q];
  assign p1_is_tail = p1_tail == p1_slot_q;

  assign p1_code = buffer_hit ? buffer_code : link_row_data[16*p1_slot_q[1:0] +: 14];
  assign p1_link = p1_code[8:0];

  rob_secded_14_9_decode u_link_decode (
    .codeword      (p1_code),
    .data          (p1_link_corrected),
    .corrected     (p1_link_single),
    .uncorrectable (p1_link_double)
  );

  // A tail's lane was never written, so its syndrome is not looked at. A nonzero syndrome
  // still lets the raw link into head_q on this edge, but the domain stays busy for one more
  // cycle and the replay writes the corrected head and head_complete on the next edge.
  assign p1_replay = p1_valid_q & ~p1_is_tail & (p1_link_single | p1_link_double);

  // An event in the input register reaches complete_q only on this edge, so the lookup also
  // takes it directly. Otherwise a slot completing as it becomes head would be missed.
  assign p1_link_complete = complete_q[p1_link] | completes_now(p1_link, event_complete, event_row);
  assign replay_link_complete = complete_q[replay_link_q]
                              | completes_now(replay_link_q, event_complete, event_row);

  // Append
  logic [DOMAINS-1:0] append_onehot;
  logic [DOMAINS-1:0] head_event;

  assign append_onehot = append_valid ? DOMAINS'(1) << append_domain : '0;
  assign append_tail = tail_q[append_domain];
  assign append_nonempty = nonempty_q[append_domain];

  // The new slot follows the tail that P1 is popping on this edge, so it becomes the head
  // directly and no link is written.
  assign append_after_pop = p1_valid_q & p1_is_tail & (p1_domain_q == append_domain);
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

  // Head and tail. P1 and the replay never name the same domain, because P0 skips a domain
  // that is in P1, and the replay follows P1 directly.
  always_ff @(posedge clk) begin
    for (int d = 0; d < DOMAINS; d++) begin
      if (replay_domain_onehot_q[d]) begin
        head_q[d] <= replay_link_q;
      end
      else if (p1_domain_onehot_q[d] && !p1_is_tail) begin
        head_q[d] <= p1_link;
      end
      else if (append_onehot[d] && (!nonempty_q[d] || append_after_pop)) begin
        head_q[d] <= append_slot;
      end

      if (append_onehot[d]) begin
        tail_q[d] <= append_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      nonempty_q <= '0;
      head_complete_q <= '0;
    end
    else begin
      for (int d = 0; d < DOMAINS; d++) begin
        if (append_onehot[d]) begin
          nonempty_q[d] <= 1'b1;
        end
        else if (p1_domain_onehot_q[d] && p1_is_tail) begin
          nonempty_q[d] <= 1'b0;
        end

        if (replay_domain_onehot_q[d]) begin
          head_complete_q[d] <= replay_link_complete;
        end
        else if (p1_domain_onehot_q[d]) begin
          head_complete_q[d] <= ~p1_is_tail & p1_link_complete;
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
      rd_valid_q <= '0;
      busy_q <= '0;
    end
    else begin
      p1_valid_q <= issue;
      p1_domain_onehot_q <= issue ? grant : '0;
      replay_valid_q <= p1_replay;
      replay_domain_onehot_q <= p1_replay ? p1_domain_onehot_q : '0;
      busy_q <= (issue ? grant : '0) | (p1_replay ? p1_domain_onehot_q : '0);
      rd_valid_q <= issue ? BANKS'(1) << head_selected[1:0] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      p1_domain_q <= grant_domain;
      p1_slot_q <= head_selected;
      rd_row_q <= head_selected[8:2];
    end

    if (p1_replay) begin
      replay_link_q <= p1_link_corrected;
      replay_uncorrectable_q <= p1_link_double;
    end
  end

  assign rd_valid = rd_valid_q;
  assign rd_row = rd_row_q;
  assign issue_valid = p1_valid_q;
  assign issue_slot = p1_slot_q;

  assign link_corrected = replay_valid_q & ~replay_uncorrectable_q;
  assign link_uncorrectable = replay_valid_q & replay_uncorrectable_q;

  // Protocol rules
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(p1_valid_q && replay_valid_q && (p1_domain_onehot_q & replay_domain_onehot_q) != '0));
      assert (!(append_valid && append_after_pop && !append_nonempty));
    end
  end

endmodule
