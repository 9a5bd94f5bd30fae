// Dequeue path
module qbm_dequeue
  import qbm_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_early_n,

  // egress requests
  input  logic                                  deq_req_valid,
  output logic                                  deq_req_ready,
  input  logic [QUEUE_W-1:0]                    deq_req_queue,

  // egress beats
  output logic                                  deq_valid,
  output logic [511:0]                          deq_data,
  output logic                                  deq_sop,
  output logic                                  deq_eop,
  output logic                                  deq_abort,
  output logic [6:0]                            deq_bytes,
  output logic [QUEUE_W-1:0]                    deq_queue,
  output logic [EPOCH_W-1:0]                    deq_epoch,
  output logic                                  deq_empty,

  // link manager
  input  logic [CELL_ID_W-1:0]                  pop_id,
  input  logic [META_W-1:0]                     pop_meta,
  input  logic                                  pop_sop,
  input  logic                                  pop_empty,
  input  logic [EPOCH_W-1:0]                    pop_epoch,
  output logic                                  rel_valid,
  output logic [CELL_ID_W-1:0]                  rel_id,

  // bank reads
  output logic [NUM_BANKS-1:0]                  deq_claim,
  output logic [NUM_BANKS-1:0]                  rd_en,
  output logic [NUM_BANKS-1:0][BANK_ADDR_W-1:0] rd_addr,
  input  logic [NUM_BANKS-1:0][WORD_W-1:0]      bank_rdata
);

  // Copy the reset from the release a cycle ahead, beside this unit's flops.
  logic rst_n;

  always_ff @(posedge clk) begin
    rst_n <= rst_early_n;
  end

  localparam int LANES = 4;
  localparam int CELL_SLOTS = 4;
  localparam int META_EOP = META_W - 1;
  localparam int META_ABORT = META_W - 2;

  typedef struct packed {
    logic [QUEUE_W-1:0]   queue_number;
    logic [CELL_ID_W-1:0] id;
    logic [META_W-1:0]    meta;
    logic                 sop;
    logic                 empty;
    logic [EPOCH_W-1:0]   epoch;
  } cell_t;

  typedef struct packed {
    logic                 valid;
    logic                 sop;
    logic                 eop;
    logic                 aborted;
    logic [6:0]           bytes;
    logic [QUEUE_W-1:0]   queue_number;
    logic [EPOCH_W-1:0]   epoch;
    logic                 empty;
  } beat_t;

  // request register
  logic                 accept;
  logic                 req_valid_r;
  logic [QUEUE_W-1:0]   req_queue_r;

  // pop result
  logic                 pend_valid;
  logic [QUEUE_W-1:0]   pend_queue;
  cell_t                incoming;

  // popped cells
  cell_t                slot [CELL_SLOTS];
  logic [1:0]           slot_head;
  logic [1:0]           slot_tail;
  logic [2:0]           slot_count;
  logic [2:0]           credits;
  logic [2:0]           credits_next;

  // beat sequencer
  cell_t                cur;
  logic                 cur_valid;
  logic [1:0]           beat_index;
  logic [1:0]           cur_beats_m1;
  logic                 cur_final;
  logic                 retire;
  logic                 slot_push;
  logic                 slot_pop;
  logic [3:0]           lane_mask;
  logic [15:0]          word_mask;
  logic [NUM_BANKS-1:0] word_fold;
  logic [NUM_BANKS-1:0] beat_claim;
  beat_t                beat;

  // claim stage
  beat_t                clm_info;
  logic                 clm_release;
  logic [CELL_ID_W-1:0] clm_id;
  logic [4:0]           clm_k;
  logic [3:0]           clm_r;
  logic [1:0]           clm_beat;

  // read stage
  logic [4:0]                       bank_word [NUM_BANKS];
  logic [LANES*NUM_BANKS-1:0]       lane_select;
  beat_t                            rd_info;
  logic                             rd_release;
  logic [CELL_ID_W-1:0]             rd_id;
  logic [BANK_ADDR_W-1:0]           rd_addr_r [NUM_BANKS];
  logic [LANES*NUM_BANKS-1:0]       rd_select;

  // bank and macro stages
  beat_t                            bk_info;
  logic [LANES*NUM_BANKS-1:0]       bk_select;
  beat_t                            mr_info;
  logic [LANES*NUM_BANKS-1:0]       mr_select;

  // lane register
  logic [WORD_W-1:0]                read_word [NUM_BANKS];
  logic [WORD_W-1:0]                lane_data [LANES];
  logic [LANES*WORD_W-1:0]          ln_data;
  beat_t                            ln_info;

  // accept a request while a cell slot is free
  assign accept = deq_req_valid && deq_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      req_valid_r <= 1'b0;
    else
      req_valid_r <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept)
      req_queue_r <= deq_req_queue;
  end

  // collect the pop result
  always_ff @(posedge clk) begin
    if (!rst_n)
      pend_valid <= 1'b0;
    else
      pend_valid <= req_valid_r;
  end

  always_ff @(posedge clk) begin
    pend_queue <= req_queue_r;
  end

  assign incoming.queue_number = pend_queue;
  assign incoming.id = pop_id;
  assign incoming.meta = pop_meta;
  assign incoming.sop = pop_sop;
  assign incoming.empty = pop_empty;
  assign incoming.epoch = pop_epoch;

  // Serve the oldest popped cell. An idle sequencer takes the pop result directly.
  assign cur_valid = (slot_count != 3'd0) || pend_valid;
  assign cur = (slot_count != 3'd0) ? slot[slot_head] : incoming;
  assign cur_beats_m1 = cur.empty ? 2'd0 : cur.meta[7:6];
  assign cur_final = (beat_index == cur_beats_m1);
  assign retire = cur_valid && cur_final;
  assign slot_push = pend_valid && !((slot_count == 3'd0) && retire);
  assign slot_pop = (slot_count != 3'd0) && retire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_head <= '0;
      slot_tail <= '0;
      slot_count <= '0;
      beat_index <= '0;
    end else begin
      if (slot_push)
        slot_tail <= slot_tail + 2'd1;
      if (slot_pop)
        slot_head <= slot_head + 2'd1;
      slot_count <= slot_count + 3'(slot_push) - 3'(slot_pop);
      if (cur_valid)
        beat_index <= cur_final ? 2'd0 : beat_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_push)
      slot[slot_tail] <= incoming;
  end

  // Count cells between the request register and their last beat, so ready falls only
  // when every slot could be taken.
  assign credits_next = credits - 3'(accept) + 3'(retire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(CELL_SLOTS);
      deq_req_ready <= 1'b0;
    end else begin
      credits <= credits_next;
      deq_req_ready <= (credits_next != 3'd0);
    end
  end

  // choose the words of this beat, only those holding valid bytes
  always_comb begin
    if (cur.empty)
      lane_mask = 4'b0000;
    else if (!cur_final)
      lane_mask = 4'b1111;
    else begin
      case (cur.meta[5:4])
        2'd0: lane_mask = 4'b0001;
        2'd1: lane_mask = 4'b0011;
        2'd2: lane_mask = 4'b0111;
        default: lane_mask = 4'b1111;
      endcase
    end
  end

  assign word_mask = 16'(lane_mask) << {beat_index, 2'b00};

  // fold the words onto banks and rotate by the cell's first bank
  always_comb begin
    for (int x = 0; x < NUM_BANKS; x++) begin
      if (x + NUM_BANKS < 16)
        word_fold[x] = word_mask[x] || word_mask[x + NUM_BANKS];
      else
        word_fold[x] = word_mask[x];
    end
  end

  always_comb begin
    beat_claim = '0;
    for (int i = 0; i < NUM_BANKS; i++) begin
      for (int r = 0; r < NUM_BANKS; r++) begin
        if (cur.id[3:0] == 4'(r))
          beat_claim[i] = word_fold[(i - r + NUM_BANKS) % NUM_BANKS];
      end
    end
  end

  // describe the beat
  always_comb begin
    beat.valid = cur_valid;
    beat.sop = cur_valid && !cur.empty && cur.sop && (beat_index == 2'd0);
    beat.eop = cur_valid && !cur.empty && cur_final && (cur.meta[META_EOP] || cur.meta[META_ABORT]);
    beat.aborted = cur_valid && !cur.empty && cur_final && cur.meta[META_ABORT];
    if (!cur_valid || cur.empty)
      beat.bytes = 7'd0;
    else if (cur_final)
      beat.bytes = 7'(cur.meta[5:0]) + 7'd1;
    else
      beat.bytes = 7'd64;
    beat.queue_number = cur_valid ? cur.queue_number : '0;
    beat.epoch = cur_valid ? cur.epoch : '0;
    beat.empty = cur_valid && cur.empty;
  end

  // claim stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_claim <= '0;
      clm_info <= '0;
      clm_release <= 1'b0;
    end else begin
      deq_claim <= cur_valid ? beat_claim : '0;
      clm_info <= beat;
      clm_release <= retire && !cur.empty;
    end
  end

  always_ff @(posedge clk) begin
    clm_id <= cur.id;
    clm_k <= cur.id[8:4];
    clm_r <= cur.id[3:0];
    clm_beat <= beat_index;
  end

  // find each claimed bank's word and the lane it feeds
  always_comb begin
    for (int i = 0; i < NUM_BANKS; i++) begin
      logic [4:0] offset;
      if (4'(i) >= clm_r)
        offset = 5'(i) - 5'(clm_r);
      else
        offset = 5'(i) + 5'(NUM_BANKS) - 5'(clm_r);
      if (offset[3:2] == clm_beat)
        bank_word[i] = offset;
      else
        bank_word[i] = offset + 5'(NUM_BANKS);
      for (int j = 0; j < LANES; j++)
        lane_select[j*NUM_BANKS + i] = deq_claim[i] && (bank_word[i][1:0] == 2'(j));
    end
  end

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= '0;
      rd_info <= '0;
      rd_release <= 1'b0;
      rd_select <= '0;
    end else begin
      rd_en <= deq_claim;
      rd_info <= clm_info;
      rd_release <= clm_release;
      rd_select <= lane_select;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_BANKS; i++)
      rd_addr_r[i] <= {clm_k, bank_word[i][3:0]};
    rd_id <= clm_id;
  end

  // Release the id one cycle after its last read left, so a new owner's write reaches the bank later than the read.
  always_ff @(posedge clk) begin
    if (!rst_n)
      rel_valid <= 1'b0;
    else
      rel_valid <= rd_release;
  end

  always_ff @(posedge clk) begin
    rel_id <= rd_id;
  end

  // follow the reads through the bank register and the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bk_info <= '0;
      bk_select <= '0;
      mr_info <= '0;
      mr_select <= '0;
    end else begin
      bk_info <= rd_info;
      bk_select <= rd_select;
      mr_info <= bk_info;
      mr_select <= bk_select;
    end
  end

  // connect the per-bank read ports
  for (genvar i = 0; i < NUM_BANKS; i++) begin : g_bank_port
    assign rd_addr[i] = rd_addr_r[i];
    assign read_word[i] = bank_rdata[i];
  end

  // read crossbar, lanes without a claimed bank read zero
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_data[j] = '0;
      for (int i = 0; i < NUM_BANKS; i++)
        lane_data[j] = lane_data[j] | ({WORD_W{mr_select[j*NUM_BANKS + i]}} & read_word[i]);
    end
  end

  // lane register
  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++)
      ln_data[j*WORD_W +: WORD_W] <= lane_data[j];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ln_info <= '0;
    else
      ln_info <= mr_info;
  end

  // output register
  always_ff @(posedge clk) begin
    deq_data <= ln_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_valid <= 1'b0;
      deq_sop <= 1'b0;
      deq_eop <= 1'b0;
      deq_abort <= 1'b0;
      deq_bytes <= '0;
      deq_queue <= '0;
      deq_epoch <= '0;
      deq_empty <= 1'b0;
    end else begin
      deq_valid <= ln_info.valid;
      deq_sop <= ln_info.sop;
      deq_eop <= ln_info.eop;
      deq_abort <= ln_info.aborted;
      deq_bytes <= ln_info.bytes;
      deq_queue <= ln_info.queue_number;
      deq_epoch <= ln_info.epoch;
      deq_empty <= ln_info.empty;
    end
  end

  // check the slot bookkeeping
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!slot_push || (slot_count < 3'(CELL_SLOTS)));
      assert (credits <= 3'(CELL_SLOTS));
      assert (!pend_valid || pop_empty || (pop_id[3:0] < 4'(NUM_BANKS)));
    end
  end

endmodule
