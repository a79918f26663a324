module psf_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);
  ICGx1_ASAP7_75t_L _TECHMAP_REPLACE_ (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );
endmodule

module psf_clock_mux (
  input  divided_clk,
  input  test_clk,
  input  test_mode,
  output clk_out
);
  wire divided_select;

  INVx2_ASAP7_75t_L \_TECHMAP_REPLACE_.select_inverter (
    .A(test_mode),
    .Y(divided_select)
  );
  AO22x2_ASAP7_75t_L _TECHMAP_REPLACE_ (
    .A1(test_mode),
    .A2(test_clk),
    .B1(divided_select),
    .B2(divided_clk),
    .Y(clk_out)
  );
endmodule
