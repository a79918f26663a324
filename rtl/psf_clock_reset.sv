// Clock divider and reset synchronizers of the block.
module psf_clock_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic cfg_clk,
  output logic core_reset,        // synchronizer output, to the column copies
  output logic core_ready_gate,   // gate of the west ready output
  output logic output_ready_gate, // gate of the east valid output
  output logic reset_west,
  output logic reset_middle,
  output logic reset_east,
  output logic reset_control,
  output logic cfg_reset,         // cfg_clk copy of the cfg synchronizer output
  output logic cfg_reset_core,    // core_clk copy of the cfg synchronizer output
  output logic cfg_ready_gate,
  output logic cfg_phase
);

  logic divider_reset_n;
  logic divider_phase;
  logic reset_clk;
  logic cfg_reset_clk;
  logic cfg_sync_n;
  logic cfg_sync_next_n;
  logic core_sync_next_n;

  // CORE RESET
  psf_reset_sync u_core_reset_sync (
    .clk          (core_clk),
    .reset_n_in   (core_rst_n),
    .test_mode    (test_mode),
    .reset_n_out  (core_ready_gate),
    .reset_n_next (core_sync_next_n)
  );

  assign core_reset = ~core_ready_gate;

  // The east output has its own synchronizer, so that its valid gate needs no wire across the
  // die. It may release one cycle apart from the west one. That is harmless, because the output
  // holds no word until long after the engine leaves reset.
  psf_reset_sync u_output_reset_sync (
    .clk          (core_clk),
    .reset_n_in   (core_rst_n),
    .test_mode    (test_mode),
    .reset_n_out  (output_ready_gate),
    .reset_n_next ()
  );

  // RESET COPIES
  // Every register takes its reset from a registered copy, never from a synchronizer output,
  // which asserts at any moment of a cycle. A register that the other domain reads then changes
  // only at its own edges, and the other domain's reset reaches a domain only through a copy on
  // that domain's clock. The engine has one copy for each part of the spine and the columns
  // register their own, one edge behind the synchronizer, so the whole engine leaves reset in the
  // same cycle. The control's copies load the synchronizer's middle stage and so are released
  // with its output, because an AXI access presented in the first cycle after a reset must be
  // answered normally. Synthesis must keep the copies apart.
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
    reset_control <= ~core_sync_next_n;
    cfg_reset_core <= ~cfg_sync_n;
  end

  // DIVIDER
  // The divider is held only while both reset pins are low, so cfg_clk keeps
  // running through a reset of either domain alone.
  psf_reset_sync u_divider_reset_sync (
    .clk          (core_clk),
    .reset_n_in   (core_rst_n | cfg_rst_n),
    .test_mode    (test_mode),
    .reset_n_out  (divider_reset_n),
    .reset_n_next ()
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
    .clk          (cfg_clk),
    .reset_n_in   (cfg_rst_n),
    .test_mode    (test_mode),
    .reset_n_out  (cfg_sync_n),
    .reset_n_next (cfg_sync_next_n)
  );

  psf_clock_gate u_cfg_reset_gate (
    .clk         (cfg_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (cfg_reset_clk)
  );

  (* keep *)
  always_ff @(posedge cfg_reset_clk) begin
    cfg_reset <= ~cfg_sync_next_n;
  end

  // The copy asserts one edge after the synchronizer output, and the AXI ready and valid outputs
  // are low from the output's assertion to the copy's release
  assign cfg_ready_gate = cfg_sync_n & ~cfg_reset;

endmodule
