// Port word output and credit
module qbm_port_out
  import qbm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               credit,
  input  logic               gear_valid,
  input  logic [WORD_W-1:0]  gear_data,
  input  logic [QUEUE_W-1:0] gear_queue,
  input  logic               gear_spill,
  input  logic [EPOCH_W-1:0] gear_epoch,
  input  logic               gear_first,
  input  logic               gear_last,
  input  logic               gear_sop,
  input  logic               gear_eop,
  input  logic               gear_abort,
  input  logic [7:0]         gear_bytes,
  output logic               gear_take,
  output logic               word_valid,
  output logic [WORD_W-1:0]  word_data,
  output logic [QUEUE_W-1:0] word_queue,
  output logic               word_spill,
  output logic [EPOCH_W-1:0] word_epoch,
  output logic               word_first,
  output logic               word_last,
  output logic               word_sop,
  output logic               word_eop,
  output logic               word_abort,
  output logic [7:0]         word_bytes
);

  localparam int CREDIT_W = $clog2(PORT_FIFO_WORDS + 1);

  logic                credit_seen;
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_kept;
  logic [CREDIT_W-1:0] credits_spent;

  // register the returned credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_seen <= 1'b0;
    end else begin
      credit_seen <= credit;
    end
  end

  // send a word only with a credit in hand, counting the one just returned
  assign gear_take = gear_valid & ((credits != '0) | credit_seen);

  // count both outcomes ahead so that the take selects late
  assign credits_kept = credits + CREDIT_W'(credit_seen);
  assign credits_spent = credits_kept - CREDIT_W'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(PORT_FIFO_WORDS);
    end else if (gear_take) begin
      credits <= credits_spent;
    end else begin
      credits <= credits_kept;
    end
  end

  // register the word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= gear_take;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= gear_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_queue <= '0;
      word_spill <= 1'b0;
      word_epoch <= '0;
      word_first <= 1'b0;
      word_last <= 1'b0;
      word_sop <= 1'b0;
      word_eop <= 1'b0;
      word_abort <= 1'b0;
      word_bytes <= '0;
    end else if (gear_take) begin
      word_queue <= gear_queue;
      word_spill <= gear_spill;
      word_epoch <= gear_epoch;
      word_first <= gear_first;
      word_last <= gear_last;
      word_sop <= gear_sop;
      word_eop <= gear_eop;
      word_abort <= gear_abort;
      word_bytes <= gear_bytes;
    end
  end

endmodule
