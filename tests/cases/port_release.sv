// Port partition and admission broadcast around a core reset, for the equivalence proofs
module port_release
  import qbm_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        clk_half,
  input  logic                        clk_qtr,
  input  logic                        rst_request_n,
  input  logic                        rst_qtr_n,
  input  logic                        est_adm_valid,
  input  logic [5:0]                  est_adm_queue,
  input  logic [1:0]                  est_adm_state,
  input  logic [3:0]                  est_adm_epoch,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [PORT_SCAN_CHAINS-1:0] scan_in,
  output logic [PORT_SCAN_CHAINS-1:0] scan_out,
  input  logic                        rx_valid,
  output logic                        rx_ready,
  input  logic [255:0]                rx_data,
  input  logic                        rx_start,
  input  logic                        rx_end,
  input  logic [5:0]                  rx_bytes,
  input  logic [5:0]                  rx_queue,
  output logic                        word_valid,
  output logic [WORD_W-1:0]           word_data,
  output logic [QUEUE_W-1:0]          word_queue,
  output logic                        word_spill,
  output logic [EPOCH_W-1:0]          word_epoch,
  output logic                        word_first,
  output logic                        word_last,
  output logic                        word_sop,
  output logic                        word_eop,
  output logic                        word_abort,
  output logic [7:0]                  word_bytes,
  input  logic                        credit,
  input  logic                        buf_low,
  input  logic                        spill_low,
  output logic [5:0]                  adm_count_chip,
  output logic [5:0]                  adm_count_spill,
  input  logic [6:0]                  stat_addr,
  output logic [31:0]                 stat_data
);

  // The partition and the broadcast share one reset, as the matched copies of u_cg_port* and u_cg_spine
  // give it, and see it only at clk_half edges. While rst_core_n is asserted the half gates shut before
  // the reset copies fall, and the release sequence keeps every domain in reset for at least two
  // clk_qtr edges with its clock running. A reset here therefore lasts two clk_half edges or more.
  logic request_seen_n;
  logic rst_n;

  always_ff @(posedge clk_half) begin
    request_seen_n <= rst_request_n;
  end

  assign rst_n = rst_request_n & request_seen_n;

  logic               adm_valid;
  logic [QUEUE_W-1:0] adm_queue;
  logic [1:0]         adm_state;
  logic [EPOCH_W-1:0] adm_epoch;

  // connected as in quillwort_bm
  qbm_adm_broadcast u_adm_broadcast (
    .clk_qtr        (clk_qtr),
    .rst_qtr_n      (rst_qtr_n),
    .clk_half       (clk_half),
    .rst_half_n     (rst_n),
    .est_adm_valid  (est_adm_valid),
    .est_adm_queue  (est_adm_queue),
    .est_adm_state  (est_adm_state),
    .est_adm_epoch  (est_adm_epoch),
    .port_adm_valid (adm_valid),
    .port_adm_queue (adm_queue),
    .port_adm_state (adm_state),
    .port_adm_epoch (adm_epoch)
  );

  qbm_port u_port (
    .clk_core        (clk_core),
    .clk_half        (clk_half),
    .rst_core_n      (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .rx_valid        (rx_valid),
    .rx_ready        (rx_ready),
    .rx_data         (rx_data),
    .rx_start        (rx_start),
    .rx_end          (rx_end),
    .rx_bytes        (rx_bytes),
    .rx_queue        (rx_queue),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_queue      (word_queue),
    .word_spill      (word_spill),
    .word_epoch      (word_epoch),
    .word_first      (word_first),
    .word_last       (word_last),
    .word_sop        (word_sop),
    .word_eop        (word_eop),
    .word_abort      (word_abort),
    .word_bytes      (word_bytes),
    .credit          (credit),
    .adm_valid       (adm_valid),
    .adm_queue       (adm_queue),
    .adm_state       (adm_state),
    .adm_epoch       (adm_epoch),
    .buf_low         (buf_low),
    .spill_low       (spill_low),
    .adm_count_chip  (adm_count_chip),
    .adm_count_spill (adm_count_spill),
    .stat_addr       (stat_addr),
    .stat_data       (stat_data)
  );

endmodule

// The same with every reset one clk_half edge long, which the release sequence never gives
module port_release_pulse
  import qbm_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        clk_half,
  input  logic                        clk_qtr,
  input  logic                        rst_request_n,
  input  logic                        rst_qtr_n,
  input  logic                        est_adm_valid,
  input  logic [5:0]                  est_adm_queue,
  input  logic [1:0]                  est_adm_state,
  input  logic [3:0]                  est_adm_epoch,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [PORT_SCAN_CHAINS-1:0] scan_in,
  output logic [PORT_SCAN_CHAINS-1:0] scan_out,
  input  logic                        rx_valid,
  output logic                        rx_ready,
  input  logic [255:0]                rx_data,
  input  logic                        rx_start,
  input  logic                        rx_end,
  input  logic [5:0]                  rx_bytes,
  input  logic [5:0]                  rx_queue,
  output logic                        word_valid,
  output logic [WORD_W-1:0]           word_data,
  output logic [QUEUE_W-1:0]          word_queue,
  output logic                        word_spill,
  output logic [EPOCH_W-1:0]          word_epoch,
  output logic                        word_first,
  output logic                        word_last,
  output logic                        word_sop,
  output logic                        word_eop,
  output logic                        word_abort,
  output logic [7:0]                  word_bytes,
  input  logic                        credit,
  input  logic                        buf_low,
  input  logic                        spill_low,
  output logic [5:0]                  adm_count_chip,
  output logic [5:0]                  adm_count_spill,
  input  logic [6:0]                  stat_addr,
  output logic [31:0]                 stat_data
);

  logic request_seen_n;
  logic rst_n;

  always_ff @(posedge clk_half) begin
    request_seen_n <= rst_request_n;
  end

  assign rst_n = rst_request_n | ~request_seen_n;

  logic               adm_valid;
  logic [QUEUE_W-1:0] adm_queue;
  logic [1:0]         adm_state;
  logic [EPOCH_W-1:0] adm_epoch;

  // connected as in quillwort_bm
  qbm_adm_broadcast u_adm_broadcast (
    .clk_qtr        (clk_qtr),
    .rst_qtr_n      (rst_qtr_n),
    .clk_half       (clk_half),
    .rst_half_n     (rst_n),
    .est_adm_valid  (est_adm_valid),
    .est_adm_queue  (est_adm_queue),
    .est_adm_state  (est_adm_state),
    .est_adm_epoch  (est_adm_epoch),
    .port_adm_valid (adm_valid),
    .port_adm_queue (adm_queue),
    .port_adm_state (adm_state),
    .port_adm_epoch (adm_epoch)
  );

  qbm_port u_port (
    .clk_core        (clk_core),
    .clk_half        (clk_half),
    .rst_core_n      (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .rx_valid        (rx_valid),
    .rx_ready        (rx_ready),
    .rx_data         (rx_data),
    .rx_start        (rx_start),
    .rx_end          (rx_end),
    .rx_bytes        (rx_bytes),
    .rx_queue        (rx_queue),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_queue      (word_queue),
    .word_spill      (word_spill),
    .word_epoch      (word_epoch),
    .word_first      (word_first),
    .word_last       (word_last),
    .word_sop        (word_sop),
    .word_eop        (word_eop),
    .word_abort      (word_abort),
    .word_bytes      (word_bytes),
    .credit          (credit),
    .adm_valid       (adm_valid),
    .adm_queue       (adm_queue),
    .adm_state       (adm_state),
    .adm_epoch       (adm_epoch),
    .buf_low         (buf_low),
    .spill_low       (spill_low),
    .adm_count_chip  (adm_count_chip),
    .adm_count_spill (adm_count_spill),
    .stat_addr       (stat_addr),
    .stat_data       (stat_data)
  );

endmodule
