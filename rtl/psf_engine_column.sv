// Spine registers of one tile column, placed beside tiles r and r+8.
module psf_engine_column (
  input  logic        clk,
  input  logic        reset,              // synchronizer output, registered here first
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
  output logic [47:0] line_retire,

  // KERNEL PIECES
  input  logic        piece_valid_lower,
  input  logic [1:0]  piece_index_lower,
  input  logic [63:0] piece_data_lower,
  input  logic        piece_valid_upper,
  input  logic [1:0]  piece_index_upper,
  input  logic [63:0] piece_data_upper,
  output logic        kl_valid_lower,
  output logic [1:0]  kl_index_lower,
  output logic [63:0] kl_data_lower,
  output logic        kl_valid_upper,
  output logic [1:0]  kl_index_upper,
  output logic [63:0] kl_data_upper
);

  logic [47:0] output_retire;
  logic [1:0][23:0] sum;
  logic [1:0][18:0] rounded;
  logic [1:0][15:0] saturated;

  logic column_reset;

  logic free_clk;
  logic reset_clk;
  logic column_clk;
  logic piece_lower_clk;
  logic piece_upper_clk;

  // CLOCK GATES
  // The reset, advance and piece-valid registers load on every edge. Their gate only keeps them
  // on the same gated tree as every other register of the column.
  psf_clock_gate u_free_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (free_clk)
  );

  psf_clock_gate u_reset_gate (
    .clk         (clk),
    .enable      (column_reset | tile_reset_lower | tile_reset_upper),
    .test_enable (scan_en),
    .gated_clk   (reset_clk)
  );

  psf_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (adv | column_reset),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  psf_clock_gate u_piece_lower_gate (
    .clk         (clk),
    .enable      (piece_valid_lower),
    .test_enable (scan_en),
    .gated_clk   (piece_lower_clk)
  );

  psf_clock_gate u_piece_upper_gate (
    .clk         (clk),
    .enable      (piece_valid_upper),
    .test_enable (scan_en),
    .gated_clk   (piece_upper_clk)
  );

  // COLUMN RESET
  // Every column holds its own copies of the reset, the advance, the tile resets and the
  // broadcast. The copies of all columns have the same inputs, so synthesis must keep them apart.
  // The tile resets follow one edge after the column's own, so the tiles leave reset one cycle
  // after the spine registers.
  (* keep *)
  always_ff @(posedge free_clk) begin
    column_reset <= reset;
  end

  // ADVANCE AND TILE RESETS
  (* keep *)
  always_ff @(posedge free_clk) begin
    if (column_reset)
      adv <= 1'b1;
    else
      adv <= advance_in;
  end

  (* keep *)
  always_ff @(posedge reset_clk) begin
    tile_reset_lower <= column_reset;
    tile_reset_upper <= column_reset;
  end

  // BROADCAST REGISTERS
  (* keep *)
  always_ff @(posedge column_clk) begin
    if (column_reset) begin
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

  // KERNEL PIECE REGISTERS
  // Pieces come from the select beside their kernel SRAM, at most half the die away, and go on
  // into the tiles in the next cycle. Like the loader, these registers are not frozen by the
  // advance.
  always_ff @(posedge free_clk) begin
    if (column_reset) begin
      kl_valid_lower <= 1'b0;
      kl_valid_upper <= 1'b0;
    end else begin
      kl_valid_lower <= piece_valid_lower;
      kl_valid_upper <= piece_valid_upper;
    end
  end

  always_ff @(posedge piece_lower_clk) begin
    kl_index_lower <= piece_index_lower;
    kl_data_lower <= piece_data_lower;
  end

  always_ff @(posedge piece_upper_clk) begin
    kl_index_upper <= piece_index_upper;
    kl_data_upper <= piece_data_upper;
  end

endmodule
