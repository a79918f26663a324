// Smoke test of psf_top: two planes through the whole block with a stalling output port.
`timescale 1ns / 1ps

module psf_top_tb;

  localparam int MAX_INPUT = 1024;
  localparam int MAX_OUTPUT = 20000;
  localparam int TIMEOUT = 120000;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         rgn_valid = 1'b0;
  logic         rgn_ready;
  logic [71:0]  rgn_data = '0;
  logic         ill_valid;
  logic         ill_ready = 1'b0;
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

  logic [71:0]  input_words [MAX_INPUT];
  logic [255:0] expected_words [MAX_OUTPUT];
  logic [31:0]  summary [9];
  logic [127:0] kernel_image [1024];          // word a of SRAM k at 256k+a

  int           cycle = 0;
  int           failures = 0;
  int           sent = 0;
  int           received = 0;
  int           mismatches = 0;
  int           stall_cycles = 0;
  int           kernel_bubbles = 0;
  int           loads = 0;
  int           load_start = 0;
  int           load_time_max = 0;
  int           window_stalls = 0;
  int           token_cycle = 0;
  int           swap_slack_min = 1000;
  int           skid_max = 0;
  int           second_first = -1;
  int           second_last = -1;
  int           depth_checks = 0;
  int           depth_last = 0;
  int unsigned  random_state = 32'h1234_5678;

  always #0.5 core_clk = ~core_clk;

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
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic fail(input string message);
    failures++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // AXI4-LITE
  // Inputs change just after a cfg_clk edge, readies are sampled half a cycle later.
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    logic address_done;
    logic data_done;
    logic address_taken;
    logic data_taken;
    @(posedge cfg_clk);
    #0.1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done & data_done)) begin
      @(negedge cfg_clk);
      address_taken = s_axi_awvalid & s_axi_awready;
      data_taken = s_axi_wvalid & s_axi_wready;
      @(posedge cfg_clk);
      #0.1;
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
    end
    s_axi_bready = 1'b1;
    forever begin
      @(negedge cfg_clk);
      if (s_axi_bvalid) begin
        response = s_axi_bresp;
        break;
      end
    end
    @(posedge cfg_clk);
    #0.1;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    logic address_taken;
    @(posedge cfg_clk);
    #0.1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    forever begin
      @(negedge cfg_clk);
      address_taken = s_axi_arready;
      @(posedge cfg_clk);
      #0.1;
      if (address_taken) begin
        s_axi_arvalid = 1'b0;
        break;
      end
    end
    s_axi_rready = 1'b1;
    forever begin
      @(negedge cfg_clk);
      if (s_axi_rvalid) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        break;
      end
    end
    @(posedge cfg_clk);
    #0.1;
    s_axi_rready = 1'b0;
  endtask

  task automatic check_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response != 2'b00)
      fail($sformatf("write of %04x answered %0d", address, response));
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response != 2'b00 || data != expected)
      fail($sformatf("%s read %08x (response %0d), expected %08x", name, data, response, expected));
    else
      $display("%s = %08x", name, data);
  endtask

  // REGION PORT
  // rgn_valid drops now and then while the first plane is sent, and stays low before the paused
  // word until the engine has drained.
  initial begin
    wait (core_rst_n);
    forever begin
      @(posedge core_clk);
      #0.1;
      if (sent == int'(summary[8]) && rgn_valid == 1'b0) begin
        repeat (200) @(posedge core_clk);
        #0.1;
        rgn_valid = 1'b1;
        rgn_data = input_words[sent];
      end else if (sent < int'(summary[0]) && (next_random() % 8 != 0 || sent > 80)) begin
        rgn_valid = 1'b1;
        rgn_data = input_words[sent];
      end else begin
        rgn_valid = 1'b0;
      end
      @(negedge core_clk);
      if (rgn_valid & rgn_ready)
        sent++;
    end
  end

  // OUTPUT PORT
  // ill_ready toggles in short random runs during the first plane and stays high for the second.
  initial begin
    forever begin
      @(posedge core_clk);
      #0.1;
      if (received >= 8160)
        ill_ready = 1'b1;
      else
        ill_ready = (next_random() % 4) != 0;
    end
  end

  always @(negedge core_clk) begin
    if (ill_valid & ill_ready) begin
      if (received >= int'(summary[1])) begin
        fail("output word beyond the expected count");
      end else if (ill_data !== expected_words[received]) begin
        mismatches++;
        if (mismatches <= 5)
          fail($sformatf("output word %0d (row %0d, word %0d) differs: %064x expected %064x", received,
                         (received % 8160) / 240, received % 240, ill_data, expected_words[received]));
      end
      if (received == 8160)
        second_first = cycle;
      if (received == 16319)
        second_last = cycle;
      received++;
    end else if (ill_valid) begin
      stall_cycles++;
    end
  end

  // ENGINE PROBES
  always @(posedge core_clk) begin
    cycle++;
    // A kernel wait right after a region slot costs throughput, one after a bubble does not.
    if (dut.adv_west & dut.u_issue.slot_end & !dut.u_issue.clearing & dut.u_issue.issue_valid
        & !dut.u_issue.region_ready & dut.u_issue.beat_valid)
      kernel_bubbles++;
    if (dut.u_kernel_loader.operation_load & dut.u_kernel_loader.operation_step == 3'd0)
      load_start = cycle;
    if (dut.u_kernel_loader.last_piece) begin
      loads++;
      if (cycle - load_start + 1 > load_time_max)
        load_time_max = cycle - load_start + 1;
    end
    if (dut.u_kernel_loader.read_wanted & dut.u_kernel_loader.window_write_next)
      window_stalls++;

    // Cycles between a kernel held by the tiles and the slot decision that issues its swap, on
    // words that follow a region slot without a gap. The last piece waits one cycle in its column
    // register and is written at the end of that cycle.
    if (dut.u_kernel_loader.last_piece)
      token_cycle = cycle + 2;
    if (dut.swap_issue & dut.u_issue.beat_valid & cycle - token_cycle < swap_slack_min)
      swap_slack_min = cycle - token_cycle;
    if (int'(dut.u_output.count) > skid_max)
      skid_max = int'(dut.u_output.count);
    if (dut.probe_active & dut.bc_valid[0]) begin
      depth_checks++;
      depth_last = int'(dut.probe_age);
    end
  end

  // SEQUENCE
  initial begin
    logic [31:0] lane_value;

    $readmemh("vectors/input.hex", input_words);
    $readmemh("vectors/expected.hex", expected_words);
    $readmemh("vectors/summary.hex", summary);
    $readmemh("vectors/kernel_0.hex", dut.u_kernel_sram_0.u_macro.mem);
    $readmemh("vectors/kernel_1.hex", dut.u_kernel_sram_1.u_macro.mem);
    $readmemh("vectors/kernel_2.hex", dut.u_kernel_sram_2.u_macro.mem);
    $readmemh("vectors/kernel_3.hex", dut.u_kernel_sram_3.u_macro.mem);
    $readmemh("vectors/kernel_0.hex", kernel_image, 0, 255);
    $readmemh("vectors/kernel_1.hex", kernel_image, 256, 511);
    $readmemh("vectors/kernel_2.hex", kernel_image, 512, 767);
    $readmemh("vectors/kernel_3.hex", kernel_image, 768, 1023);

    // Both resets together for 20 cfg cycles
    repeat (40) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);

    check_read(16'h0000, 32'h5053_4601, "ID");
    check_write(16'h0100 + 16'(4 * summary[6]), summary[7], 4'hF);
    check_read(16'h0100 + 16'(4 * summary[6]), summary[7], "ZONE");
    check_write(16'h0004, 32'd1, 4'hF);

    // Kernel window during traffic: a partial write to an unused word, its read-back, and reads of
    // words that the loader is reading
    wait (sent > 40);
    check_write(16'h8000 + 16'h2000 + 16'(16 * 230) + 16'h4, 32'hA5A5_5A5A, 4'b0101);
    lane_value = kernel_image[512 + 230][63:32];
    lane_value[7:0] = 8'h5A;
    lane_value[23:16] = 8'hA5;
    check_read(16'h8000 + 16'h2000 + 16'(16 * 230) + 16'h4, lane_value, "KERNEL[2][230] lane 1");
    for (int n = 0; n < 6; n++) begin
      check_read(16'h8000 + 16'h1000 * 16'(n % 4) + 16'(16 * (6 * n + 2)) + 16'(4 * (n % 4)),
                 kernel_image[256 * (n % 4) + 6 * n + 2][32 * (n % 4) +: 32], "KERNEL read");
    end
    // Rewrite used words with their own values, as read-modify-writes among the loads of the
    // second plane
    wait (received > 8400);
    for (int n = 0; n < 40; n++) begin
      repeat (next_random() % 8) @(posedge cfg_clk);
      check_write(16'h8000 + 16'h1000 * 16'(n % 4) + 16'(16 * (5 * n + 1)) + 16'(4 * (n % 3)),
                  kernel_image[256 * (n % 4) + 5 * n + 1][32 * (n % 3) +: 32], 4'hF);
      check_read(16'h8000 + 16'h1000 * 16'(n % 4) + 16'(16 * (5 * n + 1)) + 16'(4 * (n % 3)),
                 kernel_image[256 * (n % 4) + 5 * n + 1][32 * (n % 3) +: 32], "KERNEL read");
    end

    // Wait for both planes to leave, then for the engine to go idle
    fork
      begin
        wait (received == int'(summary[1]));
        repeat (200) @(posedge core_clk);
      end
      begin
        wait (cycle > TIMEOUT);
        fail("timeout");
      end
    join_any

    check_read(16'h0008, summary[3] | 32'h2, "STATUS");
    check_read(16'h000C, summary[4], "PLANES_IN");
    check_read(16'h0010, summary[5], "PLANES_OUT");
    check_read(16'h0014, summary[2], "ERRORS");

    if (sent != int'(summary[0]))
      fail($sformatf("%0d of %0d input words taken", sent, summary[0]));
    if (received != int'(summary[1]))
      fail($sformatf("%0d of %0d output words received", received, summary[1]));
    if (ill_valid)
      fail("output port still valid after the last word");
    if (mismatches != 0)
      fail($sformatf("%0d output words differ", mismatches));
    if (kernel_bubbles != 0)
      fail($sformatf("%0d slots waited for a kernel", kernel_bubbles));
    if (depth_checks == 0)
      fail("the broadcast depth was never checked");
    if (swap_slack_min < 0)
      fail("a kernel reached the tiles after its swap was due");

    $display("input words %0d, output words %0d, stalled output cycles %0d, output skid fill at most %0d", sent,
             received, stall_cycles, skid_max);
    $display("kernel loads %0d, longest load %0d cycles, loads paused by a window write %0d", loads,
             load_time_max, window_stalls);
    $display("kernel in the tiles at least %0d cycles before its swap issue", swap_slack_min);
    $display("second plane: %0d cycles from its first to its last output word", second_last - second_first + 1);
    $display("broadcast depth checks %0d, last depth %0d edges", depth_checks, depth_last);
    if (failures == 0)
      $display("TOP SMOKE TEST PASS");
    else
      $display("TOP SMOKE TEST FAIL (%0d errors)", failures);
    $finish;
  end

endmodule
