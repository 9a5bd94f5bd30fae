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

  output logic                     spare_need,
  input  logic                     spare_load,
  input  logic [CELL_ID_W-1:0]     spare_id,
  input  logic                     free_empty,

  output logic [NUM_BANKS-1:0]     request,
  output logic [NUM_BANKS-1:0]     start,
  input  logic                     grant_valid,
  input  logic [NUM_BANKS-1:0]     grant_bank,
  output logic [WORD_W-1:0]        out_data,
  output logic [BANK_ADDR_W-1:0]   out_addr,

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
  input  logic [1:0]               lane_space,
  output logic                     spill_send,
  output logic                     spill_lane,
  output logic [3:0]               spill_word,
  output logic                     spill_last,
  output logic                     spill_sop,
  output logic                     spill_eop,
  output logic                     spill_abort,
  output logic [7:0]               spill_bytes,
  output logic [QUEUE_W-1:0]       spill_queue,
  output logic [EPOCH_W-1:0]       spill_epoch,
  input  logic                     cell_done,
  output logic                     spill_cell_new,
  output logic                     spill_packet_new,

  output logic [1:0]               discards,
  output logic [31:0]              abort_count
);

  // Copy the reset from the release a cycle ahead, beside this unit's flops.
  logic rst_n;

  always_ff @(posedge clk) begin
    rst_n <= rst_early_n;
  end

  localparam int SLOTS = PORT_FIFO_WORDS;
  localparam int SW = $clog2(SLOTS);
  localparam int OWE_W = $clog2(SLOTS + 4) + 1;

  function automatic logic [SW-1:0] next_entry(input logic [SW-1:0] index);
    return (index == SW'(SLOTS - 1)) ? '0 : index + 1'b1;
  endfunction

  // bank of word w of a cell in bank r
  function automatic logic [NUM_BANKS-1:0] bank_of(input logic [3:0] r, input logic [3:0] w);
    logic [4:0] sum;
    sum = 5'(r) + 5'(w);
    if (sum >= 5'(2 * NUM_BANKS)) begin
      sum = sum - 5'(2 * NUM_BANKS);
    end else if (sum >= 5'(NUM_BANKS)) begin
      sum = sum - 5'(NUM_BANKS);
    end
    return NUM_BANKS'(1) << sum;
  endfunction

  // input register
  logic                   in_valid;
  logic [WORD_W-1:0]      in_data;
  logic [QUEUE_W-1:0]     in_queue;
  logic                   in_spill;
  logic [EPOCH_W-1:0]     in_epoch;
  logic                   in_first;
  logic                   in_last;
  logic                   in_sop;
  logic                   in_eop;
  logic                   in_abort;
  logic [7:0]             in_bytes;
  logic [3:0]             in_word;

  // word slots
  logic [SLOTS-1:0]                  slot_valid;
  logic [SLOTS-1:0]                  slot_spill;
  logic [SLOTS-1:0]                  slot_first;
  logic [SLOTS-1:0]                  slot_last;
  logic [SLOTS-1:0]                  slot_mapped;
  logic [SLOTS-1:0][NUM_BANKS-1:0]   slot_bank;
  logic [SLOTS-1:0][4:0]             slot_k;
  logic [SLOTS-1:0][3:0]             slot_word;
  logic [SLOTS-1:0][SW-1:0]          slot_cell;
  logic [SLOTS-1:0][WORD_W-1:0]      slot_data;
  logic [SLOTS-1:0][SLOTS-1:0]       slot_older;

  // cells in flight, oldest at the head
  logic [SLOTS-1:0]                  cell_spill;
  logic [SLOTS-1:0]                  cell_sop;
  logic [SLOTS-1:0]                  cell_cut;
  logic [SLOTS-1:0]                  cell_mapped;
  logic [SLOTS-1:0][CELL_ID_W-1:0]   cell_id;
  logic [SLOTS-1:0][QUEUE_W-1:0]     cell_queue;
  logic [SLOTS-1:0][EPOCH_W-1:0]     cell_epoch;
  logic [SLOTS-1:0]                  cell_ended;
  logic [SLOTS-1:0][4:0]             cell_words;
  logic [SLOTS-1:0][4:0]             cell_written;
  logic [SLOTS-1:0]                  cell_eop;
  logic [SLOTS-1:0]                  cell_abort;
  logic [SLOTS-1:0][7:0]             cell_bytes;
  logic [SW-1:0]                     head_q;
  logic [SW-1:0]                     tail_q;
  logic [SW:0]                       count_q;
  logic [SW-1:0]                     map_q;
  logic [SW:0]                       map_count;
  logic                              pending_q;

  // packet being linked
  logic [CELL_ID_W-1:0]   packet_first_id;
  logic [META_W-1:0]      packet_first_meta;
  logic [CELL_ID_W-1:0]   packet_prev_id;
  logic [CELL_ID_W-1:0]   packet_last_id;
  logic [META_W-1:0]      packet_last_meta;
  logic [5:0]             packet_cells;
  logic [QUEUE_W-1:0]     packet_queue;
  logic [EPOCH_W-1:0]     packet_epoch;
  logic                   packet_dead;
  logic                   append_phase;

  // other state
  logic                   spare_valid;
  logic [CELL_ID_W-1:0]   spare_q;
  logic                   dropping_q;
  logic                   open_q;
  logic [OWE_W-1:0]       credit_owed;
  logic                   own_valid;
  logic                   own_lane;
  logic                   last_lane;
  logic [2:0]             outstanding;
  logic [SLOTS-1:0][SW-1:0] spill_order;
  logic [SW-1:0]          spill_rd;
  logic [SW-1:0]          spill_wr;
  logic [SW:0]            spill_count;

  // capture the partition word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_word  <= '0;
    end else begin
      in_valid <= word_valid;
      if (word_valid) begin
        in_word <= word_first ? 4'd0 : in_word + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      in_data  <= word_data;
      in_queue <= word_queue;
      in_spill <= word_spill;
      in_epoch <= word_epoch;
      in_first <= word_first;
      in_last  <= word_last;
      in_sop   <= word_sop;
      in_eop   <= word_eop;
      in_abort <= word_abort;
      in_bytes <= word_bytes;
    end
  end

  // select the word for the granted bank, else the next spill word
  logic [SLOTS-1:0] bank_match;
  logic [SLOTS-1:0] bank_sel;
  logic [SLOTS-1:0] spill_sel;
  logic [SLOTS-1:0] read_sel;
  logic [SW-1:0]    spill_slot;
  logic             spill_ready;
  logic             spill_ok;

  // The oldest slot for each bank is found a cycle ahead, so the grant
  // selects the word through one AND-OR and the word reaches the banks early.
  logic [NUM_BANKS-1:0][SLOTS-1:0] bank_slot;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      bank_sel[i] = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_sel[i] = bank_sel[i] | (grant_bank[b] & bank_slot[b][i]);
      end
      bank_sel[i] = bank_sel[i] & grant_valid;
    end
  end

  assign spill_ready = spill_count != '0;
  assign spill_ok    = (slot_word[spill_slot][1:0] != 2'd0) | lane_space[own_lane];
  assign spill_send  = ~grant_valid & own_valid & spill_ready & spill_ok;

  always_comb begin
    spill_sel = '0;
    spill_sel[spill_slot] = spill_send;
    read_sel = bank_sel | spill_sel;
  end

  // Register the removed word in the spine. It reaches the bank's macro or
  // the spill lane in the next cycle, which leaves that cycle to the wires.
  logic [WORD_W-1:0]      word_next;
  logic [BANK_ADDR_W-1:0] addr_next;

  always_comb begin
    word_next = '0;
    addr_next = '0;
    for (int i = 0; i < SLOTS; i++) begin
      word_next = word_next | (read_sel[i] ? slot_data[i] : '0);
      addr_next = addr_next | (read_sel[i] ? {slot_k[i], slot_word[i]} : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (read_sel != '0) begin
      out_data <= word_next;
      out_addr <= addr_next;
    end
  end

  // spill word fields come from the slot and its cell
  logic [SW-1:0] spill_cell;

  assign spill_cell  = slot_cell[spill_slot];
  assign spill_lane  = own_lane;
  assign spill_word  = slot_word[spill_slot];
  assign spill_last  = slot_last[spill_slot];
  assign spill_sop   = cell_sop[spill_cell];
  assign spill_eop   = cell_eop[spill_cell];
  assign spill_abort = cell_abort[spill_cell];
  assign spill_bytes = cell_bytes[spill_cell];
  assign spill_queue = cell_queue[spill_cell];
  assign spill_epoch = cell_epoch[spill_cell];

  // ask for a lane at the first word of a spill cell
  assign lane_req   = ~own_valid & spill_ready & slot_first[spill_slot];
  assign lane_ok[0] = (outstanding == '0) | ~last_lane;
  assign lane_ok[1] = (outstanding == '0) | last_lane;

  // removal of one word a cycle
  logic          removed;
  logic          removed_return;
  logic [SW-1:0] removed_slot;

  always_comb begin
    removed = read_sel != '0;
    removed_slot = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (read_sel[i]) begin
        removed_slot = SW'(i);
      end
    end
  end

  assign removed_return = (read_sel & ~slot_first) != '0;

  // give a cell id to the oldest cell without one, or cut its packet if none is left
  logic          map_now;
  logic          cut_now;
  logic          map_waiting;
  logic          map_advance;

  assign pending_q   = map_count != '0;
  assign map_waiting = pending_q & ~cell_spill[map_q] & ~cell_cut[map_q] & ~cell_mapped[map_q];
  assign map_now     = map_waiting & spare_valid;
  assign map_advance = pending_q & (~map_waiting | map_now);
  assign cut_now     = map_waiting & ~spare_valid & ~spare_load & free_empty;

  // place the incoming word
  logic          open_cell_waiting;
  logic          take_word;
  logic          drop_word;
  logic          new_cell;
  logic          new_cut;
  logic          new_mapped;
  logic          input_discard;
  logic [SW-1:0] word_cell;
  logic [SW-1:0] free_slot;
  logic [SW-1:0] last_entry;

  assign last_entry = (tail_q == '0) ? SW'(SLOTS - 1) : tail_q - 1'b1;
  assign open_cell_waiting = ~cell_spill[last_entry] & ~cell_mapped[last_entry];

  always_comb begin
    take_word = 1'b0;
    drop_word = 1'b0;
    new_cell = 1'b0;
    new_cut = 1'b0;
    new_mapped = 1'b0;
    input_discard = 1'b0;
    word_cell = last_entry;
    if (in_valid) begin
      if ((dropping_q || (cut_now && open_cell_waiting)) && !(in_first && in_sop)) begin
        drop_word = 1'b1;
      end else if (in_first) begin
        word_cell = tail_q;
        if (in_spill) begin
          new_cell = 1'b1;
          new_mapped = 1'b1;
          take_word = 1'b1;
        end else if (pending_q & ~cut_now) begin
          new_cell = 1'b1;
          take_word = 1'b1;
        end else if (spare_valid) begin
          new_cell = 1'b1;
          new_mapped = 1'b1;
          take_word = 1'b1;
        end else if (free_empty & ~spare_load) begin
          if (in_sop) begin
            input_discard = 1'b1;
            drop_word = 1'b1;
          end else begin
            new_cell = 1'b1;
            new_cut = 1'b1;
          end
        end else begin
          new_cell = 1'b1;
          take_word = 1'b1;
        end
      end else begin
        take_word = 1'b1;
      end
    end
  end

  always_comb begin
    free_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!slot_valid[i]) begin
        free_slot = SW'(i);
      end
    end
  end

  // slots of cells that are cut lose their words
  logic [SLOTS-1:0] cut_slot;
  logic [SLOTS-1:0] cut_return;
  logic [OWE_W-1:0] cut_credits;

  always_comb begin
    cut_credits = '0;
    for (int i = 0; i < SLOTS; i++) begin
      cut_slot[i] = cut_now & slot_valid[i] & ~slot_spill[i] & ~slot_mapped[i];
      cut_return[i] = cut_slot[i] & ~slot_first[i];
      cut_credits = cut_credits + OWE_W'(cut_return[i]);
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
  logic            head_valid;
  logic            head_complete;
  logic            head_release;
  logic            head_discard;
  logic            head_abort;
  logic [META_W-1:0] head_meta;

  assign head_valid    = count_q != '0;
  assign head_complete = cell_ended[head_q] & (cell_written[head_q] == cell_words[head_q]);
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
    head_discard = 1'b0;
    head_abort = 1'b0;
    if (head_valid) begin
      if (cell_cut[head_q]) begin
        if (cell_sop[head_q]) begin
          head_release = 1'b1;
          head_discard = 1'b1;
          head_abort = 1'b1;
        end else if (packet_dead) begin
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
        if (cell_spill[head_q]) begin
          head_release = 1'b1;
        end else if (cell_sop[head_q]) begin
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

  // Offer the request from registers, so the ingress arbitrates on flops.
  // A request that is not granted leaves head_q, the packet registers,
  // append_phase and the head cell unchanged (its release waits for the
  // grant, and a complete head cell is mapped, so a cut never reaches it).
  // The offer therefore still matches the request when the grant comes, and
  // the grant acts on the request as before. A granted port offers again
  // from the next cycle's request, one cycle later.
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
    end else if (head_valid) begin
      if (cell_cut[head_q]) begin
        if (cell_sop[head_q]) begin
          packet_dead <= 1'b1;
        end else if (!packet_dead && packet_cells != 6'd1 && !append_phase && link_gnt) begin
          append_phase <= 1'b1;
        end else if (head_release) begin
          packet_dead  <= 1'b1;
          append_phase <= 1'b0;
        end
      end else if (head_complete && !cell_spill[head_q]) begin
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
    if (head_valid && !cell_cut[head_q] && head_complete && !cell_spill[head_q]) begin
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

  // find the bank of the incoming word
  logic                 arriving_mapped;
  logic [NUM_BANKS-1:0] arriving_bank;
  logic [4:0]           arriving_k;

  always_comb begin
    if (in_first) begin
      arriving_mapped = new_mapped;
      arriving_bank   = bank_of(spare_q[3:0], 4'd0);
      arriving_k      = spare_q[8:4];
    end else if (map_now && map_q == word_cell) begin
      arriving_mapped = 1'b1;
      arriving_bank   = bank_of(spare_q[3:0], in_word);
      arriving_k      = spare_q[8:4];
    end else begin
      arriving_mapped = in_spill | cell_mapped[word_cell];
      arriving_bank   = bank_of(cell_id[word_cell][3:0], in_word);
      arriving_k      = cell_id[word_cell][8:4];
    end
  end

  // update slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (read_sel[i] || cut_slot[i]) begin
          slot_valid[i] <= 1'b0;
        end
      end
      if (take_word) begin
        slot_valid[free_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (map_now && slot_valid[i] && slot_cell[i] == map_q && !slot_mapped[i]) begin
        slot_mapped[i] <= 1'b1;
        slot_bank[i]   <= bank_of(spare_q[3:0], slot_word[i]);
        slot_k[i]      <= spare_q[8:4];
      end
    end
    if (take_word) begin
      slot_spill[free_slot]  <= in_spill;
      slot_first[free_slot]  <= in_first;
      slot_last[free_slot]   <= in_last;
      slot_word[free_slot]   <= in_word;
      slot_cell[free_slot]   <= word_cell;
      slot_data[free_slot]   <= in_data;
      slot_mapped[free_slot] <= arriving_mapped;
      slot_bank[free_slot]   <= arriving_bank;
      slot_k[free_slot]      <= arriving_k;
      for (int j = 0; j < SLOTS; j++) begin
        slot_older[free_slot][j] <= slot_valid[j] & ~read_sel[j] & ~cut_slot[j];
        slot_older[j][free_slot] <= 1'b0;
      end
    end
  end

  // find the oldest word of each bank in the next cycle
  logic [SLOTS-1:0]                valid_next;
  logic [SLOTS-1:0]                eligible_next;
  logic [SLOTS-1:0][NUM_BANKS-1:0] bank_next;
  logic [SLOTS-1:0][SLOTS-1:0]     older_next;
  logic [NUM_BANKS-1:0][SLOTS-1:0] bank_slot_next;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic arrives;
      logic mapped_now;
      arrives = take_word && free_slot == SW'(i);
      mapped_now = map_now && slot_valid[i] && slot_cell[i] == map_q && !slot_mapped[i];
      valid_next[i] = arrives | (slot_valid[i] & ~read_sel[i] & ~cut_slot[i]);
      if (arrives) begin
        eligible_next[i] = arriving_mapped & ~in_spill;
        bank_next[i]     = arriving_bank;
      end else begin
        eligible_next[i] = valid_next[i] & (slot_mapped[i] | mapped_now) & ~slot_spill[i];
        bank_next[i]     = mapped_now ? bank_of(spare_q[3:0], slot_word[i]) : slot_bank[i];
      end
      for (int j = 0; j < SLOTS; j++) begin
        if (arrives) begin
          older_next[i][j] = (j != i) & slot_valid[j] & ~read_sel[j] & ~cut_slot[j];
        end else if (take_word && free_slot == SW'(j)) begin
          older_next[i][j] = 1'b0;
        end else begin
          older_next[i][j] = slot_older[i][j];
        end
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [SLOTS-1:0] holds;
      for (int i = 0; i < SLOTS; i++) begin
        holds[i] = eligible_next[i] & bank_next[i][b];
      end
      for (int i = 0; i < SLOTS; i++) begin
        bank_slot_next[b][i] = holds[i] & ((holds & older_next[i]) == '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_slot <= '0;
    end else begin
      bank_slot <= bank_slot_next;
    end
  end

  // update cells
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q    <= '0;
      tail_q    <= '0;
      count_q   <= '0;
      map_q     <= '0;
      map_count <= '0;
    end else begin
      if (new_cell) begin
        tail_q <= next_entry(tail_q);
      end
      if (head_release) begin
        head_q <= next_entry(head_q);
      end
      count_q <= count_q + (SW+1)'(new_cell) - (SW+1)'(head_release);
      if (cut_now) begin
        map_count <= '0;
        map_q     <= new_cell ? next_entry(tail_q) : tail_q;
      end else if (pending_q) begin
        map_count <= map_count + (SW+1)'(new_cell) - (SW+1)'(map_advance);
        if (map_advance) begin
          map_q <= next_entry(map_q);
        end
      end else if (new_cell && !new_mapped && !new_cut) begin
        map_count <= (SW+1)'(1);
        map_q     <= tail_q;
      end else begin
        map_q <= new_cell ? next_entry(tail_q) : tail_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (new_cell) begin
      cell_spill[tail_q]   <= in_spill;
      cell_sop[tail_q]     <= in_sop;
      cell_cut[tail_q]     <= new_cut;
      cell_mapped[tail_q]  <= new_mapped & ~in_spill;
      cell_id[tail_q]      <= spare_q;
      cell_queue[tail_q]   <= in_queue;
      cell_epoch[tail_q]   <= in_epoch;
      cell_ended[tail_q]   <= 1'b0;
      cell_written[tail_q] <= '0;
    end
    if (take_word && in_last) begin
      cell_ended[word_cell] <= 1'b1;
      cell_words[word_cell] <= 5'(in_word) + 5'd1;
      cell_eop[word_cell]   <= in_eop;
      cell_abort[word_cell] <= in_abort;
      cell_bytes[word_cell] <= in_bytes;
    end
    if (removed) begin
      cell_written[slot_cell[removed_slot]] <= cell_written[slot_cell[removed_slot]] + 5'd1;
    end
    if (map_now) begin
      cell_mapped[map_q] <= 1'b1;
      cell_id[map_q]     <= spare_q;
    end
    for (int e = 0; e < SLOTS; e++) begin
      if (cut_now && !cell_spill[e] && !cell_mapped[e]) begin
        cell_cut[e] <= 1'b1;
      end
    end
  end

  // drop the rest of a packet that was cut or discarded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping_q <= 1'b0;
      open_q     <= 1'b0;
    end else begin
      if (in_valid && in_last && in_eop) begin
        open_q <= 1'b0;
      end else if (in_valid && in_first && in_sop && !in_spill) begin
        open_q <= 1'b1;
      end
      if (in_valid && in_last && in_eop) begin
        dropping_q <= 1'b0;
      end else if (input_discard || new_cut) begin
        dropping_q <= 1'b1;
      end else if (cut_now && open_q && open_cell_waiting) begin
        dropping_q <= 1'b1;
      end
    end
  end

  // keep one spare cell id
  assign spare_need = ~spare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (spare_load) begin
      spare_valid <= 1'b1;
    end else if (map_now || (new_cell && new_mapped && !in_spill)) begin
      spare_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_q <= spare_id;
    end
  end

  // remember spill words in arrival order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_rd    <= '0;
      spill_wr    <= '0;
      spill_count <= '0;
    end else begin
      if (take_word && in_spill) begin
        spill_wr <= next_entry(spill_wr);
      end
      if (spill_send) begin
        spill_rd <= next_entry(spill_rd);
      end
      spill_count <= spill_count + (SW+1)'(take_word & in_spill) - (SW+1)'(spill_send);
    end
  end

  always_ff @(posedge clk) begin
    if (take_word && in_spill) begin
      spill_order[spill_wr] <= free_slot;
    end
  end

  // Keep the slot of the oldest spill word in a register, so the lane's word
  // fields start one table lookup later. It follows the read pointer and
  // takes a slot written into the entry it moves to.
  logic [SW-1:0] spill_rd_next;

  assign spill_rd_next = spill_send ? next_entry(spill_rd) : spill_rd;

  always_ff @(posedge clk) begin
    if (take_word && in_spill && spill_wr == spill_rd_next) begin
      spill_slot <= free_slot;
    end else begin
      spill_slot <= spill_order[spill_rd_next];
    end
  end

  // own a lane for a whole cell, change lanes only when the old one is drained
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_valid   <= 1'b0;
      own_lane    <= 1'b0;
      last_lane   <= 1'b0;
      outstanding <= '0;
    end else begin
      if (lane_grant) begin
        own_valid <= 1'b1;
        own_lane  <= lane_grant_lane;
        last_lane <= lane_grant_lane;
      end else if (spill_send && spill_last) begin
        own_valid <= 1'b0;
      end
      outstanding <= outstanding + 3'(spill_send & slot_first[spill_slot]) - 3'(cell_done);
    end
  end

  assign spill_cell_new   = in_valid & in_first & in_spill;
  assign spill_packet_new = in_valid & in_first & in_spill & in_sop;

  // return credits one a cycle
  // A removal loads the credit register directly and only the other returns wait in
  // credit_owed. Each cycle of the credit loop costs the port a credit at line rate.
  // Drops and cuts are registered before they are added. A release is added at once,
  // because the first word of every cell returns its credit that way.
  logic             owed;
  logic             owed_sent;
  logic             drop_return;
  logic [OWE_W-1:0] cut_return_count;

  assign owed      = credit_owed != '0;
  assign owed_sent = owed & ~removed_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_return      <= 1'b0;
      cut_return_count <= '0;
    end else begin
      drop_return      <= drop_word;
      cut_return_count <= cut_credits;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed <= '0;
      credit      <= 1'b0;
    end else begin
      credit_owed <= credit_owed
                     + OWE_W'(drop_return)
                     + cut_return_count
                     + OWE_W'(head_release)
                     - OWE_W'(owed_sent);
      credit <= owed | removed_return;
    end
  end

  // count packets cut or discarded for want of a cell id
  // The events are registered first, because head_abort comes late through
  // the link grant.
  logic [1:0] aborts_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aborts_seen  <= '0;
      abort_count  <= '0;
      discards     <= '0;
    end else begin
      aborts_seen  <= 2'(input_discard) + 2'(head_abort);
      abort_count  <= abort_count + 32'(aborts_seen);
      discards     <= 2'(input_discard) + 2'(head_discard);
    end
  end

  // register the bank requests and the oldest word's bank
  logic [SLOTS-1:0]     ask_slot;
  logic [SLOTS-1:0]     oldest_slot;
  logic [NUM_BANKS-1:0] request_next;
  logic [NUM_BANKS-1:0] oldest_bank;
  logic [NUM_BANKS-1:0] start_next;

  // follow the bank of the open cell's next word
  logic                 early_request;
  logic                 open_mapped;
  logic [NUM_BANKS-1:0] open_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_mapped <= 1'b0;
    end else if (in_valid && in_first) begin
      open_mapped <= take_word & new_mapped & ~in_spill;
    end
  end

  always_ff @(posedge clk) begin
    if (take_word) begin
      open_bank <= {arriving_bank[NUM_BANKS-2:0], arriving_bank[NUM_BANKS-1]};
    end
  end

  // A later word of a mapped cell requests its bank in the cycle it is written, one cycle
  // before its slot can ask, because its removal returns a credit. The bank comes from
  // open_bank to keep the id lookup out of the request register's input.
  assign early_request = in_valid & ~in_first & ~dropping_q & open_mapped;

  always_comb begin
    request_next = early_request ? open_bank : '0;
    oldest_bank = '0;
    for (int i = 0; i < SLOTS; i++) begin
      ask_slot[i] = slot_valid[i] & slot_mapped[i] & ~slot_spill[i] & ~read_sel[i];
    end
    for (int i = 0; i < SLOTS; i++) begin
      oldest_slot[i] = ask_slot[i] & ((ask_slot & slot_older[i]) == '0);
      request_next = request_next | (ask_slot[i] ? slot_bank[i] : '0);
      oldest_bank = oldest_bank | (oldest_slot[i] ? slot_bank[i] : '0);
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      seen = seen | oldest_bank[b];
      start_next[b] = seen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= '0;
      start   <= '0;
    end else begin
      request <= request_next;
      start   <= start_next;
    end
  end

  // check the credit and cell bounds, and the early bank selection
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      bank_match[i] = slot_valid[i] & slot_mapped[i] & ~slot_spill[i] & ((slot_bank[i] & grant_bank) != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < SLOTS; i++) begin
        assert (bank_sel[i] == (grant_valid & bank_match[i] & ((bank_match & slot_older[i]) == '0)));
      end
      assert (!(take_word && slot_valid[free_slot]));
      assert (!(new_cell && count_q == (SW+1)'(SLOTS) && !head_release));
      assert (spill_count == '0 || spill_slot == spill_order[spill_rd]);
      assert (!early_request || (take_word && arriving_mapped && !in_spill && arriving_bank == open_bank));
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
