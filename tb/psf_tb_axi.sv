module psf_tb_axi (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [15:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [15:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);
  import psf_tb_pkg::*;

  // SETTINGS
  int delay_max = 1;       // random cfg cycles before each valid and ready
  int timeout = 400;       // cfg cycles for one handshake

  // HANDSHAKE RECORD
  int write_handshakes = 0;
  longint write_handshake_cycle = 0;
  int read_handshakes = 0;
  longint read_handshake_cycle = 0;
  bit write_busy = 0;
  bit read_busy = 0;
  realtime last_edge_time = -1.0;

  // CHANNEL REQUESTS
  bit address_request = 0;
  logic [15:0] address_value = '0;
  bit data_request = 0;
  logic [31:0] data_value = '0;
  logic [3:0] strobe_value = '0;
  bit response_request = 0;
  bit read_request = 0;
  logic [15:0] read_address_value = '0;
  bit read_response_request = 0;

  // The tasks decide on cfg_clk rising edges and the ports change on the core_clk falling edge
  // after it. A port changed from a process woken by the edge itself would race the slave's own
  // registers, because cfg_clk is made inside the block.
  always @(negedge core_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      awvalid <= 1'b0;
      wvalid <= 1'b0;
      bready <= 1'b0;
      arvalid <= 1'b0;
      rready <= 1'b0;
    end else begin
      awvalid <= address_request;
      awaddr <= address_value;
      wvalid <= data_request;
      wdata <= data_value;
      wstrb <= strobe_value;
      bready <= response_request;
      arvalid <= read_request;
      araddr <= read_address_value;
      rready <= read_response_request;
    end
  end

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
  end

  always @(posedge cfg_clk) last_edge_time = $realtime;

  // MASTER
  // A class, so that its tasks are compiled once instead of at every call.
  class axi_master;

    function int pick_delay(bit immediate);
      if (immediate || delay_max == 0) return 0;
      return $urandom_range(0, delay_max);
    endfunction

    // Every wait also wakes on the reset edge, because cfg_clk stops while both resets are asserted.
    task start_on_edge(output bit ready);
      while (!cfg_rst_n) @(posedge cfg_clk or posedge cfg_rst_n);
      if ($realtime != last_edge_time) @(posedge cfg_clk or negedge cfg_rst_n);
      ready = cfg_rst_n;
    endtask

    // The request is set at the rising edge of cycle at-1, so that the falling edge after it drives
    // the valid for cycle at. The cycle count is read at falling edges, where it has settled.
    task start_at(input longint at, output bit ready);
      @(negedge core_clk or negedge cfg_rst_n);
      while (cfg_rst_n && cycle < at - 2) @(negedge core_clk or negedge cfg_rst_n);
      if (cfg_rst_n && cycle != at - 2) fail($sformatf("bench: an AXI request for cycle %0d was made in cycle %0d", at, cycle + 1));
      if (cfg_rst_n) @(posedge core_clk or negedge cfg_rst_n);
      ready = cfg_rst_n;
    endtask

    // done is 0 when a cfg reset cut the transaction short. A nonzero at presents the address and
    // data in that core cycle.
    task write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe, input bit immediate,
               output logic [1:0] resp, output bit done, input longint at = 0);
      int address_wait;
      int data_wait;
      int response_wait;
      int waited;
      bit started;
      bit address_done;
      bit data_done;

      done = 0;
      resp = 2'b11;
      while (write_busy) @(posedge cfg_clk or negedge cfg_rst_n);
      write_busy = 1;
      if (at > 0) start_at(at, started);
      else start_on_edge(started);
      if (!started) begin
        abort_write();
        return;
      end

      // ADDRESS AND DATA
      address_wait = pick_delay(immediate || at > 0);
      data_wait = pick_delay(immediate || at > 0);
      address_done = 0;
      data_done = 0;
      waited = 0;
      address_value = address;
      data_value = data;
      strobe_value = strobe;
      forever begin
        address_request = !address_done && address_wait == 0;
        data_request = !data_done && data_wait == 0;
        @(posedge cfg_clk or negedge cfg_rst_n);
        if (!cfg_rst_n) begin
          abort_write();
          return;
        end
        if (awvalid && awready) address_done = 1;
        if (wvalid && wready) data_done = 1;
        if (address_done && data_done) break;
        if (address_wait > 0) address_wait--;
        if (data_wait > 0) data_wait--;
        waited++;
        if (waited > timeout) begin
          fail($sformatf("AXI write to %h: no AWREADY/WREADY in %0d cfg cycles", address, timeout));
          abort_write();
          return;
        end
      end
      address_request = 0;
      data_request = 0;
      write_handshakes++;
      write_handshake_cycle = cycle;

      // RESPONSE
      response_wait = pick_delay(immediate);
      waited = 0;
      forever begin
        response_request = (response_wait == 0);
        @(posedge cfg_clk or negedge cfg_rst_n);
        if (!cfg_rst_n) begin
          abort_write();
          return;
        end
        if (bvalid && bready) begin
          resp = bresp;
          break;
        end
        if (response_wait > 0) response_wait--;
        waited++;
        if (waited > timeout) begin
          fail($sformatf("AXI write to %h: no BVALID in %0d cfg cycles", address, timeout));
          abort_write();
          return;
        end
      end
      response_request = 0;
      if (resp != RESP_OKAY && resp != RESP_SLVERR) fail($sformatf("AXI write to %h: BRESP %b is neither OKAY nor SLVERR", address, resp));
      write_busy = 0;
      done = 1;
    endtask

    function void abort_write();
      address_request = 0;
      data_request = 0;
      response_request = 0;
      write_busy = 0;
    endfunction

    task read(input logic [15:0] address, input bit immediate, output logic [31:0] data, output logic [1:0] resp,
              output bit done);
      int address_wait;
      int response_wait;
      int waited;
      bit started;

      done = 0;
      data = '0;
      resp = 2'b11;
      while (read_busy) @(posedge cfg_clk or negedge cfg_rst_n);
      read_busy = 1;
      start_on_edge(started);
      if (!started) begin
        abort_read();
        return;
      end

      // ADDRESS
      address_wait = pick_delay(immediate);
      waited = 0;
      read_address_value = address;
      forever begin
        read_request = (address_wait == 0);
        @(posedge cfg_clk or negedge cfg_rst_n);
        if (!cfg_rst_n) begin
          abort_read();
          return;
        end
        if (arvalid && arready) break;
        if (address_wait > 0) address_wait--;
        waited++;
        if (waited > timeout) begin
          fail($sformatf("AXI read of %h: no ARREADY in %0d cfg cycles", address, timeout));
          abort_read();
          return;
        end
      end
      read_request = 0;
      read_handshakes++;
      read_handshake_cycle = cycle;

      // RESPONSE
      response_wait = pick_delay(immediate);
      waited = 0;
      forever begin
        read_response_request = (response_wait == 0);
        @(posedge cfg_clk or negedge cfg_rst_n);
        if (!cfg_rst_n) begin
          abort_read();
          return;
        end
        if (rvalid && rready) begin
          data = rdata;
          resp = rresp;
          break;
        end
        if (response_wait > 0) response_wait--;
        waited++;
        if (waited > timeout) begin
          fail($sformatf("AXI read of %h: no RVALID in %0d cfg cycles", address, timeout));
          abort_read();
          return;
        end
      end
      read_response_request = 0;
      if (resp != RESP_OKAY && resp != RESP_SLVERR) fail($sformatf("AXI read of %h: RRESP %b is neither OKAY nor SLVERR", address, resp));
      read_busy = 0;
      done = 1;
    endtask

    function void abort_read();
      read_request = 0;
      read_response_request = 0;
      read_busy = 0;
    endfunction

    // WRITE, THEN WRITE AND READ TOGETHER
    // Edges are counted in cfg_clk cycles from the first write's presentation (edge 0). edge[] returns
    // 0 first AW, 1 first W, 2 second AW, 3 second W, 4 AR, 5 first B, 6 second B, 7 R, 8 first BVALID.
    // BREADY stays low for hold edges after the first BVALID (hold 0 keeps it high).
    task write_write_read(input logic [15:0] address, input logic [31:0] first_data, input logic [31:0] second_data,
                          input int offset, input int hold, output logic [1:0] first_resp, output logic [1:0] second_resp,
                          output logic [31:0] read_data, output logic [1:0] read_resp, output int edge_seen [9],
                          output bit done);
      int edge_index;
      int responses;
      bit started;

      done = 0;
      first_resp = 2'b11;
      second_resp = 2'b11;
      read_resp = 2'b11;
      read_data = '0;
      foreach (edge_seen[index]) edge_seen[index] = -1;
      while (write_busy || read_busy) @(posedge cfg_clk or negedge cfg_rst_n);
      write_busy = 1;
      read_busy = 1;
      start_on_edge(started);
      if (!started) begin
        abort_write_read();
        return;
      end

      address_value = address;
      data_value = first_data;
      strobe_value = 4'hf;
      read_address_value = address;
      address_request = 1;
      data_request = 1;
      response_request = (hold == 0);
      responses = 0;
      edge_index = -1;
      forever begin
        @(posedge cfg_clk or negedge cfg_rst_n);
        if (!cfg_rst_n) begin
          abort_write_read();
          return;
        end
        edge_index++;

        // HANDSHAKES
        if (bvalid && edge_seen[8] < 0) edge_seen[8] = edge_index;
        if (awvalid && awready) edge_seen[(edge_seen[0] < 0) ? 0 : 2] = edge_index;
        if (wvalid && wready) edge_seen[(edge_seen[1] < 0) ? 1 : 3] = edge_index;
        if (arvalid && arready) edge_seen[4] = edge_index;
        if (bvalid && bready) begin
          if (responses == 0) first_resp = bresp;
          else second_resp = bresp;
          edge_seen[5 + responses] = edge_index;
          responses++;
        end
        if (rvalid && rready) begin
          edge_seen[7] = edge_index;
          read_data = rdata;
          read_resp = rresp;
        end
        if (responses == 2 && edge_seen[7] >= 0) break;
        if (edge_index > timeout) begin
          fail($sformatf("AXI write, write and read of %h: not finished in %0d cfg cycles", address, timeout));
          abort_write_read();
          return;
        end

        // REQUESTS FOR THE NEXT EDGE
        if (edge_index + 1 < offset) begin
          address_request = (edge_seen[0] < 0);
          data_request = (edge_seen[1] < 0);
        end else if (edge_index + 1 == offset) begin
          if (edge_seen[0] < 0 || edge_seen[1] < 0) fail($sformatf("AXI write of %h: the first write was not taken by cfg edge %0d", address, edge_index));
          data_value = second_data;
          address_request = 1;
          data_request = 1;
          read_request = 1;
          read_response_request = 1;
        end else begin
          address_request = (edge_seen[2] < 0);
          data_request = (edge_seen[3] < 0);
          read_request = (edge_seen[4] < 0);
        end
        if (responses > 0 || (edge_seen[8] >= 0 && edge_index + 1 >= edge_seen[8] + hold)) response_request = 1;
      end
      abort_write_read();
      done = 1;
    endtask

    function void abort_write_read();
      abort_write();
      abort_read();
    endfunction

  endclass

  axi_master master = new();

  // PROTOCOL MONITOR
  // Counts handshakes so that a response with no request behind it, a response that changes
  // while it waits, or a response left over from before a cfg reset is caught.
  int address_count = 0;
  int data_count = 0;
  int response_count = 0;
  int read_address_count = 0;
  int read_data_count = 0;
  logic held_bvalid = 1'b0;
  logic [1:0] held_bresp = '0;
  logic held_rvalid = 1'b0;
  logic [31:0] held_rdata = '0;
  logic [1:0] held_rresp = '0;
  bit monitor_on = 0;

  always @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n || !monitor_on) begin
      address_count <= 0;
      data_count <= 0;
      response_count <= 0;
      read_address_count <= 0;
      read_data_count <= 0;
      held_bvalid <= 1'b0;
      held_rvalid <= 1'b0;
    end else begin
      if (bvalid) begin
        if (response_count >= address_count || response_count >= data_count) fail("BVALID with no write outstanding");
      end
      if (rvalid) begin
        if (read_data_count >= read_address_count) fail("RVALID with no read outstanding");
      end
      if (held_bvalid) begin
        if (!bvalid) fail("BVALID dropped before BREADY");
        else if (bresp != held_bresp) fail("BRESP changed while waiting for BREADY");
      end
      if (held_rvalid) begin
        if (!rvalid) fail("RVALID dropped before RREADY");
        else if (rdata != held_rdata || rresp != held_rresp) fail("RDATA or RRESP changed while waiting for RREADY");
      end

      address_count <= address_count + int'(awvalid && awready);
      data_count <= data_count + int'(wvalid && wready);
      response_count <= response_count + int'(bvalid && bready);
      read_address_count <= read_address_count + int'(arvalid && arready);
      read_data_count <= read_data_count + int'(rvalid && rready);
      held_bvalid <= bvalid && !bready;
      held_bresp <= bresp;
      held_rvalid <= rvalid && !rready;
      held_rdata <= rdata;
      held_rresp <= rresp;
    end
  end

  always @(posedge cfg_clk) begin
    if (monitor_on && !cfg_rst_n && (awready || wready || arready || bvalid || rvalid)) fail("an AXI ready or valid output is high during a cfg reset");
  end

endmodule
