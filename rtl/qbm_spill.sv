// Spill lanes and 4:1 gearbox
module qbm_spill
  import qbm_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         clk_qtr,
  input  logic                         rst_early_n,
  input  logic                         rst_qtr_n,

  input  logic [1:0]                   lane_valid,
  input  logic [1:0][WORD_W-1:0]       lane_data,
  input  logic [1:0][2:0]              lane_port,
  input  logic [1:0][QUEUE_W-1:0]      lane_queue,
  input  logic [1:0][EPOCH_W-1:0]      lane_epoch,
  input  logic [1:0][3:0]              lane_word,
  input  logic [1:0]                   lane_last,
  input  logic [1:0]                   lane_sop,
  input  logic [1:0]                   lane_eop,
  input  logic [1:0]                   lane_abort,
  input  logic [1:0][7:0]              lane_bytes,
  output logic [1:0]                   lane_credit,
  output logic [1:0]                   cell_left,
  output logic [1:0][2:0]              cell_left_port,

  input  logic [NUM_PORTS-1:0]         spill_cell_new,
  input  logic [NUM_PORTS-1:0]         spill_packet_new,
  input  logic [NUM_PORTS-1:0]         spill_cell_gone,
  input  logic [NUM_PORTS-1:0]         spill_packet_gone,
  input  logic [NUM_PORTS-1:0]         spill_packet_sent,
  input  logic [4:0]                   low_cells,
  input  logic [2:0]                   low_packets,
  output logic                         spill_low,
  output logic [1:0]                   sdone_valid,
  output logic [5:0]                   sdone_port,

  output logic                         spill_valid,
  input  logic                         spill_ready,
  output logic [1023:0]                spill_data,
  output logic [1:0]                   spill_lane_valid,
  output logic [11:0]                  spill_queue,
  output logic [5:0]                   spill_port,
  output logic [7:0]                   spill_epoch,
  output logic [1:0]                   spill_sop,
  output logic [1:0]                   spill_eop,
  output logic [1:0]                   spill_abort,
  output logic [13:0]                  spill_bytes
);

  // Copy the reset from the release a cycle ahead, beside the clk_core flops.
  // The clk_qtr flops take the clock group's clk_qtr copy.
  logic rst_n;

  always_ff @(posedge clk_core) begin
    rst_n <= rst_early_n;
  end

  // Three half buffers a lane, filled at clk_core. A half's buffer is free
  // again at the port about three cycles after its take, so two would leave
  // every second clk_qtr take empty behind a lone port.
  localparam int HALVES = 3;

  function automatic logic [1:0] next_half(input logic [1:0] index);
    return (index == 2'(HALVES - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  logic [1:0][HALVES-1:0][3:0][WORD_W-1:0]  fill_data;
  logic [1:0][HALVES-1:0][2:0]              fill_port;
  logic [1:0][HALVES-1:0][QUEUE_W-1:0]      fill_queue;
  logic [1:0][HALVES-1:0][EPOCH_W-1:0]      fill_epoch;
  logic [1:0][HALVES-1:0]                   fill_sop;
  logic [1:0][HALVES-1:0]                   fill_eop;
  logic [1:0][HALVES-1:0]                   fill_abort;
  logic [1:0][HALVES-1:0]                   fill_end;
  logic [1:0][HALVES-1:0][6:0]              fill_bytes;
  logic [1:0][HALVES-1:0]                   fill_closed;
  logic [1:0][1:0]                          write_half;
  logic [1:0][1:0]                          read_half;

  // clk_qtr side
  logic [1:0]                        take;
  logic [1:0]                        take_toggle;
  logic                              accept_toggle;
  logic [1:0]                        accept_end;
  logic [1:0]                        accept_eop;
  logic [1:0][2:0]                   accept_port;
  logic [1:0]                        out_end;
  logic [1:0][2:0]                   out_port;
  logic [1:0]                        out_lane_valid;

  // clk_core copies of the clk_qtr toggles
  logic [1:0]                        take_seen;
  logic                              accept_seen;
  logic [1:0]                        taken;
  logic                              accepted;

  assign taken    = take_toggle ^ take_seen;
  assign accepted = accept_toggle ^ accept_seen;

  // fill the lane's open half, close it at its fourth word or the cell's last
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fill_closed <= '0;
      write_half  <= '0;
      read_half   <= '0;
      take_seen   <= '0;
      accept_seen <= 1'b0;
      lane_credit <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (taken[h]) begin
          fill_closed[h][read_half[h]] <= 1'b0;
          read_half[h] <= next_half(read_half[h]);
        end
        if (lane_valid[h] && (lane_word[h][1:0] == 2'd3 || lane_last[h])) begin
          fill_closed[h][write_half[h]] <= 1'b1;
          write_half[h] <= next_half(write_half[h]);
        end
      end
      take_seen   <= take_toggle;
      accept_seen <= accept_toggle;
      lane_credit <= taken;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int h = 0; h < 2; h++) begin
      if (lane_valid[h]) begin
        fill_data[h][write_half[h]][lane_word[h][1:0]] <= lane_data[h];
        if (lane_word[h][1:0] == 2'd0) begin
          fill_port[h][write_half[h]]  <= lane_port[h];
          fill_queue[h][write_half[h]] <= lane_queue[h];
          fill_epoch[h][write_half[h]] <= lane_epoch[h];
          fill_sop[h][write_half[h]]   <= lane_sop[h] & (lane_word[h] == 4'd0);
        end
        fill_eop[h][write_half[h]]   <= lane_last[h] & lane_eop[h];
        fill_abort[h][write_half[h]] <= lane_last[h] & lane_abort[h];
        fill_end[h][write_half[h]]   <= lane_last[h];
        fill_bytes[h][write_half[h]] <= lane_last[h] ? 7'(lane_bytes[h][5:0]) + 7'd1 : 7'd64;
      end
    end
  end

  // take the oldest closed half of each lane at a clk_qtr edge when the port is free
  logic free_out;

  assign free_out = ~spill_valid | spill_ready;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      take[h] = free_out & fill_closed[h][read_half[h]];
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (!rst_qtr_n) begin
      spill_valid      <= 1'b0;
      out_lane_valid   <= '0;
      take_toggle      <= '0;
      accept_toggle    <= 1'b0;
      accept_end       <= '0;
      accept_eop       <= '0;
    end else begin
      if (free_out) begin
        spill_valid      <= take != '0;
        out_lane_valid   <= take;
      end
      take_toggle <= take_toggle ^ take;
      if (spill_valid && spill_ready) begin
        accept_toggle <= ~accept_toggle;
        accept_end    <= out_lane_valid & out_end;
        accept_eop    <= out_lane_valid & spill_eop;
      end
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (spill_valid && spill_ready) begin
      accept_port <= out_port;
    end
    for (int h = 0; h < 2; h++) begin
      if (take[h]) begin
        spill_data[512*h +: 512]  <= fill_data[h][read_half[h]];
        spill_queue[6*h +: 6]     <= fill_queue[h][read_half[h]];
        spill_epoch[4*h +: 4]     <= fill_epoch[h][read_half[h]];
        spill_sop[h]              <= fill_sop[h][read_half[h]];
        spill_eop[h]              <= fill_eop[h][read_half[h]];
        spill_abort[h]            <= fill_abort[h][read_half[h]];
        spill_bytes[7*h +: 7]     <= fill_bytes[h][read_half[h]];
        out_port[h]               <= fill_port[h][read_half[h]];
        out_end[h]                <= fill_end[h][read_half[h]];
      end
    end
  end

  assign spill_port = {out_port[1], out_port[0]};

  // Clear the lane flags as soon as the unit's reset arrives. The clk_qtr
  // flops take their reset only when clk_qtr restarts, and the clock stops
  // early in a core reset.
  assign spill_lane_valid = out_lane_valid;

  // Report a cell's end as its last half leaves the lane for the output
  // register. The port may then start its next cell on the other lane, since
  // the output register takes that cell's halves at a later clk_qtr edge.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      cell_left[h]      = taken[h] & fill_end[h][read_half[h]];
      cell_left_port[h] = fill_port[h][read_half[h]];
    end
  end

  // count accepted cell ends for the backlog
  logic [1:0] cell_done;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      cell_done[h] = accepted & accept_end[h];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      sdone_valid <= '0;
    end else begin
      sdone_valid <= {2{accepted}} & accept_eop;
    end
  end

  always_ff @(posedge clk_core) begin
    sdone_port <= {accept_port[1], accept_port[0]};
  end

  // count spill cells and packets held at the top
  logic [7:0] backlog_cells;
  logic [5:0] open_packets;
  logic [3:0] cells_in;
  logic [3:0] packets_in;
  logic [4:0] cells_out;
  logic [4:0] packets_out;

  // Register the ports' events before they are counted, since they come from the spine.
  logic [NUM_PORTS-1:0] cell_new_q;
  logic [NUM_PORTS-1:0] packet_new_q;
  logic [NUM_PORTS-1:0] cell_gone_q;
  logic [NUM_PORTS-1:0] packet_gone_q;
  logic [NUM_PORTS-1:0] packet_sent_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cell_new_q    <= '0;
      packet_new_q  <= '0;
      cell_gone_q   <= '0;
      packet_gone_q <= '0;
      packet_sent_q <= '0;
    end else begin
      cell_new_q    <= spill_cell_new;
      packet_new_q  <= spill_packet_new;
      cell_gone_q   <= spill_cell_gone;
      packet_gone_q <= spill_packet_gone;
      packet_sent_q <= spill_packet_sent;
    end
  end

  always_comb begin
    cells_in = '0;
    packets_in = '0;
    cells_out = '0;
    packets_out = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      cells_in = cells_in + 4'(cell_new_q[p]);
      packets_in = packets_in + 4'(packet_new_q[p]);
      cells_out = cells_out + 5'(cell_gone_q[p]);
      packets_out = packets_out + 5'(packet_gone_q[p]) + 5'(packet_sent_q[p]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      backlog_cells <= '0;
      open_packets  <= '0;
      spill_low     <= 1'b0;
    end else begin
      backlog_cells <= backlog_cells + 8'(cells_in) - 8'(cells_out) - 8'(cell_done[0]) - 8'(cell_done[1]);
      open_packets  <= open_packets + 6'(packets_in) - 6'(packets_out);
      spill_low     <= (backlog_cells >= 8'(low_cells)) | (open_packets >= 6'(low_packets));
    end
  end

endmodule
