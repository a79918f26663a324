package psf_tb_pkg;

  // GEOMETRY
  localparam int REGION_ROWS = 34;
  localparam int REGION_COLUMNS = 60;
  localparam int WORDS_PER_ROW = 15;
  localparam int MAP_ROWS = 270;
  localparam int OUTPUT_WORDS_PER_ROW = 240;
  localparam int OUTPUT_WORDS_PER_PLANE = 8160;
  localparam int SLOTS = 36;
  localparam int ZONE_ENTRIES = 36;
  localparam int SUM_ROWS = 8 * (REGION_ROWS - 1) + 16;
  localparam int SUM_COLUMNS = 8 * (REGION_COLUMNS - 1) + 16;
  localparam int PLANE_CYCLE_LIMIT = 8300;

  // START CODES
  localparam logic [1:0] CODE_NONE = 2'b00;
  localparam logic [1:0] CODE_ROW = 2'b01;
  localparam logic [1:0] CODE_RESERVED = 2'b10;
  localparam logic [1:0] CODE_PLANE = 2'b11;

  // ERROR BITS
  // Index i is STATUS bit 8+i.
  localparam int SHORT_ROW = 0;
  localparam int LONG_ROW = 1;
  localparam int SHORT_PLANE = 2;
  localparam int OUTSIDE_PLANE = 3;
  localparam int RESERVED_CODE = 4;
  localparam int BAD_SLOT = 5;
  localparam int ERROR_KINDS = 6;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_PLANES_IN = 16'h000c;
  localparam logic [15:0] ADDR_PLANES_OUT = 16'h0010;
  localparam logic [15:0] ADDR_ERRORS = 16'h0014;
  localparam logic [15:0] ADDR_ZONE = 16'h0100;
  localparam logic [15:0] ADDR_KERNEL = 16'h8000;
  localparam logic [31:0] ID_VALUE = 32'h5053_4601;

  localparam int STATUS_CORE_RESET = 0;
  localparam int STATUS_ACTIVE = 1;
  localparam int STATUS_BUSY = 2;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // FAILURE REPORTING
  longint cycle = 0;
  int error_count = 0;
  int error_limit = 1;

  function automatic void fail(string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    error_count++;
    if (error_count >= error_limit) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic string error_name(int kind);
    case (kind)
      SHORT_ROW: return "SHORT_ROW";
      LONG_ROW: return "LONG_ROW";
      SHORT_PLANE: return "SHORT_PLANE";
      OUTSIDE_PLANE: return "OUTSIDE_PLANE";
      RESERVED_CODE: return "RESERVED_CODE";
      default: return "BAD_SLOT";
    endcase
  endfunction

  // WORDS AND ADDRESSES
  function automatic logic [71:0] region_word(logic [1:0] code, int color, int zone, logic [63:0] intensities);
    return {code, 2'(color), 4'(zone), intensities};
  endfunction

  function automatic logic [15:0] zone_address(int entry);
    return ADDR_ZONE + 16'(4 * entry);
  endfunction

  function automatic logic [15:0] kernel_address(int sram, int word, int lane);
    return ADDR_KERNEL + 16'(sram * 'h1000 + word * 16 + lane * 4);
  endfunction

  function automatic int pixel_of(int sum);
    int value;
    value = (sum + 32) >>> 6;
    return (value > 65535) ? 65535 : value;
  endfunction

  // EXPECTED OUTPUT MODEL
  // Mirrors the kernel SRAMs and the zone table as written over AXI, and turns every accepted
  // region word into the output words that it completes.
  class psf_model;

    // KERNEL STORE AND ZONE TABLE MIRRORS
    logic [127:0] sram_data [4][256];
    logic [127:0] sram_known [4][256];
    int zone_table [ZONE_ENTRIES];

    // PLANE STATE
    int plane_zone [ZONE_ENTRIES];
    int sums [SUM_ROWS][SUM_COLUMNS];
    int loaded_taps [16][16];
    bit loaded_known;
    int loaded_slot;
    bit in_plane;
    int row;
    int words_in_row;
    int emitted_in_row;
    int plane_serial;

    // COUNTERS AS THE REGISTERS SHOW THEM
    int planes_started;
    int error_words;
    logic [ERROR_KINDS-1:0] status;

    // EXPECTED OUTPUT STREAM
    logic [255:0] expected [$];
    int expected_plane [$];
    int expected_index [$];
    int plane_words_queued;
    longint plane_start_cycle [int];

    function new();
      foreach (sram_known[k, a]) begin
        sram_known[k][a] = '0;
        sram_data[k][a] = '0;
      end
      foreach (sums[r, c]) sums[r][c] = 0;
      foreach (loaded_taps[r, n]) loaded_taps[r][n] = 0;
      plane_serial = 0;
      cfg_reset();
      core_reset();
    endfunction

    function void core_reset();
      in_plane = 0;
      row = 0;
      words_in_row = 0;
      emitted_in_row = 0;
      loaded_slot = -1;
      loaded_known = 0;
      planes_started = 0;
      error_words = 0;
      status = '0;
      expected.delete();
      expected_plane.delete();
      expected_index.delete();
      plane_words_queued = 0;
    endfunction

    function void cfg_reset();
      foreach (zone_table[e]) zone_table[e] = e;
    endfunction

    // MIRROR UPDATES
    function void write_lane(int sram, int word, int lane, logic [31:0] data, logic [3:0] strobe);
      for (int b = 0; b < 4; b++) begin
        if (strobe[b]) begin
          sram_data[sram][word][32 * lane + 8 * b +: 8] = data[8 * b +: 8];
          sram_known[sram][word][32 * lane + 8 * b +: 8] = 8'hff;
        end
      end
    endfunction

    function logic [31:0] lane_value(int sram, int word, int lane);
      return sram_data[sram][word][32 * lane +: 32];
    endfunction

    function bit lane_known(int sram, int word, int lane);
      return &sram_known[sram][word][32 * lane +: 32];
    endfunction

    function bit slot_known(int slot);
      for (int k = 0; k < 4; k++) begin
        for (int b = 0; b < 6; b++) begin
          if (!(&sram_known[k][6 * slot + b])) return 0;
        end
      end
      return 1;
    endfunction

    function void read_slot(int slot, output int taps [16][16]);
      logic [767:0] block;
      for (int k = 0; k < 4; k++) begin
        for (int b = 0; b < 6; b++) block[128 * b +: 128] = sram_data[k][6 * slot + b];
        for (int q = 0; q < 4; q++) begin
          for (int n = 0; n < 16; n++) taps[4 * k + q][n] = int'(block[192 * q + 12 * n +: 12]);
        end
      end
    endfunction

    // INPUT RULES
    // Returns the error bits that the word raises.
    function logic [ERROR_KINDS-1:0] feed(logic [71:0] word, longint now);
      logic [1:0] code;
      int color;
      int zone;
      logic [ERROR_KINDS-1:0] raised;
      bit take;
      bit last_row;

      code = word[71:70];
      color = int'(word[69:68]);
      zone = int'(word[67:64]);
      raised = '0;
      take = 0;

      case (code)
        CODE_RESERVED: raised[RESERVED_CODE] = 1;

        CODE_PLANE: begin
          if (in_plane) begin
            if (pad_row() > 0) raised[SHORT_ROW] = 1;
            if (pad_plane() > 0) raised[SHORT_PLANE] = 1;
          end
          start_plane(now);
          take = 1;
        end

        CODE_ROW: begin
          if (!in_plane) begin
            raised[OUTSIDE_PLANE] = 1;
          end else begin
            last_row = (row == REGION_ROWS - 1);
            if (pad_row() > 0) raised[SHORT_ROW] = 1;
            if (last_row) begin
              raised[OUTSIDE_PLANE] = 1;
            end else begin
              row++;
              words_in_row = 0;
              emitted_in_row = 0;
              take = 1;
            end
          end
        end

        default: begin
          if (!in_plane) raised[OUTSIDE_PLANE] = 1;
          else if (words_in_row == WORDS_PER_ROW) raised[LONG_ROW] = 1;
          else take = 1;
        end
      endcase

      if (take) begin
        if (take_word(word[63:0], color, zone)) raised[BAD_SLOT] = 1;
      end

      if (raised != '0) error_words++;
      status |= raised;
      return raised;
    endfunction

    function void start_plane(longint now);
      plane_zone = zone_table;
      foreach (sums[r, c]) sums[r][c] = 0;
      plane_serial++;
      plane_start_cycle[plane_serial] = now;
      planes_started++;
      plane_words_queued = 0;
      in_plane = 1;
      row = 0;
      words_in_row = 0;
      emitted_in_row = 0;
      loaded_slot = -1;
    endfunction

    // Returns 1 for an out-of-range color or zone.
    function bit take_word(logic [63:0] intensities, int color, int zone);
      int slot;
      bit bad;
      int intensity;

      bad = (color > 2) || (zone > 11);
      slot = bad ? 0 : plane_zone[12 * color + zone];

      // Kernel snapshot at each load: first word of a plane and every change of slot
      if (slot != loaded_slot) begin
        loaded_slot = slot;
        loaded_known = slot_known(slot);
        read_slot(slot, loaded_taps);
      end

      for (int region = 0; region < 4; region++) begin
        intensity = int'(intensities[16 * region +: 16]);
        if (intensity != 0) begin
          if (!loaded_known) fail($sformatf("bench: slot %0d used before all of its words were written", slot));
          add_region(row, 4 * words_in_row + region, intensity);
        end
      end

      words_in_row++;
      emit_through(16 * words_in_row);
      return bad;
    endfunction

    function void add_region(int region_row, int column, int intensity);
      for (int r = 0; r < 16; r++) begin
        for (int n = 0; n < 16; n++) begin
          sums[8 * region_row + r][8 * column + n] += (intensity * loaded_taps[r][n] + 32) >>> 6;
        end
      end
    endfunction

    // Output words of the current row up to (not including) word limit are final.
    function void emit_through(int limit);
      logic [255:0] value;
      int map_row;
      while (emitted_in_row < limit) begin
        value = '0;
        for (int k = 0; k < 2; k++) begin
          for (int r = 0; r < 8; r++) begin
            map_row = 8 * row + r;
            if (map_row < MAP_ROWS) value[16 * (8 * k + r) +: 16] = 16'(pixel_of(sums[map_row][2 * emitted_in_row + k]));
          end
        end
        expected.push_back(value);
        expected_plane.push_back(plane_serial);
        expected_index.push_back(plane_words_queued);
        plane_words_queued++;
        emitted_in_row++;
      end
      if (emitted_in_row == OUTPUT_WORDS_PER_ROW && row == REGION_ROWS - 1) in_plane = 0;
    endfunction

    function int pad_row();
      int missing;
      missing = WORDS_PER_ROW - words_in_row;
      if (missing > 0) begin
        words_in_row = WORDS_PER_ROW;
        emit_through(OUTPUT_WORDS_PER_ROW);
      end
      return missing;
    endfunction

    function int pad_plane();
      int rows;
      rows = 0;
      while (in_plane) begin
        row++;
        words_in_row = WORDS_PER_ROW;
        emitted_in_row = 0;
        emit_through(OUTPUT_WORDS_PER_ROW);
        rows++;
      end
      return rows;
    endfunction

  endclass

endpackage
