// Power-up of lucuma_sch in four states: no control output may be unknown once reset has acted
`timescale 1ns/1ps

module reset_x_top_tb;

  // Both pins are low from power-up and are released at 42 ns, after four ring_clk edges. Then
  // the scheduler runs for RUN_CYCLES cycles of clk. Each output must be known from the edge at
  // which the specification has it cleared. The synchronizers pass the assertion through two
  // flops, so xbar_slot is 0 from the third clk edge and ring_out_valid from the third ring_clk
  // edge. xbar_cfg waits for the ring half of the power-up, which reaches clk 34 ns after the
  // pins fall at the latest, and is cleared at the next edge: edge 28, at 34.4 ns.
  localparam real RELEASE_NS = 42.0;
  localparam integer RUN_CYCLES = 400;
  localparam integer SLOT_EDGES = 3;
  localparam integer CONFIG_EDGES = 28;
  localparam integer RING_EDGES = 3;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg [335:0] occ_update;
  reg [47:0] egr_credit = {48{1'bx}};
  reg [7:0] ring_in_data = 8'bxxxxxxxx;
  reg ring_in_valid = 1'b0;
  wire [335:0] xbar_cfg;
  wire xbar_slot;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  wire [131:0] scan_out;

  lucuma_sch dut (
    .clk(clk),
    .rst_n(rst_n),
    .occ_update(occ_update),
    .xbar_cfg(xbar_cfg),
    .xbar_slot(xbar_slot),
    .egr_credit(egr_credit),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(1'b0),
    .scan_in({132{1'bx}}),
    .scan_out(scan_out)
  );

  // Clocks
  always #0.625 clk = ~clk;

  initial begin
    #2.2 ring_clk = 1'b1;
    forever #5 ring_clk = ~ring_clk;
  end

  // Power-up
  // Returns are ignored while both resets are asserted, so they stay unknown until the release.
  initial begin
    #(RELEASE_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    egr_credit = 48'd0;
  end

  // Updates, idle with unknown output numbers except for two rounds after the release, so that
  // grants reach xbar_cfg from SRAMs that start unknown
  integer port;
  integer round;

  initial begin
    for (port = 0; port < 48; port = port + 1)
      occ_update[7*port +: 7] = 7'b0xxxxxx;
    #(RELEASE_NS);
    for (round = 0; round < 2; round = round + 1) begin
      repeat (4) @(negedge clk);
      for (port = 0; port < 48; port = port + 1)
        occ_update[7*port +: 7] = {1'b1, 6'd0} | (port + 5 + 7 * round) % 48;
      @(negedge clk);
      for (port = 0; port < 48; port = port + 1)
        occ_update[7*port +: 7] = 7'b0xxxxxx;
    end
  end

  // Ring reads after the release: the credit of pair (0, 0), which no access has written, and ID
  task ring_read(input [15:0] address);
    integer index;
    reg [39:0] packet;
    begin
      packet = {8'h00, address, 16'h0000};
      for (index = 4; index >= 0; index = index - 1) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = packet[8*index +: 8];
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'bxxxxxxxx;
      repeat (12) @(negedge ring_clk);
    end
  endtask

  initial begin
    #(RELEASE_NS);
    repeat (3) @(negedge ring_clk);
    ring_read(16'h8000);
    ring_read(16'h0000);
  end
  // Checks, in the middle of each cycle
  integer clk_edges = 0;
  integer ring_edges = 0;
  integer last_slot = -1;
  integer last_valid = -1;
  integer last_ingress = -1;
  integer last_ring_valid = -1;
  integer last_ring_data = -1;
  integer failures = 0;
  integer grants = 0;
  integer ring_bytes = 0;
  reg [47:0] valid;
  reg [335:0] granted;

  always @(posedge clk)
    clk_edges <= clk_edges + 1;

  always @(posedge ring_clk)
    ring_edges <= ring_edges + 1;

  task report(input [8*16-1:0] name, input integer edges, input acted);
    begin
      if (acted) begin
        failures = failures + 1;
        if (failures <= 20)
          $display("XOUT %0s %0d", name, edges);
      end
    end
  endtask

  always @(negedge clk) begin
    for (port = 0; port < 48; port = port + 1) begin
      valid[port] = xbar_cfg[7*port+6];
      granted[7*port +: 7] = xbar_cfg[7*port+6] === 1'b1 ? xbar_cfg[7*port +: 7] : 7'd0;
      if (xbar_slot === 1'b1 && xbar_cfg[7*port+6] === 1'b1)
        grants = grants + 1;
    end
    if (^xbar_slot === 1'bx) begin
      last_slot = clk_edges;
      report("xbar_slot", clk_edges, clk_edges >= SLOT_EDGES);
    end
    if (^valid === 1'bx) begin
      last_valid = clk_edges;
      report("xbar_cfg_valid", clk_edges, clk_edges >= CONFIG_EDGES);
    end
    if (^granted === 1'bx) begin
      last_ingress = clk_edges;
      report("xbar_cfg_ingress", clk_edges, clk_edges >= CONFIG_EDGES);
    end
  end

  always @(negedge ring_clk) begin
    if (^ring_out_valid === 1'bx) begin
      last_ring_valid = ring_edges;
      report("ring_out_valid", ring_edges, ring_edges >= RING_EDGES);
    end
    if (ring_out_valid === 1'b1)
      ring_bytes = ring_bytes + 1;
    if (ring_out_valid === 1'b1 && ^ring_out_data === 1'bx) begin
      last_ring_data = ring_edges;
      report("ring_out_data", ring_edges, ring_edges >= RING_EDGES);
    end
  end

  // Summary: the last edge at which each output was unknown, -1 for never
  initial begin
    #(RELEASE_NS);
    repeat (RUN_CYCLES) @(posedge clk);
    $display("LAST xbar_slot clk %0d %0d", last_slot, SLOT_EDGES);
    $display("LAST xbar_cfg_valid clk %0d %0d", last_valid, CONFIG_EDGES);
    $display("LAST xbar_cfg_ingress clk %0d %0d", last_ingress, CONFIG_EDGES);
    $display("LAST ring_out_valid ring_clk %0d %0d", last_ring_valid, RING_EDGES);
    $display("LAST ring_out_data ring_clk %0d %0d", last_ring_data, RING_EDGES);
    $display("VALID xbar_cfg %0d grants", grants);
    $display("VALID ring_out %0d bytes", ring_bytes);
    $display("DONE %0d %0d %0d", clk_edges, ring_edges, failures);
    $finish;
  end

endmodule
