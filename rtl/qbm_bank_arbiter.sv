// Bank write arbiter
module qbm_bank_arbiter
  import qbm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rd_en,
  input  logic [NUM_PORTS-1:0] issue,
  output logic                 write_q,
  output logic [NUM_PORTS-1:0] select_q
);

  function automatic logic [NUM_PORTS-1:0] pick_port(input logic [NUM_PORTS-1:0] ports, input logic [NUM_PORTS-1:0] from);
    logic [NUM_PORTS-1:0] upper;
    logic [NUM_PORTS-1:0] field;
    upper = ports & from;
    field = (upper != '0) ? upper : ports;
    return field & (~field + 1'b1);
  endfunction

  function automatic logic [NUM_PORTS-1:0] above(input logic [NUM_PORTS-1:0] winner);
    return ~((winner << 1) - 1'b1);
  endfunction

  logic [NUM_PORTS-1:0] waiting;
  logic [NUM_PORTS-1:0] pointer;
  logic [NUM_PORTS-1:0] winner;
  logic                 write_now;

  // Pick one waiting slot round-robin. A read issued for this bank's slot takes it,
  // and the slot keeps waiting.
  assign winner    = pick_port(waiting, pointer);
  assign write_now = (waiting != '0) & ~rd_en;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting  <= '0;
      pointer  <= '0;
      write_q  <= 1'b0;
      select_q <= '0;
    end else begin
      waiting  <= (waiting & ~(write_now ? winner : '0)) | issue;
      write_q  <= write_now;
      select_q <= write_now ? winner : '0;
      if (write_now) begin
        pointer <= above(winner);
      end
    end
  end

  // check that a port never refills a slot before its word is written
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((waiting & issue) == '0);
    end
  end

endmodule
