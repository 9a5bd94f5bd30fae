// Ingress port buffer and cell chain
module qbm_ingress_port
  import qbm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_early_n,

  input  logic                     word_valid,
  input  logic [WORD_W-1:0]        word_data,
  input  logic [QUEUE_W-1:0]       word_queue,
  input  logic                     word_spill,
  input  logic [EPOCH_W-1:0]       word_epoch,
  input  logic                     word_first,
  input  logic                     word_last,
  input  logic                     word_sop,
  input  logic                     word_eop,
  input  logic                     word_abort,
  input  logic [7:0]               word_bytes,
  output logic                     credit,

  input  logic                     spare_load,
  input  logic [CELL_ID_W-1:0]     spare_id,
  input  logic [NUM_BANKS-1:0]     spare_bank,
  output logic                     spare_used,
  input  logic                     free_empty,

  output logic [NUM_BANKS-1:0]     issue_bank,
  output logic [WORD_W-1:0]        issue_data,
  output logic [BANK_ADDR_W-1:0]   issue_addr,
  input  logic [NUM_BANKS-1:0]     written,

  output logic                     offer_valid,
  output logic                     offer_append,
  output logic [CELL_ID_W-1:0]     offer_prev,
  output logic [CELL_ID_W-1:0]     offer_id,
  output logic [META_W-1:0]        offer_meta,
  output logic [CELL_ID_W-1:0]     offer_tail,
  output logic [5:0]               offer_cells,
  output logic [QUEUE_W-1:0]       offer_queue,
  output logic [EPOCH_W-1:0]       offer_epoch,
  input  logic                     link_gnt,

  output logic                     lane_req,
  output logic [1:0]               lane_ok,
  input  logic                     lane_grant,
  input  logic                     lane_grant_lane,
  input  logic [1:0][1:0]          lane_room,
  input  logic [1:0]               lane_yield,
  input  logic [1:0]               lane_wanted,
  output logic                     lane_close,
  output logic                     lane_close_start,
  output logic [3:0]               lane_urgency,
  output logic                     spill_valid,
  output logic                     spill_keep,
  output logic                     spill_lane,
  output logic [WORD_W-1:0]        spill_data,
  output logic [3:0]               spill_word,
  output logic                     spill_last,
  output logic                     spill_sop,
  output logic                     spill_eop,
  output logic                     spill_abort,
  output logic [7:0]               spill_bytes,
  output logic [QUEUE_W-1:0]       spill_queue,
  output logic [EPOCH_W-1:0]       spill_epoch,
  input  logic                     cell_left,
  output logic                     spill_cell_new,
  output logic                     spill_packet_new,
  output logic                     spill_cell_gone,
  output logic                     spill_packet_gone,
  output logic                     spill_packet_sent,

  output logic [1:0]               discards,
  output logic [31:0]              abort_count,
  output logic [31:0]              cut_count
);

  // Copy the reset from the release a cycle ahead, beside this unit's flops.
  logic rst_n;

  always_ff @(posedge clk) begin
    rst_n <= rst_early_n;
  end

  localparam int DEPTH = PORT_FIFO_WORDS;
  localparam int PW = $clog2(DEPTH);

  function automatic logic [PW-1:0] next_entry(input logic [PW-1:0] index);
    return (index == PW'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  typedef struct packed {
    logic [WORD_W-1:0]  data;
    logic [QUEUE_W-1:0] queue_number;
    logic               spill;
    logic [EPOCH_W-1:0] epoch;
    logic               first;
    logic               last;
    logic               sop;
    logic               eop;
    logic               aborted;
    logic [7:0]         bytes;
    logic [3:0]         word;
  } entry_t;

  // input register
  logic   in_valid;
  entry_t in_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid      <= 1'b0;
      in_entry.word <= '0;
    end else begin
      in_valid <= word_valid;
      if (word_valid) begin
        in_entry.word <= word_first ? 4'd0 : in_entry.word + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      in_entry.data  <= word_data;
      in_entry.queue_number <= word_queue;
      in_entry.spill <= word_spill;
      in_entry.epoch <= word_epoch;
      in_entry.first <= word_first;
      in_entry.last  <= word_last;
      in_entry.sop   <= word_sop;
      in_entry.eop   <= word_eop;
      in_entry.aborted <= word_abort;
      in_entry.bytes <= word_bytes;
    end
  end

  assign spill_cell_new   = in_valid & in_entry.first & in_entry.spill;
  assign spill_packet_new = in_valid & in_entry.first & in_entry.spill & in_entry.sop;

  // spare cell id
  logic                 spare_valid;
  logic [CELL_ID_W-1:0] spare_q;
  logic [NUM_BANKS-1:0] spare_bank_q;
  logic                 empty_seen;

  // Give the spare to a new on-chip cell as its first word enters the FIFO, so
  // the refill starts while the words ahead drain. Ids go to cells in order, so
  // a cell binds only when every earlier one in the FIFO holds its id, and not
  // while a packet is dropped, so that a bound word is never dropped.
  logic        bind_now;
  logic [PW:0] unbound;
  logic        dropping_q;

  assign bind_now = in_valid & in_entry.first & ~in_entry.spill & spare_valid & (unbound == '0) & ~dropping_q;

  always_ff @(posedge clk) begin
    empty_seen <= free_empty;
  end

  // word FIFO in arrival order, with the id bound to a first word
  entry_t [DEPTH-1:0]                fifo;
  logic   [DEPTH-1:0]                fifo_bound;
  logic   [DEPTH-1:0][CELL_ID_W-1:0] fifo_id;
  logic   [DEPTH-1:0]                fifo_rd;
  logic   [PW-1:0]                   fifo_wr;
  logic   [PW:0]                     fifo_count;
  entry_t                            head;
  logic                              head_bound;
  logic   [CELL_ID_W-1:0]            head_bound_id;
  logic                              head_valid;
  logic                              pop;

  // Read the head through a one-hot pointer, since it selects 170 bits.
  always_comb begin
    head          = '0;
    head_bound    = 1'b0;
    head_bound_id = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head          = head | (fifo_rd[i] ? fifo[i] : '0);
      head_bound    = head_bound | (fifo_rd[i] & fifo_bound[i]);
      head_bound_id = head_bound_id | (fifo_rd[i] ? fifo_id[i] : '0);
    end
  end

  assign head_valid = fifo_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_rd    <= DEPTH'(1);
      fifo_wr    <= '0;
      fifo_count <= '0;
    end else begin
      if (in_valid) begin
        fifo_wr <= next_entry(fifo_wr);
      end
      if (pop) begin
        fifo_rd <= {fifo_rd[DEPTH-2:0], fifo_rd[DEPTH-1]};
      end
      fifo_count <= fifo_count + (PW+1)'(in_valid) - (PW+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      fifo[fifo_wr]       <= in_entry;
      fifo_bound[fifo_wr] <= bind_now;
      fifo_id[fifo_wr]    <= spare_q;
    end
  end

  // Keep the head word's control fields in flops, loaded with the word that
  // becomes the head, so the decision at the head and the credit start from
  // flops instead of from the 12-way read. The word written at this edge
  // becomes the head when the FIFO is left empty, otherwise the next one does.
  typedef struct packed {
    logic                 first;
    logic                 last;
    logic                 sop;
    logic                 eop;
    logic                 spill;
    logic                 half_start;
    logic                 bound;
    logic [NUM_BANKS-1:0] bound_bank;
  } front_t;

  logic                 front_valid;
  front_t               front;
  front_t               front_in;
  front_t               front_second;
  logic   [DEPTH-1:0]   second_rd;
  logic   [3:0]         second_r;

  assign second_rd = {fifo_rd[DEPTH-2:0], fifo_rd[DEPTH-1]};

  always_comb begin
    front_second = '0;
    second_r     = '0;
    for (int i = 0; i < DEPTH; i++) begin
      front_second.first      = front_second.first | (second_rd[i] & fifo[i].first);
      front_second.last       = front_second.last | (second_rd[i] & fifo[i].last);
      front_second.sop        = front_second.sop | (second_rd[i] & fifo[i].sop);
      front_second.eop        = front_second.eop | (second_rd[i] & fifo[i].eop);
      front_second.spill      = front_second.spill | (second_rd[i] & fifo[i].spill);
      front_second.half_start = front_second.half_start | (second_rd[i] & (fifo[i].word[1:0] == 2'd0));
      front_second.bound      = front_second.bound | (second_rd[i] & fifo_bound[i]);
      second_r                = second_r | (second_rd[i] ? fifo_id[i][3:0] : 4'd0);
    end
    front_second.bound_bank = NUM_BANKS'(1) << second_r;
  end

  always_comb begin
    front_in.first      = in_entry.first;
    front_in.last       = in_entry.last;
    front_in.sop        = in_entry.sop;
    front_in.eop        = in_entry.eop;
    front_in.spill      = in_entry.spill;
    front_in.half_start = in_entry.word[1:0] == 2'd0;
    front_in.bound      = bind_now;
    front_in.bound_bank = spare_bank_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
    end else begin
      front_valid <= in_valid | (fifo_count > (PW+1)'(1)) | ((fifo_count == (PW+1)'(1)) & ~pop);
    end
  end

  always_ff @(posedge clk) begin
    if (pop ? fifo_count == (PW+1)'(1) : fifo_count == '0) begin
      front <= front_in;
    end else if (pop) begin
      front <= front_second;
    end
  end

  // open cell
  logic [4:0]           open_k;
  logic [NUM_BANKS-1:0] open_bank;
  logic [PW-1:0]        open_cell;

  // write slots held beside the banks
  logic [NUM_BANKS-1:0]         busy;
  logic [NUM_BANKS-1:0]         freed;
  logic [NUM_BANKS-1:0]         slot_free;
  logic [NUM_BANKS-1:0][PW-1:0] slot_cell;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed <= '0;
    end else begin
      freed <= written;
    end
  end

  assign slot_free = ~busy | freed;

  // Copy the lanes' free-half counts beside the port. A half start reaches the
  // copy three cycles after its send, so the port takes off its own half
  // starts of the last two cycles. The count already holds every earlier
  // owner's words when the port's grant arrives.
  logic [1:0][1:0] free_seen;
  logic [1:0]      recent_starts;
  logic [1:0]      starts_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_seen <= '0;
    end else begin
      free_seen <= lane_room;
    end
  end

  assign starts_pending = 2'(recent_starts[0]) + 2'(recent_starts[1]);

  // spill lane ownership
  logic       own_valid;
  logic       own_lane;
  logic       last_lane;
  logic [2:0] outstanding;
  logic       send_lane;
  logic       half_room;

  // spill word set aside from the FIFO while it waits for a lane or a half
  logic   aside_valid;
  entry_t aside;
  logic   aside_half_start;
  logic   aside_send;
  logic   keep_lane;

  // A new owner sends in its grant cycle against the lane's own count. An
  // owner that had to yield its lane at its last word holds its next word.
  logic lane_lost;
  logic own_now;

  assign own_now    = own_valid & ~lane_lost;
  assign send_lane  = lane_grant ? lane_grant_lane : own_lane;
  assign half_room  = lane_grant ? lane_room[lane_grant_lane] != '0 : free_seen[own_lane] > starts_pending;
  assign aside_send = aside_valid & (own_now | lane_grant) & (~aside_half_start | half_room);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_starts <= '0;
    end else begin
      recent_starts <= {recent_starts[0], aside_send & aside_half_start};
    end
  end

  // cells in flight, oldest at the head
  logic [DEPTH-1:0]                cell_sop;
  logic [DEPTH-1:0]                cell_cut;
  logic [DEPTH-1:0][CELL_ID_W-1:0] cell_id;
  logic [DEPTH-1:0][QUEUE_W-1:0]   cell_queue;
  logic [DEPTH-1:0][EPOCH_W-1:0]   cell_epoch;
  logic [DEPTH-1:0]                cell_ended;
  logic [DEPTH-1:0]                cell_eop;
  logic [DEPTH-1:0]                cell_abort;
  logic [DEPTH-1:0][7:0]           cell_bytes;
  logic [PW-1:0]                   head_q;
  logic [PW-1:0]                   tail_q;
  logic [PW:0]                     count_q;

  // decide what leaves the FIFO head
  logic                 drop_head;
  logic                 chip_head;
  logic                 spill_head;
  logic [NUM_BANKS-1:0] target_bank;
  logic [CELL_ID_W-1:0] head_id;
  logic                 issue_ready;
  logic [NUM_BANKS-1:0] issue_slot;
  logic                 issue_now;
  logic                 cut_head;
  logic                 discard_now;
  logic                 cut_now;
  logic                 spill_take;
  logic                 spill_shed;
  logic                 spill_cut;
  logic                 new_cell;
  logic                 pop_return;
  logic                 spill_dropping;
  logic                 spill_blocked;
  logic                 pressure;

  assign drop_head  = front_valid & dropping_q & ~(front.first & front.sop);
  assign chip_head  = front_valid & ~drop_head & ~front.spill;
  assign spill_head = front_valid & ~drop_head & front.spill;

  assign head_id     = front.bound ? head_bound_id : spare_q;
  assign target_bank = ~front.first ? open_bank : front.bound ? front.bound_bank : spare_bank_q;

  assign issue_ready = chip_head & (~front.first | front.bound | spare_valid);
  assign issue_slot  = target_bank & slot_free;
  assign issue_now   = issue_ready & (issue_slot != '0);
  assign cut_head    = chip_head & front.first & ~front.bound & ~spare_valid & empty_seen;
  assign discard_now = cut_head & front.sop;
  assign cut_now     = cut_head & ~front.sop;

  // Shed spill words that would hold up the port. Once the word set aside
  // still waits while the port's buffer may hold 9 or more beats, its packet
  // is cut there and the rest of it is discarded, and so is every new spill
  // packet until the word aside leaves. A stalled or oversubscribed spill
  // port then never fills the port's buffer.
  assign spill_shed = spill_head & (spill_dropping | (aside_valid & ~aside_send & (pressure | spill_blocked)));
  assign spill_cut  = spill_head & ~spill_dropping & spill_shed & ~(aside.last & aside.eop);
  assign spill_take = spill_head & ~spill_shed & (~aside_valid | aside_send);

  // Announce a cell's end a cycle ahead, when the next word sent is certain
  // to be the cell's last, so the top can hand the lane over with no gap.
  // Keep the lane for the next spill cell after an announcement, unless the
  // top's yield shows a cycle later, and without one while no other port
  // waits for it.
  logic close_now;
  logic next_valid;
  logic next_last;
  logic next_start;
  logic next_room;

  assign next_valid  = spill_take | (aside_valid & ~aside_send);
  assign next_last   = spill_take ? front.last : aside.last;
  assign next_start  = spill_take ? front.half_start : aside_half_start;
  assign next_room   = lane_room[send_lane] > 2'(recent_starts[0]) + 2'(aside_send & aside_half_start);
  assign close_now   = (own_now | lane_grant) & ~(aside_send & aside.last) & next_valid & next_last
                     & (~next_start | next_room);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_close       <= 1'b0;
      lane_close_start <= 1'b0;
      lane_lost        <= 1'b0;
    end else begin
      lane_close       <= close_now;
      lane_close_start <= close_now & next_start;
      lane_lost        <= lane_close & lane_yield[own_lane];
    end
  end

  assign keep_lane = aside_send & aside.last & spill_take & (lane_close | ~lane_wanted[send_lane]);

  assign pop        = issue_now | cut_head | spill_take | spill_shed | drop_head;
  assign new_cell   = (issue_now & front.first) | cut_now;
  assign pop_return = pop & ~new_cell;

  // drop the rest of a packet that was cut or discarded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping_q <= 1'b0;
    end else if (pop && front.last && front.eop) begin
      dropping_q <= 1'b0;
    end else if (cut_head) begin
      dropping_q <= 1'b1;
    end
  end

  // Issue the word to its bank's slot. The target is one-hot, so the slot's own
  // free bit selects it and the bank registers skip the OR of all twelve.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_bank <= '0;
      busy       <= '0;
    end else begin
      issue_bank <= issue_ready ? issue_slot : '0;
      busy       <= (busy & ~freed) | (issue_ready ? issue_slot : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_now) begin
      issue_data <= head.data;
      issue_addr <= {front.first ? head_id[8:4] : open_k, head.word};
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (issue_now && target_bank[b]) begin
        slot_cell[b] <= front.first ? tail_q : open_cell;
      end
    end
  end

  // follow the bank of the open cell's next word
  always_ff @(posedge clk) begin
    if (issue_now) begin
      open_bank <= {target_bank[NUM_BANKS-2:0], target_bank[NUM_BANKS-1]};
      if (front.first) begin
        open_k    <= head_id[8:4];
        open_cell <= tail_q;
      end
    end
  end

  // take the spare id for each new cell, refill from the spine
  logic spare_take;
  logic unbound_in;
  logic unbound_out;

  assign spare_take  = (issue_now & front.first & ~front.bound) | bind_now;
  assign unbound_in  = in_valid & in_entry.first & ~in_entry.spill & ~bind_now;
  assign unbound_out = pop & front.first & ~front.spill & ~front.bound;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      spare_used  <= 1'b0;
      unbound     <= '0;
    end else begin
      spare_valid <= spare_load | (spare_valid & ~spare_take);
      spare_used  <= spare_take;
      unbound     <= unbound + (PW+1)'(unbound_in) - (PW+1)'(unbound_out);
    end
  end

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_q      <= spare_id;
      spare_bank_q <= spare_bank;
    end
  end

  // set the head spill word aside
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aside_valid <= 1'b0;
    end else begin
      aside_valid <= spill_take | (aside_valid & ~aside_send);
    end
  end

  // A cut makes the word aside its packet's last, so the bytes sent end on a
  // 16-byte boundary. The count field gives the bytes of the half up to it.
  always_ff @(posedge clk) begin
    if (spill_take) begin
      aside            <= head;
      aside.first      <= front.first;
      aside.last       <= front.last;
      aside.sop        <= front.sop;
      aside.eop        <= front.eop;
      aside_half_start <= front.half_start;
    end else if (spill_cut) begin
      aside.last    <= 1'b1;
      aside.eop     <= 1'b1;
      aside.aborted <= 1'b1;
      aside.bytes   <= {aside.word[3:1], aside.word[0], 4'hF};
    end
  end

  // drop the rest of a cut or discarded spill packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_dropping <= 1'b0;
      spill_blocked  <= 1'b0;
    end else begin
      if (spill_shed) begin
        spill_dropping <= ~(front.last & front.eop);
      end
      if (aside_send) begin
        spill_blocked <= 1'b0;
      end else if (spill_shed && aside_valid) begin
        spill_blocked <= 1'b1;
      end
    end
  end

  // Bound the beats that wait in the port's buffer, in half beats. A source
  // at line rate with packets of 72 bytes or more adds at most 0.76 half
  // beats a clk_core cycle (97-byte packets), so the bound adds one on 49
  // cycles of 64, and every word taken removes one, or two when it is a beat
  // of its own. The buffer was empty when the port had a credit two cycles
  // ago and sent no word, and the credit it had then is rebuilt here from
  // the words held and the two latest credits returned. The buffer grows
  // only while the port is out of credit, so the cut waits for that too. The cut at 9 beats leaves the
  // buffer under its own cut level of 12 while the shed words' credits reach
  // the port.
  localparam int BACKLOG_W = 6;
  localparam logic [BACKLOG_W-1:0] CUT_BACKLOG = BACKLOG_W'(18);
  localparam logic [BACKLOG_W-1:0] IDLE_BACKLOG = BACKLOG_W'(2);
  localparam logic [5:0] PACE_STEP = 6'd49;

  logic [PW:0]          held;
  logic [1:0]           credit_sent;
  logic [BACKLOG_W-1:0] backlog;
  logic [1:0]           backlog_taken;
  logic                 port_idle;
  logic [5:0]           pace;
  logic                 pace_tick;
  logic [BACKLOG_W:0]   backlog_sum;

  assign port_idle     = ~in_valid & (held + (PW+1)'(credit_sent[0]) + (PW+1)'(credit_sent[1]) < (PW+1)'(DEPTH));
  assign backlog_taken = ~in_valid ? 2'd0 : (in_entry.last & ~in_entry.word[0]) ? 2'd2 : 2'd1;
  assign pace_tick     = {1'b0, pace} + 7'(PACE_STEP) > 7'd63;
  assign backlog_sum   = (BACKLOG_W+1)'(backlog) + (BACKLOG_W+1)'(pace_tick);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held        <= '0;
      credit_sent <= '0;
      backlog     <= '0;
      pace        <= '0;
      pressure    <= 1'b0;
    end else begin
      held        <= held + (PW+1)'(in_valid) - (PW+1)'(credit);
      credit_sent <= {credit_sent[0], credit};
      pace        <= pace + PACE_STEP;
      if (port_idle) begin
        backlog <= IDLE_BACKLOG;
      end else if (backlog_sum < (BACKLOG_W+1)'(backlog_taken)) begin
        backlog <= '0;
      end else if (backlog_sum - (BACKLOG_W+1)'(backlog_taken) > (BACKLOG_W+1)'({BACKLOG_W{1'b1}})) begin
        backlog <= '1;
      end else begin
        backlog <= BACKLOG_W'(backlog_sum - (BACKLOG_W+1)'(backlog_taken));
      end
      pressure    <= backlog >= CUT_BACKLOG && held >= (PW+1)'(DEPTH - 1);
    end
  end

  // Rank the port for a lane by the words it holds and the bound behind them.
  logic [BACKLOG_W:0] waiting;

  assign waiting = (BACKLOG_W+1)'(held) + (BACKLOG_W+1)'(backlog);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_urgency <= '0;
    end else begin
      lane_urgency <= (waiting >= (BACKLOG_W+1)'(30)) ? 4'd15 : 4'(waiting >> 1);
    end
  end

  // report spill cells and packets that leave the port for the backlog and fence counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_cell_gone   <= 1'b0;
      spill_packet_gone <= 1'b0;
      spill_packet_sent <= 1'b0;
    end else begin
      spill_cell_gone   <= spill_shed & front.first;
      spill_packet_gone <= spill_shed & front.first & front.sop;
      spill_packet_sent <= aside_send & aside.last & aside.eop;
    end
  end

  // Count a cut or discarded packet when its end word is shed, unless the
  // port already cut it, which it counts itself.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_count <= '0;
    end else if (spill_shed && front.last && front.eop && !head.aborted) begin
      cut_count <= cut_count + 32'd1;
    end
  end

  // send spill words on the owned lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_valid <= 1'b0;
      spill_keep  <= 1'b0;
    end else begin
      spill_valid <= aside_send;
      spill_keep  <= keep_lane;
    end
  end

  // The cell's queue, epoch and sop are taken from its first word and held for the rest.
  always_ff @(posedge clk) begin
    if (aside_send) begin
      spill_lane  <= send_lane;
      spill_data  <= aside.data;
      spill_word  <= aside.word;
      spill_last  <= aside.last;
      spill_eop   <= aside.eop;
      spill_abort <= aside.aborted;
      spill_bytes <= aside.bytes;
      if (aside.first) begin
        spill_sop   <= aside.sop;
        spill_queue <= aside.queue_number;
        spill_epoch <= aside.epoch;
      end
    end
  end

  // Own a lane for a whole cell, and change lanes only after the port's
  // earlier cells have left theirs, so that its halves reach the spill port
  // in order.
  logic [2:0] outstanding_next;
  logic       last_lane_next;

  assign outstanding_next = outstanding + 3'(aside_send & aside.first) - 3'(cell_left);
  assign last_lane_next   = lane_grant ? lane_grant_lane : last_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_valid   <= 1'b0;
      own_lane    <= 1'b0;
      last_lane   <= 1'b0;
      outstanding <= '0;
      lane_req    <= 1'b0;
      lane_ok     <= '0;
    end else begin
      own_valid   <= (own_now | lane_grant) & ~(aside_send & aside.last & ~keep_lane);
      own_lane    <= send_lane;
      last_lane   <= last_lane_next;
      outstanding <= outstanding_next;
      lane_req    <= aside_valid & aside.first & ~own_now & ~lane_grant;
      lane_ok[0]  <= (outstanding_next == '0) | ~last_lane_next;
      lane_ok[1]  <= (outstanding_next == '0) | last_lane_next;
    end
  end

  // link the head cell
  logic                 link_req;
  logic                 link_append;
  logic [CELL_ID_W-1:0] link_prev;
  logic [CELL_ID_W-1:0] link_id;
  logic [META_W-1:0]    link_meta;
  logic [CELL_ID_W-1:0] link_tail;
  logic [5:0]           link_cells;
  logic [QUEUE_W-1:0]   link_queue;
  logic [EPOCH_W-1:0]   link_epoch;
  logic                 cell_valid;
  logic                 cell_pending;
  logic                 head_complete;
  logic                 head_release;
  logic                 head_abort;
  logic [META_W-1:0]    head_meta;

  // packet being linked
  logic [CELL_ID_W-1:0] packet_first_id;
  logic [META_W-1:0]    packet_first_meta;
  logic [CELL_ID_W-1:0] packet_prev_id;
  logic [CELL_ID_W-1:0] packet_last_id;
  logic [META_W-1:0]    packet_last_meta;
  logic [5:0]           packet_cells;
  logic [QUEUE_W-1:0]   packet_queue;
  logic [EPOCH_W-1:0]   packet_epoch;
  logic                 packet_dead;
  logic                 append_phase;

  // A cell is complete once its last word has left the FIFO and no slot still holds one of its words.
  always_comb begin
    cell_pending = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      cell_pending = cell_pending | (busy[b] & (slot_cell[b] == head_q));
    end
  end

  assign cell_valid    = count_q != '0;
  assign head_complete = cell_ended[head_q] & ~cell_pending;
  assign head_meta     = {cell_eop[head_q], cell_abort[head_q], cell_bytes[head_q]};

  always_comb begin
    link_req = 1'b0;
    link_append = 1'b0;
    link_prev = packet_last_id;
    link_id = cell_id[head_q];
    link_meta = head_meta;
    link_tail = cell_id[head_q];
    link_cells = 6'd1;
    link_queue = cell_queue[head_q];
    link_epoch = cell_epoch[head_q];
    head_release = 1'b0;
    head_abort = 1'b0;
    if (cell_valid) begin
      if (cell_cut[head_q]) begin
        if (packet_dead) begin
          head_release = 1'b1;
        end else if (packet_cells == 6'd1) begin
          link_req = 1'b1;
          link_append = 1'b1;
          link_id = packet_first_id;
          link_meta = packet_first_meta | {2'b11, 8'd0};
          link_tail = packet_first_id;
          link_queue = packet_queue;
          link_epoch = packet_epoch;
          head_release = link_gnt;
          head_abort = link_gnt;
        end else if (!append_phase) begin
          link_req = 1'b1;
          link_prev = packet_prev_id;
          link_id = packet_last_id;
          link_meta = packet_last_meta | {2'b11, 8'd0};
        end else begin
          link_req = 1'b1;
          link_append = 1'b1;
          link_id = packet_first_id;
          link_meta = packet_first_meta;
          link_tail = packet_last_id;
          link_cells = packet_cells;
          link_queue = packet_queue;
          link_epoch = packet_epoch;
          head_release = link_gnt;
          head_abort = link_gnt;
        end
      end else if (head_complete) begin
        if (cell_sop[head_q]) begin
          if (cell_eop[head_q] | cell_abort[head_q]) begin
            link_req = 1'b1;
            link_append = 1'b1;
            head_release = link_gnt;
          end else begin
            head_release = 1'b1;
          end
        end else if (!append_phase) begin
          link_req = 1'b1;
          head_release = link_gnt & ~cell_eop[head_q] & ~cell_abort[head_q];
        end else begin
          link_req = 1'b1;
          link_append = 1'b1;
          link_id = packet_first_id;
          link_meta = packet_first_meta;
          link_tail = packet_last_id;
          link_cells = packet_cells;
          link_queue = packet_queue;
          link_epoch = packet_epoch;
          head_release = link_gnt;
        end
      end
    end
  end

  // Offer the request from registers. The grant comes back registered a cycle after
  // the offer it answers, while the offer is still standing, and the spine does not
  // grant the same port again in that cycle. A request that is not granted leaves the
  // head cell and the packet registers unchanged, so the standing offer matches it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= link_req & ~link_gnt;
    end
  end

  always_ff @(posedge clk) begin
    offer_append <= link_append;
    offer_prev   <= link_prev;
    offer_id     <= link_id;
    offer_meta   <= link_meta;
    offer_tail   <= link_tail;
    offer_cells  <= link_cells;
    offer_queue  <= link_queue;
    offer_epoch  <= link_epoch;
  end

  // track the packet being linked
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_dead  <= 1'b0;
      append_phase <= 1'b0;
      packet_cells <= '0;
    end else if (cell_valid) begin
      if (cell_cut[head_q]) begin
        if (!packet_dead && packet_cells != 6'd1 && !append_phase && link_gnt) begin
          append_phase <= 1'b1;
        end else if (head_release) begin
          packet_dead  <= 1'b1;
          append_phase <= 1'b0;
        end
      end else if (head_complete) begin
        if (cell_sop[head_q] && head_release) begin
          packet_dead  <= 1'b0;
          packet_cells <= 6'd1;
        end else if (!cell_sop[head_q] && !append_phase && link_gnt) begin
          packet_cells <= packet_cells + 6'd1;
          append_phase <= cell_eop[head_q] | cell_abort[head_q];
        end else if (append_phase && link_gnt) begin
          append_phase <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cell_valid && !cell_cut[head_q] && head_complete) begin
      if (cell_sop[head_q]) begin
        packet_first_id   <= cell_id[head_q];
        packet_first_meta <= head_meta;
        packet_last_id    <= cell_id[head_q];
        packet_last_meta  <= head_meta;
        packet_queue      <= cell_queue[head_q];
        packet_epoch      <= cell_epoch[head_q];
      end else if (!append_phase && link_gnt) begin
        packet_prev_id   <= packet_last_id;
        packet_last_id   <= cell_id[head_q];
        packet_last_meta <= head_meta;
      end
    end
  end

  // update cells
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q  <= '0;
      tail_q  <= '0;
      count_q <= '0;
    end else begin
      if (new_cell) begin
        tail_q <= next_entry(tail_q);
      end
      if (head_release) begin
        head_q <= next_entry(head_q);
      end
      count_q <= count_q + (PW+1)'(new_cell) - (PW+1)'(head_release);
    end
  end

  always_ff @(posedge clk) begin
    if (new_cell) begin
      cell_sop[tail_q]   <= front.sop;
      cell_cut[tail_q]   <= cut_now;
      cell_id[tail_q]    <= head_id;
      cell_queue[tail_q] <= head.queue_number;
      cell_epoch[tail_q] <= head.epoch;
      cell_ended[tail_q] <= 1'b0;
    end
    if (issue_now && front.last) begin
      cell_ended[front.first ? tail_q : open_cell] <= 1'b1;
      cell_eop[front.first ? tail_q : open_cell]   <= front.eop;
      cell_abort[front.first ? tail_q : open_cell] <= head.aborted;
      cell_bytes[front.first ? tail_q : open_cell] <= head.bytes;
    end
  end

  // return credits one a cycle
  // A word that leaves the FIFO loads the credit register directly, except the
  // first word of an on-chip cell, whose credit waits in credit_owed until the
  // cell is released. The FIFO words and the open cells together then never
  // pass the port's 12 credits.
  logic                owed;
  logic                owed_sent;
  logic [PW:0]         credit_owed;

  assign owed      = credit_owed != '0;
  assign owed_sent = owed & ~pop_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed <= '0;
      credit      <= 1'b0;
    end else begin
      credit_owed <= credit_owed + (PW+1)'(head_release) - (PW+1)'(owed_sent);
      credit      <= owed | pop_return;
    end
  end

  // count packets cut or discarded for want of a cell id
  // The events are registered first, because head_abort comes late through
  // the link grant.
  logic [1:0] aborts_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aborts_seen <= '0;
      abort_count <= '0;
      discards    <= '0;
    end else begin
      aborts_seen <= 2'(discard_now) + 2'(head_abort);
      abort_count <= abort_count + 32'(aborts_seen);
      discards    <= 2'(discard_now);
    end
  end

  // Count each cell's words as they are issued and as the banks report them
  // written, to check that no cell is released with a word still unwritten.
  logic [DEPTH-1:0][4:0] check_issued;
  logic [DEPTH-1:0][4:0] check_written;
  logic [DEPTH-1:0][4:0] issued_next;
  logic [DEPTH-1:0][4:0] written_next;

  always_comb begin
    issued_next  = check_issued;
    written_next = check_written;
    if (new_cell) begin
      issued_next[tail_q]  = '0;
      written_next[tail_q] = '0;
    end
    if (issue_now) begin
      issued_next[front.first ? tail_q : open_cell] = issued_next[front.first ? tail_q : open_cell] + 5'd1;
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (freed[b]) begin
        written_next[slot_cell[b]] = written_next[slot_cell[b]] + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    check_issued  <= issued_next;
    check_written <= written_next;
  end

  // check the FIFO, slot, ring and lane bounds
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (head_release && !cell_cut[head_q]) begin
        assert (cell_ended[head_q] && check_issued[head_q] == check_written[head_q]);
      end
      assert (!(in_valid && fifo_count == (PW+1)'(DEPTH) && !pop));
      assert (!(pop && front.bound && !issue_now));
      assert (front_valid == head_valid);
      if (head_valid) begin
        assert (front.first == head.first && front.last == head.last && front.sop == head.sop && front.eop == head.eop);
        assert (front.spill == head.spill && front.half_start == (head.word[1:0] == 2'd0) && front.bound == head_bound);
        assert (!front.bound || front.bound_bank == NUM_BANKS'(1) << head_bound_id[3:0]);
      end
      assert (fifo_count + count_q <= (PW+1)'(DEPTH));
      assert (!(new_cell && count_q == (PW+1)'(DEPTH) && !head_release));
      assert ((freed & ~busy) == '0);
      assert (!issue_now || (target_bank & (target_bank - 1'b1)) == '0);
      assert (!(spare_load && spare_valid && !spare_take));
      assert (!(aside_valid && !aside.first && !own_now));
      assert (!(spill_cut && !aside_valid));
      assert (!(lane_grant && own_now));
      assert (!(lane_grant && lane_lost));
      assert (!lane_close || (aside_send && aside.last));
      assert (!(lane_grant && outstanding != '0 && lane_grant_lane != last_lane));
      if (link_gnt) begin
        assert (offer_valid && link_req);
        assert (offer_append == link_append && offer_id == link_id && offer_meta == link_meta);
        assert (offer_tail == link_tail && offer_cells == link_cells);
        assert (offer_queue == link_queue && offer_epoch == link_epoch);
        assert (link_append || offer_prev == link_prev);
      end
    end
  end

endmodule
