// Ingress: port buffers, bank writes, links and spill lanes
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

  input  logic [NUM_BANKS-1:0]                  deq_claim,
  output logic [NUM_BANKS-1:0]                  bank_wr_en,
  output logic [NUM_BANKS-1:0][NUM_PORTS-1:0]   bank_wr_select,
  output logic [NUM_PORTS-1:0][BANK_ADDR_W-1:0] bank_wr_addr,
  output logic [NUM_PORTS-1:0][WORD_W-1:0]      bank_wr_data,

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
  input  logic [1:0]                            cell_done,
  input  logic [1:0][2:0]                       cell_done_port,
  output logic [NUM_PORTS-1:0]                  spill_cell_new,
  output logic [NUM_PORTS-1:0]                  spill_packet_new,

  output logic [NUM_PORTS-1:0][1:0]             discards,
  output logic [NUM_PORTS-1:0][31:0]            abort_count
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

  logic [NUM_PORTS-1:0]                spare_need;
  logic [NUM_PORTS-1:0]                spare_load;
  logic [CELL_ID_W-1:0]                spare_id;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] request;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] start;
  logic [NUM_PORTS-1:0]                grant_valid;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] grant_bank;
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
  logic [NUM_PORTS-1:0]                spill_send;
  logic [NUM_PORTS-1:0]                spill_lane;
  logic [NUM_PORTS-1:0][3:0]           spill_word;
  logic [NUM_PORTS-1:0]                spill_last;
  logic [NUM_PORTS-1:0]                spill_sop;
  logic [NUM_PORTS-1:0]                spill_eop;
  logic [NUM_PORTS-1:0]                spill_abort;
  logic [NUM_PORTS-1:0][7:0]           spill_bytes;
  logic [NUM_PORTS-1:0][QUEUE_W-1:0]   spill_queue;
  logic [NUM_PORTS-1:0][EPOCH_W-1:0]   spill_epoch;
  logic [NUM_PORTS-1:0]                port_cell_done;
  logic [1:0]                          lane_space;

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
      .spare_need       (spare_need[p]),
      .spare_load       (spare_load[p]),
      .spare_id         (spare_id),
      .free_empty       (free_empty),
      .request          (request[p]),
      .start            (start[p]),
      .grant_valid      (grant_valid[p]),
      .grant_bank       (grant_bank[p]),
      .out_data         (bank_wr_data[p]),
      .out_addr         (bank_wr_addr[p]),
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
      .lane_space       (lane_space),
      .spill_send       (spill_send[p]),
      .spill_lane       (spill_lane[p]),
      .spill_word       (spill_word[p]),
      .spill_last       (spill_last[p]),
      .spill_sop        (spill_sop[p]),
      .spill_eop        (spill_eop[p]),
      .spill_abort      (spill_abort[p]),
      .spill_bytes      (spill_bytes[p]),
      .spill_queue      (spill_queue[p]),
      .spill_epoch      (spill_epoch[p]),
      .cell_done        (port_cell_done[p]),
      .spill_cell_new   (spill_cell_new[p]),
      .spill_packet_new (spill_packet_new[p]),
      .discards         (discards[p]),
      .abort_count      (abort_count[p])
    );
  end

  // bank write arbiter
  qbm_bank_arbiter u_arbiter (
    .clk          (clk),
    .rst_early_n  (rst_early_n),
    .claim        (deq_claim),
    .request      (request),
    .start        (start),
    .grant_valid  (grant_valid),
    .grant_bank   (grant_bank),
    .bank_wr_en   (bank_wr_en),
    .bank_wr_select (bank_wr_select)
  );

  // Hand out one free id a cycle. The id reaches its port a cycle after it
  // leaves the free list, so a port with an id in flight does not ask again.
  logic [NUM_PORTS-1:0] refill_pointer;
  logic [NUM_PORTS-1:0] spare_grant;

  assign spare_grant = free_valid ? pick_port(spare_need & ~spare_load, refill_pointer) : '0;
  assign free_take   = spare_grant != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_pointer <= '0;
      spare_load     <= '0;
    end else begin
      spare_load <= spare_grant;
      if (free_take) begin
        refill_pointer <= above(spare_grant);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (free_take) begin
      spare_id <= free_id;
    end
  end

  // one chain or append request a cycle into the link manager, from the ports' registered offers
  logic [NUM_PORTS-1:0] link_pointer;
  logic                 link_load;

  assign link_load = ~link_valid | link_ready;
  assign link_gnt  = link_load ? pick_port(offer_valid, link_pointer) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid   <= 1'b0;
      link_pointer <= '0;
    end else if (link_load) begin
      link_valid <= link_gnt != '0;
      if (link_gnt != '0) begin
        link_pointer <= above(link_gnt);
      end
    end
  end

  // select the granted offer through one AND-OR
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
    if (link_load) begin
      link_append <= chosen_append;
      link_prev   <= chosen_prev;
      link_id     <= chosen_id;
      link_meta   <= chosen_meta;
      link_tail   <= chosen_tail;
      link_cells  <= chosen_cells;
      link_queue  <= chosen_queue;
      link_epoch  <= chosen_epoch;
      link_port   <= port_number(link_gnt);
    end
  end

  // grant a free spill lane to one port a cycle for a whole cell
  logic [1:0]           lane_busy;
  logic [1:0]           sent_valid;
  logic [1:0][2:0]      sent_port;
  logic [1:0][QUEUE_W-1:0] sent_queue;
  logic [1:0][EPOCH_W-1:0] sent_epoch;
  logic [1:0][3:0]      sent_word;
  logic [1:0]           sent_last;
  logic [1:0]           sent_sop;
  logic [1:0]           sent_eop;
  logic [1:0]           sent_abort;
  logic [1:0][7:0]      sent_bytes;
  logic [1:0][2:0]      lane_owner;
  logic [1:0][1:0]      lane_halves;
  logic [NUM_PORTS-1:0] lane_pointer;
  logic [NUM_PORTS-1:0] lane_askers;
  logic                 lane_free;

  assign lane_free       = ~lane_busy[0] | ~lane_busy[1];
  assign lane_grant_lane = lane_busy[0];

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      lane_askers[p] = lane_req[p] & lane_ok[p][lane_grant_lane];
    end
  end

  assign lane_grant = lane_free ? pick_port(lane_askers, lane_pointer) : '0;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      lane_space[h] = lane_halves[h] != '0;
    end
  end

  // move the owner's word into the lane register
  logic [1:0] lane_send;
  logic [1:0] lane_half_start;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      lane_send[h] = lane_busy[h] & spill_send[lane_owner[h]] & (spill_lane[lane_owner[h]] == 1'(h));
      lane_half_start[h] = lane_send[h] & (spill_word[lane_owner[h]][1:0] == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_busy    <= '0;
      lane_owner   <= '0;
      lane_halves  <= {2'd2, 2'd2};
      lane_pointer <= '0;
      sent_valid   <= '0;
      lane_valid   <= '0;
    end else begin
      if (lane_grant != '0) begin
        lane_busy[lane_grant_lane]  <= 1'b1;
        lane_owner[lane_grant_lane] <= port_number(lane_grant);
        lane_pointer                <= above(lane_grant);
      end
      for (int h = 0; h < 2; h++) begin
        if (lane_send[h] && spill_last[lane_owner[h]]) begin
          lane_busy[h] <= 1'b0;
        end
        lane_halves[h] <= lane_halves[h] + 2'(lane_credit[h]) - 2'(lane_half_start[h]);
      end
      sent_valid <= lane_send;
      lane_valid <= sent_valid;
    end
  end

  // Take the word a cycle after its send, once the port has registered it.
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (lane_send[h]) begin
        sent_port[h]  <= lane_owner[h];
        sent_queue[h] <= spill_queue[lane_owner[h]];
        sent_epoch[h] <= spill_epoch[lane_owner[h]];
        sent_word[h]  <= spill_word[lane_owner[h]];
        sent_last[h]  <= spill_last[lane_owner[h]];
        sent_sop[h]   <= spill_sop[lane_owner[h]];
        sent_eop[h]   <= spill_eop[lane_owner[h]];
        sent_abort[h] <= spill_abort[lane_owner[h]];
        sent_bytes[h] <= spill_bytes[lane_owner[h]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (sent_valid[h]) begin
        lane_data[h]  <= bank_wr_data[sent_port[h]];
        lane_port[h]  <= sent_port[h];
        lane_queue[h] <= sent_queue[h];
        lane_epoch[h] <= sent_epoch[h];
        lane_word[h]  <= sent_word[h];
        lane_last[h]  <= sent_last[h];
        lane_sop[h]   <= sent_sop[h];
        lane_eop[h]   <= sent_eop[h];
        lane_abort[h] <= sent_abort[h];
        lane_bytes[h] <= sent_bytes[h];
      end
    end
  end

  // route accepted spill cells back to their ports
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_cell_done[p] = (cell_done[0] & (cell_done_port[0] == 3'(p))) | (cell_done[1] & (cell_done_port[1] == 3'(p)));
    end
  end

endmodule
