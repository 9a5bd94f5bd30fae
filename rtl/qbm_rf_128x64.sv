// 128x64 register file wrapper
module qbm_rf_128x64 (
  input  logic        clk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  fakeregfile_128x64 u_macro (
    .rdata_out (rdata),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .ren_in    (ren),
    .wclk      (clk),
    .rclk      (clk)
  );

endmodule
