module tb_psf_control;

  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [15:0] ADDRESS_ID         = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL       = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS     = 16'h0008;
  localparam logic [15:0] ADDRESS_PLANES_IN  = 16'h000C;
  localparam logic [15:0] ADDRESS_PLANES_OUT = 16'h0010;
  localparam logic [15:0] ADDRESS_ERRORS     = 16'h0014;

  // CLOCK AND PINS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  always #470 core_clk = ~core_clk;

  logic cfg_clk;
  logic core_reset;
  logic core_ready_gate;
  logic output_ready_gate;
  logic reset_west;
  logic reset_middle;
  logic reset_east;
  logic cfg_reset;
  logic cfg_reset_core;
  logic reset_control;
  logic cfg_ready_gate;
  logic cfg_phase;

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

  logic         ctrl_enable;
  logic [215:0] zone_table;
  logic [5:0]   error_event = '0;
  logic         error_word = 1'b0;
  logic         plane_in_event = 1'b0;
  logic         plane_out_event = 1'b0;
  logic         engine_active = 1'b0;
  logic         engine_busy = 1'b0;

  logic         kw_request;
  logic         kw_write;
  logic [1:0]   kw_sram;
  logic [7:0]   kw_address;
  logic [1:0]   kw_lane;
  logic [31:0]  kw_write_data;
  logic [3:0]   kw_write_strobe;
  logic         kw_accept = 1'b0;
  logic         kw_complete = 1'b0;
  logic [31:0]  kw_read_data = '0;

  psf_clock_reset u_clock_reset (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .cfg_clk           (cfg_clk),
    .core_reset        (core_reset),
    .core_ready_gate   (core_ready_gate),
    .output_ready_gate (output_ready_gate),
    .reset_west        (reset_west),
    .reset_middle      (reset_middle),
    .reset_east        (reset_east),
    .reset_control     (reset_control),
    .cfg_reset         (cfg_reset),
    .cfg_reset_core    (cfg_reset_core),
    .cfg_ready_gate    (cfg_ready_gate),
    .cfg_phase         (cfg_phase)
  );

  psf_control u_control (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .core_reset      (reset_control),
    .cfg_reset       (cfg_reset),
    .cfg_reset_core  (cfg_reset_core),
    .cfg_ready_gate  (cfg_ready_gate),
    .cfg_phase       (cfg_phase),
    .scan_en         (scan_en),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .ctrl_enable     (ctrl_enable),
    .zone_table      (zone_table),
    .error_event     (error_event),
    .error_word      (error_word),
    .plane_in_event  (plane_in_event),
    .plane_out_event (plane_out_event),
    .engine_active   (engine_active),
    .engine_busy     (engine_busy),
    .kw_request      (kw_request),
    .kw_write        (kw_write),
    .kw_sram         (kw_sram),
    .kw_address      (kw_address),
    .kw_lane         (kw_lane),
    .kw_write_data   (kw_write_data),
    .kw_write_strobe (kw_write_strobe),
    .kw_accept       (kw_accept),
    .kw_complete     (kw_complete),
    .kw_read_data    (kw_read_data)
  );

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // CORE RESET COPIES
  // The engine copies follow the synchronizer output one core_clk edge later. In simulation the
  // east synchronizer releases in the same cycle as the west one.
  logic reset_sampled;

  always @(posedge core_clk)
    reset_sampled <= core_reset;

  always @(negedge core_clk) begin
    if (!$isunknown(reset_sampled) && {reset_west, reset_middle, reset_east} !== {3{reset_sampled}})
      fail("engine reset copies differ from the synchronizer output of the last edge");
    if (!$isunknown(core_ready_gate) && output_ready_gate !== core_ready_gate)
      fail("east ready gate differs from the west one");
  end

  // KERNEL ARBITER MODEL
  // Random accept and completion delays stand in for the loader taking the
  // SRAM. A core reset abandons an access in flight. The model works on the
  // falling edge, like every other testbench process, because the gated
  // clocks of the design rise one evaluation step after core_clk.
  logic [127:0] kernel_memory [4][256];
  int accept_wait_min = 0;
  int accept_wait_max = 6;
  int complete_wait_min = 1;
  int complete_wait_max = 6;
  int engine_accepts = 0;
  int engine_completions = 0;
  int engine_state = 0;  // 0 idle, 1 waiting to accept, 2 access in flight
  int engine_count = 0;
  logic        engine_write;
  logic [1:0]  engine_sram;
  logic [7:0]  engine_address;
  logic [1:0]  engine_lane;
  logic [31:0] engine_data;
  logic [3:0]  engine_strobe;

  task automatic engine_take();
    kw_accept      = 1'b1;
    engine_write   = kw_write;
    engine_sram    = kw_sram;
    engine_address = kw_address;
    engine_lane    = kw_lane;
    engine_data    = kw_write_data;
    engine_strobe  = kw_write_strobe;
    engine_accepts++;
    engine_count   = $urandom_range(complete_wait_max, complete_wait_min);
    engine_state   = 2;
  endtask

  always @(negedge core_clk) begin
    logic [127:0] word;
    kw_accept   = 1'b0;
    kw_complete = 1'b0;
    if (core_reset) begin
      engine_state = 0;
    end
    else begin
      case (engine_state)
        0: begin
          if (kw_request) begin
            engine_count = $urandom_range(accept_wait_max, accept_wait_min);
            if (engine_count == 0)
              engine_take();
            else
              engine_state = 1;
          end
        end
        1: begin
          engine_count--;
          if (!kw_request)
            engine_state = 0;
          else if (engine_count == 0)
            engine_take();
        end
        default: begin
          engine_count--;
          if (engine_count == 0) begin
            word = kernel_memory[engine_sram][engine_address];
            kw_read_data = word[32*engine_lane +: 32];
            if (engine_write) begin
              for (int b = 0; b < 4; b++)
                if (engine_strobe[b])
                  word[32*engine_lane + 8*b +: 8] = engine_data[8*b +: 8];
              kernel_memory[engine_sram][engine_address] = word;
            end
            kw_complete = 1'b1;
            engine_completions++;
            engine_state = 0;
          end
        end
      endcase
    end
  end

  // Request parameters must hold while kw_request is high
  logic [48:0] request_parameters;
  logic        request_previous = 1'b0;

  always @(negedge core_clk) begin
    if (request_previous && kw_request && request_parameters != {kw_write, kw_sram, kw_address, kw_lane, kw_write_data, kw_write_strobe})
      fail("kernel request parameters changed while requested");
    request_parameters = {kw_write, kw_sram, kw_address, kw_lane, kw_write_data, kw_write_strobe};
    request_previous   = kw_request;
  end

  // MONITORS
  // cfg_phase must be high exactly in the core cycles that end on a cfg_clk
  // rising edge while the divider runs. cfg_clk is high only in the core high
  // phase after its rising edge, so it is read a quarter period later.
  logic phase_before;
  logic test_before;
  logic divider_before;
  int   phase_checks = 0;

  always @(posedge core_clk) begin
    phase_before   = cfg_phase;
    test_before    = test_mode;
    divider_before = u_clock_reset.divider_reset_n;
    #235;
    if (!test_mode && !test_before && divider_before) begin
      phase_checks++;
      if (phase_before !== cfg_clk)
        fail("cfg_phase does not mark the cfg_clk edge");
    end
  end

  // Exactly once. Every cfg-side pulse that no reset overlaps must see
  // exactly one core-side take.
  int start_pulses = 0;
  int request_takes = 0;
  int clear_pulses = 0;
  int clear_takes = 0;
  bit start_open = 1'b0;
  bit start_reset = 1'b0;
  bit clear_open = 1'b0;
  bit clear_reset = 1'b0;
  int takes_in_pulse = 0;
  int clears_in_pulse = 0;

  always @(negedge core_clk) begin
    if (u_control.u_kernel_window.start_pulse) begin
      start_open = 1'b1;
      if (core_reset || cfg_reset)
        start_reset = 1'b1;
      if (u_control.u_kernel_window.take)
        takes_in_pulse++;
    end
    else if (start_open) begin
      if (!start_reset) begin
        start_pulses++;
        request_takes += takes_in_pulse;
        if (takes_in_pulse != 1)
          fail($sformatf("kernel start pulse taken %0d times", takes_in_pulse));
      end
      start_open     = 1'b0;
      start_reset    = 1'b0;
      takes_in_pulse = 0;
    end

    if (|u_control.status_clear) begin
      clear_open = 1'b1;
      if (core_reset || cfg_reset)
        clear_reset = 1'b1;
      if (|u_control.u_status.clear_taken)
        clears_in_pulse++;
    end
    else if (clear_open) begin
      if (!clear_reset) begin
        clear_pulses++;
        clear_takes += clears_in_pulse;
        if (clears_in_pulse != 1)
          fail($sformatf("status clear pulse taken %0d times", clears_in_pulse));
      end
      clear_open      = 1'b0;
      clear_reset     = 1'b0;
      clears_in_pulse = 0;
    end
  end

  // Outputs low while the cfg side is in reset, responses held until taken
  int writes_open = 0;
  int reads_open = 0;
  logic       bvalid_before = 1'b0;
  logic       rvalid_before = 1'b0;
  logic [1:0] bresp_before;
  logic [33:0] read_before;

  // Sampled just after the falling edge, once the master has set its inputs
  always @(negedge cfg_clk) begin
    #1;
    if (!cfg_ready_gate && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
      fail("AXI ready or valid high during cfg reset");
    if (s_axi_bvalid && writes_open == 0)
      fail("write response without a write");
    if (s_axi_rvalid && reads_open == 0)
      fail("read response without a read");
    if (bvalid_before && cfg_ready_gate && (!s_axi_bvalid || s_axi_bresp != bresp_before))
      fail("write response dropped or changed before it was taken");
    if (rvalid_before && cfg_ready_gate && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != read_before))
      fail("read response dropped or changed before it was taken");
    bvalid_before = s_axi_bvalid && !s_axi_bready;
    rvalid_before = s_axi_rvalid && !s_axi_rready;
    bresp_before  = s_axi_bresp;
    read_before   = {s_axi_rresp, s_axi_rdata};
  end

  // AXI MASTER
  // Inputs change at the falling edge of cfg_clk. A registered ready seen at
  // a falling edge decides the transfer at the following rising edge.
  int  delay_max = 3;
  bit  transfer_done;
  int  ready_percent = 60;
  bit  abort_traffic = 1'b0;

  task automatic random_wait();
    repeat ($urandom_range(delay_max, 0)) @(negedge cfg_clk);
  endtask

  task automatic send_write_address(input logic [15:0] address);
    @(negedge cfg_clk);
    random_wait();
    if (abort_traffic)
      return;
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    while (!s_axi_awready && !abort_traffic) @(negedge cfg_clk);
    @(negedge cfg_clk);
    s_axi_awvalid = 1'b0;
  endtask

  task automatic send_write_data(input logic [31:0] data, input logic [3:0] strobe);
    @(negedge cfg_clk);
    random_wait();
    if (abort_traffic)
      return;
    s_axi_wdata  = data;
    s_axi_wstrb  = strobe;
    s_axi_wvalid = 1'b1;
    while (!s_axi_wready && !abort_traffic) @(negedge cfg_clk);
    @(negedge cfg_clk);
    s_axi_wvalid = 1'b0;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response);
    writes_open++;
    fork
      send_write_address(address);
      send_write_data(data, strobe);
    join
    forever begin
      s_axi_bready = ($urandom_range(99, 0) < ready_percent);
      if ((s_axi_bvalid && s_axi_bready) || abort_traffic)
        break;
      @(negedge cfg_clk);
    end
    response = s_axi_bresp;
    @(negedge cfg_clk);
    s_axi_bready = 1'b0;
    writes_open--;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    reads_open++;
    @(negedge cfg_clk);
    random_wait();
    if (!abort_traffic) begin
      s_axi_araddr  = address;
      s_axi_arvalid = 1'b1;
      while (!s_axi_arready && !abort_traffic) @(negedge cfg_clk);
      @(negedge cfg_clk);
      s_axi_arvalid = 1'b0;
    end
    forever begin
      s_axi_rready = ($urandom_range(99, 0) < ready_percent);
      if ((s_axi_rvalid && s_axi_rready) || abort_traffic)
        break;
      @(negedge cfg_clk);
    end
    data     = s_axi_rdata;
    response = s_axi_rresp;
    @(negedge cfg_clk);
    s_axi_rready = 1'b0;
    reads_open--;
  endtask

  task automatic write_check(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== expected)
      fail($sformatf("write %h: response %b, expected %b", address, response, expected));
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] expected_data, input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response !== expected || data !== expected_data)
      fail($sformatf("read %h: %h/%b, expected %h/%b", address, data, response, expected_data, expected));
  endtask

  // REFERENCE
  logic [15:0]  unmapped [10] = '{16'h0018, 16'h00FC, 16'h0098, 16'h0190, 16'h01FC, 16'h0200,
                                  16'h4000, 16'h7FFC, 16'hC000, 16'hFFFC};
  logic [127:0] kernel_shadow [4][256];
  logic [5:0]   zone_shadow [36];

  function automatic logic [15:0] kernel_address(input int sram, input int word, input int lane);
    return 16'h8000 + 16'(sram * 16'h1000) + 16'(word * 16) + 16'(lane * 4);
  endfunction

  function automatic logic [31:0] kernel_lane(input int sram, input int word, input int lane);
    logic [127:0] value = kernel_shadow[sram][word];
    return value[32*lane +: 32];
  endfunction

  task automatic kernel_write(input int sram, input int word, input int lane, input logic [31:0] data, input logic [3:0] strobe);
    logic [127:0] value = kernel_shadow[sram][word];
    write_check(kernel_address(sram, word, lane), data, strobe, OKAY);
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        value[32*lane + 8*b +: 8] = data[8*b +: 8];
    kernel_shadow[sram][word] = value;
  endtask

  task automatic kernel_read(input int sram, input int word, input int lane);
    read_check(kernel_address(sram, word, lane), kernel_lane(sram, word, lane), OKAY);
  endtask

  task automatic zone_check_all();
    for (int e = 0; e < 36; e++) begin
      read_check(16'h0100 + 16'(4 * e), {26'd0, zone_shadow[e]}, OKAY);
      if (zone_table[6*e +: 6] !== zone_shadow[e])
        fail($sformatf("zone_table entry %0d is %0d, expected %0d", e, zone_table[6*e +: 6], zone_shadow[e]));
    end
  endtask

  // EVENTS
  task automatic pulse_events(input logic [5:0] errors, input logic word_error, input logic plane_in, input logic plane_out);
    @(negedge core_clk);
    error_event     = errors;
    error_word      = word_error;
    plane_in_event  = plane_in;
    plane_out_event = plane_out;
    @(negedge core_clk);
    error_event     = '0;
    error_word      = 1'b0;
    plane_in_event  = 1'b0;
    plane_out_event = 1'b0;
  endtask

  // RESETS
  task automatic wait_cfg_ready();
    while (!cfg_ready_gate) @(negedge cfg_clk);
    @(negedge cfg_clk);
  endtask

  int cfg_edges = 0;
  always @(posedge cfg_clk) cfg_edges++;

  task automatic check_divider(input string label, input int expected_low, input int expected_high);
    int edges_before = cfg_edges;
    repeat (32) @(negedge core_clk);
    if (cfg_edges - edges_before < expected_low || cfg_edges - edges_before > expected_high)
      fail($sformatf("%s: %0d cfg_clk edges in 32 core cycles", label, cfg_edges - edges_before));
  endtask

  // SEQUENCES
  task automatic register_tests();
    read_check(ADDRESS_ID, 32'h5053_4601, OKAY);
    read_check(ADDRESS_CTRL, 32'd0, OKAY);
    read_check(ADDRESS_STATUS, 32'd0, OKAY);
    read_check(ADDRESS_PLANES_IN, 32'd0, OKAY);
    read_check(ADDRESS_PLANES_OUT, 32'd0, OKAY);
    read_check(ADDRESS_ERRORS, 32'd0, OKAY);
    zone_check_all();

    write_check(ADDRESS_CTRL, 32'hFFFF_FFFF, 4'b0001, OKAY);
    read_check(ADDRESS_CTRL, 32'd1, OKAY);
    if (ctrl_enable !== 1'b1)
      fail("ctrl_enable not set");
    write_check(ADDRESS_CTRL, 32'd0, 4'b1110, OKAY);
    read_check(ADDRESS_CTRL, 32'd1, OKAY);
    write_check(ADDRESS_CTRL, 32'd0, 4'b1111, OKAY);
    read_check(ADDRESS_CTRL, 32'd0, OKAY);

    // read-only registers
    write_check(ADDRESS_ID, 32'd0, 4'b1111, SLVERR);
    write_check(ADDRESS_PLANES_IN, 32'd7, 4'b1111, SLVERR);
    write_check(ADDRESS_PLANES_OUT, 32'd7, 4'b1111, SLVERR);
    write_check(ADDRESS_ERRORS, 32'd7, 4'b1111, SLVERR);
    read_check(ADDRESS_ID, 32'h5053_4601, OKAY);
    read_check(ADDRESS_PLANES_IN, 32'd0, OKAY);

    // unmapped
    foreach (unmapped[i]) begin
      read_check(unmapped[i], 32'd0, SLVERR);
      write_check(unmapped[i], 32'hFFFF_FFFF, 4'b1111, SLVERR);
    end
    read_check(ADDRESS_CTRL, 32'd0, OKAY);

    // zone table
    for (int e = 0; e < 36; e++) begin
      zone_shadow[e] = 6'($urandom_range(35, 0));
      write_check(16'h0100 + 16'(4 * e), {26'd0, zone_shadow[e]}, 4'b0001, OKAY);
    end
    zone_check_all();
    write_check(16'h0104, 32'd36, 4'b1111, SLVERR);
    write_check(16'h0104, 32'h40, 4'b0001, SLVERR);
    write_check(16'h0104, 32'h100, 4'b0010, SLVERR);
    write_check(16'h0104, 32'h100, 4'b0001, OKAY);
    zone_shadow[1] = 6'd0;
    write_check(16'h0108, 32'd5, 4'b0000, OKAY);
    write_check(16'h010C, 32'hFFFF_FF23, 4'b0001, OKAY);
    zone_shadow[3] = 6'd35;
    zone_check_all();
  endtask

  task automatic status_tests();
    @(negedge core_clk);
    engine_active = 1'b1;
    repeat (4) @(negedge core_clk);
    read_check(ADDRESS_STATUS, 32'h2, OKAY);
    engine_busy   = 1'b1;
    engine_active = 1'b0;
    repeat (4) @(negedge core_clk);
    read_check(ADDRESS_STATUS, 32'h4, OKAY);
    engine_busy   = 1'b0;

    // events of one core cycle on both phases
    for (int i = 0; i < 12; i++) begin
      pulse_events(6'd1 << (i % 6), 1'b1, i < 5, i < 3);
      if (i % 2 == 1)
        @(negedge core_clk);
    end
    repeat (4) @(negedge core_clk);
    read_check(ADDRESS_PLANES_IN, 32'd5, OKAY);
    read_check(ADDRESS_PLANES_OUT, 32'd3, OKAY);
    read_check(ADDRESS_ERRORS, 32'd12, OKAY);
    read_check(ADDRESS_STATUS, 32'h3F00, OKAY);

    write_check(ADDRESS_STATUS, 32'h0000_0500, 4'b1111, OKAY);
    read_check(ADDRESS_STATUS, 32'h3A00, OKAY);
    write_check(ADDRESS_STATUS, 32'h0000_3F07, 4'b1101, OKAY);
    read_check(ADDRESS_STATUS, 32'h3A00, OKAY);
    write_check(ADDRESS_STATUS, 32'hFFFF_FFFF, 4'b1111, OKAY);
    read_check(ADDRESS_STATUS, 32'h0, OKAY);

    // Same-cycle clear. AW and W are taken together on edge C1 and the write
    // completes on the next cfg edge C2. Bit 0 fires in the core cycle before
    // C2 and clears, bits 1 and 2 fire in the two core cycles after C2 and stay.
    pulse_events(6'b111000, 1'b0, 1'b0, 1'b0);
    @(negedge cfg_clk);
    s_axi_awaddr  = ADDRESS_STATUS;
    s_axi_wdata   = 32'h0000_3F00;
    s_axi_wstrb   = 4'b1111;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    writes_open++;
    repeat (2) @(negedge core_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    @(negedge core_clk);
    error_event   = 6'b000001;
    if (s_axi_bvalid !== 1'b0)
      fail("status write complete too early");
    @(negedge core_clk);
    error_event   = 6'b000010;
    if (s_axi_bvalid !== 1'b1)
      fail("status write not complete at the expected edge");
    @(negedge core_clk);
    error_event   = 6'b000100;
    @(negedge core_clk);
    error_event   = 6'b000000;
    s_axi_bready  = 1'b0;
    writes_open--;
    read_check(ADDRESS_STATUS, 32'h0600, OKAY);
    write_check(ADDRESS_STATUS, 32'h0000_3F00, 4'b0010, OKAY);
    read_check(ADDRESS_STATUS, 32'h0, OKAY);
  endtask

  task automatic kernel_tests(input int count);
    for (int i = 0; i < count; i++) begin
      int sram = $urandom_range(3, 0);
      int word = $urandom_range(255, 0);
      int lane = $urandom_range(3, 0);
      if ($urandom_range(1, 0) == 1)
        kernel_write(sram, word, lane, $urandom(), 4'($urandom_range(15, 0)));
      else
        kernel_read(sram, word, lane);
    end
  endtask

  task automatic mixed_traffic(input int count);
    for (int i = 0; i < count; i++) begin
      int choice = $urandom_range(5, 0);
      int entry = $urandom_range(35, 0);
      logic [31:0] data;
      logic [1:0]  response;
      case (choice)
        0: begin
          zone_shadow[entry] = 6'($urandom_range(35, 0));
          write_check(16'h0100 + 16'(4 * entry), {26'd0, zone_shadow[entry]}, 4'b1111, OKAY);
        end
        1: read_check(16'h0100 + 16'(4 * entry), {26'd0, zone_shadow[entry]}, OKAY);
        2: kernel_tests(1);
        3: read_check(unmapped[entry % 10], 32'd0, SLVERR);
        default: begin
          // a complete write and a read of the same entry offered together
          logic [5:0] value = 6'($urandom_range(35, 0));
          fork
            axi_write(16'h0100 + 16'(4 * entry), {26'd0, value}, 4'b0001, response);
            axi_read(16'h0100 + 16'(4 * entry), data, response);
          join
          // with random delays the read may be taken before the write
          if (data !== {26'd0, value} && data !== {26'd0, zone_shadow[entry]})
            fail($sformatf("read offered with a write returned %h", data));
          zone_shadow[entry] = value;
        end
      endcase
    end
  endtask

  // A write and a read presented in the same cycle with no delay
  task automatic write_read_together();
    logic [31:0] data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    int saved_delay = delay_max;
    delay_max = 0;
    fork
      axi_write(ADDRESS_CTRL, 32'd1, 4'b0001, write_response);
      axi_read(ADDRESS_CTRL, data, read_response);
    join
    if (data !== 32'd1 || write_response !== OKAY || read_response !== OKAY)
      fail("read presented with a write did not return the new value");
    fork
      axi_write(kernel_address(2, 17, 3), 32'hCAFE_F00D, 4'b1111, write_response);
      axi_read(kernel_address(2, 17, 3), data, read_response);
    join
    kernel_shadow[2][17][127:96] = 32'hCAFE_F00D;
    if (data !== 32'hCAFE_F00D || write_response !== OKAY || read_response !== OKAY)
      fail("kernel read presented with a write did not return the new value");
    write_check(ADDRESS_CTRL, 32'd0, 4'b0001, OKAY);
    delay_max = saved_delay;
  endtask

  // cfg reset while a kernel read is held by the core side, then a read of
  // another word must return its own data
  task automatic cfg_reset_during_kernel_read(input bit after_accept);
    logic [31:0] data;
    logic [1:0]  response;
    int accepts_before;
    if (after_accept) begin
      accept_wait_min = 0;
      accept_wait_max = 0;
      complete_wait_min = 12;
      complete_wait_max = 12;
    end
    else begin
      accept_wait_min = 40;
      accept_wait_max = 40;
    end
    accepts_before = engine_accepts;
    transfer_done = 1'b0;
    fork
      begin
        axi_read(kernel_address(1, 200, 2), data, response);
        transfer_done = 1'b1;
      end
    join_none
    wait (kw_request === 1'b1);
    repeat (2) @(posedge core_clk);
    #100;
    cfg_rst_n = 1'b0;
    abort_traffic = 1'b1;
    check_divider("cfg reset alone", 15, 17);
    if (kw_request !== 1'b0)
      fail("request not cancelled by cfg reset");
    if (u_control.u_kernel_window.finished !== 1'b0 || u_control.u_kernel_window.accepted !== 1'b0)
      fail("core side flags not cleared by cfg reset");
    if (engine_accepts != accepts_before + (after_accept ? 1 : 0))
      fail($sformatf("cfg reset: %0d accesses started, expected %0d", engine_accepts - accepts_before, after_accept ? 1 : 0));
    #100;
    cfg_rst_n = 1'b1;
    wait (transfer_done);
    abort_traffic = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    s_axi_bready  = 1'b0;
    wait_cfg_ready();
    accept_wait_min = 0;
    accept_wait_max = 6;
    complete_wait_min = 1;
    complete_wait_max = 6;
    for (int e = 0; e < 36; e++)
      zone_shadow[e] = 6'(e);
    kernel_read(3, 5, 1);
    kernel_read(1, 200, 2);
    read_check(ADDRESS_CTRL, 32'd0, OKAY);
  endtask

  // The transfer offered in the first cycle after the cfg reset ends is taken
  // at the first edge
  task automatic cfg_reset_first_cycle();
    @(posedge cfg_clk);
    #100;
    cfg_rst_n = 1'b0;
    repeat (16) @(posedge cfg_clk);
    #100;
    cfg_rst_n = 1'b1;
    while (!cfg_ready_gate) @(negedge cfg_clk);
    s_axi_araddr  = ADDRESS_ID;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    reads_open++;
    if (!s_axi_arready)
      fail("read address not ready in the first cycle after cfg reset");
    @(negedge cfg_clk);
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid) @(negedge cfg_clk);
    if (s_axi_rdata !== 32'h5053_4601)
      fail("first read after cfg reset returned wrong data");
    @(negedge cfg_clk);
    s_axi_rready = 1'b0;
    reads_open--;
  endtask

  // core reset during a kernel write, during register traffic, and a kernel
  // access in the first cycle after it ends
  task automatic core_reset_tests();
    logic [31:0] data;
    logic [1:0]  response;
    int accepts_before;

    write_check(ADDRESS_CTRL, 32'd1, 4'b0001, OKAY);
    pulse_events(6'b000011, 1'b1, 1'b1, 1'b1);
    complete_wait_min = 10;
    complete_wait_max = 10;
    transfer_done = 1'b0;
    fork
      begin
        axi_write(kernel_address(0, 9, 0), 32'h1234_5678, 4'b1111, response);
        transfer_done = 1'b1;
      end
    join_none
    wait (engine_state == 2);
    @(posedge core_clk);
    #100;
    core_rst_n = 1'b0;
    #1;
    if (core_ready_gate !== 1'b0 || output_ready_gate !== 1'b0)
      fail("a core ready gate is still high after the core reset asserted");
    wait (transfer_done);
    if (response !== SLVERR)
      fail("kernel write in flight at core reset did not get SLVERR");
    kernel_shadow[0][9] = kernel_memory[0][9];

    accepts_before = engine_accepts;
    read_check(kernel_address(0, 9, 0), 32'd0, SLVERR);
    write_check(kernel_address(3, 3, 3), 32'd1, 4'b1111, SLVERR);
    if (engine_accepts != accepts_before || kw_request !== 1'b0)
      fail("kernel access started during core reset");
    read_check(ADDRESS_STATUS, 32'h1, OKAY);
    read_check(ADDRESS_PLANES_IN, 32'd0, OKAY);
    read_check(ADDRESS_ERRORS, 32'd0, OKAY);
    read_check(ADDRESS_CTRL, 32'd1, OKAY);
    zone_shadow[7] = 6'd30;
    write_check(16'h011C, 32'd30, 4'b1111, OKAY);
    check_divider("core reset alone", 15, 17);

    complete_wait_min = 1;
    complete_wait_max = 6;
    #100;
    core_rst_n = 1'b1;
    while (core_reset) @(negedge core_clk);
    delay_max = 0;
    axi_read(kernel_address(2, 17, 3), data, response);
    delay_max = 3;
    if (response !== OKAY || data !== kernel_lane(2, 17, 3))
      fail("kernel read in the first cycle after core reset failed");
    read_check(ADDRESS_STATUS, 32'h0, OKAY);
    zone_check_all();
    write_check(ADDRESS_CTRL, 32'd0, 4'b0001, OKAY);
  endtask

  task automatic both_resets();
    @(posedge core_clk);
    #100;
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    repeat (4) @(posedge core_clk);
    check_divider("both resets", 0, 0);
    #100;
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    check_divider("after both resets", 14, 16);
    wait_cfg_ready();
    for (int e = 0; e < 36; e++)
      zone_shadow[e] = 6'(e);
  endtask

  // A reset of minimum length at every core cycle of a kernel access: kind 0
  // core reset (16 core cycles), 1 cfg reset (16 cfg cycles), 2 both. The
  // access ends with its own data or SLVERR, and the next access is clean.
  int sweep_okay = 0;
  int sweep_errors = 0;
  int release_okay = 0;
  int release_errors = 0;

  task automatic reset_sweep();
    logic [31:0] data;
    logic [1:0]  response;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 24; offset++) begin
        int  sram = $urandom_range(3, 0);
        int  word = $urandom_range(255, 0);
        int  lane = $urandom_range(3, 0);
        bit  write = (offset % 2) == 1;
        logic [31:0] value = $urandom();
        if ($test$plusargs("verbose"))
          $display("%0t sweep kind %0d offset %0d write %0d", $time, kind, offset, write);
        transfer_done = 1'b0;
        fork
          begin
            if (write)
              axi_write(kernel_address(sram, word, lane), value, 4'b1111, response);
            else
              axi_read(kernel_address(sram, word, lane), data, response);
            transfer_done = 1'b1;
          end
        join_none
        repeat (offset) @(posedge core_clk);
        #100;
        if (kind != 1)
          core_rst_n = 1'b0;
        if (kind != 0) begin
          cfg_rst_n = 1'b0;
          abort_traffic = 1'b1;
        end
        repeat (kind == 0 ? 16 : 32) @(posedge core_clk);
        #100;
        core_rst_n = 1'b1;
        cfg_rst_n  = 1'b1;
        wait (transfer_done);
        abort_traffic = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_rready  = 1'b0;
        s_axi_bready  = 1'b0;
        if (kind == 0) begin
          if (response === SLVERR)
            sweep_errors++;
          else
            sweep_okay++;
          if (response !== OKAY && response !== SLVERR)
            fail("kernel access cut by a core reset ended without a response");
          if (!write && response === OKAY && data !== kernel_lane(sram, word, lane))
            fail("kernel read cut by a core reset returned wrong data");
          if (!write && response === SLVERR && data !== 32'd0)
            fail("kernel read with SLVERR returned data");
        end
        kernel_shadow[sram][word] = kernel_memory[sram][word];
        wait_cfg_ready();
        while (core_reset) @(negedge core_clk);
        if (kind != 0)
          for (int e = 0; e < 36; e++)
            zone_shadow[e] = 6'(e);
        kernel_read((sram + 1) % 4, (word + 7) % 256, lane);
        kernel_read(sram, word, lane);
      end
    end
  endtask

  // Kernel writes presented around the end of a core reset. A write answered
  // with SLVERR must not reach the SRAM.
  task automatic release_sweep();
    logic [1:0] response;
    for (int offset = 0; offset < 20; offset++) begin
      int word = $urandom_range(255, 0);
      int accepts_before;
      logic [31:0] value = $urandom();
      @(posedge core_clk);
      #100;
      core_rst_n = 1'b0;
      accepts_before = engine_accepts;
      fork
        begin
          repeat (16) @(posedge core_clk);
          #100;
          core_rst_n = 1'b1;
        end
        begin
          repeat (12 + offset / 2) @(negedge core_clk);
          if (offset % 2 == 1)
            @(negedge cfg_clk);
          delay_max = 0;
          axi_write(kernel_address(2, word, 1), value, 4'b1111, response);
          delay_max = 3;
        end
      join
      if (response === SLVERR) begin
        release_errors++;
        if (engine_accepts != accepts_before)
          fail("kernel write answered SLVERR reached the SRAM");
      end
      else begin
        release_okay++;
        kernel_shadow[2][word][63:32] = value;
      end
      kernel_read(2, word, 1);
    end
  endtask

  // A second write or read offered while the first response waits is held
  // off until that response is taken
  task automatic outstanding_check();
    @(negedge cfg_clk);
    s_axi_awaddr  = 16'h0114;
    s_axi_wdata   = 32'd11;
    s_axi_wstrb   = 4'b0001;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    writes_open++;
    @(negedge cfg_clk);
    s_axi_awaddr  = 16'h0118;
    s_axi_wdata   = 32'd12;
    repeat (6) begin
      @(negedge cfg_clk);
      if (s_axi_awready || s_axi_wready)
        fail("second write taken while the first response waits");
    end
    s_axi_bready = 1'b1;
    while (!s_axi_bvalid) @(negedge cfg_clk);
    @(negedge cfg_clk);
    while (!(s_axi_awready && s_axi_wready)) @(negedge cfg_clk);
    @(negedge cfg_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    while (!s_axi_bvalid) @(negedge cfg_clk);
    @(negedge cfg_clk);
    s_axi_bready = 1'b0;
    writes_open--;
    zone_shadow[5] = 6'd11;
    zone_shadow[6] = 6'd12;

    s_axi_araddr  = 16'h0114;
    s_axi_arvalid = 1'b1;
    reads_open++;
    @(negedge cfg_clk);
    s_axi_araddr  = 16'h0118;
    repeat (6) begin
      @(negedge cfg_clk);
      if (s_axi_arready)
        fail("second read taken while the first response waits");
    end
    s_axi_rready = 1'b1;
    while (!s_axi_rvalid) @(negedge cfg_clk);
    if (s_axi_rdata !== 32'd11)
      fail("first of two reads returned wrong data");
    @(negedge cfg_clk);
    while (!s_axi_arready) @(negedge cfg_clk);
    @(negedge cfg_clk);
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid) @(negedge cfg_clk);
    if (s_axi_rdata !== 32'd12)
      fail("second of two reads returned wrong data");
    @(negedge cfg_clk);
    s_axi_rready = 1'b0;
    reads_open--;
    zone_check_all();
  endtask

  task automatic test_mode_check();
    int edges_before;
    // switch while core_clk is low, when the divider's gate takes test_mode
    @(negedge core_clk);
    #10;
    test_mode = 1'b1;
    edges_before = cfg_edges;
    repeat (8) @(negedge core_clk);
    if (cfg_edges - edges_before != 8 || cfg_phase !== 1'b1)
      fail($sformatf("test mode: %0d cfg_clk edges in 8 core cycles, cfg_phase %b", cfg_edges - edges_before, cfg_phase));
    kernel_tests(10);
    pulse_events(6'b100000, 1'b0, 1'b0, 1'b0);
    write_check(ADDRESS_STATUS, 32'h0000_2000, 4'b0010, OKAY);
    read_check(ADDRESS_STATUS, 32'h0, OKAY);
    @(negedge core_clk);
    #10;
    test_mode = 1'b0;
    repeat (4) @(posedge core_clk);
  endtask

  initial begin
    for (int s = 0; s < 4; s++)
      for (int w = 0; w < 256; w++) begin
        kernel_memory[s][w] = {$urandom(), $urandom(), $urandom(), $urandom()};
        kernel_shadow[s][w] = kernel_memory[s][w];
      end
    for (int e = 0; e < 36; e++)
      zone_shadow[e] = 6'(e);

    // power-up: both resets together, cfg_clk held
    #100;
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    repeat (4) @(posedge core_clk);
    check_divider("power-up reset", 0, 0);
    #100;
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    wait_cfg_ready();
    if ($isunknown({ctrl_enable, zone_table, kw_request, kw_write, kw_sram, kw_address, kw_lane, kw_write_strobe,
                    s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, s_axi_bresp, s_axi_rresp, s_axi_rdata,
                    cfg_phase, core_reset, cfg_reset, core_ready_gate, cfg_ready_gate, output_ready_gate,
                    reset_west, reset_middle, reset_east}))
      fail("control output unknown after reset");

    $display("registers");
    register_tests();
    $display("status and counters");
    status_tests();
    $display("kernel window");
    kernel_tests(150);
    $display("back-to-back traffic");
    delay_max = 0;
    ready_percent = 100;
    kernel_tests(40);
    mixed_traffic(40);
    delay_max = 3;
    ready_percent = 50;
    mixed_traffic(80);
    write_read_together();
    outstanding_check();
    $display("cfg reset");
    cfg_reset_during_kernel_read(1'b0);
    cfg_reset_during_kernel_read(1'b1);
    cfg_reset_first_cycle();
    $display("core reset");
    core_reset_tests();
    $display("both resets");
    both_resets();
    kernel_tests(20);
    $display("reset sweep");
    reset_sweep();
    release_sweep();
    $display("test mode");
    test_mode_check();
    kernel_tests(20);

    $display("kernel accesses %0d, start pulses %0d, takes %0d, clear pulses %0d, takes %0d, phase checks %0d",
             engine_completions, start_pulses, request_takes, clear_pulses, clear_takes, phase_checks);
    $display("core reset sweep: %0d accesses OKAY, %0d SLVERR", sweep_okay, sweep_errors);
    $display("core reset release sweep: %0d writes OKAY, %0d SLVERR", release_okay, release_errors);
    if (failures == 0)
      $display("PASS");
    else
      $display("FAILED with %0d errors", failures);
    $finish;
  end

  initial begin
    string dump_file;
    if ($value$plusargs("dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(0, tb_psf_control);
    end
  end

  initial begin
    #1ms;
    $display("FAILED: timeout");
    $finish;
  end

endmodule
