// Port receive stage
module qbm_port_rx
  import qbm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rx_valid,
  output logic               rx_ready,
  input  logic [BEAT_W-1:0]  rx_data,
  input  logic               rx_start,
  input  logic               rx_end,
  input  logic [5:0]         rx_bytes,
  input  logic [QUEUE_W-1:0] rx_queue,
  input  logic [4:0]         buffer_level,
  output logic               start_valid,
  output logic [QUEUE_W-1:0] start_queue,
  output logic               beat_valid,
  output logic [BEAT_W-1:0]  beat_data,
  output logic               beat_start,
  output logic               beat_end,
  output logic [4:0]         beat_bytes_m1,
  output logic [31:0]        error_count
);

  // input register
  logic               in_valid;
  logic [BEAT_W-1:0]  in_data;
  logic               in_start;
  logic               in_end;
  logic [5:0]         in_bytes;
  logic [QUEUE_W-1:0] in_queue;

  // held beat
  logic               held_valid;
  logic [BEAT_W-1:0]  held_data;
  logic               held_start;
  logic               held_end;
  logic [4:0]         held_bytes_m1;

  // checks
  logic       packet_open;
  logic       accept;
  logic       start_inside;
  logic       outside;
  logic       bytes_bad;
  logic       end_bad;
  logic [4:0] in_bytes_m1;
  logic [1:0] error_step;
  logic       release_held;
  logic [5:0] pending;

  // capture the port every cycle, qualified by in_valid alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_start <= 1'b0;
      in_end <= 1'b0;
      in_bytes <= '0;
      in_queue <= '0;
    end else begin
      in_valid <= rx_valid & rx_ready;
      in_start <= rx_start;
      in_end <= rx_end;
      in_bytes <= rx_bytes;
      in_queue <= rx_queue;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= rx_data;
  end

  // classify the registered beat
  assign packet_open = held_valid & ~held_end;
  assign accept = in_valid & (in_start | packet_open);
  assign start_inside = in_valid & in_start & packet_open;
  assign outside = in_valid & ~in_start & ~packet_open;
  assign bytes_bad = (in_bytes == 6'd0) | (in_bytes > 6'd32);
  assign end_bad = accept & in_end & bytes_bad;
  assign in_bytes_m1 = (in_end & ~bytes_bad) ? 5'(in_bytes - 6'd1) : 5'd31;

  // count protocol errors, two when a start inside a packet also has a bad count
  assign error_step = {1'b0, start_inside | outside} + {1'b0, end_bad};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_count <= '0;
    end else begin
      error_count <= error_count + 32'(error_step);
    end
  end

  // hold each beat until the next one shows whether a start cuts its packet short
  assign release_held = held_valid & (held_end | in_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_start <= 1'b0;
      held_end <= 1'b0;
      held_bytes_m1 <= '0;
    end else if (accept) begin
      held_valid <= 1'b1;
      held_start <= in_start;
      held_end <= in_end;
      held_bytes_m1 <= in_bytes_m1;
    end else if (release_held) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      held_data <= in_data;
    end
  end

  // pass the released beat on
  assign beat_valid = release_held;
  assign beat_data = held_data;
  assign beat_start = held_start;
  assign beat_end = held_end | start_inside;
  assign beat_bytes_m1 = held_bytes_m1;
  assign start_valid = accept & in_start;
  assign start_queue = in_queue;

  // keep ready while the buffer has room for every beat still able to arrive
  // Up to four beats are not yet in buffer_level: the input and held registers, the
  // beat that may transfer at this edge while rx_ready is high, and one more at the
  // next edge before a low rx_ready is seen. The level itself is an upper bound.
  assign pending = 6'(buffer_level) + 6'(in_valid) + 6'(held_valid) + 6'(rx_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ready <= 1'b0;
    end else begin
      rx_ready <= pending < 6'd16;
    end
  end

endmodule
