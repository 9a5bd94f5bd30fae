// Queue link manager
module qbm_link_manager
  import qbm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_early_n,

  // free ids
  output logic                    free_valid,
  output logic [CELL_ID_W-1:0]    free_id,
  input  logic                    free_take,
  output logic [FREE_COUNT_W-1:0] free_count,
  output logic                    free_empty,

  // chain and append requests
  input  logic                    link_valid,
  output logic                    link_ready,
  input  logic                    link_append,
  input  logic [CELL_ID_W-1:0]    link_prev,
  input  logic [CELL_ID_W-1:0]    link_id,
  input  logic [META_W-1:0]       link_meta,
  input  logic [CELL_ID_W-1:0]    link_tail,
  input  logic [5:0]              link_cells,
  input  logic [QUEUE_W-1:0]      link_queue,
  input  logic [EPOCH_W-1:0]      link_epoch,
  input  logic [2:0]              link_port,
  output logic                    done_valid,
  output logic [2:0]              done_port,

  // pops
  input  logic                    req_valid,
  input  logic [QUEUE_W-1:0]      req_queue,
  output logic [CELL_ID_W-1:0]    pop_id,
  output logic [META_W-1:0]       pop_meta,
  output logic                    pop_sop,
  output logic                    pop_empty,
  output logic [EPOCH_W-1:0]      pop_epoch,

  // releases
  input  logic                    rel_valid,
  input  logic [CELL_ID_W-1:0]    rel_id,

  // occupancy
  input  logic [QUEUE_W-1:0]      occ_queue,
  output logic [OCC_W-1:0]        occ_count,
  input  logic [QUEUE_W-1:0]      stat_queue,
  output logic [OCC_W-1:0]        stat_count,
  output logic                    evt_valid,
  output logic [QUEUE_W-1:0]      evt_queue
);

  // Copy the reset from the release a cycle ahead, beside this unit's flops.
  logic rst_n;

  always_ff @(posedge clk) begin
    rst_n <= rst_early_n;
  end

  localparam int META_EOP = META_W - 1;
  localparam int META_ABORT = META_W - 2;
  localparam int ENTRY_W = CELL_ID_W + META_W;
  localparam int LANE_W = 21;

  // per-queue state
  logic [CELL_ID_W-1:0]  head_id   [NUM_QUEUES];
  logic [META_W-1:0]     head_meta [NUM_QUEUES];
  logic [CELL_ID_W-1:0]  tail_id   [NUM_QUEUES];
  logic [OCC_W-1:0]      count     [NUM_QUEUES];
  logic [EPOCH_W-1:0]    epoch     [NUM_QUEUES];
  logic [NUM_QUEUES-1:0] at_sop;

  // write queue register
  logic                  wq_valid;
  logic                  wq_append;
  logic [CELL_ID_W-1:0]  wq_prev;
  logic [CELL_ID_W-1:0]  wq_id;
  logic [META_W-1:0]     wq_meta;
  logic [CELL_ID_W-1:0]  wq_tail;
  logic [OCC_W-1:0]      wq_cells;
  logic [OCC_W-1:0]      wq_cells_m1;
  logic [OCC_W-1:0]      wq_cells_m2;
  logic [OCC_W-1:0]      wq_count;
  logic                  wq_minus;
  logic [QUEUE_W-1:0]    wq_queue;
  logic [EPOCH_W-1:0]    wq_epoch;
  logic [2:0]            wq_port;

  // head write-back and next-table bypass
  logic                  wb_valid;
  logic [QUEUE_W-1:0]    wb_queue;
  logic [6:0]            rd_word_r;
  logic [1:0]            rd_lane_r;
  logic                  wr_valid_r;
  logic [6:0]            wr_word_r;
  logic [1:0]            wr_lane_r;
  logic [ENTRY_W-1:0]    wr_entry_r;

  // next table ports
  logic                  next_ren;
  logic [6:0]            next_raddr;
  logic [63:0]           next_rdata;
  logic                  next_wen;
  logic [6:0]            next_waddr;
  logic [63:0]           next_wdata;
  logic [63:0]           next_wmask;

  logic                  rd_bypass;
  logic [3:0]            entry_sel;
  logic [ENTRY_W-1:0]    next_entry;
  logic [CELL_ID_W-1:0]  next_id;
  logic [META_W-1:0]     next_meta;

  logic                  wb_hit;
  logic [CELL_ID_W-1:0]  cur_id;
  logic [META_W-1:0]     cur_meta;
  logic [OCC_W-1:0]      cur_count;
  logic                  cur_empty;
  logic                  cur_last;
  logic                  cur_end;
  logic                  pop_take;

  logic                  app_valid;
  logic                  chain_valid;
  logic [OCC_W-1:0]      link_count;
  logic                  app_empty;
  logic                  app_single;
  logic [OCC_W-1:0]      app_addend;
  logic [OCC_W-1:0]      app_addend_m1;
  logic [CELL_ID_W-1:0]  app_tail;
  logic                  app_pop;
  logic                  app_load;
  logic                  app_link;
  logic [OCC_W-1:0]      app_sum;
  logic [OCC_W-1:0]      app_sum_m1;
  logic [OCC_W-1:0]      app_new_count;
  logic [CELL_ID_W-1:0]  wr_cell;
  logic [ENTRY_W-1:0]    wr_entry;

  // Register each egress request taken at the pins here, beside the queue state,
  // in step with the dequeue's own request register. The queue number then
  // crosses the bank field before the register and not before the lookup.
  logic               pop_valid;
  logic [QUEUE_W-1:0] pop_queue;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pop_valid <= 1'b0;
    else
      pop_valid <= req_valid;
  end

  always_ff @(posedge clk) begin
    if (req_valid)
      pop_queue <= req_queue;
  end

  // accept one request a cycle once out of reset
  always_ff @(posedge clk) begin
    if (!rst_n)
      link_ready <= 1'b0;
    else
      link_ready <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      wq_valid <= 1'b0;
    else
      wq_valid <= link_valid && link_ready;
  end

  // Look up the cell whose next entry the request writes: the queue's tail for
  // an append, forwarded from an append retiring to the same queue, else the
  // chain's previous cell. This keeps the tail lookup off the write port.
  logic [CELL_ID_W-1:0] wq_cell;

  always_ff @(posedge clk) begin
    if (!link_append) begin
      wq_cell <= link_prev;
    end else if (app_valid && (wq_queue == link_queue)) begin
      wq_cell <= wq_tail;
    end else begin
      wq_cell <= tail_id[link_queue];
    end
  end

  always_ff @(posedge clk) begin
    wq_append <= link_append;
    wq_prev <= link_prev;
    wq_id <= link_id;
    wq_meta <= link_meta;
    wq_tail <= link_tail;
    wq_cells <= OCC_W'(link_cells);
    wq_cells_m1 <= OCC_W'(link_cells) - OCC_W'(1);
    wq_cells_m2 <= OCC_W'(link_cells) - OCC_W'(2);
    wq_queue <= link_queue;
    wq_epoch <= link_epoch;
    wq_port <= link_port;
  end

  // Take the successor entry of the previous pop. A read of the entry written at the same
  // edge returns the old word, so the registered write entry is used instead.
  assign rd_bypass = wr_valid_r && (wr_word_r == rd_word_r) && (wr_lane_r == rd_lane_r);
  assign entry_sel[0] = !rd_bypass && (rd_lane_r == 2'd0);
  assign entry_sel[1] = !rd_bypass && (rd_lane_r == 2'd1);
  assign entry_sel[2] = !rd_bypass && (rd_lane_r == 2'd2);
  assign entry_sel[3] = rd_bypass;

  assign next_entry = ({ENTRY_W{entry_sel[0]}} & next_rdata[0*LANE_W +: ENTRY_W])
                    | ({ENTRY_W{entry_sel[1]}} & next_rdata[1*LANE_W +: ENTRY_W])
                    | ({ENTRY_W{entry_sel[2]}} & next_rdata[2*LANE_W +: ENTRY_W])
                    | ({ENTRY_W{entry_sel[3]}} & wr_entry_r);
  assign next_id = next_entry[CELL_ID_W-1:0];
  assign next_meta = next_entry[ENTRY_W-1:CELL_ID_W];

  // Look up the popped queue. After a pop of the same queue that left cells behind, the head
  // is still in the next table's read data, which also addresses this pop's read.
  assign wb_hit = wb_valid && (wb_queue == pop_queue);
  assign cur_id = wb_hit ? next_id : head_id[pop_queue];
  assign cur_meta = wb_hit ? next_meta : head_meta[pop_queue];
  assign cur_count = count[pop_queue];
  assign cur_empty = (cur_count == '0);
  assign cur_last = (cur_count == OCC_W'(1));
  assign cur_end = cur_meta[META_EOP] || cur_meta[META_ABORT];
  assign pop_take = pop_valid && !cur_empty;

  assign next_ren = pop_valid;
  assign next_raddr = {cur_id[8:4], cur_id[1:0]};

  // Retire the write queue register. An append that meets a pop of the last cell in the same
  // cycle sees the count after the pop and loads the head instead of linking to the old tail.
  assign app_valid = wq_valid && wq_append;
  assign chain_valid = wq_valid && !wq_append;
  assign app_tail = tail_id[wq_queue];
  assign app_pop = pop_valid && (pop_queue == wq_queue);
  assign app_empty = wq_minus ? (wq_count == OCC_W'(1)) : (wq_count == '0);
  assign app_single = wq_minus ? (wq_count == OCC_W'(2)) : (wq_count == OCC_W'(1));
  assign app_load = app_valid && (app_empty || (app_single && app_pop));
  assign app_link = app_valid && !app_load;
  assign app_addend = wq_minus ? wq_cells_m1 : wq_cells;
  assign app_addend_m1 = wq_minus ? wq_cells_m2 : wq_cells_m1;
  assign app_sum = wq_count + app_addend;
  assign app_sum_m1 = wq_count + app_addend_m1;
  assign app_new_count = (app_pop && !app_empty) ? app_sum_m1 : app_sum;

  // Look up the count of a request's queue as it enters the write queue register. An append
  // retiring to the same queue forwards its new count, and a pop of that queue is subtracted
  // at retirement.
  assign link_count = count[link_queue];

  always_ff @(posedge clk) begin
    if (app_valid && (wq_queue == link_queue)) begin
      wq_count <= app_new_count;
      wq_minus <= 1'b0;
    end else begin
      wq_count <= link_count;
      wq_minus <= pop_valid && (pop_queue == link_queue) && (link_count != '0);
    end
  end

  // write the next-table entry of the chained cell or of the old tail
  assign wr_cell = wq_cell;
  assign wr_entry = {wq_meta, wq_id};
  assign next_wen = chain_valid || app_link;
  assign next_waddr = {wr_cell[8:4], wr_cell[1:0]};
  assign next_wdata = {1'b0, 2'b00, wr_entry, 2'b00, wr_entry, 2'b00, wr_entry};
  assign next_wmask = {1'b0, {LANE_W{wr_cell[3:2] == 2'd2}}, {LANE_W{wr_cell[3:2] == 2'd1}}, {LANE_W{wr_cell[3:2] == 2'd0}}};

  qbm_rf_128x64 u_next_ram (
    .clk   (clk),
    .ren   (next_ren),
    .raddr (next_raddr),
    .rdata (next_rdata),
    .wen   (next_wen),
    .waddr (next_waddr),
    .wdata (next_wdata),
    .wmask (next_wmask)
  );

  // keep the read and write of this edge for the bypass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wr_valid_r <= 1'b0;
    end else begin
      wb_valid <= pop_take && !cur_last;
      wr_valid_r <= next_wen;
    end
  end

  always_ff @(posedge clk) begin
    wb_queue <= pop_queue;
    rd_word_r <= next_raddr;
    rd_lane_r <= cur_id[3:2];
    wr_word_r <= next_waddr;
    wr_lane_r <= wr_cell[3:2];
    wr_entry_r <= wr_entry;
  end

  // Update the heads. An append's head load wins over the write-back of a pop.
  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (app_load && (wq_queue == QUEUE_W'(q))) begin
        head_id[q] <= wq_id;
        head_meta[q] <= wq_meta;
      end else if (wb_valid && (wb_queue == QUEUE_W'(q))) begin
        head_id[q] <= next_id;
        head_meta[q] <= next_meta;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (app_valid && (wq_queue == QUEUE_W'(q)))
        tail_id[q] <= wq_tail;
    end
  end

  // Update counts, epochs and packet starts. Each queue decrements its own count, which keeps
  // the count lookup of the popped queue off the path to the count registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        count[q] <= '0;
        epoch[q] <= '0;
      end
      at_sop <= '1;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (app_valid && (wq_queue == QUEUE_W'(q))) begin
          count[q] <= app_new_count;
          epoch[q] <= wq_epoch;
        end else if (pop_valid && (pop_queue == QUEUE_W'(q)) && (count[q] != '0)) begin
          count[q] <= count[q] - OCC_W'(1);
        end
        if (app_load && (wq_queue == QUEUE_W'(q)))
          at_sop[q] <= 1'b1;
        else if (pop_valid && (pop_queue == QUEUE_W'(q)) && (count[q] != '0))
          at_sop[q] <= cur_end;
      end
    end
  end

  // register the pop result
  always_ff @(posedge clk) begin
    pop_id <= cur_id;
    pop_meta <= cur_meta;
    pop_sop <= at_sop[pop_queue];
    pop_epoch <= epoch[pop_queue];
    evt_queue <= pop_queue;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_empty <= 1'b0;
      evt_valid <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      pop_empty <= cur_empty;
      evt_valid <= pop_take;
      done_valid <= app_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_port <= wq_port;
  end

  // Register the count lookups. The estimator's queue comes from the north band
  // and is registered before the lookup.
  logic [QUEUE_W-1:0] occ_queue_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occ_queue_q <= '0;
      occ_count <= '0;
      stat_count <= '0;
    end else begin
      occ_queue_q <= occ_queue;
      occ_count <= count[occ_queue_q];
      stat_count <= count[stat_queue];
    end
  end

  qbm_free_list u_free_list (
    .clk        (clk),
    .rst_early_n (rst_early_n),
    .free_valid (free_valid),
    .free_id    (free_id),
    .free_take  (free_take),
    .free_count (free_count),
    .free_empty (free_empty),
    .rel_valid  (rel_valid),
    .rel_id     (rel_id)
  );

  // Track where every id is and check each move against the place it must come from.
  // Fresh ids are those the counter has not handed out yet.
  localparam logic [1:0] PLACE_FRESH = 2'd0;
  localparam logic [1:0] PLACE_FREE = 2'd1;
  localparam logic [1:0] PLACE_HELD = 2'd2;
  localparam logic [1:0] PLACE_POPPED = 2'd3;

  logic [1:0]              id_place [2**CELL_ID_W];
  logic [FREE_COUNT_W-1:0] fresh_ids;
  logic [FREE_COUNT_W-1:0] held_ids;
  logic [FREE_COUNT_W-1:0] popped_ids;
  logic [FREE_COUNT_W-1:0] queued_ids;

  always_comb begin
    queued_ids = '0;
    for (int q = 0; q < NUM_QUEUES; q++)
      queued_ids = queued_ids + FREE_COUNT_W'(count[q]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 2**CELL_ID_W; i++)
        id_place[i] <= PLACE_FRESH;
      fresh_ids <= FREE_COUNT_W'(NUM_CELLS);
      held_ids <= '0;
      popped_ids <= '0;
    end else begin
      if (free_take) begin
        assert (free_valid);
        assert (free_id[3:0] < 4'(NUM_BANKS));
        assert (id_place[free_id] == ((fresh_ids != '0) ? PLACE_FRESH : PLACE_FREE));
        id_place[free_id] <= PLACE_HELD;
      end
      if (pop_take) begin
        assert (id_place[cur_id] == PLACE_HELD);
        id_place[cur_id] <= PLACE_POPPED;
      end
      if (rel_valid) begin
        assert (rel_id[3:0] < 4'(NUM_BANKS));
        assert (id_place[rel_id] == PLACE_POPPED);
        id_place[rel_id] <= PLACE_FREE;
      end
      if (free_take && (fresh_ids != '0))
        fresh_ids <= fresh_ids - FREE_COUNT_W'(1);
      held_ids <= held_ids + FREE_COUNT_W'(free_take) - FREE_COUNT_W'(pop_take);
      popped_ids <= popped_ids + FREE_COUNT_W'(pop_take) - FREE_COUNT_W'(rel_valid);
    end
  end

  // check the totals and the ids named by link requests
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!next_wen || wr_cell == (wq_append ? app_tail : wq_prev));
      assert (free_count + held_ids + popped_ids == FREE_COUNT_W'(NUM_CELLS));
      assert (queued_ids <= held_ids);
      if (link_valid && link_ready) begin
        assert (id_place[link_id] == PLACE_HELD);
        assert (link_append || (id_place[link_prev] == PLACE_HELD));
        assert (!link_append || (id_place[link_tail] == PLACE_HELD));
        assert (!link_append || ((link_cells != '0) && (link_cells <= 6'(MAX_PACKET_CELLS))));
      end
    end
  end

endmodule
