// fakeregfile_128x64 behavioural model
module fakeregfile_128x64 (
  output reg  [63:0] rdata_out,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire        wclk,
  input  wire        rclk
);

  reg [63:0] mem [0:127];

  // A read of the word written at the same edge returns the old word, because both ports update with nonblocking assignments.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  // write the bits whose mask bit is set
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
