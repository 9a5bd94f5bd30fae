// Free cell list
module qbm_free_list
  import qbm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_early_n,
  output logic                    free_valid,
  output logic [CELL_ID_W-1:0]    free_id,
  input  logic                    free_take,
  output logic [FREE_COUNT_W-1:0] free_count,
  output logic                    free_empty,
  input  logic                    rel_valid,
  input  logic [CELL_ID_W-1:0]    rel_id
);

  // Copy the reset from the release a cycle ahead, beside this unit's flops.
  logic rst_n;

  always_ff @(posedge clk) begin
    rst_n <= rst_early_n;
  end

  localparam int IDS_PER_WORD = 7;
  localparam int WORD_IDS_W = IDS_PER_WORD * CELL_ID_W;
  localparam int FIFO_WORDS = 128;
  localparam int LAST_K = NUM_CELLS / NUM_BANKS - 1;

  // fresh id counter
  logic                 fresh_active;
  logic [4:0]           fresh_k;
  logic [3:0]           fresh_r;

  // push buffer
  logic [CELL_ID_W-1:0] push_slot [IDS_PER_WORD];
  logic [2:0]           push_count;

  // memory pointers
  logic [6:0]           wr_ptr;
  logic [6:0]           rd_ptr;
  logic [7:0]           mem_words;
  logic                 staged;

  // pop buffer
  logic [WORD_IDS_W-1:0] pop_word;
  logic [2:0]            pop_left;

  logic                 from_pop;
  logic                 from_push;
  logic                 take_fresh;
  logic                 take_pop;
  logic                 take_push;
  logic [CELL_ID_W-1:0] push_top;
  logic [2:0]           push_index;
  logic                 staged_load;
  logic                 mem_wen;
  logic                 mem_ren;
  logic [63:0]          mem_rdata;
  logic [63:0]          mem_wdata;

  // choose the source of the offered id
  assign from_pop = !fresh_active && (pop_left != 3'd0);
  assign from_push = !fresh_active && (pop_left == 3'd0) && (push_count != 3'd0);
  assign free_valid = fresh_active || (pop_left != 3'd0) || (push_count != 3'd0);

  always_comb begin
    push_top = push_slot[0];
    for (int i = 1; i < IDS_PER_WORD; i++) begin
      if (push_count == 3'(i + 1))
        push_top = push_slot[i];
    end
  end

  always_comb begin
    if (fresh_active)
      free_id = {fresh_k, fresh_r};
    else if (from_pop)
      free_id = pop_word[CELL_ID_W-1:0];
    else
      free_id = push_top;
  end

  assign take_fresh = free_take && fresh_active;
  assign take_pop = free_take && from_pop;
  assign take_push = free_take && from_push;

  // move a full push buffer to memory unless the bypass is draining it
  assign mem_wen = (push_count == 3'd7) && !take_push;

  // refill the pop buffer from the held read data, and read ahead once it is taken
  assign staged_load = staged && ((pop_left == 3'd0) || ((pop_left == 3'd1) && take_pop));
  assign mem_ren = (mem_words != 8'd0) && (!staged || staged_load);

  always_comb begin
    mem_wdata = '0;
    for (int i = 0; i < IDS_PER_WORD; i++)
      mem_wdata[i*CELL_ID_W +: CELL_ID_W] = push_slot[i];
  end

  qbm_rf_128x64 u_fifo_ram (
    .clk   (clk),
    .ren   (mem_ren),
    .raddr (rd_ptr),
    .rdata (mem_rdata),
    .wen   (mem_wen),
    .waddr (wr_ptr),
    .wdata (mem_wdata),
    .wmask ('1)
  );

  // fresh ids in bank-major order over the valid ids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_active <= 1'b1;
      fresh_k <= '0;
      fresh_r <= '0;
    end else if (take_fresh) begin
      if (fresh_r == 4'(NUM_BANKS - 1)) begin
        fresh_r <= '0;
        fresh_k <= fresh_k + 5'd1;
        if (fresh_k == 5'(LAST_K))
          fresh_active <= 1'b0;
      end else begin
        fresh_r <= fresh_r + 4'd1;
      end
    end
  end

  // push buffer, used as a stack by the bypass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_count <= '0;
    end else if (mem_wen) begin
      push_count <= rel_valid ? 3'd1 : 3'd0;
    end else if (rel_valid && !take_push) begin
      push_count <= push_count + 3'd1;
    end else if (!rel_valid && take_push) begin
      push_count <= push_count - 3'd1;
    end
  end

  // place a released id on top, over the taken one, or first after a memory write
  always_comb begin
    if (mem_wen)
      push_index = 3'd0;
    else if (take_push)
      push_index = push_count - 3'd1;
    else
      push_index = push_count;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < IDS_PER_WORD; i++) begin
      if (rel_valid && (push_index == 3'(i)))
        push_slot[i] <= rel_id;
    end
  end

  // memory pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      mem_words <= '0;
      staged <= 1'b0;
    end else begin
      if (mem_wen)
        wr_ptr <= wr_ptr + 7'd1;
      if (mem_ren)
        rd_ptr <= rd_ptr + 7'd1;
      mem_words <= mem_words + 8'(mem_wen) - 8'(mem_ren);
      if (mem_ren)
        staged <= 1'b1;
      else if (staged_load)
        staged <= 1'b0;
    end
  end

  // pop buffer shifts one id out per take
  always_ff @(posedge clk) begin
    if (!rst_n)
      pop_left <= '0;
    else if (staged_load)
      pop_left <= 3'(IDS_PER_WORD);
    else if (take_pop)
      pop_left <= pop_left - 3'd1;
  end

  always_ff @(posedge clk) begin
    if (staged_load)
      pop_word <= mem_rdata[WORD_IDS_W-1:0];
    else if (take_pop)
      pop_word <= {{CELL_ID_W{1'b0}}, pop_word[WORD_IDS_W-1:CELL_ID_W]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      free_count <= FREE_COUNT_W'(NUM_CELLS);
    else
      free_count <= free_count - FREE_COUNT_W'(free_take) + FREE_COUNT_W'(rel_valid);
  end

  // Keep the empty flag in its own register, since it reaches every ingress port.
  always_ff @(posedge clk) begin
    if (!rst_n)
      free_empty <= 1'b0;
    else
      free_empty <= !rel_valid && ((free_count == '0) || (free_count == FREE_COUNT_W'(1) && free_take));
  end

  // check that the count matches the ids held in the counter, buffers and memory
  logic [FREE_COUNT_W-1:0] fresh_left;
  logic [FREE_COUNT_W-1:0] stored_ids;

  assign fresh_left = fresh_active ? FREE_COUNT_W'(NUM_CELLS) - FREE_COUNT_W'(fresh_k) * FREE_COUNT_W'(NUM_BANKS) - FREE_COUNT_W'(fresh_r) : '0;
  assign stored_ids = FREE_COUNT_W'(push_count) + FREE_COUNT_W'(pop_left) + FREE_COUNT_W'(IDS_PER_WORD) * (FREE_COUNT_W'(mem_words) + FREE_COUNT_W'(staged));

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (free_count == fresh_left + stored_ids);
      assert (mem_words < 8'(FIFO_WORDS));
      assert (!free_take || free_valid);
      assert (free_empty == (free_count == '0));
    end
  end

endmodule
