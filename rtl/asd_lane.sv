// Lane: one product and one accumulation a cycle, in lockstep with the broadcast
module asd_lane (
  input  logic               lane_clk,

  input  logic signed [15:0] coefficient,
  input  logic signed [15:0] pixel,
  input  logic               clear,

  output logic signed [39:0] accumulator
);

  logic signed [31:0] product;

  always_ff @(posedge lane_clk) begin
    product     <= coefficient * pixel;
    accumulator <= (clear ? 40'sd0 : accumulator) + 40'(product);
  end

endmodule
