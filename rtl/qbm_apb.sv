// APB registers
module qbm_apb
  import qbm_pkg::*;
(
  input  logic                    pclk,
  input  logic                    rst_apb_n,
  input  logic                    rst_core_n,
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,
  input  logic                    snap_req,
  output logic                    snap_ack,
  output logic [3:0]              set_rate_shift,
  output logic [FREE_COUNT_W-1:0] set_buf_low,
  output logic [7:0]              set_spill_low,
  output logic [7:0][15:0]        set_drop_delay,
  output logic [7:0][15:0]        set_drop_floor,
  output logic [7:0][15:0]        set_spill_delay,
  output logic [7:0][15:0]        set_spill_floor,
  output logic                    rd_req,
  output logic [11:2]             rd_addr,
  input  logic                    rd_ack,
  input  logic [31:0]             rd_data
);

  localparam logic [31:0] ID_VALUE     = 32'h5142_4D01;
  localparam logic [31:0] CONFIG_VALUE = {14'd0, 10'(NUM_CELLS), 8'(NUM_BANKS)};
  localparam int          READ_LIMIT   = 64;

  typedef enum logic [1:0] {
    IDLE,
    RESPOND,
    CORE_READ
  } apb_state_t;

  logic       rst_n;
  logic       core_running;
  logic       core_error;
  logic       req_sync;
  logic       ack_sync;

  // settings
  logic [3:0]        rate_shift;
  logic [9:0]        buf_low;
  logic [7:0]        spill_low;
  logic [7:0][15:0]  drop_delay;
  logic [7:0][15:0]  drop_floor;
  logic [7:0][15:0]  spill_delay;
  logic [7:0][15:0]  spill_floor;

  // decode
  logic        aligned;
  logic        hit_id;
  logic        hit_config;
  logic        hit_control;
  logic        hit_buf_low;
  logic        hit_spill_low;
  logic        hit_class;
  logic [2:0]  class_index;
  logic [1:0]  class_field;
  logic        hit_core;
  logic        hit_settings;
  logic        local_read;
  logic        local_write;
  logic [31:0] local_data;
  logic [15:0] class_data;

  // transfer
  apb_state_t  state;
  logic [31:0] prdata_r;
  logic        pready_r;
  logic        pslverr_r;
  logic [5:0]  wait_count;
  logic        issued;
  logic        handshake_idle;

  // synchronise the APB reset
  qbm_reset_sync u_reset_sync (
    .clk         (pclk),
    .rst_async_n (rst_apb_n),
    .rst_sync_n  (rst_n)
  );

  // Take the core reset through a reset synchroniser, so that a pulse shorter
  // than a pclk cycle still clears this side of both handshakes. Its two
  // stages match those of the handshake synchronisers, which therefore hold
  // fresh values at the release even when pclk was stopped during the reset.
  qbm_reset_sync u_core_reset_sync (
    .clk         (pclk),
    .rst_async_n (rst_core_n),
    .rst_sync_n  (core_running)
  );

  // synchronise the two handshakes
  qbm_sync u_snap_req_sync (
    .clk      (pclk),
    .async_in (snap_req),
    .sync_out (req_sync)
  );

  qbm_sync u_read_ack_sync (
    .clk      (pclk),
    .async_in (rd_ack),
    .sync_out (ack_sync)
  );

  // decode the address
  assign aligned       = apb_paddr[1:0] == 2'd0;
  assign hit_id        = aligned && apb_paddr[11:2] == 10'h000;
  assign hit_config    = aligned && apb_paddr[11:2] == 10'h001;
  assign hit_control   = aligned && apb_paddr[11:2] == 10'h002;
  assign hit_buf_low   = aligned && apb_paddr[11:2] == 10'h003;
  assign hit_spill_low = aligned && apb_paddr[11:2] == 10'h004;
  assign hit_class     = aligned && apb_paddr[11:8] == 4'h0 && apb_paddr[7:4] >= 4'h2 && apb_paddr[7:4] <= 4'h9;
  assign class_index   = 3'(apb_paddr[7:4] - 4'd2);
  assign class_field   = apb_paddr[3:2];
  assign hit_settings  = hit_control || hit_buf_low || hit_spill_low || hit_class;

  // FREE_COUNT, QUEUE_STATUS, RATE, per-port counters and DROP_PACKETS
  always_comb begin
    hit_core = 1'b0;
    if (aligned) begin
      if (apb_paddr[11:2] == 10'h005) begin
        hit_core = 1'b1;
      end else if (apb_paddr[11:8] == 4'h1 || apb_paddr[11:8] == 4'h2) begin
        hit_core = 1'b1;
      end else if (apb_paddr[11:8] == 4'h3 && apb_paddr[4:2] <= 3'd4) begin
        hit_core = 1'b1;
      end else if (apb_paddr[11]) begin
        hit_core = 1'b1;
      end
    end
  end

  assign local_read  = hit_id || hit_config || hit_settings;
  assign local_write = hit_settings;

  // read the local registers
  always_comb begin
    case (class_field)
      2'd0:    class_data = drop_delay[class_index];
      2'd1:    class_data = drop_floor[class_index];
      2'd2:    class_data = spill_delay[class_index];
      default: class_data = spill_floor[class_index];
    endcase
  end

  always_comb begin
    local_data = '0;
    if (hit_id) begin
      local_data = ID_VALUE;
    end else if (hit_config) begin
      local_data = CONFIG_VALUE;
    end else if (hit_control) begin
      local_data = 32'(rate_shift);
    end else if (hit_buf_low) begin
      local_data = 32'(buf_low);
    end else if (hit_spill_low) begin
      local_data = 32'(spill_low);
    end else if (hit_class) begin
      local_data = 32'(class_data);
    end
  end

  // A new core read waits until the last one has been answered, including
  // one that was given up after an APB reset or the time limit.
  assign handshake_idle = ack_sync == rd_req;

  // Answer each transfer. Settings and constants answer in the first access
  // cycle. A core read ends when the bridge answers, or with an error once
  // the core family is seen in reset or the read has waited READ_LIMIT cycles.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state      <= IDLE;
      prdata_r   <= '0;
      pready_r   <= 1'b0;
      pslverr_r  <= 1'b0;
      wait_count <= '0;
      issued     <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (apb_psel) begin
            wait_count <= '0;
            issued     <= 1'b0;
            if (apb_pwrite) begin
              state     <= RESPOND;
              pready_r  <= 1'b1;
              pslverr_r <= !local_write;
              prdata_r  <= '0;
            end else if (local_read) begin
              state     <= RESPOND;
              pready_r  <= 1'b1;
              pslverr_r <= 1'b0;
              prdata_r  <= local_data;
            end else if (!hit_core) begin
              state     <= RESPOND;
              pready_r  <= 1'b1;
              pslverr_r <= 1'b1;
              prdata_r  <= '0;
            end else begin
              state <= CORE_READ;
              if (handshake_idle && core_running) begin
                rd_req  <= !rd_req;
                rd_addr <= apb_paddr[11:2];
                issued  <= 1'b1;
              end
            end
          end
        end
        RESPOND: begin
          state     <= IDLE;
          pready_r  <= 1'b0;
          pslverr_r <= 1'b0;
        end
        default: begin
          wait_count <= wait_count + 1'b1;
          if (core_error) begin
            state <= IDLE;
          end else if (wait_count == 6'(READ_LIMIT - 2)) begin
            state     <= RESPOND;
            pready_r  <= 1'b1;
            pslverr_r <= 1'b1;
            prdata_r  <= '0;
          end else if (issued && handshake_idle) begin
            state     <= RESPOND;
            pready_r  <= 1'b1;
            pslverr_r <= 1'b0;
            prdata_r  <= rd_data;
          end else if (!issued && handshake_idle && core_running) begin
            rd_req  <= !rd_req;
            rd_addr <= apb_paddr[11:2];
            issued  <= 1'b1;
          end
        end
      endcase
    end

    // Clear the request with the core family's reset and never with
    // rst_apb_n, so that both ends of the handshake leave reset together.
    if (!core_running) begin
      rd_req  <= 1'b0;
      rd_addr <= '0;
    end
  end

  // End a core read with an error while the core family is in reset. The
  // core reset is asserted asynchronously, so this one flop takes the
  // decision and overrides the response registers at the pins. Otherwise an
  // assertion close to a pclk edge could set pready without pslverr.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      core_error <= 1'b0;
    end else begin
      core_error <= state == CORE_READ && !core_error && !core_running;
    end
  end

  // Hold pready low from the moment the reset is asserted, so that no
  // transfer completes while the registers are in reset.
  assign apb_pready  = (pready_r || core_error) && rst_n;
  assign apb_prdata  = core_error ? '0 : prdata_r;
  assign apb_pslverr = pslverr_r || core_error;

  // write the settings at the end of the access phase
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      rate_shift <= 4'd3;
      buf_low    <= 10'd64;
      spill_low  <= {3'd6, 5'd16};
      for (int c = 0; c < 8; c++) begin
        drop_delay[c]  <= '0;
        drop_floor[c]  <= 16'hFFFF;
        spill_delay[c] <= '0;
        spill_floor[c] <= 16'hFFFF;
      end
    end else if (state == RESPOND && apb_psel && apb_penable && apb_pwrite && !pslverr_r) begin
      if (hit_control) begin
        rate_shift <= (apb_pwdata[3:0] > 4'd8) ? 4'd8 : apb_pwdata[3:0];
      end
      if (hit_buf_low) begin
        buf_low <= apb_pwdata[9:0];
      end
      if (hit_spill_low) begin
        spill_low <= apb_pwdata[7:0];
      end
      if (hit_class && class_field == 2'd0) begin
        drop_delay[class_index] <= apb_pwdata[15:0];
      end
      if (hit_class && class_field == 2'd1) begin
        drop_floor[class_index] <= apb_pwdata[15:0];
      end
      if (hit_class && class_field == 2'd2) begin
        spill_delay[class_index] <= apb_pwdata[15:0];
      end
      if (hit_class && class_field == 2'd3) begin
        spill_floor[class_index] <= apb_pwdata[15:0];
      end
    end
  end

  // Copy the settings into the held snapshot on each request. The copy stays
  // unchanged until the core family asks again, so its registers can take it
  // at any edge after the acknowledge arrives. No request is answered while
  // the core family is in reset.
  always_ff @(posedge pclk) begin
    if (!core_running) begin
      snap_ack        <= 1'b0;
      set_rate_shift  <= 4'd3;
      set_buf_low     <= 10'd64;
      set_spill_low   <= {3'd6, 5'd16};
      for (int c = 0; c < 8; c++) begin
        set_drop_delay[c]  <= '0;
        set_drop_floor[c]  <= 16'hFFFF;
        set_spill_delay[c] <= '0;
        set_spill_floor[c] <= 16'hFFFF;
      end
    end else if (req_sync != snap_ack) begin
      snap_ack        <= req_sync;
      set_rate_shift  <= rate_shift;
      set_buf_low     <= buf_low;
      set_spill_low   <= spill_low;
      set_drop_delay  <= drop_delay;
      set_drop_floor  <= drop_floor;
      set_spill_delay <= spill_delay;
      set_spill_floor <= spill_floor;
    end
  end

endmodule
