// Matched clock gate group
module qbm_clock_group #(
  parameter bit HAS_CORE = 1'b1,
  parameter bit HAS_HALF = 1'b0,
  parameter bit HAS_QTR  = 1'b0
) (
  input  logic clk_core,
  input  logic rst_gen_n,
  // a group without a gate leaves its enable unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic en_core,
  input  logic en_half,
  input  logic en_qtr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic rst_release,
  // read only by a group with a quarter branch
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic rst_release_soon,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic test_mode,
  output logic gclk_core,
  output logic gclk_half,
  output logic gclk_qtr,
  output logic rst_n,
  output logic rst_out_n,
  output logic rst_qtr_n
);

  logic rst_q;

  // Retime the release and each enable on the trunk. Every group has this
  // one stage, so every gate of a kind opens on the same clk_core edge and
  // every domain leaves reset on the same edge.
  always_ff @(posedge clk_core) begin
    if (!rst_gen_n) begin
      rst_q <= 1'b0;
    end else begin
      rst_q <= rst_release;
    end
  end

  assign rst_n = rst_q;

  // Delay the release by one clk_core cycle for the gating of ready and valid
  // pins on the divided clocks. This copy rises on the clk_qtr edge at which
  // the domains leave reset, so the constraints can time its paths to those
  // pins over a whole divided cycle.
  logic rst_out_q;

  always_ff @(posedge clk_core) begin
    if (!rst_gen_n) begin
      rst_out_q <= 1'b0;
    end else begin
      rst_out_q <= rst_q;
    end
  end

  assign rst_out_n = rst_out_q;

  // check that the copy rises only on a clk_qtr edge
  logic qtr_edge_q;

  always_ff @(posedge clk_core) begin
    qtr_edge_q <= en_qtr;
  end

  always_ff @(posedge clk_core) begin
    if (rst_gen_n && rst_q && !rst_out_q && !test_mode) begin
      assert (qtr_edge_q);
    end
  end

  // gate the core branch
  if (HAS_CORE) begin : g_core
    logic en_core_q;

    always_ff @(posedge clk_core) begin
      if (!rst_gen_n) begin
        en_core_q <= 1'b1;
      end else begin
        en_core_q <= en_core;
      end
    end

    qbm_clock_gate u_gate_core (
      .clk       (clk_core),
      .enable    (en_core_q),
      .test_mode (test_mode),
      .gclk      (gclk_core)
    );
  end else begin : g_no_core
    assign gclk_core = 1'b0;
  end

  // gate the half branch
  if (HAS_HALF) begin : g_half
    logic en_half_q;

    always_ff @(posedge clk_core) begin
      if (!rst_gen_n) begin
        en_half_q <= 1'b0;
      end else begin
        en_half_q <= en_half;
      end
    end

    qbm_clock_gate u_gate_half (
      .clk       (clk_core),
      .enable    (en_half_q),
      .test_mode (test_mode),
      .gclk      (gclk_half)
    );
  end else begin : g_no_half
    assign gclk_half = 1'b0;
  end

  // gate the quarter branch
  if (HAS_QTR) begin : g_qtr
    logic en_qtr_q;

    always_ff @(posedge clk_core) begin
      if (!rst_gen_n) begin
        en_qtr_q <= 1'b0;
      end else begin
        en_qtr_q <= en_qtr;
      end
    end

    qbm_clock_gate u_gate_qtr (
      .clk       (clk_core),
      .enable    (en_qtr_q),
      .test_mode (test_mode),
      .gclk      (gclk_qtr)
    );

    // Keep a reset copy for the clk_qtr flops that rises only on a clk_qtr
    // edge, one clk_qtr cycle before the release edge, so that they leave
    // reset on the release edge with a whole clk_qtr cycle for the fanout.
    // It falls in reset, when the qtr gate is already shut.
    logic soon_q;
    logic rst_qtr_q;

    always_ff @(posedge clk_core) begin
      if (!rst_gen_n) begin
        soon_q <= 1'b0;
      end else begin
        soon_q <= rst_release_soon;
      end
    end

    always_ff @(posedge clk_core) begin
      if (!rst_gen_n) begin
        rst_qtr_q <= 1'b0;
      end else if (en_qtr_q) begin
        rst_qtr_q <= soon_q;
      end
    end

    assign rst_qtr_n = rst_qtr_q;

    // check that no clk_qtr edge comes in the three clk_core cycles after the copy changes
    logic       qtr_copy_seen;
    logic [1:0] quiet;

    always_ff @(posedge clk_core) begin
      if (!rst_gen_n) begin
        qtr_copy_seen <= 1'b0;
        quiet         <= 2'd3;
      end else begin
        qtr_copy_seen <= rst_qtr_q;
        if (rst_qtr_q != qtr_copy_seen) begin
          quiet <= 2'd1;
        end else if (quiet != 2'd3) begin
          quiet <= quiet + 2'd1;
        end
      end
    end

    always_ff @(posedge clk_core) begin
      if (rst_gen_n && en_qtr_q && !test_mode) begin
        assert (rst_qtr_q == qtr_copy_seen && quiet == 2'd3);
      end
    end
  end else begin : g_no_qtr
    assign gclk_qtr  = 1'b0;
    assign rst_qtr_n = 1'b0;
  end

endmodule
