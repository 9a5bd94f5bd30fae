// Port cell segmenter
module qbm_port_segmenter
  import qbm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               beat_valid,
  input  logic               beat_start,
  input  logic               beat_end,
  input  logic [4:0]         beat_bytes_m1,
  input  logic               packet_drop,
  input  logic               packet_spill,
  input  logic [EPOCH_W-1:0] packet_epoch,
  input  logic [QUEUE_W-1:0] packet_queue,
  output logic               store_valid,
  output logic               store_start,
  output logic               store_end,
  output logic               store_sop,
  output logic               store_last,
  output logic [2:0]         store_index,
  output logic [4:0]         store_bytes_m1,
  output logic [QUEUE_W-1:0] store_queue,
  output logic               store_spill,
  output logic [EPOCH_W-1:0] store_epoch
);

  logic [2:0] next_index;
  logic       first_cell;
  logic [2:0] index;
  logic       sop;

  // place the beat in its cell
  assign index = beat_start ? 3'd0 : next_index;
  assign sop = beat_start | first_cell;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_index <= '0;
      first_cell <= 1'b0;
    end else if (beat_valid) begin
      next_index <= index + 3'd1;
      first_cell <= sop & (index != 3'd7);
    end
  end

  // tag the beat, closing the cell at eight beats or at the packet end
  // The cell byte count minus one is {store_index, store_bytes_m1} on the last beat.
  assign store_valid = beat_valid & ~packet_drop;
  assign store_start = beat_start;
  assign store_end = beat_end;
  assign store_sop = sop;
  assign store_last = beat_end | (index == 3'd7);
  assign store_index = index;
  assign store_bytes_m1 = beat_bytes_m1;
  assign store_queue = packet_queue;
  assign store_spill = packet_spill;
  assign store_epoch = packet_epoch;

endmodule
