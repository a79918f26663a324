// AXI4-Lite slave that runs one register access at a time on cfg_clk.
module psf_axi_slave (
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        cfg_ready_gate,
  input  logic        scan_en,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        access_request,
  output logic        access_write,
  output logic [15:2] access_address,
  output logic [31:0] access_write_data,
  output logic [3:0]  access_write_strobe,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_read_data
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [1:0]  bresp_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;

  logic        write_address_full;
  logic        write_data_full;
  logic        read_address_full;
  logic [15:2] write_address;
  logic [15:2] read_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  logic        aw_transfer;
  logic        w_transfer;
  logic        ar_transfer;
  logic        b_transfer;
  logic        r_transfer;
  logic        write_address_full_next;
  logic        write_data_full_next;
  logic        read_address_full_next;
  logic        write_selected;
  logic        access_held;        // an access waits for its completion
  logic        access_held_write;
  logic        access_finish;
  logic        write_finish;
  logic        read_finish;

  logic        control_clk;
  logic        write_address_clk;
  logic        write_data_clk;
  logic        read_address_clk;
  logic        write_response_clk;
  logic        read_response_clk;

  // PORTS
  // Ready and valid leave from registers and are forced low by the reset
  // synchronizer output, which asserts without a clock.
  assign s_axi_awready = awready_q & cfg_ready_gate;
  assign s_axi_wready  = wready_q & cfg_ready_gate;
  assign s_axi_arready = arready_q & cfg_ready_gate;
  assign s_axi_bvalid  = bvalid_q & cfg_ready_gate;
  assign s_axi_rvalid  = rvalid_q & cfg_ready_gate;
  assign s_axi_bresp   = bresp_q;
  assign s_axi_rresp   = rresp_q;
  assign s_axi_rdata   = rdata_q;

  // TRANSFERS
  assign aw_transfer = s_axi_awvalid & s_axi_awready;
  assign w_transfer  = s_axi_wvalid & s_axi_wready;
  assign ar_transfer = s_axi_arvalid & s_axi_arready;
  assign b_transfer  = s_axi_bvalid & s_axi_bready;
  assign r_transfer  = s_axi_rvalid & s_axi_rready;

  // Each channel holds one address or data beat until its response is taken. No read address is
  // taken while a write address or data beat is held, so a read presented with the next write
  // cannot overtake it.
  assign write_address_full_next = (write_address_full | aw_transfer) & ~b_transfer;
  assign write_data_full_next    = (write_data_full | w_transfer) & ~b_transfer;
  assign read_address_full_next  = (read_address_full | ar_transfer) & ~r_transfer;

  // ACCESS SELECTION
  // A complete write goes ahead of a waiting read, so a read of the same
  // register returns the new value. The choice is held while a kernel window
  // access is in flight, because a write that completes meanwhile must not
  // take over the read's completion.
  assign write_selected      = write_address_full & write_data_full;
  assign access_request      = ~bvalid_q & ~rvalid_q & (write_selected | read_address_full);
  assign access_write        = access_held ? access_held_write : write_selected;
  assign access_address      = access_write ? write_address : read_address;
  assign access_write_data   = write_data;
  assign access_write_strobe = write_strobe;

  assign access_finish = access_request & access_done;
  assign write_finish  = access_finish & access_write;
  assign read_finish   = access_finish & ~access_write;

  // CONTROL
  psf_clock_gate u_control_gate (
    .clk         (cfg_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // The ready registers reset to one so that a transfer offered in the first
  // cycle after reset is taken at once.
  always_ff @(posedge control_clk) begin
    if (cfg_reset) begin
      write_address_full <= 1'b0;
      write_data_full    <= 1'b0;
      read_address_full  <= 1'b0;
      awready_q          <= 1'b1;
      wready_q           <= 1'b1;
      arready_q          <= 1'b1;
      bvalid_q           <= 1'b0;
      rvalid_q           <= 1'b0;
      access_held        <= 1'b0;
      access_held_write  <= 1'b0;
    end
    else begin
      write_address_full <= write_address_full_next;
      write_data_full    <= write_data_full_next;
      read_address_full  <= read_address_full_next;
      awready_q          <= ~write_address_full_next;
      wready_q           <= ~write_data_full_next;
      arready_q          <= ~read_address_full_next & ~write_address_full_next & ~write_data_full_next;
      bvalid_q           <= (bvalid_q & ~b_transfer) | write_finish;
      rvalid_q           <= (rvalid_q & ~r_transfer) | read_finish;
      access_held        <= access_request & ~access_done;
      access_held_write  <= access_write;
    end
  end

  // ADDRESS AND DATA HOLDING
  psf_clock_gate u_write_address_gate (
    .clk         (cfg_clk),
    .enable      (aw_transfer),
    .test_enable (scan_en),
    .gated_clk   (write_address_clk)
  );

  always_ff @(posedge write_address_clk) begin
    write_address <= s_axi_awaddr[15:2];
  end

  psf_clock_gate u_write_data_gate (
    .clk         (cfg_clk),
    .enable      (w_transfer),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data   <= s_axi_wdata;
    write_strobe <= s_axi_wstrb;
  end

  psf_clock_gate u_read_address_gate (
    .clk         (cfg_clk),
    .enable      (ar_transfer),
    .test_enable (scan_en),
    .gated_clk   (read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    read_address <= s_axi_araddr[15:2];
  end

  // RESPONSES
  psf_clock_gate u_write_response_gate (
    .clk         (cfg_clk),
    .enable      (write_finish | cfg_reset),
    .test_enable (scan_en),
    .gated_clk   (write_response_clk)
  );

  always_ff @(posedge write_response_clk) begin
    if (cfg_reset)
      bresp_q <= RESP_OKAY;
    else
      bresp_q <= access_error ? RESP_SLVERR : RESP_OKAY;
  end

  psf_clock_gate u_read_response_gate (
    .clk         (cfg_clk),
    .enable      (read_finish | cfg_reset),
    .test_enable (scan_en),
    .gated_clk   (read_response_clk)
  );

  always_ff @(posedge read_response_clk) begin
    if (cfg_reset) begin
      rresp_q <= RESP_OKAY;
      rdata_q <= 32'd0;
    end
    else begin
      rresp_q <= access_error ? RESP_SLVERR : RESP_OKAY;
      rdata_q <= access_error ? 32'd0 : access_read_data;
    end
  end

endmodule
