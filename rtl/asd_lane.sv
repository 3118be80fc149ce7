// Lane: one product and one accumulation a cycle, in lockstep with the
// broadcast. The product is built from eight radix-4 Booth rows of the
// coefficient, one for each digit pair of the pixel, reduced by three-input
// carry-save stages to two words and added once.
module asd_lane (
  input  logic               lane_clk,

  input  logic signed [15:0] coefficient,
  input  logic signed [15:0] pixel,
  input  logic               clear,

  output logic signed [39:0] accumulator
);

  // Booth rows. A negative row is the complement of the positive one, and
  // its plus one goes into the free bit below the next row. Each row carries
  // its sign bit inverted instead of a sign extension, and the last word adds
  // the sum of the sign weights (-2^16 at every row) and the top row's one.
  logic [16:0]     digits;
  logic [8:0][31:0] rows;

  assign digits = {pixel, 1'b0};

  always_comb begin
    logic [2:0]  bits;
    logic        one;
    logic        two;
    logic        negative;
    logic [31:0] plus_one;
    logic [16:0] row;

    plus_one = 32'd0;
    for (int j = 0; j < 8; j++) begin
      bits     = digits[2*j +: 3];
      one      = bits[1] ^ bits[0];
      two      = bits[2] ? !(bits[1] || bits[0]) : bits[1] && bits[0];
      negative = bits[2] && (one || two);
      if (two) begin
        row = {coefficient, 1'b0};
      end else if (one) begin
        row = {coefficient[15], coefficient};
      end else begin
        row = 17'd0;
      end
      row      = row ^ {17{negative}};
      rows[j]  = (32'({!row[16], row[15:0]}) << (2 * j)) | plus_one;
      plus_one = 32'(negative) << (2 * j);
    end
    rows[8] = 32'hAAAB_0000 | plus_one;
  end

  // Carry-save stages: nine words to six, four, three and two
  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    compress = {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  logic [5:0][31:0] first;
  logic [3:0][31:0] second;
  logic [1:0][31:0] third;
  logic [1:0][31:0] last;

  assign {first[1], first[0]}   = compress(rows[0], rows[1], rows[2]);
  assign {first[3], first[2]}   = compress(rows[3], rows[4], rows[5]);
  assign {first[5], first[4]}   = compress(rows[6], rows[7], rows[8]);
  assign {second[1], second[0]} = compress(first[0], first[1], first[2]);
  assign {second[3], second[2]} = compress(first[3], first[4], first[5]);
  assign {third[1], third[0]}   = compress(second[0], second[1], second[2]);
  assign {last[1], last[0]}     = compress(third[0], third[1], second[3]);

  // The flow maps every + to a prefix adder of about twice the size of a
  // ripple chain, and the accumulator's chain meets the clock, so it is
  // spelt out.
  function automatic logic [40:0] ripple(input logic [39:0] a, input logic [39:0] b, input logic carry_in);
    logic carry;
    carry = carry_in;
    for (int i = 0; i < 40; i++) begin
      ripple[i] = a[i] ^ b[i] ^ carry;
      carry     = (a[i] && b[i]) || (carry && (a[i] ^ b[i]));
    end
    ripple[40] = carry;
  endfunction

  // Product and accumulator. The top byte only moves by the carry out of the
  // low word less the product's sign, so it is picked from three values
  // rather than waiting at the end of the chain.
  logic signed [31:0] product;
  logic [39:0]        base;
  logic [32:0]        low;
  logic [7:0]         high;

  assign base = clear ? 40'd0 : accumulator;
  assign low  = 33'(ripple({8'd0, base[31:0]}, {8'd0, product}, 1'b0));

  always_comb begin
    if (low[32] == product[31]) begin
      high = base[39:32];
    end else if (low[32]) begin
      high = 8'(ripple(40'(base[39:32]), 40'd0, 1'b1));
    end else begin
      high = 8'(ripple(40'(base[39:32]), 40'hff, 1'b0));
    end
  end

  always_ff @(posedge lane_clk) begin
    product     <= last[0] + last[1];
    accumulator <= {high, low[31:0]};
  end

endmodule
