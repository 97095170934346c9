// Ordering lists of the 64 domains and the two-stage release loop
//
// Each domain keeps its head, the head's successor (next), its tail and a few flags in registers,
// and the links between its slots sit in one link SRAM, one (14,9) lane per slot. In P0 a
// round-robin arbiter picks a domain whose head is complete, sends the head to the bank read and
// reads the link lane of next. In P1 next becomes the head, with its complete bit looked up from
// registers, while the raw link, the new next, only goes into a lookup register. The arbiter
// takes the new next from there for one cycle, and the checked link lands in next_q one edge later.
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

  output logic [1:0]                  link_corrected,
  output logic [1:0]                  link_uncorrectable
);

  // A completion event in the input register names this slot now
  function automatic logic completes_now(
    input logic [8:0]            slot,
    input logic [BANKS-1:0]      complete,
    input logic [BANKS-1:0][6:0] row
  );
    return complete[slot[1:0]] & (row[slot[1:0]] == slot[8:2]);
  endfunction

  // Complete bit of a slot, as an AND-OR on the one-hot octal digits of the slot number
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

  // List state. The pair flag says that next is the tail, and it is read only when the
  // domain holds more than one slot.
  logic [8:0]         head_q [DOMAINS];
  logic [8:0]         next_q [DOMAINS];
  logic [8:0]         tail_q [DOMAINS];
  logic [DOMAINS-1:0] nonempty_q;
  logic [DOMAINS-1:0] single_q;
  logic [DOMAINS-1:0] pair_q;
  logic [DOMAINS-1:0] head_complete_q;
  logic [SLOTS-1:0]   complete_q;

  // Pop stage
  logic               p1_valid_q;
  logic [DOMAINS-1:0] p1_domain_onehot_q;
  logic [5:0]         p1_domain_q;
  logic [8:0]         p1_slot_q;
  logic [8:0]         p1_next_q;
  logic [8:0]         p1_append_slot_q;
  logic               p1_is_tail_q;
  logic               p1_pair_q;
  logic               p1_raced_q;

  // Lookup registers, one edge behind P1. The link error flag is kept once per group of eight
  // domains to spare the arbiter a fanout of 64.
  localparam int GROUPS = DOMAINS / 8;

  logic               lookup_valid_q;
  logic [DOMAINS-1:0] lookup_domain_onehot_q;
  logic [5:0]         lookup_domain_q;
  logic [8:0]         lookup_head_q;
  logic [13:0]        lookup_code_q;
  logic [8:0]         lookup_tail_q;
  logic [GROUPS-1:0]  lookup_error_q;

  logic [BANKS-1:0]   rd_valid_q;
  logic [6:0]         rd_row_q;
  logic [1:0]         link_corrected_q;
  logic [1:0]         link_uncorrectable_q;

  // P0 arbitration. A domain is busy while it is in P1, and for one more cycle when the link
  // that P1 read for it fails its check.
  localparam int PAYLOAD_BITS = 29;

  logic [DOMAINS-1:0]                   busy;
  logic [DOMAINS-1:0]                   request;
  logic [DOMAINS-1:0][PAYLOAD_BITS-1:0] payload;
  logic [DOMAINS-1:0]                   grant;
  logic                                 grant_any;
  logic [PAYLOAD_BITS-1:0]              selected;
  logic                                 issue;
  logic [8:0]                           head_selected;
  logic [8:0]                           next_selected;
  logic [5:0]                           grant_domain;
  logic [1:0]                           selected_in_buffer;
  logic                                 selected_single;
  logic                                 selected_pair;
  logic                                 selected_raced;
  logic [DOMAINS-1:0]                   next_in_buffer [2];
  logic [DOMAINS-1:0]                   append_onehot;

  logic [PAYLOAD_BITS-1:0]              lookup_payload;
  logic [8:0]                           lookup_next;
  logic                                 lookup_pair;
  logic [1:0]                           lookup_in_buffer;

  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      busy[d] = p1_domain_onehot_q[d] | (lookup_domain_onehot_q[d] & lookup_error_q[d / 8]);
    end
  end

  assign request = head_complete_q & ~busy;

  // The domain in the lookup register offers its new next from there, because next_q takes it
  // only on the next edge. This keeps the link SRAM's data off the 576 next_q inputs. The
  // domain holds at least two slots, so it is never single here.
  assign lookup_next = lookup_code_q[8:0];
  assign lookup_pair = (lookup_next == lookup_tail_q)
                     & ~(append_valid & (append_domain == lookup_domain_q));
  assign lookup_payload = {1'b0, lookup_pair, 1'b0, lookup_in_buffer, lookup_domain_q, lookup_next,
                           lookup_head_q};

  // A record for the domain on this edge adds a slot behind the head. A single domain popped
  // on that edge is raced, and its new head is the record's slot, which next_q takes only now.
  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      payload[d] = {single_q[d] & append_onehot[d],
                    single_q[d] ? append_onehot[d] : pair_q[d] & ~append_onehot[d],
                    single_q[d] & ~append_onehot[d],
                    next_in_buffer[1][d], next_in_buffer[0][d], 6'(d), next_q[d], head_q[d]};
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
  assign next_selected = selected[17:9];
  assign grant_domain = selected[23:18];
  assign selected_in_buffer = selected[25:24];
  assign selected_single = selected[26];
  assign selected_pair = selected[27];
  assign selected_raced = selected[28];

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
    .lookup_row         (p1_next_q[8:2]),
    .lookup_lane        (p1_next_q[1:0]),
    .lookup_hit         (buffer_hit),
    .lookup_code        (buffer_code),
    .sram_write_enable  (sram_write_enable),
    .sram_write_address (sram_write_address),
    .sram_write_data    (sram_write_data),
    .sram_write_mask    (sram_write_mask)
  );

  // A buffered row that P0 reads on this edge must wait, because a read and a write of one
  // row on one edge return the old word. Every next row is compared with both buffered rows
  // ahead of the arbiter, which hands out the granted domain's result with its next.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      for (int d = 0; d < DOMAINS; d++) begin
        next_in_buffer[e][d] = next_q[d][8:2] == buffer_row[e];
      end
      lookup_in_buffer[e] = lookup_next[8:2] == buffer_row[e];
      read_blocked[e] = issue & buffer_valid[e] & selected_in_buffer[e];
    end
  end

  rob_sram_128x64 u_link_sram (
    .clk           (clk),
    .read_enable   (issue),
    .read_address  (next_selected[8:2]),
    .read_data     (link_row_data),
    .write_enable  (sram_write_enable),
    .write_address (sram_write_address),
    .write_data    (sram_write_data),
    .write_mask    (sram_write_mask)
  );

  // P1 link follow. Only a pop that leaves the domain more than one slot needs the link it
  // read, and that link is the new next.
  logic [8:0]  p1_tail;
  logic        p1_append_same;
  logic        p1_more;
  logic [8:0]  p1_new_head;
  logic        p1_head_complete;
  logic [13:0] p1_code;
  logic        p1_link_error;

  assign p1_tail = tail_q[p1_domain_q];
  assign p1_append_same = append_valid & (append_domain == p1_domain_q);
  assign p1_more = p1_valid_q & ~p1_is_tail_q & ~p1_pair_q;
  assign p1_new_head = p1_raced_q ? p1_append_slot_q : p1_next_q;

  // An event in the input register reaches complete_q only on this edge, so the lookup also
  // takes it directly. Otherwise a slot completing as it becomes head would be missed. A raced
  // head was appended on the P0 edge, which cleared its complete bit, so only its event is
  // looked at, and the 512-to-1 lookup reads p1_next_q without a mux in front.
  assign p1_head_complete = p1_raced_q ? completes_now(p1_append_slot_q, event_complete, event_row)
                                       : complete_bit(p1_next_q, complete_q)
                                         | completes_now(p1_next_q, event_complete, event_row);

  // The selects are ready long before the SRAM data, so the lane and buffer pick is written as
  // one AND-OR level rather than a mux tree.
  logic [4:0] code_select;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      code_select[lane] = ~buffer_hit & (p1_next_q[1:0] == 2'(lane));
    end
    code_select[4] = buffer_hit;
    p1_code = buffer_code & {14{code_select[4]}};
    for (int lane = 0; lane < 4; lane++) begin
      p1_code |= link_row_data[16*lane +: 14] & {14{code_select[lane]}};
    end
  end

  // Only the syndrome is needed here, since the link is corrected from the lookup register.
  // Every lane and the buffered link are checked at once and the pick comes last, to keep the
  // pick off the SRAM data's way into the syndrome.
  logic [4:0] lane_single;
  logic [4:0] lane_double;

  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_check
    rob_secded_14_9_decode u_check (
      .codeword      (link_row_data[16*lane +: 14]),
      .data          (),
      .corrected     (lane_single[lane]),
      .uncorrectable (lane_double[lane])
    );
  end

  rob_secded_14_9_decode u_buffer_check (
    .codeword      (buffer_code),
    .data          (),
    .corrected     (lane_single[4]),
    .uncorrectable (lane_double[4])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign p1_link_error = |(code_select & (lane_single | lane_double));

  // Lookup stage. A link with a nonzero syndrome reaches next_q corrected, and the domain has
  // been held out of P0 in the cycle in which its raw value stood in the lookup register.
  logic [8:0] lookup_link_corrected;
  logic       lookup_link_single;
  logic       lookup_link_double;

  rob_secded_14_9_decode u_link_decode (
    .codeword      (lookup_code_q),
    .data          (lookup_link_corrected),
    .corrected     (lookup_link_single),
    .uncorrectable (lookup_link_double)
  );

  // Append
  logic [DOMAINS-1:0] head_event;
  logic [DOMAINS-1:0] holds_one;
  logic               append_head_link;
  logic               append_link_single;
  logic               append_link_double;

  assign append_onehot = append_valid ? DOMAINS'(1) << append_domain : '0;
  assign append_tail = tail_q[append_domain];
  assign append_nonempty = nonempty_q[append_domain];

  // The new slot follows the tail that P1 is popping on this edge, so it becomes the head
  // directly and no link is written.
  assign append_after_pop = p1_valid_q & p1_is_tail_q & (p1_domain_q == append_domain);
  assign link_write = append_valid & append_nonempty & ~append_after_pop;

  // The domain holds one slot once the pop in P1 lands, so a record's slot becomes next
  assign holds_one = single_q | (p1_pair_q ? p1_domain_onehot_q : '0);

  rob_secded_14_9_encode u_link_encode (
    .data     (append_slot),
    .codeword (append_code_clean)
  );

  assign append_code = append_code_clean ^ (link_inject_valid ? link_inject_flip : 14'd0);
  assign link_inject_used = link_write & link_inject_valid;

  // The link of a head is never read, because its successor goes into next_q from the record.
  // It is still written and decoded on its way in, so that an injected flip in it is counted
  // like one in any other link.
  assign append_head_link = link_write & holds_one[append_domain];

  /* verilator lint_off PINCONNECTEMPTY */
  rob_secded_14_9_decode u_append_check (
    .codeword      (append_code),
    .data          (),
    .corrected     (append_link_single),
    .uncorrectable (append_link_double)
  );
  /* verilator lint_on PINCONNECTEMPTY */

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

  // Head, next and tail
  always_ff @(posedge clk) begin
    for (int d = 0; d < DOMAINS; d++) begin
      if (p1_domain_onehot_q[d] && !p1_is_tail_q) begin
        head_q[d] <= p1_new_head;
      end
      else if (append_onehot[d] && (!nonempty_q[d] || append_after_pop)) begin
        head_q[d] <= append_slot;
      end

      // An empty domain takes the record's slot as well, so that P0 never reads the row of an
      // unknown next after reset
      if (lookup_domain_onehot_q[d]) begin
        next_q[d] <= lookup_link_corrected;
      end
      else if (append_onehot[d] && (holds_one[d] || !nonempty_q[d])) begin
        next_q[d] <= append_slot;
      end

      if (append_onehot[d]) begin
        tail_q[d] <= append_slot;
      end
    end
  end

  // The single-slot and pair flags save P0 the comparisons of head, next and tail. P1 takes
  // the single flag from the pop, and the lookup stage compares the new next with the tail.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      nonempty_q <= '0;
      single_q <= '0;
      pair_q <= '0;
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
        else if (p1_domain_onehot_q[d]) begin
          single_q[d] <= p1_pair_q;
        end

        if (append_onehot[d]) begin
          pair_q[d] <= holds_one[d];
        end
        else if (lookup_domain_onehot_q[d]) begin
          pair_q[d] <= lookup_link_corrected == lookup_tail_q;
        end

        // The popped slot was complete, so no event can name it while the domain is in P1
        if (p1_domain_onehot_q[d]) begin
          head_complete_q[d] <= ~p1_is_tail_q & p1_head_complete;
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
      lookup_valid_q <= 1'b0;
      lookup_domain_onehot_q <= '0;
      rd_valid_q <= '0;
      link_corrected_q <= '0;
      link_uncorrectable_q <= '0;
    end
    else begin
      p1_valid_q <= issue;
      p1_domain_onehot_q <= issue ? grant : '0;
      lookup_valid_q <= p1_more;
      lookup_domain_onehot_q <= p1_more ? p1_domain_onehot_q : '0;
      rd_valid_q <= issue ? BANKS'(1) << head_selected[1:0] : '0;
      link_corrected_q <= 2'(lookup_valid_q & lookup_link_single)
                        + 2'(append_head_link & append_link_single);
      link_uncorrectable_q <= 2'(lookup_valid_q & lookup_link_double)
                            + 2'(append_head_link & append_link_double);
    end
  end

  // A record for the domain on the P1 edge moves the tail that the lookup compares with. The
  // error flag only needs to be right for the group of the popped domain, and the group term
  // keeps the eight copies apart in synthesis.
  always_ff @(posedge clk) begin
    lookup_domain_q <= p1_domain_q;
    lookup_head_q <= p1_next_q;
    lookup_code_q <= p1_code;
    lookup_tail_q <= p1_append_same ? append_slot : p1_tail;
    for (int g = 0; g < GROUPS; g++) begin
      lookup_error_q[g] <= p1_link_error & |p1_domain_onehot_q[8*g +: 8];
    end
  end

  // The read row loads on every edge, which keeps it apart from p1_slot_q, so that the two do
  // not merge into one flip-flop that both the port and P1 would load.
  always_ff @(posedge clk) begin
    rd_row_q <= head_selected[8:2];

    p1_append_slot_q <= append_slot;

    if (issue) begin
      p1_domain_q <= grant_domain;
      p1_slot_q <= head_selected;
      p1_next_q <= next_selected;
      p1_is_tail_q <= selected_single;
      p1_pair_q <= selected_pair;
      p1_raced_q <= selected_raced;
    end
  end

  assign rd_valid = rd_valid_q;
  assign rd_row = rd_row_q;
  assign issue_valid = p1_valid_q;
  assign issue_slot = p1_slot_q;

  assign link_corrected = link_corrected_q;
  assign link_uncorrectable = link_uncorrectable_q;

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
      assert (!(append_valid && append_after_pop && !append_nonempty));
      assert (!(p1_valid_q && p1_is_tail_q != (p1_tail == p1_slot_q)));
      assert (!(p1_valid_q && !p1_is_tail_q && p1_pair_q != (p1_tail == p1_new_head)));
    end
  end

endmodule
