// Clock divider and reset synchronizers of the block.
module psf_clock_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic cfg_clk,
  output logic core_reset,        // synchronizer output, to the control and the column copies
  output logic core_ready_gate,   // gate of the west ready output
  output logic output_ready_gate, // gate of the east valid output
  output logic reset_west,
  output logic reset_middle,
  output logic reset_east,
  output logic cfg_reset,
  output logic cfg_ready_gate,
  output logic cfg_phase
);

  logic divider_reset_n;
  logic divider_phase;
  logic reset_clk;

  // CORE RESET
  psf_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_n_in  (core_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_ready_gate)
  );

  assign core_reset = ~core_ready_gate;

  // The east output has its own synchronizer, so that its valid gate needs no wire across the
  // die. It may release one cycle apart from the west one. That is harmless, because the output
  // holds no word until long after the engine leaves reset.
  psf_reset_sync u_output_reset_sync (
    .clk         (core_clk),
    .reset_n_in  (core_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (output_ready_gate)
  );

  // ENGINE RESET COPIES
  // The engine takes its synchronous reset from registered copies, one for each part of the
  // spine, and the columns register their own. Every copy is one edge behind the synchronizer, so
  // the whole engine leaves reset in the same cycle. Synthesis must keep the copies apart.
  psf_clock_gate u_reset_gate (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (reset_clk)
  );

  (* keep *)
  always_ff @(posedge reset_clk) begin
    reset_west <= core_reset;
    reset_middle <= core_reset;
    reset_east <= core_reset;
  end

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
    .core_clk  (core_clk),
    .reset     (~divider_reset_n),
    .test_mode (test_mode),
    .cfg_clk   (cfg_clk),
    .phase     (divider_phase)
  );

  // The divider's phase is high in exactly the core cycles that end on a
  // rising edge of cfg_clk. In test mode both domains run on core_clk.
  assign cfg_phase = test_mode | divider_phase;

  // CFG RESET
  psf_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .reset_n_in  (cfg_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (cfg_ready_gate)
  );

  assign cfg_reset = ~cfg_ready_gate;

endmodule
