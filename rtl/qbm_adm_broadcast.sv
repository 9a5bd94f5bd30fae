// Admission update broadcast
module qbm_adm_broadcast
  import qbm_pkg::*;
(
  input  logic               clk_qtr,
  input  logic               rst_qtr_n,
  input  logic               clk_half,
  input  logic               rst_half_n,
  input  logic               est_adm_valid,
  input  logic [QUEUE_W-1:0] est_adm_queue,
  input  logic [1:0]         est_adm_state,
  input  logic [EPOCH_W-1:0] est_adm_epoch,
  output logic               port_adm_valid,
  output logic [QUEUE_W-1:0] port_adm_queue,
  output logic [1:0]         port_adm_state,
  output logic [EPOCH_W-1:0] port_adm_epoch
);

  logic               update_toggle;
  logic [QUEUE_W-1:0] held_queue;
  logic [1:0]         held_state;
  logic [EPOCH_W-1:0] held_epoch;

  // flip a toggle per update
  always_ff @(posedge clk_qtr) begin
    if (!rst_qtr_n) begin
      update_toggle <= 1'b0;
    end else if (est_adm_valid) begin
      update_toggle <= ~update_toggle;
    end
  end

  // Hold the fields until the next update. The estimator drives them for one
  // clk_qtr cycle only, and the clk_half side takes them a clk_qtr cycle
  // later, after the toggle has flipped.
  always_ff @(posedge clk_qtr) begin
    if (!rst_qtr_n) begin
      held_queue <= '0;
      held_state <= STATE_ONCHIP;
      held_epoch <= '0;
    end else if (est_adm_valid) begin
      held_queue <= est_adm_queue;
      held_state <= est_adm_state;
      held_epoch <= est_adm_epoch;
    end
  end

  // detect the toggle on clk_half
  logic seen_toggle;

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      seen_toggle <= 1'b0;
      port_adm_valid <= 1'b0;
    end else begin
      seen_toggle <= update_toggle;
      port_adm_valid <= update_toggle ^ seen_toggle;
    end
  end

  // register the update fields
  always_ff @(posedge clk_half) begin
    port_adm_queue <= held_queue;
    port_adm_state <= held_state;
    port_adm_epoch <= held_epoch;
  end

endmodule
