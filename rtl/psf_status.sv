// Status bits and event counters held in the core domain.
module psf_status (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        cfg_phase,
  input  logic        scan_en,

  input  logic [5:0]  error_event,
  input  logic        error_word,
  input  logic        plane_in_event,
  input  logic        plane_out_event,
  input  logic        engine_active,
  input  logic        engine_busy,
  input  logic [5:0]  status_clear,

  output logic [5:0]  error_sticky,
  output logic        status_active,
  output logic        status_busy,
  output logic [31:0] planes_in,
  output logic [31:0] planes_out,
  output logic [31:0] error_words
);

  logic [5:0] early_error;
  logic [5:0] clear_taken;
  logic [5:0] clear_applied;

  logic       status_clk;
  logic       planes_in_clk;
  logic       planes_out_clk;
  logic       error_words_clk;

  // STICKY ERRORS
  // The clear mask spans one cfg cycle and is taken in its last core cycle.
  // An error in that cycle or the one before it came after the write took
  // effect, so its bit is kept.
  assign clear_taken   = status_clear & {6{cfg_phase}};
  assign clear_applied = clear_taken & ~early_error;

  psf_clock_gate u_status_gate (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (core_reset) begin
      error_sticky  <= 6'd0;
      early_error   <= 6'd0;
      status_active <= 1'b0;
      status_busy   <= 1'b0;
    end
    else begin
      error_sticky  <= (error_sticky & ~clear_applied) | error_event;
      early_error   <= error_event;
      status_active <= engine_active;
      status_busy   <= engine_busy;
    end
  end

  // COUNTERS
  psf_clock_gate u_planes_in_gate (
    .clk         (core_clk),
    .enable      (plane_in_event | core_reset),
    .test_enable (scan_en),
    .gated_clk   (planes_in_clk)
  );

  always_ff @(posedge planes_in_clk) begin
    if (core_reset)
      planes_in <= 32'd0;
    else
      planes_in <= planes_in + 32'd1;
  end

  psf_clock_gate u_planes_out_gate (
    .clk         (core_clk),
    .enable      (plane_out_event | core_reset),
    .test_enable (scan_en),
    .gated_clk   (planes_out_clk)
  );

  always_ff @(posedge planes_out_clk) begin
    if (core_reset)
      planes_out <= 32'd0;
    else
      planes_out <= planes_out + 32'd1;
  end

  psf_clock_gate u_error_words_gate (
    .clk         (core_clk),
    .enable      (error_word | core_reset),
    .test_enable (scan_en),
    .gated_clk   (error_words_clk)
  );

  always_ff @(posedge error_words_clk) begin
    if (core_reset)
      error_words <= 32'd0;
    else
      error_words <= error_words + 32'd1;
  end

endmodule
