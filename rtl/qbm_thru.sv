// Lookup-result pass-through
module qbm_thru #(
  parameter int WIDTH = 320
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] thru_in,
  output logic [WIDTH-1:0] thru_out
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  // Carry the bus through two stages without a reset. The domain has no reset,
  // and the receiver takes the bus at a fixed latency of two cycles.
  always_ff @(posedge clk) begin
    first_stage  <= thru_in;
    second_stage <= first_stage;
  end

  assign thru_out = second_stage;

endmodule
