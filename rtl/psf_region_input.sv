// Region port pin register and two-word skid buffer.
module psf_region_input (
  input  logic        clk,
  input  logic        reset,
  input  logic        ready_gate,
  input  logic        scan_en,

  input  logic        rgn_valid,
  output logic        rgn_ready,
  input  logic [71:0] rgn_data,

  input  logic        accepting,     // the unpacker takes words
  output logic        head_valid,
  output logic [71:0] head_data,
  input  logic        head_pop,
  output logic        empty
);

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

  logic control_clk;
  logic pin_clk;
  logic skid_head_clk;
  logic skid_tail_clk;

  // TRANSFER
  assign rgn_ready = ready_register & ready_gate;
  assign transfer = rgn_valid & rgn_ready;

  // HEAD SELECT
  assign head_valid = (skid_count != 2'd0) | pin_valid;
  assign head_data = (skid_count != 2'd0) ? skid_head : pin_data;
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
  assign skid_tail_load = pin_push & ((skid_count == 2'd2) | (skid_count == 2'd1 & !skid_pop));

  // READY
  // rgn_ready is registered, so it may only be high when the skid buffer can also take the word
  // that is still in the pin register and one more that arrives in the same cycle.
  assign pin_valid_next = transfer;
  assign ready_next = accepting & ((skid_count_next == 2'd0) | (skid_count_next == 2'd1 & !pin_valid_next));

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

  // CONTROL
  always_ff @(posedge control_clk) begin
    if (reset) begin
      ready_register <= 1'b0;
      pin_valid <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      ready_register <= ready_next;
      pin_valid <= pin_valid_next;
      skid_count <= skid_count_next;
    end
  end

  // DATA
  always_ff @(posedge pin_clk) begin
    pin_data <= rgn_data;
  end

  always_ff @(posedge skid_head_clk) begin
    skid_head <= skid_head_next;
  end

  always_ff @(posedge skid_tail_clk) begin
    skid_tail <= pin_data;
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
