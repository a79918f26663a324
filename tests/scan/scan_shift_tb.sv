module scan_shift_tb (
  input  logic        core_clk,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Shift mode with both resets released, as the tester applies it
  psf_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .rgn_valid     (1'b0),
    .rgn_ready     (),
    .rgn_data      (72'd0),
    .ill_valid     (),
    .ill_ready     (1'b0),
    .ill_data      (),
    .cfg_clk       (),
    .cfg_rst_n     (1'b1),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (16'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (16'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
