// Configuration side of the block: AXI4-Lite registers, status and kernel window.
module psf_control (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_reset,
  input  logic         cfg_reset,
  input  logic         cfg_reset_core,
  input  logic         cfg_ready_gate,
  input  logic         cfg_phase,
  input  logic         scan_en,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  output logic         ctrl_enable,
  output logic [215:0] zone_table,     // entry e in bits 6e+5:6e

  input  logic [5:0]   error_event,
  input  logic         error_word,
  input  logic         plane_in_event,
  input  logic         plane_out_event,
  input  logic         engine_active,
  input  logic         engine_busy,

  output logic         kw_request,
  output logic         kw_write,
  output logic [1:0]   kw_sram,
  output logic [7:0]   kw_address,
  output logic [1:0]   kw_lane,
  output logic [31:0]  kw_write_data,
  output logic [3:0]   kw_write_strobe,
  input  logic         kw_accept,
  input  logic         kw_complete,
  input  logic [31:0]  kw_read_data
);

  logic        access_request;
  logic        access_write;
  logic [15:2] access_address;
  logic [31:0] access_write_data;
  logic [3:0]  access_write_strobe;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_read_data;

  logic [5:0]  status_clear;
  logic [5:0]  error_sticky;
  logic        status_active;
  logic        status_busy;
  logic [31:0] planes_in;
  logic [31:0] planes_out;
  logic [31:0] error_words;

  logic        core_in_reset;
  logic        kernel_request;
  logic        kernel_done;
  logic        kernel_error;
  logic [31:0] kernel_read_data;

  psf_axi_slave u_axi_slave (
    .cfg_clk             (cfg_clk),
    .cfg_reset           (cfg_reset),
    .cfg_ready_gate      (cfg_ready_gate),
    .scan_en             (scan_en),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .access_request      (access_request),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .access_write_strobe (access_write_strobe),
    .access_done         (access_done),
    .access_error        (access_error),
    .access_read_data    (access_read_data)
  );

  // The engine may leave reset before the first cfg edge resets CTRL at power-up, so the enable
  // is held low for as long as the core copy of the cfg reset is asserted.
  logic enable_register;

  assign ctrl_enable = enable_register & ~cfg_reset_core;

  psf_ctrl_regs u_ctrl_regs (
    .cfg_clk             (cfg_clk),
    .cfg_reset           (cfg_reset),
    .scan_en             (scan_en),
    .access_request      (access_request),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .access_write_strobe (access_write_strobe),
    .access_done         (access_done),
    .access_error        (access_error),
    .access_read_data    (access_read_data),
    .ctrl_enable         (enable_register),
    .zone_table          (zone_table),
    .status_clear        (status_clear),
    .core_in_reset       (core_in_reset),
    .status_active       (status_active),
    .status_busy         (status_busy),
    .error_sticky        (error_sticky),
    .planes_in           (planes_in),
    .planes_out          (planes_out),
    .error_words         (error_words),
    .kernel_request      (kernel_request),
    .kernel_done         (kernel_done),
    .kernel_error        (kernel_error),
    .kernel_read_data    (kernel_read_data)
  );

  psf_status u_status (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .cfg_phase       (cfg_phase),
    .scan_en         (scan_en),
    .error_event     (error_event),
    .error_word      (error_word),
    .plane_in_event  (plane_in_event),
    .plane_out_event (plane_out_event),
    .engine_active   (engine_active),
    .engine_busy     (engine_busy),
    .status_clear    (status_clear),
    .error_sticky    (error_sticky),
    .status_active   (status_active),
    .status_busy     (status_busy),
    .planes_in       (planes_in),
    .planes_out      (planes_out),
    .error_words     (error_words)
  );

  psf_kernel_window u_kernel_window (
    .cfg_clk             (cfg_clk),
    .cfg_reset           (cfg_reset),
    .cfg_reset_core      (cfg_reset_core),
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .cfg_phase           (cfg_phase),
    .scan_en             (scan_en),
    .access_request      (kernel_request),
    .access_write        (access_write),
    .access_address      (access_address[13:2]),
    .access_write_data   (access_write_data),
    .access_write_strobe (access_write_strobe),
    .access_done         (kernel_done),
    .access_error        (kernel_error),
    .access_read_data    (kernel_read_data),
    .core_in_reset       (core_in_reset),
    .kw_request          (kw_request),
    .kw_write            (kw_write),
    .kw_sram             (kw_sram),
    .kw_address          (kw_address),
    .kw_lane             (kw_lane),
    .kw_write_data       (kw_write_data),
    .kw_write_strobe     (kw_write_strobe),
    .kw_accept           (kw_accept),
    .kw_complete         (kw_complete),
    .kw_read_data        (kw_read_data)
  );

endmodule
