// Queue delay estimator
module qbm_delay_estimator
  import qbm_pkg::*;
#(
  parameter int FENCE_DELAY = 3
) (
  input  logic                              clk_core,
  input  logic                              clk_qtr,
  input  logic                              rst_early_n,
  input  logic                              rst_qtr_n,
  output logic [QUEUE_W-1:0]                occ_queue,
  input  logic [OCC_W-1:0]                  occ_count,
  input  logic                              evt_valid,
  input  logic [QUEUE_W-1:0]                evt_queue,
  input  logic                              done_valid,
  input  logic [2:0]                        done_port,
  input  logic [NUM_PORTS-1:0][1:0]         discards,
  input  logic [NUM_PORTS-1:0]              spill_discards,
  input  logic [1:0]                        sdone_valid,
  input  logic [5:0]                        sdone_port,
  input  logic [NUM_PORTS-1:0][5:0]         adm_count_chip,
  input  logic [NUM_PORTS-1:0][5:0]         adm_count_spill,
  input  logic [FREE_COUNT_W-1:0]           free_count,
  output logic                              snap_req,
  input  logic                              snap_ack,
  input  logic [3:0]                        set_rate_shift,
  input  logic [FREE_COUNT_W-1:0]           set_buf_low,
  input  logic [7:0]                        set_spill_low,
  input  logic [7:0][15:0]                  set_drop_delay,
  input  logic [7:0][15:0]                  set_drop_floor,
  input  logic [7:0][15:0]                  set_spill_delay,
  input  logic [7:0][15:0]                  set_spill_floor,
  output logic                              adm_valid,
  output logic [QUEUE_W-1:0]                adm_queue,
  output logic [1:0]                        adm_state,
  output logic [EPOCH_W-1:0]                adm_epoch,
  output logic                              buf_low,
  output logic [4:0]                        spill_low_level,
  output logic [2:0]                        spill_open_limit,
  input  logic [QUEUE_W-1:0]                status_queue,
  output logic [1:0]                        status_state,
  output logic [EPOCH_W-1:0]                status_epoch,
  output logic                              status_pending,
  output logic [16:0]                       status_rate
);

  // Copy the reset from the release a cycle ahead, four times, so that the
  // handshake, the settings copy, the pop counters and the finished counts
  // each have their own. One copy for all of them missed setup by 56.7 ps at
  // placement. The clk_qtr flops take the clock group's clk_qtr copy.
  logic rst_n;
  logic rst_settings_n;
  logic rst_count_n;
  logic rst_finish_n;

  (* keep *)
  always_ff @(posedge clk_core) begin
    rst_n <= rst_early_n;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    rst_settings_n <= rst_early_n;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    rst_count_n <= rst_early_n;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    rst_finish_n <= rst_early_n;
  end

  localparam int RATE_W  = 17;
  localparam int COUNT_W = 9;
  localparam int PROD_W  = 16 + RATE_W;
  localparam int THR_W   = PROD_W - 12;

  // settings copy (clk_core)
  logic                 ack_sync;
  logic                 snap_want;
  logic                 snap_pending;
  logic                 settings_valid;
  logic [3:0]           rate_shift_set;
  logic [9:0]           buf_low_set;
  logic [7:0]           spill_low_set;
  logic [7:0][15:0]     drop_delay_set;
  logic [7:0][15:0]     drop_floor_set;
  logic [7:0][15:0]     spill_delay_set;
  logic [7:0][15:0]     spill_floor_set;

  // pop counts and finished packets (clk_core)
  logic                                 sweep_phase_seen;
  logic                                 sweep_strobe;
  logic                                 pop_valid;
  logic [QUEUE_W-1:0]                   pop_queue;
  logic [COUNT_W-1:0]                   pop_count [NUM_QUEUES];
  logic [COUNT_W-1:0]                   pop_count_next;
  logic [COUNT_W-1:0]                   swept_count;
  logic [NUM_PORTS-1:0][5:0]            finished_chip;
  logic [NUM_PORTS-1:0][5:0]            finished_spill;
  logic [NUM_PORTS-1:0][1:0]            chip_add;
  logic [NUM_PORTS-1:0][1:0]            spill_add;
  logic                                 fence_met;
  logic                                 fence_met_next;
  logic [5:0]                           chip_gap [NUM_PORTS];
  logic [5:0]                           spill_gap [NUM_PORTS];

  // sweep pipeline (clk_qtr)
  logic [QUEUE_W-1:0]   sweep_queue;
  logic [NUM_QUEUES-1:0] sweep_hit;
  logic                 sweep_live;
  logic                 s1_valid;
  logic [QUEUE_W-1:0]   s1_queue;
  logic [COUNT_W-1:0]   s1_count;
  logic [3:0]           rate_shift_q;
  logic [3:0]           shift_amount;
  logic [RATE_W-1:0]    rate [NUM_QUEUES];
  logic [RATE_W-1:0]    rate_old;
  logic signed [RATE_W:0] rate_error;
  logic signed [RATE_W:0] rate_step;
  logic [RATE_W-1:0]    rate_new;
  logic                 s2_valid;
  logic [QUEUE_W-1:0]   s2_queue;
  logic [RATE_W-1:0]    s2_rate;
  logic [15:0]          s2_drop_delay;
  logic [15:0]          s2_spill_delay;
  logic                 s3_valid;
  logic [QUEUE_W-1:0]   s3_queue;
  logic                 s4_valid;
  logic [QUEUE_W-1:0]   s4_queue;
  logic [OCC_W-1:0]     s4_occ;
  logic [15:0]          s4_drop_floor;
  logic [15:0]          s4_spill_floor;
  // the fraction bits of the products are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PROD_W-1:0]    drop_product;
  logic [PROD_W-1:0]    spill_product;
  /* verilator lint_on UNUSEDSIGNAL */

  // decision (clk_qtr)
  logic [THR_W-1:0]     drop_scaled;
  logic [THR_W-1:0]     spill_scaled;
  logic [THR_W-1:0]     drop_threshold;
  logic [THR_W-1:0]     spill_threshold;
  logic [1:0]           wanted;
  logic [1:0]           state [NUM_QUEUES];
  logic [EPOCH_W-1:0]   epoch [NUM_QUEUES];
  logic                 path_spill [NUM_QUEUES];
  logic [NUM_QUEUES-1:0] waiting;
  logic [NUM_QUEUES-1:0] fenced;
  logic [NUM_QUEUES-1:0] covered;
  logic [1:0]           current_state;
  logic [EPOCH_W-1:0]   current_epoch;
  logic                 current_path;
  logic                 current_waiting;
  logic                 current_fenced;
  logic                 send;
  logic                 switch_path;
  logic                 drain_start;
  logic                 still_waiting;
  logic [1:0]           granted;
  logic [1:0]           fence_wait;
  logic                 fence_armed;
  logic                 fence_done;
  logic                 fence_start;
  logic                 rearm;
  logic [NUM_PORTS-1:0][5:0] chip_target;
  logic [NUM_PORTS-1:0][5:0] spill_target;

  // status read (clk_qtr)
  logic [QUEUE_W-1:0]   status_queue_q;

  // clk_core side

  // synchronise the snapshot acknowledge
  qbm_sync u_ack_sync (
    .clk      (clk_core),
    .async_in (snap_ack),
    .sync_out (ack_sync)
  );

  // Request a snapshot after reset and at the start of each sweep. A request
  // goes out only when the last one has been answered, and the held settings
  // are taken when the answer to this side's request arrives. A reset here
  // can flip snap_req outside the handshake, so the copy must be taken within
  // three clk_core edges of the acknowledge, well inside the pclk cycle
  // before the held settings can change again.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      snap_req       <= 1'b0;
      snap_want      <= 1'b1;
      snap_pending   <= 1'b0;
      settings_valid <= 1'b0;
    end else begin
      if (snap_pending && ack_sync == snap_req) begin
        snap_pending   <= 1'b0;
        settings_valid <= 1'b1;
      end else if (!snap_pending && snap_want && ack_sync == snap_req) begin
        snap_req     <= !snap_req;
        snap_pending <= 1'b1;
        snap_want    <= 1'b0;
      end
      if (sweep_strobe && sweep_queue == '0) begin
        snap_want <= 1'b1;
      end
    end
  end

  // take the held settings
  always_ff @(posedge clk_core) begin
    if (!rst_settings_n) begin
      rate_shift_set <= 4'd3;
      buf_low_set    <= 10'd64;
      spill_low_set  <= {3'd6, 5'd16};
      for (int c = 0; c < 8; c++) begin
        drop_delay_set[c]  <= '0;
        drop_floor_set[c]  <= 16'hFFFF;
        spill_delay_set[c] <= '0;
        spill_floor_set[c] <= 16'hFFFF;
      end
    end else if (snap_pending && ack_sync == snap_req) begin
      rate_shift_set  <= set_rate_shift;
      buf_low_set     <= set_buf_low;
      spill_low_set   <= set_spill_low;
      drop_delay_set  <= set_drop_delay;
      drop_floor_set  <= set_drop_floor;
      spill_delay_set <= set_spill_delay;
      spill_floor_set <= set_spill_floor;
    end
  end

  assign spill_low_level  = spill_low_set[4:0];
  assign spill_open_limit = spill_low_set[7:5];

  // compare the free cells with the watermark
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      buf_low <= 1'b0;
    end else begin
      buf_low <= free_count < buf_low_set;
    end
  end

  // Mark the clk_core cycle after each clk_qtr edge. The sweep pointer moves
  // on every clk_qtr edge, so its low bit toggles each time. Each group of
  // eight pop counters has its own copy of the mark, since one copy driving
  // all 64 counter enables missed setup by 45.9 ps at placement.
  localparam int GROUPS = NUM_QUEUES / 8;

  (* keep *) logic [GROUPS-1:0] sweep_phase_group;
  logic [GROUPS-1:0]            sweep_strobe_group;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      sweep_phase_seen <= 1'b0;
    end else begin
      sweep_phase_seen <= sweep_queue[0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_count_n) begin
      sweep_phase_group <= '0;
    end else begin
      sweep_phase_group <= {GROUPS{sweep_queue[0]}};
    end
  end

  assign sweep_strobe       = sweep_queue[0] != sweep_phase_seen;
  assign sweep_strobe_group = {GROUPS{sweep_queue[0]}} ^ sweep_phase_group;

  // register the pop events near the counters
  always_ff @(posedge clk_core) begin
    if (!rst_count_n) begin
      pop_valid <= 1'b0;
      pop_queue <= '0;
    end else begin
      pop_valid <= evt_valid;
      pop_queue <= evt_queue;
    end
  end

  // decode the pop into one flop a queue
  logic [NUM_QUEUES-1:0] pop_hit;

  always_ff @(posedge clk_core) begin
    if (!rst_count_n) begin
      pop_hit <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        pop_hit[q] <= pop_valid && pop_queue == QUEUE_W'(q);
      end
    end
  end

  // Count pops per queue through one shared incrementer. The swept queue is
  // read and cleared in one edge, and a pop in that edge starts the new count.
  logic [COUNT_W-1:0] popped_count;

  always_comb begin
    popped_count = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      popped_count = popped_count | (pop_hit[q] ? pop_count[q] : '0);
    end
  end

  assign pop_count_next = popped_count + 1'b1;

  always_ff @(posedge clk_core) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (!rst_count_n) begin
        pop_count[q] <= '0;
      end else if (sweep_strobe_group[q / 8] && sweep_hit[q]) begin
        pop_count[q] <= COUNT_W'(pop_hit[q]);
      end else if (pop_hit[q]) begin
        pop_count[q] <= pop_count_next;
      end
    end
  end

  logic [COUNT_W-1:0] visited_count;

  always_comb begin
    visited_count = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      visited_count = visited_count | (sweep_hit[q] ? pop_count[q] : '0);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      swept_count <= '0;
    end else if (sweep_strobe) begin
      swept_count <= visited_count;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_n) begin
      assert ($onehot0(pop_hit));
    end
    if (rst_n && rst_count_n) begin
      assert (sweep_strobe_group == {GROUPS{sweep_strobe}});
    end
  end

  // count finished packets per port and path
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      chip_add[p]  = 2'(done_valid && done_port == 3'(p)) + discards[p];
      spill_add[p] = 2'(sdone_valid[0] && sdone_port[2:0] == 3'(p)) + 2'(sdone_valid[1] && sdone_port[5:3] == 3'(p))
                     + 2'(spill_discards[p]);
    end
  end

  always_ff @(posedge clk_core) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!rst_finish_n) begin
        finished_chip[p]  <= '0;
        finished_spill[p] <= '0;
      end else begin
        finished_chip[p]  <= finished_chip[p] + 6'(chip_add[p]);
        finished_spill[p] <= finished_spill[p] + 6'(spill_add[p]);
      end
    end
  end

  // Test the fence. A count has reached its target when it is at or up to
  // 31 packets past it, since a port has fewer than 32 unfinished packets on
  // a path.
  always_comb begin
    fence_met_next = 1'b1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      chip_gap[p]  = finished_chip[p] - chip_target[p];
      spill_gap[p] = finished_spill[p] - spill_target[p];
      if (chip_gap[p][5] || spill_gap[p][5]) begin
        fence_met_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fence_met <= 1'b0;
    end else begin
      fence_met <= fence_met_next;
    end
  end

  // clk_qtr side

  // step the sweep one queue a cycle, with the queue also kept one-hot
  always_ff @(posedge clk_qtr) begin
    if (!rst_qtr_n) begin
      sweep_queue <= '0;
      sweep_hit   <= NUM_QUEUES'(1);
      sweep_live  <= 1'b0;
    end else begin
      sweep_queue <= sweep_queue + 1'b1;
      sweep_hit   <= {sweep_hit[NUM_QUEUES-2:0], sweep_hit[NUM_QUEUES-1]};
      sweep_live  <= 1'b1;
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr_n) begin
      assert (sweep_hit == NUM_QUEUES'(1) << sweep_queue);
    end
  end

  // stage 1: take the swept count
  always_ff @(posedge clk_qtr) begin
    if (!rst_qtr_n) begin
      s1_valid     <= 1'b0;
      s1_queue     <= '0;
      s1_count     <= '0;
      rate_shift_q <= 4'd3;
    end else begin
      s1_valid     <= sweep_live;
      s1_queue     <= sweep_queue;
      s1_count     <= swept_count;
      rate_shift_q <= rate_shift_set;
    end
  end

  // stage 2: move the rate towards the count
  assign shift_amount = (rate_shift_q > 4'd8) ? 4'd8 : rate_shift_q;
  assign rate_old     = rate[s1_queue];
  assign rate_error   = $signed({1'b0, s1_count, 8'd0}) - $signed({1'b0, rate_old});
  assign rate_step    = rate_error >>> shift_amount;
  assign rate_new     = RATE_W'($signed({1'b0, rate_old}) + rate_step);

  always_ff @(posedge clk_qtr) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (!rst_qtr_n) begin
        rate[q] <= '0;
      end else if (s1_valid && s1_queue == QUEUE_W'(q)) begin
        rate[q] <= rate_new;
      end
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (!rst_qtr_n) begin
      s2_valid       <= 1'b0;
      s2_queue       <= '0;
      s2_rate        <= '0;
      s2_drop_delay  <= '0;
      s2_spill_delay <= '0;
    end else begin
      s2_valid       <= s1_valid;
      s2_queue       <= s1_queue;
      s2_rate        <= rate_new;
      s2_drop_delay  <= drop_delay_set[s1_queue[2:0]];
      s2_spill_delay <= spill_delay_set[s1_queue[2:0]];
    end
  end

  // stages 3 and 4: delay times rate
  qbm_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (RATE_W)
  ) u_drop_multiplier (
    .clk     (clk_qtr),
    .rst_n   (rst_qtr_n),
    .a       (s2_drop_delay),
    .b       (s2_rate),
    .product (drop_product)
  );

  qbm_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (RATE_W)
  ) u_spill_multiplier (
    .clk     (clk_qtr),
    .rst_n   (rst_qtr_n),
    .a       (s2_spill_delay),
    .b       (s2_rate),
    .product (spill_product)
  );

  // Ask for the occupancy during stage 3. The link manager registers it every
  // clk_core cycle, so it is settled by the stage 4 edge.
  always_ff @(posedge clk_qtr) begin
    if (!rst_qtr_n) begin
      s3_valid <= 1'b0;
      s3_queue <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_queue <= s2_queue;
    end
  end

  assign occ_queue = s3_queue;

  always_ff @(posedge clk_qtr) begin
    if (!rst_qtr_n) begin
      s4_valid       <= 1'b0;
      s4_queue       <= '0;
      s4_occ         <= '0;
      s4_drop_floor  <= '0;
      s4_spill_floor <= '0;
    end else begin
      s4_valid       <= s3_valid;
      s4_queue       <= s3_queue;
      s4_occ         <= occ_count;
      s4_drop_floor  <= drop_floor_set[s3_queue[2:0]];
      s4_spill_floor <= spill_floor_set[s3_queue[2:0]];
    end
  end

  // stage 5: thresholds and the wanted state
  assign drop_scaled     = drop_product[PROD_W-1:12];
  assign spill_scaled    = spill_product[PROD_W-1:12];
  assign drop_threshold  = (drop_scaled > THR_W'(s4_drop_floor)) ? drop_scaled : THR_W'(s4_drop_floor);
  assign spill_threshold = (spill_scaled > THR_W'(s4_spill_floor)) ? spill_scaled : THR_W'(s4_spill_floor);

  always_comb begin
    if (THR_W'(s4_occ) > drop_threshold) begin
      wanted = STATE_DROP;
    end else if (THR_W'(s4_occ) > spill_threshold) begin
      wanted = STATE_SPILL;
    end else begin
      wanted = STATE_ONCHIP;
    end
  end

  // Apply the switching rule. A queue changes path only through drop. The
  // first visit that wants the other path sets drop and starts the switch
  // waiting. A later visit makes the switch once a fence taken after the drop
  // has been met, and for a return to on-chip once the list is empty. A visit
  // that wants the current path again withdraws the waiting switch.
  assign current_state   = state[s4_queue];
  assign current_epoch   = epoch[s4_queue];
  assign current_path    = path_spill[s4_queue];
  assign current_waiting = waiting[s4_queue];
  assign current_fenced  = fenced[s4_queue];

  always_comb begin
    send          = 1'b0;
    switch_path   = 1'b0;
    drain_start   = 1'b0;
    still_waiting = current_waiting;
    granted       = wanted;
    if (s4_valid && settings_valid) begin
      if (wanted == STATE_DROP) begin
        send = current_state != STATE_DROP;
      end else if ((wanted == STATE_SPILL) == current_path) begin
        send          = wanted != current_state;
        still_waiting = 1'b0;
      end else if (!current_waiting) begin
        granted       = STATE_DROP;
        send          = current_state != STATE_DROP;
        drain_start   = 1'b1;
        still_waiting = 1'b1;
      end else if (current_fenced && (wanted == STATE_SPILL || s4_occ == '0)) begin
        send          = 1'b1;
        switch_path   = 1'b1;
        still_waiting = 1'b0;
      end else begin
        granted = STATE_DROP;
        send    = current_state != STATE_DROP;
      end
    end
  end

  always_ff @(posedge clk_qtr) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (!rst_qtr_n) begin
        state[q]      <= STATE_ONCHIP;
        epoch[q]      <= '0;
        path_spill[q] <= 1'b0;
      end else if (send && s4_queue == QUEUE_W'(q)) begin
        state[q] <= granted;
        if (switch_path) begin
          epoch[q]      <= current_epoch + 1'b1;
          path_spill[q] <= (wanted == STATE_SPILL);
        end
      end
    end
  end

  // Take a fence a few clk_qtr cycles after it starts, once the partitions
  // have applied the drop and counted every start beat decided before it. A
  // fence covers the switches that were waiting when it started. A switch
  // that starts to wait later asks for the next fence.
  assign fence_done  = fence_armed & fence_met;
  assign fence_start = (fence_wait == '0) & (~fence_armed | fence_done) & (rearm | drain_start);

  always_ff @(posedge clk_qtr) begin
    if (!rst_qtr_n) begin
      fence_wait   <= '0;
      fence_armed  <= 1'b0;
      rearm        <= 1'b0;
      chip_target  <= '0;
      spill_target <= '0;
    end else begin
      if (fence_start) begin
        fence_wait  <= 2'(FENCE_DELAY);
        fence_armed <= 1'b0;
        rearm       <= 1'b0;
      end else begin
        if (drain_start) begin
          rearm <= 1'b1;
        end
        if (fence_done) begin
          fence_armed <= 1'b0;
        end
        if (fence_wait != '0) begin
          fence_wait <= fence_wait - 1'b1;
          if (fence_wait == 2'd1) begin
            chip_target  <= adm_count_chip;
            spill_target <= adm_count_spill;
            fence_armed  <= 1'b1;
          end
        end
      end
    end
  end

  // track waiting switches and the fences that cover them
  always_ff @(posedge clk_qtr) begin
    if (!rst_qtr_n) begin
      waiting <= '0;
      fenced  <= '0;
      covered <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        logic visited;
        logic waits;
        visited = s4_valid && settings_valid && s4_queue == QUEUE_W'(q);
        waits   = visited ? still_waiting : waiting[q];
        waiting[q] <= waits;
        if (!waits || (visited && drain_start)) begin
          fenced[q] <= 1'b0;
        end else if (fence_done && covered[q]) begin
          fenced[q] <= 1'b1;
        end
        if (fence_start) begin
          covered[q] <= waits;
        end else if (fence_done || !waits) begin
          covered[q] <= 1'b0;
        end
      end
    end
  end

  // send the change to the partitions
  always_ff @(posedge clk_qtr) begin
    if (!rst_qtr_n) begin
      adm_valid <= 1'b0;
      adm_queue <= '0;
      adm_state <= STATE_ONCHIP;
      adm_epoch <= '0;
    end else begin
      adm_valid <= send;
      adm_queue <= s4_queue;
      adm_state <= granted;
      adm_epoch <= switch_path ? current_epoch + 1'b1 : current_epoch;
    end
  end

  // Capture the status of the asked queue as the sweep passes it, the rate
  // at stage 2 and the state at stage 5. This avoids a second read port on
  // every table, and the answer is at most one sweep old.
  always_ff @(posedge clk_qtr) begin
    if (!rst_qtr_n) begin
      status_queue_q <= '0;
    end else begin
      status_queue_q <= status_queue;
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (!rst_qtr_n) begin
      status_rate <= '0;
    end else if (s1_valid && s1_queue == status_queue_q) begin
      status_rate <= rate_new;
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (!rst_qtr_n) begin
      status_state   <= STATE_ONCHIP;
      status_epoch   <= '0;
      status_pending <= 1'b0;
    end else if (s4_valid && s4_queue == status_queue_q) begin
      status_state   <= send ? granted : current_state;
      status_epoch   <= switch_path ? current_epoch + 1'b1 : current_epoch;
      status_pending <= still_waiting;
    end
  end

endmodule
