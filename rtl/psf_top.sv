// Block top of the point-spread synthesizer: spine logic, SRAMs and the sixteen tiles.
module psf_top (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         rgn_valid,
  output logic         rgn_ready,
  input  logic [71:0]  rgn_data,

  output logic         ill_valid,
  input  logic         ill_ready,
  output logic [255:0] ill_data,

  output logic         cfg_clk,
  input  logic         cfg_rst_n,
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

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Clocks and resets
  logic               core_reset;
  logic               core_ready_gate;
  logic               output_ready_gate;
  logic               reset_west;
  logic               reset_middle;
  logic               reset_east;
  logic               reset_control;
  logic               cfg_reset;
  logic               cfg_reset_core;
  logic               cfg_ready_gate;
  logic               cfg_phase;

  // Control
  logic               ctrl_enable;
  logic [215:0]       zone_table;
  logic [5:0]         error_event;
  logic               error_word;
  logic               plane_in_event;
  logic               plane_out_event;
  logic               engine_active;
  logic               engine_busy;
  logic               kw_request;
  logic               kw_write;
  logic [1:0]         kw_sram;
  logic [7:0]         kw_address;
  logic [1:0]         kw_lane;
  logic [31:0]        kw_write_data;
  logic [3:0]         kw_write_strobe;
  logic               kw_accept;
  logic               kw_complete;
  logic [31:0]        kw_read_data;

  // Region input and unpacker
  logic               plane_start;
  logic               plane_complete;
  logic [5:0]         head_slot;
  logic               head_enable;
  logic               head_valid;
  logic [71:0]        head_data;
  logic               head_pop;
  logic               input_empty;
  logic               word_valid;
  logic [63:0]        word_intensity;
  logic               word_load;
  logic [5:0]         word_slot;
  logic [5:0]         word_row;
  logic [3:0]         word_index;
  logic               word_take;
  logic               word_fill;
  logic               unpack_busy;

  // Issue
  logic               kernel_ready;
  logic               swap_issue;
  logic               load_valid;
  logic [5:0]         load_slot;
  logic               beat_valid;
  logic               beat_seed_only;
  logic               beat_swap;
  logic [1:0]         beat_phase;
  logic [5:0]         beat_column;
  logic [5:0]         beat_row;
  logic [15:0]        beat_intensity;
  logic               issue_busy;

  // Broadcast trunk and beat control
  logic               west_valid;
  logic [1:0]         west_phase;
  logic [5:0]         west_column;
  logic [15:0]        west_intensity;
  logic               west_swap;
  logic               east_valid;
  logic [1:0]         east_phase;
  logic [5:0]         east_column;
  logic [15:0]        east_intensity;
  logic               east_swap;
  logic               s0_read;
  logic [7:0]         s0_read_address;
  logic               s0_bank;
  logic               s1_read;
  logic [7:0]         s1_read_address;
  logic               s1_bank;
  logic               s2_seed_valid_west;
  logic               s2_seed_valid_east;
  logic               s5_valid;
  logic               s6_blank;
  logic               s7_valid;
  logic               s7_last;
  logic               s7_write;
  logic [7:0]         s7_write_address;
  logic               s7_bank;
  logic               swap_capture;
  logic               broadcast_empty;
  logic               broadcast_busy;

  // Advance
  logic               advance_source;
  logic               advance_trunk_west;
  logic               advance_trunk_east;
  logic               adv_west;
  logic               adv_line;
  logic               adv_line_next;
  logic               adv_east;

  // Columns and tiles
  logic [7:0]         column_adv;
  logic [15:0]        tile_reset;
  logic [7:0]         bc_valid;
  logic [7:0][1:0]    bc_phase;
  logic [7:0][5:0]    bc_column;
  logic [7:0][15:0]   bc_intensity;
  logic [7:0]         bc_swap;
  logic [7:0]         sd_valid;
  logic [7:0][47:0]   sd_data;
  logic [15:0]        rt_valid;
  logic [15:0][47:0]  rt_data;
  logic [15:0]        piece_valid;
  logic [15:0][1:0]   piece_index;
  logic [15:0][63:0]  piece_data;
  logic [15:0]        kl_valid;
  logic [15:0][1:0]   kl_index;
  logic [15:0][63:0]  kl_data;
  logic [15:0]        tile_scan_out;
  logic [7:0][31:0]   pixel;
  logic [7:0][47:0]   line_retire;
  logic [7:0][47:0]   seed;

  // SRAMs
  logic [1:0]         bank_enable;
  logic [1:0]         bank_write;
  logic [1:0][7:0]    bank_address;
  logic [383:0]       bank_write_data;
  logic [383:0]       bank_read_data [2];
  logic [3:0]         kernel_enable;
  logic [3:0]         kernel_write;
  logic [3:0][7:0]    kernel_address;
  logic [3:0][127:0]  kernel_write_data;
  logic [127:0]       kernel_read_data [4];

  // Output
  logic [255:0]       output_word;
  logic               output_busy;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // CLOCKS, RESETS AND CONTROL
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

  assign engine_busy = unpack_busy | issue_busy | broadcast_busy | output_busy;

  // REGION INPUT
  psf_region_input u_region_input (
    .clk            (core_clk),
    .reset          (reset_west),
    .ready_gate     (core_ready_gate),
    .scan_en        (scan_en),
    .rgn_valid      (rgn_valid),
    .rgn_ready      (rgn_ready),
    .rgn_data       (rgn_data),
    .ctrl_enable    (ctrl_enable),
    .zone_table     (zone_table),
    .plane_start    (plane_start),
    .plane_complete (plane_complete),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_slot      (head_slot),
    .head_enable    (head_enable),
    .head_pop       (head_pop),
    .empty          (input_empty)
  );

  psf_region_unpack u_region_unpack (
    .clk            (core_clk),
    .reset          (reset_west),
    .adv            (adv_west),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_slot      (head_slot),
    .head_enable    (head_enable),
    .head_pop       (head_pop),
    .ctrl_enable    (ctrl_enable),
    .plane_start    (plane_start),
    .plane_complete (plane_complete),
    .word_valid     (word_valid),
    .word_intensity (word_intensity),
    .word_load      (word_load),
    .word_slot      (word_slot),
    .word_row       (word_row),
    .word_index     (word_index),
    .word_take      (word_take),
    .word_fill      (word_fill),
    .error_event    (error_event),
    .error_word     (error_word),
    .plane_in_event (plane_in_event),
    .active         (engine_active),
    .busy           (unpack_busy)
  );

  // ISSUE AND BROADCAST
  psf_issue u_issue (
    .clk            (core_clk),
    .reset          (reset_west),
    .adv            (adv_west),
    .scan_en        (scan_en),
    .word_valid     (word_valid),
    .word_intensity (word_intensity),
    .word_load      (word_load),
    .word_slot      (word_slot),
    .word_row       (word_row),
    .word_index     (word_index),
    .word_take      (word_take),
    .kernel_ready   (kernel_ready),
    .swap_issue     (swap_issue),
    .load_valid     (load_valid),
    .load_slot      (load_slot),
    .beat_valid     (beat_valid),
    .beat_seed_only (beat_seed_only),
    .beat_swap      (beat_swap),
    .beat_phase     (beat_phase),
    .beat_column    (beat_column),
    .beat_row       (beat_row),
    .beat_intensity (beat_intensity),
    .busy           (issue_busy)
  );

  psf_broadcast u_broadcast (
    .clk                (core_clk),
    .reset              (reset_middle),
    .adv                (adv_line),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat_seed_only     (beat_seed_only),
    .beat_swap          (beat_swap),
    .beat_phase         (beat_phase),
    .beat_column        (beat_column),
    .beat_row           (beat_row),
    .beat_intensity     (beat_intensity),
    .west_valid         (west_valid),
    .west_phase         (west_phase),
    .west_column        (west_column),
    .west_intensity     (west_intensity),
    .west_swap          (west_swap),
    .east_valid         (east_valid),
    .east_phase         (east_phase),
    .east_column        (east_column),
    .east_intensity     (east_intensity),
    .east_swap          (east_swap),
    .s0_read            (s0_read),
    .s0_read_address    (s0_read_address),
    .s0_bank            (s0_bank),
    .s1_read            (s1_read),
    .s1_read_address    (s1_read_address),
    .s1_bank            (s1_bank),
    .s2_seed_valid_west (s2_seed_valid_west),
    .s2_seed_valid_east (s2_seed_valid_east),
    .s5_valid           (s5_valid),
    .s6_blank           (s6_blank),
    .s7_valid           (s7_valid),
    .s7_last            (s7_last),
    .s7_write           (s7_write),
    .s7_write_address   (s7_write_address),
    .s7_bank            (s7_bank),
    .swap_capture       (swap_capture),
    .empty              (broadcast_empty),
    .busy               (broadcast_busy)
  );

  // ADVANCE
  psf_advance u_advance (
    .clk            (core_clk),
    .reset          (reset_middle),
    .scan_en        (scan_en),
    .advance_source (advance_source),
    .trunk_west     (advance_trunk_west),
    .trunk_east     (advance_trunk_east),
    .adv_west       (adv_west),
    .adv_line       (adv_line),
    .adv_line_next  (adv_line_next),
    .adv_east       (adv_east)
  );

  // COLUMN 0
  psf_engine_column u_column_0 (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .advance_in        (advance_trunk_west),
    .adv               (column_adv[0]),
    .tile_reset_lower  (tile_reset[0]),
    .tile_reset_upper  (tile_reset[8]),
    .trunk_valid       (west_valid),
    .trunk_phase       (west_phase),
    .trunk_column      (west_column),
    .trunk_intensity   (west_intensity),
    .trunk_swap        (west_swap),
    .bc_valid          (bc_valid[0]),
    .bc_phase          (bc_phase[0]),
    .bc_column         (bc_column[0]),
    .bc_intensity      (bc_intensity[0]),
    .bc_swap           (bc_swap[0]),
    .seed_valid_in     (s2_seed_valid_west),
    .seed_in           (seed[0]),
    .sd_valid          (sd_valid[0]),
    .sd_data           (sd_data[0]),
    .retire_lower      (rt_data[0]),
    .retire_upper      (rt_data[8]),
    .blank             (1'b0),
    .pixel             (pixel[0]),
    .line_retire       (line_retire[0]),
    .piece_valid_lower (piece_valid[0]),
    .piece_index_lower (piece_index[0]),
    .piece_data_lower  (piece_data[0]),
    .piece_valid_upper (piece_valid[8]),
    .piece_index_upper (piece_index[8]),
    .piece_data_upper  (piece_data[8]),
    .kl_valid_lower    (kl_valid[0]),
    .kl_index_lower    (kl_index[0]),
    .kl_data_lower     (kl_data[0]),
    .kl_valid_upper    (kl_valid[8]),
    .kl_index_upper    (kl_index[8]),
    .kl_data_upper     (kl_data[8])
  );

  psf_tile u_tile_0 (
    .core_clk     (core_clk),
    .rst          (tile_reset[0]),
    .adv          (column_adv[0]),
    .bc_valid     (bc_valid[0]),
    .bc_phase     (bc_phase[0]),
    .bc_column    (bc_column[0]),
    .bc_intensity (bc_intensity[0]),
    .bc_swap      (bc_swap[0]),
    .kl_valid     (kl_valid[0]),
    .kl_index     (kl_index[0]),
    .kl_data      (kl_data[0]),
    .sd_valid     (sd_valid[0]),
    .sd_data      (sd_data[0]),
    .rt_valid     (rt_valid[0]),
    .rt_data      (rt_data[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[0]),
    .scan_out     (tile_scan_out[0])
  );

  psf_tile u_tile_8 (
    .core_clk     (core_clk),
    .rst          (tile_reset[8]),
    .adv          (column_adv[0]),
    .bc_valid     (bc_valid[0]),
    .bc_phase     (bc_phase[0]),
    .bc_column    (bc_column[0]),
    .bc_intensity (bc_intensity[0]),
    .bc_swap      (bc_swap[0]),
    .kl_valid     (kl_valid[8]),
    .kl_index     (kl_index[8]),
    .kl_data      (kl_data[8]),
    .sd_valid     (sd_valid[0]),
    .sd_data      (48'd0),
    .rt_valid     (rt_valid[8]),
    .rt_data      (rt_data[8]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[8]),
    .scan_out     (tile_scan_out[8])
  );

  // COLUMN 1
  psf_engine_column u_column_1 (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .advance_in        (advance_trunk_west),
    .adv               (column_adv[1]),
    .tile_reset_lower  (tile_reset[1]),
    .tile_reset_upper  (tile_reset[9]),
    .trunk_valid       (west_valid),
    .trunk_phase       (west_phase),
    .trunk_column      (west_column),
    .trunk_intensity   (west_intensity),
    .trunk_swap        (west_swap),
    .bc_valid          (bc_valid[1]),
    .bc_phase          (bc_phase[1]),
    .bc_column         (bc_column[1]),
    .bc_intensity      (bc_intensity[1]),
    .bc_swap           (bc_swap[1]),
    .seed_valid_in     (s2_seed_valid_west),
    .seed_in           (seed[1]),
    .sd_valid          (sd_valid[1]),
    .sd_data           (sd_data[1]),
    .retire_lower      (rt_data[1]),
    .retire_upper      (rt_data[9]),
    .blank             (1'b0),
    .pixel             (pixel[1]),
    .line_retire       (line_retire[1]),
    .piece_valid_lower (piece_valid[1]),
    .piece_index_lower (piece_index[1]),
    .piece_data_lower  (piece_data[1]),
    .piece_valid_upper (piece_valid[9]),
    .piece_index_upper (piece_index[9]),
    .piece_data_upper  (piece_data[9]),
    .kl_valid_lower    (kl_valid[1]),
    .kl_index_lower    (kl_index[1]),
    .kl_data_lower     (kl_data[1]),
    .kl_valid_upper    (kl_valid[9]),
    .kl_index_upper    (kl_index[9]),
    .kl_data_upper     (kl_data[9])
  );

  psf_tile u_tile_1 (
    .core_clk     (core_clk),
    .rst          (tile_reset[1]),
    .adv          (column_adv[1]),
    .bc_valid     (bc_valid[1]),
    .bc_phase     (bc_phase[1]),
    .bc_column    (bc_column[1]),
    .bc_intensity (bc_intensity[1]),
    .bc_swap      (bc_swap[1]),
    .kl_valid     (kl_valid[1]),
    .kl_index     (kl_index[1]),
    .kl_data      (kl_data[1]),
    .sd_valid     (sd_valid[1]),
    .sd_data      (sd_data[1]),
    .rt_valid     (rt_valid[1]),
    .rt_data      (rt_data[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[1]),
    .scan_out     (tile_scan_out[1])
  );

  psf_tile u_tile_9 (
    .core_clk     (core_clk),
    .rst          (tile_reset[9]),
    .adv          (column_adv[1]),
    .bc_valid     (bc_valid[1]),
    .bc_phase     (bc_phase[1]),
    .bc_column    (bc_column[1]),
    .bc_intensity (bc_intensity[1]),
    .bc_swap      (bc_swap[1]),
    .kl_valid     (kl_valid[9]),
    .kl_index     (kl_index[9]),
    .kl_data      (kl_data[9]),
    .sd_valid     (sd_valid[1]),
    .sd_data      (48'd0),
    .rt_valid     (rt_valid[9]),
    .rt_data      (rt_data[9]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[9]),
    .scan_out     (tile_scan_out[9])
  );

  // COLUMN 2
  psf_engine_column u_column_2 (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .advance_in        (advance_trunk_west),
    .adv               (column_adv[2]),
    .tile_reset_lower  (tile_reset[2]),
    .tile_reset_upper  (tile_reset[10]),
    .trunk_valid       (west_valid),
    .trunk_phase       (west_phase),
    .trunk_column      (west_column),
    .trunk_intensity   (west_intensity),
    .trunk_swap        (west_swap),
    .bc_valid          (bc_valid[2]),
    .bc_phase          (bc_phase[2]),
    .bc_column         (bc_column[2]),
    .bc_intensity      (bc_intensity[2]),
    .bc_swap           (bc_swap[2]),
    .seed_valid_in     (s2_seed_valid_west),
    .seed_in           (seed[2]),
    .sd_valid          (sd_valid[2]),
    .sd_data           (sd_data[2]),
    .retire_lower      (rt_data[2]),
    .retire_upper      (rt_data[10]),
    .blank             (1'b0),
    .pixel             (pixel[2]),
    .line_retire       (line_retire[2]),
    .piece_valid_lower (piece_valid[2]),
    .piece_index_lower (piece_index[2]),
    .piece_data_lower  (piece_data[2]),
    .piece_valid_upper (piece_valid[10]),
    .piece_index_upper (piece_index[10]),
    .piece_data_upper  (piece_data[10]),
    .kl_valid_lower    (kl_valid[2]),
    .kl_index_lower    (kl_index[2]),
    .kl_data_lower     (kl_data[2]),
    .kl_valid_upper    (kl_valid[10]),
    .kl_index_upper    (kl_index[10]),
    .kl_data_upper     (kl_data[10])
  );

  psf_tile u_tile_2 (
    .core_clk     (core_clk),
    .rst          (tile_reset[2]),
    .adv          (column_adv[2]),
    .bc_valid     (bc_valid[2]),
    .bc_phase     (bc_phase[2]),
    .bc_column    (bc_column[2]),
    .bc_intensity (bc_intensity[2]),
    .bc_swap      (bc_swap[2]),
    .kl_valid     (kl_valid[2]),
    .kl_index     (kl_index[2]),
    .kl_data      (kl_data[2]),
    .sd_valid     (sd_valid[2]),
    .sd_data      (sd_data[2]),
    .rt_valid     (rt_valid[2]),
    .rt_data      (rt_data[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[2]),
    .scan_out     (tile_scan_out[2])
  );

  psf_tile u_tile_10 (
    .core_clk     (core_clk),
    .rst          (tile_reset[10]),
    .adv          (column_adv[2]),
    .bc_valid     (bc_valid[2]),
    .bc_phase     (bc_phase[2]),
    .bc_column    (bc_column[2]),
    .bc_intensity (bc_intensity[2]),
    .bc_swap      (bc_swap[2]),
    .kl_valid     (kl_valid[10]),
    .kl_index     (kl_index[10]),
    .kl_data      (kl_data[10]),
    .sd_valid     (sd_valid[2]),
    .sd_data      (48'd0),
    .rt_valid     (rt_valid[10]),
    .rt_data      (rt_data[10]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[10]),
    .scan_out     (tile_scan_out[10])
  );

  // COLUMN 3
  psf_engine_column u_column_3 (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .advance_in        (advance_trunk_west),
    .adv               (column_adv[3]),
    .tile_reset_lower  (tile_reset[3]),
    .tile_reset_upper  (tile_reset[11]),
    .trunk_valid       (west_valid),
    .trunk_phase       (west_phase),
    .trunk_column      (west_column),
    .trunk_intensity   (west_intensity),
    .trunk_swap        (west_swap),
    .bc_valid          (bc_valid[3]),
    .bc_phase          (bc_phase[3]),
    .bc_column         (bc_column[3]),
    .bc_intensity      (bc_intensity[3]),
    .bc_swap           (bc_swap[3]),
    .seed_valid_in     (s2_seed_valid_west),
    .seed_in           (seed[3]),
    .sd_valid          (sd_valid[3]),
    .sd_data           (sd_data[3]),
    .retire_lower      (rt_data[3]),
    .retire_upper      (rt_data[11]),
    .blank             (1'b0),
    .pixel             (pixel[3]),
    .line_retire       (line_retire[3]),
    .piece_valid_lower (piece_valid[3]),
    .piece_index_lower (piece_index[3]),
    .piece_data_lower  (piece_data[3]),
    .piece_valid_upper (piece_valid[11]),
    .piece_index_upper (piece_index[11]),
    .piece_data_upper  (piece_data[11]),
    .kl_valid_lower    (kl_valid[3]),
    .kl_index_lower    (kl_index[3]),
    .kl_data_lower     (kl_data[3]),
    .kl_valid_upper    (kl_valid[11]),
    .kl_index_upper    (kl_index[11]),
    .kl_data_upper     (kl_data[11])
  );

  psf_tile u_tile_3 (
    .core_clk     (core_clk),
    .rst          (tile_reset[3]),
    .adv          (column_adv[3]),
    .bc_valid     (bc_valid[3]),
    .bc_phase     (bc_phase[3]),
    .bc_column    (bc_column[3]),
    .bc_intensity (bc_intensity[3]),
    .bc_swap      (bc_swap[3]),
    .kl_valid     (kl_valid[3]),
    .kl_index     (kl_index[3]),
    .kl_data      (kl_data[3]),
    .sd_valid     (sd_valid[3]),
    .sd_data      (sd_data[3]),
    .rt_valid     (rt_valid[3]),
    .rt_data      (rt_data[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3]),
    .scan_out     (tile_scan_out[3])
  );

  psf_tile u_tile_11 (
    .core_clk     (core_clk),
    .rst          (tile_reset[11]),
    .adv          (column_adv[3]),
    .bc_valid     (bc_valid[3]),
    .bc_phase     (bc_phase[3]),
    .bc_column    (bc_column[3]),
    .bc_intensity (bc_intensity[3]),
    .bc_swap      (bc_swap[3]),
    .kl_valid     (kl_valid[11]),
    .kl_index     (kl_index[11]),
    .kl_data      (kl_data[11]),
    .sd_valid     (sd_valid[3]),
    .sd_data      (48'd0),
    .rt_valid     (rt_valid[11]),
    .rt_data      (rt_data[11]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11]),
    .scan_out     (tile_scan_out[11])
  );

  // COLUMN 4
  psf_engine_column u_column_4 (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .advance_in        (advance_trunk_east),
    .adv               (column_adv[4]),
    .tile_reset_lower  (tile_reset[4]),
    .tile_reset_upper  (tile_reset[12]),
    .trunk_valid       (east_valid),
    .trunk_phase       (east_phase),
    .trunk_column      (east_column),
    .trunk_intensity   (east_intensity),
    .trunk_swap        (east_swap),
    .bc_valid          (bc_valid[4]),
    .bc_phase          (bc_phase[4]),
    .bc_column         (bc_column[4]),
    .bc_intensity      (bc_intensity[4]),
    .bc_swap           (bc_swap[4]),
    .seed_valid_in     (s2_seed_valid_east),
    .seed_in           (seed[4]),
    .sd_valid          (sd_valid[4]),
    .sd_data           (sd_data[4]),
    .retire_lower      (rt_data[4]),
    .retire_upper      (rt_data[12]),
    .blank             (1'b0),
    .pixel             (pixel[4]),
    .line_retire       (line_retire[4]),
    .piece_valid_lower (piece_valid[4]),
    .piece_index_lower (piece_index[4]),
    .piece_data_lower  (piece_data[4]),
    .piece_valid_upper (piece_valid[12]),
    .piece_index_upper (piece_index[12]),
    .piece_data_upper  (piece_data[12]),
    .kl_valid_lower    (kl_valid[4]),
    .kl_index_lower    (kl_index[4]),
    .kl_data_lower     (kl_data[4]),
    .kl_valid_upper    (kl_valid[12]),
    .kl_index_upper    (kl_index[12]),
    .kl_data_upper     (kl_data[12])
  );

  psf_tile u_tile_4 (
    .core_clk     (core_clk),
    .rst          (tile_reset[4]),
    .adv          (column_adv[4]),
    .bc_valid     (bc_valid[4]),
    .bc_phase     (bc_phase[4]),
    .bc_column    (bc_column[4]),
    .bc_intensity (bc_intensity[4]),
    .bc_swap      (bc_swap[4]),
    .kl_valid     (kl_valid[4]),
    .kl_index     (kl_index[4]),
    .kl_data      (kl_data[4]),
    .sd_valid     (sd_valid[4]),
    .sd_data      (sd_data[4]),
    .rt_valid     (rt_valid[4]),
    .rt_data      (rt_data[4]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[4]),
    .scan_out     (tile_scan_out[4])
  );

  psf_tile u_tile_12 (
    .core_clk     (core_clk),
    .rst          (tile_reset[12]),
    .adv          (column_adv[4]),
    .bc_valid     (bc_valid[4]),
    .bc_phase     (bc_phase[4]),
    .bc_column    (bc_column[4]),
    .bc_intensity (bc_intensity[4]),
    .bc_swap      (bc_swap[4]),
    .kl_valid     (kl_valid[12]),
    .kl_index     (kl_index[12]),
    .kl_data      (kl_data[12]),
    .sd_valid     (sd_valid[4]),
    .sd_data      (48'd0),
    .rt_valid     (rt_valid[12]),
    .rt_data      (rt_data[12]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[12]),
    .scan_out     (tile_scan_out[12])
  );

  // COLUMN 5
  psf_engine_column u_column_5 (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .advance_in        (advance_trunk_east),
    .adv               (column_adv[5]),
    .tile_reset_lower  (tile_reset[5]),
    .tile_reset_upper  (tile_reset[13]),
    .trunk_valid       (east_valid),
    .trunk_phase       (east_phase),
    .trunk_column      (east_column),
    .trunk_intensity   (east_intensity),
    .trunk_swap        (east_swap),
    .bc_valid          (bc_valid[5]),
    .bc_phase          (bc_phase[5]),
    .bc_column         (bc_column[5]),
    .bc_intensity      (bc_intensity[5]),
    .bc_swap           (bc_swap[5]),
    .seed_valid_in     (s2_seed_valid_east),
    .seed_in           (seed[5]),
    .sd_valid          (sd_valid[5]),
    .sd_data           (sd_data[5]),
    .retire_lower      (rt_data[5]),
    .retire_upper      (rt_data[13]),
    .blank             (1'b0),
    .pixel             (pixel[5]),
    .line_retire       (line_retire[5]),
    .piece_valid_lower (piece_valid[5]),
    .piece_index_lower (piece_index[5]),
    .piece_data_lower  (piece_data[5]),
    .piece_valid_upper (piece_valid[13]),
    .piece_index_upper (piece_index[13]),
    .piece_data_upper  (piece_data[13]),
    .kl_valid_lower    (kl_valid[5]),
    .kl_index_lower    (kl_index[5]),
    .kl_data_lower     (kl_data[5]),
    .kl_valid_upper    (kl_valid[13]),
    .kl_index_upper    (kl_index[13]),
    .kl_data_upper     (kl_data[13])
  );

  psf_tile u_tile_5 (
    .core_clk     (core_clk),
    .rst          (tile_reset[5]),
    .adv          (column_adv[5]),
    .bc_valid     (bc_valid[5]),
    .bc_phase     (bc_phase[5]),
    .bc_column    (bc_column[5]),
    .bc_intensity (bc_intensity[5]),
    .bc_swap      (bc_swap[5]),
    .kl_valid     (kl_valid[5]),
    .kl_index     (kl_index[5]),
    .kl_data      (kl_data[5]),
    .sd_valid     (sd_valid[5]),
    .sd_data      (sd_data[5]),
    .rt_valid     (rt_valid[5]),
    .rt_data      (rt_data[5]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[5]),
    .scan_out     (tile_scan_out[5])
  );

  psf_tile u_tile_13 (
    .core_clk     (core_clk),
    .rst          (tile_reset[13]),
    .adv          (column_adv[5]),
    .bc_valid     (bc_valid[5]),
    .bc_phase     (bc_phase[5]),
    .bc_column    (bc_column[5]),
    .bc_intensity (bc_intensity[5]),
    .bc_swap      (bc_swap[5]),
    .kl_valid     (kl_valid[13]),
    .kl_index     (kl_index[13]),
    .kl_data      (kl_data[13]),
    .sd_valid     (sd_valid[5]),
    .sd_data      (48'd0),
    .rt_valid     (rt_valid[13]),
    .rt_data      (rt_data[13]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[13]),
    .scan_out     (tile_scan_out[13])
  );

  // COLUMN 6
  psf_engine_column u_column_6 (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .advance_in        (advance_trunk_east),
    .adv               (column_adv[6]),
    .tile_reset_lower  (tile_reset[6]),
    .tile_reset_upper  (tile_reset[14]),
    .trunk_valid       (east_valid),
    .trunk_phase       (east_phase),
    .trunk_column      (east_column),
    .trunk_intensity   (east_intensity),
    .trunk_swap        (east_swap),
    .bc_valid          (bc_valid[6]),
    .bc_phase          (bc_phase[6]),
    .bc_column         (bc_column[6]),
    .bc_intensity      (bc_intensity[6]),
    .bc_swap           (bc_swap[6]),
    .seed_valid_in     (s2_seed_valid_east),
    .seed_in           (seed[6]),
    .sd_valid          (sd_valid[6]),
    .sd_data           (sd_data[6]),
    .retire_lower      (rt_data[6]),
    .retire_upper      (rt_data[14]),
    .blank             (s6_blank),
    .pixel             (pixel[6]),
    .line_retire       (line_retire[6]),
    .piece_valid_lower (piece_valid[6]),
    .piece_index_lower (piece_index[6]),
    .piece_data_lower  (piece_data[6]),
    .piece_valid_upper (piece_valid[14]),
    .piece_index_upper (piece_index[14]),
    .piece_data_upper  (piece_data[14]),
    .kl_valid_lower    (kl_valid[6]),
    .kl_index_lower    (kl_index[6]),
    .kl_data_lower     (kl_data[6]),
    .kl_valid_upper    (kl_valid[14]),
    .kl_index_upper    (kl_index[14]),
    .kl_data_upper     (kl_data[14])
  );

  psf_tile u_tile_6 (
    .core_clk     (core_clk),
    .rst          (tile_reset[6]),
    .adv          (column_adv[6]),
    .bc_valid     (bc_valid[6]),
    .bc_phase     (bc_phase[6]),
    .bc_column    (bc_column[6]),
    .bc_intensity (bc_intensity[6]),
    .bc_swap      (bc_swap[6]),
    .kl_valid     (kl_valid[6]),
    .kl_index     (kl_index[6]),
    .kl_data      (kl_data[6]),
    .sd_valid     (sd_valid[6]),
    .sd_data      (sd_data[6]),
    .rt_valid     (rt_valid[6]),
    .rt_data      (rt_data[6]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[6]),
    .scan_out     (tile_scan_out[6])
  );

  psf_tile u_tile_14 (
    .core_clk     (core_clk),
    .rst          (tile_reset[14]),
    .adv          (column_adv[6]),
    .bc_valid     (bc_valid[6]),
    .bc_phase     (bc_phase[6]),
    .bc_column    (bc_column[6]),
    .bc_intensity (bc_intensity[6]),
    .bc_swap      (bc_swap[6]),
    .kl_valid     (kl_valid[14]),
    .kl_index     (kl_index[14]),
    .kl_data      (kl_data[14]),
    .sd_valid     (sd_valid[6]),
    .sd_data      (48'd0),
    .rt_valid     (rt_valid[14]),
    .rt_data      (rt_data[14]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[14]),
    .scan_out     (tile_scan_out[14])
  );

  // COLUMN 7
  psf_engine_column u_column_7 (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .advance_in        (advance_trunk_east),
    .adv               (column_adv[7]),
    .tile_reset_lower  (tile_reset[7]),
    .tile_reset_upper  (tile_reset[15]),
    .trunk_valid       (east_valid),
    .trunk_phase       (east_phase),
    .trunk_column      (east_column),
    .trunk_intensity   (east_intensity),
    .trunk_swap        (east_swap),
    .bc_valid          (bc_valid[7]),
    .bc_phase          (bc_phase[7]),
    .bc_column         (bc_column[7]),
    .bc_intensity      (bc_intensity[7]),
    .bc_swap           (bc_swap[7]),
    .seed_valid_in     (s2_seed_valid_east),
    .seed_in           (seed[7]),
    .sd_valid          (sd_valid[7]),
    .sd_data           (sd_data[7]),
    .retire_lower      (rt_data[7]),
    .retire_upper      (rt_data[15]),
    .blank             (s6_blank),
    .pixel             (pixel[7]),
    .line_retire       (line_retire[7]),
    .piece_valid_lower (piece_valid[7]),
    .piece_index_lower (piece_index[7]),
    .piece_data_lower  (piece_data[7]),
    .piece_valid_upper (piece_valid[15]),
    .piece_index_upper (piece_index[15]),
    .piece_data_upper  (piece_data[15]),
    .kl_valid_lower    (kl_valid[7]),
    .kl_index_lower    (kl_index[7]),
    .kl_data_lower     (kl_data[7]),
    .kl_valid_upper    (kl_valid[15]),
    .kl_index_upper    (kl_index[15]),
    .kl_data_upper     (kl_data[15])
  );

  psf_tile u_tile_7 (
    .core_clk     (core_clk),
    .rst          (tile_reset[7]),
    .adv          (column_adv[7]),
    .bc_valid     (bc_valid[7]),
    .bc_phase     (bc_phase[7]),
    .bc_column    (bc_column[7]),
    .bc_intensity (bc_intensity[7]),
    .bc_swap      (bc_swap[7]),
    .kl_valid     (kl_valid[7]),
    .kl_index     (kl_index[7]),
    .kl_data      (kl_data[7]),
    .sd_valid     (sd_valid[7]),
    .sd_data      (sd_data[7]),
    .rt_valid     (rt_valid[7]),
    .rt_data      (rt_data[7]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7]),
    .scan_out     (tile_scan_out[7])
  );

  psf_tile u_tile_15 (
    .core_clk     (core_clk),
    .rst          (tile_reset[15]),
    .adv          (column_adv[7]),
    .bc_valid     (bc_valid[7]),
    .bc_phase     (bc_phase[7]),
    .bc_column    (bc_column[7]),
    .bc_intensity (bc_intensity[7]),
    .bc_swap      (bc_swap[7]),
    .kl_valid     (kl_valid[15]),
    .kl_index     (kl_index[15]),
    .kl_data      (kl_data[15]),
    .sd_valid     (sd_valid[7]),
    .sd_data      (48'd0),
    .rt_valid     (rt_valid[15]),
    .rt_data      (rt_data[15]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15]),
    .scan_out     (tile_scan_out[15])
  );

  // KERNEL LOADER AND KERNEL SRAMS
  // The loader spans the die with the kernel SRAMs, so it takes the middle reset copy.
  psf_kernel_loader u_kernel_loader (
    .clk             (core_clk),
    .reset           (reset_middle),
    .scan_en         (scan_en),
    .load_valid      (load_valid),
    .load_slot       (load_slot),
    .swap_issue      (swap_issue),
    .swap_capture    (swap_capture),
    .kernel_ready    (kernel_ready),
    .kw_request      (kw_request),
    .kw_write        (kw_write),
    .kw_sram         (kw_sram),
    .kw_address      (kw_address),
    .kw_lane         (kw_lane),
    .kw_write_data   (kw_write_data),
    .kw_write_strobe (kw_write_strobe),
    .kw_accept       (kw_accept),
    .kw_complete     (kw_complete),
    .kw_read_data    (kw_read_data),
    .sram_enable     (kernel_enable),
    .sram_write      (kernel_write),
    .sram_address    (kernel_address),
    .sram_write_data (kernel_write_data),
    .sram_read_data  (kernel_read_data),
    .kl_valid        (piece_valid),
    .kl_index        (piece_index),
    .kl_data         (piece_data)
  );

  psf_sram_256x128 u_kernel_sram_0 (
    .clk          (core_clk),
    .chip_enable  (kernel_enable[0]),
    .write_enable (kernel_write[0]),
    .address      (kernel_address[0]),
    .write_data   (kernel_write_data[0]),
    .read_data    (kernel_read_data[0])
  );

  psf_sram_256x128 u_kernel_sram_1 (
    .clk          (core_clk),
    .chip_enable  (kernel_enable[1]),
    .write_enable (kernel_write[1]),
    .address      (kernel_address[1]),
    .write_data   (kernel_write_data[1]),
    .read_data    (kernel_read_data[1])
  );

  psf_sram_256x128 u_kernel_sram_2 (
    .clk          (core_clk),
    .chip_enable  (kernel_enable[2]),
    .write_enable (kernel_write[2]),
    .address      (kernel_address[2]),
    .write_data   (kernel_write_data[2]),
    .read_data    (kernel_read_data[2])
  );

  psf_sram_256x128 u_kernel_sram_3 (
    .clk          (core_clk),
    .chip_enable  (kernel_enable[3]),
    .write_enable (kernel_write[3]),
    .address      (kernel_address[3]),
    .write_data   (kernel_write_data[3]),
    .read_data    (kernel_read_data[3])
  );

  // LINE BUFFER
  psf_line_buffer u_line_buffer (
    .clk              (core_clk),
    .reset            (reset_middle),
    .adv              (adv_line),
    .adv_next         (adv_line_next),
    .adv_column       (column_adv),
    .scan_en          (scan_en),
    .s0_read          (s0_read),
    .s0_read_address  (s0_read_address),
    .s0_bank          (s0_bank),
    .s1_read          (s1_read),
    .s1_read_address  (s1_read_address),
    .s1_bank          (s1_bank),
    .s7_write         (s7_write),
    .s7_write_address (s7_write_address),
    .s7_bank          (s7_bank),
    .line_retire      (line_retire),
    .seed             (seed),
    .bank_enable      (bank_enable),
    .bank_write       (bank_write),
    .bank_address     (bank_address),
    .bank_write_data  (bank_write_data),
    .bank_read_data   (bank_read_data)
  );

  psf_sram_256x256 u_line_bank_0_wide (
    .clk          (core_clk),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (bank_write_data[255:0]),
    .read_data    (bank_read_data[0][255:0])
  );

  psf_sram_256x128 u_line_bank_0_narrow (
    .clk          (core_clk),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (bank_write_data[383:256]),
    .read_data    (bank_read_data[0][383:256])
  );

  psf_sram_256x256 u_line_bank_1_wide (
    .clk          (core_clk),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (bank_write_data[255:0]),
    .read_data    (bank_read_data[1][255:0])
  );

  psf_sram_256x128 u_line_bank_1_narrow (
    .clk          (core_clk),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (bank_write_data[383:256]),
    .read_data    (bank_read_data[1][383:256])
  );

  // OUTPUT
  // Tile r gives map row 8i+r, so column r's two pixels go to rows r of both output columns.
  for (genvar r = 0; r < 8; r++) begin : g_output_word
    assign output_word[16 * r +: 16] = pixel[r][15:0];
    assign output_word[128 + 16 * r +: 16] = pixel[r][31:16];
  end

  psf_output u_output (
    .clk             (core_clk),
    .reset           (reset_east),
    .adv             (adv_east),
    .ready_gate      (output_ready_gate),
    .scan_en         (scan_en),
    .word_valid      (s7_valid),
    .word_last       (s7_last),
    .word_data       (output_word),
    .ill_valid       (ill_valid),
    .ill_ready       (ill_ready),
    .ill_data        (ill_data),
    .advance_source  (advance_source),
    .plane_out_event (plane_out_event),
    .busy            (output_busy)
  );

  // SPINE CHECKS
  // Every tile sees the same broadcast and advance, and retires exactly the beats that the beat
  // control expects. The checks start after the first reset, because registers hold no defined
  // value before it.
  bit reset_applied;
  initial
    reset_applied = 1'b0;

  always @(posedge core_clk) begin
    if (reset_middle)
      reset_applied <= 1'b1;
    if (!reset_middle && reset_applied) begin
      for (int r = 1; r < 8; r++) begin
        assert (bc_valid[r] == bc_valid[0] & bc_swap[r] == bc_swap[0] & bc_phase[r] == bc_phase[0]
                & bc_column[r] == bc_column[0] & bc_intensity[r] == bc_intensity[0])
        else $error("column %0d broadcast differs from column 0", r);
        assert (column_adv[r] == column_adv[0] & column_adv[r] == adv_west & column_adv[r] == adv_line
                & column_adv[r] == adv_east)
        else $error("column %0d advance differs", r);
      end
      for (int t = 0; t < 16; t++) begin
        assert (tile_reset[t] | rt_valid[t] == s5_valid)
        else $error("tile %0d retire valid differs from the beat control", t);
      end
    end
  end

  // BROADCAST DEPTH CHECK
  // A word that enters an empty engine and needs no kernel load reaches the tiles' broadcast pins
  // five or six advancing edges after its pin register edge: unpacker, word, beat, trunk and
  // column registers, plus at most one edge to the next slot boundary.
  logic       probe_active;
  logic       probe_filled;
  logic [3:0] probe_age;

  always @(posedge core_clk) begin
    if (reset_west) begin
      probe_active <= 1'b0;
    end else if (!probe_active) begin
      probe_active <= rgn_valid & rgn_ready & input_empty & !word_valid & !issue_busy & !beat_seed_only
                      & broadcast_empty;
      probe_filled <= 1'b0;
      probe_age <= 4'd0;
    end else if (adv_west) begin
      probe_age <= probe_age + 4'd1;
      probe_filled <= 1'b1;
      if (!probe_filled & !word_fill)
        probe_active <= 1'b0;
      if (probe_filled & probe_age == 4'd1 & word_load)
        probe_active <= 1'b0;
    end
    if (probe_active & bc_valid[0] & reset_applied) begin
      assert (probe_age == 4'd5 | probe_age == 4'd6)
      else $error("broadcast reached the tiles %0d edges after the pin register", probe_age);
      probe_active <= 1'b0;
    end
  end

endmodule
