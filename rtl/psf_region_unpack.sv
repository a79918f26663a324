// Region word unpacker with the input rules, padding and the zone lookup.
module psf_region_unpack (
  input  logic         clk,
  input  logic         reset,
  input  logic         adv,
  input  logic         scan_en,

  input  logic         head_valid,
  input  logic [71:0]  head_data,
  input  logic [5:0]   head_slot,
  input  logic         head_enable,
  output logic         head_pop,

  input  logic         ctrl_enable,
  output logic         plane_start,
  output logic         plane_complete,

  output logic         word_valid,
  output logic [63:0]  word_intensity,
  output logic         word_load,       // the word needs a kernel load before its first slot
  output logic [5:0]   word_slot,
  output logic [5:0]   word_row,
  output logic [3:0]   word_index,
  input  logic         word_take,
  output logic         word_fill,

  output logic [5:0]   error_event,
  output logic         error_word,
  output logic         plane_in_event,
  output logic         active,
  output logic         busy
);

  localparam logic [1:0] CODE_ROW = 2'b01;
  localparam logic [1:0] CODE_RESERVED = 2'b10;
  localparam logic [1:0] CODE_PLANE = 2'b11;

  localparam int SHORT_ROW = 0;
  localparam int LONG_ROW = 1;
  localparam int SHORT_PLANE = 2;
  localparam int OUTSIDE_PLANE = 3;
  localparam int RESERVED_CODE = 4;
  localparam int BAD_SLOT = 5;

  // Plane state
  logic         in_plane;
  logic [5:0]   row;
  logic [3:0]   word_count;         // words taken or padded in the current row
  logic [5:0]   last_slot;

  // Errors already raised by the word at the head
  logic         head_counted;
  logic         head_short_row;
  logic         head_short_plane;

  logic [1:0]   code;
  logic [3:0]   zone;
  logic [1:0]   color;
  logic         processing;
  logic         word_free;
  logic         row_full;
  logic         slot_out_of_range;
  logic [5:0]   slot;

  logic         take;
  logic         take_plane;
  logic         take_next_row;
  logic         pad;
  logic         pad_next_row;
  logic         pop;
  logic         fill;
  logic [5:0]   fill_row;
  logic [3:0]   fill_index;
  logic         fill_completes;
  logic         last_position;      // the next word of the row is word 14 of row 33
  logic [5:0]   raised;
  logic [5:0]   event_next;
  logic [5:0]   repeat_mask;        // padding errors that the head word has already raised
  logic         error_word_next;
  logic         plane_in_next;

  logic         state_clk;
  logic         word_clk;
  logic         event_clk;

  // FIELDS
  assign code = head_data[71:70];
  assign color = head_data[69:68];
  assign zone = head_data[67:64];
  assign row_full = word_count == 4'd15;
  assign word_free = !word_valid;
  assign last_position = row == 6'd33 & word_count == 4'd14;
  assign processing = head_valid & (in_plane | head_enable | ctrl_enable);

  // ACTIONS
  // A plane start over an unfinished plane pads it one word at a time and stays at the head until
  // the plane is complete. A row start pads its row the same way and is then taken, or dropped when
  // the padded row was row 33.
  // SHORT_ROW belongs to the row that was open when the plane start arrived. Once the word has
  // padded a whole row (head_short_plane), the partial rows that follow are part of SHORT_PLANE.
  always_comb begin
    take = 1'b0;
    take_plane = 1'b0;
    take_next_row = 1'b0;
    pad = 1'b0;
    pad_next_row = 1'b0;
    pop = 1'b0;
    raised = '0;

    if (processing & !in_plane) begin
      case (code)
        CODE_PLANE: begin
          take = word_free;
          take_plane = word_free;
        end
        CODE_RESERVED: begin
          pop = 1'b1;
          raised[RESERVED_CODE] = 1'b1;
        end
        default: begin
          pop = 1'b1;
          raised[OUTSIDE_PLANE] = 1'b1;
        end
      endcase
    end else if (processing) begin
      case (code)
        CODE_PLANE: begin
          pad = word_free;
          pad_next_row = word_free & row_full;
          raised[SHORT_ROW] = word_free & !row_full & !head_short_plane;
          raised[SHORT_PLANE] = word_free & row_full;
        end
        CODE_ROW: begin
          if (row_full) begin
            take = word_free;
            take_next_row = word_free;
          end else begin
            pad = word_free;
            raised[SHORT_ROW] = word_free;
            pop = word_free & last_position;
            raised[OUTSIDE_PLANE] = word_free & last_position;
          end
        end
        CODE_RESERVED: begin
          pop = 1'b1;
          raised[RESERVED_CODE] = 1'b1;
        end
        default: begin
          if (row_full) begin
            pop = 1'b1;
            raised[LONG_ROW] = 1'b1;
          end else begin
            take = word_free;
          end
        end
      endcase
    end

    if (take)
      pop = 1'b1;
    if (take & slot_out_of_range)
      raised[BAD_SLOT] = 1'b1;
  end

  assign fill = take | pad;
  assign head_pop = adv & pop;
  assign word_fill = adv & fill;
  assign plane_start = adv & take_plane;
  assign plane_complete = adv & fill & fill_completes;

  // POSITION OF THE FILLED WORD
  always_comb begin
    if (take_plane) begin
      fill_row = 6'd0;
      fill_index = 4'd0;
    end else if (take_next_row | pad_next_row) begin
      fill_row = row + 6'd1;
      fill_index = 4'd0;
    end else begin
      fill_row = row;
      fill_index = word_count;
    end
  end

  assign fill_completes = fill_row == 6'd33 & fill_index == 4'd14;

  // ZONE LOOKUP
  // The slot was looked up when the word was taken
  assign slot_out_of_range = (color == 2'd3) | (zone >= 4'd12);
  assign slot = head_slot;

  // ERROR EVENTS
  // Each head word raises every kind of error once and counts once, however many cycles it spends
  // padding.
  assign repeat_mask = {3'b000, head_short_plane, 1'b0, head_short_row};
  assign event_next = adv ? raised & ~repeat_mask : 6'd0;

  assign error_word_next = (|event_next) & !head_counted;
  assign plane_in_next = adv & take_plane;

  // CLOCK GATES
  psf_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (adv | reset),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  psf_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (adv & fill),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  psf_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (reset | (|event_next) | (|error_event) | plane_in_next | plane_in_event),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  // PLANE STATE
  always_ff @(posedge state_clk) begin
    if (reset) begin
      in_plane <= 1'b0;
      row <= 6'd0;
      word_count <= 4'd0;
      active <= 1'b0;
      last_slot <= 6'd0;
      head_counted <= 1'b0;
      head_short_row <= 1'b0;
      head_short_plane <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (fill) begin
        in_plane <= !fill_completes;
        row <= fill_row;
        word_count <= fill_index + 4'd1;
      end
      if (take_plane)
        active <= 1'b1;
      else if (!in_plane)
        active <= ctrl_enable;
      if (take)
        last_slot <= slot;
      if (pop) begin
        head_counted <= 1'b0;
        head_short_row <= 1'b0;
        head_short_plane <= 1'b0;
      end else begin
        head_counted <= head_counted | (|raised);
        head_short_row <= head_short_row | raised[SHORT_ROW];
        head_short_plane <= head_short_plane | raised[SHORT_PLANE];
      end
      if (fill)
        word_valid <= 1'b1;
      else if (word_take)
        word_valid <= 1'b0;
    end
  end

  // UNPACKED WORD
  always_ff @(posedge word_clk) begin
    word_intensity <= pad ? 64'd0 : head_data[63:0];
    word_slot <= pad ? last_slot : slot;
    word_load <= take_plane | (take & slot != last_slot);
    word_row <= fill_row;
    word_index <= fill_index;
  end

  // EVENTS
  always_ff @(posedge event_clk) begin
    if (reset) begin
      error_event <= '0;
      error_word <= 1'b0;
      plane_in_event <= 1'b0;
    end else begin
      error_event <= event_next;
      error_word <= error_word_next;
      plane_in_event <= plane_in_next;
    end
  end

  assign busy = in_plane | word_valid;

endmodule
