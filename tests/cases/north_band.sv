// North band for the equivalence proofs
module north_band
  import qbm_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              clk_qtr,
  input  logic                              clk_half,
  input  logic                              rst_early_n,
  input  logic                              rst_qtr_n,
  input  logic                              rst_half_n,
  output logic [QUEUE_W-1:0]                occ_queue,
  input  logic [OCC_W-1:0]                  occ_count,
  input  logic                              evt_valid,
  input  logic [QUEUE_W-1:0]                evt_queue,
  input  logic                              done_valid,
  input  logic [2:0]                        done_port,
  input  logic [NUM_PORTS-1:0][1:0]         discards,
  input  logic [1:0]                        sdone_valid,
  input  logic [5:0]                        sdone_port,
  input  logic [NUM_PORTS-1:0][5:0]         adm_count_chip,
  input  logic [NUM_PORTS-1:0][5:0]         adm_count_spill,
  input  logic [FREE_COUNT_W-1:0]           free_count,
  output logic                              snap_req,
  input  logic                              snap_ack,
  input  logic [3:0]                        set_rate_shift,
  input  logic [FREE_COUNT_W-1:0]           set_buf_low,
  input  logic [7:0]                        set_spill_low,
  input  logic [7:0][15:0]                  set_drop_delay,
  input  logic [7:0][15:0]                  set_drop_floor,
  input  logic [7:0][15:0]                  set_spill_delay,
  input  logic [7:0][15:0]                  set_spill_floor,
  output logic                              buf_low,
  output logic [4:0]                        spill_low_level,
  output logic [2:0]                        spill_open_limit,
  input  logic [QUEUE_W-1:0]                status_queue,
  output logic [1:0]                        status_state,
  output logic [EPOCH_W-1:0]                status_epoch,
  output logic                              status_pending,
  output logic [16:0]                       status_rate,
  output logic                              port_adm_valid,
  output logic [QUEUE_W-1:0]                port_adm_queue,
  output logic [1:0]                        port_adm_state,
  output logic [EPOCH_W-1:0]                port_adm_epoch
);

  logic               est_adm_valid;
  logic [QUEUE_W-1:0] est_adm_queue;
  logic [1:0]         est_adm_state;
  logic [EPOCH_W-1:0] est_adm_epoch;

  // connected as in quillwort_bm
  qbm_delay_estimator u_estimator (
    .clk_core         (clk_core),
    .clk_qtr          (clk_qtr),
    .rst_early_n      (rst_early_n),
    .rst_qtr_n        (rst_qtr_n),
    .occ_queue        (occ_queue),
    .occ_count        (occ_count),
    .evt_valid        (evt_valid),
    .evt_queue        (evt_queue),
    .done_valid       (done_valid),
    .done_port        (done_port),
    .discards         (discards),
    .sdone_valid      (sdone_valid),
    .sdone_port       (sdone_port),
    .adm_count_chip   (adm_count_chip),
    .adm_count_spill  (adm_count_spill),
    .free_count       (free_count),
    .snap_req         (snap_req),
    .snap_ack         (snap_ack),
    .set_rate_shift   (set_rate_shift),
    .set_buf_low      (set_buf_low),
    .set_spill_low    (set_spill_low),
    .set_drop_delay   (set_drop_delay),
    .set_drop_floor   (set_drop_floor),
    .set_spill_delay  (set_spill_delay),
    .set_spill_floor  (set_spill_floor),
    .adm_valid        (est_adm_valid),
    .adm_queue        (est_adm_queue),
    .adm_state        (est_adm_state),
    .adm_epoch        (est_adm_epoch),
    .buf_low          (buf_low),
    .spill_low_level  (spill_low_level),
    .spill_open_limit (spill_open_limit),
    .status_queue     (status_queue),
    .status_state     (status_state),
    .status_epoch     (status_epoch),
    .status_pending   (status_pending),
    .status_rate      (status_rate)
  );

  qbm_adm_broadcast u_adm_broadcast (
    .clk_qtr        (clk_qtr),
    .rst_qtr_n      (rst_qtr_n),
    .clk_half       (clk_half),
    .rst_half_n     (rst_half_n),
    .est_adm_valid  (est_adm_valid),
    .est_adm_queue  (est_adm_queue),
    .est_adm_state  (est_adm_state),
    .est_adm_epoch  (est_adm_epoch),
    .port_adm_valid (port_adm_valid),
    .port_adm_queue (port_adm_queue),
    .port_adm_state (port_adm_state),
    .port_adm_epoch (port_adm_epoch)
  );

endmodule
