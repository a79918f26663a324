// Two-stage 16 x 12 unsigned multiply, rounded half-up to 6 fraction bits.
module psf_mul_lane (
  input  logic        clk,
  input  logic        adv,
  input  logic        scan_en,
  input  logic [15:0] intensity,
  input  logic [11:0] tap,
  output logic [21:0] product
);

  logic        lane_clk;
  logic [21:0] low_product;
  logic [21:0] high_product;
  logic [21:5] low_partial;   // bits 4:0 cannot reach the rounded result
  logic [21:0] high_partial;

  psf_clock_gate u_gate (
    .clk         (clk),
    .enable      (adv),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // FIRST STAGE
  assign low_product = intensity * tap[5:0];
  assign high_product = intensity * tap[11:6];

  always_ff @(posedge lane_clk) begin
    low_partial <= low_product[21:5];
    high_partial <= high_product;
  end

  // SECOND STAGE
  // Adding 32 and dropping six bits of the low half equals adding its bit 5 as a carry, so the
  // rounding and the sum of the halves share one adder.
  always_ff @(posedge lane_clk) begin
    product <= high_partial + 22'(low_partial[21:6]) + 22'(low_partial[5]);
  end

endmodule
