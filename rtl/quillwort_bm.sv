// Quillwort-BM top level
module quillwort_bm
  import qbm_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic pclk,
  input  logic rst_apb_n,
  input  logic clk_thru,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out,
  input  logic port0_valid,
  output logic port0_ready,
  input  logic [255:0] port0_data,
  input  logic port0_start,
  input  logic port0_end,
  input  logic [5:0] port0_bytes,
  input  logic [5:0] port0_queue,
  input  logic port1_valid,
  output logic port1_ready,
  input  logic [255:0] port1_data,
  input  logic port1_start,
  input  logic port1_end,
  input  logic [5:0] port1_bytes,
  input  logic [5:0] port1_queue,
  input  logic port2_valid,
  output logic port2_ready,
  input  logic [255:0] port2_data,
  input  logic port2_start,
  input  logic port2_end,
  input  logic [5:0] port2_bytes,
  input  logic [5:0] port2_queue,
  input  logic port3_valid,
  output logic port3_ready,
  input  logic [255:0] port3_data,
  input  logic port3_start,
  input  logic port3_end,
  input  logic [5:0] port3_bytes,
  input  logic [5:0] port3_queue,
  input  logic port4_valid,
  output logic port4_ready,
  input  logic [255:0] port4_data,
  input  logic port4_start,
  input  logic port4_end,
  input  logic [5:0] port4_bytes,
  input  logic [5:0] port4_queue,
  input  logic port5_valid,
  output logic port5_ready,
  input  logic [255:0] port5_data,
  input  logic port5_start,
  input  logic port5_end,
  input  logic [5:0] port5_bytes,
  input  logic [5:0] port5_queue,
  input  logic port6_valid,
  output logic port6_ready,
  input  logic [255:0] port6_data,
  input  logic port6_start,
  input  logic port6_end,
  input  logic [5:0] port6_bytes,
  input  logic [5:0] port6_queue,
  input  logic port7_valid,
  output logic port7_ready,
  input  logic [255:0] port7_data,
  input  logic port7_start,
  input  logic port7_end,
  input  logic [5:0] port7_bytes,
  input  logic [5:0] port7_queue,
  output logic clk_half_out,
  output logic clk_qtr_out,
  input  logic deq_req_valid,
  output logic deq_req_ready,
  input  logic [5:0] deq_req_queue,
  output logic deq_valid,
  output logic [511:0] deq_data,
  output logic deq_sop,
  output logic deq_eop,
  output logic deq_abort,
  output logic [6:0] deq_bytes,
  output logic [5:0] deq_queue,
  output logic [3:0] deq_epoch,
  output logic deq_empty,
  output logic spill_valid,
  input  logic spill_ready,
  output logic [1023:0] spill_data,
  output logic [1:0] spill_lane_valid,
  output logic [11:0] spill_queue,
  output logic [5:0] spill_port,
  output logic [7:0] spill_epoch,
  output logic [1:0] spill_sop,
  output logic [1:0] spill_eop,
  output logic [1:0] spill_abort,
  output logic [13:0] spill_bytes,
  input  logic [319:0] thru_in,
  output logic [319:0] thru_out,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr
);

  // clock generation
  logic en_core;
  logic en_half;
  logic en_qtr;
  logic rst_release;
  logic rst_release_soon;
  logic rst_gen_n;

  qbm_clock_gen u_clock_gen (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .test_mode   (test_mode),
    .en_core     (en_core),
    .en_half     (en_half),
    .en_qtr      (en_qtr),
    .rst_release (rst_release),
    .rst_release_soon (rst_release_soon),
    .rst_gen_n   (rst_gen_n)
  );

  // partition clock groups
  logic [NUM_PORTS-1:0] port_clk_core;
  logic [NUM_PORTS-1:0] port_clk_half;
  logic [NUM_PORTS-1:0] port_rst_n;
  logic [NUM_PORTS-1:0] port_out_n;

  qbm_clock_group #(.HAS_CORE(1'b1), .HAS_HALF(1'b1), .HAS_QTR(1'b0)) u_cg_port0 (
    .clk_core    (clk_core),
    .rst_gen_n   (rst_gen_n),
    .en_core     (en_core),
    .en_half     (en_half),
    .en_qtr      (en_qtr),
    .rst_release (rst_release),
    .rst_release_soon (rst_release_soon),
    .test_mode   (test_mode),
    .gclk_core   (port_clk_core[0]),
    .gclk_half   (port_clk_half[0]),
    .gclk_qtr    (),
    .rst_n       (port_rst_n[0]),
    .rst_out_n   (port_out_n[0]),
    .rst_qtr_n   ()
  );

  qbm_clock_group #(.HAS_CORE(1'b1), .HAS_HALF(1'b1), .HAS_QTR(1'b0)) u_cg_port1 (
    .clk_core    (clk_core),
    .rst_gen_n   (rst_gen_n),
    .en_core     (en_core),
    .en_half     (en_half),
    .en_qtr      (en_qtr),
    .rst_release (rst_release),
    .rst_release_soon (rst_release_soon),
    .test_mode   (test_mode),
    .gclk_core   (port_clk_core[1]),
    .gclk_half   (port_clk_half[1]),
    .gclk_qtr    (),
    .rst_n       (port_rst_n[1]),
    .rst_out_n   (port_out_n[1]),
    .rst_qtr_n   ()
  );

  qbm_clock_group #(.HAS_CORE(1'b1), .HAS_HALF(1'b1), .HAS_QTR(1'b0)) u_cg_port2 (
    .clk_core    (clk_core),
    .rst_gen_n   (rst_gen_n),
    .en_core     (en_core),
    .en_half     (en_half),
    .en_qtr      (en_qtr),
    .rst_release (rst_release),
    .rst_release_soon (rst_release_soon),
    .test_mode   (test_mode),
    .gclk_core   (port_clk_core[2]),
    .gclk_half   (port_clk_half[2]),
    .gclk_qtr    (),
    .rst_n       (port_rst_n[2]),
    .rst_out_n   (port_out_n[2]),
    .rst_qtr_n   ()
  );

  qbm_clock_group #(.HAS_CORE(1'b1), .HAS_HALF(1'b1), .HAS_QTR(1'b0)) u_cg_port3 (
    .clk_core    (clk_core),
    .rst_gen_n   (rst_gen_n),
    .en_core     (en_core),
    .en_half     (en_half),
    .en_qtr      (en_qtr),
    .rst_release (rst_release),
    .rst_release_soon (rst_release_soon),
    .test_mode   (test_mode),
    .gclk_core   (port_clk_core[3]),
    .gclk_half   (port_clk_half[3]),
    .gclk_qtr    (),
    .rst_n       (port_rst_n[3]),
    .rst_out_n   (port_out_n[3]),
    .rst_qtr_n   ()
  );

  qbm_clock_group #(.HAS_CORE(1'b1), .HAS_HALF(1'b1), .HAS_QTR(1'b0)) u_cg_port4 (
    .clk_core    (clk_core),
    .rst_gen_n   (rst_gen_n),
    .en_core     (en_core),
    .en_half     (en_half),
    .en_qtr      (en_qtr),
    .rst_release (rst_release),
    .rst_release_soon (rst_release_soon),
    .test_mode   (test_mode),
    .gclk_core   (port_clk_core[4]),
    .gclk_half   (port_clk_half[4]),
    .gclk_qtr    (),
    .rst_n       (port_rst_n[4]),
    .rst_out_n   (port_out_n[4]),
    .rst_qtr_n   ()
  );

  qbm_clock_group #(.HAS_CORE(1'b1), .HAS_HALF(1'b1), .HAS_QTR(1'b0)) u_cg_port5 (
    .clk_core    (clk_core),
    .rst_gen_n   (rst_gen_n),
    .en_core     (en_core),
    .en_half     (en_half),
    .en_qtr      (en_qtr),
    .rst_release (rst_release),
    .rst_release_soon (rst_release_soon),
    .test_mode   (test_mode),
    .gclk_core   (port_clk_core[5]),
    .gclk_half   (port_clk_half[5]),
    .gclk_qtr    (),
    .rst_n       (port_rst_n[5]),
    .rst_out_n   (port_out_n[5]),
    .rst_qtr_n   ()
  );

  qbm_clock_group #(.HAS_CORE(1'b1), .HAS_HALF(1'b1), .HAS_QTR(1'b0)) u_cg_port6 (
    .clk_core    (clk_core),
    .rst_gen_n   (rst_gen_n),
    .en_core     (en_core),
    .en_half     (en_half),
    .en_qtr      (en_qtr),
    .rst_release (rst_release),
    .rst_release_soon (rst_release_soon),
    .test_mode   (test_mode),
    .gclk_core   (port_clk_core[6]),
    .gclk_half   (port_clk_half[6]),
    .gclk_qtr    (),
    .rst_n       (port_rst_n[6]),
    .rst_out_n   (port_out_n[6]),
    .rst_qtr_n   ()
  );

  qbm_clock_group #(.HAS_CORE(1'b1), .HAS_HALF(1'b1), .HAS_QTR(1'b0)) u_cg_port7 (
    .clk_core    (clk_core),
    .rst_gen_n   (rst_gen_n),
    .en_core     (en_core),
    .en_half     (en_half),
    .en_qtr      (en_qtr),
    .rst_release (rst_release),
    .rst_release_soon (rst_release_soon),
    .test_mode   (test_mode),
    .gclk_core   (port_clk_core[7]),
    .gclk_half   (port_clk_half[7]),
    .gclk_qtr    (),
    .rst_n       (port_rst_n[7]),
    .rst_out_n   (port_out_n[7]),
    .rst_qtr_n   ()
  );

  // top clock groups
  logic spine_clk_core;
  logic spine_clk_half;
  logic spine_rst_n;
  logic bank_clk_core;
  logic bank_rst_n;
  logic north_clk_core;
  logic north_clk_qtr;
  logic north_qtr_rst_n;
  logic south_clk_core;
  logic south_clk_qtr;
  logic south_qtr_rst_n;
  logic south_out_n;

  qbm_clock_group #(.HAS_CORE(1'b1), .HAS_HALF(1'b1), .HAS_QTR(1'b0)) u_cg_spine (
    .clk_core    (clk_core),
    .rst_gen_n   (rst_gen_n),
    .en_core     (en_core),
    .en_half     (en_half),
    .en_qtr      (en_qtr),
    .rst_release (rst_release),
    .rst_release_soon (rst_release_soon),
    .test_mode   (test_mode),
    .gclk_core   (spine_clk_core),
    .gclk_half   (spine_clk_half),
    .gclk_qtr    (),
    .rst_n       (spine_rst_n),
    .rst_out_n   (),
    .rst_qtr_n   ()
  );

  qbm_clock_group #(.HAS_CORE(1'b1), .HAS_HALF(1'b0), .HAS_QTR(1'b0)) u_cg_bank (
    .clk_core    (clk_core),
    .rst_gen_n   (rst_gen_n),
    .en_core     (en_core),
    .en_half     (en_half),
    .en_qtr      (en_qtr),
    .rst_release (rst_release),
    .rst_release_soon (rst_release_soon),
    .test_mode   (test_mode),
    .gclk_core   (bank_clk_core),
    .gclk_half   (),
    .gclk_qtr    (),
    .rst_n       (bank_rst_n),
    .rst_out_n   (),
    .rst_qtr_n   ()
  );

  qbm_clock_group #(.HAS_CORE(1'b1), .HAS_HALF(1'b0), .HAS_QTR(1'b1)) u_cg_north (
    .clk_core    (clk_core),
    .rst_gen_n   (rst_gen_n),
    .en_core     (en_core),
    .en_half     (en_half),
    .en_qtr      (en_qtr),
    .rst_release (rst_release),
    .rst_release_soon (rst_release_soon),
    .test_mode   (test_mode),
    .gclk_core   (north_clk_core),
    .gclk_half   (),
    .gclk_qtr    (north_clk_qtr),
    .rst_n       (),
    .rst_out_n   (),
    .rst_qtr_n   (north_qtr_rst_n)
  );

  qbm_clock_group #(.HAS_CORE(1'b1), .HAS_HALF(1'b0), .HAS_QTR(1'b1)) u_cg_south (
    .clk_core    (clk_core),
    .rst_gen_n   (rst_gen_n),
    .en_core     (en_core),
    .en_half     (en_half),
    .en_qtr      (en_qtr),
    .rst_release (rst_release),
    .rst_release_soon (rst_release_soon),
    .test_mode   (test_mode),
    .gclk_core   (south_clk_core),
    .gclk_half   (),
    .gclk_qtr    (south_clk_qtr),
    .rst_n       (),
    .rst_out_n   (south_out_n),
    .rst_qtr_n   (south_qtr_rst_n)
  );

  qbm_clock_group #(.HAS_CORE(1'b0), .HAS_HALF(1'b1), .HAS_QTR(1'b1)) u_cg_fwd (
    .clk_core    (clk_core),
    .rst_gen_n   (rst_gen_n),
    .en_core     (en_core),
    .en_half     (en_half),
    .en_qtr      (en_qtr),
    .rst_release (rst_release),
    .rst_release_soon (rst_release_soon),
    .test_mode   (test_mode),
    .gclk_core   (),
    .gclk_half   (clk_half_out),
    .gclk_qtr    (clk_qtr_out),
    .rst_n       (),
    .rst_out_n   (),
    .rst_qtr_n   ()
  );

  // partition signals
  logic [NUM_PORTS-1:0]                 rx_ready;
  logic [NUM_PORTS-1:0]                 word_valid;
  logic [NUM_PORTS-1:0][WORD_W-1:0]     word_data;
  logic [NUM_PORTS-1:0][QUEUE_W-1:0]    word_queue;
  logic [NUM_PORTS-1:0]                 word_spill;
  logic [NUM_PORTS-1:0][EPOCH_W-1:0]    word_epoch;
  logic [NUM_PORTS-1:0]                 word_first;
  logic [NUM_PORTS-1:0]                 word_last;
  logic [NUM_PORTS-1:0]                 word_sop;
  logic [NUM_PORTS-1:0]                 word_eop;
  logic [NUM_PORTS-1:0]                 word_abort;
  logic [NUM_PORTS-1:0][7:0]            word_bytes;
  logic [NUM_PORTS-1:0]                 credit;
  logic [NUM_PORTS-1:0][5:0]            adm_count_chip;
  logic [NUM_PORTS-1:0][5:0]            adm_count_spill;
  logic [NUM_PORTS-1:0][31:0]           stat_data;
  logic [6:0]                           stat_addr;
  logic                                 port_adm_valid;
  logic [QUEUE_W-1:0]                   port_adm_queue;
  logic [1:0]                           port_adm_state;
  logic [EPOCH_W-1:0]                   port_adm_epoch;
  logic                                 buf_low;
  logic                                 spill_low;

  // port partitions, port 7 north to port 0 south
  logic [NUM_PORTS-1:0]              rx_valid;
  logic [NUM_PORTS-1:0][BEAT_W-1:0]  rx_data;
  logic [NUM_PORTS-1:0]              rx_start;
  logic [NUM_PORTS-1:0]              rx_end;
  logic [NUM_PORTS-1:0][5:0]         rx_bytes;
  logic [NUM_PORTS-1:0][QUEUE_W-1:0] rx_queue;

  assign rx_valid[0] = port0_valid;
  assign rx_data[0]  = port0_data;
  assign rx_start[0] = port0_start;
  assign rx_end[0]   = port0_end;
  assign rx_bytes[0] = port0_bytes;
  assign rx_queue[0] = port0_queue;

  assign rx_valid[1] = port1_valid;
  assign rx_data[1]  = port1_data;
  assign rx_start[1] = port1_start;
  assign rx_end[1]   = port1_end;
  assign rx_bytes[1] = port1_bytes;
  assign rx_queue[1] = port1_queue;

  assign rx_valid[2] = port2_valid;
  assign rx_data[2]  = port2_data;
  assign rx_start[2] = port2_start;
  assign rx_end[2]   = port2_end;
  assign rx_bytes[2] = port2_bytes;
  assign rx_queue[2] = port2_queue;

  assign rx_valid[3] = port3_valid;
  assign rx_data[3]  = port3_data;
  assign rx_start[3] = port3_start;
  assign rx_end[3]   = port3_end;
  assign rx_bytes[3] = port3_bytes;
  assign rx_queue[3] = port3_queue;

  assign rx_valid[4] = port4_valid;
  assign rx_data[4]  = port4_data;
  assign rx_start[4] = port4_start;
  assign rx_end[4]   = port4_end;
  assign rx_bytes[4] = port4_bytes;
  assign rx_queue[4] = port4_queue;

  assign rx_valid[5] = port5_valid;
  assign rx_data[5]  = port5_data;
  assign rx_start[5] = port5_start;
  assign rx_end[5]   = port5_end;
  assign rx_bytes[5] = port5_bytes;
  assign rx_queue[5] = port5_queue;

  assign rx_valid[6] = port6_valid;
  assign rx_data[6]  = port6_data;
  assign rx_start[6] = port6_start;
  assign rx_end[6]   = port6_end;
  assign rx_bytes[6] = port6_bytes;
  assign rx_queue[6] = port6_queue;

  assign rx_valid[7] = port7_valid;
  assign rx_data[7]  = port7_data;
  assign rx_start[7] = port7_start;
  assign rx_end[7]   = port7_end;
  assign rx_bytes[7] = port7_bytes;
  assign rx_queue[7] = port7_queue;

  // Gate ready with the pin and the partition's reset, because clk_half is stopped during reset and the ready register keeps its old value until release.

  assign port0_ready = rx_ready[0] & rst_core_n & port_out_n[0];
  assign port1_ready = rx_ready[1] & rst_core_n & port_out_n[1];
  assign port2_ready = rx_ready[2] & rst_core_n & port_out_n[2];
  assign port3_ready = rx_ready[3] & rst_core_n & port_out_n[3];
  assign port4_ready = rx_ready[4] & rst_core_n & port_out_n[4];
  assign port5_ready = rx_ready[5] & rst_core_n & port_out_n[5];
  assign port6_ready = rx_ready[6] & rst_core_n & port_out_n[6];
  assign port7_ready = rx_ready[7] & rst_core_n & port_out_n[7];

  qbm_port u_port0 (
    .clk_core   (port_clk_core[0]),
    .clk_half   (port_clk_half[0]),
    .rst_core_n (port_rst_n[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[4:0]),
    .scan_out   (scan_out[4:0]),
    .rx_valid   (rx_valid[0]),
    .rx_ready   (rx_ready[0]),
    .rx_data    (rx_data[0]),
    .rx_start   (rx_start[0]),
    .rx_end     (rx_end[0]),
    .rx_bytes   (rx_bytes[0]),
    .rx_queue   (rx_queue[0]),
    .word_valid (word_valid[0]),
    .word_data  (word_data[0]),
    .word_queue (word_queue[0]),
    .word_spill (word_spill[0]),
    .word_epoch (word_epoch[0]),
    .word_first (word_first[0]),
    .word_last  (word_last[0]),
    .word_sop   (word_sop[0]),
    .word_eop   (word_eop[0]),
    .word_abort (word_abort[0]),
    .word_bytes (word_bytes[0]),
    .credit     (credit[0]),
    .adm_valid  (port_adm_valid),
    .adm_queue  (port_adm_queue),
    .adm_state  (port_adm_state),
    .adm_epoch  (port_adm_epoch),
    .buf_low    (buf_low),
    .spill_low  (spill_low),
    .adm_count_chip  (adm_count_chip[0]),
    .adm_count_spill (adm_count_spill[0]),
    .stat_addr  (stat_addr),
    .stat_data  (stat_data[0])
  );

  qbm_port u_port1 (
    .clk_core   (port_clk_core[1]),
    .clk_half   (port_clk_half[1]),
    .rst_core_n (port_rst_n[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:5]),
    .scan_out   (scan_out[9:5]),
    .rx_valid   (rx_valid[1]),
    .rx_ready   (rx_ready[1]),
    .rx_data    (rx_data[1]),
    .rx_start   (rx_start[1]),
    .rx_end     (rx_end[1]),
    .rx_bytes   (rx_bytes[1]),
    .rx_queue   (rx_queue[1]),
    .word_valid (word_valid[1]),
    .word_data  (word_data[1]),
    .word_queue (word_queue[1]),
    .word_spill (word_spill[1]),
    .word_epoch (word_epoch[1]),
    .word_first (word_first[1]),
    .word_last  (word_last[1]),
    .word_sop   (word_sop[1]),
    .word_eop   (word_eop[1]),
    .word_abort (word_abort[1]),
    .word_bytes (word_bytes[1]),
    .credit     (credit[1]),
    .adm_valid  (port_adm_valid),
    .adm_queue  (port_adm_queue),
    .adm_state  (port_adm_state),
    .adm_epoch  (port_adm_epoch),
    .buf_low    (buf_low),
    .spill_low  (spill_low),
    .adm_count_chip  (adm_count_chip[1]),
    .adm_count_spill (adm_count_spill[1]),
    .stat_addr  (stat_addr),
    .stat_data  (stat_data[1])
  );

  qbm_port u_port2 (
    .clk_core   (port_clk_core[2]),
    .clk_half   (port_clk_half[2]),
    .rst_core_n (port_rst_n[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[14:10]),
    .scan_out   (scan_out[14:10]),
    .rx_valid   (rx_valid[2]),
    .rx_ready   (rx_ready[2]),
    .rx_data    (rx_data[2]),
    .rx_start   (rx_start[2]),
    .rx_end     (rx_end[2]),
    .rx_bytes   (rx_bytes[2]),
    .rx_queue   (rx_queue[2]),
    .word_valid (word_valid[2]),
    .word_data  (word_data[2]),
    .word_queue (word_queue[2]),
    .word_spill (word_spill[2]),
    .word_epoch (word_epoch[2]),
    .word_first (word_first[2]),
    .word_last  (word_last[2]),
    .word_sop   (word_sop[2]),
    .word_eop   (word_eop[2]),
    .word_abort (word_abort[2]),
    .word_bytes (word_bytes[2]),
    .credit     (credit[2]),
    .adm_valid  (port_adm_valid),
    .adm_queue  (port_adm_queue),
    .adm_state  (port_adm_state),
    .adm_epoch  (port_adm_epoch),
    .buf_low    (buf_low),
    .spill_low  (spill_low),
    .adm_count_chip  (adm_count_chip[2]),
    .adm_count_spill (adm_count_spill[2]),
    .stat_addr  (stat_addr),
    .stat_data  (stat_data[2])
  );

  qbm_port u_port3 (
    .clk_core   (port_clk_core[3]),
    .clk_half   (port_clk_half[3]),
    .rst_core_n (port_rst_n[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:15]),
    .scan_out   (scan_out[19:15]),
    .rx_valid   (rx_valid[3]),
    .rx_ready   (rx_ready[3]),
    .rx_data    (rx_data[3]),
    .rx_start   (rx_start[3]),
    .rx_end     (rx_end[3]),
    .rx_bytes   (rx_bytes[3]),
    .rx_queue   (rx_queue[3]),
    .word_valid (word_valid[3]),
    .word_data  (word_data[3]),
    .word_queue (word_queue[3]),
    .word_spill (word_spill[3]),
    .word_epoch (word_epoch[3]),
    .word_first (word_first[3]),
    .word_last  (word_last[3]),
    .word_sop   (word_sop[3]),
    .word_eop   (word_eop[3]),
    .word_abort (word_abort[3]),
    .word_bytes (word_bytes[3]),
    .credit     (credit[3]),
    .adm_valid  (port_adm_valid),
    .adm_queue  (port_adm_queue),
    .adm_state  (port_adm_state),
    .adm_epoch  (port_adm_epoch),
    .buf_low    (buf_low),
    .spill_low  (spill_low),
    .adm_count_chip  (adm_count_chip[3]),
    .adm_count_spill (adm_count_spill[3]),
    .stat_addr  (stat_addr),
    .stat_data  (stat_data[3])
  );

  qbm_port u_port4 (
    .clk_core   (port_clk_core[4]),
    .clk_half   (port_clk_half[4]),
    .rst_core_n (port_rst_n[4]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[24:20]),
    .scan_out   (scan_out[24:20]),
    .rx_valid   (rx_valid[4]),
    .rx_ready   (rx_ready[4]),
    .rx_data    (rx_data[4]),
    .rx_start   (rx_start[4]),
    .rx_end     (rx_end[4]),
    .rx_bytes   (rx_bytes[4]),
    .rx_queue   (rx_queue[4]),
    .word_valid (word_valid[4]),
    .word_data  (word_data[4]),
    .word_queue (word_queue[4]),
    .word_spill (word_spill[4]),
    .word_epoch (word_epoch[4]),
    .word_first (word_first[4]),
    .word_last  (word_last[4]),
    .word_sop   (word_sop[4]),
    .word_eop   (word_eop[4]),
    .word_abort (word_abort[4]),
    .word_bytes (word_bytes[4]),
    .credit     (credit[4]),
    .adm_valid  (port_adm_valid),
    .adm_queue  (port_adm_queue),
    .adm_state  (port_adm_state),
    .adm_epoch  (port_adm_epoch),
    .buf_low    (buf_low),
    .spill_low  (spill_low),
    .adm_count_chip  (adm_count_chip[4]),
    .adm_count_spill (adm_count_spill[4]),
    .stat_addr  (stat_addr),
    .stat_data  (stat_data[4])
  );

  qbm_port u_port5 (
    .clk_core   (port_clk_core[5]),
    .clk_half   (port_clk_half[5]),
    .rst_core_n (port_rst_n[5]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[29:25]),
    .scan_out   (scan_out[29:25]),
    .rx_valid   (rx_valid[5]),
    .rx_ready   (rx_ready[5]),
    .rx_data    (rx_data[5]),
    .rx_start   (rx_start[5]),
    .rx_end     (rx_end[5]),
    .rx_bytes   (rx_bytes[5]),
    .rx_queue   (rx_queue[5]),
    .word_valid (word_valid[5]),
    .word_data  (word_data[5]),
    .word_queue (word_queue[5]),
    .word_spill (word_spill[5]),
    .word_epoch (word_epoch[5]),
    .word_first (word_first[5]),
    .word_last  (word_last[5]),
    .word_sop   (word_sop[5]),
    .word_eop   (word_eop[5]),
    .word_abort (word_abort[5]),
    .word_bytes (word_bytes[5]),
    .credit     (credit[5]),
    .adm_valid  (port_adm_valid),
    .adm_queue  (port_adm_queue),
    .adm_state  (port_adm_state),
    .adm_epoch  (port_adm_epoch),
    .buf_low    (buf_low),
    .spill_low  (spill_low),
    .adm_count_chip  (adm_count_chip[5]),
    .adm_count_spill (adm_count_spill[5]),
    .stat_addr  (stat_addr),
    .stat_data  (stat_data[5])
  );

  qbm_port u_port6 (
    .clk_core   (port_clk_core[6]),
    .clk_half   (port_clk_half[6]),
    .rst_core_n (port_rst_n[6]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[34:30]),
    .scan_out   (scan_out[34:30]),
    .rx_valid   (rx_valid[6]),
    .rx_ready   (rx_ready[6]),
    .rx_data    (rx_data[6]),
    .rx_start   (rx_start[6]),
    .rx_end     (rx_end[6]),
    .rx_bytes   (rx_bytes[6]),
    .rx_queue   (rx_queue[6]),
    .word_valid (word_valid[6]),
    .word_data  (word_data[6]),
    .word_queue (word_queue[6]),
    .word_spill (word_spill[6]),
    .word_epoch (word_epoch[6]),
    .word_first (word_first[6]),
    .word_last  (word_last[6]),
    .word_sop   (word_sop[6]),
    .word_eop   (word_eop[6]),
    .word_abort (word_abort[6]),
    .word_bytes (word_bytes[6]),
    .credit     (credit[6]),
    .adm_valid  (port_adm_valid),
    .adm_queue  (port_adm_queue),
    .adm_state  (port_adm_state),
    .adm_epoch  (port_adm_epoch),
    .buf_low    (buf_low),
    .spill_low  (spill_low),
    .adm_count_chip  (adm_count_chip[6]),
    .adm_count_spill (adm_count_spill[6]),
    .stat_addr  (stat_addr),
    .stat_data  (stat_data[6])
  );

  qbm_port u_port7 (
    .clk_core   (port_clk_core[7]),
    .clk_half   (port_clk_half[7]),
    .rst_core_n (port_rst_n[7]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[39:35]),
    .scan_out   (scan_out[39:35]),
    .rx_valid   (rx_valid[7]),
    .rx_ready   (rx_ready[7]),
    .rx_data    (rx_data[7]),
    .rx_start   (rx_start[7]),
    .rx_end     (rx_end[7]),
    .rx_bytes   (rx_bytes[7]),
    .rx_queue   (rx_queue[7]),
    .word_valid (word_valid[7]),
    .word_data  (word_data[7]),
    .word_queue (word_queue[7]),
    .word_spill (word_spill[7]),
    .word_epoch (word_epoch[7]),
    .word_first (word_first[7]),
    .word_last  (word_last[7]),
    .word_sop   (word_sop[7]),
    .word_eop   (word_eop[7]),
    .word_abort (word_abort[7]),
    .word_bytes (word_bytes[7]),
    .credit     (credit[7]),
    .adm_valid  (port_adm_valid),
    .adm_queue  (port_adm_queue),
    .adm_state  (port_adm_state),
    .adm_epoch  (port_adm_epoch),
    .buf_low    (buf_low),
    .spill_low  (spill_low),
    .adm_count_chip  (adm_count_chip[7]),
    .adm_count_spill (adm_count_spill[7]),
    .stat_addr  (stat_addr),
    .stat_data  (stat_data[7])
  );

  // top-owned scan chains are stitched after synthesis
  assign scan_out[TOP_SCAN_CHAINS-1:NUM_PORTS*PORT_SCAN_CHAINS] = '0;

  // spine: ingress and link manager
  logic                                  free_valid;
  logic [CELL_ID_W-1:0]                  free_id;
  logic                                  free_take;
  logic [FREE_COUNT_W-1:0]               free_count;
  logic                                  free_empty;
  logic                                  link_valid;
  logic                                  link_ready;
  logic                                  link_append;
  logic [CELL_ID_W-1:0]                  link_prev;
  logic [CELL_ID_W-1:0]                  link_id;
  logic [META_W-1:0]                     link_meta;
  logic [CELL_ID_W-1:0]                  link_tail;
  logic [5:0]                            link_cells;
  logic [QUEUE_W-1:0]                    link_queue;
  logic [EPOCH_W-1:0]                    link_epoch;
  logic [2:0]                            link_port;
  logic                                  done_valid;
  logic [2:0]                            done_port;
  logic                                  deq_accept;
  logic [CELL_ID_W-1:0]                  pop_id;
  logic [META_W-1:0]                     pop_meta;
  logic                                  pop_sop;
  logic                                  pop_empty;
  logic [EPOCH_W-1:0]                    pop_epoch;
  logic                                  rel_valid;
  logic [CELL_ID_W-1:0]                  rel_id;
  logic [QUEUE_W-1:0]                    occ_queue;
  logic [OCC_W-1:0]                      occ_count;
  logic [QUEUE_W-1:0]                    stat_queue;
  logic [OCC_W-1:0]                      stat_count;
  logic                                  evt_valid;
  logic [QUEUE_W-1:0]                    evt_queue;
  logic [NUM_BANKS-1:0]                  deq_claim;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]   issue_bank;
  logic [NUM_PORTS-1:0][BANK_ADDR_W-1:0] issue_addr;
  logic [NUM_PORTS-1:0][WORD_W-1:0]      issue_data;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0]   written;
  logic [1:0]                            lane_valid;
  logic [1:0][WORD_W-1:0]                lane_data;
  logic [1:0][2:0]                       lane_port;
  logic [1:0][QUEUE_W-1:0]               lane_queue;
  logic [1:0][EPOCH_W-1:0]               lane_epoch;
  logic [1:0][3:0]                       lane_word;
  logic [1:0]                            lane_last;
  logic [1:0]                            lane_sop;
  logic [1:0]                            lane_eop;
  logic [1:0]                            lane_abort;
  logic [1:0][7:0]                       lane_bytes;
  logic [1:0]                            lane_credit;
  logic [1:0]                            cell_left;
  logic [1:0][2:0]                       cell_left_port;
  logic [NUM_PORTS-1:0]                  spill_cell_new;
  logic [NUM_PORTS-1:0]                  spill_packet_new;
  logic [NUM_PORTS-1:0]                  spill_cell_gone;
  logic [NUM_PORTS-1:0]                  spill_packet_gone;
  logic [NUM_PORTS-1:0]                  spill_packet_sent;
  logic [NUM_PORTS-1:0][1:0]             discards;
  logic [NUM_PORTS-1:0][31:0]            abort_count;
  logic [NUM_PORTS-1:0][31:0]            cut_count;

  qbm_ingress u_ingress (
    .clk              (spine_clk_core),
    .rst_early_n      (rst_release),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_queue       (word_queue),
    .word_spill       (word_spill),
    .word_epoch       (word_epoch),
    .word_first       (word_first),
    .word_last        (word_last),
    .word_sop         (word_sop),
    .word_eop         (word_eop),
    .word_abort       (word_abort),
    .word_bytes       (word_bytes),
    .credit           (credit),
    .free_valid       (free_valid),
    .free_id          (free_id),
    .free_take        (free_take),
    .free_empty       (free_empty),
    .link_valid       (link_valid),
    .link_ready       (link_ready),
    .link_append      (link_append),
    .link_prev        (link_prev),
    .link_id          (link_id),
    .link_meta        (link_meta),
    .link_tail        (link_tail),
    .link_cells       (link_cells),
    .link_queue       (link_queue),
    .link_epoch       (link_epoch),
    .link_port        (link_port),
    .issue_bank       (issue_bank),
    .issue_data       (issue_data),
    .issue_addr       (issue_addr),
    .written          (written),
    .lane_valid       (lane_valid),
    .lane_data        (lane_data),
    .lane_port        (lane_port),
    .lane_queue       (lane_queue),
    .lane_epoch       (lane_epoch),
    .lane_word        (lane_word),
    .lane_last        (lane_last),
    .lane_sop         (lane_sop),
    .lane_eop         (lane_eop),
    .lane_abort       (lane_abort),
    .lane_bytes       (lane_bytes),
    .lane_credit      (lane_credit),
    .cell_left        (cell_left),
    .cell_left_port   (cell_left_port),
    .spill_cell_new   (spill_cell_new),
    .spill_packet_new (spill_packet_new),
    .spill_cell_gone  (spill_cell_gone),
    .spill_packet_gone (spill_packet_gone),
    .spill_packet_sent (spill_packet_sent),
    .discards         (discards),
    .abort_count      (abort_count),
    .cut_count        (cut_count)
  );

  qbm_link_manager u_link (
    .clk         (spine_clk_core),
    .rst_early_n (rst_release),
    .free_valid  (free_valid),
    .free_id     (free_id),
    .free_take   (free_take),
    .free_count  (free_count),
    .free_empty  (free_empty),
    .link_valid  (link_valid),
    .link_ready  (link_ready),
    .link_append (link_append),
    .link_prev   (link_prev),
    .link_id     (link_id),
    .link_meta   (link_meta),
    .link_tail   (link_tail),
    .link_cells  (link_cells),
    .link_queue  (link_queue),
    .link_epoch  (link_epoch),
    .link_port   (link_port),
    .done_valid  (done_valid),
    .done_port   (done_port),
    .req_valid   (deq_accept),
    .req_queue   (deq_req_queue),
    .pop_id      (pop_id),
    .pop_meta    (pop_meta),
    .pop_sop     (pop_sop),
    .pop_empty   (pop_empty),
    .pop_epoch   (pop_epoch),
    .rel_valid   (rel_valid),
    .rel_id      (rel_id),
    .occ_queue   (occ_queue),
    .occ_count   (occ_count),
    .stat_queue  (stat_queue),
    .stat_count  (stat_count),
    .evt_valid   (evt_valid),
    .evt_queue   (evt_queue)
  );

  // bank field: dequeue and banks
  logic [NUM_BANKS-1:0]                  rd_en;
  logic [NUM_BANKS-1:0][BANK_ADDR_W-1:0] rd_addr;
  logic [NUM_BANKS-1:0][WORD_W-1:0]      bank_rdata;
  logic                                  deq_req_ready_raw;
  logic                                  deq_valid_raw;

  qbm_dequeue u_dequeue (
    .clk           (bank_clk_core),
    .rst_early_n   (rst_release),
    .deq_req_valid (deq_req_valid),
    .deq_req_ready (deq_req_ready_raw),
    .deq_req_queue (deq_req_queue),
    .deq_valid     (deq_valid_raw),
    .deq_data      (deq_data),
    .deq_sop       (deq_sop),
    .deq_eop       (deq_eop),
    .deq_abort     (deq_abort),
    .deq_bytes     (deq_bytes),
    .deq_queue     (deq_queue),
    .deq_epoch     (deq_epoch),
    .deq_empty     (deq_empty),
    .pop_id        (pop_id),
    .pop_meta      (pop_meta),
    .pop_sop       (pop_sop),
    .pop_empty     (pop_empty),
    .pop_epoch     (pop_epoch),
    .rel_valid     (rel_valid),
    .rel_id        (rel_id),
    .deq_claim     (deq_claim),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .bank_rdata    (bank_rdata)
  );

  // the link manager registers each request taken at the pins itself
  assign deq_accept = deq_req_valid & deq_req_ready_raw;

  // Gate the dequeue handshake with the pin and a reset copy of its own beside the
  // pins, so nothing is taken or offered in reset. The copy takes the release a
  // cycle ahead and rises with the bank field's reset.
  logic deq_out_n;

  always_ff @(posedge bank_clk_core) begin
    deq_out_n <= rst_release;
  end

  assign deq_req_ready = deq_req_ready_raw & rst_core_n & deq_out_n;
  assign deq_valid     = deq_valid_raw & rst_core_n & deq_out_n;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [NUM_PORTS-1:0] issue;

    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_issue
      assign issue[p] = issue_bank[p][b];
    end

    qbm_bank u_bank (
      .clk        (bank_clk_core),
      .rst_n      (bank_rst_n),
      .rd_en      (rd_en[b]),
      .rd_addr    (rd_addr[b]),
      .issue      (issue),
      .issue_addr (issue_addr),
      .issue_data (issue_data),
      .written    (written[b]),
      .rdata      (bank_rdata[b])
    );
  end

  // south band: spill
  logic                 spill_valid_raw;
  logic [1:0]           spill_lane_valid_raw;
  logic [4:0]           spill_low_level;
  logic [2:0]           spill_open_limit;
  logic [1:0]           sdone_valid;
  logic [5:0]           sdone_port;

  qbm_spill u_spill (
    .clk_core         (south_clk_core),
    .clk_qtr          (south_clk_qtr),
    .rst_early_n      (rst_release),
    .rst_qtr_n        (south_qtr_rst_n),
    .lane_valid       (lane_valid),
    .lane_data        (lane_data),
    .lane_port        (lane_port),
    .lane_queue       (lane_queue),
    .lane_epoch       (lane_epoch),
    .lane_word        (lane_word),
    .lane_last        (lane_last),
    .lane_sop         (lane_sop),
    .lane_eop         (lane_eop),
    .lane_abort       (lane_abort),
    .lane_bytes       (lane_bytes),
    .lane_credit      (lane_credit),
    .cell_left        (cell_left),
    .cell_left_port   (cell_left_port),
    .spill_cell_new   (spill_cell_new),
    .spill_packet_new (spill_packet_new),
    .spill_cell_gone  (spill_cell_gone),
    .spill_packet_gone (spill_packet_gone),
    .spill_packet_sent (spill_packet_sent),
    .low_cells        (spill_low_level),
    .low_packets      (spill_open_limit),
    .spill_low        (spill_low),
    .sdone_valid      (sdone_valid),
    .sdone_port       (sdone_port),
    .spill_valid      (spill_valid_raw),
    .spill_ready      (spill_ready),
    .spill_data       (spill_data),
    .spill_lane_valid (spill_lane_valid_raw),
    .spill_queue      (spill_queue),
    .spill_port       (spill_port),
    .spill_epoch      (spill_epoch),
    .spill_sop        (spill_sop),
    .spill_eop        (spill_eop),
    .spill_abort      (spill_abort),
    .spill_bytes      (spill_bytes)
  );

  // Gate spill_valid with the pin and the spill unit's reset, so no beat is offered in reset.
  assign spill_valid      = spill_valid_raw & rst_core_n & south_out_n;
  assign spill_lane_valid = spill_lane_valid_raw & {2{rst_core_n & south_out_n}};

  // north band: delay estimator and APB
  logic                    snap_req;
  logic                    snap_ack;
  logic [3:0]              set_rate_shift;
  logic [FREE_COUNT_W-1:0] set_buf_low;
  logic [7:0]              set_spill_low;
  logic [7:0][15:0]        set_drop_delay;
  logic [7:0][15:0]        set_drop_floor;
  logic [7:0][15:0]        set_spill_delay;
  logic [7:0][15:0]        set_spill_floor;
  logic                    est_adm_valid;
  logic [QUEUE_W-1:0]      est_adm_queue;
  logic [1:0]              est_adm_state;
  logic [EPOCH_W-1:0]      est_adm_epoch;
  logic [QUEUE_W-1:0]      status_queue;
  logic [1:0]              status_state;
  logic [EPOCH_W-1:0]      status_epoch;
  logic                    status_pending;
  logic [16:0]             status_rate;
  logic                    rd_req;
  logic [11:2]             rd_addr_apb;
  logic                    rd_ack;
  logic [31:0]             rd_data;
  logic [2:0]              abort_port;

  qbm_delay_estimator u_estimator (
    .clk_core         (north_clk_core),
    .clk_qtr          (north_clk_qtr),
    .rst_early_n      (rst_release),
    .rst_qtr_n        (north_qtr_rst_n),
    .occ_queue        (occ_queue),
    .occ_count        (occ_count),
    .evt_valid        (evt_valid),
    .evt_queue        (evt_queue),
    .done_valid       (done_valid),
    .done_port        (done_port),
    .discards         (discards),
    .spill_discards   (spill_packet_gone),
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
    .clk_qtr        (north_clk_qtr),
    .rst_qtr_n      (north_qtr_rst_n),
    .clk_half       (spine_clk_half),
    .rst_half_n     (spine_rst_n),
    .est_adm_valid  (est_adm_valid),
    .est_adm_queue  (est_adm_queue),
    .est_adm_state  (est_adm_state),
    .est_adm_epoch  (est_adm_epoch),
    .port_adm_valid (port_adm_valid),
    .port_adm_queue (port_adm_queue),
    .port_adm_state (port_adm_state),
    .port_adm_epoch (port_adm_epoch)
  );

  qbm_apb u_apb (
    .pclk            (pclk),
    .rst_apb_n       (rst_apb_n),
    .rst_core_n      (rst_core_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .snap_req        (snap_req),
    .snap_ack        (snap_ack),
    .set_rate_shift  (set_rate_shift),
    .set_buf_low     (set_buf_low),
    .set_spill_low   (set_spill_low),
    .set_drop_delay  (set_drop_delay),
    .set_drop_floor  (set_drop_floor),
    .set_spill_delay (set_spill_delay),
    .set_spill_floor (set_spill_floor),
    .rd_req          (rd_req),
    .rd_addr         (rd_addr_apb),
    .rd_ack          (rd_ack),
    .rd_data         (rd_data)
  );

  qbm_apb_bridge u_apb_bridge (
    .clk            (spine_clk_half),
    .rst_n          (spine_rst_n),
    .rd_req         (rd_req),
    .rd_addr        (rd_addr_apb),
    .rd_ack         (rd_ack),
    .rd_data        (rd_data),
    .stat_addr      (stat_addr),
    .stat_data      (stat_data),
    .stat_queue     (stat_queue),
    .stat_count     (stat_count),
    .free_count     (free_count),
    .status_queue   (status_queue),
    .status_state   (status_state),
    .status_epoch   (status_epoch),
    .status_pending (status_pending),
    .status_rate    (status_rate),
    .abort_port     (abort_port),
    .abort_count    (abort_count[abort_port]),
    .cut_count      (cut_count[abort_port])
  );

  // pass-through
  qbm_thru u_thru (
    .clk      (clk_thru),
    .thru_in  (thru_in),
    .thru_out (thru_out)
  );

endmodule
