// Advance pipeline from the output skid buffer to every engine register and tile.
module psf_advance (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic advance_source,
  output logic trunk_west,        // second stage, to the registers of columns 0 to 3
  output logic trunk_east,        // second stage, to the registers of columns 4 to 7
  output logic adv_west,
  output logic adv_line,
  output logic adv_line_next,
  output logic adv_east
);

  // The advance takes K = 3 edges from the source to the clock-gate enables: the first register
  // beside the skid buffer, two trunk copies and a last copy per column and per spine group. All
  // copies of one stage hold the same value.
  logic first;

  logic free_clk;

  // CLOCK GATE
  // These registers load on every edge. The gate only keeps them on the gated tree.
  psf_clock_gate u_free_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (free_clk)
  );

  // STAGES
  // Copies of one stage drive different parts of the spine, so synthesis must keep each of them.
  (* keep *)
  always_ff @(posedge free_clk) begin
    if (reset) begin
      first <= 1'b1;
      trunk_west <= 1'b1;
      trunk_east <= 1'b1;
      adv_west <= 1'b1;
      adv_line <= 1'b1;
      adv_east <= 1'b1;
    end else begin
      first <= advance_source;
      trunk_west <= first;
      trunk_east <= first;
      adv_west <= trunk_west;
      adv_line <= trunk_east;
      adv_east <= trunk_east;
    end
  end

  assign adv_line_next = trunk_east;

endmodule
