`timescale 1ns/1ps

module psf_tb;
  import psf_tb_pkg::*;

  // CLOCK
  real period_ns = 0.94118;
  logic core_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // PORTS
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic rgn_valid = 1'b0;
  logic rgn_ready;
  logic [71:0] rgn_data = '0;
  logic ill_valid;
  logic ill_ready = 1'b0;
  logic [255:0] ill_data;
  logic cfg_clk;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [15:0] scan_out;
  logic test_mode = 1'b0;

  psf_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rgn_valid     (rgn_valid),
    .rgn_ready     (rgn_ready),
    .rgn_data      (rgn_data),
    .ill_valid     (ill_valid),
    .ill_ready     (ill_ready),
    .ill_data      (ill_data),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  psf_tb_axi u_axi (
    .core_clk  (core_clk),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .awvalid   (s_axi_awvalid),
    .awready   (s_axi_awready),
    .awaddr    (s_axi_awaddr),
    .wvalid    (s_axi_wvalid),
    .wready    (s_axi_wready),
    .wdata     (s_axi_wdata),
    .wstrb     (s_axi_wstrb),
    .bvalid    (s_axi_bvalid),
    .bready    (s_axi_bready),
    .bresp     (s_axi_bresp),
    .arvalid   (s_axi_arvalid),
    .arready   (s_axi_arready),
    .araddr    (s_axi_araddr),
    .rvalid    (s_axi_rvalid),
    .rready    (s_axi_rready),
    .rdata     (s_axi_rdata),
    .rresp     (s_axi_rresp)
  );

  // BENCH STATE
  psf_model model;
  string test_name = "workload";
  bit checks_on = 0;
  bit core_flushed = 0;
  longint watchdog_cycles = 100000;
  int slot_taps [SLOTS][16][16];

  // REGION SOURCE
  typedef struct {
    logic [71:0] word;
    int gap;             // idle cycles before the word is offered
    int phase;           // -1 any edge, 1 taken on a cfg_clk rising edge, 0 on the edge between
    longint not_before;  // earliest cycle at which the word may be taken
  } source_entry_t;

  source_entry_t source [$];
  bit presented = 0;
  int head_wait = -1;
  int source_idle_percent = 0;
  bit hold_plane_start = 0;
  int accepted_words = 0;
  longint last_accept_cycle = 0;
  bit phase_seen [ERROR_KINDS][2];

  // ILLUMINATION SINK
  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_BURSTY,
    READY_SINGLE_DROPS,
    READY_OFF
  } ready_mode_t;

  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_percent = 50;
  int ready_run = 0;
  bit ready_level = 1'b1;

  // CHECKER
  int received_words = 0;
  int planes_out = 0;
  int planes_checked = 0;
  longint last_output_cycle = 0;
  realtime last_output_time = 0.0;
  longint plane_end_cycle [int];
  int plane_words [int];           // output words received of each plane
  int plane_start_word [int];      // accepted_words when each plane's start word was taken
  bit held_ill_valid = 0;
  logic [255:0] held_ill_data = '0;
  bit reference_on = 0;
  int reference_next = 0;
  logic [255:0] reference_words [$];

  // WORD GENERATOR
  int choice_color [$];
  int choice_zone [$];
  int choice = 0;
  int change_percent = 30;
  bit new_slot_each_word = 0;

  // AXI WRITE RECORD
  // cfg_high still describes the previous edge here, so this edge is a cfg_clk edge when it is low
  longint aw_valid_cycle = 0;   // the first cycle of the latest AWVALID
  longint aw_taken_cycle = 0;   // the cycle of the latest AW handshake
  longint b_taken_cycle = 0;    // the cycle of the latest B handshake
  bit previous_awvalid = 0;

  // PER-CYCLE PORT PROCESS
  always @(posedge core_clk) begin
    bit accepted;

    cycle++;
    if (s_axi_awvalid && !previous_awvalid) aw_valid_cycle = cycle;
    if (s_axi_awvalid && s_axi_awready && !cfg_high) aw_taken_cycle = cycle;
    if (s_axi_bvalid && s_axi_bready && !cfg_high) b_taken_cycle = cycle;
    previous_awvalid = s_axi_awvalid;
    check_divider();
    accepted = 0;
    if (cycle > watchdog_cycles) begin
      $display("ERROR at cycle %0d: watchdog, test %s did not finish", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end

    if (checks_on) begin
      if (!core_rst_n) begin
        if (rgn_ready) fail("rgn_ready is high during a core reset");
        if (ill_valid) fail("ill_valid is high during a core reset");
        if (!core_flushed) flush_core();
      end else begin
        core_flushed = 0;
        check_output();
        accepted = take_input();
      end
    end

    drive_source(accepted);
    drive_sink();
  end

  // cfg_clk is high for one core high phase in every two core cycles, so its level at a core_clk
  // edge tells nothing. The bench reads it a quarter core period after each rising edge.
  bit cfg_high = 1'b0;  // cfg_clk rose at the latest core_clk rising edge

  always @(posedge core_clk) begin
    #(period_ns / 4.0);
    cfg_high = cfg_clk;
  end

  // cfg_clk pulses in every other core cycle through a reset of either domain alone and stops
  // while both are asserted. After both are released, the divider's three-stage synchronizer
  // lets its phase register toggle on the fourth core_clk edge, the gate passes the fifth, and
  // the pulse shows at the sixth.
  bit previous_cfg_high = 1'b0;
  int divider_stopped = 0;
  int divider_restart = 0;

  function automatic void check_divider();
    bit changed;
    changed = (cfg_high != previous_cfg_high);
    previous_cfg_high = cfg_high;

    if (test_mode) begin
      divider_stopped = 0;
      divider_restart = 0;
    end else if (!core_rst_n && !cfg_rst_n) begin
      divider_stopped++;
      divider_restart = 0;
      if (checks_on && divider_stopped > 6 && changed) fail("cfg_clk pulsed while both resets were asserted");
    end else begin
      if (divider_stopped > 6) divider_restart = 1;
      else if (divider_restart > 0) divider_restart++;
      divider_stopped = 0;
      if (divider_restart > 0 && divider_restart < 6) begin
        if (changed) fail($sformatf("cfg_clk pulsed %0d core_clk edges after both resets were released, before the divider's synchronizer let it", divider_restart - 1));
      end else if (divider_restart == 6) begin
        if (!changed) fail("cfg_clk did not start on the fifth core_clk edge after both resets were released");
        divider_restart = 0;
      end else if (checks_on && !changed) begin
        fail("cfg_clk did not pulse in every other core_clk cycle");
      end
    end
  endfunction

  // Words in flight are lost with a core reset, so the bench forgets them as well
  function automatic void flush_core();
    model.core_reset();
    source.delete();
    presented = 0;
    head_wait = -1;
    held_ill_valid = 0;
    planes_out = 0;
    core_flushed = 1;
  endfunction

  function automatic bit take_input();
    logic [ERROR_KINDS-1:0] raised;
    bit phase;

    if (!(rgn_valid && rgn_ready)) return 0;
    if (!presented || source.size() == 0) begin
      fail("bench: a word was taken that the source did not offer");
      return 0;
    end
    void'(source.pop_front());
    head_wait = -1;
    raised = model.feed(rgn_data, cycle);
    if (rgn_data[71:70] == CODE_PLANE) plane_start_word[model.plane_serial] = accepted_words;
    accepted_words++;
    last_accept_cycle = cycle;
    phase = !cfg_high;
    for (int kind = 0; kind < ERROR_KINDS; kind++) begin
      if (raised[kind]) phase_seen[kind][phase] = 1;
    end
    return 1;
  endfunction

  task automatic drive_source(input bit accepted);
    if (presented && !accepted) return;
    presented = 0;
    rgn_valid <= 1'b0;
    if (source.size() == 0) return;
    if (head_wait < 0) head_wait = source[0].gap;
    if (head_wait > 0) begin
      head_wait--;
      return;
    end
    if (hold_plane_start && source[0].word[71:70] == CODE_PLANE) return;
    if (cycle + 1 < source[0].not_before) return;

    // The next edge is a cfg_clk rising edge when cfg_clk rose at this one
    if (source[0].phase >= 0 && int'(cfg_high) != source[0].phase) return;
    if (source_idle_percent > 0 && $urandom_range(0, 99) < source_idle_percent) return;

    rgn_valid <= 1'b1;
    rgn_data <= source[0].word;
    presented = 1;
  endtask

  task automatic drive_sink();
    case (ready_mode)
      READY_ALWAYS: ill_ready <= 1'b1;
      READY_OFF: ill_ready <= 1'b0;
      READY_RANDOM: ill_ready <= ($urandom_range(0, 99) < ready_percent);
      READY_BURSTY: begin
        if (ready_run <= 0) begin
          ready_level = !ready_level;
          if (ready_level) ready_run = $urandom_range(1, 200);
          else if ($urandom_range(0, 3) == 0) ready_run = $urandom_range(20, 300);
          else ready_run = $urandom_range(1, 4);
        end
        ready_run--;
        ill_ready <= ready_level;
      end
      default: begin
        if (ready_run <= 0) begin
          ill_ready <= 1'b0;
          ready_run = $urandom_range(1, 12);
        end else begin
          ill_ready <= 1'b1;
          ready_run--;
        end
      end
    endcase
  endtask

  function automatic void check_output();
    if (held_ill_valid) begin
      if (!ill_valid) fail("ill_valid fell while ill_ready was low");
      else if (ill_data != held_ill_data) fail("ill_data changed while ill_valid was high and ill_ready low");
    end
    held_ill_valid = ill_valid && !ill_ready;
    held_ill_data = ill_data;
    if (ill_valid && ill_ready) take_output_word();
  endfunction

  function automatic void take_output_word();
    logic [255:0] expected;
    int plane;
    int index;

    if (model.expected.size() == 0) begin
      fail($sformatf("output word %0d arrived with none expected (data %h)", received_words, ill_data));
      return;
    end
    expected = model.expected.pop_front();
    plane = model.expected_plane.pop_front();
    index = model.expected_index.pop_front();

    if (ill_data != expected) report_mismatch("output", plane, index, expected, ill_data);

    if (reference_on) begin
      if (reference_next >= reference_words.size()) begin
        fail("more output words than the reference file holds");
      end else begin
        if (expected != reference_words[reference_next]) report_mismatch("bench model against the reference file", plane, index, reference_words[reference_next], expected);
        if (ill_data != reference_words[reference_next]) report_mismatch("output against the reference file", plane, index, reference_words[reference_next], ill_data);
      end
      reference_next++;
    end

    received_words++;
    if (plane_words.exists(plane)) plane_words[plane]++;
    else plane_words[plane] = 1;
    last_output_cycle = cycle;
    last_output_time = $realtime;
    if (index == OUTPUT_WORDS_PER_PLANE - 1) begin
      planes_out++;
      planes_checked++;
      plane_end_cycle[plane] = cycle;
    end
  endfunction

  function automatic void report_mismatch(string what, int plane, int index, logic [255:0] expected, logic [255:0] seen);
    int row;
    int word;
    for (int k = 0; k < 2; k++) begin
      for (int r = 0; r < 8; r++) begin
        if (expected[16 * (8 * k + r) +: 16] != seen[16 * (8 * k + r) +: 16]) begin
          row = index / OUTPUT_WORDS_PER_ROW;
          word = index % OUTPUT_WORDS_PER_ROW;
          fail($sformatf("%s mismatch, plane %0d word %0d (region row %0d, word %0d): pixel (%0d, %0d) expected %0d, seen %0d; expected %h, seen %h",
                         what, plane, index, row, word, 8 * row + r, 2 * word + k, expected[16 * (8 * k + r) +: 16],
                         seen[16 * (8 * k + r) +: 16], expected, seen));
          return;
        end
      end
    end
  endfunction

  // REFERENCE PLANE FILES
  logic [131:0] kernel_lines [1025];
  logic [7:0] zone_lines [37];
  logic [75:0] input_lines [507];
  logic [259:0] expected_lines [8161];

  // TEST SEQUENCES
  // A class, so that each task is compiled once instead of at every call.
  class psf_tb_runner;

    // REGISTER ACCESS
    task axi_write(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected_resp,
                   input logic [3:0] strobe = 4'hf, input bit immediate = 0);
      logic [1:0] resp;
      bit done;
      u_axi.master.write(address, data, strobe, immediate, resp, done);
      if (!done) fail($sformatf("AXI write to %h was cut short", address));
      else if (resp != expected_resp) fail($sformatf("AXI write of %h to %h: BRESP %b, expected %b", data, address, resp, expected_resp));
    endtask

    task axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] resp, input bit immediate = 0);
      bit done;
      u_axi.master.read(address, immediate, data, resp, done);
      if (!done) fail($sformatf("AXI read of %h was cut short", address));
      if (!done) resp = 2'b11;
    endtask

    task read_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hffff_ffff,
                     input logic [1:0] expected_resp = RESP_OKAY, input bit immediate = 0);
      logic [31:0] data;
      logic [1:0] resp;
      axi_read(address, data, resp, immediate);
      if (resp == 2'b11) return;
      if (resp != expected_resp) fail($sformatf("AXI read of %h: RRESP %b, expected %b", address, resp, expected_resp));
      else if ((data & mask) != (expected & mask)) fail($sformatf("AXI read of %h: %h, expected %h (mask %h)", address, data, expected, mask));
    endtask

    task write_ctrl(input bit enable);
      axi_write(ADDR_CTRL, {31'b0, enable}, RESP_OKAY);
    endtask

    task set_zone(input int entry, input int slot);
      axi_write(zone_address(entry), slot, (slot > 35) ? RESP_SLVERR : RESP_OKAY);
      if (slot <= 35) model.zone_table[entry] = slot;
    endtask

    task check_zone(input int entry);
      read_expect(zone_address(entry), model.zone_table[entry], 32'h0000_003f);
    endtask

    task write_lane(input int sram, input int word, input int lane, input logic [31:0] data,
                    input logic [3:0] strobe = 4'hf);
      axi_write(kernel_address(sram, word, lane), data, RESP_OKAY, strobe);
      model.write_lane(sram, word, lane, data, strobe);
    endtask

    task check_lane(input int sram, input int word, input int lane, input bit immediate = 0);
      if (!model.lane_known(sram, word, lane)) fail($sformatf("bench: kernel SRAM %0d word %0d lane %0d read before it was written", sram, word, lane));
      read_expect(kernel_address(sram, word, lane), model.lane_value(sram, word, lane), 32'hffff_ffff, RESP_OKAY, immediate);
    endtask

    // A write cut short by a reset may or may not have reached the SRAM
    task settle_lane(input int sram, input int word, input int lane, input logic [31:0] old_value,
                     input logic [31:0] new_value);
      logic [31:0] data;
      logic [1:0] resp;
      axi_read(kernel_address(sram, word, lane), data, resp);
      if (resp != RESP_OKAY) fail($sformatf("kernel SRAM %0d word %0d lane %0d: RRESP %b after the reset", sram, word, lane, resp));
      else if (data != old_value && data != new_value) fail($sformatf("kernel SRAM %0d word %0d lane %0d holds %h, neither the old %h nor the new %h",
                                                                      sram, word, lane, data, old_value, new_value));
      model.write_lane(sram, word, lane, data, 4'hf);
      for (int other = 0; other < 4; other++) begin
        if (other != lane) check_lane(sram, word, other);
      end
    endtask

    function logic [767:0] slot_block(input int slot, input int sram);
      logic [767:0] block;
      for (int q = 0; q < 4; q++) begin
        for (int n = 0; n < 16; n++) block[192 * q + 12 * n +: 12] = 12'(slot_taps[slot][4 * sram + q][n]);
      end
      return block;
    endfunction

    task write_slot_word(input int slot, input int sram, input int offset);
      logic [767:0] block;
      block = slot_block(slot, sram);
      for (int lane = 0; lane < 4; lane++) write_lane(sram, 6 * slot + offset, lane, block[128 * offset + 32 * lane +: 32]);
    endtask

    task write_slot(input int slot);
      for (int sram = 0; sram < 4; sram++) begin
        for (int offset = 0; offset < 6; offset++) write_slot_word(slot, sram, offset);
      end
    endtask

    function void random_taps(input int slot);
      for (int r = 0; r < 16; r++) begin
        for (int n = 0; n < 16; n++) slot_taps[slot][r][n] = $urandom_range(0, 4095);
      end
    endfunction

    task random_slot(input int slot);
      random_taps(slot);
      write_slot(slot);
    endtask

    // STATUS AND COUNTERS
    task check_status(input int busy = -1, input int active = -1);
      logic [31:0] value;
      logic [1:0] resp;
      axi_read(ADDR_STATUS, value, resp);
      if (resp != RESP_OKAY) fail($sformatf("STATUS read: RRESP %b", resp));
      if (value[13:8] != model.status) fail($sformatf("STATUS sticky bits %b, expected %b (SHORT_ROW is bit 0)", value[13:8], model.status));
      if (value[STATUS_CORE_RESET]) fail("STATUS.CORE_RESET is set outside a core reset");
      if (busy >= 0 && value[STATUS_BUSY] != busy[0]) fail($sformatf("STATUS.BUSY is %b, expected %0d", value[STATUS_BUSY], busy));
      if (active >= 0 && value[STATUS_ACTIVE] != active[0]) fail($sformatf("STATUS.ACTIVE is %b, expected %0d", value[STATUS_ACTIVE], active));
    endtask

    task check_counters(input int busy = -1, input int active = -1);
      check_status(busy, active);
      read_expect(ADDR_PLANES_IN, model.planes_started);
      read_expect(ADDR_PLANES_OUT, planes_out);
      read_expect(ADDR_ERRORS, model.error_words);
    endtask

    task clear_status(input logic [ERROR_KINDS-1:0] bits);
      axi_write(ADDR_STATUS, {18'b0, bits, 8'b0}, RESP_OKAY);
      model.status &= ~bits;
    endtask

    // INPUT WORDS
    task push_word(input logic [71:0] word, input int gap = 0, input int phase = -1, input longint not_before = 0);
      source_entry_t entry;
      entry.word = word;
      entry.gap = gap;
      entry.phase = phase;
      entry.not_before = not_before;
      source.push_back(entry);
    endtask

    // An error word waits until the input buffer has drained, so that it is handled on the chosen phase
    task push_error(input logic [1:0] code, input int color, input int zone, input int phase);
      push_word(region_word(code, color, zone, random_intensities()), 64, phase);
    endtask

    function void use_choices(input int colors [$], input int zones [$]);
      choice_color = colors;
      choice_zone = zones;
      choice = 0;
    endfunction

    function int choice_slot(input int index);
      return model.zone_table[12 * choice_color[index] + choice_zone[index]];
    endfunction

    function void next_choice();
      int previous_slot;
      if (choice_color.size() < 2) return;
      if (new_slot_each_word) begin
        previous_slot = choice_slot(choice);
        for (int tries = 0; tries < 1000; tries++) begin
          choice = $urandom_range(0, choice_color.size() - 1);
          if (choice_slot(choice) != previous_slot) return;
        end
        fail("bench: the word choices do not select two different slots");
      end else if ($urandom_range(0, 99) < change_percent) begin
        choice = $urandom_range(0, choice_color.size() - 1);
      end
    endfunction

    function logic [15:0] random_intensity();
      int pick;
      pick = $urandom_range(0, 99);
      if (pick < 8) return 16'h0000;
      if (pick < 14) return 16'hffff;
      return 16'($urandom_range(0, 65535) >> $urandom_range(1, 3));
    endfunction

    function logic [63:0] random_intensities();
      logic [63:0] values;
      for (int region = 0; region < 4; region++) values[16 * region +: 16] = random_intensity();
      return values;
    endfunction

    function logic [71:0] next_word(input logic [1:0] code);
      next_choice();
      return region_word(code, choice_color[choice], choice_zone[choice], random_intensities());
    endfunction

    function logic [1:0] start_code(input int row, input int index);
      if (index > 0) return CODE_NONE;
      return (row == 0) ? CODE_PLANE : CODE_ROW;
    endfunction

    // Rows first_row .. first_row+rows-1 of a plane, the last one cut to last_words
    task push_rows(input int first_row, input int rows, input int last_words = WORDS_PER_ROW);
      int count;
      for (int row = first_row; row < first_row + rows; row++) begin
        count = (row == first_row + rows - 1) ? last_words : WORDS_PER_ROW;
        for (int index = 0; index < count; index++) push_word(next_word(start_code(row, index)));
      end
    endtask

    task push_plane();
      push_rows(0, REGION_ROWS);
    endtask

    // WAITS
    task wait_cycles(input int count);
      repeat (count) @(posedge core_clk);
    endtask

    task wait_accepted(input int count, input int limit = 20000);
      longint start;
      start = cycle;
      while (accepted_words < count) begin
        @(posedge core_clk);
        if (cycle - start > longint'(limit)) begin
          fail($sformatf("input stalled: %0d words taken, waiting for %0d", accepted_words, count));
          return;
        end
      end
    endtask

    // Until the source is empty and every expected word has left, then a quiet spell in which any extra word fails
    task wait_drain(input int stall_limit = 4000);
      longint last_change;
      int last_total;
      last_change = cycle;
      last_total = -1;
      while (source.size() > 0 || model.expected.size() > 0) begin
        @(posedge core_clk);
        if (accepted_words + received_words != last_total) begin
          last_total = accepted_words + received_words;
          last_change = cycle;
        end else if (cycle - last_change > longint'(stall_limit)) begin
          fail($sformatf("no progress for %0d cycles: %0d words still to send, %0d output words outstanding (%0d received)",
                         stall_limit, source.size(), model.expected.size(), received_words));
          return;
        end
      end
      wait_cycles(64);
    endtask

    task wait_source_empty(input int limit = 20000);
      longint start;
      start = cycle;
      while (source.size() > 0) begin
        @(posedge core_clk);
        if (cycle - start > longint'(limit)) begin
          fail($sformatf("input stalled with %0d words still to send", source.size()));
          return;
        end
      end
    endtask

    // RESETS
    // The resets assert on the next core_clk falling edge and last length cycles. A quarter cycle
    // later the gated ready and valid outputs must already be low, without a clock edge.
    task pulse_resets(input bit core, input bit config_side, input int length);
      @(negedge core_clk);
      if (core) core_rst_n = 1'b0;
      if (config_side) begin
        cfg_rst_n = 1'b0;
        model.cfg_reset();
      end
      #(period_ns / 4.0);
      if (core && (rgn_ready || ill_valid)) fail("rgn_ready or ill_valid is still high a quarter cycle into a core reset");
      if (config_side && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
        fail("an AXI ready or valid output is still high a quarter cycle into a cfg reset");
      end
      repeat (length) @(negedge core_clk);
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
    endtask

    function longint plane_cycles(input int plane);
      if (!plane_end_cycle.exists(plane) || !model.plane_start_cycle.exists(plane)) begin
        fail($sformatf("plane %0d has not completed", plane));
        return 0;
      end
      return plane_end_cycle[plane] - model.plane_start_cycle[plane];
    endfunction

    // TEST: WORKLOAD
    // Two back-to-back planes at full rate over several zones
    task test_workload();
      int first;
      longint cycles [2];
      longint worst;
      realtime start_time;

      for (int slot = 1; slot <= 4; slot++) random_slot(slot);
      use_choices('{0, 0, 1, 1, 2, 2}, '{0, 5, 2, 7, 3, 11});
      set_zone(0, 1);
      set_zone(5, 2);
      set_zone(14, 3);
      set_zone(19, 4);
      set_zone(27, 1);
      set_zone(35, 3);
      write_ctrl(1);

      first = model.plane_serial + 1;
      push_plane();
      push_plane();
      wait_accepted(accepted_words + 1);
      start_time = $realtime;
      wait_drain();
      check_counters(0, 1);

      worst = 0;
      for (int index = 0; index < 2; index++) begin
        cycles[index] = plane_cycles(first + index);
        if (cycles[index] > worst) worst = cycles[index];
      end
      $display("plane cycles: first %0d, second %0d", cycles[0], cycles[1]);
      $display("FIGURE plane_cycles %0d", worst);
      $display("FIGURE workload_start_ns %0.1f", start_time);
      $display("FIGURE workload_end_ns %0.1f", last_output_time);
      if (worst > longint'(PLANE_CYCLE_LIMIT)) fail($sformatf("a plane took %0d cycles, over %0d", worst, PLANE_CYCLE_LIMIT));
    endtask

    // TEST: BACKPRESSURE
    task test_backpressure();
      for (int slot = 1; slot <= 3; slot++) random_slot(slot);
      use_choices('{0, 0, 1, 2}, '{1, 2, 3, 4});
      set_zone(12 + 3, 1);
      set_zone(24 + 4, 3);
      change_percent = 60;
      write_ctrl(1);

      ready_mode = READY_BURSTY;
      source_idle_percent = 10;
      push_plane();
      wait_drain();

      ready_mode = READY_RANDOM;
      ready_percent = 35;
      push_rows(0, 3);
      wait_drain();
      check_counters(1, 1);

      // Output stalled just before the last words of a row leave, so the engine empties behind the
      // output skid buffer, and the next row start arrives during the stall
      source_idle_percent = 0;
      ready_mode = READY_ALWAYS;
      push_rows(3, 1);
      while (source.size() > 0 || model.expected.size() > 4) @(posedge core_clk);
      ready_mode = READY_OFF;
      wait_cycles(200);
      push_rows(4, 1, 1);
      wait_cycles(200);
      ready_mode = READY_ALWAYS;
      wait_drain();
      check_counters(1, 1);
    endtask

    // TEST: SINGLE DROPS
    task test_single_drops();
      for (int slot = 1; slot <= 3; slot++) random_slot(slot);
      use_choices('{0, 0, 0}, '{1, 2, 3});
      change_percent = 50;
      write_ctrl(1);

      ready_mode = READY_SINGLE_DROPS;
      push_plane();
      wait_drain();
      check_counters(0, 1);
      $display("single drops: %0d words in %0d cycles", received_words, plane_cycles(model.plane_serial));
    endtask

    // TEST: ZONES
    // A different slot on every word, so the loader works on every word
    task test_zones();
      longint cycles;

      for (int slot = 1; slot <= 3; slot++) random_slot(slot);
      use_choices('{0, 0, 1, 1, 2, 2}, '{1, 2, 0, 6, 9, 11});
      set_zone(12, 3);
      set_zone(18, 1);
      set_zone(33, 2);
      set_zone(35, 3);
      new_slot_each_word = 1;
      write_ctrl(1);

      push_plane();
      wait_drain();
      check_counters(0, 1);
      cycles = plane_cycles(model.plane_serial);
      $display("zone change on every word: plane took %0d cycles", cycles);
      $display("FIGURE plane_cycles %0d", cycles);
      if (cycles > longint'(PLANE_CYCLE_LIMIT)) fail($sformatf("with a zone change on every word the plane took %0d cycles, over %0d", cycles, PLANE_CYCLE_LIMIT));
    endtask

    // TEST: ERRORS
    task test_errors();
      for (int slot = 0; slot <= 2; slot++) random_slot(slot);
      use_choices('{0, 0, 0}, '{0, 1, 2});
      write_ctrl(1);
      for (int kind = 0; kind < ERROR_KINDS; kind++) begin
        phase_seen[kind][0] = 0;
        phase_seen[kind][1] = 0;
      end

      // OUTSIDE A PLANE, BEFORE THE FIRST PLANE START
      push_error(CODE_NONE, 0, 1, 1);
      push_error(CODE_NONE, 0, 2, 0);
      push_error(CODE_ROW, 0, 1, 1);
      push_error(CODE_ROW, 0, 0, 0);
      push_error(CODE_RESERVED, 0, 1, 1);
      push_error(CODE_RESERVED, 0, 2, 0);
      push_error(CODE_NONE, 3, 1, 1);
      push_error(CODE_ROW, 1, 14, 0);
      wait_drain();
      check_counters(0);
      clear_status(6'b001000);
      check_status(0);
      clear_status(6'b010000);
      check_counters(0);

      w1c_sweep();

      // PLANE 1, LEFT SHORT IN ROW 6
      push_word(next_word(CODE_PLANE));
      for (int index = 1; index < WORDS_PER_ROW; index++) begin
        case (index)
          3: push_error(CODE_NONE, 3, 1, 1);
          6: push_error(CODE_NONE, 0, 13, 0);
          9: push_error(CODE_NONE, 1, 15, 1);
          12: push_error(CODE_NONE, 3, 0, 0);
          default: push_word(next_word(CODE_NONE));
        endcase
      end
      push_rows(1, 1);
      push_error(CODE_NONE, 0, 1, 1);
      push_error(CODE_NONE, 3, 2, 0);
      push_word(next_word(CODE_ROW));
      for (int index = 1; index < WORDS_PER_ROW; index++) begin
        if (index == 5) push_error(CODE_RESERVED, 0, 0, 1);
        if (index == 10) push_error(CODE_RESERVED, 2, 13, 0);
        push_word(next_word(CODE_NONE));
      end
      push_rows(3, 1, 9);
      push_error(CODE_ROW, 0, 1, 1);
      for (int index = 1; index < 12; index++) push_word(next_word(CODE_NONE));
      push_error(CODE_ROW, 0, 2, 0);
      for (int index = 1; index < WORDS_PER_ROW; index++) push_word(next_word(CODE_NONE));
      push_rows(6, 1, 7);

      // PLANE 2, ITS ROW 33 ENDED SHORT BY A ROW START
      push_error(CODE_PLANE, 0, 0, 1);
      for (int index = 1; index < WORDS_PER_ROW; index++) push_word(next_word(CODE_NONE));
      push_rows(1, 32);
      push_rows(33, 1, 9);
      push_error(CODE_ROW, 0, 1, 0);

      // AFTER A COMPLETE PLANE
      push_error(CODE_NONE, 0, 2, 1);
      push_error(CODE_ROW, 0, 0, 0);
      push_error(CODE_RESERVED, 0, 0, 1);
      wait_drain();
      check_counters(0, 1);
      clear_status(6'b111111);
      check_status(0, 1);

      // PLANE 3, PADDED AFTER TWO FULL ROWS BY A PLANE START WITH A BAD ZONE
      push_rows(0, 2);
      push_error(CODE_PLANE, 0, 12, 0);
      for (int index = 1; index < WORDS_PER_ROW; index++) push_word(next_word(CODE_NONE));
      push_rows(1, 1, 5);
      wait_drain();
      check_counters(1, 1);

      for (int kind = 0; kind < ERROR_KINDS; kind++) begin
        if (!phase_seen[kind][0] || !phase_seen[kind][1]) begin
          fail($sformatf("bench: %s was not raised on both core_clk phases (%b%b)", error_name(kind), phase_seen[kind][1], phase_seen[kind][0]));
        end
      end
    endtask

    // A reserved-code word against a W1C of RESERVED_CODE, swept over the core cycles around each other.
    // The bit must end set when the word comes at or after the clear, and the outcome must step once.
    task w1c_sweep();
      longint offsets [$];
      bit outcomes [$];
      longint base;
      longint delta;
      logic [31:0] value;
      logic [1:0] resp;
      int set_count;
      string text;

      for (longint offset = -10; offset <= 10; offset++) begin
        base = cycle + 24;
        push_word(region_word(CODE_RESERVED, 0, 0, 64'h0), 0, -1, base + ((offset > 0) ? offset : 0));
        while (cycle < base + ((offset < 0) ? -offset : 0) - 1) @(posedge cfg_clk);
        @(negedge core_clk);
        axi_write(ADDR_STATUS, 32'h1 << (8 + RESERVED_CODE), RESP_OKAY, 4'hf, 1);
        wait_source_empty();
        delta = last_accept_cycle - u_axi.write_handshake_cycle;
        wait_cycles(32);
        axi_read(ADDR_STATUS, value, resp);
        if (resp != RESP_OKAY) fail("STATUS read failed in the W1C sweep");
        if ((value[13:8] & ~(6'b1 << RESERVED_CODE)) != (model.status & ~(6'b1 << RESERVED_CODE))) fail("W1C of RESERVED_CODE changed another sticky bit");
        offsets.push_back(delta);
        outcomes.push_back(value[8 + RESERVED_CODE]);
        model.status[RESERVED_CODE] = value[8 + RESERVED_CODE];
        if (value[8 + RESERVED_CODE]) begin
          clear_status(6'b1 << RESERVED_CODE);
          check_status();
        end
      end

      set_count = 0;
      for (int i = 0; i < offsets.size(); i++) begin
        for (int j = 0; j < offsets.size(); j++) begin
          if (offsets[i] < offsets[j] && outcomes[i] && !outcomes[j]) begin
            fail($sformatf("W1C sweep: word %0d cycles after the clear left the bit set, but %0d cycles after cleared it", offsets[i], offsets[j]));
          end
          if (offsets[i] == offsets[j] && outcomes[i] != outcomes[j]) fail($sformatf("W1C sweep: two outcomes at offset %0d", offsets[i]));
        end
        set_count += outcomes[i];
      end
      if (set_count == 0 || set_count == offsets.size()) fail("W1C sweep: the outcome never changed, so the same-cycle case was not reached");
      text = "";
      foreach (offsets[i]) text = {text, $sformatf(" %0d:%0d", offsets[i], outcomes[i])};
      $display("W1C sweep (word cycle minus clear cycle: bit left set):%s", text);
    endtask

    // TEST: AXI
    task test_axi();
      int planes_taken;
      int sram;
      int word;
      int lane;
      logic [31:0] data;
      logic [15:0] unmapped [8];

      for (int slot = 1; slot <= 3; slot++) random_slot(slot);
      for (int word_index = 216; word_index < 220; word_index++) begin
        for (int lane_index = 0; lane_index < 4; lane_index++) write_lane(1, word_index, lane_index, $urandom());
      end
      for (int entry = 0; entry < ZONE_ENTRIES; entry++) check_zone(entry);
      use_choices('{0, 0, 1, 2}, '{0, 1, 4, 9});
      set_zone(0, 1);
      set_zone(1, 2);
      set_zone(16, 3);
      set_zone(33, 1);
      new_slot_each_word = 1;
      write_ctrl(1);
      u_axi.delay_max = 4;

      push_plane();
      push_rows(0, 4);
      wait_accepted(accepted_words + 12);
      hold_plane_start = 1;

      // IDENTIFICATION AND LIVE STATUS
      read_expect(ADDR_ID, ID_VALUE);
      read_expect(ADDR_CTRL, 32'h1, 32'h1);
      check_status(1, 1);
      read_expect(ADDR_PLANES_IN, 1);

      // KERNEL WINDOW WHILE THE LOADER RUNS
      for (int access = 0; access < 40; access++) begin
        sram = $urandom_range(0, 3);
        word = 6 + $urandom_range(0, 17);
        lane = $urandom_range(0, 3);
        check_lane(sram, word, lane);
      end
      for (int access = 0; access < 16; access++) begin
        sram = $urandom_range(0, 3);
        word = (access < 8) ? $urandom_range(216, 255) : $urandom_range(180, 215);
        lane = $urandom_range(0, 3);
        data = $urandom();
        write_lane(sram, word, lane, data, (access % 4 == 3) ? 4'($urandom_range(0, 15)) : 4'hf);
        if (model.lane_known(sram, word, lane)) check_lane(sram, word, lane);
      end

      // WINDOW WRITE-BACK AGAINST LOAD STARTS
      // A window access is taken on a fixed core phase of cfg_clk, and the loads start on the
      // engine's beat phase. Single-cycle output stalls freeze the engine and move one phase
      // against the other, so some write-backs fall in the cycle in which a load starts.
      ready_mode = READY_SINGLE_DROPS;
      for (int access = 0; access < 48; access++) begin
        sram = access % 4;
        word = $urandom_range(216, 255);
        lane = $urandom_range(0, 3);
        write_lane(sram, word, lane, $urandom());
        check_lane(sram, word, lane);
      end
      ready_mode = READY_ALWAYS;

      // UNMAPPED AND READ-ONLY
      unmapped = '{16'h0018, 16'h00fc, 16'h0190, 16'h01fc, 16'h4000, 16'h7ffc, 16'hc000, 16'hfffc};
      foreach (unmapped[index]) begin
        read_expect(unmapped[index], 32'h0, 32'hffff_ffff, RESP_SLVERR);
        axi_write(unmapped[index], $urandom(), RESP_SLVERR);
      end
      axi_write(ADDR_ID, 32'h0, RESP_SLVERR);
      axi_write(ADDR_PLANES_IN, 32'h0, RESP_SLVERR);
      axi_write(ADDR_PLANES_OUT, 32'h0, RESP_SLVERR);
      axi_write(ADDR_ERRORS, 32'hffff_ffff, RESP_SLVERR);
      read_expect(ADDR_ID, ID_VALUE);
      read_expect(ADDR_PLANES_IN, 1);
      read_expect(ADDR_ERRORS, 0);

      // ZONE TABLE LIMITS AND BYTE STROBES
      set_zone(7, 36);
      set_zone(7, 63);
      check_zone(7);
      axi_write(zone_address(8), 32'h0000_0005, RESP_OKAY, 4'b1110);
      check_zone(8);
      axi_write(zone_address(8), 32'h0000_0005, RESP_OKAY, 4'b0001);
      model.zone_table[8] = 5;
      check_zone(8);
      for (int entry = 0; entry < ZONE_ENTRIES; entry += 5) check_zone(entry);
      axi_write(ADDR_CTRL, 32'h0, RESP_OKAY, 4'b0000);
      read_expect(ADDR_CTRL, 32'h1, 32'h1);

      // WRITE AND READ OF ONE REGISTER IN THE SAME CYCLE
      same_cycle_write_read(zone_address(30), 32'd17);
      model.zone_table[30] = 17;
      same_cycle_write_read(zone_address(30), 32'd3);
      model.zone_table[30] = 3;
      data = $urandom();
      same_cycle_write_read(kernel_address(2, 250, 1), data);
      model.write_lane(2, 250, 1, data, 4'hf);
      data = ~data;
      same_cycle_write_read(kernel_address(3, 217, 3), data);
      model.write_lane(3, 217, 3, data, 4'hf);

      // ZONE TABLE CHANGE DURING A PLANE, TAKEN AT THE NEXT PLANE START
      set_zone(0, 3);
      set_zone(16, 2);
      set_zone(33, 2);
      hold_plane_start = 0;

      // MORE WINDOW TRAFFIC AROUND THE PLANE BOUNDARY
      planes_taken = model.planes_started;
      while (model.planes_started == planes_taken || accepted_words < 530) begin
        sram = $urandom_range(0, 3);
        word = 6 + $urandom_range(0, 17);
        lane = $urandom_range(0, 3);
        check_lane(sram, word, lane);
        if (cycle > watchdog_cycles - 2000) break;
      end

      // READS AND WRITES FROM TWO THREADS, SO THAT REQUESTS OVERLAP
      fork
        for (int access = 0; access < 24; access++) begin
          if (access % 6 == 5) read_expect(ADDR_ID, ID_VALUE);
          else check_lane($urandom_range(0, 3), 6 + $urandom_range(0, 17), $urandom_range(0, 3));
        end
        for (int access = 0; access < 24; access++) begin
          if (access % 6 == 5) set_zone(20 + access / 6, $urandom_range(0, 35));
          else write_lane(access % 4, 236 + access % 8, (access / 4) % 4, $urandom());
        end
      join
      for (int access = 0; access < 24; access++) begin
        if (access % 6 == 5) check_zone(20 + access / 6);
        else check_lane(access % 4, 236 + access % 8, (access / 4) % 4);
      end
      wait_drain();
      check_counters(1, 1);
      u_axi.delay_max = 1;
    endtask

    // AW, W and AR are offered together on one cfg_clk edge
    task same_cycle_write_read(input logic [15:0] address, input logic [31:0] data);
      logic [1:0] write_resp;
      logic [1:0] read_resp;
      logic [31:0] read_data;
      bit write_done;
      bit read_done;

      @(negedge core_clk);
      fork
        u_axi.master.write(address, data, 4'hf, 1, write_resp, write_done);
        u_axi.master.read(address, 1, read_data, read_resp, read_done);
      join
      if (!write_done || !read_done) fail("same-cycle write and read were cut short");
      else if (write_resp != RESP_OKAY || read_resp != RESP_OKAY) fail($sformatf("same-cycle write and read of %h: BRESP %b, RRESP %b", address, write_resp, read_resp));
      else if (read_data != data) fail($sformatf("same-cycle write and read of %h: read %h, the write was %h", address, read_data, data));
    endtask

    // TEST: LONE PLANE
    task test_lone_plane();
      logic [63:0] lit;
      int words_before;

      for (int r = 0; r < 16; r++) begin
        for (int n = 0; n < 16; n++) slot_taps[5][r][n] = 4095;
      end
      write_slot(5);
      random_slot(6);
      check_zone(5);
      check_zone(6);
      write_ctrl(1);

      // Region (0, 59) alone at full scale: columns 480 and above must not reach rows 8..23 of columns 0..7
      use_choices('{0}, '{5});
      words_before = received_words;
      for (int row = 0; row < REGION_ROWS; row++) begin
        for (int index = 0; index < WORDS_PER_ROW; index++) begin
          lit = (row == 0 && index == WORDS_PER_ROW - 1) ? {16'hffff, 48'h0} : 64'h0;
          push_word(region_word(start_code(row, index), 0, 5, lit));
        end
      end
      poll_busy_through_drain();
      wait_drain();
      if (received_words - words_before != OUTPUT_WORDS_PER_PLANE) fail($sformatf("lone plane gave %0d words", received_words - words_before));
      check_counters(0, 1);

      // A plane followed by a disable
      use_choices('{0}, '{6});
      words_before = received_words;
      push_plane();
      wait_accepted(accepted_words + 300);
      write_ctrl(0);
      check_status(1, 1);
      wait_drain();
      if (received_words - words_before != OUTPUT_WORDS_PER_PLANE) fail($sformatf("plane before the disable gave %0d words", received_words - words_before));
      check_counters(0, 0);

      // Disabled: a plane start waits
      words_before = received_words;
      push_rows(0, 2);
      wait_cycles(400);
      if (received_words != words_before) fail("output words while the engine was disabled");
      read_expect(ADDR_PLANES_IN, 2);
      check_status(0, 0);
      write_ctrl(1);
      wait_drain();
      check_counters(1, 1);
    endtask

    // STATUS.BUSY read over and over from the last input word until after the last output word. It
    // must be set in every read that ends before the last word leaves, and clear a few cycles after.
    task poll_busy_through_drain();
      longint read_start [$];
      longint read_end [$];
      bit busy_seen [$];
      logic [31:0] value;
      logic [1:0] resp;
      longint drained;

      wait_source_empty();
      drained = -1;
      while (drained < 0 || cycle < drained + 40) begin
        axi_read(ADDR_STATUS, value, resp);
        read_start.push_back(u_axi.read_handshake_cycle);
        read_end.push_back(cycle);
        busy_seen.push_back(value[STATUS_BUSY]);
        if (drained < 0 && source.size() == 0 && model.expected.size() == 0) drained = last_output_cycle;
        if (cycle > watchdog_cycles - 1000) break;
      end
      foreach (busy_seen[i]) begin
        if (read_end[i] < drained && !busy_seen[i]) fail($sformatf("STATUS.BUSY read as 0 at cycle %0d with output words still to leave", read_end[i]));
        if (read_start[i] > drained + 8 && busy_seen[i]) fail($sformatf("STATUS.BUSY still 1 at cycle %0d, %0d cycles after the last output word", read_start[i], read_start[i] - drained));
      end
    endtask

    // TEST: CORE RESET
    task test_core_reset();
      logic [31:0] old_value;
      logic [31:0] new_value;

      random_slot(1);
      random_slot(2);
      for (int lane = 0; lane < 4; lane++) begin
        write_lane(2, 230, lane, $urandom());
        write_lane(0, 231, lane, $urandom());
      end
      use_choices('{0, 1}, '{0, 1});
      set_zone(0, 2);
      set_zone(13, 1);
      write_ctrl(1);

      push_plane();
      wait_accepted(200);
      if (received_words == 0) fail("no output before the reset");

      // KERNEL-WINDOW WRITE IN FLIGHT WHEN THE CORE RESET ASSERTS
      old_value = model.lane_value(2, 230, 1);
      new_value = ~old_value;
      fork
        axi_write(kernel_address(2, 230, 1), new_value, RESP_SLVERR);
        begin
          wait_write_handshake();
          @(posedge core_clk);
          pulse_resets(1, 0, 16);
          first_access_after_core_reset(1, 6, 0);
        end

        // New plane start offered through the reset, so that it is there on the first cycle after it
        begin
          wait_write_handshake();
          wait_cycles(3);
          push_rows(0, 4);
          read_expect(ADDR_STATUS, 32'h1, 32'h1);
        end
      join
      settle_lane(2, 230, 1, old_value, new_value);
      read_expect(ADDR_CTRL, 32'h1, 32'h1);
      check_zone(0);
      check_zone(13);
      wait_drain();
      check_counters(1, 1);

      // CORE RESET DURING REGISTER TRAFFIC
      push_word(region_word(CODE_RESERVED, 0, 0, 64'h0));
      push_rows(4, 2);
      wait_source_empty();
      wait_cycles(40);
      check_status(1, 1);
      @(negedge core_clk);
      old_value = model.lane_value(0, 231, 2);
      fork
        pulse_resets(1, 0, 16);
        axi_write(kernel_address(0, 231, 2), ~old_value, RESP_SLVERR, 4'hf, 1);
        read_expect(ADDR_STATUS, 32'h1, 32'h0000_3f01, RESP_OKAY, 1);
      join
      check_lane(0, 231, 2);
      read_expect(ADDR_CTRL, 32'h1, 32'h1);
      wait_cycles(8);
      check_counters(0);

      push_rows(0, 2);
      wait_drain();
      check_counters(1, 1);
    endtask

    task wait_write_handshake();
      int count;
      count = u_axi.write_handshakes;
      while (u_axi.write_handshakes == count) @(posedge core_clk or u_axi.write_handshakes);
    endtask

    task wait_read_handshake();
      int count;
      count = u_axi.read_handshakes;
      while (u_axi.read_handshakes == count) @(posedge core_clk or u_axi.read_handshakes);
    endtask

    // Kernel-window reads from the edge on which the core reset ends: SLVERR until the core side is out of reset,
    // then the word's own data
    task first_access_after_core_reset(input int sram, input int word, input int lane);
      logic [31:0] data;
      logic [1:0] resp;
      int refused;
      refused = 0;
      forever begin
        axi_read(kernel_address(sram, word, lane), data, resp, 1);
        if (resp == RESP_OKAY) break;
        refused++;
        if (refused > 4) begin
          fail("kernel window still refused 4 reads after the core reset ended");
          return;
        end
      end
      if (data != model.lane_value(sram, word, lane)) fail($sformatf("first kernel-window read after the core reset: %h, expected %h", data, model.lane_value(sram, word, lane)));
    endtask

    // TEST: CFG RESET
    task test_cfg_reset();
      logic [31:0] data;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [1:0] resp;
      bit done;
      int sram;
      int word;
      int lane;

      for (int slot = 1; slot <= 3; slot++) random_slot(slot);
      for (int word_index = 232; word_index < 236; word_index++) begin
        for (int lane_index = 0; lane_index < 4; lane_index++) write_lane(word_index % 4, word_index, lane_index, $urandom());
      end

      // Each lane of words 240 to 243 carries its word and lane number, so that a read answered with
      // another lane's data is told apart
      for (int word_index = 240; word_index < 244; word_index++) begin
        for (int lane_index = 0; lane_index < 4; lane_index++) write_lane(word_index % 4, word_index, lane_index, {8'(word_index), 8'(lane_index), 16'($urandom())});
      end

      use_choices('{0, 0, 1}, '{0, 4, 0});
      set_zone(0, 2);
      set_zone(4, 3);
      set_zone(12, 1);
      new_slot_each_word = 1;
      write_ctrl(1);

      push_plane();
      wait_accepted(60);

      // KERNEL-WINDOW READ PENDING WHEN THE CFG RESET ASSERTS
      // The loader reads on every word here, so the access may still wait inside when the reset comes.
      for (int delay = 0; delay < 8; delay++) begin
        sram = delay % 4;
        word = 6 + 6 * (delay % 3) + delay % 6;
        lane = (delay + 1) % 4;
        done = 0;
        fork
          u_axi.master.read(kernel_address(sram, word, lane), 1, data, resp, done);
          begin
            wait_read_handshake();
            repeat (delay) @(posedge core_clk);
            pulse_resets(0, 1, 32);
          end
        join
        if (done && (resp != RESP_OKAY || data != model.lane_value(sram, word, lane))) fail("kernel-window read that finished before the cfg reset returned wrong data");

        // Another word, read from the first cycle after the reset
        check_lane((sram + 1) % 4, 23 - word % 6, 3 - lane, 1);
      end

      // KERNEL-WINDOW WRITE PENDING WHEN THE CFG RESET ASSERTS
      for (int delay = 0; delay < 6; delay++) begin
        word = 232 + delay % 4;
        sram = word % 4;
        lane = delay % 4;
        old_value = model.lane_value(sram, word, lane);
        new_value = ~old_value;
        done = 0;
        fork
          u_axi.master.write(kernel_address(sram, word, lane), new_value, 4'hf, 1, resp, done);
          begin
            wait_write_handshake();
            repeat (delay) @(posedge core_clk);
            pulse_resets(0, 1, 32);
          end
        join
        check_lane(sram, 6 + delay, lane, 1);
        if (done && resp == RESP_OKAY) check_lane_value(sram, word, lane, new_value);
        else settle_lane(sram, word, lane, old_value, new_value);
      end

      // KERNEL-WINDOW ACCESS ACROSS A CFG RESET, THEN A NEW ACCESS
      // Kinds: bit 1 the first access writes, bit 0 the second one writes
      for (int kind = 0; kind < 4; kind++) begin
        for (int offset = 0; offset < 8; offset++) access_across_cfg_reset(kind[1], kind[0], 4 + offset % 3, offset);
      end

      read_expect(ADDR_CTRL, 32'h0, 32'h1);
      for (int entry = 0; entry < ZONE_ENTRIES; entry++) check_zone(entry);
      check_status(1, 1);

      // The plane in flight finishes with the table taken at its start, then the engine stops
      wait_drain();
      check_counters(0, 0);
      enable_reset_phases();

      use_choices('{0, 0, 0}, '{1, 2, 3});
      push_rows(0, 2);
      wait_cycles(300);
      read_expect(ADDR_PLANES_IN, 1);
      write_ctrl(1);
      wait_drain();
      check_counters(1, 1);
    endtask

    // A kernel-window access is cut off by a cfg reset of minimum length, hold core cycles after its
    // address handshake, while the core side still works on it. It gives no response. A second access
    // to another lane starts offset cfg cycles after the reset ends and must be performed and
    // answered with its own data, whatever the core side delivers for the first one meanwhile.
    task access_across_cfg_reset(input bit first_write, input bit second_write, input int hold, input int offset);
      int first_sram;
      int first_word;
      int first_lane;
      int second_sram;
      int second_word;
      int second_lane;
      logic [15:0] second_address;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] second_value;
      logic [31:0] data;
      logic [1:0] first_resp;
      logic [1:0] resp;
      bit first_done;
      bit done;
      string first_kind;
      string second_kind;
      string what;

      first_word = 240 + (hold + offset) % 4;
      first_sram = first_word % 4;
      first_lane = offset % 4;
      second_word = 240 + (hold + offset + 1) % 4;
      second_sram = second_word % 4;
      second_lane = (offset + 2) % 4;
      second_address = kernel_address(second_sram, second_word, second_lane);
      old_value = model.lane_value(first_sram, first_word, first_lane);
      new_value = ~old_value;
      first_kind = "read";
      if (first_write) first_kind = "write";
      second_kind = "read";
      if (second_write) second_kind = "write";
      what = $sformatf("kernel-window %s %0d cfg cycles after a cfg reset that cut off a %s", second_kind, offset, first_kind);

      // FIRST ACCESS
      first_done = 0;
      fork
        if (first_write) u_axi.master.write(kernel_address(first_sram, first_word, first_lane), new_value, 4'hf, 1, first_resp, first_done);
        else u_axi.master.read(kernel_address(first_sram, first_word, first_lane), 1, data, first_resp, first_done);
        begin
          if (first_write) wait_write_handshake();
          else wait_read_handshake();
          repeat (hold) @(posedge core_clk);
          pulse_resets(0, 1, 32);
        end
      join
      if (first_done && !first_write && (first_resp != RESP_OKAY || data != old_value)) fail("kernel-window read that finished before the cfg reset returned wrong data");

      // SECOND ACCESS
      repeat (offset) @(posedge cfg_clk);
      if (second_write) begin
        second_value = ~model.lane_value(second_sram, second_word, second_lane);
        u_axi.master.write(second_address, second_value, 4'hf, 1, resp, done);
        if (!done) fail($sformatf("%s was cut short", what));
        else if (resp != RESP_OKAY) fail($sformatf("%s: BRESP %b, expected OKAY", what, resp));
        model.write_lane(second_sram, second_word, second_lane, second_value, 4'hf);
      end
      u_axi.master.read(second_address, 1, data, resp, done);
      if (second_write) what = {what, ", read back"};
      if (!done) fail($sformatf("%s was cut short", what));
      else if (resp != RESP_OKAY) fail($sformatf("%s: RRESP %b, expected OKAY", what, resp));
      else if (data != model.lane_value(second_sram, second_word, second_lane)) begin
        fail($sformatf("%s: %h, expected %h (the cut-off access's lane held %h)", what, data, model.lane_value(second_sram, second_word, second_lane),
                       old_value));
      end

      // FIRST LANE AFTERWARDS
      if (!first_write) check_lane(first_sram, first_word, first_lane);
      else if (first_done && first_resp == RESP_OKAY) check_lane_value(first_sram, first_word, first_lane, new_value);
      else settle_lane(first_sram, first_word, first_lane, old_value, new_value);
    endtask

    // Between planes the block takes words only while ENABLE is set, and a cfg reset clears ENABLE
    // as it asserts. The reset is asserted under a steady stream of reserved-code words, once just
    // before a cfg_clk rising edge and once just after one. The engine runs on core_clk alone and
    // the reset does not wait for a cfg_clk edge, so both must let the same number of words in.
    task enable_reset_phases();
      int taken [2];
      int count;

      for (int phase = 0; phase < 2; phase++) begin
        write_ctrl(1);
        wait_cycles(16);
        for (int index = 0; index < 12; index++) push_word(region_word(CODE_RESERVED, 0, 0, 64'h0));
        wait_accepted(accepted_words + 4);

        // pulse_resets asserts on the next falling edge, before a cfg_clk rising edge on one pass and
        // after one on the other
        @(negedge core_clk);
        if (cfg_high == phase[0]) @(negedge core_clk);
        count = accepted_words;
        pulse_resets(0, 1, 32);
        taken[phase] = accepted_words - count;
        if (taken[phase] < 1 || taken[phase] > 4) fail($sformatf("%0d words were taken after a cfg reset between planes", taken[phase]));

        // The words left over wait for ENABLE
        read_expect(ADDR_CTRL, 32'h0, 32'h1);
        write_ctrl(1);
        wait_source_empty();
        wait_cycles(16);
        check_counters(0, 1);
      end
      $display("words taken from the edge before a cfg reset between planes: %0d before a cfg_clk rising edge, %0d after one", taken[0], taken[1]);
      if (taken[0] != taken[1]) fail("the words taken after a cfg reset depend on the phase of cfg_clk");
      write_ctrl(0);
    endtask

    // TEST: BOTH RESETS
    task test_both_resets();
      int kind;
      int delay;
      int sram;
      int word;
      int lane;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] data;
      logic [1:0] resp;
      bit done;

      random_slot(1);
      random_slot(2);
      for (int target = 0; target < 8; target++) begin
        for (int lane_index = 0; lane_index < 4; lane_index++) write_lane(target % 4, 216 + target, lane_index, $urandom());
      end

      // Kinds: 0 kernel-window write, 1 W1C, 2 kernel-window read, 3 at a random cycle
      for (int iteration = 0; iteration < 16; iteration++) begin
        kind = (iteration < 6) ? 0 : (iteration < 10) ? 1 : (iteration < 14) ? 2 : 3;
        delay = (iteration < 6) ? iteration : (iteration < 10) ? iteration - 6 : (iteration < 14) ? iteration - 10 : 0;

        // RANDOM START STATE
        use_choices('{0, 0}, '{1, 2});
        change_percent = 40;
        write_ctrl(1);
        set_zone(35, 7);
        ready_mode = READY_RANDOM;
        ready_percent = 70;
        push_rows(0, 1);
        push_word(region_word(CODE_RESERVED, 0, 1, 64'h0));
        push_rows(1, 1, $urandom_range(2, 15));
        if ($urandom_range(0, 1) == 1) push_word(region_word(CODE_NONE, 0, 1, 64'h0));
        push_rows(2, 1, $urandom_range(1, 10));
        wait_cycles($urandom_range(150, 450));

        sram = iteration % 4;
        word = 216 + (iteration % 8);
        lane = $urandom_range(0, 3);
        old_value = model.lane_value(sram, word, lane);
        new_value = $urandom();
        done = 0;
        if (kind == 3) delay = $urandom_range(0, 40);
        fork
          case (kind)
            0: u_axi.master.write(kernel_address(sram, word, lane), new_value, 4'hf, 1, resp, done);
            1: u_axi.master.write(ADDR_STATUS, 32'h3f00, 4'hf, 1, resp, done);
            2: u_axi.master.read(kernel_address(sram, word, lane), 1, data, resp, done);
            default: ;
          endcase
          begin
            if (kind == 0 || kind == 1) wait_write_handshake();
            if (kind == 2) wait_read_handshake();
            repeat (delay) @(posedge core_clk);
            pulse_resets(1, 1, 32);
          end
        join
        ready_mode = READY_ALWAYS;

        // FIRST ACCESS AFTER THE RESETS, THEN THE RESET STATE
        read_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, RESP_OKAY, 1);
        read_expect(ADDR_CTRL, 32'h0, 32'h1);
        check_zone(35);
        read_expect(ADDR_STATUS, 32'h0, 32'h0000_3f07);
        read_expect(ADDR_PLANES_IN, 0);
        read_expect(ADDR_PLANES_OUT, 0);
        read_expect(ADDR_ERRORS, 0);
        case (kind)
          0: begin
            if (done && resp == RESP_OKAY) check_lane_value(sram, word, lane, new_value);
            else settle_lane(sram, word, lane, old_value, new_value);
          end
          2: begin
            if (done && (resp != RESP_OKAY || data != old_value)) fail("kernel-window read that finished before the resets returned wrong data");
            check_lane(((iteration + 3) % 8) % 4, 216 + ((iteration + 3) % 8), (lane + 1) % 4);
          end
          default: ;
        endcase
      end

      test_mode_registers();

      use_choices('{0, 0}, '{1, 2});
      write_ctrl(1);
      push_rows(0, 2);
      wait_drain();
      check_counters(1, 1);
    endtask

    // In test mode cfg_clk follows core_clk and the reset synchronizers are bypassed. The mode is
    // changed only while both resets are asserted.
    task test_mode_registers();
      @(negedge core_clk);
      core_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      model.cfg_reset();
      repeat (32) @(negedge core_clk);
      test_mode = 1'b1;
      repeat (4) @(negedge core_clk);
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;

      for (int half = 0; half < 16; half++) begin
        @(posedge core_clk);
        #(period_ns / 4.0);
        if (cfg_clk !== 1'b1) fail("in test mode cfg_clk is low while core_clk is high");
        @(negedge core_clk);
        #(period_ns / 4.0);
        if (cfg_clk !== 1'b0) fail("in test mode cfg_clk is high while core_clk is low");
      end
      read_expect(ADDR_ID, ID_VALUE);
      read_expect(ADDR_CTRL, 32'h0, 32'h1);
      set_zone(3, 17);
      check_zone(3);
      check_zone(4);
      write_ctrl(1);
      read_expect(ADDR_CTRL, 32'h1, 32'h1);

      @(negedge core_clk);
      core_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      model.cfg_reset();
      repeat (4) @(negedge core_clk);
      test_mode = 1'b0;
      repeat (32) @(negedge core_clk);
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      wait_cycles(16);
      read_expect(ADDR_CTRL, 32'h0, 32'h1);
      check_zone(3);
    endtask

    task check_lane_value(input int sram, input int word, input int lane, input logic [31:0] value);
      model.write_lane(sram, word, lane, value, 4'hf);
      check_lane(sram, word, lane);
    endtask

    // TEST: REWRITE
    task test_rewrite();
      logic [31:0] data;

      random_slot(0);
      random_slot(9);
      use_choices('{0}, '{0});
      write_ctrl(1);

      // The tiles keep the copy loaded at the plane start when slot 0 changes under a running plane
      push_plane();
      wait_accepted(150);
      random_taps(0);
      write_slot_word(0, 1, 2);
      write_slot_word(0, 3, 5);
      write_ctrl(0);
      wait_drain();
      check_counters(0, 0);

      // Rewrite while disabled, then the next plane must use the new taps
      random_taps(0);
      write_slot(0);
      write_ctrl(1);
      push_rows(0, 6);
      wait_accepted(accepted_words + 40);

      // A long output stall with kernel-window traffic under it
      ready_mode = READY_OFF;
      wait_cycles(200);
      for (int access = 0; access < 6; access++) check_lane(access % 4, 54 + access, access % 4);
      data = $urandom();
      write_lane(2, 240, 0, data);
      check_lane(2, 240, 0);
      wait_cycles(3000);
      for (int access = 0; access < 4; access++) check_lane(3 - access, 56 + access, access);
      ready_mode = READY_ALWAYS;
      wait_drain();
      check_counters(1, 1);
    endtask

    // TEST: VECTORS
    // The reference model's plane A, checked against its expected file and against the bench model
    task test_vectors();
      int input_count;
      bit slot_used [SLOTS];
      int color;
      int zone;
      int writes;

      foreach (kernel_lines[index]) kernel_lines[index] = {4'hf, 128'h0};
      foreach (zone_lines[index]) zone_lines[index] = 8'hff;
      foreach (input_lines[index]) input_lines[index] = {4'hf, 72'h0};
      foreach (expected_lines[index]) expected_lines[index] = {4'hf, 256'h0};
      $readmemh("tests/cases/plane_a_kernels.hex", kernel_lines);
      $readmemh("tests/cases/plane_a_zone.hex", zone_lines);
      $readmemh("tests/cases/plane_a_input.hex", input_lines);
      $readmemh("tests/cases/plane_a_expected.hex", expected_lines);

      for (int index = 0; index < 1025; index++) begin
        if ((kernel_lines[index][131:128] != 0) != (index >= 1024)) fail("plane_a_kernels.hex does not hold 1,024 words");
      end
      for (int index = 0; index < 37; index++) begin
        if ((zone_lines[index] > 35) != (index >= 36)) fail("plane_a_zone.hex does not hold 36 slots");
      end
      for (int index = 0; index < 8161; index++) begin
        if ((expected_lines[index][259:256] != 0) != (index >= 8160)) fail("plane_a_expected.hex does not hold 8,160 words");
      end
      input_count = 0;
      while (input_count < 507 && input_lines[input_count][75:72] == 0) input_count++;
      if (input_count == 0 || input_count == 507) fail("plane_a_input.hex has no end or no words");

      // Only the slots that the plane reaches are written, to keep the run short
      foreach (slot_used[slot]) slot_used[slot] = 0;
      for (int index = 0; index < input_count; index++) begin
        color = int'(input_lines[index][69:68]);
        zone = int'(input_lines[index][67:64]);
        if (color > 2 || zone > 11) slot_used[0] = 1;
        else slot_used[int'(zone_lines[12 * color + zone])] = 1;
      end
      writes = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_used[slot]) begin
          for (int sram = 0; sram < 4; sram++) begin
            for (int offset = 0; offset < 6; offset++) begin
              for (int lane = 0; lane < 4; lane++) begin
                write_lane(sram, 6 * slot + offset, lane, kernel_lines[256 * sram + 6 * slot + offset][32 * lane +: 32]);
                writes++;
              end
            end
          end
        end
      end
      for (int entry = 0; entry < ZONE_ENTRIES; entry++) set_zone(entry, int'(zone_lines[entry]));
      $display("vectors: %0d input words, %0d kernel-window writes", input_count, writes);
      write_ctrl(1);

      reference_words.delete();
      for (int index = 0; index < 8160; index++) reference_words.push_back(expected_lines[index][255:0]);
      reference_on = 1;
      reference_next = 0;
      for (int index = 0; index < input_count; index++) push_word(input_lines[index][71:0]);
      wait_drain();
      if (reference_next != 8160) fail($sformatf("%0d of the 8,160 reference words were checked", reference_next));
      reference_on = 0;
      check_counters(0, 1);
    endtask

    // PLANE BOUNDARIES
    // Every word is color 0, zone 7, and ZONE[7] selects slot 4 until a test writes 9. Each test
    // leaves a one-row plane C in flight, which the next test's first plane start pads.
    task boundary_setup();
      bit differ;
      if (!model.slot_known(4)) random_slot(4);
      if (!model.slot_known(9)) random_slot(9);
      differ = 0;
      for (int r = 0; r < 16; r++) begin
        for (int n = 0; n < 16; n++) if (slot_taps[4][r][n] != slot_taps[9][r][n]) differ = 1;
      end
      if (!differ) fail("bench: slots 4 and 9 hold the same kernel");
      set_zone(7, 4);
      use_choices('{0}, '{7});
      new_slot_each_word = 0;
      source_idle_percent = 0;
      hold_plane_start = 0;
      ready_mode = READY_ALWAYS;
      u_axi.delay_max = 1;
      write_ctrl(1);
    endtask

    task wait_plane_start(input int plane, output longint taken, input int limit = 20000);
      longint start;
      start = cycle;
      taken = -1;
      while (!model.plane_start_cycle.exists(plane)) begin
        @(negedge core_clk);
        if (cycle - start > longint'(limit)) begin
          fail($sformatf("plane %0d: its plane-start word was not taken in %0d cycles", plane, limit));
          return;
        end
      end
      taken = model.plane_start_cycle[plane];
    endtask

    // The model takes a new zone entry only after the write answers, so no plane start may be taken
    // in between.
    task timed_write(input string what, input logic [15:0] address, input logic [31:0] data, input longint at,
                     input longint base);
      logic [1:0] resp;
      bit done;
      int starts;

      starts = model.planes_started;
      u_axi.master.write(address, data, 4'hf, 1, resp, done, at);
      if (!done) fail($sformatf("%s was cut short", what));
      else if (resp != RESP_OKAY) fail($sformatf("%s: BRESP %b, expected OKAY", what, resp));
      if (model.planes_started != starts) fail($sformatf("bench: a plane-start word was taken while %s was in flight", what));

      @(negedge core_clk);
      if (aw_valid_cycle != at) fail($sformatf("bench: %s was presented at cycle %0d, not at %0d", what, aw_valid_cycle, at));
      $display("%s presented at cycle %0d (T+%0d), its address taken at cycle %0d (T+%0d), answered at cycle %0d (T+%0d)", what,
               aw_valid_cycle, aw_valid_cycle - base, aw_taken_cycle, aw_taken_cycle - base, b_taken_cycle, b_taken_cycle - base);
    endtask

    // The plane's last output word must leave within limit cycles of the take of its start word
    task wait_plane_out(input int plane, input string name, input longint limit);
      logic [31:0] planes_in;
      logic [31:0] planes_done;
      logic [1:0] resp;
      longint taken;
      int words;

      taken = model.plane_start_cycle[plane];
      while (!plane_end_cycle.exists(plane) && cycle < taken + limit) @(negedge core_clk);
      if (plane_end_cycle.exists(plane)) return;

      words = plane_words.exists(plane) ? plane_words[plane] : 0;
      axi_read(ADDR_PLANES_IN, planes_in, resp);
      axi_read(ADDR_PLANES_OUT, planes_done, resp);
      fail($sformatf("plane %s (plane %0d): %0d of its 8,160 output words left in the %0d cycles after its plane-start word was taken at cycle %0d; %0d words taken from that one on; PLANES_IN %0d with %0d plane-start words taken, PLANES_OUT %0d with %0d planes received",
                     name, plane, words, limit, taken, accepted_words - plane_start_word[plane], planes_in, model.planes_started,
                     planes_done, planes_out));
    endtask

    task check_plane_words(input int plane, input string name, input int count);
      int words;
      words = plane_words.exists(plane) ? plane_words[plane] : 0;
      if (words != count) fail($sformatf("plane %s (plane %0d): %0d output words, expected %0d", name, plane, words, count));
    endtask

    // TEST: ZONE TABLE BEHIND A FULL PLANE
    task test_zone_behind_plane();
      int plane_a;
      longint taken;

      boundary_setup();
      plane_a = model.plane_serial + 1;
      push_plane();
      push_plane();
      wait_plane_start(plane_a + 1, taken);
      if (taken < 0) return;

      timed_write("ZONE[7] = 9", zone_address(7), 32'd9, taken + 16, taken);
      model.zone_table[7] = 9;
      push_rows(0, 1);
      wait_drain();
      check_plane_words(plane_a, "A", OUTPUT_WORDS_PER_PLANE);
      check_plane_words(plane_a + 1, "B", OUTPUT_WORDS_PER_PLANE);
      check_plane_words(plane_a + 2, "C", OUTPUT_WORDS_PER_ROW);
      check_counters(1, 1);
    endtask

    // TEST: ZONE TABLE DURING PADDING
    task test_zone_during_padding();
      int plane_a;
      longint taken;

      boundary_setup();
      plane_a = model.plane_serial + 1;
      push_rows(0, 1);
      push_plane();
      wait_plane_start(plane_a + 1, taken);
      if (taken < 0) return;

      timed_write("ZONE[7] = 9", zone_address(7), 32'd9, taken + $urandom_range(2000, 5000), taken);
      model.zone_table[7] = 9;
      if (plane_end_cycle.exists(plane_a)) fail($sformatf("bench: A's padding ended at cycle %0d, before the zone-table write was answered", plane_end_cycle[plane_a]));
      push_rows(0, 1);
      wait_drain();
      check_plane_words(plane_a, "A", OUTPUT_WORDS_PER_PLANE);
      check_plane_words(plane_a + 1, "B", OUTPUT_WORDS_PER_PLANE);
      check_plane_words(plane_a + 2, "C", OUTPUT_WORDS_PER_ROW);
      check_counters(1, 1);
    endtask

    // TEST: ENABLE BEHIND A FULL PLANE
    task test_enable_behind_plane();
      int plane_a;
      longint taken;

      boundary_setup();
      plane_a = model.plane_serial + 1;
      push_plane();
      push_plane();
      wait_plane_start(plane_a + 1, taken);
      if (taken < 0) return;

      timed_write("CTRL = 0", ADDR_CTRL, 32'h0, taken + 10, taken);
      push_rows(0, 1);
      disabled_plane_waits(plane_a, taken);
    endtask

    // TEST: ENABLE DURING PADDING
    task test_enable_during_padding();
      int plane_a;
      longint taken;

      boundary_setup();
      plane_a = model.plane_serial + 1;
      push_rows(0, 1);
      push_plane();
      wait_plane_start(plane_a + 1, taken);
      if (taken < 0) return;

      timed_write("CTRL = 0", ADDR_CTRL, 32'h0, taken + $urandom_range(2300, 2500), taken);
      if (plane_end_cycle.exists(plane_a)) fail($sformatf("bench: A's padding ended at cycle %0d, before the CTRL write was answered", plane_end_cycle[plane_a]));
      push_rows(0, 1);
      disabled_plane_waits(plane_a, taken);
    endtask

    // B started with ENABLE 1 and must finish, with ACTIVE 1 while it runs. C then waits for ENABLE.
    task disabled_plane_waits(input int plane_a, input longint taken);
      logic [31:0] status;
      logic [1:0] resp;
      longint status_cycle;
      int received;
      int taken_c;

      // PLANE B
      while (cycle < taken + 4000) @(negedge core_clk);
      axi_read(ADDR_STATUS, status, resp);
      status_cycle = cycle;
      wait_plane_out(plane_a + 1, "B", 3 * PLANE_CYCLE_LIMIT);
      check_plane_words(plane_a, "A", OUTPUT_WORDS_PER_PLANE);
      check_plane_words(plane_a + 1, "B", OUTPUT_WORDS_PER_PLANE);
      if (resp != RESP_OKAY || !status[STATUS_ACTIVE]) fail($sformatf("STATUS read at cycle %0d, during B: %h (RRESP %b), ACTIVE expected 1", status_cycle, status, resp));

      // PLANE C WHILE DISABLED
      received = received_words;
      wait_cycles(2000);
      if (received_words != received) fail($sformatf("%0d output words (of plane C) in the 2,000 cycles after B while ENABLE was 0", received_words - received));
      read_expect(ADDR_CTRL, 32'h0, 32'h1);
      read_expect(ADDR_PLANES_OUT, planes_out);
      check_status(-1, 0);
      taken_c = plane_start_word.exists(plane_a + 2) ? accepted_words - plane_start_word[plane_a + 2] : 0;
      $display("plane C: %0d of its 15 words taken and none sent while ENABLE was 0", taken_c);

      write_ctrl(1);
      wait_drain();
      check_plane_words(plane_a + 2, "C", OUTPUT_WORDS_PER_ROW);
      check_counters(1, 1);
    endtask

    // TEST: AXI ORDER
    // The sweep with BREADY high must include the edge at which the first write's BVALID is high
    task test_axi_order();
      int hits [2];
      bit at_bvalid;

      for (int index = 0; index < 4; index++) begin
        write_write_read_case(0, 2, $urandom_range(8, 28), at_bvalid);
        write_write_read_case(1, 2, $urandom_range(8, 28), at_bvalid);
      end

      hits = '{0, 0};
      for (int offset = 1; offset <= 10; offset++) begin
        for (int zone = 0; zone < 2; zone++) begin
          write_write_read_case(zone[0], offset, 0, at_bvalid);
          hits[zone] += int'(at_bvalid);
        end
      end
      $display("write and read presented at the first write's BVALID: %0d times to a kernel lane, %0d to a zone entry", hits[0], hits[1]);
      if (hits[0] == 0 || hits[1] == 0) fail("bench: the write and the read were never presented at the first write's BVALID");
    endtask

    task write_write_read_case(input bit zone, input int offset, input int hold, output bit at_bvalid);
      int sram;
      int word;
      int lane;
      int entry;
      logic [15:0] address;
      logic [31:0] first;
      logic [31:0] second;
      logic [1:0] first_resp;
      logic [1:0] second_resp;
      logic [31:0] data;
      logic [1:0] resp;
      int edge_seen [9];
      bit done;
      string target;
      string bready_text;
      string what;

      if (zone) begin
        entry = $urandom_range(24, 35);
        first = $urandom_range(0, 35);
        second = (first + $urandom_range(1, 35)) % 36;
        address = zone_address(entry);
        target = "zone entry";
      end else begin
        sram = $urandom_range(0, 3);
        word = $urandom_range(244, 255);
        lane = $urandom_range(0, 3);
        first = $urandom();
        second = ~first;
        address = kernel_address(sram, word, lane);
        target = "kernel lane";
      end

      u_axi.master.write_write_read(address, first, second, offset, hold, first_resp, second_resp, data, resp, edge_seen, done);
      at_bvalid = done && edge_seen[8] <= offset && edge_seen[5] >= offset;
      bready_text = (hold == 0) ? "BREADY high" : $sformatf("BREADY low for %0d cfg cycles after BVALID", hold);
      what = $sformatf("%s %h: write of %h at cfg edge 0 (BVALID at %0d, B at %0d, %s), write of %h and read presented at edge %0d",
                       target, address, first, edge_seen[8], edge_seen[5], bready_text, second, offset);
      if (!done) begin
        fail($sformatf("%s: cut short", what));
        return;
      end
      if (first_resp != RESP_OKAY || second_resp != RESP_OKAY || resp != RESP_OKAY) begin
        fail($sformatf("%s: BRESP %b and %b, RRESP %b, expected OKAY", what, first_resp, second_resp, resp));
      end else if (data != second) begin
        fail($sformatf("%s: the read returned %h, expected %h (AR taken at edge %0d, the second write's AW at %0d and W at %0d, R at %0d, B at %0d)",
                       what, data, second, edge_seen[4], edge_seen[2], edge_seen[3], edge_seen[7], edge_seen[6]));
      end

      if (zone) begin
        model.zone_table[entry] = second;
        check_zone(entry);
      end else begin
        model.write_lane(sram, word, lane, second, 4'hf);
        check_lane(sram, word, lane);
      end
    endtask

    // RUN
    task finish_run();
      wait_cycles(4);
      $display("%s: %0d words taken, %0d output words checked, %0d planes completed, %0d cycles", test_name, accepted_words,
               received_words, planes_checked, cycle);
      if (model.expected.size() != 0) fail($sformatf("%0d expected output words never arrived", model.expected.size()));
      if (error_count == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endtask

    function longint watchdog_for(input string name);
      case (name)
        "workload": return 60000;
        "backpressure": return 60000;
        "single_drops": return 40000;
        "zones": return 40000;
        "errors": return 80000;
        "axi": return 50000;
        "lone_plane": return 60000;
        "core_reset": return 40000;
        "cfg_reset": return 50000;
        "both_resets": return 60000;
        "rewrite": return 60000;
        "vectors": return 100000;
        "zone_behind_plane": return 50000;
        "zone_during_padding": return 50000;
        "enable_behind_plane": return 50000;
        "enable_during_padding": return 50000;
        "axi_order": return 20000;
        default: return 20000;
      endcase
    endfunction

    // A run may name several tests, separated by commas, which then run one after the other
    function void split_names(input string text, output string names [$]);
      int first;
      names.delete();
      first = 0;
      for (int index = 0; index <= text.len(); index++) begin
        if (index == text.len() || text[index] == ",") begin
          names.push_back(text.substr(first, index - 1));
          first = index + 1;
        end
      end
    endfunction

    task run_test(input string name);
      case (name)
        "workload": test_workload();
        "backpressure": test_backpressure();
        "single_drops": test_single_drops();
        "zones": test_zones();
        "errors": test_errors();
        "axi": test_axi();
        "lone_plane": test_lone_plane();
        "core_reset": test_core_reset();
        "cfg_reset": test_cfg_reset();
        "both_resets": test_both_resets();
        "rewrite": test_rewrite();
        "vectors": test_vectors();
        "zone_behind_plane": test_zone_behind_plane();
        "zone_during_padding": test_zone_during_padding();
        "enable_behind_plane": test_enable_behind_plane();
        "enable_during_padding": test_enable_during_padding();
        "axi_order": test_axi_order();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

  endclass

  psf_tb_runner runner;

  initial begin
    int seed;
    string names [$];
    longint test_start;

    model = new();
    runner = new();
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("max_errors=%d", error_limit));
    runner.split_names(test_name, names);
    watchdog_cycles = 0;
    foreach (names[index]) watchdog_cycles += runner.watchdog_for(names[index]);
    void'($value$plusargs("watchdog=%d", watchdog_cycles));

    // POWER-UP RESET, BOTH TOGETHER
    // The resets fall after time 0, so that registers with an asynchronous reset see the edge
    // whatever state they start in.
    #(period_ns / 4.0);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (40) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    @(posedge core_clk);
    checks_on = 1;
    u_axi.monitor_on = 1;
    repeat (8) @(posedge core_clk);

    foreach (names[index]) begin
      test_start = cycle;
      runner.run_test(names[index]);
      if (names.size() > 1) $display("%s: cycles %0d to %0d", names[index], test_start, cycle);
    end
    runner.finish_run();
  end

endmodule
