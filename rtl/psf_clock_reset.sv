// Clock divider, test clock select and reset synchronizers of the block.
module psf_clock_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic cfg_clk,
  output logic core_reset,
  output logic core_ready_gate,
  output logic cfg_reset,
  output logic cfg_ready_gate,
  output logic cfg_phase
);

  logic divider_reset_n;
  logic divided_clk;

  // CORE RESET
  psf_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_n_in  (core_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_ready_gate)
  );

  assign core_reset = ~core_ready_gate;

  // DIVIDER
  // The divider is held only while both reset pins are low, so cfg_clk keeps
  // running through a reset of either domain alone.
  psf_reset_sync u_divider_reset_sync (
    .clk         (core_clk),
    .reset_n_in  (core_rst_n | cfg_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (divider_reset_n)
  );

  psf_clock_divider u_clock_divider (
    .core_clk    (core_clk),
    .reset       (~divider_reset_n),
    .scan_en     (scan_en),
    .divided_clk (divided_clk)
  );

  psf_clock_mux u_clock_mux (
    .divided_clk (divided_clk),
    .test_clk    (core_clk),
    .test_mode   (test_mode),
    .clk_out     (cfg_clk)
  );

  // The divider register is low in exactly the core cycles that end on a
  // rising edge of cfg_clk. In test mode both domains run on core_clk.
  assign cfg_phase = test_mode | ~divided_clk;

  // CFG RESET
  psf_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .reset_n_in  (cfg_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (cfg_ready_gate)
  );

  assign cfg_reset = ~cfg_ready_gate;

endmodule
