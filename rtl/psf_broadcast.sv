// Broadcast trunk to the columns and the per-beat control that runs beside the tiles.
module psf_broadcast (
  input  logic        clk,
  input  logic        reset,
  input  logic        adv,
  input  logic        scan_en,

  input  logic        beat_valid,
  input  logic        beat_seed_only,
  input  logic        beat_swap,
  input  logic [1:0]  beat_phase,
  input  logic [5:0]  beat_column,
  input  logic [5:0]  beat_row,
  input  logic [15:0] beat_intensity,

  // Trunk copies for columns 0 to 3 and 4 to 7
  output logic        west_valid,
  output logic [1:0]  west_phase,
  output logic [5:0]  west_column,
  output logic [15:0] west_intensity,
  output logic        west_swap,
  output logic        east_valid,
  output logic [1:0]  east_phase,
  output logic [5:0]  east_column,
  output logic [15:0] east_intensity,
  output logic        east_swap,

  // Beat control at the tile stages
  output logic        s0_read,
  output logic [7:0]  s0_read_address,
  output logic        s0_bank,
  output logic        s1_read,
  output logic [7:0]  s1_read_address,
  output logic        s1_bank,
  output logic        s2_seed_valid_west,       // to columns 0 to 3
  output logic        s2_seed_valid_east,       // to columns 4 to 7
  output logic        s5_valid,
  output logic        s6_blank,
  output logic        s7_valid,
  output logic        s7_last,
  output logic        s7_write,
  output logic [7:0]  s7_write_address,
  output logic        s7_bank,
  output logic        swap_capture,
  output logic        empty,
  output logic        busy
);

  // Stage 0 is the trunk, stage n+1 is tile stage Sn.
  localparam int LAST = 8;

  logic [LAST:0]      valid;
  logic [LAST:0]      bank;
  logic [LAST:0]      last;
  logic [LAST:0]      write;
  logic [7:0]         write_address [LAST+1];
  logic [7:0]         blank;                    // trunk to S6
  logic [2:0]         seed_valid;               // trunk to S1
  logic [2:0]         read;                     // trunk to S1
  logic [7:0]         read_address [3];
  logic [1:0]         swap;                     // trunk and S0

  logic               beat_read;
  logic [7:0]         beat_read_address;
  logic [5:0]         seed_group;
  logic               seed_row_bit;

  logic               control_clk;
  logic               west_clk;
  logic               east_clk;

  // BEAT CONTROL
  // Regions 0 to 57 seed group j+2 from the previous row. Regions 58 and 59 seed groups 0 and 1 of
  // the next row from the current one. Either is zero when the seeded row is the first of a plane.
  assign seed_group = (beat_column <= 6'd57) ? beat_column + 6'd2 : beat_column - 6'd58;
  assign seed_row_bit = (beat_column <= 6'd57) ? !beat_row[0] : beat_row[0];
  assign beat_read = beat_valid & ((beat_column <= 6'd57) ? beat_row != 6'd0 : beat_row != 6'd33);
  assign beat_read_address = {seed_row_bit, seed_group, beat_phase[1]};

  // CLOCK GATES
  psf_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (adv | reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  psf_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (adv | reset),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  psf_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (adv | reset),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  // TRUNK
  // The two copies are placed apart, one for each half of the spine, so synthesis must keep both.
  (* keep *)
  always_ff @(posedge west_clk) begin
    if (reset) begin
      west_valid <= 1'b0;
      west_swap <= 1'b0;
    end else begin
      west_valid <= beat_valid;
      west_swap <= beat_swap;
    end
    west_phase <= beat_phase;
    west_column <= beat_column;
    west_intensity <= beat_intensity;
  end

  (* keep *)
  always_ff @(posedge east_clk) begin
    if (reset) begin
      east_valid <= 1'b0;
      east_swap <= 1'b0;
    end else begin
      east_valid <= beat_valid;
      east_swap <= beat_swap;
    end
    east_phase <= beat_phase;
    east_column <= beat_column;
    east_intensity <= beat_intensity;
  end

  // CONTROL PIPELINE
  // valid[8] and the S7 valid copy below have the same input. Synthesis merged the pipeline's
  // register into the kept copy (top-36e netlist), so the pipeline is kept as well.
  (* keep *)
  always_ff @(posedge control_clk) begin
    if (reset) begin
      valid <= '0;
      seed_valid <= '0;
      read <= '0;
      write <= '0;
      last <= '0;
      swap <= '0;
    end else begin
      valid <= {valid[LAST-1:0], beat_valid};
      seed_valid <= {seed_valid[1:0], beat_valid | beat_seed_only};
      read <= {read[1:0], beat_read};
      write <= {write[LAST-1:0], beat_valid & beat_row != 6'd33};
      last <= {last[LAST-1:0], beat_valid & beat_row == 6'd33 & beat_column == 6'd59 & beat_phase == 2'd3};
      swap <= {swap[0], beat_swap};
    end
  end

  // The seed valid of S2 goes to all eight columns. Like the trunk, it has a copy for each half of
  // the spine, which synthesis must keep.
  (* keep *)
  always_ff @(posedge control_clk) begin
    if (reset) begin
      s2_seed_valid_west <= 1'b0;
      s2_seed_valid_east <= 1'b0;
    end else begin
      s2_seed_valid_west <= seed_valid[2];
      s2_seed_valid_east <= seed_valid[2];
    end
  end

  always_ff @(posedge control_clk) begin
    bank <= {bank[LAST-1:0], beat_phase[0]};
    blank <= {blank[6:0], beat_row == 6'd33};
    read_address[0] <= beat_read_address;
    write_address[0] <= {beat_row[0], beat_column, beat_phase[1]};
    for (int stage = 1; stage <= LAST; stage++) begin
      write_address[stage] <= write_address[stage-1];
    end
    for (int stage = 1; stage <= 2; stage++) begin
      read_address[stage] <= read_address[stage-1];
    end
  end

  // STAGE TAPS
  assign s0_read = read[1];
  assign s0_read_address = read_address[1];
  assign s0_bank = bank[1];
  assign s1_read = read[2];
  assign s1_read_address = read_address[2];
  assign s1_bank = bank[2];
  assign s5_valid = valid[6];
  assign s6_blank = blank[7];
  // The output's skid entry gates at the east end of the spine take their own copy of the S7
  // valid. valid[8] also feeds the busy and empty terms, and the placer put it at x = 174 um, so
  // its path into the entry gates beside column 6 at x = 540 um crossed most of the spine
  // (top-34 at global routing: -59.5 ps at SS).
  logic s7_valid_copy;

  (* keep *)
  always_ff @(posedge control_clk) begin
    if (reset)
      s7_valid_copy <= 1'b0;
    else
      s7_valid_copy <= valid[7];
  end

  assign s7_valid = s7_valid_copy;
  assign s7_last = last[8];
  assign s7_write = write[8];
  assign s7_write_address = write_address[8];
  assign s7_bank = bank[8];
  assign swap_capture = adv & swap[1];

  assign empty = !(|valid) & !(|seed_valid) & !s2_seed_valid_west;
  assign busy = |valid;

  // COPY CHECK
  // The checks start after the first reset, because registers hold no defined value before it.
  bit reset_applied;
  initial
    reset_applied = 1'b0;

  always @(posedge clk) begin
    if (reset)
      reset_applied <= 1'b1;
    if (!reset && reset_applied)
      assert (s7_valid_copy == valid[8])
      else $error("S7 valid copy differs from the control pipeline");
  end

endmodule
