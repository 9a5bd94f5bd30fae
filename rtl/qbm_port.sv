// Quillwort-BM port partition
module qbm_port
  import qbm_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_half,
  input  logic         rst_core_n,
  // Scan ports are connected when chains are inserted after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [PORT_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PORT_SCAN_CHAINS-1:0] scan_out,
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [255:0] rx_data,
  input  logic         rx_start,
  input  logic         rx_end,
  input  logic [5:0]   rx_bytes,
  input  logic [5:0]   rx_queue,
  output logic         word_valid,
  output logic [127:0] word_data,
  output logic [5:0]   word_queue,
  output logic         word_spill,
  output logic [3:0]   word_epoch,
  output logic         word_first,
  output logic         word_last,
  output logic         word_sop,
  output logic         word_eop,
  output logic         word_abort,
  output logic [7:0]   word_bytes,
  input  logic         credit,
  input  logic         adm_valid,
  input  logic [5:0]   adm_queue,
  input  logic [1:0]   adm_state,
  input  logic [3:0]   adm_epoch,
  input  logic         buf_low,
  input  logic         spill_low,
  output logic [5:0]   adm_count_chip,
  output logic [5:0]   adm_count_spill,
  input  logic [6:0]   stat_addr,
  output logic [31:0]  stat_data
);

  // receive to admission and segmenter
  logic               start_valid;
  logic [QUEUE_W-1:0] start_queue;
  logic               beat_valid;
  logic [BEAT_W-1:0]  beat_data;
  logic               beat_start;
  logic               beat_end;
  logic [4:0]         beat_bytes_m1;
  logic [31:0]        error_count;

  // admission to segmenter
  logic               packet_drop;
  logic               packet_spill;
  logic [EPOCH_W-1:0] packet_epoch;
  logic [QUEUE_W-1:0] packet_queue;

  // segmenter to buffer
  logic               store_valid;
  logic               store_start;
  logic               store_end;
  logic               store_sop;
  logic               store_last;
  logic [2:0]         store_index;
  logic [4:0]         store_bytes_m1;
  logic [QUEUE_W-1:0] store_queue;
  logic               store_spill;
  logic [EPOCH_W-1:0] store_epoch;

  // buffer and gearbox
  logic [4:0]         buffer_level;
  logic [31:0]        truncation_count;
  logic [4:0]         write_pointer;
  logic [4:0]         read_pointer;
  logic [15:0]        data_select;
  logic [BEAT_W-1:0]  head_data;
  logic [QUEUE_W-1:0] head_queue;
  logic               head_spill;
  logic [EPOCH_W-1:0] head_epoch;
  logic               head_sop;
  logic               head_last;
  logic               head_eop;
  logic               head_abort;
  logic [2:0]         head_index;
  logic [4:0]         head_bytes_m1;

  // gearbox to output
  logic               gear_take;
  logic               gear_valid;
  logic [WORD_W-1:0]  gear_data;
  logic [QUEUE_W-1:0] gear_queue;
  logic               gear_spill;
  logic [EPOCH_W-1:0] gear_epoch;
  logic               gear_first;
  logic               gear_last;
  logic               gear_sop;
  logic               gear_eop;
  logic               gear_abort;
  logic [7:0]         gear_bytes;

  assign scan_out = '0;

  qbm_port_rx u_rx (
    .clk           (clk_half),
    .rst_n         (rst_core_n),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready),
    .rx_data       (rx_data),
    .rx_start      (rx_start),
    .rx_end        (rx_end),
    .rx_bytes      (rx_bytes),
    .rx_queue      (rx_queue),
    .buffer_level  (buffer_level),
    .start_valid   (start_valid),
    .start_queue   (start_queue),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_start    (beat_start),
    .beat_end      (beat_end),
    .beat_bytes_m1 (beat_bytes_m1),
    .error_count   (error_count)
  );

  qbm_port_admission u_admission (
    .clk              (clk_half),
    .rst_n            (rst_core_n),
    .adm_valid        (adm_valid),
    .adm_queue        (adm_queue),
    .adm_state        (adm_state),
    .adm_epoch        (adm_epoch),
    .buf_low          (buf_low),
    .spill_low        (spill_low),
    .start_valid      (start_valid),
    .start_queue      (start_queue),
    .beat_valid       (beat_valid),
    .beat_bytes_m1    (beat_bytes_m1),
    .packet_drop      (packet_drop),
    .packet_spill     (packet_spill),
    .packet_epoch     (packet_epoch),
    .packet_queue     (packet_queue),
    .adm_count_chip   (adm_count_chip),
    .adm_count_spill  (adm_count_spill),
    .error_count      (error_count),
    .truncation_count (truncation_count),
    .stat_addr        (stat_addr),
    .stat_data        (stat_data)
  );

  qbm_port_segmenter u_segmenter (
    .clk            (clk_half),
    .rst_n          (rst_core_n),
    .beat_valid     (beat_valid),
    .beat_start     (beat_start),
    .beat_end       (beat_end),
    .beat_bytes_m1  (beat_bytes_m1),
    .packet_drop    (packet_drop),
    .packet_spill   (packet_spill),
    .packet_epoch   (packet_epoch),
    .packet_queue   (packet_queue),
    .store_valid    (store_valid),
    .store_start    (store_start),
    .store_end      (store_end),
    .store_sop      (store_sop),
    .store_last     (store_last),
    .store_index    (store_index),
    .store_bytes_m1 (store_bytes_m1),
    .store_queue    (store_queue),
    .store_spill    (store_spill),
    .store_epoch    (store_epoch)
  );

  qbm_port_buffer u_buffer (
    .clk              (clk_half),
    .rst_n            (rst_core_n),
    .store_valid      (store_valid),
    .store_data       (beat_data),
    .store_start      (store_start),
    .store_end        (store_end),
    .store_sop        (store_sop),
    .store_last       (store_last),
    .store_index      (store_index),
    .store_bytes_m1   (store_bytes_m1),
    .store_queue      (store_queue),
    .store_spill      (store_spill),
    .store_epoch      (store_epoch),
    .read_pointer     (read_pointer),
    .data_select      (data_select),
    .write_pointer    (write_pointer),
    .level            (buffer_level),
    .truncation_count (truncation_count),
    .head_data        (head_data),
    .head_queue       (head_queue),
    .head_spill       (head_spill),
    .head_epoch       (head_epoch),
    .head_sop         (head_sop),
    .head_last        (head_last),
    .head_eop         (head_eop),
    .head_abort       (head_abort),
    .head_index       (head_index),
    .head_bytes_m1    (head_bytes_m1)
  );

  qbm_port_gearbox u_gearbox (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .write_pointer (write_pointer),
    .read_pointer  (read_pointer),
    .data_select   (data_select),
    .head_data     (head_data),
    .head_queue    (head_queue),
    .head_spill    (head_spill),
    .head_epoch    (head_epoch),
    .head_sop      (head_sop),
    .head_last     (head_last),
    .head_eop      (head_eop),
    .head_abort    (head_abort),
    .head_index    (head_index),
    .head_bytes_m1 (head_bytes_m1),
    .gear_take     (gear_take),
    .gear_valid    (gear_valid),
    .gear_data     (gear_data),
    .gear_queue    (gear_queue),
    .gear_spill    (gear_spill),
    .gear_epoch    (gear_epoch),
    .gear_first    (gear_first),
    .gear_last     (gear_last),
    .gear_sop      (gear_sop),
    .gear_eop      (gear_eop),
    .gear_abort    (gear_abort),
    .gear_bytes    (gear_bytes)
  );

  qbm_port_out u_out (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .credit     (credit),
    .gear_valid (gear_valid),
    .gear_data  (gear_data),
    .gear_queue (gear_queue),
    .gear_spill (gear_spill),
    .gear_epoch (gear_epoch),
    .gear_first (gear_first),
    .gear_last  (gear_last),
    .gear_sop   (gear_sop),
    .gear_eop   (gear_eop),
    .gear_abort (gear_abort),
    .gear_bytes (gear_bytes),
    .gear_take  (gear_take),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_queue (word_queue),
    .word_spill (word_spill),
    .word_epoch (word_epoch),
    .word_first (word_first),
    .word_last  (word_last),
    .word_sop   (word_sop),
    .word_eop   (word_eop),
    .word_abort (word_abort),
    .word_bytes (word_bytes)
  );

endmodule
