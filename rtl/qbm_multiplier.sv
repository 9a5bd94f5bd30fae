// Two-stage pipelined multiplier
module qbm_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 17
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int A_LOW  = A_WIDTH / 2;
  localparam int A_HIGH = A_WIDTH - A_LOW;
  localparam int B_LOW  = B_WIDTH / 2;
  localparam int B_HIGH = B_WIDTH - B_LOW;
  localparam int P_WIDTH = A_WIDTH + B_WIDTH;

  logic [A_LOW-1:0]         a_low;
  logic [A_HIGH-1:0]        a_high;
  logic [B_LOW-1:0]         b_low;
  logic [B_HIGH-1:0]        b_high;
  logic [A_LOW+B_LOW-1:0]   low_low;
  logic [A_LOW+B_HIGH-1:0]  low_high;
  logic [A_HIGH+B_LOW-1:0]  high_low;
  logic [A_HIGH+B_HIGH-1:0] high_high;
  logic [P_WIDTH-1:0]       sum;

  assign a_low  = a[A_LOW-1:0];
  assign a_high = a[A_WIDTH-1:A_LOW];
  assign b_low  = b[B_LOW-1:0];
  assign b_high = b[B_WIDTH-1:B_LOW];

  // Register the four half-by-half partial products and add them in the
  // second stage, after Ramos Lara, "Diseño de Subsistemas Aritméticos",
  // section 3.4.5 (pipelined multipliers).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_low   <= '0;
      low_high  <= '0;
      high_low  <= '0;
      high_high <= '0;
    end else begin
      low_low   <= a_low * b_low;
      low_high  <= a_low * b_high;
      high_low  <= a_high * b_low;
      high_high <= a_high * b_high;
    end
  end

  // align and add them
  always_comb begin
    sum = P_WIDTH'(low_low);
    sum = sum + (P_WIDTH'(low_high) << B_LOW);
    sum = sum + (P_WIDTH'(high_low) << A_LOW);
    sum = sum + (P_WIDTH'(high_high) << (A_LOW + B_LOW));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= sum;
    end
  end

endmodule
