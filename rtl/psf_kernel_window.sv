// Kernel SRAM window: cfg-side access control and core-side requester.
module psf_kernel_window (
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        cfg_reset_core,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        cfg_phase,
  input  logic        scan_en,

  input  logic        access_request,
  input  logic        access_write,
  input  logic [13:2] access_address,
  input  logic [31:0] access_write_data,
  input  logic [3:0]  access_write_strobe,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_read_data,
  output logic        core_in_reset,   // core_reset as seen by the cfg side

  output logic        kw_request,
  output logic        kw_write,
  output logic [1:0]  kw_sram,
  output logic [7:0]  kw_address,
  output logic [1:0]  kw_lane,
  output logic [31:0] kw_write_data,
  output logic [3:0]  kw_write_strobe,
  input  logic        kw_accept,
  input  logic        kw_complete,
  input  logic [31:0] kw_read_data
);

  logic        pending;         // cfg side waits for the core side
  logic        start_pulse;     // one cfg cycle per access
  logic        result_seen;     // cfg copy of result_toggle
  logic        start;
  logic        core_idle;
  logic        result_new;

  logic        accepted;        // engine has started the access
  logic        finished;        // completion waits for a handover cycle
  logic        result_toggle;   // flips once per delivered completion
  logic        phase_previous;
  logic        handover;
  logic [31:0] read_data;
  logic        take;
  logic        deliver;
  logic        flip;

  logic        cfg_control_clk;
  logic        core_control_clk;
  logic        handover_clk;
  logic        parameter_clk;
  logic        read_data_clk;

  // CFG SIDE
  // A new access starts only when the core side holds nothing. A completion
  // left over from before a cfg reset is handed over while nothing is
  // pending, so it is dropped and never meets the next access.
  assign core_idle  = ~kw_request & ~accepted & ~finished;
  assign result_new = result_toggle ^ result_seen;
  assign start      = access_request & ~pending & ~core_in_reset & core_idle;

  // A core reset answers SLVERR at once, also for an access in progress
  assign access_done      = access_request & (core_in_reset | (pending & result_new));
  assign access_error     = core_in_reset;
  assign access_read_data = read_data;

  psf_clock_gate u_cfg_control_gate (
    .clk         (cfg_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (cfg_control_clk)
  );

  always_ff @(posedge cfg_control_clk) begin
    if (cfg_reset) begin
      pending     <= 1'b0;
      start_pulse <= 1'b0;
    end
    else begin
      pending     <= (pending | start) & ~access_done;
      start_pulse <= start;
    end
  end

  always_ff @(posedge cfg_control_clk) begin
    result_seen <= result_toggle;
  end

  // CORE SIDE
  // The start pulse is one cfg cycle long and cfg_phase is high in exactly
  // one core cycle of it, so the request is taken exactly once.
  assign take    = start_pulse & cfg_phase & ~cfg_reset_core;
  assign deliver = kw_complete & accepted;
  assign flip    = (finished | deliver) & handover;

  psf_clock_gate u_core_control_gate (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (core_control_clk)
  );

  // A cfg reset cancels a request that the engine has not accepted yet
  always_ff @(posedge core_control_clk) begin
    if (core_reset) begin
      kw_request <= 1'b0;
      accepted   <= 1'b0;
      finished   <= 1'b0;
    end
    else begin
      kw_request <= (kw_request | take) & ~kw_accept & ~cfg_reset_core;
      accepted   <= (accepted | kw_accept) & ~kw_complete;
      finished   <= (finished | deliver) & ~flip;
    end
  end

  always_ff @(posedge core_control_clk) begin
    phase_previous <= cfg_phase;
  end

  // HANDOVER TO THE CFG SIDE
  // The core flops that steer cfg logic change only at core edges that are
  // not cfg_clk edges, so a change never meets the cfg edge that takes it.
  // With test_mode both domains run on core_clk and cfg_phase stays high,
  // which phase_previous detects.
  assign handover = ~cfg_phase | phase_previous;

  psf_clock_gate u_handover_gate (
    .clk         (core_clk),
    .enable      (handover),
    .test_enable (scan_en),
    .gated_clk   (handover_clk)
  );

  always_ff @(posedge handover_clk) begin
    core_in_reset <= core_reset;
    if (core_reset)
      result_toggle <= 1'b0;
    else
      result_toggle <= result_toggle ^ flip;
  end

  // ACCESS PARAMETERS
  // The control fields are reset so that a four-state simulation sees no
  // unknown select while the window is idle
  psf_clock_gate u_parameter_gate (
    .clk         (core_clk),
    .enable      (take | core_reset),
    .test_enable (scan_en),
    .gated_clk   (parameter_clk)
  );

  always_ff @(posedge parameter_clk) begin
    if (core_reset) begin
      kw_write        <= 1'b0;
      kw_sram         <= 2'd0;
      kw_address      <= 8'd0;
      kw_lane         <= 2'd0;
      kw_write_strobe <= 4'd0;
    end
    else begin
      kw_write        <= access_write;
      kw_sram         <= access_address[13:12];
      kw_address      <= access_address[11:4];
      kw_lane         <= access_address[3:2];
      kw_write_strobe <= access_write_strobe;
    end
  end

  always_ff @(posedge parameter_clk) begin
    kw_write_data <= access_write_data;
  end

  // READ DATA
  // Held from the completion until the next access starts
  psf_clock_gate u_read_data_gate (
    .clk         (core_clk),
    .enable      (deliver),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= kw_read_data;
  end

  // EXACTLY ONCE
  // A start pulse never meets a busy core side, so it cannot be taken twice.
  // A started access stays with the core side until its result is seen, so
  // it was taken at least once. Both checks wait until each domain has been
  // reset once, because the flops hold no defined state before that.
  bit core_reset_applied;
  bit cfg_reset_applied;

  initial begin
    core_reset_applied = 1'b0;
    cfg_reset_applied = 1'b0;
  end

  always @(posedge core_clk) begin
    if (core_reset)
      core_reset_applied <= 1'b1;
    if (cfg_reset)
      cfg_reset_applied <= 1'b1;
    if (!core_reset && !cfg_reset && !cfg_reset_core && core_reset_applied && cfg_reset_applied) begin
      assert (!(start_pulse && !core_idle));
      assert (!(pending && !start_pulse && core_idle && !result_new));
    end
  end

endmodule
