// Double-buffered kernel row with the tap select for four lanes.
module psf_kernel_row (
  input  logic             clk,
  input  logic             rst,
  input  logic             adv,
  input  logic             scan_en,
  input  logic             swap,         // beat being captured
  input  logic [1:0]       phase,        // beat being captured
  input  logic             load_valid,
  input  logic [1:0]       load_index,
  input  logic [63:0]      load_data,
  output logic [3:0][11:0] lane_tap      // S1
);

  logic                   active;        // copy read by the lanes
  logic                   next_active;
  logic [3:0][7:0]        tap_select;    // one-hot copy and phase of the beat in S1, by lane
  logic                   active_clk;
  logic                   select_clk;
  logic [1:0][2:0][63:0]  copy_piece;
  logic [1:0][15:0][11:0] copy_taps;

  // ACTIVE COPY FLAG
  psf_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (rst | (adv & swap)),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst)
      active <= 1'b0;
    else
      active <= ~active;
  end

  // TAP SELECT CAPTURE
  // Copy and phase are decoded as the beat is captured, so S1 sees a single AND-OR select in front
  // of the multipliers. A swap beat already selects the copy that the flag turns to.
  psf_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (adv),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  assign next_active = active ^ swap;

  // Each lane has its own copy of the select, so one flop drives only the twelve tap bits of its
  // lane. The keep stops synthesis from merging the copies back into one.
  for (genvar lane = 0; lane < 4; lane++) begin : g_select
    (* keep *)
    always_ff @(posedge select_clk) begin
      tap_select[lane] <= 8'b1 << {next_active, phase};
    end
  end

  // SHADOW PIECE WRITES
  // Loads ignore the advance because the loader keeps running while the engine is frozen.
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    for (genvar piece = 0; piece < 3; piece++) begin : g_piece
      logic        piece_clk;
      logic [63:0] value;

      psf_clock_gate u_gate (
        .clk         (clk),
        .enable      (load_valid && load_index == 2'(piece) && active != 1'(copy)),
        .test_enable (scan_en),
        .gated_clk   (piece_clk)
      );

      always_ff @(posedge piece_clk) begin
        value <= load_data;
      end

      assign copy_piece[copy][piece] = value;
    end

    assign copy_taps[copy] = copy_piece[copy];
  end

  // S1 TAP SELECT
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [7:0][11:0] candidate;
    logic [11:0]      tap;

    for (genvar choice = 0; choice < 8; choice++) begin : g_choice
      assign candidate[choice] = {12{tap_select[lane][choice]}} & copy_taps[choice / 4][4 * (choice % 4) + lane];
    end

    always_comb begin
      tap = '0;
      for (int choice = 0; choice < 8; choice++) begin
        tap = tap | candidate[choice];
      end
    end

    assign lane_tap[lane] = tap;
  end

endmodule
