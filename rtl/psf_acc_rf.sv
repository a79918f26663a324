// Accumulation register file of flip-flops with four lane, two seed and two retire ports.
module psf_acc_rf #(
  parameter int  N             = 32,
  localparam int ADDRESS_WIDTH = (N > 32) ? 6 : 5   // N is 24 to 48
) (
  input  logic                          clk,
  input  logic                          adv,
  input  logic                          scan_en,

  input  logic [3:0][ADDRESS_WIDTH-1:0] lane_read_address,
  output logic [3:0][23:0]              lane_read_data,
  input  logic [1:0][ADDRESS_WIDTH-1:0] retire_read_address,
  output logic [1:0][23:0]              retire_read_data,

  input  logic [3:0]                    lane_write_enable,
  input  logic [3:0][ADDRESS_WIDTH-1:0] lane_write_address,
  input  logic [3:0][23:0]              lane_write_data,
  input  logic [3:0][23:0]              lane_write_base,     // value the sum was built on, checked only
  input  logic [1:0]                    seed_write_enable,
  input  logic [1:0][ADDRESS_WIDTH-1:0] seed_write_address,
  input  logic [1:0][23:0]              seed_write_data,
  input  logic                          checks_on           // enables the checks, used by nothing else
);

  logic [N-1:0][23:0] entry;

  // ENTRIES
  // Ports never share an entry, so the write select is a one-hot AND-OR into the D pins.
  for (genvar index = 0; index < N; index++) begin : g_entry
    logic [3:0]  lane_hit;
    logic [1:0]  seed_hit;
    logic [23:0] write_value;
    logic [23:0] value;
    logic        entry_clk;

    always_comb begin
      for (int port = 0; port < 4; port++) begin
        lane_hit[port] = lane_write_enable[port] && lane_write_address[port] == ADDRESS_WIDTH'(index);
      end
      for (int port = 0; port < 2; port++) begin
        seed_hit[port] = seed_write_enable[port] && seed_write_address[port] == ADDRESS_WIDTH'(index);
      end
    end

    always_comb begin
      write_value = '0;
      for (int port = 0; port < 4; port++) begin
        write_value = write_value | ({24{lane_hit[port]}} & lane_write_data[port]);
      end
      for (int port = 0; port < 2; port++) begin
        write_value = write_value | ({24{seed_hit[port]}} & seed_write_data[port]);
      end
    end

    psf_clock_gate u_gate (
      .clk         (clk),
      .enable      (adv && (|lane_hit || |seed_hit)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_value;
    end

    assign entry[index] = value;
  end

  // READ PORTS
  for (genvar port = 0; port < 4; port++) begin : g_lane_read
    assign lane_read_data[port] = entry[lane_read_address[port]];
  end

  for (genvar port = 0; port < 2; port++) begin : g_retire_read
    assign retire_read_data[port] = entry[retire_read_address[port]];
  end

  // PORT COLLISION CHECKS
  always @(posedge clk) begin
    if (adv && checks_on) begin
      for (int port = 0; port < 4; port++) begin
        for (int other = port + 1; other < 4; other++) begin
          if (lane_write_enable[port] && lane_write_enable[other])
            assert (lane_write_address[port] != lane_write_address[other])
            else $error("lane write ports %0d and %0d hit entry %0d", port, other, lane_write_address[port]);
        end
        for (int seed = 0; seed < 2; seed++) begin
          if (lane_write_enable[port] && seed_write_enable[seed])
            assert (lane_write_address[port] != seed_write_address[seed])
            else $error("lane write port %0d and seed port %0d hit entry %0d", port, seed, lane_write_address[port]);
        end
      end
      if (&seed_write_enable)
        assert (seed_write_address[0] != seed_write_address[1])
        else $error("both seed ports hit entry %0d", seed_write_address[0]);
    end
  end

  // STALE READ CHECK
  // A lane write must modify the value that the entry still holds at write-back, otherwise an
  // update that landed between the read and the write was lost.
  always @(posedge clk) begin
    if (adv && checks_on) begin
      for (int port = 0; port < 4; port++) begin
        if (lane_write_enable[port])
          assert (lane_write_base[port] == entry[lane_write_address[port]])
          else $error("stale read of entry %0d: sum built on %0d, entry holds %0d", lane_write_address[port],
                      lane_write_base[port], entry[lane_write_address[port]]);
      end
    end
  end

endmodule
