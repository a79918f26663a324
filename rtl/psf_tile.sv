// Hardened tile that accumulates one kernel row of every region into its map row.
module psf_tile #(
  parameter int N = 48
) (
  input  logic        core_clk,
  input  logic        rst,
  input  logic        adv,

  input  logic        bc_valid,
  input  logic [1:0]  bc_phase,
  input  logic [5:0]  bc_column,
  input  logic [15:0] bc_intensity,
  input  logic        bc_swap,

  input  logic        kl_valid,
  input  logic [1:0]  kl_index,
  input  logic [63:0] kl_data,

  input  logic        sd_valid,
  input  logic [47:0] sd_data,

  output logic        rt_valid,
  output logic [47:0] rt_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        scan_in,
  output logic        scan_out
);

  localparam int GROUPS        = N / 8;
  localparam int ADDRESS_WIDTH = (N > 32) ? 6 : 5;
  localparam int GROUP_WIDTH   = ADDRESS_WIDTH - 3;

  // Stage registers are named after the stage that reads them.
  logic                     s1_valid;
  logic [1:0]               s1_phase;
  logic [5:0]               s1_column;
  logic [15:0]              s1_intensity;
  logic [6:0]               s1_lane_group;     // region plus the carry of phases 2 and 3
  logic                     s1_lane_write;
  logic [GROUP_WIDTH:0]     s1_entry_base;

  logic                     s2_valid;
  logic                     s2_lane_write;
  logic [1:0]               s2_phase;
  logic [5:0]               s2_column;
  logic [GROUP_WIDTH:0]     s2_entry_base;
  logic [3:0][23:0]         s2_read_data;

  logic                     s3_valid;
  logic                     s3_lane_write;
  logic [1:0]               s3_phase;
  logic [5:0]               s3_column;
  logic [GROUP_WIDTH:0]     s3_entry_base;
  logic [3:0][23:0]         s3_read_data;
  logic [3:0][21:0]         lane_product;
  logic [3:0][23:0]         lane_sum;
  logic                     bypass_select;

  logic                     s4_valid;
  logic                     s4_seed_valid;
  logic [1:0]               s4_phase;
  logic [5:0]               s4_column;
  logic [47:0]              s4_seed_data;
  logic [5:0]               seed_column;       // group j+2, at most 61
  logic [GROUP_WIDTH-1:0]   retire_group;
  logic [GROUP_WIDTH-1:0]   seed_group;

  logic [3:0][11:0]               lane_tap;
  logic [3:0][ADDRESS_WIDTH-1:0]  lane_read_address;
  logic [3:0][23:0]               lane_read_data;
  logic [3:0][ADDRESS_WIDTH-1:0]  lane_write_address;
  logic [1:0][ADDRESS_WIDTH-1:0]  retire_read_address;
  logic [1:0][23:0]               retire_read_data;
  logic [1:0][ADDRESS_WIDTH-1:0]  seed_write_address;

  logic control_clk;
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic stage4_clk;
  logic retire_clk;

  assign scan_out = 1'b0;

  // CLOCK GATES
  psf_clock_gate u_control_gate (
    .clk         (core_clk),
    .enable      (adv | rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  psf_clock_gate u_stage1_gate (
    .clk         (core_clk),
    .enable      (adv),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  psf_clock_gate u_stage2_gate (
    .clk         (core_clk),
    .enable      (adv),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  psf_clock_gate u_stage3_gate (
    .clk         (core_clk),
    .enable      (adv),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  psf_clock_gate u_stage4_gate (
    .clk         (core_clk),
    .enable      (adv),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  psf_clock_gate u_retire_gate (
    .clk         (core_clk),
    .enable      (adv & s4_valid),
    .test_enable (scan_en),
    .gated_clk   (retire_clk)
  );

  // VALID PIPELINE
  always_ff @(posedge control_clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s2_lane_write <= 1'b0;
      s3_valid <= 1'b0;
      s3_lane_write <= 1'b0;
      s4_valid <= 1'b0;
      s4_seed_valid <= 1'b0;
      rt_valid <= 1'b0;
    end else begin
      s1_valid <= bc_valid;
      s2_valid <= s1_valid;
      s2_lane_write <= s1_lane_write;
      s3_valid <= s2_valid;
      s3_lane_write <= s2_lane_write;
      s4_valid <= s3_valid;
      s4_seed_valid <= sd_valid;
      rt_valid <= s4_valid;
    end
  end

  // S0 BROADCAST CAPTURE
  always_ff @(posedge stage1_clk) begin
    s1_phase <= bc_phase;
    s1_column <= bc_column;
    s1_intensity <= bc_intensity;
  end

  // S1 TAP SELECT AND ADDRESSES
  psf_kernel_row u_kernel_row (
    .clk        (core_clk),
    .rst        (rst),
    .adv        (adv),
    .scan_en    (scan_en),
    .swap       (bc_swap),
    .phase      (bc_phase),
    .load_valid (kl_valid),
    .load_index (kl_index),
    .load_data  (kl_data),
    .lane_tap   (lane_tap)
  );

  // Columns 480 to 487 fall off the map and would alias entries that already hold the next row's seeds.
  assign s1_lane_group = 7'(s1_column) + 7'(s1_phase[1]);
  assign s1_lane_write = s1_valid && s1_lane_group < 7'd60;
  assign s1_entry_base = {GROUP_WIDTH'(s1_lane_group % GROUPS), s1_phase[0]};

  // MULTIPLY LANES AND ENTRY ADDRESSES
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    psf_mul_lane u_mul_lane (
      .clk       (core_clk),
      .adv       (adv),
      .scan_en   (scan_en),
      .intensity (s1_intensity),
      .tap       (lane_tap[lane]),
      .product   (lane_product[lane])
    );

    assign lane_read_address[lane] = {s1_entry_base, 2'(lane)};
    assign lane_write_address[lane] = {s3_entry_base, 2'(lane)};
    assign lane_sum[lane] = s3_read_data[lane] + 24'(lane_product[lane]);
  end

  // S1 READ WITH BYPASS
  // Region j phase c reads the entries that region j-1 phase c+2 writes, and that write is in S3
  // while the read is in S1. The bypass is therefore taken on every region that follows another
  // without a bubble slot. After a bubble the array is already current.
  // Lanes only ever meet their own entries (entry mod 4 is the lane), so one compare serves all four.
  assign bypass_select = s3_lane_write && s3_entry_base == s1_entry_base;

  always_ff @(posedge stage2_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      s2_read_data[lane] <= bypass_select ? lane_sum[lane] : lane_read_data[lane];
    end
    s2_phase <= s1_phase;
    s2_column <= s1_column;
    s2_entry_base <= s1_entry_base;
  end

  // S2 READ DATA CARRY
  always_ff @(posedge stage3_clk) begin
    s3_read_data <= s2_read_data;
    s3_phase <= s2_phase;
    s3_column <= s2_column;
    s3_entry_base <= s2_entry_base;
  end

  // S4 CAPTURE
  always_ff @(posedge stage4_clk) begin
    s4_phase <= s3_phase;
    s4_column <= s3_column;
    s4_seed_data <= sd_data;
  end

  // S4 RETIRE AND SEED ADDRESSES
  // Group j+2 wraps at 60 groups, which is the same as wrapping at N/8 because N/8 divides 60.
  assign retire_group = GROUP_WIDTH'(s4_column % GROUPS);
  assign seed_column = s4_column + 6'd2;
  assign seed_group = GROUP_WIDTH'(seed_column % GROUPS);

  for (genvar half = 0; half < 2; half++) begin : g_pair
    assign retire_read_address[half] = {retire_group, s4_phase, 1'(half)};
    assign seed_write_address[half] = {seed_group, s4_phase, 1'(half)};
  end

  // REGISTER FILE
  // CHECKS AFTER RESET
  // The checks start after the first reset, because registers hold no defined value before it.
  bit reset_applied;
  initial
    reset_applied = 1'b0;

  psf_acc_rf #(
    .N (N)
  ) u_acc_rf (
    .clk                 (core_clk),
    .adv                 (adv),
    .scan_en             (scan_en),
    .lane_read_address   (lane_read_address),
    .lane_read_data      (lane_read_data),
    .retire_read_address (retire_read_address),
    .retire_read_data    (retire_read_data),
    .lane_write_enable   ({4{s3_lane_write}}),
    .lane_write_address  (lane_write_address),
    .lane_write_data     (lane_sum),
    .lane_write_base     (s3_read_data),
    .seed_write_enable   ({2{s4_seed_valid}}),
    .seed_write_address  (seed_write_address),
    .seed_write_data     (s4_seed_data),
    .checks_on           (reset_applied & !rst)
  );

  // RETIRE OUTPUT
  always_ff @(posedge retire_clk) begin
    rt_data <= retire_read_data;
  end

  // BYPASS CHECK
  // A read whose entry is written in the same cycle by any S3 lane must take the bypass, and no seed
  // write may land on it. The register file checks at write-back that the carried read data is still
  // the entry's value, which catches a stale read that this check cannot see.
  always @(posedge core_clk) begin
    if (rst)
      reset_applied <= 1'b1;
    if (adv && !rst && reset_applied && s1_lane_write) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int writer = 0; writer < 4; writer++) begin
          if (s3_lane_write && lane_write_address[writer] == lane_read_address[lane])
            assert (writer == lane && bypass_select)
            else $error("S1 read of entry %0d misses the S3 write of lane %0d", lane_read_address[lane], writer);
        end
        for (int half = 0; half < 2; half++) begin
          if (s4_seed_valid)
            assert (seed_write_address[half] != lane_read_address[lane])
            else $error("S1 read of entry %0d meets a seed write", lane_read_address[lane]);
        end
      end
    end
  end

endmodule
