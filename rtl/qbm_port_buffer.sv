// Port beat buffer
module qbm_port_buffer
  import qbm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               store_valid,
  input  logic [BEAT_W-1:0]  store_data,
  input  logic               store_start,
  input  logic               store_end,
  input  logic               store_sop,
  input  logic               store_last,
  input  logic [2:0]         store_index,
  input  logic [4:0]         store_bytes_m1,
  input  logic [QUEUE_W-1:0] store_queue,
  input  logic               store_spill,
  input  logic [EPOCH_W-1:0] store_epoch,
  input  logic [4:0]         read_pointer,
  input  logic [15:0]        data_select,
  output logic [4:0]         write_pointer,
  output logic [4:0]         level,
  output logic [31:0]        truncation_count,
  output logic [BEAT_W-1:0]  head_data,
  output logic [QUEUE_W-1:0] head_queue,
  output logic               head_spill,
  output logic [EPOCH_W-1:0] head_epoch,
  output logic               head_sop,
  output logic               head_last,
  output logic               head_eop,
  output logic               head_abort,
  output logic [2:0]         head_index,
  output logic [4:0]         head_bytes_m1
);

  localparam int DEPTH = 16;
  localparam logic [4:0] TRUNCATE_LEVEL = 5'd12;

  // entries
  logic [BEAT_W-1:0]  data [DEPTH];
  logic [QUEUE_W-1:0] queue [DEPTH];
  logic               spill [DEPTH];
  logic [EPOCH_W-1:0] epoch [DEPTH];
  logic               sop [DEPTH];
  logic               last [DEPTH];
  logic               eop [DEPTH];
  logic               abort [DEPTH];
  logic [2:0]         index [DEPTH];
  logic [4:0]         bytes_m1 [DEPTH];

  // pointers and truncation
  logic [4:0] read_seen;
  logic [3:0] newest;
  logic       spill_open;
  logic       discarding;
  logic       truncate;
  logic       write;

  // sample the clk_core read pointer on each clk_half edge
  // The sample lags by up to one clk_core cycle and reads go on through the
  // clk_half cycle, so level is an upper bound of the entries in use.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_seen <= '0;
    end else begin
      read_seen <= read_pointer;
    end
  end

  assign level = write_pointer - read_seen;
  assign newest = write_pointer[3:0] - 4'd1;

  // truncate an open spill packet once the buffer nears full
  // A spill packet counts as open once its start beat is stored. At twelve
  // entries or more the newest entry is at least eight beats from the read side,
  // so marking it cannot race the gearbox.
  assign truncate = spill_open & (level >= TRUNCATE_LEVEL);
  assign write = store_valid & ~discarding & ~truncate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_open <= 1'b0;
    end else if (truncate) begin
      spill_open <= 1'b0;
    end else if (write && store_end) begin
      spill_open <= 1'b0;
    end else if (write && store_start && store_spill) begin
      spill_open <= 1'b1;
    end
  end

  // drop the rest of a truncated packet up to its end beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discarding <= 1'b0;
    end else if (store_valid && store_end) begin
      discarding <= 1'b0;
    end else if (truncate) begin
      discarding <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      truncation_count <= '0;
    end else if (truncate) begin
      truncation_count <= truncation_count + 32'd1;
    end
  end

  // advance the write pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write) begin
      write_pointer <= write_pointer + 5'd1;
    end
  end

  // write the entry data
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write && write_pointer[3:0] == 4'(i)) begin
        data[i] <= store_data;
        queue[i] <= store_queue;
        spill[i] <= store_spill;
        epoch[i] <= store_epoch;
        sop[i] <= store_sop;
        index[i] <= store_index;
        bytes_m1[i] <= store_bytes_m1;
      end
    end
  end

  // write the cell end flags, or close the newest entry on truncation
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write && write_pointer[3:0] == 4'(i)) begin
        last[i] <= store_last;
        eop[i] <= store_end;
        abort[i] <= 1'b0;
      end else if (truncate && newest == 4'(i)) begin
        last[i] <= 1'b1;
        eop[i] <= 1'b1;
        abort[i] <= 1'b1;
      end
    end
  end

  // read the head entry for the gearbox
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (data[i] & {BEAT_W{data_select[i]}});
    end
  end

  assign head_queue = queue[read_pointer[3:0]];
  assign head_spill = spill[read_pointer[3:0]];
  assign head_epoch = epoch[read_pointer[3:0]];
  assign head_sop = sop[read_pointer[3:0]];
  assign head_last = last[read_pointer[3:0]];
  assign head_eop = eop[read_pointer[3:0]];
  assign head_abort = abort[read_pointer[3:0]];
  assign head_index = index[read_pointer[3:0]];
  assign head_bytes_m1 = bytes_m1[read_pointer[3:0]];

endmodule
