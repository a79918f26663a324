`timescale 1ns / 1ps

module psf_mul_lane_tb;

  localparam int RANDOM_INTENSITIES = 245;

  logic        clk = 1'b0;
  logic        adv;
  logic [15:0] intensity;
  logic [11:0] tap;
  logic [21:0] product;

  always #0.5 clk = ~clk;

  psf_mul_lane dut (
    .clk       (clk),
    .adv       (adv),
    .scan_en   (1'b0),
    .intensity (intensity),
    .tap       (tap),
    .product   (product)
  );

  // REFERENCE PIPELINE
  // Both stages hold while adv is low, so the expected values move only on advancing edges.
  logic [21:0] stage1_expected;
  logic [21:0] stage2_expected;
  logic [1:0]  filled;

  always @(posedge clk) begin
    if (adv) begin
      stage2_expected <= stage1_expected;
      stage1_expected <= 22'((32'(intensity) * 32'(tap) + 32) >> 6);
      filled <= {filled[0], 1'b1};
    end
  end

  // STIMULUS
  int unsigned random_state;
  longint      vectors;
  longint      errors;
  bit          full;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // A vector is held until an advancing edge takes it, and the output is checked after every edge.
  task automatic apply(int unsigned value, int unsigned tap_value);
    intensity = 16'(value);
    tap = 12'(tap_value);
    do begin
      adv = (next_random() % 8) != 0;
      @(posedge clk);
      #0.1;
      if (filled[1] && product !== stage2_expected) begin
        errors++;
        if (errors <= 5)
          $display("ERROR product %0d, expected %0d", product, stage2_expected);
      end
    end while (!adv);
    vectors++;
  endtask

  // Every tap against corner intensities and random ones. With +full, every pair.
  int unsigned corners [] = '{0, 1, 2, 63, 64, 65, 16'h5555, 16'haaaa, 16'h7fff, 16'h8000, 16'hffff};

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    full = $test$plusargs("full");
    random_state = 32'h2545f491 ^ (seed * 32'h9e3779b9);
    void'(next_random());
    filled = '0;
    vectors = 0;
    errors = 0;

    if (full) begin
      for (int unsigned value = 0; value < 65536; value++)
        for (int unsigned tap_value = 0; tap_value < 4096; tap_value++)
          apply(value, tap_value);
    end else begin
      foreach (corners[index])
        for (int unsigned tap_value = 0; tap_value < 4096; tap_value++)
          apply(corners[index], tap_value);
      for (int count = 0; count < RANDOM_INTENSITIES; count++) begin
        int unsigned value;
        value = next_random() % 65536;
        for (int unsigned tap_value = 0; tap_value < 4096; tap_value++)
          apply(value, tap_value);
      end
    end

    repeat (4)
      apply(0, 0);

    if (errors == 0)
      $display("MUL TEST PASS vectors %0d", vectors);
    else
      $display("MUL TEST FAIL errors %0d of %0d vectors", errors, vectors);
    $finish;
  end

endmodule
