// Port partition and the ingress input register for the equivalence proofs
module port_edge
  import qbm_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        clk_half,
  input  logic                        rst_core_n,
  input  logic                        rst_early_n,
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
  input  logic                        credit,
  input  logic                        adm_valid,
  input  logic [5:0]                  adm_queue,
  input  logic [1:0]                  adm_state,
  input  logic [3:0]                  adm_epoch,
  input  logic                        buf_low,
  input  logic                        spill_low,
  output logic [5:0]                  adm_count_chip,
  output logic [5:0]                  adm_count_spill,
  input  logic [6:0]                  stat_addr,
  output logic [31:0]                 stat_data,
  output logic                        in_valid,
  output logic [WORD_W-1:0]           in_data,
  output logic [QUEUE_W-1:0]          in_queue,
  output logic                        in_spill,
  output logic [EPOCH_W-1:0]          in_epoch,
  output logic                        in_first,
  output logic                        in_last,
  output logic                        in_sop,
  output logic                        in_eop,
  output logic                        in_abort,
  output logic [7:0]                  in_bytes,
  output logic [3:0]                  in_word
);

  logic               word_valid;
  logic [WORD_W-1:0]  word_data;
  logic [QUEUE_W-1:0] word_queue;
  logic               word_spill;
  logic [EPOCH_W-1:0] word_epoch;
  logic               word_first;
  logic               word_last;
  logic               word_sop;
  logic               word_eop;
  logic               word_abort;
  logic [7:0]         word_bytes;

  // connected as in quillwort_bm
  qbm_port u_port (
    .clk_core        (clk_core),
    .clk_half        (clk_half),
    .rst_core_n      (rst_core_n),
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

  // Copy the input register of qbm_ingress_port, the only reader of the word pins.
  logic rst_n;

  always_ff @(posedge clk_core) begin
    rst_n <= rst_early_n;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_word  <= '0;
    end else begin
      in_valid <= word_valid;
      if (word_valid) begin
        in_word <= word_first ? 4'd0 : in_word + 4'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (word_valid) begin
      in_data  <= word_data;
      in_queue <= word_queue;
      in_spill <= word_spill;
      in_epoch <= word_epoch;
      in_first <= word_first;
      in_last  <= word_last;
      in_sop   <= word_sop;
      in_eop   <= word_eop;
      in_abort <= word_abort;
      in_bytes <= word_bytes;
    end
  end

endmodule
