// Port admission and drop statistics
module qbm_port_admission
  import qbm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               adm_valid,
  input  logic [QUEUE_W-1:0] adm_queue,
  input  logic [1:0]         adm_state,
  input  logic [EPOCH_W-1:0] adm_epoch,
  input  logic               buf_low,
  input  logic               spill_low,
  input  logic               start_valid,
  input  logic [QUEUE_W-1:0] start_queue,
  input  logic               beat_valid,
  input  logic [4:0]         beat_bytes_m1,
  output logic               packet_drop,
  output logic               packet_spill,
  output logic [EPOCH_W-1:0] packet_epoch,
  output logic [QUEUE_W-1:0] packet_queue,
  output logic [5:0]         adm_count_chip,
  output logic [5:0]         adm_count_spill,
  input  logic [31:0]        error_count,
  input  logic [31:0]        truncation_count,
  input  logic [6:0]         stat_addr,
  output logic [31:0]        stat_data
);

  // admission table
  logic [1:0]         table_state [NUM_QUEUES];
  logic [EPOCH_W-1:0] table_epoch [NUM_QUEUES];
  logic [1:0]         entry_state;
  logic [EPOCH_W-1:0] entry_epoch;
  logic               buf_low_seen;
  logic               spill_low_seen;
  logic               drop;

  // drop statistics
  logic               drop_pending;
  logic [QUEUE_W-1:0] drop_queue;
  logic [31:0]        drop_packets [NUM_QUEUES];
  logic [31:0]        drop_read;
  logic [31:0]        drop_count;
  logic [31:0]        drop_packets_next;
  logic [47:0]        drop_bytes;
  logic [5:0]         beat_bytes;

  // statistics read
  logic [6:0]  stat_index;
  logic [31:0] stat_value;

  // apply table updates, which a decision in the same cycle does not see
  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (!rst_n) begin
        table_state[q] <= STATE_ONCHIP;
        table_epoch[q] <= '0;
      end else if (adm_valid && adm_queue == QUEUE_W'(q)) begin
        table_state[q] <= adm_state;
        table_epoch[q] <= adm_epoch;
      end
    end
  end

  // register the watermarks, which come from the clk_core side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_low_seen <= 1'b0;
      spill_low_seen <= 1'b0;
    end else begin
      buf_low_seen <= buf_low;
      spill_low_seen <= spill_low;
    end
  end

  // decide at the start beat
  // State 3 is not defined and is taken as drop.
  assign entry_state = table_state[start_queue];
  assign entry_epoch = table_epoch[start_queue];
  assign drop = entry_state[1] | (entry_state[0] ? spill_low_seen : buf_low_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_drop <= 1'b0;
      packet_spill <= 1'b0;
      packet_epoch <= '0;
      packet_queue <= '0;
    end else if (start_valid) begin
      packet_drop <= drop;
      packet_spill <= entry_state == STATE_SPILL;
      packet_epoch <= entry_epoch;
      packet_queue <= start_queue;
    end
  end

  // count admitted packets per path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adm_count_chip  <= '0;
      adm_count_spill <= '0;
    end else if (start_valid && !drop) begin
      if (entry_state == STATE_SPILL) begin
        adm_count_spill <= adm_count_spill + 6'd1;
      end else begin
        adm_count_chip <= adm_count_chip + 6'd1;
      end
    end
  end

  // read the counter in the decision cycle and write it back one cycle later
  // A drop of the same queue in the previous cycle is still being written, so
  // its new value is forwarded.
  assign drop_read = (drop_pending && drop_queue == start_queue) ? drop_packets_next : drop_packets[start_queue];

  always_ff @(posedge clk) begin
    drop_count <= drop_read;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_pending <= 1'b0;
    end else begin
      drop_pending <= start_valid & drop;
    end
  end

  always_ff @(posedge clk) begin
    drop_queue <= start_queue;
  end

  assign drop_packets_next = drop_count + 32'd1;

  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (!rst_n) begin
        drop_packets[q] <= '0;
      end else if (drop_pending && drop_queue == QUEUE_W'(q)) begin
        drop_packets[q] <= drop_packets_next;
      end
    end
  end

  // add the bytes of every dropped beat
  assign beat_bytes = 6'(beat_bytes_m1) + 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_bytes <= '0;
    end else if (beat_valid && packet_drop) begin
      drop_bytes <= drop_bytes + 48'(beat_bytes);
    end
  end

  // select the statistics word
  always_comb begin
    stat_value = '0;
    if (!stat_index[6]) begin
      stat_value = drop_packets[stat_index[5:0]];
    end else begin
      case (stat_index[5:0])
        6'd0: stat_value = drop_bytes[31:0];
        6'd1: stat_value = {16'd0, drop_bytes[47:32]};
        6'd2: stat_value = error_count;
        6'd3: stat_value = truncation_count;
        default: stat_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_index <= '0;
    end else begin
      stat_index <= stat_addr;
    end
  end

  always_ff @(posedge clk) begin
    stat_data <= stat_value;
  end

endmodule
