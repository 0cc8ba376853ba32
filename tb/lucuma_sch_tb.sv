// Top-level testbench of lucuma_sch; cases come from model/sch_model.py
`timescale 1ns/1ps

module lucuma_sch_tb;

  localparam integer PORTS = 48;
  localparam integer STIM_DEPTH = 16384;
  localparam integer RING_DEPTH = 1024;
  localparam integer XBAR_DEPTH = 8192;
  localparam integer QUEUE_DEPTH = 16;
  localparam integer RING_OP_MAX = 48;
  localparam integer QUIET_RING_CYCLES = 48;
  localparam real RING_EDGE_NS = 2.2;

  // ring op flags, as written by the model
  localparam [7:0] F_REPLY = 8'h01;
  localparam [7:0] F_PASS = 8'h02;
  localparam [7:0] F_NOWAIT = 8'h04;
  localparam [7:0] F_RANGE = 8'h08;
  localparam [7:0] F_DROP = 8'h10;
  localparam [7:0] F_LATENCY1 = 8'h20;
  localparam [7:0] F_RESET = 8'h40;
  localparam [7:0] F_ON_REPLY = 8'h80;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  // Power-up holds both pins low from time 0 until the first stimulus record releases them (five
  // ring_clk cycles). The synchronizers sample the pins, so the logic starts from any state and
  // nothing is judged before the reset has acted, at the end of clk cycle 2 and ring cycle 2.
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg [335:0] occ_update = 336'd0;
  reg [47:0] egr_credit = 48'd0;
  reg [7:0] ring_in_data = 8'd0;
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
    .scan_in(132'd0),
    .scan_out(scan_out)
  );

  // case files
  reg [95:0] stim_mem [0:STIM_DEPTH-1];
  reg [127:0] ring_mem [0:RING_DEPTH-1];
  reg [383:0] xbar_mem [0:XBAR_DEPTH-1];
  string test_name;
  real period_ns;
  integer cycle = 0;
  integer ring_cycle = 0;
  integer hard_end = 0;
  integer soft_end = 0;
  reg failed = 1'b0;
  reg finished = 1'b0;
  reg trace = 1'b0;
  reg keep_going = 1'b0;
  integer failures = 0;
  string first_failure;

  // +keep_going reports every failing check and fails at the end, for diagnosis
  task automatic fail(input string reason);
    if (keep_going && !finished) begin
      if (failures == 0)
        first_failure = reason;
      failures = failures + 1;
      if (failures <= 200)
        $display("[%0d] check failed: %s", cycle, reason);
    end else if (!failed && !finished) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s", test_name, reason);
      $finish;
    end
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ring_clk rises 2.2 ns into each 10 ns, away from the clk edges
  initial begin
    #(RING_EDGE_NS);
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  // cycle k ends at posedge k of clk (ring cycles likewise)
  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  integer k;
  initial begin
    for (k = 0; k < STIM_DEPTH; k = k + 1)
      stim_mem[k] = {24'hffffff, 4'hf, 68'd0};
    for (k = 0; k < RING_DEPTH; k = k + 1)
      ring_mem[k] = {24'hffffff, 8'hff, 96'd0};
    for (k = 0; k < XBAR_DEPTH; k = k + 1)
      xbar_mem[k] = {24'hffffff, 360'd0};
    trace = $test$plusargs("trace");
    keep_going = $test$plusargs("keep_going");
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
    end
    $readmemh({"tests/cases/", test_name, ".stim.hex"}, stim_mem);
    $readmemh({"tests/cases/", test_name, ".ring.hex"}, ring_mem);
    $readmemh({"tests/cases/", test_name, ".xbar.hex"}, xbar_mem);
    if (stim_mem[0][71:68] != 4'd3)
      fail("case files missing or unreadable");
    for (k = 0; k < STIM_DEPTH && stim_mem[k][71:68] != 4'hf; k = k + 1) ;
    hard_end = stim_mem[k][95:72];
    soft_end = stim_mem[k][59:36];
  end

  // stimulus

  integer stim_ptr = 0;
  integer update_next [0:PORTS-1];
  integer update_left [0:PORTS-1];
  integer update_step [0:PORTS-1];
  reg [6:0] update_raw [0:PORTS-1];
  reg update_counted [0:PORTS-1];
  integer return_next [0:PORTS-1];
  integer return_left [0:PORTS-1];
  integer return_step [0:PORTS-1];
  integer clk_release = -1;
  integer both_release = -1;
  integer clk_reset_fall = -1;
  integer clk_reset_count = 0;
  reg pair_pending = 1'b0;
  reg pair_ring_first = 1'b0;
  integer pair_first_ps = 0;
  integer pair_gap_ps = 0;
  integer pair_second_ps = 0;
  integer clear_pending = -1;
  integer release_cycle = -1;
  integer barrier_pending = 0;
  integer barrier_cycle = 0;

  // scoreboard: cells sent per pair, counted nine cycles later (the earliest grant)
  integer arrival_count [0:15];
  integer arrival_ingress [0:15][0:PORTS-1];
  integer arrival_output [0:15][0:PORTS-1];
  integer next_due = 0;
  integer cells [0:PORTS-1][0:PORTS-1];
  integer occupancy [0:PORTS-1];
  integer depth_check = 32;
  integer permutation [0:PORTS-1];
  integer window_start = -1;
  integer window_end = -1;
  integer window_grants = 0;
  integer probe_count = 0;
  integer probe_ingress [0:15];
  integer probe_output [0:15];
  integer probe_cycle [0:15];
  integer probe_latency [0:15];
  integer latency_max = -1;

  integer i, j, e;
  initial begin
    for (i = 0; i < PORTS; i = i + 1) begin
      update_left[i] = 0;
      update_next[i] = 0;
      update_step[i] = 1;
      update_raw[i] = 7'd0;
      update_counted[i] = 1'b0;
      return_left[i] = 0;
      return_next[i] = 0;
      return_step[i] = 1;
      occupancy[i] = 0;
      permutation[i] = -1;
      for (j = 0; j < PORTS; j = j + 1)
        cells[i][j] = 0;
    end
    for (j = 0; j < 16; j = j + 1)
      arrival_count[j] = 0;
  end

  task automatic clear_cells();
    integer a, b;
    for (a = 0; a < PORTS; a = a + 1)
      for (b = 0; b < PORTS; b = b + 1)
        cells[a][b] = 0;
    for (b = 0; b < 16; b = b + 1)
      arrival_count[b] = 0;
  endtask

  // the configurations up to the edge at which the reset acts still count against the cells
  task automatic clk_reset_fall_now();
    rst_n = 1'b0;
    clk_reset_fall = cycle;
    clk_reset_count = clk_reset_count + 1;
    release_cycle = -1;
    clear_pending = cycle + 3;
  endtask

  task automatic apply_record(input [95:0] word);
    integer port;
    integer code;
    case (word[71:68])
      4'd1: begin
        port = word[67:62];
        update_raw[port] = word[61:55];
        update_left[port] = word[54:39];
        update_step[port] = word[38:31];
        update_counted[port] = word[30];
        update_next[port] = word[95:72];
        if (update_next[port] < next_due)
          next_due = update_next[port];
      end
      4'd2: begin
        port = word[67:62];
        return_left[port] = word[54:39];
        return_step[port] = word[38:31];
        return_next[port] = word[95:72];
        if (return_next[port] < next_due)
          next_due = return_next[port];
      end
      4'd3: begin
        if (word[67:66] == 2'd3) begin
          ring_rst_n = 1'b0;
          both_release = cycle + word[54:39];
          for (port = 0; port < PORTS; port = port + 1)
            occupancy[port] = 0;
          depth_check = 32;
        end else
          clk_release = cycle + word[54:39];
        clk_reset_fall_now();
      end
      4'd5: begin
        pair_ring_first = word[67:66] == 2'd1;
        pair_first_ps = word[65:48];
        pair_gap_ps = word[47:30];
        pair_second_ps = word[29:12];
        pair_pending = 1'b1;
      end
      4'd4: begin
        code = word[63:60];
        case (code)
          1: window_start = cycle;
          2: begin
            window_end = cycle;
            $display("FIGURE grants_per_port_slot %0.4f",
                     (1.0 * window_grants) / (1.0 * PORTS * ((window_end - window_start) / 4)));
          end
          3: permutation[word[59:36]] = word[35:12];
          4: begin
            probe_ingress[probe_count] = word[59:36];
            probe_output[probe_count] = word[35:12];
            probe_cycle[probe_count] = cycle;
            probe_latency[probe_count] = -1;
            probe_count = probe_count + 1;
          end
          6: begin
            barrier_pending = 1;
            barrier_cycle = cycle;
          end
          7: begin
            for (port = 0; port < probe_count; port = port + 1) begin
              if (probe_latency[port] < 0)
                fail($sformatf("update of pair (%0d, %0d) at cycle %0d never granted", probe_ingress[port],
                               probe_output[port], probe_cycle[port]));
              $display("latency of pair (%0d, %0d) from cycle %0d: %0d cycles", probe_ingress[port],
                       probe_output[port], probe_cycle[port], probe_latency[port]);
            end
            $display("FIGURE occ_to_xbar_cycles %0d", latency_max);
            if (latency_max > 20)
              fail($sformatf("update to crossbar takes %0d cycles, over the 20 of the specification", latency_max));
          end
          9: depth_check = word[59:36];
          default: ;
        endcase
      end
      default: fail($sformatf("bad stimulus record %h", word));
    endcase
  endtask

  // inputs change at the negedge, half a cycle from the sampling edge
  always @(negedge clk) begin : drive
    reg [335:0] occ;
    reg [47:0] ret;
    integer p;
    integer slot;
    while (stim_mem[stim_ptr][95:72] == cycle[23:0] && stim_mem[stim_ptr][71:68] != 4'hf) begin
      apply_record(stim_mem[stim_ptr]);
      stim_ptr = stim_ptr + 1;
    end
    if (stim_mem[stim_ptr][95:72] < cycle[23:0] && stim_mem[stim_ptr][71:68] != 4'hf)
      fail("stimulus records out of order");
    if (clear_pending == cycle)
      clear_cells();
    if (clk_release == cycle) begin
      rst_n = 1'b1;
      release_cycle = cycle + 2;
    end
    if (both_release == cycle) begin
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      release_cycle = cycle + 2;
    end
    occ = 336'd0;
    ret = 48'd0;
    slot = (cycle + 7) % 16;
    for (p = 0; p < arrival_count[slot]; p = p + 1)
      cells[arrival_ingress[slot][p]][arrival_output[slot][p]] = cells[arrival_ingress[slot][p]][arrival_output[slot][p]] + 1;
    arrival_count[slot] = 0;
    slot = cycle % 16;
    // the streams are scanned only in cycles in which one of them is due
    if (cycle >= next_due) begin
      next_due = 32'h7fffffff;
      for (p = 0; p < PORTS; p = p + 1) begin
        if (update_left[p] > 0 && update_next[p] == cycle) begin
          occ[7 * p +: 7] = update_raw[p];
          if (update_counted[p] && update_raw[p][6]) begin
            arrival_ingress[slot][arrival_count[slot]] = p;
            arrival_output[slot][arrival_count[slot]] = update_raw[p][5:0];
            arrival_count[slot] = arrival_count[slot] + 1;
          end
          update_left[p] = update_left[p] - 1;
          update_next[p] = update_next[p] + update_step[p];
        end
        if (return_left[p] > 0 && return_next[p] == cycle) begin
          ret[p] = 1'b1;
          if (occupancy[p] > 0)
            occupancy[p] = occupancy[p] - 1;
          return_left[p] = return_left[p] - 1;
          return_next[p] = return_next[p] + return_step[p];
        end
        if (update_left[p] > 0 && update_next[p] < next_due)
          next_due = update_next[p];
        if (return_left[p] > 0 && return_next[p] < next_due)
          next_due = return_next[p];
      end
    end
    occ_update = occ;
    egr_credit = ret;
  end

  // two resets apart: the first pin low for pair_first_ps, the other one falling pair_gap_ps after
  // the first rises, for pair_second_ps
  initial begin : reset_pair
    forever begin
      wait (pair_pending);
      pair_pending = 1'b0;
      if (pair_ring_first) begin
        ring_rst_n = 1'b0;
        #(pair_first_ps / 1000.0);
        ring_rst_n = 1'b1;
        #(pair_gap_ps / 1000.0);
        clk_reset_fall_now();
        #(pair_second_ps / 1000.0);
        rst_n = 1'b1;
        release_cycle = cycle + 2;
      end else begin
        clk_reset_fall_now();
        #(pair_first_ps / 1000.0);
        rst_n = 1'b1;
        release_cycle = cycle + 2;
        #(pair_gap_ps / 1000.0);
        ring_rst_n = 1'b0;
        #(pair_second_ps / 1000.0);
        ring_rst_n = 1'b1;
      end
    end
  end

  // crossbar: expected value of every cycle, and the scoreboard

  integer xbar_ptr = 0;
  reg [335:0] last_config = 336'd0;
  always @(posedge clk) begin : crossbar
    reg [383:0] rec;
    reg [1:0] mode;
    reg slot_expected;
    reg slot_dont_care;
    integer offset;
    integer p, q;
    reg [47:0] seen;
    if (trace && (xbar_slot === 1'b1 || xbar_cfg != last_config))
      trace_config();
    last_config = xbar_cfg;
    if (!failed && !finished) begin
      while (xbar_mem[xbar_ptr + 1][383:360] != 24'hffffff && xbar_mem[xbar_ptr + 1][383:360] <= cycle[23:0])
        xbar_ptr = xbar_ptr + 1;
      rec = xbar_mem[xbar_ptr];
      mode = rec[359:358];
      offset = cycle - rec[383:360];
      slot_dont_care = (mode == 2'd3) || (mode == 2'd2 && offset % 4 == 0);
      slot_expected = (mode == 2'd1 && offset % 4 == 0);
      if (!rec[357]) begin
        if (xbar_cfg !== rec[335:0]) begin
          for (p = 0; p < PORTS; p = p + 1)
            if (xbar_cfg[7 * p +: 7] !== rec[7 * p +: 7])
              $display("  egress %0d: xbar_cfg %s, expected %s", p, show_entry(xbar_cfg[7 * p +: 7]),
                       show_entry(rec[7 * p +: 7]));
          fail($sformatf("xbar_cfg differs from the model in cycle %0d (%s)", cycle, where()));
        end
      end
      if (!slot_dont_care && xbar_slot !== slot_expected)
        fail($sformatf("xbar_slot is %b in cycle %0d, expected %b (%s)", xbar_slot, cycle, slot_expected, where()));
      if (xbar_slot === 1'b1 && mode != 2'd3) begin
        seen = 48'd0;
        for (p = 0; p < PORTS; p = p + 1) begin
          if (xbar_cfg[7 * p + 6]) begin
            q = xbar_cfg[7 * p +: 6];
            if (q >= PORTS)
              fail($sformatf("egress %0d fed by ingress %0d in cycle %0d", p, q, cycle));
            else if (seen[q])
              fail($sformatf("ingress %0d appears twice in the configuration of cycle %0d", q, cycle));
            else begin
              seen[q] = 1'b1;
              if (cells[q][p] <= 0)
                fail($sformatf("grant of pair (%0d, %0d) in cycle %0d without a cell", q, p, cycle));
              cells[q][p] = cells[q][p] - 1;
              occupancy[p] = occupancy[p] + 1;
              if (occupancy[p] > depth_check)
                fail($sformatf("egress buffer %0d overflows in cycle %0d", p, cycle));
              if (window_start >= 0 && window_end < 0 && permutation[q] == p)
                window_grants = window_grants + 1;
              for (offset = 0; offset < probe_count; offset = offset + 1)
                if (probe_latency[offset] < 0 && probe_ingress[offset] == q && probe_output[offset] == p) begin
                  probe_latency[offset] = cycle - probe_cycle[offset];
                  if (probe_latency[offset] > latency_max)
                    latency_max = probe_latency[offset];
                end
            end
          end
        end
      end
    end
  end

  function automatic string where();
    if (release_cycle >= 0 && cycle >= release_cycle)
      return $sformatf("slot %0d phase %0d after the release in cycle %0d", (cycle - release_cycle) / 4,
                       (cycle - release_cycle) % 4, release_cycle);
    return $sformatf("rst_n fell in cycle %0d", clk_reset_fall);
  endfunction

  task automatic trace_config();
    string text;
    integer p;
    text = "";
    for (p = 0; p < PORTS; p = p + 1)
      if (xbar_cfg[7 * p + 6])
        text = {text, $sformatf(" %0d<-%0d", p, xbar_cfg[7 * p +: 6])};
    $display("[%0d] slot %b%s", cycle, xbar_slot, text);
  endtask

  function automatic string show_entry(input [6:0] entry);
    if (entry[6] === 1'b1)
      return $sformatf("%0d", entry[5:0]);
    if (entry === 7'd0)
      return "-";
    return $sformatf("(%b)", entry);
  endfunction

  // ring master and monitor

  integer ring_ptr = 0;
  reg ring_busy = 1'b0;
  reg ring_done = 1'b0;
  reg ring_in_reset = 1'b1;
  integer ring_reset_fall = 0;
  integer ring_reset_rise = -1;
  reg [39:0] out_packet;
  integer out_count = 0;
  integer out_first = 0;
  integer out_last_valid = -10;
  reg reply_started = 1'b0;

  // expected node-0 replies
  reg [39:0] reply_request [0:QUEUE_DEPTH-1];
  reg [7:0] reply_header [0:QUEUE_DEPTH-1];
  reg [15:0] reply_lo [0:QUEUE_DEPTH-1];
  reg [15:0] reply_hi [0:QUEUE_DEPTH-1];
  reg reply_range [0:QUEUE_DEPTH-1];
  reg reply_either [0:QUEUE_DEPTH-1];
  integer reply_deadline [0:QUEUE_DEPTH-1];
  integer reply_op [0:QUEUE_DEPTH-1];
  integer reply_head = 0;
  integer reply_tail = 0;

  // expected pass-through packets
  reg [39:0] pass_packet [0:QUEUE_DEPTH-1];
  integer pass_sent [0:QUEUE_DEPTH-1];
  reg pass_exact [0:QUEUE_DEPTH-1];
  integer pass_head = 0;
  integer pass_tail = 0;

  // every drive happens at a ring negedge, for the ring cycle that ends at the next posedge
  task automatic drive_byte(input valid, input [7:0] value);
    ring_in_data = value;
    ring_in_valid = valid;
  endtask

  // ring_in_reset runs from the ring cycle in which the pin falls to the first one out of reset
  always @(negedge ring_rst_n) begin
    ring_in_reset = 1'b1;
    ring_reset_fall = ring_cycle;
    ring_reset_rise = -1;
  end

  always @(posedge ring_rst_n)
    ring_reset_rise = ring_cycle;

  always @(negedge ring_clk)
    if (ring_in_reset && ring_reset_rise >= 0 && ring_cycle >= ring_reset_rise + 2)
      ring_in_reset = 1'b0;

  // Low from this negedge for length cycles. It returns in the cycle after the pin rises, so that
  // the next op starts in the first cycle out of reset.
  task automatic ring_reset_pulse(input integer length);
    drive_byte(1'b0, 8'd0);
    ring_rst_n = 1'b0;
    repeat (length) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
  endtask

  // a packet that starts while ring_rst_n is low and ends after it rises: bytes below first_after
  // go before the pin rises, the others after it
  task automatic ring_reset_with_bytes(input integer length, input integer first_after, input [39:0] packet);
    integer n;
    drive_byte(1'b0, 8'd0);
    ring_rst_n = 1'b0;
    repeat (length - first_after) @(negedge ring_clk);
    for (n = 0; n < 5; n = n + 1) begin
      if (n == first_after)
        ring_rst_n = 1'b1;
      drive_byte(1'b1, packet[39 - 8 * n -: 8]);
      @(negedge ring_clk);
    end
    drive_byte(1'b0, 8'd0);
  endtask

  initial begin : ring_master
    reg [127:0] op;
    reg [7:0] flags;
    reg [39:0] packet;
    integer n;
    integer mid;
    reg stop;
    wait (cycle > 1);
    stop = 1'b0;
    while (!stop) begin
      op = ring_mem[ring_ptr];
      if (op[127:104] == 24'hffffff) begin
        ring_done = 1'b1;
        stop = 1'b1;
      end else begin
        flags = op[103:96];
        packet = op[95:56];
        @(negedge ring_clk);
        while (cycle < op[127:104])
          @(negedge ring_clk);
        ring_busy = 1'b1;
        if (flags & F_RESET) begin
          if (flags & F_ON_REPLY) begin
            reply_started = 1'b0;
            while (!reply_started && !failed)
              @(negedge ring_clk);
          end
          if (op[15:12] != 0)
            ring_reset_with_bytes(op[11:0], op[15:12], packet);
          else
            ring_reset_pulse(op[11:0]);
        end else begin
          mid = op[15:12];
          if (flags & F_REPLY) begin
            reply_request[reply_tail % QUEUE_DEPTH] = packet;
            reply_header[reply_tail % QUEUE_DEPTH] = op[23:16];
            reply_lo[reply_tail % QUEUE_DEPTH] = op[55:40];
            reply_hi[reply_tail % QUEUE_DEPTH] = op[39:24];
            reply_range[reply_tail % QUEUE_DEPTH] = flags[3];
          reply_either[reply_tail % QUEUE_DEPTH] = op[0];
            reply_deadline[reply_tail % QUEUE_DEPTH] = ring_cycle + RING_OP_MAX;
            reply_op[reply_tail % QUEUE_DEPTH] = ring_ptr;
            reply_tail = reply_tail + 1;
          end
          if (flags & F_PASS) begin
            pass_packet[pass_tail % QUEUE_DEPTH] = packet;
            pass_sent[pass_tail % QUEUE_DEPTH] = ring_cycle + 1;
            pass_exact[pass_tail % QUEUE_DEPTH] = flags[5];
            pass_tail = pass_tail + 1;
          end
          for (n = 0; n < 5; n = n + 1) begin
            if (n > 0)
              @(negedge ring_clk);
            if (mid != 0 && n == mid) begin
              ring_reset_pulse(op[11:0]);
              n = 5;
            end else
              drive_byte(1'b1, packet[39 - 8 * n -: 8]);
          end
          if (mid == 0) begin
            @(negedge ring_clk);
            drive_byte(1'b0, 8'd0);
          end
          if (!(flags & F_NOWAIT)) begin
            while (reply_head < reply_tail && !failed)
              @(posedge ring_clk);
            if (flags & F_DROP)
              repeat (QUIET_RING_CYCLES) @(posedge ring_clk);
          end
        end
        ring_busy = 1'b0;
        ring_ptr = ring_ptr + 1;
      end
    end
  end

  initial begin
    ring_in_data = 8'd0;
    ring_in_valid = 1'b0;
  end

  // ring_out: packets of five bytes, checked against the queues
  always @(posedge ring_clk) begin : monitor
    integer idx;
    reg [15:0] data;
    reg match;
    if (trace && (ring_out_valid === 1'b1 || ring_in_valid === 1'b1))
      $display("[%0d] ring cycle %0d: in %b %h out %b %h", cycle, ring_cycle, ring_in_valid, ring_in_data,
               ring_out_valid, ring_out_data);
    if (!failed && !finished && ring_cycle > 2) begin
      if (reply_head < reply_tail && ring_cycle > reply_deadline[reply_head % QUEUE_DEPTH])
        fail($sformatf("no reply to ring op %0d within %0d ring cycles", reply_op[reply_head % QUEUE_DEPTH],
                       RING_OP_MAX));
      // a ring reset acts at the edge that ends the second ring cycle after the pin falls
      if (ring_in_reset && ring_cycle >= ring_reset_fall + 3 && ring_out_valid === 1'b1)
        fail($sformatf("ring_out_valid high in ring cycle %0d during ring reset", ring_cycle));
      if (ring_out_valid === 1'b1) begin
        if (out_count == 0) begin
          if (out_last_valid == ring_cycle - 1)
            fail($sformatf("no idle ring cycle before the packet in ring cycle %0d", ring_cycle));
          out_first = ring_cycle;
          if (ring_out_data[7] && ring_out_data[4:0] == 5'd0)
            reply_started = 1'b1;
        end
        out_packet[39 - 8 * out_count -: 8] = ring_out_data;
        out_count = out_count + 1;
        out_last_valid = ring_cycle;
        if (out_count == 5) begin
          out_count = 0;
          match = 1'b0;
          if (pass_head < pass_tail && pass_packet[pass_head % QUEUE_DEPTH] == out_packet) begin
            idx = pass_head % QUEUE_DEPTH;
            if (pass_exact[idx] && out_first != pass_sent[idx])
              fail($sformatf("pass-through packet %h left in ring cycle %0d, expected %0d", out_packet,
                             out_first, pass_sent[idx]));
            pass_head = pass_head + 1;
            match = 1'b1;
          end else if (out_packet[39] && out_packet[36:32] == 5'd0 && reply_head < reply_tail) begin
            idx = reply_head % QUEUE_DEPTH;
            data = out_packet[15:0];
            if (out_packet[39:32] != reply_header[idx])
              fail($sformatf("reply to ring op %0d has header %h, expected %h", reply_op[idx], out_packet[39:32],
                             reply_header[idx]));
            if (out_packet[31:16] != reply_request[idx][31:16])
              fail($sformatf("reply to ring op %0d has address %h, expected %h", reply_op[idx], out_packet[31:16],
                             reply_request[idx][31:16]));
            if (reply_either[idx]) begin
              if (data != reply_lo[idx] && data != reply_hi[idx])
                fail($sformatf("ring op %0d (address %h) read %0d, expected %0d or %0d", reply_op[idx],
                               reply_request[idx][31:16], $signed(data), $signed(reply_lo[idx]),
                               $signed(reply_hi[idx])));
            end else if (reply_range[idx]) begin
              if ($signed(data) < $signed(reply_lo[idx]) || $signed(data) > $signed(reply_hi[idx]))
                fail($sformatf("ring op %0d (address %h) read %0d, expected %0d to %0d", reply_op[idx],
                               reply_request[idx][31:16], $signed(data), $signed(reply_lo[idx]),
                               $signed(reply_hi[idx])));
            end else if ((data & reply_hi[idx]) != (reply_lo[idx] & reply_hi[idx]))
              fail($sformatf("ring op %0d (address %h) read %h, expected %h under mask %h", reply_op[idx],
                             reply_request[idx][31:16], data, reply_lo[idx], reply_hi[idx]));
            reply_head = reply_head + 1;
            match = 1'b1;
          end
          if (!match)
            fail($sformatf("unexpected packet %h on ring_out in ring cycle %0d", out_packet, out_first));
        end
      end else if (out_count != 0) begin
        if (!ring_in_reset && !(ring_reset_fall >= ring_cycle - 4))
          fail($sformatf("packet on ring_out broken after %0d bytes in ring cycle %0d", out_count, ring_cycle));
        out_count = 0;
      end
      if (ring_in_reset && ring_cycle >= ring_reset_fall + 2)
        out_count = 0;
    end
  end

  // barriers, end and watchdog

  always @(posedge clk) begin
    if (!failed && !finished) begin
      if (barrier_pending != 0) begin
        if (ring_busy || reply_head != reply_tail || ring_mem[ring_ptr][127:104] < barrier_cycle)
          fail($sformatf("ring accesses before cycle %0d not complete in time (at op %0d)", barrier_cycle,
                         ring_ptr));
        barrier_pending = 0;
      end
      if (hard_end > 0 && cycle >= soft_end && ring_done && reply_head == reply_tail && pass_head == pass_tail) begin
        finished = 1'b1;
        $display("%0d cycles, %0d ring ops", cycle, ring_ptr);
        if (failures > 0)
          $display("BENCH FAIL %s: %0d failed checks, the first: %s", test_name, failures, first_failure);
        else
          $display("BENCH PASS");
        $finish;
      end
      else if (hard_end > 0 && cycle >= hard_end) begin
        if (!ring_done)
          fail($sformatf("ring op %0d not finished at the end of the case", ring_ptr));
        else if (pass_head != pass_tail)
          fail("pass-through packet never left the node");
        else
          fail("reply outstanding at the end of the case");
        finished = 1'b1;
        $display("BENCH FAIL %s: %0d failed checks, the first: %s", test_name, failures, first_failure);
        $finish;
      end
    end
  end

  initial begin : watchdog
    #5000000;
    fail("watchdog: simulation ran past 5 ms");
  end

endmodule
