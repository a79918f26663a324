// Two-stage 16 x 12 unsigned multiply, rounded half-up to 6 fraction bits.
module psf_mul_lane (
  input  logic        clk,
  input  logic        adv,
  input  logic        scan_en,
  input  logic [15:0] intensity,
  input  logic [11:0] tap,
  output logic [21:0] product
);

  logic              lane_clk;
  logic [11:0][27:0] row;
  logic [7:0][27:0]  level1;
  logic [5:0][27:0]  level2;
  logic [3:0][27:0]  level3;
  logic [2:0][27:0]  level4;
  logic [1:0][27:0]  level5;
  logic              fraction_carry;
  logic [5:0]        fraction_bits;    // only their carry is used
  logic [27:6]       partial_sum;
  logic [27:6]       partial_carry;
  logic              partial_round;
  logic [22:0]       rounded_sum;

  // Three rows in, sum and shifted majority out. Carries out of bit 27 are dropped, which is exact
  // because the rounded product stays below 2^28.
  function automatic logic [1:0][27:0] compress(logic [27:0] first, logic [27:0] second, logic [27:0] third);
    compress[0] = first ^ second ^ third;
    compress[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  psf_clock_gate u_gate (
    .clk         (clk),
    .enable      (adv),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // PARTIAL PRODUCTS
  for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : g_row
    if (bit_index == 6) begin : g_round
      // Row 6 starts at bit 6, so its bit 5 holds the rounding constant 32 for free.
      assign row[bit_index] = (28'(intensity & {16{tap[bit_index]}}) << bit_index) | 28'd32;
    end else begin : g_plain
      assign row[bit_index] = 28'(intensity & {16{tap[bit_index]}}) << bit_index;
    end
  end

  // CARRY-SAVE TREE
  assign level1[1:0] = compress(row[0], row[1], row[2]);
  assign level1[3:2] = compress(row[3], row[4], row[5]);
  assign level1[5:4] = compress(row[6], row[7], row[8]);
  assign level1[7:6] = compress(row[9], row[10], row[11]);

  assign level2[1:0] = compress(level1[0], level1[1], level1[2]);
  assign level2[3:2] = compress(level1[3], level1[4], level1[5]);
  assign level2[5:4] = level1[7:6];

  assign level3[1:0] = compress(level2[0], level2[1], level2[2]);
  assign level3[3:2] = compress(level2[3], level2[4], level2[5]);

  assign level4[1:0] = compress(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  assign level5 = compress(level4[0], level4[1], level4[2]);

  // FRACTION CARRY
  assign {fraction_carry, fraction_bits} = 7'(level5[0][5:0]) + 7'(level5[1][5:0]);

  // FIRST STAGE
  always_ff @(posedge lane_clk) begin
    partial_sum <= level5[0][27:6];
    partial_carry <= level5[1][27:6];
    partial_round <= fraction_carry;
  end

  // SECOND STAGE
  // The fraction carry enters as the carry out of a constant 1 below the sum, which keeps the
  // final add a plain two-operand adder.
  assign rounded_sum = {partial_sum, 1'b1} + {partial_carry, partial_round};

  always_ff @(posedge lane_clk) begin
    product <= rounded_sum[22:1];
  end

endmodule
