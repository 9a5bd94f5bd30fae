// Core-side APB read bridge
module qbm_apb_bridge
  import qbm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         rd_req,
  input  logic [11:2]                  rd_addr,
  output logic                         rd_ack,
  output logic [31:0]                  rd_data,
  output logic [6:0]                   stat_addr,
  input  logic [NUM_PORTS-1:0][31:0]   stat_data,
  output logic [QUEUE_W-1:0]           stat_queue,
  input  logic [OCC_W-1:0]             stat_count,
  input  logic [FREE_COUNT_W-1:0]      free_count,
  output logic [QUEUE_W-1:0]           status_queue,
  input  logic [1:0]                   status_state,
  input  logic [EPOCH_W-1:0]           status_epoch,
  input  logic                         status_pending,
  input  logic [16:0]                  status_rate,
  output logic [2:0]                   abort_port,
  input  logic [31:0]                  abort_count,
  input  logic [31:0]                  cut_count
);

  // Wait this many clk_half cycles after the read addresses settle. The
  // partitions answer in two, the top's counters in one or two clk_core cycles.
  localparam int HOLD_CYCLES = 6;

  // The estimator's status port answers when its sweep next passes the
  // queue, at most 64 clk_qtr cycles (128 clk_half cycles) and two clk_half
  // cycles of alignment later.
  localparam int SWEEP_HOLD_CYCLES = 136;

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    ANSWER
  } bridge_state_t;

  typedef enum logic [2:0] {
    SOURCE_FREE,
    SOURCE_QUEUE,
    SOURCE_RATE,
    SOURCE_PORT,
    SOURCE_ABORTS,
    SOURCE_TRUNCATIONS
  } source_t;

  logic          req_sync;
  logic          armed;
  bridge_state_t state;
  source_t       source;
  source_t       source_next;
  logic [2:0]    port;
  logic [7:0]    hold_count;
  logic [7:0]    hold_last;
  logic [6:0]    stat_addr_next;
  logic [31:0]   selected;
  logic          sweep_source;

  // synchronise the request
  qbm_sync u_req_sync (
    .clk      (clk),
    .async_in (rd_req),
    .sync_out (req_sync)
  );

  // Serve requests only once the request has been seen equal to the
  // acknowledge after reset. When pclk is stopped through a core reset, the
  // APB side still holds its old request at the release and clears it at its
  // first pclk edge, and that old request must not be served.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (req_sync == rd_ack) begin
      armed <= 1'b1;
    end
  end

  // decode the held address
  always_comb begin
    source_next    = SOURCE_PORT;
    stat_addr_next = {1'b0, rd_addr[7:2]};
    if (rd_addr[11:8] == 4'h0) begin
      source_next = SOURCE_FREE;
    end else if (rd_addr[11:8] == 4'h1) begin
      source_next = SOURCE_QUEUE;
    end else if (rd_addr[11:8] == 4'h2) begin
      source_next = SOURCE_RATE;
    end else if (rd_addr[11:8] == 4'h3 && rd_addr[4:2] == 3'd4) begin
      source_next = SOURCE_ABORTS;
    end else if (rd_addr[11:8] == 4'h3 && rd_addr[4:2] == 3'd3) begin
      source_next    = SOURCE_TRUNCATIONS;
      stat_addr_next = 7'd64 + 7'(rd_addr[3:2]);
    end else if (rd_addr[11:8] == 4'h3) begin
      stat_addr_next = 7'd64 + 7'(rd_addr[3:2]);
    end
  end

  assign sweep_source = source_next == SOURCE_QUEUE || source_next == SOURCE_RATE;

  // Take the address when a new request arrives, hold every read address
  // until its source has answered, then capture the answer and acknowledge it
  // a cycle later. The answer stays in rd_data until the next request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      source       <= SOURCE_FREE;
      port         <= '0;
      hold_count   <= '0;
      hold_last    <= '0;
      stat_addr    <= '0;
      stat_queue   <= '0;
      status_queue <= '0;
      abort_port   <= '0;
      rd_data      <= '0;
      rd_ack       <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (armed && req_sync != rd_ack) begin
            state        <= HOLD;
            hold_count   <= '0;
            source       <= source_next;
            hold_last    <= sweep_source ? 8'(SWEEP_HOLD_CYCLES - 1) : 8'(HOLD_CYCLES - 1);
            port         <= rd_addr[11] ? rd_addr[10:8] : rd_addr[7:5];
            stat_addr    <= stat_addr_next;
            stat_queue   <= rd_addr[7:2];
            status_queue <= rd_addr[7:2];
            abort_port   <= rd_addr[7:5];
          end
        end
        HOLD: begin
          hold_count <= hold_count + 1'b1;
          if (hold_count == hold_last) begin
            state   <= ANSWER;
            rd_data <= selected;
          end
        end
        default: begin
          state  <= IDLE;
          rd_ack <= !rd_ack;
        end
      endcase
    end
  end

  // select the source
  always_comb begin
    case (source)
      SOURCE_FREE:   selected = 32'(free_count);
      SOURCE_QUEUE:  selected = {15'd0, status_pending, status_epoch, status_state, 1'b0, stat_count};
      SOURCE_RATE:   selected = 32'(status_rate);
      SOURCE_ABORTS: selected = abort_count;
      SOURCE_TRUNCATIONS: selected = stat_data[port] + cut_count;
      default:       selected = stat_data[port];
    endcase
  end

endmodule
