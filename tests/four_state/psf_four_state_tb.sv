`timescale 1ns/1ps

module psf_four_state_tb;

  localparam real PERIOD_NS = 0.94118;
  localparam int RESET_CYCLES = 32;      // both resets together, 16 cfg_clk cycles
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 500;
  localparam int HANDSHAKE_LIMIT = 200;  // cfg_clk cycles

  // CLOCK
  logic core_clk = 1'b0;

  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;

  // PORTS
  // The reset pins are unknown until they fall a quarter cycle after time zero, before the first
  // clock edge, and no register of the block is given a value.
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         rgn_valid = 1'b0;
  logic         rgn_ready;
  logic [71:0]  rgn_data = '0;
  logic         ill_valid;
  logic         ill_ready = 1'b1;
  logic [255:0] ill_data;
  logic         cfg_clk;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [15:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [15:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [15:0]  scan_out;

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
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // CHECKER
  // Sampled a quarter cycle after every core_clk edge. In reset the ready and valid outputs that
  // the reset gates must be exactly 0. From the first rising edge after the release every control
  // output must be 0 or 1.
  // bresp and rresp are checked from the first cfg_clk edge after the release, and whenever their
  // valid is high. They come from cfg-domain registers with a synchronous reset, and cfg_clk is
  // stopped while both resets are asserted, so they take their reset value on that edge. Until
  // then bvalid and rvalid are held low. The unknown samples before it are counted and printed.
  localparam int SIGNALS = 11;
  localparam int BRESP = 7;
  localparam int RRESP = 8;

  bit in_reset = 0;
  bit running = 0;
  bit cfg_started = 0;
  int cycle = 0;
  int failures = 0;
  int samples = 0;
  int early_unknown = 0;
  int output_words = 0;
  bit reported [SIGNALS];
  logic [SIGNALS-1:0] gated_low;         // outputs that the specification holds low in reset
  string names [SIGNALS];
  logic [1:0] values [SIGNALS];
  bit checked;

  initial begin
    names = '{"rgn_ready", "ill_valid", "s_axi_awready", "s_axi_wready", "s_axi_arready", "s_axi_bvalid",
              "s_axi_rvalid", "s_axi_bresp", "s_axi_rresp", "cfg_clk", "scan_out"};
    gated_low = 11'b000_0111_1111;
    foreach (reported[index]) reported[index] = 0;
  end

  always @(posedge core_clk) begin
    if (running) cycle = cycle + 1;
    if (running && ill_valid === 1'b1 && ill_ready === 1'b1) output_words = output_words + 1;
  end

  always @(posedge cfg_clk) begin
    if (running) cfg_started = 1;
  end

  always @(core_clk) begin
    #(PERIOD_NS / 4.0);
    values[0] = {1'b0, rgn_ready};
    values[1] = {1'b0, ill_valid};
    values[2] = {1'b0, s_axi_awready};
    values[3] = {1'b0, s_axi_wready};
    values[4] = {1'b0, s_axi_arready};
    values[5] = {1'b0, s_axi_bvalid};
    values[6] = {1'b0, s_axi_rvalid};
    values[7] = s_axi_bresp;
    values[8] = s_axi_rresp;
    values[9] = {1'b0, cfg_clk};
    values[10] = {1'b0, ^scan_out};
    for (int index = 0; index < SIGNALS; index++) begin
      checked = running;
      if (index == BRESP) checked = running && (cfg_started || s_axi_bvalid !== 1'b0);
      if (index == RRESP) checked = running && (cfg_started || s_axi_rvalid !== 1'b0);
      if (in_reset && gated_low[index] && values[index] !== 2'b00) flag(index, "is not 0 during the reset");
      if (checked && $isunknown(values[index])) flag(index, "is X or Z");
      if (running && !checked && $isunknown(values[index])) early_unknown = early_unknown + 1;
    end
    if (in_reset || running) samples = samples + 1;
  end

  task automatic flag(input int index, input string what);
    failures = failures + 1;
    if (!reported[index]) begin
      reported[index] = 1;
      $display("ERROR at %0.3f ns, cycle %0d after the resets: %s %s (%b)", $realtime, cycle, names[index], what, values[index]);
    end
  endtask

  // AXI4-LITE MASTER
  // Ports change on core_clk falling edges, never on a cfg_clk edge.
  bit traffic_error = 0;

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] resp);
    bit address_done;
    bit data_done;
    int waited;

    @(negedge core_clk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    address_done = 0;
    data_done = 0;
    waited = 0;
    while (!(address_done && data_done) && waited < HANDSHAKE_LIMIT) begin
      @(posedge cfg_clk);
      if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) address_done = 1;
      if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) data_done = 1;
      @(negedge core_clk);
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
      waited = waited + 1;
    end
    resp = 2'bxx;
    while (waited < HANDSHAKE_LIMIT) begin
      @(posedge cfg_clk);
      if (s_axi_bvalid === 1'b1) begin
        resp = s_axi_bresp;
        break;
      end
      waited = waited + 1;
    end
    @(negedge core_clk);
    s_axi_bready = 1'b0;
    if (waited >= HANDSHAKE_LIMIT) begin
      $display("ERROR: AXI write to %h did not complete", address);
      traffic_error = 1;
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] resp);
    int waited;

    @(negedge core_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    waited = 0;
    while (waited < HANDSHAKE_LIMIT) begin
      @(posedge cfg_clk);
      if (s_axi_arready === 1'b1) break;
      waited = waited + 1;
    end
    @(negedge core_clk);
    s_axi_arvalid = 1'b0;
    data = 'x;
    resp = 2'bxx;
    while (waited < HANDSHAKE_LIMIT) begin
      @(posedge cfg_clk);
      if (s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        break;
      end
      waited = waited + 1;
    end
    @(negedge core_clk);
    s_axi_rready = 1'b0;
    if (waited >= HANDSHAKE_LIMIT) begin
      $display("ERROR: AXI read of %h did not complete", address);
      traffic_error = 1;
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(address, data, resp);
    if (resp !== 2'b00 || (data & mask) !== (expected & mask)) begin
      $display("ERROR: read of %h gave %h with RRESP %b, expected %h (mask %h)", address, data, resp, expected, mask);
      traffic_error = 1;
    end
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] resp;
    axi_write(address, data, resp);
    if (resp !== expected) begin
      $display("ERROR: write of %h to %h gave BRESP %b, expected %b", data, address, resp, expected);
      traffic_error = 1;
    end
  endtask

  // REGION WORDS
  // The kernel SRAMs are never written, so ill_data stays unknown. Only its valid is checked.
  task automatic send_word(input logic [1:0] code);
    int waited;
    @(negedge core_clk);
    rgn_data = {code, 2'd0, 4'd0, 64'h0};
    rgn_valid = 1'b1;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited = waited + 1;
    end while (rgn_ready !== 1'b1 && waited < 4 * HANDSHAKE_LIMIT);
    @(negedge core_clk);
    rgn_valid = 1'b0;
    if (waited >= 4 * HANDSHAKE_LIMIT) begin
      $display("ERROR: region word %b was not taken", code);
      traffic_error = 1;
    end
  endtask

  // SEQUENCE
  initial begin
    #(PERIOD_NS / 4.0);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(PERIOD_NS / 4.0);
    in_reset = 1;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    @(posedge core_clk);
    in_reset = 0;
    running = 1;

    // IDLE AFTER THE RELEASE
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // REGISTER TRAFFIC AND ONE ROW OF A PLANE
    fork
      begin
        expect_read(16'h0000, 32'h5053_4601, 32'hffff_ffff);
        expect_read(16'h0008, 32'h0000_0000, 32'h0000_3f07);
        expect_write(16'h0004, 32'h1, 2'b00);
        expect_write(16'h0014, 32'h0, 2'b10);
        expect_write(16'h0104, 32'd9, 2'b00);
        expect_read(16'h0104, 32'd9, 32'h3f);
        expect_read(16'h0004, 32'h1, 32'h1);
      end
      begin
        repeat (40) @(posedge core_clk);
        send_word(2'b11);
        for (int index = 1; index < 15; index++) send_word(2'b00);
      end
    join
    repeat (TRAFFIC_CYCLES) @(posedge core_clk);
    expect_read(16'h000c, 32'h1, 32'hffff_ffff);
    running = 0;

    if (output_words != 240) begin
      $display("ERROR: %0d output words of region row 0, expected 240", output_words);
      traffic_error = 1;
    end
    $display("four-state: %0d samples, %0d cycles after the resets, %0d failed samples, %0d output words", samples, cycle,
             failures, output_words);
    $display("note: bresp and rresp unknown in %0d samples before the first cfg_clk edge", early_unknown);
    if (failures == 0 && !traffic_error) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
