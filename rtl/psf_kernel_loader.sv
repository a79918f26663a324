// Kernel loader and kernel-window arbiter of the four kernel SRAMs.
module psf_kernel_loader (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Issue control
  input  logic                  load_valid,
  input  logic [5:0]            load_slot,
  input  logic                  swap_issue,
  input  logic                  swap_capture,
  output logic                  kernel_ready,

  // Kernel window
  input  logic                  kw_request,
  input  logic                  kw_write,
  input  logic [1:0]            kw_sram,
  input  logic [7:0]            kw_address,
  input  logic [1:0]            kw_lane,
  input  logic [31:0]           kw_write_data,
  input  logic [3:0]            kw_write_strobe,
  output logic                  kw_accept,
  output logic                  kw_complete,
  output logic [31:0]           kw_read_data,

  // Kernel SRAMs
  output logic [3:0]            sram_enable,
  output logic [3:0]            sram_write,
  output logic [3:0][7:0]       sram_address,
  output logic [3:0][127:0]     sram_write_data,
  input  logic [127:0]          sram_read_data [4],

  // Tile shadow copies
  output logic [15:0]           kl_valid,
  output logic [15:0][1:0]      kl_index,
  output logic [15:0][63:0]     kl_data
);

  typedef enum logic [1:0] {
    WINDOW_IDLE,
    WINDOW_READ,
    WINDOW_WAIT,
    WINDOW_MERGE
  } window_state_t;

  // Load sequence
  logic               loading;            // from the start of a load to its last piece
  logic               reading;            // reads of the load remain
  logic [2:0]         next_step;
  logic [7:0]         base;
  logic               in_flight;          // a swap is between issue and capture

  // Kernel window
  window_state_t      window_state;
  logic               window_write;
  logic [1:0]         window_sram;
  logic [7:0]         window_address;
  logic [1:0]         read_lane;          // window lane for the read select
  logic [1:0]         read_sram;          // copy of window_sram for the read select
  logic [3:0][1:0]    port_lane;          // window lane, one copy per SRAM port
  logic [31:0]        window_data;
  logic [3:0]         window_strobe;

  // Read pipeline: SRAM operation, macro output, word register
  logic               operation_load;
  logic [2:0]         operation_step;
  logic               operation_window;
  logic               output_load;
  logic [2:0]         output_step;
  logic               output_window;
  logic               word_load;
  logic [2:0]         word_step;
  logic [127:0]       word [4];
  logic               hold_load;
  logic [2:0]         hold_step;
  logic [63:0]        hold [4];            // upper half of the previous word

  // Step copies for the piece select of each SRAM
  logic [3:0]         delivery_word_load;
  logic [3:0][2:0]    delivery_word_step;
  logic [3:0]         delivery_hold_load;
  logic [3:0][2:0]    delivery_hold_step;

  logic               start;
  logic               read_wanted;
  logic               window_write_next;
  logic               load_read_next;
  logic               accept;
  logic [2:0]         read_step;
  logic [7:0]         read_base;
  logic [7:0]         start_address;
  logic [2:0]         next_offset;
  logic [7:0]         next_address;
  logic [7:0]         load_address;
  logic               last_piece;
  logic [3:0]         word_capture;
  logic [3:0]         operand_capture;
  logic [3:0]         write_capture;

  logic               control_clk;
  logic               window_clk;
  logic               hold_clk;
  logic               result_clk;
  logic [3:0]         word_clk;
  logic [3:0]         operand_clk;
  logic [3:0]         write_clk;

  // LOAD START
  // A load writes the shadow copies, so it starts only when no loaded kernel is waiting for its
  // swap and no swap is on its way to the tiles. It may start in the cycle at whose end the tiles
  // capture the swap, because its first piece leaves the loader three cycles after the start and
  // reaches the tiles one cycle later, through the column registers.
  assign start = !reset & !loading & !kernel_ready & (!in_flight | swap_capture) & load_valid;
  assign read_wanted = start | reading;
  assign read_step = start ? 3'd0 : next_step;
  assign start_address = 8'(load_slot) * 8'd6;
  assign read_base = start ? start_address : base;

  // Words are read in the order 0, 3, 1, 4, 2, 5. The lower half of a word goes to its tile at
  // once and the upper half one cycle later from the hold register. In this order the two pieces
  // of a cycle always go to different tiles, so each tile takes one piece a cycle through a
  // two-way select.
  always_comb begin
    case (next_step)
      3'd0: next_offset = 3'd0;
      3'd1: next_offset = 3'd3;
      3'd2: next_offset = 3'd1;
      3'd3: next_offset = 3'd4;
      3'd4: next_offset = 3'd2;
      default: next_offset = 3'd5;
    endcase
  end

  // A load's first word is word 0, at its slot's base. The start comes late in the cycle, after
  // the tiles' swap capture, so it selects between two finished addresses rather than feeding
  // the adder (top-36e: -69.3 ps at SS from the swap into the east SRAMs' address registers).
  assign next_address = base + 8'(next_offset);
  assign load_address = start ? start_address : next_address;

  // ARBITRATION
  // The loader has the SRAMs in every cycle in which it reads. A window access reads in a cycle
  // in which the loader does not, and writes back three cycles later. A load that has started by
  // then skips that cycle, so a load waits for at most one cycle per window access.
  // The SRAM controls of a cycle are registered in the cycle before it.
  assign window_write_next = window_state == WINDOW_MERGE & window_write;
  assign load_read_next = read_wanted & !window_write_next;
  assign accept = !reset & window_state == WINDOW_IDLE & kw_request & !read_wanted;

  // CLOCK GATES
  psf_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  psf_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  psf_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  psf_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (window_state == WINDOW_MERGE),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  psf_clock_gate u_word_gate_0 (
    .clk         (clk),
    .enable      (word_capture[0]),
    .test_enable (scan_en),
    .gated_clk   (word_clk[0])
  );

  psf_clock_gate u_word_gate_1 (
    .clk         (clk),
    .enable      (word_capture[1]),
    .test_enable (scan_en),
    .gated_clk   (word_clk[1])
  );

  psf_clock_gate u_word_gate_2 (
    .clk         (clk),
    .enable      (word_capture[2]),
    .test_enable (scan_en),
    .gated_clk   (word_clk[2])
  );

  psf_clock_gate u_word_gate_3 (
    .clk         (clk),
    .enable      (word_capture[3]),
    .test_enable (scan_en),
    .gated_clk   (word_clk[3])
  );

  psf_clock_gate u_operand_gate_0 (
    .clk         (clk),
    .enable      (operand_capture[0]),
    .test_enable (scan_en),
    .gated_clk   (operand_clk[0])
  );

  psf_clock_gate u_operand_gate_1 (
    .clk         (clk),
    .enable      (operand_capture[1]),
    .test_enable (scan_en),
    .gated_clk   (operand_clk[1])
  );

  psf_clock_gate u_operand_gate_2 (
    .clk         (clk),
    .enable      (operand_capture[2]),
    .test_enable (scan_en),
    .gated_clk   (operand_clk[2])
  );

  psf_clock_gate u_operand_gate_3 (
    .clk         (clk),
    .enable      (operand_capture[3]),
    .test_enable (scan_en),
    .gated_clk   (operand_clk[3])
  );

  psf_clock_gate u_write_gate_0 (
    .clk         (clk),
    .enable      (write_capture[0]),
    .test_enable (scan_en),
    .gated_clk   (write_clk[0])
  );

  psf_clock_gate u_write_gate_1 (
    .clk         (clk),
    .enable      (write_capture[1]),
    .test_enable (scan_en),
    .gated_clk   (write_clk[1])
  );

  psf_clock_gate u_write_gate_2 (
    .clk         (clk),
    .enable      (write_capture[2]),
    .test_enable (scan_en),
    .gated_clk   (write_clk[2])
  );

  psf_clock_gate u_write_gate_3 (
    .clk         (clk),
    .enable      (write_capture[3]),
    .test_enable (scan_en),
    .gated_clk   (write_clk[3])
  );

  // LOAD STATE
  // kernel_ready rises while the last piece is still in its column register, and the tiles write
  // that piece at the end of the cycle. A swap issued in the same cycle is captured by the tiles
  // three edges later.
  assign last_piece = hold_load & hold_step == 3'd5;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      loading <= 1'b0;
      reading <= 1'b0;
      next_step <= 3'd0;
      base <= 8'd0;
      kernel_ready <= 1'b0;
      in_flight <= 1'b0;
    end else begin
      if (start) begin
        loading <= 1'b1;
        base <= read_base;
      end else if (last_piece) begin
        loading <= 1'b0;
      end

      if (load_read_next) begin
        next_step <= read_step + 3'd1;
        reading <= read_step != 3'd5;
      end else if (start) begin
        next_step <= 3'd0;
        reading <= 1'b1;
      end

      if (last_piece)
        kernel_ready <= 1'b1;
      else if (swap_issue)
        kernel_ready <= 1'b0;

      if (swap_issue)
        in_flight <= 1'b1;
      else if (swap_capture)
        in_flight <= 1'b0;
    end
  end

  // SRAM OPERATION REGISTERS
  always_ff @(posedge control_clk) begin
    if (reset) begin
      operation_load <= 1'b0;
      operation_step <= 3'd0;
      operation_window <= 1'b0;
      output_load <= 1'b0;
      output_step <= 3'd0;
      output_window <= 1'b0;
    end else begin
      operation_load <= load_read_next;
      operation_step <= read_step;
      operation_window <= accept;
      output_load <= operation_load;
      output_step <= operation_step;
      output_window <= operation_window;
    end
  end

  // WINDOW STATE
  always_ff @(posedge control_clk) begin
    if (reset) begin
      window_state <= WINDOW_IDLE;
      kw_accept <= 1'b0;
      kw_complete <= 1'b0;
    end else begin
      case (window_state)
        WINDOW_IDLE: begin
          if (accept)
            window_state <= WINDOW_READ;
        end
        WINDOW_READ: begin
          window_state <= WINDOW_WAIT;
        end
        WINDOW_WAIT: begin
          window_state <= WINDOW_MERGE;
        end
        default: begin
          window_state <= WINDOW_IDLE;
        end
      endcase
      kw_accept <= accept;
      kw_complete <= window_state == WINDOW_MERGE;
    end
  end

  always_ff @(posedge window_clk) begin
    window_write <= kw_write;
    window_address <= kw_address;
    window_data <= kw_write_data;
    window_strobe <= kw_write_strobe;
  end

  // The read select has its own copy of the lane, and each SRAM port another (PORT REGISTERS
  // below). With one register, synthesis drove the read select and the merge registers at both
  // ends of the spine through one inverter, and the lane path to the far merge registers crossed
  // the spine twice (top-29e: -114.1 ps, top-36e: -83.0 ps at SS). Synthesis merges registers
  // with the same input unless every copy is kept, so each copy carries keep.
  (* keep *)
  always_ff @(posedge window_clk) begin
    read_lane <= kw_lane;
  end

  // The read select has its own copy of the SRAM number too. window_sram also drives the gate
  // enables beside the SRAMs at both ends of the spine, and the placer put it at the west end,
  // so its path into the read select beside kw_read_data at the east end crossed the spine
  // (top-33 at global routing: -30.9 ps at SS).
  (* keep *)
  always_ff @(posedge window_clk) begin
    window_sram <= kw_sram;
  end

  (* keep *)
  always_ff @(posedge window_clk) begin
    read_sram <= kw_sram;
  end

  // WORD REGISTERS
  // Read data are registered beside each macro. A window read lands in the word register of its
  // own SRAM in a cycle in which no load data arrive. The gate enable is registered beside the
  // macro too, one cycle ahead, because from the central window_sram register it missed setup
  // at the gates at both ends of the spine (top-24: -70.8 ps). window_sram holds from accept
  // until the window returns to WINDOW_IDLE, so the registered enable equals the direct one.
  for (genvar k = 0; k < 4; k++) begin : g_word
    logic         capture;
    logic [127:0] value;

    always_ff @(posedge control_clk) begin
      if (reset)
        capture <= 1'b0;
      else
        capture <= operation_load | (operation_window & window_sram == 2'(k));
    end

    assign word_capture[k] = capture;

    always_ff @(posedge word_clk[k]) begin
      value <= sram_read_data[k];
    end

    assign word[k] = value;
  end

  always_ff @(posedge hold_clk) begin
    for (int k = 0; k < 4; k++) begin
      hold[k] <= word[k][127:64];
    end
  end

  // WORD AND HOLD STEPS
  // The load state keeps its own steps, and each SRAM's piece select runs on a copy placed beside
  // that SRAM's word and hold registers, so that only these registers cross the die. All copies
  // have the same inputs, so synthesis must keep them apart.
  (* keep *)
  always_ff @(posedge control_clk) begin
    if (reset) begin
      word_load <= 1'b0;
      hold_load <= 1'b0;
    end else begin
      word_load <= output_load;
      hold_load <= word_load;
    end
    word_step <= output_step;
    hold_step <= word_step;
  end

  for (genvar k = 0; k < 4; k++) begin : g_delivery
    logic       word_load_copy;
    logic [2:0] word_step_copy;
    logic       hold_load_copy;
    logic [2:0] hold_step_copy;

    (* keep *)
    always_ff @(posedge control_clk) begin
      if (reset) begin
        word_load_copy <= 1'b0;
        hold_load_copy <= 1'b0;
      end else begin
        word_load_copy <= output_load;
        hold_load_copy <= word_load_copy;
      end
      word_step_copy <= output_step;
      hold_step_copy <= word_step_copy;
    end

    assign delivery_word_load[k] = word_load_copy;
    assign delivery_word_step[k] = word_step_copy;
    assign delivery_hold_load[k] = hold_load_copy;
    assign delivery_hold_step[k] = hold_step_copy;
  end

  // WINDOW READ DATA
  always_ff @(posedge result_clk) begin
    kw_read_data <= word[read_sram][32 * read_lane +: 32];
  end

  // SRAM PORT REGISTERS
  // The merge from the central window registers onto macros at both ends of the spine did not
  // fit one cycle. Each macro therefore takes its own copy of the lane, data and strobes in
  // WINDOW_READ, registers the merged word at the end of WINDOW_MERGE and writes it in the next
  // cycle, in which kw_complete is high. The four address registers have the same inputs, so
  // synthesis must keep them apart.
  // The operand and write gate enables are registered beside the macro in the cycle before
  // WINDOW_READ and WINDOW_MERGE, from the same terms.
  for (genvar k = 0; k < 4; k++) begin : g_port
    logic         operand_gate_enable;
    logic         write_gate_enable;

    always_ff @(posedge control_clk) begin
      if (reset) begin
        operand_gate_enable <= 1'b0;
        write_gate_enable <= 1'b0;
      end else begin
        operand_gate_enable <= accept & kw_write & kw_sram == 2'(k);
        write_gate_enable <= window_state == WINDOW_WAIT & window_write & window_sram == 2'(k);
      end
    end

    assign operand_capture[k] = operand_gate_enable;
    assign write_capture[k] = write_gate_enable;

    logic         chip_enable;
    logic         write_enable;
    logic [7:0]   address;
    logic [1:0]   window_lane;
    logic [1:0]   merge_lane;
    logic [31:0]  merge_data;
    logic [3:0]   merge_strobe;
    logic [31:0]  strobe_bits;
    logic [127:0] merge_mask;
    logic [127:0] merge_value;
    logic [127:0] write_data;

    // Controls
    (* keep *)
    always_ff @(posedge control_clk) begin
      if (reset) begin
        chip_enable <= 1'b0;
        write_enable <= 1'b0;
        address <= 8'd0;
      end else begin
        chip_enable <= load_read_next | (accept & kw_sram == 2'(k)) | write_capture[k];
        write_enable <= write_capture[k];
        if (window_write_next)
          address <= window_address;
        else if (load_read_next)
          address <= load_address;
        else
          address <= kw_address;
      end
    end

    // Merge
    (* keep *)
    always_ff @(posedge window_clk) begin
      window_lane <= kw_lane;
    end

    assign port_lane[k] = window_lane;

    always_ff @(posedge operand_clk[k]) begin
      merge_lane <= window_lane;
      merge_data <= window_data;
      merge_strobe <= window_strobe;
    end

    assign strobe_bits = {{8{merge_strobe[3]}}, {8{merge_strobe[2]}}, {8{merge_strobe[1]}}, {8{merge_strobe[0]}}};
    assign merge_mask = 128'(strobe_bits) << (32 * merge_lane);
    assign merge_value = 128'(merge_data) << (32 * merge_lane);

    always_ff @(posedge write_clk[k]) begin
      write_data <= (word[k] & ~merge_mask) | (merge_value & merge_mask);
    end

    assign sram_enable[k] = chip_enable;
    assign sram_write[k] = write_enable;
    assign sram_address[k] = address;
    assign sram_write_data[k] = write_data;
  end

  // PIECE DELIVERY
  // Tile q of each SRAM takes kernel row 4k+q. Word b of a slot holds pieces 2b and 2b+1 of the
  // 768-bit slot image, and piece m belongs to tile m/3 as its piece m mod 3.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int q = 0; q < 4; q++) begin
        kl_valid[4 * k + q] = 1'b0;
        kl_index[4 * k + q] = 2'd0;
        kl_data[4 * k + q] = word[k][63:0];
      end

      // Lower halves
      if (delivery_word_load[k]) begin
        case (delivery_word_step[k])
          3'd0: begin
            kl_valid[4 * k] = 1'b1;
            kl_index[4 * k] = 2'd0;
          end
          3'd1: begin
            kl_valid[4 * k + 2] = 1'b1;
            kl_index[4 * k + 2] = 2'd0;
          end
          3'd2: begin
            kl_valid[4 * k] = 1'b1;
            kl_index[4 * k] = 2'd2;
          end
          3'd3: begin
            kl_valid[4 * k + 2] = 1'b1;
            kl_index[4 * k + 2] = 2'd2;
          end
          3'd4: begin
            kl_valid[4 * k + 1] = 1'b1;
            kl_index[4 * k + 1] = 2'd1;
          end
          default: begin
            kl_valid[4 * k + 3] = 1'b1;
            kl_index[4 * k + 3] = 2'd1;
          end
        endcase
      end

      // Upper halves, one cycle later
      if (delivery_hold_load[k]) begin
        case (delivery_hold_step[k])
          3'd0: begin
            kl_valid[4 * k] = 1'b1;
            kl_index[4 * k] = 2'd1;
            kl_data[4 * k] = hold[k];
          end
          3'd1: begin
            kl_valid[4 * k + 2] = 1'b1;
            kl_index[4 * k + 2] = 2'd1;
            kl_data[4 * k + 2] = hold[k];
          end
          3'd2: begin
            kl_valid[4 * k + 1] = 1'b1;
            kl_index[4 * k + 1] = 2'd0;
            kl_data[4 * k + 1] = hold[k];
          end
          3'd3: begin
            kl_valid[4 * k + 3] = 1'b1;
            kl_index[4 * k + 3] = 2'd0;
            kl_data[4 * k + 3] = hold[k];
          end
          3'd4: begin
            kl_valid[4 * k + 1] = 1'b1;
            kl_index[4 * k + 1] = 2'd2;
            kl_data[4 * k + 1] = hold[k];
          end
          default: begin
            kl_valid[4 * k + 3] = 1'b1;
            kl_index[4 * k + 3] = 2'd2;
            kl_data[4 * k + 3] = hold[k];
          end
        endcase
      end
    end
  end

  // LOAD CHECKS
  // Pieces are written into the tiles one cycle after they leave here.
  logic pieces_at_tiles;
  // The constraints give the read select's paths into kw_read_data two cycles: the select must
  // not change at the edge before each capture at the end of WINDOW_MERGE.
  logic [1:0] read_sram_before;
  logic [1:0] read_lane_before;

  // The checks start after the first reset, because registers hold no defined value before it.
  bit reset_applied;
  initial
    reset_applied = 1'b0;

  always @(posedge clk) begin
    pieces_at_tiles <= !reset & (|kl_valid);
    read_sram_before <= read_sram;
    read_lane_before <= read_lane;
    if (reset)
      reset_applied <= 1'b1;
    if (!reset && reset_applied) begin
      assert (!(pieces_at_tiles & in_flight))
      else $error("kernel piece written while a swap is on its way to the tiles");
      assert (delivery_word_load == {4{word_load}} & delivery_hold_load == {4{hold_load}})
      else $error("delivery step copies differ from the load state");
      assert (!swap_issue | kernel_ready)
      else $error("swap issued without a loaded kernel");
      assert (!(accept & load_read_next))
      else $error("kernel window and loader read in one cycle");
      assert (!(operation_load & (|sram_write)))
      else $error("kernel window write and loader read in one cycle");
      assert (window_state == WINDOW_IDLE | port_lane == {4{read_lane}})
      else $error("window lane copies differ");
      assert (window_state == WINDOW_IDLE | read_sram == window_sram)
      else $error("read SRAM copy differs from the window SRAM");
      assert (window_state != WINDOW_MERGE | (read_sram == read_sram_before & read_lane == read_lane_before))
      else $error("read select changed in the cycle before its capture into kw_read_data");
      for (int k = 0; k < 4; k++) begin
        assert (word_capture[k] == (output_load | (output_window & window_sram == 2'(k))))
        else $error("registered word gate enable of SRAM %0d differs", k);
        assert (operand_capture[k] == (window_state == WINDOW_READ & window_write & window_sram == 2'(k)))
        else $error("registered operand gate enable of SRAM %0d differs", k);
        assert (write_capture[k] == (window_write_next & window_sram == 2'(k)))
        else $error("registered write gate enable of SRAM %0d differs", k);
      end
    end
  end

endmodule
