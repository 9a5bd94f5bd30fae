// Data bank
module qbm_bank
  import qbm_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  rd_en,
  input  logic [BANK_ADDR_W-1:0]                rd_addr,
  input  logic [NUM_PORTS-1:0]                  issue,
  input  logic [NUM_PORTS-1:0][BANK_ADDR_W-1:0] issue_addr,
  input  logic [NUM_PORTS-1:0][WORD_W-1:0]      issue_data,
  output logic [NUM_PORTS-1:0]                  written,
  output logic [WORD_W-1:0]                     rdata
);

  logic                                  read_q;
  logic                                  write_q;
  logic [NUM_PORTS-1:0]                  select_q;
  logic [BANK_ADDR_W-1:0]                read_addr_q;
  logic [BANK_ADDR_W-1:0]                addr;
  logic                                  upper_q;
  logic [WORD_W-1:0]                     lower_rdata;
  logic [WORD_W-1:0]                     upper_rdata;
  logic [NUM_PORTS-1:0][BANK_ADDR_W-1:0] slot_addr;
  logic [NUM_PORTS-1:0][WORD_W-1:0]      slot_data;
  logic [BANK_ADDR_W-1:0]                wr_addr_sel;
  logic [WORD_W-1:0]                     wr_data_sel;

  // hold one word of each port for this bank
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (issue[p]) begin
        slot_addr[p] <= issue_addr[p];
        slot_data[p] <= issue_data[p];
      end
    end
  end

  // register the read, a read wins over a write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      read_addr_q <= rd_addr;
    end
  end

  qbm_bank_arbiter u_arbiter (
    .clk      (clk),
    .rst_n    (rst_n),
    .rd_en    (rd_en),
    .issue    (issue),
    .write_q  (write_q),
    .select_q (select_q)
  );

  // report each written slot to its port
  assign written = select_q;

  // select the writing port's slot, one-hot
  always_comb begin
    wr_addr_sel = '0;
    wr_data_sel = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      wr_addr_sel = wr_addr_sel | (select_q[p] ? slot_addr[p] : '0);
      wr_data_sel = wr_data_sel | (select_q[p] ? slot_data[p] : '0);
    end
  end

  assign addr = read_q ? read_addr_q : wr_addr_sel;

  // remember which macro was read
  always_ff @(posedge clk) begin
    if (read_q) begin
      upper_q <= addr[8];
    end
  end

  qbm_sram_256x128 u_lower (
    .clk   (clk),
    .ce    ((read_q | write_q) & ~addr[8]),
    .we    (write_q),
    .addr  (addr[7:0]),
    .wdata (wr_data_sel),
    .rdata (lower_rdata)
  );

  qbm_sram_256x128 u_upper (
    .clk   (clk),
    .ce    ((read_q | write_q) & addr[8]),
    .we    (write_q),
    .addr  (addr[7:0]),
    .wdata (wr_data_sel),
    .rdata (upper_rdata)
  );

  assign rdata = upper_q ? upper_rdata : lower_rdata;

  // check that a write never meets a read, and that a slot is not refilled before its write
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_q & write_q));
      assert ((issue & select_q) == '0);
    end
  end

endmodule
