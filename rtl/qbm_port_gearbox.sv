// Port 2:1 gearbox from clk_half beats to clk_core words
module qbm_port_gearbox
  import qbm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [4:0]         write_pointer,
  output logic [4:0]         read_pointer,
  output logic [15:0]        data_select,
  input  logic [BEAT_W-1:0]  head_data,
  input  logic [QUEUE_W-1:0] head_queue,
  input  logic               head_spill,
  input  logic [EPOCH_W-1:0] head_epoch,
  input  logic               head_sop,
  input  logic               head_last,
  input  logic               head_eop,
  input  logic               head_abort,
  input  logic [2:0]         head_index,
  input  logic [4:0]         head_bytes_m1,
  input  logic               gear_take,
  output logic               gear_valid,
  output logic [WORD_W-1:0]  gear_data,
  output logic [QUEUE_W-1:0] gear_queue,
  output logic               gear_spill,
  output logic [EPOCH_W-1:0] gear_epoch,
  output logic               gear_first,
  output logic               gear_last,
  output logic               gear_sop,
  output logic               gear_eop,
  output logic               gear_abort,
  output logic [7:0]         gear_bytes
);

  logic upper;
  logic beat_done;

  // offer the next word whenever the buffer holds a beat
  // This side never needs the clk_half phase. It compares its pointer with the
  // clk_half write pointer in every clk_core cycle, so a beat stored at a clk_half
  // edge is readable in the next clk_core cycle and both pointer crossings are
  // plain single-cycle paths.
  assign gear_valid = read_pointer != write_pointer;

  // send the upper half only when the beat holds more than 16 bytes
  assign beat_done = upper | ~head_bytes_m1[4];

  assign gear_data = upper ? head_data[BEAT_W-1:WORD_W] : head_data[WORD_W-1:0];
  assign gear_queue = head_queue;
  assign gear_spill = head_spill;
  assign gear_epoch = head_epoch;
  assign gear_first = (head_index == 3'd0) & ~upper;
  assign gear_last = head_last & beat_done;
  assign gear_sop = head_sop;
  assign gear_eop = head_eop & gear_last;
  assign gear_abort = head_abort & gear_last;
  assign gear_bytes = {head_index, head_bytes_m1};

  // step through the halves of the head beat
  // The data multiplexer takes its own one-hot copy of the entry index, so that
  // the fanout to all 4,096 data bits stays out of the pointer loop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      data_select <= 16'd1;
      upper <= 1'b0;
    end else if (gear_take) begin
      if (beat_done) begin
        read_pointer <= read_pointer + 5'd1;
        data_select <= {data_select[14:0], data_select[15]};
        upper <= 1'b0;
      end else begin
        upper <= 1'b1;
      end
    end
  end

endmodule
