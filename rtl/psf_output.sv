// Output skid buffer and pin register of the illumination port, and the source of the advance.
module psf_output (
  input  logic         clk,
  input  logic         reset,
  input  logic         adv,
  input  logic         ready_gate,
  input  logic         scan_en,

  input  logic         word_valid,
  input  logic         word_last,
  input  logic [255:0] word_data,

  output logic         ill_valid,
  input  logic         ill_ready,
  output logic [255:0] ill_data,

  output logic         advance_source,
  output logic         plane_out_event,
  output logic         busy
);

  // The engine stops K = 3 edges after the advance source falls, and the source sees a missed
  // transfer one cycle late, so K+1 words can follow. One more entry is kept as margin.
  localparam int SKID_DEPTH = 5;

  logic [255:0] skid_data [SKID_DEPTH];
  logic [SKID_DEPTH-1:0] skid_last;
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [2:0]   count;
  logic         output_valid;
  logic         output_last;

  logic         transfer;
  logic         output_free;
  logic         push;
  logic         consume;
  logic [2:0]   count_next;
  logic         output_valid_next;
  logic [SKID_DEPTH-1:0] entry_load;

  logic         control_clk;
  logic         output_clk;
  logic [SKID_DEPTH-1:0] entry_clk;

  // TRANSFER
  assign ill_valid = output_valid & ready_gate;
  assign transfer = ill_valid & ill_ready;
  assign output_free = !output_valid | transfer;

  // SKID BUFFER
  // Every word from the engine is written into the entry under the write pointer, and the pin
  // register takes it from there or, with the buffer empty, straight from the engine in the
  // same cycle. The entry clock gates therefore never wait on ill_ready, which arrives late
  // and would otherwise have to reach all five entries across the east end of the spine.
  assign push = adv & word_valid;
  assign consume = output_free & (count != 3'd0 | push);

  always_comb begin
    count_next = count;
    if (push & !consume)
      count_next = count + 3'd1;
    else if (!push & consume)
      count_next = count - 3'd1;
  end

  assign output_valid_next = output_free ? (count != 3'd0) | push : output_valid;
  assign advance_source = count == 3'd0;

  for (genvar n = 0; n < SKID_DEPTH; n++) begin : g_entry
    assign entry_load[n] = push & write_pointer == 3'(n);

    psf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[n]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[n])
    );

    logic [255:0] data;
    logic         last;

    always_ff @(posedge entry_clk[n]) begin
      data <= word_data;
      last <= word_last;
    end

    assign skid_data[n] = data;
    assign skid_last[n] = last;
  end

  // CLOCK GATES
  psf_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  psf_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (consume),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // CONTROL
  always_ff @(posedge control_clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 3'd0;
      output_valid <= 1'b0;
      plane_out_event <= 1'b0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == 3'(SKID_DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      if (consume)
        read_pointer <= (read_pointer == 3'(SKID_DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      count <= count_next;
      output_valid <= output_valid_next;
      plane_out_event <= transfer & output_last;
    end
  end

  // BUSY
  // The busy level goes to the status register at the far end of the die, so it leaves from a
  // register with no logic behind it, like the plane-end event. The register takes the next state,
  // so it matches the skid buffer and the pin register in every cycle.
  always_ff @(posedge control_clk) begin
    if (reset)
      busy <= 1'b0;
    else
      busy <= output_valid_next | count_next != 3'd0;
  end

  // PIN REGISTER
  always_ff @(posedge output_clk) begin
    if (count != 3'd0) begin
      ill_data <= skid_data[read_pointer];
      output_last <= skid_last[read_pointer];
    end else begin
      ill_data <= word_data;
      output_last <= word_last;
    end
  end

  // OVERFLOW AND BUSY CHECKS
  // The checks start after the first reset, because registers hold no defined value before it.
  bit reset_applied;
  initial
    reset_applied = 1'b0;

  always @(posedge clk) begin
    if (reset)
      reset_applied <= 1'b1;
    if (!reset && reset_applied) begin
      assert (!(push & count == 3'(SKID_DEPTH) & !consume))
      else $error("output skid buffer overflow");
      assert (busy == (output_valid | count != 3'd0))
      else $error("output busy register differs from the output state");
    end
  end

endmodule
