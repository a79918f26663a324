// Issue control that turns unpacked words into region slots of four beats.
module psf_issue (
  input  logic        clk,
  input  logic        reset,
  input  logic        adv,
  input  logic        scan_en,

  input  logic        word_valid,
  input  logic [63:0] word_intensity,
  input  logic        word_load,
  input  logic [5:0]  word_slot,
  input  logic [5:0]  word_row,
  input  logic [3:0]  word_index,
  output logic        word_take,

  input  logic        kernel_ready,    // the shadow copies hold the next kernel
  output logic        swap_issue,
  output logic        load_valid,      // a word waits for its kernel
  output logic [5:0]  load_slot,

  output logic        beat_valid,
  output logic        beat_seed_only,
  output logic        beat_swap,
  output logic [1:0]  beat_phase,
  output logic [5:0]  beat_column,
  output logic [5:0]  beat_row,
  output logic [15:0] beat_intensity,
  output logic        busy
);

  // Word being issued
  logic        issue_valid;
  logic [63:0] issue_intensity;
  logic        issue_load;
  logic [5:0]  issue_slot;
  logic [5:0]  issue_row;
  logic [3:0]  issue_index;
  logic [1:0]  region;              // next region of the word
  logic [1:0]  clear_count;         // seed-only slots issued since reset

  logic        bubble;
  logic        slot_end;
  logic        clearing;
  logic        region_ready;
  logic        start_region;
  logic        start_clear;
  logic        start_slot;
  logic        word_done;

  logic        state_clk;
  logic        word_clk;
  logic        beat_clk;

  // SLOT DECISION
  // Valid and seed-only slots last four beats. A bubble lasts two, which keeps every beat's phase
  // parity equal to the parity of its cycle and shortens the wait for an empty engine.
  assign bubble = !beat_valid & !beat_seed_only;
  assign slot_end = (beat_phase == 2'd3) | (beat_phase == 2'd1 & bubble);
  assign clearing = clear_count != 2'd2;
  assign region_ready = issue_valid & (!issue_load | region != 2'd0 | kernel_ready);
  assign start_clear = slot_end & clearing;
  assign start_region = slot_end & !clearing & region_ready;
  assign start_slot = start_clear | start_region;
  assign word_done = start_region & region == 2'd3;

  assign word_take = adv & word_valid & (!issue_valid | word_done);
  assign swap_issue = adv & start_region & issue_load & region == 2'd0;

  // KERNEL REQUEST
  // The word being issued has priority until its swap is issued, then the next word may load.
  always_comb begin
    if (issue_valid & issue_load & region == 2'd0) begin
      load_valid = 1'b1;
      load_slot = issue_slot;
    end else begin
      load_valid = word_valid & word_load;
      load_slot = word_slot;
    end
  end

  // CLOCK GATES
  psf_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (adv | reset),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  psf_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_take),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  psf_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (adv & start_slot),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  // CONTROL
  always_ff @(posedge state_clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      region <= 2'd0;
      clear_count <= 2'd0;
      beat_valid <= 1'b0;
      beat_seed_only <= 1'b0;
      beat_swap <= 1'b0;
      beat_phase <= 2'd1;
    end else begin
      if (word_take)
        issue_valid <= 1'b1;
      else if (word_done)
        issue_valid <= 1'b0;

      if (word_take)
        region <= 2'd0;
      else if (start_region)
        region <= region + 2'd1;

      if (start_clear)
        clear_count <= clear_count + 2'd1;

      if (slot_end) begin
        beat_valid <= start_region;
        beat_seed_only <= start_clear;
        beat_swap <= start_region & issue_load & region == 2'd0;
        beat_phase <= 2'd0;
      end else begin
        beat_swap <= 1'b0;
        beat_phase <= beat_phase + 2'd1;
      end
    end
  end

  // WORD
  always_ff @(posedge word_clk) begin
    issue_intensity <= word_intensity;
    issue_load <= word_load;
    issue_slot <= word_slot;
    issue_row <= word_row;
    issue_index <= word_index;
  end

  // BEAT
  // Seed-only slots after reset seed groups 0 and 1 through columns 58 and 59.
  always_ff @(posedge beat_clk) begin
    if (start_clear) begin
      beat_column <= 6'd58 + 6'(clear_count[0]);
      beat_row <= 6'd0;
      beat_intensity <= 16'd0;
    end else begin
      beat_column <= {issue_index, region};
      beat_row <= issue_row;
      beat_intensity <= issue_intensity[16 * region +: 16];
    end
  end

  assign busy = issue_valid | beat_valid;

endmodule
