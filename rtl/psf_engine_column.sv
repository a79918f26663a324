// Spine registers of one tile column, placed beside tiles r and r+8.
module psf_engine_column (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        advance_in,
  output logic        adv,
  output logic        tile_reset_lower,
  output logic        tile_reset_upper,

  // BROADCAST
  input  logic        trunk_valid,
  input  logic [1:0]  trunk_phase,
  input  logic [5:0]  trunk_column,
  input  logic [15:0] trunk_intensity,
  input  logic        trunk_swap,
  output logic        bc_valid,
  output logic [1:0]  bc_phase,
  output logic [5:0]  bc_column,
  output logic [15:0] bc_intensity,
  output logic        bc_swap,

  // SEED
  input  logic        seed_valid_in,
  input  logic [47:0] seed_in,
  output logic        sd_valid,
  output logic [47:0] sd_data,

  // RETIRE
  input  logic [47:0] retire_lower,
  input  logic [47:0] retire_upper,
  input  logic        blank,
  output logic [31:0] pixel,
  output logic [47:0] line_retire
);

  logic [47:0] output_retire;
  logic [1:0][23:0] sum;
  logic [1:0][18:0] rounded;
  logic [1:0][15:0] saturated;

  logic free_clk;
  logic reset_clk;
  logic column_clk;

  // CLOCK GATES
  // The advance register loads on every edge. Its gate only keeps it on the same gated tree as
  // every other register of the column.
  psf_clock_gate u_free_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (free_clk)
  );

  psf_clock_gate u_reset_gate (
    .clk         (clk),
    .enable      (reset | tile_reset_lower | tile_reset_upper),
    .test_enable (scan_en),
    .gated_clk   (reset_clk)
  );

  psf_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (adv | reset),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  // ADVANCE AND TILE RESETS
  // Every column holds its own copies of the advance, the tile resets and the broadcast. The
  // copies of all columns have the same inputs, so synthesis must keep them apart.
  (* keep *)
  always_ff @(posedge free_clk) begin
    if (reset)
      adv <= 1'b1;
    else
      adv <= advance_in;
  end

  (* keep *)
  always_ff @(posedge reset_clk) begin
    tile_reset_lower <= reset;
    tile_reset_upper <= reset;
  end

  // BROADCAST REGISTERS
  (* keep *)
  always_ff @(posedge column_clk) begin
    if (reset) begin
      bc_valid <= 1'b0;
      bc_swap <= 1'b0;
      sd_valid <= 1'b0;
    end else begin
      bc_valid <= trunk_valid;
      bc_swap <= trunk_swap;
      sd_valid <= seed_valid_in;
    end
  end

  (* keep *)
  always_ff @(posedge column_clk) begin
    bc_phase <= trunk_phase;
    bc_column <= trunk_column;
    bc_intensity <= trunk_intensity;
  end

  // SEED REGISTER
  always_ff @(posedge column_clk) begin
    sd_data <= seed_in;
  end

  // RETIRE REGISTERS
  always_ff @(posedge column_clk) begin
    output_retire <= retire_lower;
    line_retire <= retire_upper;
  end

  // ROUND AND SATURATE
  assign sum = output_retire;

  for (genvar k = 0; k < 2; k++) begin : g_pixel
    assign rounded[k] = 19'((25'(sum[k]) + 25'd32) >> 6);
    assign saturated[k] = (rounded[k] > 19'd65535) ? 16'hFFFF : rounded[k][15:0];
  end

  always_ff @(posedge column_clk) begin
    pixel <= blank ? 32'd0 : saturated;
  end

endmodule
