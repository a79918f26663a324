// Line-buffer controller for the two 384-bit banks between tiles 8 to 15 and tiles 0 to 7.
module psf_line_buffer (
  input  logic          clk,
  input  logic          reset,
  input  logic          adv,
  input  logic          adv_next,        // the advance of the following edge
  input  logic [7:0]    adv_column,      // column copies of adv, equal to it outside reset
  input  logic          scan_en,

  input  logic          s0_read,
  input  logic [7:0]    s0_read_address,
  input  logic          s0_bank,
  input  logic          s1_read,
  input  logic [7:0]    s1_read_address,
  input  logic          s1_bank,
  input  logic          s7_write,
  input  logic [7:0]    s7_write_address,
  input  logic          s7_bank,

  input  logic [383:0]  line_retire,     // S6 retire registers of tiles 8 to 15
  output logic [383:0]  seed,            // S2 seed register for tiles 0 to 7

  output logic [1:0]    bank_enable,
  output logic [1:0]    bank_write,
  output logic [1:0][7:0] bank_address,
  output logic [383:0]  bank_write_data,
  input  logic [383:0]  bank_read_data [2]
);

  logic       read_need;
  logic [7:0] read_address;
  logic       read_bank;
  logic       read_issue;
  logic [1:0] read_enable;
  logic [1:0] write_enable;
  logic       read_pending;              // read data are on the macro outputs in this cycle
  logic       read_pending_bank;

  logic       free_clk;
  logic [7:0] stage_clk;

  // SEED READ
  // Macro read data last one cycle, so a read is issued only at an edge that is followed by an
  // advancing edge, which captures the data into S2. The data belong to the beat that sits in S1
  // after the read edge: the S0 beat when this edge advances, else the beat held in S1. The address
  // therefore comes from S0 or S1 by the current advance, and the read enable from the next one,
  // which the advance pipeline gives a stage early. No read is lost or used twice across a freeze.
  assign read_need = adv ? s0_read : s1_read;
  assign read_address = adv ? s0_read_address : s1_read_address;
  assign read_bank = adv ? s0_bank : s1_bank;
  assign read_issue = adv_next & read_need;

  assign read_enable[0] = read_issue & !read_bank;
  assign read_enable[1] = read_issue & read_bank;

  // RETIRE WRITE
  // At an advancing edge the S7 beat is written and the S0 beat read, seven beats apart. Slots
  // and bubbles have an even number of beats, so the bank bit (the phase parity) alternates from
  // beat to beat and the two always use different banks. A write is made only at an advancing
  // edge, so a frozen S7 word is written once, and a frozen edge only reads.
  assign write_enable[0] = adv & s7_write & !s7_bank;
  assign write_enable[1] = adv & s7_write & s7_bank;

  // BANK PORTS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_enable[b] = read_enable[b] | write_enable[b];
    assign bank_write[b] = write_enable[b];
    assign bank_address[b] = write_enable[b] ? s7_write_address : read_address;
  end

  // CLOCK GATES
  psf_clock_gate u_free_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (free_clk)
  );


  // READ TRACKING
  always_ff @(posedge free_clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_pending_bank <= 1'b0;
    end else begin
      read_pending <= read_issue;
      read_pending_bank <= read_bank;
    end
  end

  // BANK REGISTERS
  // Each column's slice sits beside that column and takes its gate enable from the column's own
  // advance register. A single advance register could not reach gates across the whole spine
  // within the gate's setup time. Beats without a read take a zero seed, which covers the first
  // row of a plane and seed-only slots.
  for (genvar c = 0; c < 8; c++) begin : g_column
    psf_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (adv_column[c]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[c])
    );

    always_ff @(posedge stage_clk[c]) begin
      if (read_pending)
        seed[48 * c +: 48] <= bank_read_data[read_pending_bank][48 * c +: 48];
      else
        seed[48 * c +: 48] <= '0;
      bank_write_data[48 * c +: 48] <= line_retire[48 * c +: 48];
    end
  end

  // BANK CHECKS
  // The checks start after the first reset, because registers hold no defined value before it.
  bit reset_applied;
  initial
    reset_applied = 1'b0;

  always @(posedge clk) begin
    if (reset)
      reset_applied <= 1'b1;
    if (!reset && reset_applied) begin
      assert (!(read_enable[0] & write_enable[0]) & !(read_enable[1] & write_enable[1]))
      else $error("line buffer bank read and written in one cycle");
      assert (!read_pending | adv)
      else $error("line buffer read data lost at a frozen edge");
      assert (!(adv & s1_read) | read_pending)
      else $error("line buffer seed missing when S1 advances");
    end
  end

endmodule
