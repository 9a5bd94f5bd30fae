// Clock generator and reset release
module qbm_clock_gen (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic test_mode,
  output logic en_core,
  output logic en_half,
  output logic en_qtr,
  output logic rst_release,
  output logic rst_release_soon,
  output logic rst_gen_n
);

  logic       rst_sync_n;
  logic [1:0] phase;
  logic [1:0] wraps;
  logic       en_core_r;
  logic       en_half_r;
  logic       en_qtr_r;
  logic       release_r;
  logic       soon_r;
  logic       rst_gen_r;
  logic       running;

  // synchronise the core reset on the trunk
  qbm_reset_sync u_reset_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .rst_sync_n  (rst_sync_n)
  );

  // copy the reset for the group retiming registers
  always_ff @(posedge clk_core) begin
    if (!rst_sync_n) begin
      rst_gen_r <= 1'b0;
    end else begin
      rst_gen_r <= 1'b1;
    end
  end

  // count clk_core cycles within a clk_qtr cycle
  always_ff @(posedge clk_core) begin
    if (!rst_sync_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Keep the core enable in a register fed from test_mode. A gate whose enable
  // is a constant passes no clock edge in OpenSTA, and the flip-flop's input
  // port keeps synthesis from folding the register into a tie cell. In test
  // mode the gates are held open through SE, so the low value is harmless.
  always_ff @(posedge clk_core) begin
    if (!rst_sync_n) begin
      en_core_r <= 1'b1;
    end else begin
      en_core_r <= !test_mode;
    end
  end

  // Hold the half gates shut until the first quarter edge, so that the first
  // clk_half edge after a reset is also a clk_qtr edge.
  always_ff @(posedge clk_core) begin
    if (!rst_sync_n) begin
      running <= 1'b0;
    end else if (phase == 2'd3) begin
      running <= 1'b1;
    end
  end

  // open the half gates every second cycle and the quarter gates every fourth
  always_ff @(posedge clk_core) begin
    if (!rst_sync_n) begin
      en_half_r <= 1'b0;
      en_qtr_r  <= 1'b0;
    end else begin
      en_half_r <= phase[0] & (running | phase[1]);
      en_qtr_r  <= (phase == 2'd3);
    end
  end

  // Release the domains on the third quarter edge after the counter starts.
  // The two quarter edges before it reset the divided domains, and the
  // release lands with the quarter enable so all three domains leave reset
  // on one clk_qtr edge.
  always_ff @(posedge clk_core) begin
    if (!rst_sync_n) begin
      wraps     <= 2'd0;
      release_r <= 1'b0;
    end else if (phase == 2'd3 && !release_r) begin
      wraps     <= wraps + 2'd1;
      release_r <= (wraps == 2'd2);
    end
  end

  // Announce the release one clk_qtr cycle early, for the clk_qtr reset
  // copies that change only on a clk_qtr edge.
  always_ff @(posedge clk_core) begin
    if (!rst_sync_n) begin
      soon_r <= 1'b0;
    end else if (phase == 2'd3 && wraps == 2'd1) begin
      soon_r <= 1'b1;
    end
  end

  assign en_core     = en_core_r;
  assign en_half     = en_half_r;
  assign en_qtr      = en_qtr_r;
  assign rst_release = release_r;
  assign rst_release_soon = soon_r;
  assign rst_gen_n   = rst_gen_r;

endmodule
