// Ingress: port buffers, spare ids, links and spill lanes
module qbm_ingress
  import qbm_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_early_n,

  input  logic [NUM_PORTS-1:0]                  word_valid,
  input  logic [NUM_PORTS-1:0][WORD_W-1:0]      word_data,
  input  logic [NUM_PORTS-1:0][QUEUE_W-1:0]     word_queue,
  input  logic [NUM_PORTS-1:0]                  word_spill,
  input  logic [NUM_PORTS-1:0][EPOCH_W-1:0]     word_epoch,
  input  logic [NUM_PORTS-1:0]                  word_first,
  input  logic [NUM_PORTS-1:0]                  word_last,
  input  logic [NUM_PORTS-1:0]                  word_sop,
  input  logic [NUM_PORTS-1:0]                  word_eop,
  input  logic [NUM_PORTS-1:0]                  word_abort,
  input  logic [NUM_PORTS-1:0][7:0]             word_bytes,
  output logic [NUM_PORTS-1:0]                  credit,

  input  logic                                  free_valid,
  input  logic [CELL_ID_W-1:0]                  free_id,
  output logic                                  free_take,
  input  logic                                  free_empty,

  output logic                                  link_valid,
  input  logic                                  link_ready,
  output logic                                  link_append,
  output logic [CELL_ID_W-1:0]                  link_prev,
  output logic [CELL_ID_W-1:0]                  link_id,
  output logic [META_W-1:0]                     link_meta,
  output logic [CELL_ID_W-1:0]                  link_tail,
  output logic [5:0]                            link_cells,
  output logic [QUEUE_W-1:0]                    link_queue,
  output logic [EPOCH_W-1:0]                    link_epoch,
  output logic [2:0]                            link_port,

  output logic [NUM_PORTS-1:0][NUM_BANKS-1:0]   issue_bank,
  output logic [NUM_PORTS-1:0][WORD_W-1:0]      issue_data,
  output logic [NUM_PORTS-1:0][BANK_ADDR_W-1:0] issue_addr,
  input  logic [NUM_BANKS-1:0][NUM_PORTS-1:0]   written,

  output logic [1:0]                            lane_valid,
  output logic [1:0][WORD_W-1:0]                lane_data,
  output logic [1:0][2:0]                       lane_port,
  output logic [1:0][QUEUE_W-1:0]               lane_queue,
  output logic [1:0][EPOCH_W-1:0]               lane_epoch,
  output logic [1:0][3:0]                       lane_word,
  output logic [1:0]                            lane_last,
  output logic [1:0]                            lane_sop,
  output logic [1:0]                            lane_eop,
  output logic [1:0]                            lane_abort,
  output logic [1:0][7:0]                       lane_bytes,
  input  logic [1:0]                            lane_credit,
  input  logic [1:0]                            cell_left,
  input  logic [1:0][2:0]                       cell_left_port,
  output logic [NUM_PORTS-1:0]                  spill_cell_new,
  output logic [NUM_PORTS-1:0]                  spill_packet_new,
  output logic [NUM_PORTS-1:0]                  spill_cell_gone,
  output logic [NUM_PORTS-1:0]                  spill_packet_gone,
  output logic [NUM_PORTS-1:0]                  spill_packet_sent,

  output logic [NUM_PORTS-1:0][1:0]             discards,
  output logic [NUM_PORTS-1:0][31:0]            abort_count,
  output logic [NUM_PORTS-1:0][31:0]            cut_count
);

  // Copy the reset from the release a cycle ahead, beside this unit's flops.
  logic rst_n;

  always_ff @(posedge clk) begin
    rst_n <= rst_early_n;
  end

  function automatic logic [NUM_PORTS-1:0] pick_port(input logic [NUM_PORTS-1:0] ports, input logic [NUM_PORTS-1:0] from);
    logic [NUM_PORTS-1:0] upper;
    logic [NUM_PORTS-1:0] field;
    upper = ports & from;
    field = (upper != '0) ? upper : ports;
    return field & (~field + 1'b1);
  endfunction

  function automatic logic [NUM_PORTS-1:0] above(input logic [NUM_PORTS-1:0] winner);
    return ~((winner << 1) - 1'b1);
  endfunction

  function automatic logic [2:0] port_number(input logic [NUM_PORTS-1:0] onehot);
    logic [2:0] number;
    number = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      number = number | (onehot[p] ? 3'(p) : 3'd0);
    end
    return number;
  endfunction

  logic [NUM_PORTS-1:0]                spare_load;
  logic [CELL_ID_W-1:0]                spare_id;
  logic [NUM_BANKS-1:0]                spare_bank;
  logic [NUM_PORTS-1:0]                spare_used;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] port_written;
  logic [NUM_PORTS-1:0]                offer_valid;
  logic [NUM_PORTS-1:0]                offer_append;
  logic [NUM_PORTS-1:0][CELL_ID_W-1:0] offer_prev;
  logic [NUM_PORTS-1:0][CELL_ID_W-1:0] offer_id;
  logic [NUM_PORTS-1:0][META_W-1:0]    offer_meta;
  logic [NUM_PORTS-1:0][CELL_ID_W-1:0] offer_tail;
  logic [NUM_PORTS-1:0][5:0]           offer_cells;
  logic [NUM_PORTS-1:0][QUEUE_W-1:0]   offer_queue;
  logic [NUM_PORTS-1:0][EPOCH_W-1:0]   offer_epoch;
  logic [NUM_PORTS-1:0]                link_gnt;
  logic [NUM_PORTS-1:0]                lane_req;
  logic [NUM_PORTS-1:0][1:0]           lane_ok;
  logic [NUM_PORTS-1:0]                lane_grant;
  logic                                lane_grant_lane;
  logic [1:0][1:0]                     lane_room;
  logic [1:0]                          lane_yield;
  logic [1:0]                          lane_wanted;
  logic [NUM_PORTS-1:0]                lane_close;
  logic [NUM_PORTS-1:0]                lane_close_start;
  logic [NUM_PORTS-1:0][3:0]           lane_urgency;
  logic [NUM_PORTS-1:0]                spill_valid;
  logic [NUM_PORTS-1:0]                spill_keep;
  logic [NUM_PORTS-1:0]                spill_lane;
  logic [NUM_PORTS-1:0][WORD_W-1:0]    spill_data;
  logic [NUM_PORTS-1:0][3:0]           spill_word;
  logic [NUM_PORTS-1:0]                spill_last;
  logic [NUM_PORTS-1:0]                spill_sop;
  logic [NUM_PORTS-1:0]                spill_eop;
  logic [NUM_PORTS-1:0]                spill_abort;
  logic [NUM_PORTS-1:0][7:0]           spill_bytes;
  logic [NUM_PORTS-1:0][QUEUE_W-1:0]   spill_queue;
  logic [NUM_PORTS-1:0][EPOCH_W-1:0]   spill_epoch;
  logic [NUM_PORTS-1:0]                port_cell_left;

  // turn the banks' write reports around by port
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        port_written[p][b] = written[b][p];
      end
    end
  end

  // port buffers
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    qbm_ingress_port u_port (
      .clk              (clk),
      .rst_early_n      (rst_early_n),
      .word_valid       (word_valid[p]),
      .word_data        (word_data[p]),
      .word_queue       (word_queue[p]),
      .word_spill       (word_spill[p]),
      .word_epoch       (word_epoch[p]),
      .word_first       (word_first[p]),
      .word_last        (word_last[p]),
      .word_sop         (word_sop[p]),
      .word_eop         (word_eop[p]),
      .word_abort       (word_abort[p]),
      .word_bytes       (word_bytes[p]),
      .credit           (credit[p]),
      .spare_load       (spare_load[p]),
      .spare_id         (spare_id),
      .spare_bank       (spare_bank),
      .spare_used       (spare_used[p]),
      .free_empty       (free_empty),
      .issue_bank       (issue_bank[p]),
      .issue_data       (issue_data[p]),
      .issue_addr       (issue_addr[p]),
      .written          (port_written[p]),
      .offer_valid      (offer_valid[p]),
      .offer_append     (offer_append[p]),
      .offer_prev       (offer_prev[p]),
      .offer_id         (offer_id[p]),
      .offer_meta       (offer_meta[p]),
      .offer_tail       (offer_tail[p]),
      .offer_cells      (offer_cells[p]),
      .offer_queue      (offer_queue[p]),
      .offer_epoch      (offer_epoch[p]),
      .link_gnt         (link_gnt[p]),
      .lane_req         (lane_req[p]),
      .lane_ok          (lane_ok[p]),
      .lane_grant       (lane_grant[p]),
      .lane_grant_lane  (lane_grant_lane),
      .lane_room        (lane_room),
      .lane_yield       (lane_yield),
      .lane_wanted      (lane_wanted),
      .lane_close       (lane_close[p]),
      .lane_close_start (lane_close_start[p]),
      .lane_urgency     (lane_urgency[p]),
      .spill_valid      (spill_valid[p]),
      .spill_keep       (spill_keep[p]),
      .spill_lane       (spill_lane[p]),
      .spill_data       (spill_data[p]),
      .spill_word       (spill_word[p]),
      .spill_last       (spill_last[p]),
      .spill_sop        (spill_sop[p]),
      .spill_eop        (spill_eop[p]),
      .spill_abort      (spill_abort[p]),
      .spill_bytes      (spill_bytes[p]),
      .spill_queue      (spill_queue[p]),
      .spill_epoch      (spill_epoch[p]),
      .cell_left        (port_cell_left[p]),
      .spill_cell_new   (spill_cell_new[p]),
      .spill_packet_new (spill_packet_new[p]),
      .spill_cell_gone  (spill_cell_gone[p]),
      .spill_packet_gone (spill_packet_gone[p]),
      .spill_packet_sent (spill_packet_sent[p]),
      .discards         (discards[p]),
      .abort_count      (abort_count[p]),
      .cut_count        (cut_count[p])
    );
  end

  // Hand out one free id a cycle to a port without one. A port's use clears its
  // place here a cycle after the port registers it, which keeps the ports' wires
  // out of the free list's take.
  logic [NUM_PORTS-1:0] refill_pointer;
  logic [NUM_PORTS-1:0] refill_grant;
  logic [NUM_PORTS-1:0] held;

  assign refill_grant = free_valid ? pick_port(~held, refill_pointer) : '0;
  assign free_take    = refill_grant != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_pointer <= '0;
      spare_load     <= '0;
      held           <= '0;
    end else begin
      spare_load <= refill_grant;
      held       <= (held & ~spare_used) | refill_grant;
      if (free_take) begin
        refill_pointer <= above(refill_grant);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (free_take) begin
      spare_id   <= free_id;
      spare_bank <= NUM_BANKS'(1) << free_id[3:0];
    end
  end

  // Pick one chain or append request a cycle from a registered copy of the
  // ports' offer_valid. The fields are taken a cycle later through the
  // registered grant, while the port's offer registers still hold them, so
  // the pick and the wires along the spine are not on one path.
  // A granted port shows its offer in the copy for two more cycles and is
  // passed over in them. The pass is taken from copies beside the arbiter,
  // because link_gnt is placed by the ports. The pick waits for link_ready,
  // low only in reset, because a request in flight cannot be held.
  logic [NUM_PORTS-1:0] link_pointer;
  logic [NUM_PORTS-1:0] link_pick;
  logic [NUM_PORTS-1:0] offer_seen;
  logic                 picked;
  logic [2:0]           picked_port;
  logic [NUM_PORTS-1:0] link_passed;

  assign link_passed = (picked ? NUM_PORTS'(1) << picked_port : '0)
                     | (link_valid ? NUM_PORTS'(1) << link_port : '0);
  assign link_pick   = link_ready ? pick_port(offer_seen & ~link_passed, link_pointer) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_pointer <= '0;
      link_gnt     <= '0;
      offer_seen   <= '0;
      picked       <= 1'b0;
      link_valid   <= 1'b0;
    end else begin
      offer_seen <= offer_valid;
      link_gnt   <= link_pick;
      picked     <= link_pick != '0;
      link_valid <= picked;
      if (link_pick != '0) begin
        link_pointer <= above(link_pick);
      end
    end
  end

  always_ff @(posedge clk) begin
    picked_port <= port_number(link_pick);
    link_port   <= picked_port;
  end

  // take the granted port's fields through one AND-OR
  logic                 chosen_append;
  logic [CELL_ID_W-1:0] chosen_prev;
  logic [CELL_ID_W-1:0] chosen_id;
  logic [META_W-1:0]    chosen_meta;
  logic [CELL_ID_W-1:0] chosen_tail;
  logic [5:0]           chosen_cells;
  logic [QUEUE_W-1:0]   chosen_queue;
  logic [EPOCH_W-1:0]   chosen_epoch;

  always_comb begin
    chosen_append = 1'b0;
    chosen_prev   = '0;
    chosen_id     = '0;
    chosen_meta   = '0;
    chosen_tail   = '0;
    chosen_cells  = '0;
    chosen_queue  = '0;
    chosen_epoch  = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      chosen_append = chosen_append | (link_gnt[p] & offer_append[p]);
      chosen_prev   = chosen_prev | (link_gnt[p] ? offer_prev[p] : '0);
      chosen_id     = chosen_id | (link_gnt[p] ? offer_id[p] : '0);
      chosen_meta   = chosen_meta | (link_gnt[p] ? offer_meta[p] : '0);
      chosen_tail   = chosen_tail | (link_gnt[p] ? offer_tail[p] : '0);
      chosen_cells  = chosen_cells | (link_gnt[p] ? offer_cells[p] : '0);
      chosen_queue  = chosen_queue | (link_gnt[p] ? offer_queue[p] : '0);
      chosen_epoch  = chosen_epoch | (link_gnt[p] ? offer_epoch[p] : '0);
    end
  end

  always_ff @(posedge clk) begin
    link_append <= chosen_append;
    link_prev   <= chosen_prev;
    link_id     <= chosen_id;
    link_meta   <= chosen_meta;
    link_tail   <= chosen_tail;
    link_cells  <= chosen_cells;
    link_queue  <= chosen_queue;
    link_epoch  <= chosen_epoch;
  end

  // keep the fields that stood at each pick for the check below
  localparam int OFFER_W = 1 + 3 * CELL_ID_W + META_W + 6 + QUEUE_W + EPOCH_W;

  logic [OFFER_W-1:0] offer_at_pick;
  logic [OFFER_W-1:0] offer_picked;
  logic [OFFER_W-1:0] offer_sent;

  always_comb begin
    offer_at_pick = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (link_pick[p]) begin
        offer_at_pick = {offer_append[p], offer_append[p] ? CELL_ID_W'(0) : offer_prev[p], offer_id[p], offer_meta[p],
                         offer_tail[p], offer_cells[p], offer_queue[p], offer_epoch[p]};
      end
    end
  end

  always_ff @(posedge clk) begin
    offer_picked <= offer_at_pick;
    offer_sent   <= offer_picked;
  end

  // Grant a spill lane to one port a cycle for a whole cell. A lane is open
  // when it is free, when its owner sends its last word without keeping it,
  // or when its owner announces that its next word closes its cell and a
  // waiting port is at least as urgent. A lane handed over that way carries the old
  // owner's last word and the new owner's first in back-to-back cycles. A
  // port that owns a lane is passed over, since its request register lags
  // its grant.
  logic [1:0]                 lane_busy;
  logic [1:0][NUM_PORTS-1:0]  lane_owner;
  logic [1:0][NUM_PORTS-1:0]  lane_sender;
  logic [1:0][1:0]            lane_halves;
  logic [NUM_PORTS-1:0]       lane_pointer;
  logic [1:0][NUM_PORTS-1:0]  lane_askers;
  logic [NUM_PORTS-1:0]       owners;
  logic [NUM_PORTS-1:0]       lane_pick;
  logic [1:0]                 lane_open;
  logic [1:0]                 lane_asked;
  logic [1:0]                 lane_closing;
  logic [1:0]                 lane_closing_start;
  logic [1:0]                 lane_release;
  logic [1:0]                 lane_handed;
  logic                       lane_next;

  assign owners = (lane_busy[0] ? lane_owner[0] : '0) | (lane_busy[1] ? lane_owner[1] : '0);

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        lane_askers[h][p] = lane_req[p] & lane_ok[p][h] & ~owners[p];
      end
      lane_asked[h] = lane_askers[h] != '0;
    end
  end

  // Rank the askers by urgency through pairwise compares, which keeps the
  // pick shallow: an asker is ranked first when no other asker on the lane
  // is more urgent, and an owner is outranked when some asker is at least as
  // urgent.
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] at_least;
  logic [1:0][NUM_PORTS-1:0]           ranked;
  logic [1:0]                          outranked;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int q = 0; q < NUM_PORTS; q++) begin
        at_least[p][q] = lane_urgency[p] >= lane_urgency[q];
      end
    end
    for (int h = 0; h < 2; h++) begin
      outranked[h] = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        ranked[h][p] = lane_askers[h][p];
        for (int q = 0; q < NUM_PORTS; q++) begin
          ranked[h][p] = ranked[h][p] & (~lane_askers[h][q] | at_least[p][q]);
          outranked[h] = outranked[h] | (lane_askers[h][p] & lane_owner[h][q] & at_least[p][q]);
        end
      end
    end
  end

  // find the closing owners
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      lane_closing[h]       = 1'b0;
      lane_closing_start[h] = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        lane_closing[h]       = lane_closing[h] | (lane_owner[h][p] & lane_close[p]);
        lane_closing_start[h] = lane_closing_start[h] | (lane_owner[h][p] & lane_close_start[p]);
      end
    end
  end

  // Hand a closing lane over to a port that is at least as urgent, so that
  // the port with the most words waiting gets the next cell. A closing owner
  // that yields but loses the one pick of the cycle to the other lane gives
  // its lane up after its last word instead.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      lane_yield[h] = lane_busy[h] & lane_closing[h] & outranked[h];
      lane_open[h]  = ~lane_busy[h] | lane_release[h] | lane_yield[h];
    end
  end

  assign lane_next      = ~(lane_open[0] & lane_asked[0]);
  assign lane_handed[0] = lane_yield[0];
  assign lane_handed[1] = lane_yield[1] & lane_next;

  // pick for both lanes, then take the one for the lane chosen
  logic [1:0][NUM_PORTS-1:0] lane_choice;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      lane_choice[h] = (lane_open[h] & lane_asked[h]) ? pick_port(ranked[h], lane_pointer) : '0;
    end
  end

  assign lane_pick = lane_choice[lane_next];

  // tell the owners whether another port waits for their lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_wanted <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        lane_wanted[h] <= (lane_askers[h] & ~lane_pick) != '0;
      end
    end
  end

  // Take the sender's word into the lane register through a one-hot select.
  // The sender is the owner, or the old owner with its last word in the
  // cycle after a handover.
  logic [1:0]                lane_take;
  logic [1:0]                lane_take_last;
  logic [1:0]                lane_take_start;
  logic [1:0][2:0]           taken_port;
  logic [1:0][WORD_W-1:0]    taken_data;
  logic [1:0][QUEUE_W-1:0]   taken_queue;
  logic [1:0][EPOCH_W-1:0]   taken_epoch;
  logic [1:0][3:0]           taken_word;
  logic [1:0]                taken_sop;
  logic [1:0]                taken_eop;
  logic [1:0]                taken_abort;
  logic [1:0][7:0]           taken_bytes;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      lane_take[h]       = 1'b0;
      lane_take_last[h]  = 1'b0;
      lane_take_start[h] = 1'b0;
      lane_release[h]    = 1'b0;
      taken_port[h]      = '0;
      taken_data[h]      = '0;
      taken_queue[h]     = '0;
      taken_epoch[h]     = '0;
      taken_word[h]      = '0;
      taken_sop[h]       = 1'b0;
      taken_eop[h]       = 1'b0;
      taken_abort[h]     = 1'b0;
      taken_bytes[h]     = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        lane_sender[h][p] = spill_valid[p] & (spill_lane[p] == h[0]);
        lane_release[h]   = lane_release[h] | (lane_owner[h][p] & spill_valid[p] & spill_last[p] & ~spill_keep[p]);
        if (lane_sender[h][p]) begin
          lane_take[h]       = 1'b1;
          lane_take_last[h]  = lane_take_last[h] | spill_last[p];
          lane_take_start[h] = lane_take_start[h] | (spill_word[p][1:0] == 2'd0);
          taken_port[h]      = taken_port[h] | 3'(p);
          taken_data[h]      = taken_data[h] | spill_data[p];
          taken_queue[h]     = taken_queue[h] | spill_queue[p];
          taken_epoch[h]     = taken_epoch[h] | spill_epoch[p];
          taken_word[h]      = taken_word[h] | spill_word[p];
          taken_sop[h]       = taken_sop[h] | spill_sop[p];
          taken_eop[h]       = taken_eop[h] | spill_eop[p];
          taken_abort[h]     = taken_abort[h] | spill_abort[p];
          taken_bytes[h]     = taken_bytes[h] | spill_bytes[p];
        end
      end
      lane_release[h] = lane_release[h] & lane_busy[h];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_busy       <= '0;
      lane_owner      <= '0;
      lane_pointer    <= '0;
      lane_grant      <= '0;
      lane_grant_lane <= 1'b0;
      lane_valid      <= '0;
    end else begin
      lane_grant      <= lane_pick;
      lane_grant_lane <= lane_next;
      for (int h = 0; h < 2; h++) begin
        if (lane_release[h] || (lane_yield[h] && !lane_handed[h])) begin
          lane_busy[h] <= 1'b0;
        end
      end
      if (lane_pick != '0) begin
        lane_busy[lane_next]  <= 1'b1;
        lane_owner[lane_next] <= lane_pick;
        lane_pointer          <= above(lane_pick);
      end
      lane_valid <= lane_take;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (lane_take[h]) begin
        lane_data[h]  <= taken_data[h];
        lane_port[h]  <= taken_port[h];
        lane_queue[h] <= taken_queue[h];
        lane_epoch[h] <= taken_epoch[h];
        lane_word[h]  <= taken_word[h];
        lane_last[h]  <= lane_take_last[h];
        lane_sop[h]   <= taken_sop[h];
        lane_eop[h]   <= taken_eop[h];
        lane_abort[h] <= taken_abort[h];
        lane_bytes[h] <= taken_bytes[h];
      end
    end
  end

  // Count each lane's free halves from the lane register, and give the ports
  // the count less the half starts still on their way to it: the word in the
  // senders' registers, and the closing word of a lane handed over now. A new
  // owner sends its first word in its grant cycle against this count.
  logic [1:0][1:0] halves_next;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      halves_next[h] = lane_halves[h] + 2'(lane_credit[h]) - 2'(lane_valid[h] & (lane_word[h][1:0] == 2'd0));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_halves <= {2'd3, 2'd3};
      lane_room   <= '0;
    end else begin
      lane_halves <= halves_next;
      for (int h = 0; h < 2; h++) begin
        lane_room[h] <= halves_next[h] - 2'(lane_take_start[h]) - 2'(lane_closing_start[h] & lane_handed[h]);
      end
    end
  end

  // route cell ends back to their ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_cell_left <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        port_cell_left[p] <= (cell_left[0] & (cell_left_port[0] == 3'(p))) | (cell_left[1] & (cell_left_port[1] == 3'(p)));
      end
    end
  end

  // check the spare counts, the lanes and the link requests
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        assert (!(lane_close[p] && !owners[p]));
      end
      for (int h = 0; h < 2; h++) begin
        assert ((lane_sender[h] & (lane_sender[h] - 1'b1)) == '0);
        assert (halves_next[h] >= 2'(lane_take_start[h]) + 2'(lane_closing_start[h] & lane_handed[h]));
      end
      assert ((spare_used & ~held) == '0);
      for (int h = 0; h < 2; h++) begin
        assert ((lane_owner[h] & (lane_owner[h] - 1'b1)) == '0);
        assert (!(lane_valid[h] && lane_word[h][1:0] == 2'd0 && lane_halves[h] == '0));
        assert (!(lane_handed[h] && !lane_busy[h]));
      end
      assert ((lane_owner[0] & lane_owner[1] & {NUM_PORTS{lane_busy[0] & lane_busy[1]}}) == '0);
      assert ((link_pick & link_gnt) == '0);
      assert ((link_pick & ~offer_valid) == '0);
      assert (!picked || (NUM_PORTS'(1) << picked_port) == link_gnt);
      assert (!link_valid || link_ready);
      if (link_valid) begin
        assert ({link_append, link_append ? CELL_ID_W'(0) : link_prev, link_id, link_meta, link_tail, link_cells,
                 link_queue, link_epoch} == offer_sent);
      end
    end
  end

endmodule
