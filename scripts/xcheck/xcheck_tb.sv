`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime ClkPeriod  = 1.0ns;
  localparam realtime RingPeriod = 4.0ns;
  localparam int      CoreResetClk  = 32;
  localparam int      CoreResetRing = 8;
  localparam int      RingResetRing = 8;
  localparam logic [5:0] NodeId = 6'd21;

  logic          clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          rst_n;
  logic          ring_rst_n;
  logic [3:0]    fab_req_valid;
  logic [3:0]    fab_req_ready;
  logic [95:0]   fab_req_hdr [4];
  logic [3:0]    fab_rsp_valid;
  logic [3:0]    fab_rsp_ready;
  logic [47:0]   fab_rsp_hdr [4];
  logic [3:0]    fab_rx_req_valid;
  logic [95:0]   fab_rx_req_hdr [4];
  logic [3:0]    fab_rx_rsp_valid;
  logic [47:0]   fab_rx_rsp_hdr [4];
  logic          dl_tx_valid;
  logic          dl_tx_ready;
  logic [511:0]  dl_tx_data;
  logic          dl_rx_valid;
  logic          dl_rx_hdr;
  logic          dl_rx_last;
  logic [511:0]  dl_rx_data;
  logic          dl_rx_verdict_valid;
  logic          dl_rx_verdict_good;
  logic          dl_rx_enable;
  logic          ring_in_valid;
  logic [63:0]   ring_in_data;
  logic          ring_out_valid;
  logic [63:0]   ring_out_data;
  logic          scan_en;
  logic [35:0]   scan_in;
  logic [35:0]   scan_out;

  mel_top dut (
    .clk                 (clk),
    .ring_clk            (ring_clk),
    .rst_n               (rst_n),
    .ring_rst_n          (ring_rst_n),
    .fab0_req_valid      (fab_req_valid[0]),
    .fab0_req_ready      (fab_req_ready[0]),
    .fab0_req_hdr        (fab_req_hdr[0]),
    .fab0_rsp_valid      (fab_rsp_valid[0]),
    .fab0_rsp_ready      (fab_rsp_ready[0]),
    .fab0_rsp_hdr        (fab_rsp_hdr[0]),
    .fab0_rx_req_valid   (fab_rx_req_valid[0]),
    .fab0_rx_req_hdr     (fab_rx_req_hdr[0]),
    .fab0_rx_rsp_valid   (fab_rx_rsp_valid[0]),
    .fab0_rx_rsp_hdr     (fab_rx_rsp_hdr[0]),
    .fab1_req_valid      (fab_req_valid[1]),
    .fab1_req_ready      (fab_req_ready[1]),
    .fab1_req_hdr        (fab_req_hdr[1]),
    .fab1_rsp_valid      (fab_rsp_valid[1]),
    .fab1_rsp_ready      (fab_rsp_ready[1]),
    .fab1_rsp_hdr        (fab_rsp_hdr[1]),
    .fab1_rx_req_valid   (fab_rx_req_valid[1]),
    .fab1_rx_req_hdr     (fab_rx_req_hdr[1]),
    .fab1_rx_rsp_valid   (fab_rx_rsp_valid[1]),
    .fab1_rx_rsp_hdr     (fab_rx_rsp_hdr[1]),
    .fab2_req_valid      (fab_req_valid[2]),
    .fab2_req_ready      (fab_req_ready[2]),
    .fab2_req_hdr        (fab_req_hdr[2]),
    .fab2_rsp_valid      (fab_rsp_valid[2]),
    .fab2_rsp_ready      (fab_rsp_ready[2]),
    .fab2_rsp_hdr        (fab_rsp_hdr[2]),
    .fab2_rx_req_valid   (fab_rx_req_valid[2]),
    .fab2_rx_req_hdr     (fab_rx_req_hdr[2]),
    .fab2_rx_rsp_valid   (fab_rx_rsp_valid[2]),
    .fab2_rx_rsp_hdr     (fab_rx_rsp_hdr[2]),
    .fab3_req_valid      (fab_req_valid[3]),
    .fab3_req_ready      (fab_req_ready[3]),
    .fab3_req_hdr        (fab_req_hdr[3]),
    .fab3_rsp_valid      (fab_rsp_valid[3]),
    .fab3_rsp_ready      (fab_rsp_ready[3]),
    .fab3_rsp_hdr        (fab_rsp_hdr[3]),
    .fab3_rx_req_valid   (fab_rx_req_valid[3]),
    .fab3_rx_req_hdr     (fab_rx_req_hdr[3]),
    .fab3_rx_rsp_valid   (fab_rx_rsp_valid[3]),
    .fab3_rx_rsp_hdr     (fab_rx_rsp_hdr[3]),
    .dl_tx_valid         (dl_tx_valid),
    .dl_tx_ready         (dl_tx_ready),
    .dl_tx_data          (dl_tx_data),
    .dl_rx_valid         (dl_rx_valid),
    .dl_rx_hdr           (dl_rx_hdr),
    .dl_rx_last          (dl_rx_last),
    .dl_rx_data          (dl_rx_data),
    .dl_rx_verdict_valid (dl_rx_verdict_valid),
    .dl_rx_verdict_good  (dl_rx_verdict_good),
    .dl_rx_enable        (dl_rx_enable),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .ring_node_id        (NodeId),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // clocks, unrelated in phase
  always #(ClkPeriod / 2) clk = ~clk;

  initial begin
    #(0.37ns);
    forever #(RingPeriod / 2) ring_clk = ~ring_clk;
  end

  // checks
  // from the first edge after a reset's minimum low time, every output of its domain must be known, and a
  // data output must stay zero until its valid has been high once
  bit      core_checked;
  bit      ring_checked;
  int      core_edges;
  int      ring_edges;
  int      failures;
  int      first_known_core = -1;
  int      first_known_ring = -1;
  string   reported [string];
  bit      valid_seen [string];

  function automatic void fail_once(string name, string message);
    failures++;
    if (!reported.exists(name)) begin
      reported[name] = message;
      $error("xcheck: %s %s at %0t", name, message, $realtime);
    end
  endfunction

  function automatic bit check_control(string name, logic [35:0] value, int width);
    for (int position = 0; position < width; position++) begin
      if ($isunknown(value[position])) begin
        fail_once(name, "is unknown");
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit check_data(string name, logic valid, logic [511:0] value);
    if (valid === 1'b1) valid_seen[name] = 1'b1;
    if ($isunknown(value)) begin
      fail_once(name, "is unknown");
      return 1'b0;
    end
    if (!valid_seen.exists(name) && value != '0) begin
      fail_once(name, "is not zero before its first valid");
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit core_outputs_clean(bit report);
    bit clean = 1'b1;
    if (!report) return !$isunknown({fab_req_ready, fab_rsp_ready, fab_rx_req_valid, fab_rx_rsp_valid, dl_tx_valid,
                                     dl_rx_enable, scan_out, dl_tx_data, fab_rx_req_hdr[0], fab_rx_req_hdr[1],
                                     fab_rx_req_hdr[2], fab_rx_req_hdr[3], fab_rx_rsp_hdr[0], fab_rx_rsp_hdr[1],
                                     fab_rx_rsp_hdr[2], fab_rx_rsp_hdr[3]});
    for (int slice = 0; slice < 4; slice++) begin
      clean &= check_control($sformatf("fab%0d_req_ready", slice), 36'(fab_req_ready[slice]), 1);
      clean &= check_control($sformatf("fab%0d_rsp_ready", slice), 36'(fab_rsp_ready[slice]), 1);
      clean &= check_control($sformatf("fab%0d_rx_req_valid", slice), 36'(fab_rx_req_valid[slice]), 1);
      clean &= check_control($sformatf("fab%0d_rx_rsp_valid", slice), 36'(fab_rx_rsp_valid[slice]), 1);
      clean &= check_data($sformatf("fab%0d_rx_req_hdr", slice), fab_rx_req_valid[slice], 512'(fab_rx_req_hdr[slice]));
      clean &= check_data($sformatf("fab%0d_rx_rsp_hdr", slice), fab_rx_rsp_valid[slice], 512'(fab_rx_rsp_hdr[slice]));
    end
    clean &= check_control("dl_tx_valid", 36'(dl_tx_valid), 1);
    clean &= check_control("dl_rx_enable", 36'(dl_rx_enable), 1);
    clean &= check_control("scan_out", scan_out, 36);
    clean &= check_data("dl_tx_data", dl_tx_valid, dl_tx_data);
    return clean;
  endfunction

  function automatic bit ring_outputs_clean(bit report);
    bit clean = 1'b1;
    if (!report) return !$isunknown({ring_out_valid, ring_out_data});
    clean &= check_control("ring_out_valid", 36'(ring_out_valid), 1);
    clean &= check_data("ring_out_data", ring_out_valid, 512'(ring_out_data));
    return clean;
  endfunction

  // outputs are sampled between edges, where the registers behind them have settled
  always @(negedge clk) begin
    core_edges++;
    if (first_known_core < 0 && core_outputs_clean(1'b0)) first_known_core = core_edges;
    if (core_checked) void'(core_outputs_clean(1'b1));
  end

  always @(negedge ring_clk) begin
    ring_edges++;
    if (first_known_ring < 0 && ring_outputs_clean(1'b0)) first_known_ring = ring_edges;
    if (ring_checked) void'(ring_outputs_clean(1'b1));
  end

  // resets from power-up at their minimum lengths
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (RingResetRing) @(posedge ring_clk);
        #(0.6ns) ring_rst_n = 1'b1;
        @(posedge ring_clk);
        ring_checked = 1'b1;
        $display("xcheck: ring_rst_n released after %0d ring_clk edges; ring outputs checked from ring_clk edge %0d",
                 RingResetRing, ring_edges + 1);
      end
      begin
        fork
          repeat (CoreResetClk) @(posedge clk);
          repeat (CoreResetRing) @(posedge ring_clk);
        join
        #(0.3ns) rst_n = 1'b1;
        @(posedge clk);
        core_checked = 1'b1;
        $display("xcheck: rst_n released after at least %0d clk and %0d ring_clk edges; core outputs checked from clk edge %0d",
                 CoreResetClk, CoreResetRing, core_edges + 1);
      end
    join
  end

  // traffic
  // one request and one response into each slice, the half-flits looped back as good flits, and two
  // register reads over the ring, so that the datapaths run through registers that have no reset
  logic [511:0] looped [$];

  initial begin
    scan_en = 1'b0;
    scan_in = '0;
    fab_req_valid = '0;
    fab_rsp_valid = '0;
    for (int slice = 0; slice < 4; slice++) begin
      fab_req_hdr[slice] = '0;
      fab_rsp_hdr[slice] = '0;
    end
    dl_tx_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    wait (core_checked && ring_checked);
    repeat (20) @(posedge clk);
    fork
      for (int slice = 0; slice < 4; slice++) begin
        automatic int index = slice;
        fork
          offer_request(index);
          offer_response(index);
        join_none
      end
      begin
        ring_read(16'h0000);
        ring_read(16'h0100);
      end
    join
    wait fork;
    repeat (100) @(posedge clk);
    finish_run();
  end

  task automatic offer_request(int slice);
    logic [95:0] header;
    header[56:0]  = {45'(slice + 3), 6'h00, 6'(slice * 8)};
    header[64:57] = {2'(slice), 6'(slice + 1)};
    header[70:65] = 6'h01;
    header[82:71] = 12'(16 + slice);
    header[88:83] = 6'h02;
    header[95:89] = 7'h00;
    @(negedge clk);
    fab_req_hdr[slice] = header;
    fab_req_valid[slice] = 1'b1;
    do @(posedge clk); while (fab_req_ready[slice] !== 1'b1);
    @(negedge clk);
    fab_req_valid[slice] = 1'b0;
  endtask

  task automatic offer_response(int slice);
    logic [47:0] header;
    header = {18'h0, 6'h03, 4'h0, 12'(32 + slice), 2'(slice), 6'(slice + 1)};
    @(negedge clk);
    fab_rsp_hdr[slice] = header;
    fab_rsp_valid[slice] = 1'b1;
    do @(posedge clk); while (fab_rsp_ready[slice] !== 1'b1);
    @(negedge clk);
    fab_rsp_valid[slice] = 1'b0;
  endtask

  task automatic ring_read(logic [15:0] address);
    @(negedge ring_clk);
    ring_in_data = {NodeId, 2'd0, 2'd0, 6'd0, address, 32'd0};
    ring_in_valid = 1'b1;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    do @(posedge ring_clk); while (!(ring_out_valid === 1'b1 && ring_out_data[63:58] == NodeId));
    $display("xcheck: ring read of 0x%04h answered with status %0d, data 0x%08h", address, ring_out_data[55:54],
             ring_out_data[31:0]);
  endtask

  // loopback: each transmitted half-flit comes back as the first half of a flit, with a payload half-flit
  // as the second and a good verdict four edges later
  always @(posedge clk) begin
    if (dl_tx_valid === 1'b1 && dl_tx_ready === 1'b1) looped.push_back(dl_tx_data);
  end

  initial begin
    dl_rx_valid = 1'b0;
    dl_rx_hdr = 1'b0;
    dl_rx_last = 1'b0;
    dl_rx_data = '0;
    dl_rx_verdict_valid = 1'b0;
    dl_rx_verdict_good = 1'b0;
    forever begin
      @(negedge clk);
      if (looped.size() == 0 || dl_rx_enable !== 1'b1) continue;
      dl_rx_valid = 1'b1;
      dl_rx_hdr = 1'b1;
      dl_rx_data = looped.pop_front();
      @(negedge clk);
      dl_rx_hdr = 1'b0;
      dl_rx_last = 1'b1;
      dl_rx_data = '0;
      @(negedge clk);
      dl_rx_valid = 1'b0;
      dl_rx_last = 1'b0;
      repeat (3) @(negedge clk);
      dl_rx_verdict_valid = 1'b1;
      dl_rx_verdict_good = 1'b1;
      @(negedge clk);
      dl_rx_verdict_valid = 1'b0;
      dl_rx_verdict_good = 1'b0;
    end
  end

  // result
  task automatic finish_run();
    int delivered = 0;
    foreach (valid_seen[name]) delivered++;
    $display("xcheck: core outputs all known from clk edge %0d, ring outputs from ring_clk edge %0d", first_known_core,
             first_known_ring);
    $display("xcheck: %0d clk and %0d ring_clk edges, %0d data outputs carried a valid", core_edges, ring_edges, delivered);
    if (!valid_seen.exists("dl_tx_data") || !valid_seen.exists("ring_out_data")) begin
      failures++;
      $error("xcheck: the traffic did not reach the outputs");
    end
    if (failures != 0) begin
      $fatal(1, "xcheck: FAIL, %0d unknown or nonzero output samples on %0d outputs", failures, reported.size());
    end
    $display("xcheck: PASS");
    $finish;
  endtask

  initial begin
    #(10us);
    $fatal(1, "xcheck: FAIL, the run did not end");
  end

endmodule
