// Behavioural model of the 256 x 256 SRAM macro with replacing writes and one-cycle read data.
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
  end

  // Read data are unknown in every cycle but the one after a read, so a late use shows up as X.
  always @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
    else
      rd_out <= 'x;
  end

endmodule
