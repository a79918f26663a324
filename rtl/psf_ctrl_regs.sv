// Register decode, control registers and zone table on cfg_clk.
module psf_ctrl_regs (
  input  logic         cfg_clk,
  input  logic         cfg_reset,
  input  logic         scan_en,

  input  logic         access_request,
  input  logic         access_write,
  input  logic [15:2]  access_address,
  input  logic [31:0]  access_write_data,
  input  logic [3:0]   access_write_strobe,
  output logic         access_done,
  output logic         access_error,
  output logic [31:0]  access_read_data,

  output logic         ctrl_enable,
  output logic [215:0] zone_table,
  output logic [5:0]   status_clear,

  input  logic         core_in_reset,
  input  logic         status_active,
  input  logic         status_busy,
  input  logic [5:0]   error_sticky,
  input  logic [31:0]  planes_in,
  input  logic [31:0]  planes_out,
  input  logic [31:0]  error_words,

  output logic         kernel_request,
  input  logic         kernel_done,
  input  logic         kernel_error,
  input  logic [31:0]  kernel_read_data
);

  localparam logic [31:0] IDENTIFIER  = 32'h5053_4601;
  localparam int          ZONE_COUNT  = 36;

  logic        select_identifier;
  logic        select_control;
  logic        select_status;
  logic        select_planes_in;
  logic        select_planes_out;
  logic        select_errors;
  logic        select_zone;
  logic        select_kernel;
  logic        select_read_only;
  logic        select_register;
  logic [5:0]  register_index;
  logic [5:0]  zone_index;

  logic [31:8] byte_mask;
  logic [5:0]  zone_current;
  logic [31:0] zone_merged;
  logic        zone_rejected;

  logic        register_write;
  logic        control_write;
  logic        status_write;
  logic        zone_write;
  logic        register_error;
  logic [31:0] register_read_data;

  logic        control_clk;
  logic        zone_clk;

  // DECODE
  // Bits 1:0 of the AXI address are ignored
  assign register_index    = access_address[7:2];
  assign zone_index        = access_address[7:2];

  assign select_identifier = (access_address[15:8] == 8'h00) & (register_index == 6'd0);
  assign select_control    = (access_address[15:8] == 8'h00) & (register_index == 6'd1);
  assign select_status     = (access_address[15:8] == 8'h00) & (register_index == 6'd2);
  assign select_planes_in  = (access_address[15:8] == 8'h00) & (register_index == 6'd3);
  assign select_planes_out = (access_address[15:8] == 8'h00) & (register_index == 6'd4);
  assign select_errors     = (access_address[15:8] == 8'h00) & (register_index == 6'd5);
  assign select_zone       = (access_address[15:8] == 8'h01) & (zone_index < 6'(ZONE_COUNT));
  assign select_kernel     = access_address[15:14] == 2'b10;

  assign select_read_only = select_identifier | select_planes_in | select_planes_out | select_errors;
  assign select_register  = select_read_only | select_control | select_status | select_zone;

  // WRITE DATA
  assign byte_mask = {{8{access_write_strobe[3]}}, {8{access_write_strobe[2]}}, {8{access_write_strobe[1]}}};

  // Unwritten bytes keep the entry, so a value above 35 in any written byte
  // rejects the write
  assign zone_current       = zone_table[6*zone_index +: 6];
  assign zone_merged[31:8]  = access_write_data[31:8] & byte_mask[31:8];
  assign zone_merged[7:0]   = access_write_strobe[0] ? access_write_data[7:0] : {2'b00, zone_current};
  assign zone_rejected      = zone_merged > 32'(ZONE_COUNT - 1);

  assign register_write = access_request & access_write & ~select_kernel;
  assign control_write  = register_write & select_control & access_write_strobe[0];
  assign status_write   = register_write & select_status & access_write_strobe[1];
  assign zone_write     = register_write & select_zone & ~zone_rejected;

  // READ DATA
  always_comb begin
    register_read_data = 32'd0;
    if (select_identifier)
      register_read_data = IDENTIFIER;
    else if (select_control)
      register_read_data = {31'd0, ctrl_enable};
    else if (select_status)
      register_read_data = {18'd0, error_sticky, 5'd0, status_busy, status_active, core_in_reset};
    else if (select_planes_in)
      register_read_data = planes_in;
    else if (select_planes_out)
      register_read_data = planes_out;
    else if (select_errors)
      register_read_data = error_words;
    else if (select_zone)
      register_read_data = {26'd0, zone_current};
  end

  // RESPONSE
  assign register_error = ~select_register | (access_write & (select_read_only | (select_zone & zone_rejected)));

  assign kernel_request   = access_request & select_kernel;
  assign access_done      = select_kernel ? kernel_done : 1'b1;
  assign access_error     = select_kernel ? kernel_error : register_error;
  assign access_read_data = select_kernel ? kernel_read_data : register_read_data;

  // CONTROL AND STATUS CLEAR
  psf_clock_gate u_control_gate (
    .clk         (cfg_clk),
    .enable      (control_write | status_write | (|status_clear) | cfg_reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // The clear mask is a single cfg_clk cycle wide and the core side takes it
  // in the one core cycle that ends on the next cfg_clk edge.
  always_ff @(posedge control_clk) begin
    if (cfg_reset) begin
      ctrl_enable  <= 1'b0;
      status_clear <= 6'd0;
    end
    else begin
      if (control_write)
        ctrl_enable <= access_write_data[0];
      status_clear <= status_write ? access_write_data[13:8] : 6'd0;
    end
  end

  // ZONE TABLE
  psf_clock_gate u_zone_gate (
    .clk         (cfg_clk),
    .enable      (zone_write | cfg_reset),
    .test_enable (scan_en),
    .gated_clk   (zone_clk)
  );

  always_ff @(posedge zone_clk) begin
    for (int entry = 0; entry < ZONE_COUNT; entry++) begin
      if (cfg_reset)
        zone_table[6*entry +: 6] <= 6'(entry);
      else if (zone_index == 6'(entry))
        zone_table[6*entry +: 6] <= zone_merged[5:0];
    end
  end

endmodule
