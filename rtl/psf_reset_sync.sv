// Reset synchronizer with asynchronous assertion and three-stage release.
module psf_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out,
  output logic reset_n_next   // the value that reset_n_out takes at the next edge
);

  logic [2:0] stages;

  // These are the only asynchronous-reset flops in the design. They are
  // plain flops, kept out of the scan chains and clocked without a gate.
  // Two synchronizers share core_rst_n, so synthesis must keep both.
  (* keep *)
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in)
      stages <= 3'b000;
    else
      stages <= {stages[1:0], 1'b1};
  end

  assign reset_n_out = test_mode ? reset_n_in : stages[2];
  assign reset_n_next = test_mode ? reset_n_in : stages[1];

endmodule
