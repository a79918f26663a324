`timescale 1ns / 1ps

module psf_tile_tb;

  localparam int ROWS          = 5;     // rows 0 to 3 in the first run, row 4 after the second reset
  localparam int ABORTED_ROW   = 3;
  localparam int KERNELS       = 16;
  localparam int MAX_BEATS     = 8192;
  localparam int MAX_CYCLES    = 12000;
  localparam int LATENCY       = 5;     // beat at the pins in cycle t retires in cycle t+5
  localparam int SEED_LATENCY  = 3;
  localparam int SIZES         = 4;

  typedef enum logic [1:0] {
    SLOT_IDLE,
    SLOT_SEED_ONLY,
    SLOT_REGION,
    SLOT_BUBBLE
  } slot_kind_t;

  function automatic int entries_of(int size);
    return size == 0 ? 24 : size == 1 ? 32 : size == 2 ? 40 : 48;
  endfunction

  // DUT
  logic        core_clk = 1'b0;
  logic        rst;
  logic        adv;
  logic        bc_valid;
  logic [1:0]  bc_phase;
  logic [5:0]  bc_column;
  logic [15:0] bc_intensity;
  logic        bc_swap;
  logic        kl_valid;
  logic [1:0]  kl_index;
  logic [63:0] kl_data;
  logic        sd_valid;
  logic [47:0] sd_data;
  logic [SIZES-1:0]       rt_valid;
  logic [SIZES-1:0][47:0] rt_data;
  logic [SIZES-1:0]       scan_out;

  always #0.5 core_clk = ~core_clk;

  // Every register-file size sees the same stimulus and must give the same retired sums.
  for (genvar size = 0; size < SIZES; size++) begin : g_dut
    psf_tile #(
      .N (entries_of(size))
    ) dut (
      .core_clk     (core_clk),
      .rst          (rst),
      .adv          (adv),
      .bc_valid     (bc_valid),
      .bc_phase     (bc_phase),
      .bc_column    (bc_column),
      .bc_intensity (bc_intensity),
      .bc_swap      (bc_swap),
      .kl_valid     (kl_valid),
      .kl_index     (kl_index),
      .kl_data      (kl_data),
      .sd_valid     (sd_valid),
      .sd_data      (sd_data),
      .rt_valid     (rt_valid[size]),
      .rt_data      (rt_data[size]),
      .scan_en      (1'b0),
      .test_mode    (1'b0),
      .scan_in      (1'b0),
      .scan_out     (scan_out[size])
    );
  end

  // RANDOM SOURCE
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic int random_intensity();
    if (chance(10))
      return 0;
    if (chance(12))
      return 65535;
    return next_random() % 65536;
  endfunction

  function automatic int random_tap();
    if (chance(10))
      return 0;
    if (chance(12))
      return 4095;
    return next_random() % 4096;
  endfunction

  // REFERENCE DATA
  int kernel_tap [KERNELS][16];
  int intensity_of [ROWS][60];
  int kernel_of [ROWS][60];
  int seed_of [ROWS + 1][480];
  int mid_swap_column [ROWS];

  function automatic int product(int intensity, int tap);
    return (intensity * tap + 32) >> 6;
  endfunction

  function automatic int expected_sum(int row, int column);
    int group;
    int offset;
    int sum;
    group = column / 8;
    offset = column % 8;
    sum = seed_of[row][column] + product(intensity_of[row][group], kernel_tap[kernel_of[row][group]][offset]);
    if (group > 0)
      sum += product(intensity_of[row][group - 1], kernel_tap[kernel_of[row][group - 1]][offset + 8]);
    return sum & 24'hffffff;
  endfunction

  // BEAT HISTORY
  bit          beat_valid [MAX_BEATS];
  bit          beat_checked [MAX_BEATS];
  bit          beat_seed_valid [MAX_BEATS];
  logic [47:0] beat_seed [MAX_BEATS];
  int          beat_row [MAX_BEATS];
  int          beat_column [MAX_BEATS];
  int          beat_phase [MAX_BEATS];
  int          beat_count;
  int          last_region_beat;

  // GENERATOR STATE
  slot_kind_t slot_kind;
  int         slot_phase;
  int         slot_row;
  int         slot_column;
  int         slot_intensity;
  bit         slot_swap;
  int         seed_only_left;
  int         next_row;
  int         next_column;
  int         last_row;          // last row of the current run
  bit         previous_was_region;

  // KERNEL LOADER STATE
  int         active_kernel;
  int         shadow_kernel;
  bit [2:0]   pieces_written;
  bit         shadow_ready;
  bit         swap_in_flight;
  int         kernels_used;

  // STATISTICS
  int cycles;
  int errors;
  int regions;
  int bubbles;
  int back_to_back;
  int frozen_cycles;
  int loads_while_frozen;
  int swaps;
  int retires_checked;
  int resets;

  function automatic logic [63:0] kernel_piece(int kernel, int piece);
    logic [191:0] row;
    for (int tap = 0; tap < 16; tap++)
      row[12 * tap +: 12] = 12'(kernel_tap[kernel][tap]);
    return row[64 * piece +: 64];
  endfunction

  function automatic bit is_swap_point(int row, int column);
    return column == 0 || column == mid_swap_column[row];
  endfunction

  task automatic restart_run(int first_row, int rows);
    slot_kind = SLOT_IDLE;
    slot_phase = 3;
    seed_only_left = 2;
    next_row = first_row;
    next_column = 0;
    last_row = first_row + rows - 1;
    previous_was_region = 0;
    active_kernel = -1;
    shadow_kernel = kernels_used;
    kernels_used++;
    pieces_written = '0;
    shadow_ready = 0;
    swap_in_flight = 0;
    for (int index = 0; index < MAX_BEATS; index++) begin
      beat_valid[index] = 0;
      beat_seed_valid[index] = 0;
    end
  endtask

  // SLOT AND BEAT GENERATION
  task automatic start_slot();
    slot_swap = 0;
    slot_column = next_random() % 60;
    slot_intensity = next_random() % 65536;
    if (seed_only_left > 0) begin
      slot_kind = SLOT_SEED_ONLY;
      slot_row = next_row;
      slot_column = 60 - seed_only_left;
      seed_only_left--;
      previous_was_region = 0;
    end else if (next_row > last_row) begin
      slot_kind = SLOT_IDLE;
      previous_was_region = 0;
    end else if (chance(15) || (is_swap_point(next_row, next_column) && !shadow_ready)) begin
      slot_kind = SLOT_BUBBLE;
      bubbles++;
      previous_was_region = 0;
    end else begin
      slot_kind = SLOT_REGION;
      slot_row = next_row;
      slot_column = next_column;
      slot_intensity = intensity_of[next_row][next_column];
      if (is_swap_point(next_row, next_column)) begin
        slot_swap = 1;
        shadow_ready = 0;
        swap_in_flight = 1;
        kernel_of[next_row][next_column] = shadow_kernel;
      end else begin
        kernel_of[next_row][next_column] = active_kernel;
      end
      regions++;
      if (previous_was_region)
        back_to_back++;
      previous_was_region = 1;
      next_column++;
      if (next_column == 60) begin
        next_column = 0;
        next_row++;
      end
    end
  endtask

  task automatic present_next_beat();
    int seed_row;
    int seed_column;
    if (slot_phase == 3) begin
      start_slot();
      slot_phase = 0;
    end else begin
      slot_phase++;
    end

    bc_valid = slot_kind == SLOT_REGION;
    bc_phase = 2'(slot_phase);
    bc_column = 6'(slot_column);
    bc_intensity = 16'(slot_intensity);
    bc_swap = slot_swap && slot_phase == 0;

    beat_valid[beat_count] = bc_valid;
    beat_checked[beat_count] = 0;
    beat_row[beat_count] = slot_row;
    beat_column[beat_count] = slot_column;
    beat_phase[beat_count] = slot_phase;
    beat_seed_valid[beat_count] = slot_kind == SLOT_REGION || slot_kind == SLOT_SEED_ONLY;
    beat_seed[beat_count] = '0;
    if (slot_kind == SLOT_REGION) begin
      last_region_beat = beat_count;
      // region j seeds group j+2, which for regions 58 and 59 is group 0 or 1 of the next row
      seed_row = slot_row + (slot_column >= 58 ? 1 : 0);
      seed_column = 8 * ((slot_column + 2) % 60) + 2 * slot_phase;
      beat_seed[beat_count] = {24'(seed_of[seed_row][seed_column + 1]), 24'(seed_of[seed_row][seed_column])};
    end
  endtask

  task automatic present_filler_beat();
    bc_valid = 0;
    bc_phase = 2'(next_random());
    bc_column = 6'(next_random());
    bc_intensity = 16'(next_random());
    bc_swap = 0;
    beat_valid[beat_count] = 0;
    beat_seed_valid[beat_count] = 0;
  endtask

  task automatic present_seed();
    int source;
    source = beat_count - SEED_LATENCY;
    if (source >= 0 && beat_seed_valid[source]) begin
      sd_valid = 1;
      sd_data = beat_seed[source];
    end else begin
      sd_valid = 0;
      sd_data = {next_random(), next_random()} >> 16;
    end
  endtask

  // Pieces go into the shadow copy in any cycle, advancing or not, but never while a swap is
  // waiting to be captured.
  task automatic drive_loader(bit in_reset);
    int piece;
    kl_valid = 0;
    kl_index = 2'(next_random());
    kl_data = {next_random(), next_random()};
    if (in_reset || shadow_ready || swap_in_flight || shadow_kernel >= KERNELS || !chance(35))
      return;
    piece = next_random() % 3;
    if (pieces_written[piece] && chance(50))
      return;
    kl_valid = 1;
    kl_index = 2'(piece);
    kl_data = kernel_piece(shadow_kernel, piece);
    pieces_written[piece] = 1;
    if (!adv)
      loads_while_frozen++;
    if (&pieces_written)
      shadow_ready = 1;
  endtask

  task automatic check_retire();
    int source;
    int row;
    int column;
    logic [47:0] expected;
    logic [47:0] got;
    source = beat_count - LATENCY;
    if (source < 0 || !beat_valid[source]) begin
      for (int size = 0; size < SIZES; size++) begin
        if (rt_valid[size] !== 1'b0) begin
          $display("ERROR cycle %0d N=%0d: rt_valid %b with no region retiring", cycles, entries_of(size), rt_valid[size]);
          errors++;
        end
      end
      return;
    end
    row = beat_row[source];
    column = 8 * beat_column[source] + 2 * beat_phase[source];
    expected = {24'(expected_sum(row, column + 1)), 24'(expected_sum(row, column))};
    beat_checked[source] = 1;
    retires_checked++;
    for (int size = 0; size < SIZES; size++) begin
      got = rt_data[size];
      if (rt_valid[size] !== 1'b1 || got !== expected) begin
        $display("ERROR cycle %0d N=%0d: row %0d columns %0d and %0d: got valid %b data %h_%h, expected %h_%h",
                 cycles, entries_of(size), row, column, column + 1, rt_valid[size], got[47:24], got[23:0],
                 expected[47:24], expected[23:0]);
        errors++;
      end
    end
  endtask

  // STIMULUS
  // Inputs change on the falling edge. Each step first accounts for the rising edge just taken,
  // then decides the next cycle.
  bit edge_advanced;
  bit edge_reset;
  bit edge_swap;
  bit in_reset;
  int reset_left;
  bit finished;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    void'(next_random());

    for (int kernel = 0; kernel < KERNELS; kernel++)
      for (int tap = 0; tap < 16; tap++)
        kernel_tap[kernel][tap] = random_tap();
    for (int row = 0; row < ROWS; row++) begin
      mid_swap_column[row] = 5 + next_random() % 50;
      for (int column = 0; column < 60; column++)
        intensity_of[row][column] = random_intensity();
    end
    // seeds stay below two full products, as partial sums from the row above do
    for (int row = 0; row <= ROWS; row++)
      for (int column = 0; column < 480; column++)
        seed_of[row][column] = (column < 16 && (row == 0 || row == ABORTED_ROW + 1)) ? 0 : next_random() % 8386560;

    kernels_used = 0;
    beat_count = 0;
    last_region_beat = 0;
    cycles = 0;
    errors = 0;
    regions = 0;
    bubbles = 0;
    back_to_back = 0;
    frozen_cycles = 0;
    loads_while_frozen = 0;
    swaps = 0;
    retires_checked = 0;
    resets = 0;
    restart_run(0, ABORTED_ROW + 1);

    rst = 1;
    adv = 0;
    in_reset = 1;
    reset_left = 3;
    present_filler_beat();
    present_seed();
    drive_loader(1);

    finished = 0;
    while (!finished) begin
      @(negedge core_clk);
      cycles++;
      edge_advanced = adv;
      edge_reset = rst;
      edge_swap = adv && bc_swap && !rst;

      // the edge just taken
      if (edge_swap) begin
        swap_in_flight = 0;
        active_kernel = shadow_kernel;
        shadow_kernel = kernels_used;
        kernels_used++;
        pieces_written = '0;
        swaps++;
      end
      if (edge_advanced)
        beat_count++;
      if (beat_count >= MAX_BEATS - 8 || cycles >= MAX_CYCLES) begin
        $display("ERROR: watchdog at cycle %0d, beat %0d", cycles, beat_count);
        errors++;
        finished = 1;
      end

      // reset plan: one at the start, one in the middle of the aborted row
      if (in_reset) begin
        reset_left--;
        if (reset_left == 0) begin
          in_reset = 0;
          if (resets == 1)
            restart_run(ABORTED_ROW + 1, 1);
        end
      end else if (resets == 0 && next_row == ABORTED_ROW && next_column == mid_swap_column[ABORTED_ROW] + 3) begin
        in_reset = 1;
        reset_left = 1 + next_random() % 3;
        resets++;
        for (int index = 0; index < MAX_BEATS; index++) begin
          beat_valid[index] = 0;
          beat_seed_valid[index] = 0;
        end
      end

      // next cycle
      adv = in_reset ? chance(50) : chance(78);
      if (!adv)
        frozen_cycles++;
      rst = in_reset;

      if (adv && !rst)
        check_retire();

      if (edge_advanced || edge_reset || in_reset) begin
        if (in_reset)
          present_filler_beat();
        else
          present_next_beat();
      end
      present_seed();
      drive_loader(in_reset);

      if (resets == 1 && !in_reset && next_row > last_row && beat_count > last_region_beat + LATENCY + 1)
        finished = 1;
    end

    for (int index = 0; index < beat_count; index++) begin
      if (beat_valid[index] && !beat_checked[index]) begin
        $display("ERROR: beat %0d (row %0d region %0d phase %0d) never retired", index, beat_row[index],
                 beat_column[index], beat_phase[index]);
        errors++;
      end
    end

    $display("seed %0d: cycles %0d regions %0d back-to-back %0d bubbles %0d frozen %0d swaps %0d loads-while-frozen %0d retires %0d resets %0d",
             seed, cycles, regions, back_to_back, bubbles, frozen_cycles, swaps, loads_while_frozen,
             retires_checked, resets + 1);
    if (errors == 0)
      $display("TILE TEST PASS seed %0d N=24,32,40,48", seed);
    else
      $display("TILE TEST FAIL seed %0d errors %0d", seed, errors);
    $finish;
  end

endmodule
