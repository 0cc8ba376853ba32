// Unit testbench of the reset edge: each unit twice, at the near and far ends of a skewed reset net
`timescale 1ns/1ps

// One group of flops of every unit, on reset nets that arrive with the same delay
module reset_edge_copy (
  input clk,
  input ring_clk,
  input rst_n,
  input por_n,
  input ring_rst_n,
  input ring_por_n,
  input [1:0] phase,
  input [335:0] fin_out,
  input access_valid,
  input access_write,
  input [15:0] access_address,
  input [11:0] access_wdata,
  input request_valid,
  input request_write,
  input [15:0] request_address,
  input [11:0] request_wdata
);

  // Crossbar configuration
  wire [335:0] xbar_cfg;
  wire xbar_slot;

  sch_xbar_out u_xbar_out (
    .clk(clk),
    .rst_n(rst_n),
    .por_n(por_n),
    .scan_en(1'b0),
    .phase(phase),
    .fin_out(fin_out),
    .xbar_cfg(xbar_cfg),
    .xbar_slot(xbar_slot)
  );

  // Registers
  wire access_done;
  wire access_error;
  wire [15:0] access_rdata;
  wire [5:0] egress_depth;
  wire [5:0] depth_written;
  wire [6:0] depth_change;
  wire [5:0] cfg_valid;
  wire cfg_write;
  wire [2:0] cfg_ingress;
  wire [5:0] cfg_output;
  wire [11:0] cfg_wdata;

  sch_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .por_n(por_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_error(access_error),
    .access_rdata(access_rdata),
    .frame_count(16'd0),
    .excess_error(1'b0),
    .range_error(1'b0),
    .rate_error(1'b0),
    .egress_depth(egress_depth),
    .depth_written(depth_written),
    .depth_change(depth_change),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_ingress(cfg_ingress),
    .cfg_output(cfg_output),
    .cfg_wdata(cfg_wdata),
    .cfg_done(6'd0),
    .cfg_rdata(168'd0),
    .cfg_error(6'd0)
  );

  // Ring bridge
  wire request_taken;
  wire waiting;
  wire reply_valid;
  wire reply_error;
  wire [15:0] reply_rdata;
  wire bridge_valid;
  wire bridge_write;
  wire [15:0] bridge_address;
  wire [11:0] bridge_wdata;
  reg bridge_done = 1'b0;
  reg bridge_error = 1'b0;
  reg [15:0] bridge_rdata = 16'd0;

  sch_ring_bridge u_ring_bridge (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_por_n(ring_por_n),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .request_taken(request_taken),
    .waiting(waiting),
    .reply_valid(reply_valid),
    .reply_error(reply_error),
    .reply_rdata(reply_rdata),
    .clk(clk),
    .rst_n(rst_n),
    .por_n(por_n),
    .access_valid(bridge_valid),
    .access_write(bridge_write),
    .access_address(bridge_address),
    .access_wdata(bridge_wdata),
    .access_done(bridge_done),
    .access_error(bridge_error),
    .access_rdata(bridge_rdata)
  );

  // Register model behind the bridge
  reg serving = 1'b0;
  reg [2:0] latency = 3'd0;
  reg [15:0] served_address = 16'd0;

  always @(posedge clk) begin
    bridge_done <= 1'b0;
    if (bridge_valid) begin
      serving <= 1'b1;
      served_address <= bridge_address;
      latency <= {1'b0, bridge_address[1:0]};
    end else if (serving) begin
      if (latency == 3'd0) begin
        bridge_done <= 1'b1;
        bridge_error <= served_address[0];
        bridge_rdata <= ~served_address;
        serving <= 1'b0;
      end
      latency <= latency - 3'd1;
    end
  end

  wire bridge_idle = u_ring_bridge.request_toggle == u_ring_bridge.ack_seen && !waiting;

endmodule

module reset_edge_tb;

  // The far ends stay inside the clock period less setup, as timing allows any reset net to.
  localparam real CLK_NEAR = 0.020;
  localparam real CLK_FAR = 1.100;
  localparam real RING_NEAR = 0.020;
  localparam real RING_FAR = 8.000;

  // Sweeps
  localparam integer CLK_ROUNDS = 3;
  localparam integer CLK_STEPS = 250;
  localparam real CLK_STEP = 0.025;
  localparam real CLK_RELEASE = 11.3;
  localparam integer RING_ROUNDS = 2;
  localparam integer RING_STEPS = 160;
  localparam real RING_STEP = 0.250;
  localparam real RING_RELEASE = 75.0;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;

  always #0.625 clk = ~clk;
  initial begin
    #3.1;
    forever #5.004 ring_clk = ~ring_clk;
  end

  // Resets as the top builds them
  reg rst_pin_n = 1'b0;
  reg ring_rst_pin_n = 1'b0;
  wire core_rst_n;
  wire ring_core_rst_n;
  wire ring_rst_seen_n;
  wire core_rst_seen_n;

  sch_reset_sync u_core_reset (.clk(clk), .async_rst_n(rst_pin_n), .sync_rst_n(core_rst_n));
  sch_reset_sync u_ring_reset (.clk(ring_clk), .async_rst_n(ring_rst_pin_n), .sync_rst_n(ring_core_rst_n));
  sch_sync u_ring_reset_sync (.clk(clk), .data_in(ring_core_rst_n), .data_out(ring_rst_seen_n));
  sch_sync u_core_reset_sync (.clk(ring_clk), .data_in(core_rst_n), .data_out(core_rst_seen_n));

  wire por_n = core_rst_n || ring_rst_seen_n;
  wire ring_por_n = ring_core_rst_n || core_rst_seen_n;

  // Both ends of each reset net, as transport delays
  reg near_rst_n;
  reg far_rst_n;
  reg near_por_n;
  reg far_por_n;
  reg near_ring_rst_n;
  reg far_ring_rst_n;
  reg near_ring_por_n;
  reg far_ring_por_n;

  always @(core_rst_n) begin
    near_rst_n <= #(CLK_NEAR) core_rst_n;
    far_rst_n <= #(CLK_FAR) core_rst_n;
  end

  always @(por_n) begin
    near_por_n <= #(CLK_NEAR) por_n;
    far_por_n <= #(CLK_FAR) por_n;
  end

  always @(ring_core_rst_n) begin
    near_ring_rst_n <= #(RING_NEAR) ring_core_rst_n;
    far_ring_rst_n <= #(RING_FAR) ring_core_rst_n;
  end

  always @(ring_por_n) begin
    near_ring_por_n <= #(RING_NEAR) ring_por_n;
    far_ring_por_n <= #(RING_FAR) ring_por_n;
  end

  // Slot phase, on the near end
  wire [1:0] phase;
  wire [15:0] frame_count;
  wire [17:0] slot_in;

  sch_slot_timer u_slot_timer (
    .clk(clk),
    .rst_n(near_rst_n),
    .phase(phase),
    .frame_count(frame_count),
    .slot_in(slot_in)
  );

  // Stimulus, common to both copies
  reg [335:0] fin_out = 336'd0;
  reg access_valid = 1'b0;
  reg access_write = 1'b0;
  reg [15:0] access_address = 16'd0;
  reg [11:0] access_wdata = 12'd0;
  reg request_valid = 1'b0;
  reg request_write = 1'b0;
  reg [15:0] request_address = 16'd0;
  reg [11:0] request_wdata = 12'd0;

  reset_edge_copy u_near (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(near_rst_n),
    .por_n(near_por_n),
    .ring_rst_n(near_ring_rst_n),
    .ring_por_n(near_ring_por_n),
    .phase(phase),
    .fin_out(fin_out),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata)
  );

  reset_edge_copy u_far (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(far_rst_n),
    .por_n(far_por_n),
    .ring_rst_n(far_ring_rst_n),
    .ring_por_n(far_ring_por_n),
    .phase(phase),
    .fin_out(fin_out),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata)
  );

  // Findings, each counted once per reset
  localparam integer XBAR_SPLIT = 0;
  localparam integer DEPTH_SPLIT = 1;
  localparam integer ANSWER_SPLIT = 2;
  localparam integer BRIDGE_SPLIT = 3;
  localparam integer SLOT_RULE = 4;
  localparam integer INGRESS_RULE = 5;
  localparam integer GRANT_RULE = 6;
  localparam integer DEPTH_RULE = 7;
  localparam integer TOGGLE_RULE = 8;
  localparam integer BENCH_FAULT = 9;
  localparam integer KINDS = 10;

  reg [KINDS-1:0] found = {KINDS{1'b0}};
  integer found_count [0:KINDS-1];
  integer printed = 0;
  integer resets = 0;
  reg checking = 1'b0;

  // Several processes report at the same edge, so each call needs arguments of its own.
  task automatic note(input integer kind, input [8*110-1:0] text);
    begin
      if (!found[kind]) begin
        found[kind] = 1'b1;
        if (printed < 16)
          $display("check failed at %0.3f ns: %0s", $realtime, text);
        printed = printed + 1;
      end
    end
  endtask

  task close_reset;
    integer kind;
    begin
      for (kind = 0; kind < KINDS; kind = kind + 1)
        if (found[kind])
          found_count[kind] = found_count[kind] + 1;
      found = {KINDS{1'b0}};
      resets = resets + 1;
    end
  endtask

  // Copies must agree after every edge
  // Data outputs count only while their valid is high, as the units they feed read them.
  always @(negedge clk) begin
    if (checking) begin
      if (u_near.xbar_cfg !== u_far.xbar_cfg || u_near.xbar_slot !== u_far.xbar_slot)
        note(XBAR_SPLIT, "sch_xbar_out copies differ in xbar_cfg or xbar_slot");
      if ({u_near.egress_depth, u_near.depth_written, u_near.depth_change} !==
          {u_far.egress_depth, u_far.depth_written, u_far.depth_change})
        note(DEPTH_SPLIT, "sch_regs copies differ in the EGRESS_DEPTH registers");
      if (u_near.access_done !== u_far.access_done ||
          (u_near.access_done && {u_near.access_error, u_near.access_rdata} !== {u_far.access_error, u_far.access_rdata}) ||
          u_near.cfg_valid !== u_far.cfg_valid ||
          (u_near.cfg_valid != 6'd0 && {u_near.cfg_write, u_near.cfg_ingress, u_near.cfg_output, u_near.cfg_wdata} !==
                                       {u_far.cfg_write, u_far.cfg_ingress, u_far.cfg_output, u_far.cfg_wdata}))
        note(ANSWER_SPLIT, "sch_regs copies differ in the answer or the cfg pins");
      if (u_near.bridge_valid !== u_far.bridge_valid ||
          (u_near.bridge_valid && {u_near.bridge_write, u_near.bridge_address, u_near.bridge_wdata} !==
                                  {u_far.bridge_write, u_far.bridge_address, u_far.bridge_wdata}))
        note(BRIDGE_SPLIT, "sch_ring_bridge copies differ in the clk side access");
    end
  end

  // The reply fields load in the edge that ends a reply_valid cycle.
  reg reply_loaded = 1'b0;

  always @(posedge ring_clk)
    reply_loaded = u_near.reply_valid || u_far.reply_valid;

  always @(negedge ring_clk) begin
    if (checking)
      if (u_near.waiting !== u_far.waiting || u_near.reply_valid !== u_far.reply_valid ||
          (reply_loaded && {u_near.reply_error, u_near.reply_rdata} !== {u_far.reply_error, u_far.reply_rdata}))
        note(BRIDGE_SPLIT, "sch_ring_bridge copies differ on the ring side");
  end

  // Rules on the pins of units whose flops are split between the two ends
  // xbar_slot and the ingress fields of odd entries sit at the near end, the valid flags and
  // the even entries at the far end.
  reg [335:0] far_bits;
  integer entry;

  initial begin
    for (entry = 0; entry < 48; entry = entry + 1)
      far_bits[7*entry +: 7] = entry[0] ? 7'b1000000 : 7'b1111111;
  end

  wire [335:0] pins_cfg = (u_far.xbar_cfg & far_bits) | (u_near.xbar_cfg & ~far_bits);
  wire pins_slot = u_near.xbar_slot;

  function ingress_repeated(input [335:0] cfg);
    reg [63:0] seen;
    integer e;
    begin
      seen = 64'd0;
      ingress_repeated = 1'b0;
      for (e = 0; e < 48; e = e + 1)
        if (cfg[7*e+6]) begin
          if (seen[cfg[7*e +: 6]])
            ingress_repeated = 1'b1;
          seen[cfg[7*e +: 6]] = 1'b1;
        end
    end
  endfunction

  // Final grant that xbar_cfg can load at each edge, as final_grant holds it
  reg [335:0] grant_held = 336'd0;
  reg [335:0] grant_loadable = 336'd0;

  always @(posedge clk) begin
    grant_loadable = grant_held;
    grant_held = fin_out;
  end

  reg [335:0] pins_before = 336'd0;
  integer pins_age = 0;

  always @(negedge clk) begin
    if (checking) begin
      pins_age = pins_slot ? 0 : pins_age + 1;
      if (pins_cfg != 336'd0 && pins_cfg != pins_before && !pins_slot)
        note(SLOT_RULE, "xbar_cfg took a new configuration with xbar_slot low");
      else if (pins_cfg != 336'd0 && pins_age > 3)
        note(SLOT_RULE, "xbar_cfg holds a configuration past the end of its slot");
      if (pins_slot && pins_cfg !== grant_loadable)
        note(GRANT_RULE, "xbar_cfg with xbar_slot high is not the final grant of its slot");
      if (ingress_repeated(pins_cfg))
        note(INGRESS_RULE, "an ingress number appears twice in one xbar_cfg configuration");
    end
    pins_before = pins_cfg;
  end

  // depth_change at the near end, depth_written and egress_depth at the far end: the counters
  // must have moved by exactly the change of EGRESS_DEPTH.
  integer depth_total = 32;

  always @(negedge clk) begin
    if (checking) begin
      if (depth_total != u_far.egress_depth) begin
        note(DEPTH_RULE, "counters moved by a change other than that of EGRESS_DEPTH");
        depth_total = u_far.egress_depth;
      end
      depth_total = depth_total + $signed(u_near.depth_change);
    end
  end

  // request_toggle at the far end, the held request at the near end: a new toggle must carry
  // the request taken at its edge, else the clk side starts that of the request before.
  reg [28:0] request_at_edge = 29'd0;
  reg request_at_edge_valid = 1'b0;
  reg near_toggle_before = 1'b0;
  reg far_toggle_before = 1'b0;

  always @(posedge ring_clk) begin
    request_at_edge = {request_write, request_address, request_wdata};
    request_at_edge_valid = request_valid;
  end

  always @(negedge ring_clk) begin
    if (checking)
      if (u_near.u_ring_bridge.request_toggle !== near_toggle_before ||
          u_far.u_ring_bridge.request_toggle !== far_toggle_before)
        if (!request_at_edge_valid ||
            {u_near.u_ring_bridge.held_write, u_near.u_ring_bridge.held_address,
             u_near.u_ring_bridge.held_wdata} !== request_at_edge ||
            {u_far.u_ring_bridge.held_write, u_far.u_ring_bridge.held_address,
             u_far.u_ring_bridge.held_wdata} !== request_at_edge)
          note(TOGGLE_RULE, "request_toggle flipped over the held fields of an earlier request");
    near_toggle_before = u_near.u_ring_bridge.request_toggle;
    far_toggle_before = u_far.u_ring_bridge.request_toggle;
  end

  // Edges at which a reset takes effect at the near end, and what they met
  reg near_rst_before = 1'b1;
  reg near_ring_rst_before = 1'b1;
  integer clk_effects = 0;
  integer clk_hits = 0;
  integer ring_effects = 0;
  integer ring_hits = 0;
  integer near_takes = 0;
  integer far_takes = 0;

  always @(posedge clk) begin
    if (checking && near_rst_before && !near_rst_n) begin
      clk_effects = clk_effects + 1;
      if (phase == 2'd3 && u_near.u_xbar_out.final_grant != u_near.xbar_cfg &&
          access_valid && access_write && access_address == 16'h0001)
        clk_hits = clk_hits + 1;
    end
    near_rst_before = near_rst_n;
  end

  always @(posedge ring_clk) begin
    if (checking && near_ring_rst_before && !near_ring_rst_n) begin
      ring_effects = ring_effects + 1;
      if (request_valid && u_near.bridge_idle && u_far.bridge_idle)
        ring_hits = ring_hits + 1;
    end
    near_ring_rst_before = near_ring_rst_n;
    if (checking && u_near.request_taken)
      near_takes = near_takes + 1;
    if (checking && u_far.request_taken)
      far_takes = far_takes + 1;
  end

  // A new final grant every slot, no ingress twice
  integer seed = 11;
  integer order [0:47];

  task new_configuration;
    integer e;
    integer j;
    integer swap;
    reg [5:0] ingress;
    begin
      for (e = 0; e < 48; e = e + 1)
        order[e] = e;
      for (e = 47; e > 0; e = e - 1) begin
        j = {$random(seed)} % (e + 1);
        swap = order[e];
        order[e] = order[j];
        order[j] = swap;
      end
      for (e = 0; e < 48; e = e + 1) begin
        ingress = order[e];
        fin_out[7*e +: 7] = ({$random(seed)} % 8 != 0) ? {1'b1, ingress} : 7'd0;
      end
    end
  endtask

  always @(negedge clk)
    if (phase == 2'd2)
      new_configuration;

  // Register access for one cycle, from the next negative edge
  task write_depth(input [5:0] value);
    begin
      access_valid = 1'b1;
      access_write = 1'b1;
      access_address = 16'h0001;
      access_wdata = {6'd0, value};
      @(negedge clk);
      access_valid = 1'b0;
      access_write = 1'b0;
    end
  endtask

  // rst_n alone: the pin falls at a swept time over five cycles, the fourth of which is a phase-3
  // cycle that carries a write of EGRESS_DEPTH
  task clk_reset(input real offset, input [5:0] edge_depth, input [5:0] settle_depth);
    begin
      @(negedge clk);
      while (phase != 2'd3)
        @(negedge clk);
      @(posedge clk);
      fork
        begin
          #(offset);
          rst_pin_n = 1'b0;
          #(CLK_RELEASE - offset);
          rst_pin_n = 1'b1;
        end
        begin
          repeat (4) @(negedge clk);
          write_depth(edge_depth);
        end
      join
      repeat (3) @(posedge clk);
      #(CLK_FAR);
      repeat (8) @(posedge clk);

      // a write out of reset brings both copies back to one depth
      @(negedge clk);
      write_depth(settle_depth);
      repeat (3) @(posedge clk);
      close_reset;
    end
  endtask

  // ring_rst_n alone: the pin falls at a swept time over four ring_clk cycles, the third of which
  // offers a request to an idle bridge
  task ring_reset(input real offset, input integer number);
    integer n;
    begin
      @(posedge ring_clk);
      fork
        begin
          #(offset);
          ring_rst_pin_n = 1'b0;
          #(RING_RELEASE - offset);
          ring_rst_pin_n = 1'b1;
        end
        begin
          repeat (2) @(posedge ring_clk);
          @(negedge ring_clk);
          request_valid = 1'b1;
          request_write = 1'b1;
          request_address = 16'h1000 + number;
          request_wdata = number[11:0] ^ 12'h5a5;
          @(negedge ring_clk);
          request_valid = 1'b0;
        end
      join
      repeat (3) @(posedge ring_clk);
      #(RING_FAR);
      n = 0;
      while (!(u_near.bridge_idle && u_far.bridge_idle) && n < 40) begin
        @(posedge ring_clk);
        n = n + 1;
      end
      if (n >= 40)
        note(BENCH_FAULT, "ring bridge still busy 40 ring_clk cycles after the release");
      repeat (2) @(posedge ring_clk);
      close_reset;
    end
  endtask

  integer round;
  integer step;
  integer clk_resets = 0;
  integer ring_resets = 0;
  reg [5:0] edge_depth;
  reg [5:0] settle_depth = 6'd32;
  integer kind;
  integer total;

  initial begin
    for (kind = 0; kind < KINDS; kind = kind + 1)
      found_count[kind] = 0;

    // Power-up
    #60;
    rst_pin_n = 1'b1;
    ring_rst_pin_n = 1'b1;
    repeat (10) @(posedge ring_clk);
    @(negedge clk);
    if (u_near.egress_depth !== 6'd32 || u_far.egress_depth !== 6'd32)
      note(BENCH_FAULT, "power-up did not set EGRESS_DEPTH to 32 in both copies");
    checking = 1'b1;

    // The starting points of the rounds interleave, and no pin edge meets a clock edge on either end.
    for (round = 0; round < CLK_ROUNDS; round = round + 1)
      for (step = 0; step < CLK_STEPS; step = step + 1) begin
        edge_depth = 6'd1 + (settle_depth - 6'd1 + 6'd19 + step % 17) % 63;
        settle_depth = 6'd1 + (step * 13 + round * 5) % 63;
        clk_reset(0.007 + 0.008 * round + CLK_STEP * step, edge_depth, settle_depth);
        clk_resets = clk_resets + 1;
      end

    for (round = 0; round < RING_ROUNDS; round = round + 1)
      for (step = 0; step < RING_STEPS; step = step + 1) begin
        ring_reset(0.13 + 0.1 * round + RING_STEP * step, ring_resets);
        ring_resets = ring_resets + 1;
      end

    $display("reset_edge: %0d rst_n falls over %0.2f ns in %0d ps steps, %0d met a new configuration and an EGRESS_DEPTH write at the edge of effect; %0d ring_rst_n falls over %0.1f ns in %0d ps steps, %0d met a request offered to an idle bridge (taken %0d times at the near end, %0d at the far end); reset skew %0d to %0d ps on clk, %0d to %0d ps on ring_clk",
             clk_resets, CLK_STEP * CLK_STEPS, $rtoi(CLK_STEP * 1000.0), clk_hits,
             ring_resets, RING_STEP * RING_STEPS, $rtoi(RING_STEP * 1000.0), ring_hits,
             near_takes, far_takes, $rtoi(CLK_NEAR * 1000.0), $rtoi(CLK_FAR * 1000.0),
             $rtoi(RING_NEAR * 1000.0), $rtoi(RING_FAR * 1000.0));

    total = 0;
    for (kind = 0; kind < KINDS; kind = kind + 1)
      total = total + found_count[kind];
    if (total == 0 && clk_hits > 0 && ring_hits > 0 && clk_effects == clk_resets && ring_effects == ring_resets) begin
      $display("UNIT PASS reset_edge");
    end else begin
      $write("UNIT FAIL reset_edge:");
      if (found_count[XBAR_SPLIT] > 0)
        $write(" sch_xbar_out copies differ in %0d resets,", found_count[XBAR_SPLIT]);
      if (found_count[DEPTH_SPLIT] > 0)
        $write(" sch_regs EGRESS_DEPTH copies differ in %0d,", found_count[DEPTH_SPLIT]);
      if (found_count[ANSWER_SPLIT] > 0)
        $write(" sch_regs answer copies differ in %0d,", found_count[ANSWER_SPLIT]);
      if (found_count[BRIDGE_SPLIT] > 0)
        $write(" sch_ring_bridge copies differ in %0d,", found_count[BRIDGE_SPLIT]);
      if (found_count[SLOT_RULE] > 0)
        $write(" xbar_slot rule broken in %0d,", found_count[SLOT_RULE]);
      if (found_count[INGRESS_RULE] > 0)
        $write(" ingress twice in %0d,", found_count[INGRESS_RULE]);
      if (found_count[GRANT_RULE] > 0)
        $write(" final grant rule broken in %0d,", found_count[GRANT_RULE]);
      if (found_count[DEPTH_RULE] > 0)
        $write(" EGRESS_DEPTH change rule broken in %0d,", found_count[DEPTH_RULE]);
      if (found_count[TOGGLE_RULE] > 0)
        $write(" request toggle rule broken in %0d,", found_count[TOGGLE_RULE]);
      if (found_count[BENCH_FAULT] > 0)
        $write(" bench fault in %0d,", found_count[BENCH_FAULT]);
      if (clk_hits == 0 || ring_hits == 0)
        $write(" no reset took effect at the edge in question,");
      if (clk_effects != clk_resets || ring_effects != ring_resets)
        $write(" %0d and %0d resets took effect for %0d and %0d falls,", clk_effects, ring_effects,
               clk_resets, ring_resets);
      $display(" of %0d resets", resets);
    end
    $finish(0);
  end

  initial begin
    #400000;
    $display("UNIT FAIL reset_edge: watchdog");
    $finish(0);
  end

endmodule
