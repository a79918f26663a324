// Region port pin register and two-word skid buffer.
module psf_region_input (
  input  logic        clk,
  input  logic        reset,
  input  logic        ready_gate,
  input  logic        scan_en,

  input  logic        rgn_valid,
  output logic        rgn_ready,
  input  logic [71:0] rgn_data,

  input  logic         ctrl_enable,
  input  logic [215:0]  zone_table,
  input  logic          plane_start,     // the engine starts the plane of the head word
  input  logic          plane_complete,  // the engine completes its plane

  output logic        head_valid,
  output logic [71:0] head_data,
  output logic [5:0]  head_slot,
  output logic        head_enable,       // ENABLE, or an open plane, when the word was taken
  input  logic        head_pop,
  output logic        empty
);

  localparam logic [1:0] CODE_PLANE = 2'b11;

  logic        transfer;
  logic        ready_register;
  logic        pin_valid;
  logic [71:0] pin_data;
  logic [1:0]  skid_count;
  logic [71:0] skid_head;
  logic [71:0] skid_tail;
  logic        pin_to_head;
  logic        pin_push;
  logic        skid_pop;
  logic [1:0]  skid_count_next;
  logic        pin_valid_next;
  logic        ready_next;
  logic [71:0] skid_head_next;
  logic        skid_head_load;
  logic        skid_tail_load;

  // Take-time state
  logic          take_start;
  logic [215:0]  take_table;         // zone table as taken with the last plane start
  logic          plane_open;         // the plane of the last plane start taken runs
  logic          plane_open_next;
  logic [1:0]    starts_held;        // plane-start words in the pin register and skid buffer
  logic [1:0]    starts_held_next;
  logic          pin_enable;
  logic          skid_head_enable;
  logic          skid_tail_enable;
  logic [5:0]    pin_slot;
  logic [5:0]    skid_head_slot;
  logic [5:0]    skid_tail_slot;
  logic [5:0]    skid_head_slot_next;
  logic          skid_head_enable_next;
  logic [5:0]    pin_table_index;

  logic control_clk;
  logic pin_clk;
  logic skid_head_clk;
  logic skid_tail_clk;
  logic table_clk;

  // TRANSFER
  assign rgn_ready = ready_register & ready_gate;
  assign transfer = rgn_valid & rgn_ready;

  // TAKE-TIME STATE
  // A word is judged as it is taken. A plane start copies the zone table, and each word looks up
  // its slot in the copy of its own plane while it sits in the pin register. The enable travels
  // with the word, so a plane whose start was taken while ENABLE was 1 runs to its end.
  assign take_start = transfer & (rgn_data[71:70] == CODE_PLANE);
  assign pin_table_index = 6'(pin_data[69:68]) * 6'd12 + 6'(pin_data[67:64]);
  assign pin_slot = (pin_data[69:68] == 2'd3 | pin_data[67:64] >= 4'd12) ? 6'd0 : take_table[6 * pin_table_index +: 6];

  // The plane stays open from its start's take until the engine completes it, unless a later
  // plane start is taken first. A plane that waited for ENABLE opens when the engine starts it.
  always_comb begin
    plane_open_next = plane_open;
    if (take_start)
      plane_open_next = ctrl_enable;
    else if (plane_start & starts_held == 2'd1)
      plane_open_next = 1'b1;
    else if (plane_complete & starts_held == 2'd0)
      plane_open_next = 1'b0;
  end

  always_comb begin
    starts_held_next = starts_held;
    if (take_start & !(head_pop & head_data[71:70] == CODE_PLANE))
      starts_held_next = starts_held + 2'd1;
    else if (!take_start & head_pop & head_data[71:70] == CODE_PLANE)
      starts_held_next = starts_held - 2'd1;
  end

  // HEAD SELECT
  assign head_valid = (skid_count != 2'd0) | pin_valid;
  assign head_data = (skid_count != 2'd0) ? skid_head : pin_data;
  assign head_slot = (skid_count != 2'd0) ? skid_head_slot : pin_slot;
  assign head_enable = (skid_count != 2'd0) ? skid_head_enable : pin_enable;
  assign pin_to_head = pin_valid & (skid_count == 2'd0);
  assign skid_pop = head_pop & (skid_count != 2'd0);
  assign pin_push = pin_valid & !(pin_to_head & head_pop);
  assign empty = !head_valid;

  // SKID BUFFER
  always_comb begin
    skid_count_next = skid_count;
    if (pin_push & !skid_pop)
      skid_count_next = skid_count + 2'd1;
    else if (!pin_push & skid_pop)
      skid_count_next = skid_count - 2'd1;
  end

  // The head entry takes the tail on a pop, or the pin word when it becomes the head.
  assign skid_head_load = skid_pop | (pin_push & (skid_count == 2'd0));
  assign skid_head_next = (skid_pop & (skid_count == 2'd2)) ? skid_tail : pin_data;
  assign skid_head_slot_next = (skid_pop & (skid_count == 2'd2)) ? skid_tail_slot : pin_slot;
  assign skid_head_enable_next = (skid_pop & (skid_count == 2'd2)) ? skid_tail_enable : pin_enable;
  assign skid_tail_load = pin_push & ((skid_count == 2'd2) | (skid_count == 2'd1 & !skid_pop));

  // READY
  // rgn_ready is registered, so it may only be high when the skid buffer can also take the word
  // that is still in the pin register and one more that arrives in the same cycle.
  assign pin_valid_next = transfer;
  assign ready_next = (ctrl_enable | plane_open_next) & ((skid_count_next == 2'd0) | (skid_count_next == 2'd1 & !pin_valid_next));

  // CLOCK GATES
  psf_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  psf_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  psf_clock_gate u_skid_head_gate (
    .clk         (clk),
    .enable      (skid_head_load),
    .test_enable (scan_en),
    .gated_clk   (skid_head_clk)
  );

  psf_clock_gate u_skid_tail_gate (
    .clk         (clk),
    .enable      (skid_tail_load),
    .test_enable (scan_en),
    .gated_clk   (skid_tail_clk)
  );

  psf_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (take_start),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  // CONTROL
  always_ff @(posedge control_clk) begin
    if (reset) begin
      ready_register <= 1'b0;
      pin_valid <= 1'b0;
      skid_count <= 2'd0;
      plane_open <= 1'b0;
      starts_held <= 2'd0;
    end else begin
      ready_register <= ready_next;
      pin_valid <= pin_valid_next;
      skid_count <= skid_count_next;
      plane_open <= plane_open_next;
      starts_held <= starts_held_next;
    end
  end

  // DATA
  always_ff @(posedge pin_clk) begin
    pin_data <= rgn_data;
    pin_enable <= take_start ? ctrl_enable : ctrl_enable | plane_open;
  end

  always_ff @(posedge table_clk) begin
    take_table <= zone_table;
  end

  always_ff @(posedge skid_head_clk) begin
    skid_head <= skid_head_next;
    skid_head_slot <= skid_head_slot_next;
    skid_head_enable <= skid_head_enable_next;
  end

  always_ff @(posedge skid_tail_clk) begin
    skid_tail <= pin_data;
    skid_tail_slot <= pin_slot;
    skid_tail_enable <= pin_enable;
  end

  // OVERFLOW CHECK
  // The check starts after the first reset, because the skid count holds no defined value before it
  bit reset_applied;

  initial
    reset_applied = 1'b0;

  always @(posedge clk) begin
    if (reset)
      reset_applied <= 1'b1;
    if (!reset && reset_applied)
      assert (!(pin_push & !skid_pop & skid_count == 2'd2))
      else $error("region skid buffer overflow");
  end

endmodule
