// bench functions take whole headers and indices and read only some of their bits
/* verilator lint_off UNUSEDSIGNAL */
module mel_tb;

  timeunit 1ns;
  timeprecision 100fs;

  import mel_tb_pkg::*;

  // minimum low times of the interface document, section Resets
  localparam int CORE_RESET_CLK_MIN = 32;
  localparam int CORE_RESET_RING_MIN = 8;
  localparam int RING_RESET_MIN = 8;

  // the interface document gives no edge count for a reset to act, so outputs are judged from these
  // edges after the fall (power-on: from the minimum length), and from two ring_clk edges after ring_rst_n rises
  localparam int RESET_ACT = 16;
  localparam int POWER_ON_ACT = 32;
  localparam int RING_RESET_ACT = 5;
  localparam int RING_POWER_ON_ACT = 8;
  localparam int RING_FIRST_AGE = 2;
  localparam int RING_TIMEOUT = 160;
  localparam int RELEASE_LIMIT = 24;
  localparam int LATENCY_LIMIT = 9;
  localparam int SOURCE_OFF = 0;
  localparam int SOURCE_FULL = 1;
  localparam int SOURCE_RANDOM = 2;
  localparam int SOURCE_SCRIPT = 3;
  localparam int ADDR_RANDOM = 0;
  localparam int ADDR_NEAR = 1;

  // run options

  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.941;
  real ring_period_ns = 4.0;
  real ring_phase_ns = 1.0;
  int watchdog_cycles = 60000;
  int max_errors = 25;
  bit trace = 1'b0;
  mel_random rng;

  // clocks and resets

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // design ports

  logic        req_valid [4];
  logic [95:0] req_hdr [4];
  logic        req_ready [4];
  logic        rsp_valid [4];
  logic [47:0] rsp_hdr [4];
  logic        rsp_ready [4];
  logic        rx_req_valid [4];
  logic [95:0] rx_req_hdr [4];
  logic        rx_rsp_valid [4];
  logic [47:0] rx_rsp_hdr [4];

  logic         dl_tx_valid;
  logic         dl_tx_ready = 1'b0;
  logic [511:0] dl_tx_data;
  logic         dl_rx_valid = 1'b0;
  logic         dl_rx_hdr = 1'b0;
  logic         dl_rx_last = 1'b0;
  logic [511:0] dl_rx_data = '0;
  logic         dl_rx_verdict_valid = 1'b0;
  logic         dl_rx_verdict_good = 1'b0;
  logic         dl_rx_enable;

  logic        ring_in_valid = 1'b0;
  logic [63:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [63:0] ring_out_data;
  logic [5:0]  ring_node_id = 6'd0;

  logic        scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  initial begin
    for (int k = 0; k < 4; k++) begin
      req_valid[k] = 1'b0;
      req_hdr[k] = '0;
      rsp_valid[k] = 1'b0;
      rsp_hdr[k] = '0;
    end
  end

  mel_top dut (
    .clk                 (clk),
    .ring_clk            (ring_clk),
    .rst_n               (rst_n),
    .ring_rst_n          (ring_rst_n),
    .fab0_req_valid      (req_valid[0]),
    .fab0_req_ready      (req_ready[0]),
    .fab0_req_hdr        (req_hdr[0]),
    .fab0_rsp_valid      (rsp_valid[0]),
    .fab0_rsp_ready      (rsp_ready[0]),
    .fab0_rsp_hdr        (rsp_hdr[0]),
    .fab0_rx_req_valid   (rx_req_valid[0]),
    .fab0_rx_req_hdr     (rx_req_hdr[0]),
    .fab0_rx_rsp_valid   (rx_rsp_valid[0]),
    .fab0_rx_rsp_hdr     (rx_rsp_hdr[0]),
    .fab1_req_valid      (req_valid[1]),
    .fab1_req_ready      (req_ready[1]),
    .fab1_req_hdr        (req_hdr[1]),
    .fab1_rsp_valid      (rsp_valid[1]),
    .fab1_rsp_ready      (rsp_ready[1]),
    .fab1_rsp_hdr        (rsp_hdr[1]),
    .fab1_rx_req_valid   (rx_req_valid[1]),
    .fab1_rx_req_hdr     (rx_req_hdr[1]),
    .fab1_rx_rsp_valid   (rx_rsp_valid[1]),
    .fab1_rx_rsp_hdr     (rx_rsp_hdr[1]),
    .fab2_req_valid      (req_valid[2]),
    .fab2_req_ready      (req_ready[2]),
    .fab2_req_hdr        (req_hdr[2]),
    .fab2_rsp_valid      (rsp_valid[2]),
    .fab2_rsp_ready      (rsp_ready[2]),
    .fab2_rsp_hdr        (rsp_hdr[2]),
    .fab2_rx_req_valid   (rx_req_valid[2]),
    .fab2_rx_req_hdr     (rx_req_hdr[2]),
    .fab2_rx_rsp_valid   (rx_rsp_valid[2]),
    .fab2_rx_rsp_hdr     (rx_rsp_hdr[2]),
    .fab3_req_valid      (req_valid[3]),
    .fab3_req_ready      (req_ready[3]),
    .fab3_req_hdr        (req_hdr[3]),
    .fab3_rsp_valid      (rsp_valid[3]),
    .fab3_rsp_ready      (rsp_ready[3]),
    .fab3_rsp_hdr        (rsp_hdr[3]),
    .fab3_rx_req_valid   (rx_req_valid[3]),
    .fab3_rx_req_hdr     (rx_req_hdr[3]),
    .fab3_rx_rsp_valid   (rx_rsp_valid[3]),
    .fab3_rx_rsp_hdr     (rx_rsp_hdr[3]),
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
    .ring_node_id        (ring_node_id),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // run bookkeeping

  int cycle;
  int ring_cycle;
  int ring_edges;
  int errors = 0;
  bit checks_on = 1'b0;
  bit ring_checks_on = 1'b0;
  int ways = 4;

  // the design's own assertions start once both resets have acted: every flop starts at a random value, and
  // the distributed resets reach the registers that disable them a few edges after the reset pins
  initial begin
    $assertoff;
    repeat (RESET_ACT) @(posedge clk);
    repeat (RING_RESET_ACT) @(posedge ring_clk);
    $asserton;
  end
  bit ways_known = 1'b0;
  mel_tx_cache cache [4];

  function automatic void fail(string message);
    errors++;
    if (errors <= max_errors) begin
      $display("BENCH FAIL cycle %0d ring %0d: %s", cycle, ring_cycle, message);
    end
  endfunction

  // the arrival bound of the interface document, kept by what each slice sends at dl_tx and by what the data-link
  // model delivers at dl_rx, replays included
  mel_run_meter sent_meter = new();
  mel_run_meter arrived_meter = new();
  bit arrival_check = 1'b1;

`ifdef MEL_TB_STORE_PROBE
  // taken entries of each slice's receive store, read through the hierarchy; a netlist in place of a slice keeps
  // no such names, so the probe is built only where this macro is given
  int store_taken [4] = '{0, 0, 0, 0};
  int store_peak [4] = '{0, 0, 0, 0};
  int store_limit = 0;
`endif

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("beyond the rate of the arrival bound: sent %0d decoder runs and %0.1f half-flits, delivered %0d and %0.1f",
             sent_meter.peak[METER_RUNS], real'(sent_meter.peak[METER_HALVES]) / 2.0, arrived_meter.peak[METER_RUNS],
             real'(arrived_meter.peak[METER_HALVES]) / 2.0);
`ifdef MEL_TB_STORE_PROBE
    $display("receive store peaks: %0d %0d %0d %0d entries", store_peak[0], store_peak[1], store_peak[2], store_peak[3]);
    $display("FIGURE rx_store_peak_entries %0d", store_peak.max()[0]);
`endif
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // expectations: slots for dl_tx, headers for the receive ports, and the verdict that released each header

  slot_t txq [4][$];
  logic [95:0] rxq_req [4][$];
  logic [47:0] rxq_rsp [4][$];
  int release_req [4][$];
  int release_rsp [4][$];
  int last_same_stream [4][STREAMS];

  // directed headers, offered in order
  typedef struct {
    int slice;
    bit response;
    int gap;
    logic [95:0] header;
    bit check;
    logic [2:0] kind;
    logic [63:0] first;
    logic [63:0] second;
  } script_t;

  script_t script_q [$];
  bit script_offered = 1'b0;
  int script_last = 0;
  bit script_check_pending = 1'b0;
  script_t script_current;

  // model counters, as the registers should hold them

  int count_tx_req [4];
  int count_tx_rsp [4];
  int count_tx_hit [4];
  int count_rx_req [4];
  int count_rx_rsp [4];
  int count_rx_bad [4];
  int count_tx_hf = 0;
  int count_rx_hf = 0;
  logic [31:0] status_model [4];
  bit ctrl_compress [4];

  function automatic void clear_model_registers();
    for (int k = 0; k < 4; k++) begin
      count_tx_req[k] = 0;
      count_tx_rsp[k] = 0;
      count_tx_hit[k] = 0;
      count_rx_req[k] = 0;
      count_rx_rsp[k] = 0;
      count_rx_bad[k] = 0;
      status_model[k] = '0;
      ctrl_compress[k] = 1'b1;
      if (cache[k] != null) begin
        cache[k].clear();
      end
    end
    count_tx_hf = 0;
    count_rx_hf = 0;
  endfunction

  initial begin
    clear_model_registers();
  end

  function automatic logic [31:0] id_value();
    return {16'h4D54, 5'd0, 3'(ways), 2'd0, ring_node_id};
  endfunction

  function automatic bit register_is_counter(logic [15:0] addr);
    if (addr[15:8] == 8'h00) begin
      return addr[7:0] == REG_TX_HF || addr[7:0] == REG_RX_HF;
    end
    return addr[15:8] <= 8'h04 && addr[7:0] >= REG_TX_REQ && addr[7:0] <= REG_RX_BAD;
  endfunction

  function automatic logic [31:0] model_value(logic [15:0] addr);
    int k;
    if (addr[15:8] == 8'h00) begin
      case (addr[7:0])
        REG_ID: return id_value();
        REG_TX_HF: return 32'(count_tx_hf);
        REG_RX_HF: return 32'(count_rx_hf);
        default: return '0;
      endcase
    end
    if (addr[15:8] > 8'h04) begin
      return '0;
    end
    k = int'(addr[15:8]) - 1;
    case (addr[7:0])
      REG_CTRL: return {31'd0, ctrl_compress[k]};
      REG_STATUS: return status_model[k];
      REG_TX_REQ: return 32'(count_tx_req[k]);
      REG_TX_RSP: return 32'(count_tx_rsp[k]);
      REG_TX_HIT: return 32'(count_tx_hit[k]);
      REG_RX_REQ: return 32'(count_rx_req[k]);
      REG_RX_RSP: return 32'(count_rx_rsp[k]);
      REG_RX_BAD: return 32'(count_rx_bad[k]);
      default: return '0;
    endcase
  endfunction

  // core reset control, driven at the falling edge of clk

  bit core_reset_active = 1'b1;
  bit core_reset_go = 1'b0;
  int core_reset_clk_len = 40;
  int core_reset_ring_len = 10;
  int core_fall_cycle = 0;
  int core_rise_cycle = -1000;
  int core_fall_ring_edges = 0;
  int core_fall_ring_cycle = 0;
  int core_rise_ring_cycle = -1000;
  int core_reset_count = 0;
  bit enable_up = 1'b0;
  bit release_measure = 1'b0;
  int release_reference [9];
  bit release_seen [9];
  int enable_fall_reference = -1;
  bit enable_fall_measure = 1'b0;

  initial begin
    for (int i = 0; i < 9; i++) begin
      release_reference[i] = -1;
      release_seen[i] = 1'b0;
    end
  end

  function automatic bit core_reset_acted();
    return core_reset_active && cycle - core_fall_cycle >= RESET_ACT;
  endfunction

  function automatic void core_reset_step();
    if (core_reset_active) begin
      if (cycle - core_fall_cycle >= core_reset_clk_len && ring_edges - core_fall_ring_edges >= core_reset_ring_len) begin
        rst_n = 1'b1;
        core_reset_active = 1'b0;
        core_rise_cycle = cycle;
        core_rise_ring_cycle = ring_cycle;
        core_release();
      end
    end else if (core_reset_go) begin
      core_reset_go = 1'b0;
      rst_n = 1'b0;
      core_reset_active = 1'b1;
      core_fall_cycle = cycle;
      core_fall_ring_edges = ring_edges;
      core_fall_ring_cycle = ring_cycle;
      core_reset_count++;
      if (trace) begin
        $display("trace %0d: rst_n falls", cycle);
      end
      release_measure = 1'b0;
      enable_fall_measure = dl_rx_enable === 1'b1;
      enable_up = 1'b0;
      for (int k = 0; k < 4; k++) begin
        req_valid[k] = 1'b0;
        rsp_valid[k] = 1'b0;
      end
      script_offered = 1'b0;
    end
  endfunction

  // a core reset flushes what was in flight, so the expectations go with it
  function automatic void core_release();
    for (int k = 0; k < 4; k++) begin
      txq[k].delete();
      rxq_req[k].delete();
      rxq_rsp[k].delete();
      release_req[k].delete();
      release_rsp[k].delete();
      for (int s = 0; s < STREAMS; s++) begin
        last_same_stream[k][s] = -100;
      end
    end
    clear_model_registers();
    release_measure = 1'b1;
    for (int i = 0; i < 9; i++) begin
      release_seen[i] = 1'b0;
    end
  endfunction

  // the rise of each ready and of dl_rx_enable after a release must not move from one reset to the next
  function automatic void release_delay(int index, bit high, string name);
    int delay;
    if (release_seen[index] || !high) begin
      return;
    end
    release_seen[index] = 1'b1;
    delay = int'(cycle - core_rise_cycle);
    if (release_reference[index] < 0) begin
      release_reference[index] = delay;
    end else if (delay != release_reference[index]) begin
      fail($sformatf("%s rose %0d cycles after rst_n, %0d after an earlier reset", name, delay, release_reference[index]));
    end
  endfunction

  function automatic void release_checks();
    bit all_seen = 1'b1;
    if (!release_measure) begin
      return;
    end
    release_delay(8, dl_rx_enable === 1'b1, "dl_rx_enable");
    for (int k = 0; k < 4; k++) begin
      release_delay(2 * k, req_ready[k] === 1'b1, $sformatf("fab%0d_req_ready", k));
      release_delay(2 * k + 1, rsp_ready[k] === 1'b1, $sformatf("fab%0d_rsp_ready", k));
    end
    for (int i = 0; i < 9; i++) begin
      all_seen &= release_seen[i];
    end
    if (all_seen) begin
      release_measure = 1'b0;
    end else if (cycle - core_rise_cycle > RELEASE_LIMIT) begin
      fail($sformatf("readies or dl_rx_enable still low %0d cycles after rst_n rose", RELEASE_LIMIT));
      release_measure = 1'b0;
    end
  endfunction

  // core outputs

  logic [95:0]  held_rx_req [4];
  logic [47:0]  held_rx_rsp [4];
  logic [511:0] held_tx = '0;

  initial begin
    for (int k = 0; k < 4; k++) begin
      held_rx_req[k] = '0;
      held_rx_rsp[k] = '0;
    end
  end

  function automatic void core_output_checks();
    if (!checks_on) begin
      checks_on = core_reset_active && cycle >= POWER_ON_ACT;
      if (!checks_on) begin
        return;
      end
    end
    for (int k = 0; k < 4; k++) begin
      if ($isunknown({req_ready[k], rsp_ready[k], rx_req_valid[k], rx_rsp_valid[k]})) begin
        fail($sformatf("slice %0d control output unknown", k));
      end
      if ($isunknown(rx_req_hdr[k]) || $isunknown(rx_rsp_hdr[k])) begin
        fail($sformatf("slice %0d receive header unknown", k));
      end
    end
    if ($isunknown({dl_tx_valid, dl_rx_enable}) || $isunknown(dl_tx_data)) begin
      fail("data-link output unknown");
    end

    if (core_reset_acted()) begin
      for (int k = 0; k < 4; k++) begin
        if (req_ready[k] !== 1'b0 || rsp_ready[k] !== 1'b0) begin
          fail($sformatf("slice %0d ready high during core reset", k));
        end
        if (rx_req_valid[k] !== 1'b0 || rx_rsp_valid[k] !== 1'b0) begin
          fail($sformatf("slice %0d receive valid high during core reset", k));
        end
        if (rx_req_hdr[k] !== '0 || rx_rsp_hdr[k] !== '0) begin
          fail($sformatf("slice %0d receive header not zero during core reset", k));
        end
        held_rx_req[k] = '0;
        held_rx_rsp[k] = '0;
      end
      if (dl_tx_valid !== 1'b0 || dl_tx_data !== '0) begin
        fail("dl_tx_valid or dl_tx_data not zero during core reset");
      end
      if (dl_rx_enable !== 1'b0) begin
        fail("dl_rx_enable high during core reset");
      end
      held_tx = '0;
    end else begin
      // between the fall of rst_n and the point where it has surely acted, the reset may clear a held value
      if (core_reset_active) begin
        for (int k = 0; k < 4; k++) begin
          if (rx_req_hdr[k] === '0) begin
            held_rx_req[k] = '0;
          end
          if (rx_rsp_hdr[k] === '0) begin
            held_rx_rsp[k] = '0;
          end
        end
        if (dl_tx_data === '0) begin
          held_tx = '0;
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (rx_req_valid[k] !== 1'b1 && rx_req_hdr[k] !== held_rx_req[k]) begin
          fail($sformatf("fab%0d_rx_req_hdr changed while valid was low", k));
        end
        if (rx_rsp_valid[k] !== 1'b1 && rx_rsp_hdr[k] !== held_rx_rsp[k]) begin
          fail($sformatf("fab%0d_rx_rsp_hdr changed while valid was low", k));
        end
        if (rx_req_valid[k] === 1'b1) begin
          held_rx_req[k] = rx_req_hdr[k];
        end
        if (rx_rsp_valid[k] === 1'b1) begin
          held_rx_rsp[k] = rx_rsp_hdr[k];
        end
      end
      if (dl_tx_valid !== 1'b1 && dl_tx_data !== held_tx) begin
        fail("dl_tx_data changed while dl_tx_valid was low");
      end
      if (dl_tx_valid === 1'b1) begin
        held_tx = dl_tx_data;
      end
    end

    if (enable_fall_measure && dl_rx_enable !== 1'b1) begin
      int delay = int'(cycle - core_fall_cycle);
      enable_fall_measure = 1'b0;
      if (enable_fall_reference < 0) begin
        enable_fall_reference = delay;
      end else if (delay != enable_fall_reference) begin
        fail($sformatf("dl_rx_enable fell %0d cycles after rst_n, %0d after an earlier reset", delay, enable_fall_reference));
      end
    end
    if (!core_reset_active) begin
      if (enable_up && dl_rx_enable !== 1'b1) begin
        fail("dl_rx_enable fell outside a core reset");
      end
      enable_up |= dl_rx_enable === 1'b1;
      release_checks();
    end
  endfunction

  // fabric sources

  int req_mode [4];
  int rsp_mode [4];
  int req_percent [4];
  int rsp_percent [4];
  int addr_mode [4];
  int near_streams = 4;
  int alias_percent = 10;
  int far_percent = 15;
  bit junk_inputs = 1'b1;
  bit req_taken [4];
  bit rsp_taken [4];
  logic [50:0] near_line [4][STREAMS];

  initial begin
    for (int k = 0; k < 4; k++) begin
      req_mode[k] = SOURCE_OFF;
      rsp_mode[k] = SOURCE_OFF;
      req_percent[k] = 50;
      rsp_percent[k] = 50;
      addr_mode[k] = ADDR_RANDOM;
      req_taken[k] = 1'b0;
      rsp_taken[k] = 1'b0;
      for (int s = 0; s < STREAMS; s++) begin
        near_line[k][s] = '0;
      end
    end
  end

  function automatic bit sources_allowed();
    return !core_reset_active || core_reset_acted();
  endfunction

  function automatic logic [95:0] random_request(int k);
    logic [95:0] header;
    int index;
    logic [1:0] top = 2'(k);
    logic [50:0] line;
    int pick;
    header[63:0] = rng.next64();
    header[95:64] = rng.bits32();
    if (addr_mode[k] == ADDR_NEAR) begin
      index = 1 + rng.range(0, near_streams - 1);
      pick = rng.range(0, 99);
      line = near_line[k][index];
      if (pick < far_percent) begin
        line = {rng.bits32()[18:0], rng.bits32()};
      end else if (pick < far_percent + 12) begin
        case (rng.range(0, 3))
          0: line = line + 51'd32767;
          1: line = line - 51'd32768;
          2: line = line + 51'd32768;
          default: line = line - 51'd32769;
        endcase
      end else if (pick < far_percent + 20) begin
        line = line;
      end else begin
        line = line + 51'(rng.range(-3000, 3000));
      end
      near_line[k][index] = line;
      header[56:6] = line;
      if (rng.percent(alias_percent)) begin
        top = 2'(rng.range(0, 3));
      end
    end else begin
      index = rng.range(0, STREAMS - 1);
    end
    header[64:57] = {top, 6'(index)};
    return header;
  endfunction

  function automatic bit script_ready(int k, bit response);
    return script_q.size() > 0 && !script_offered && script_q[0].slice == k && script_q[0].response == response
           && cycle >= script_last + script_q[0].gap;
  endfunction

  function automatic void script_accepted();
    script_current = script_q.pop_front();
    script_offered = 1'b0;
    script_last = cycle;
  endfunction

  // compression at each same-stream distance, and receive ports that may lose headers

  int b2b_seen [5];
  int b2b_offered [5];
  bit rx_lossy [4];
  int rx_dropped [4];

  initial begin
    for (int k = 0; k < 4; k++) begin
      rx_lossy[k] = 1'b0;
      rx_dropped[k] = 0;
      for (int s = 0; s < STREAMS; s++) begin
        last_same_stream[k][s] = -100;
      end
    end
    for (int d = 0; d < 5; d++) begin
      b2b_seen[d] = 0;
      b2b_offered[d] = 0;
    end
  end

  function automatic void record_request(int k, logic [95:0] header);
    logic [2:0] kind;
    logic [63:0] first;
    logic [63:0] second;
    int way;
    int index = int'(header[62:57]);
    int distance = cycle - last_same_stream[k][index];
    slot_t slot;
    void'(cache[k].encode(header, kind, first, second, way));
    slot.kind = kind;
    slot.word = first;
    slot.accepted = cycle;
    txq[k].push_back(slot);
    if (kind == KIND_FULL_FIRST) begin
      slot.kind = KIND_FULL_SECOND;
      slot.word = second;
      txq[k].push_back(slot);
    end
    rxq_req[k].push_back(header);
    count_tx_req[k]++;
    if (kind == KIND_COMPRESSED) begin
      count_tx_hit[k]++;
    end
    if (distance >= 1 && distance <= 4) begin
      b2b_offered[distance[2:0]]++;
      if (kind == KIND_COMPRESSED) begin
        b2b_seen[distance[2:0]]++;
      end
    end
    last_same_stream[k][index] = cycle;
    if (script_check_pending) begin
      script_check_pending = 1'b0;
      if (kind != script_current.kind || first != script_current.first
          || (kind == KIND_FULL_FIRST && second != script_current.second)) begin
        fail($sformatf("reference model and case vector disagree on slice %0d header %h: kind %0d %h %h, vector %0d %h %h",
                       k, header, kind, first, second, script_current.kind, script_current.first, script_current.second));
      end
    end
  endfunction

  function automatic void record_response(int k, logic [47:0] header);
    slot_t slot;
    slot.kind = KIND_RESPONSE;
    slot.word = {16'd0, header};
    slot.accepted = cycle;
    txq[k].push_back(slot);
    rxq_rsp[k].push_back(header);
    count_tx_rsp[k]++;
  endfunction

  // a slice takes a request and a response at every edge while the link takes its half-flits (the interface
  // document, section Fabric ports), so a watched slice keeps both readies high
  bit ready_watch [4];

  initial begin
    for (int k = 0; k < 4; k++) begin
      ready_watch[k] = 1'b0;
    end
  end

  function automatic void source_step();
    bit offer;
    bit from_script;
    for (int k = 0; k < 4; k++) begin
      if (ready_watch[k] && (req_ready[k] !== 1'b1 || rsp_ready[k] !== 1'b1)) begin
        fail($sformatf("fab%0d readies %b%b while the link takes every half-flit", k, req_ready[k], rsp_ready[k]));
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (!(req_valid[k] && !req_taken[k])) begin
        offer = 1'b0;
        from_script = 1'b0;
        if (sources_allowed()) begin
          case (req_mode[k])
            SOURCE_FULL: offer = 1'b1;
            SOURCE_RANDOM: offer = rng.percent(req_percent[k]);
            SOURCE_SCRIPT: begin
              offer = script_ready(k, 1'b0);
              from_script = offer;
            end
            default: offer = 1'b0;
          endcase
        end
        req_valid[k] = offer;
        if (from_script) begin
          req_hdr[k] = script_q[0].header;
          script_offered = 1'b1;
        end else if (offer) begin
          req_hdr[k] = random_request(k);
        end else if (junk_inputs) begin
          req_hdr[k] = {rng.bits32(), rng.next64()};
        end
      end
      req_taken[k] = req_valid[k] && req_ready[k] === 1'b1;
      if (req_taken[k]) begin
        if (req_mode[k] == SOURCE_SCRIPT) begin
          script_check_pending = script_q[0].check;
          script_accepted();
        end
        record_request(k, req_hdr[k]);
      end

      if (!(rsp_valid[k] && !rsp_taken[k])) begin
        offer = 1'b0;
        from_script = 1'b0;
        if (sources_allowed()) begin
          case (rsp_mode[k])
            SOURCE_FULL: offer = 1'b1;
            SOURCE_RANDOM: offer = rng.percent(rsp_percent[k]);
            SOURCE_SCRIPT: begin
              offer = script_ready(k, 1'b1);
              from_script = offer;
            end
            default: offer = 1'b0;
          endcase
        end
        rsp_valid[k] = offer;
        if (from_script) begin
          rsp_hdr[k] = script_q[0].header[47:0];
          script_offered = 1'b1;
        end else if (offer || junk_inputs) begin
          rsp_hdr[k] = {rng.bits32()[15:0], rng.bits32()};
        end
      end
      rsp_taken[k] = rsp_valid[k] && rsp_ready[k] === 1'b1;
      if (rsp_taken[k]) begin
        if (rsp_mode[k] == SOURCE_SCRIPT) begin
          script_accepted();
        end
        record_response(k, rsp_hdr[k]);
      end
    end
  endfunction

  // transmit checker, at every half-flit taken on dl_tx

  bit measure_latency = 1'b0;
  int latency_max = 0;
  int latency_all_max = 0;
  bit rr_check = 1'b0;
  int rr_last = -1;

  function automatic void count_slots(logic [511:0] data, output int requests, output int responses, output int slots);
    logic [2:0] kind;
    requests = 0;
    responses = 0;
    slots = 0;
    for (int j = 1; j <= SLOTS; j++) begin
      kind = data[3*(j-1) +: 3];
      if (kind == KIND_EMPTY) begin
        break;
      end
      slots++;
      if (kind == KIND_RESPONSE) begin
        responses++;
      end else if (kind == KIND_COMPRESSED || kind == KIND_FULL_FIRST) begin
        requests++;
      end
    end
  endfunction

  // latency counts to the edge that put the half-flit on dl_tx, one before the edge that first sees it
  int tx_shown_cycle = 0;
  bit tx_showing = 1'b0;

  int taken_slots [4] = '{0, 0, 0, 0};

  function automatic void tx_check(logic [511:0] data);
    int k = int'(data[22:21]);
    logic [2:0] kind;
    logic [63:0] word;
    bit ended = 1'b0;
    slot_t expected;
    int latency;
    count_tx_hf++;
    if (data[63:23] !== '0) begin
      fail($sformatf("control slot bits 63:23 not zero: %h", data[63:0]));
    end
    if (rr_check) begin
      if (rr_last >= 0 && k != (rr_last + 1) % 4) begin
        fail($sformatf("arbiter served slice %0d after slice %0d with every slice waiting", k, rr_last));
      end
      rr_last = k;
    end
    for (int j = 1; j <= SLOTS; j++) begin
      kind = data[3*(j-1) +: 3];
      word = data[64*j +: 64];
      if (ended || kind == KIND_EMPTY) begin
        if (kind != KIND_EMPTY || word !== '0) begin
          fail($sformatf("slice %0d slot %0d after the last header: kind %0d word %h", k, j, kind, word));
        end
        if (j == 1) begin
          fail($sformatf("slice %0d half-flit with no header: %h", k, data));
        end
        ended = 1'b1;
        continue;
      end
      if (kind > KIND_FULL_SECOND) begin
        fail($sformatf("slice %0d slot %0d reserved kind %0d", k, j, kind));
        continue;
      end
      if (kind == KIND_FULL_FIRST && j == SLOTS) begin
        fail($sformatf("slice %0d full-address request split across half-flits", k));
      end
      if (txq[k].size() == 0) begin
        fail($sformatf("slice %0d slot %0d kind %0d word %h was never accepted", k, j, kind, word));
        continue;
      end
      expected = txq[k].pop_front();
      taken_slots[k]++;
      if (trace) begin
        $display("trace %0d: take slice %0d slot %0d kind %0d word %h", cycle, k, j, kind, word);
      end
      if (kind != expected.kind || word !== expected.word) begin
        fail($sformatf("slice %0d slot %0d: kind %0d word %h, expected kind %0d word %h", k, j, kind, word,
                       expected.kind, expected.word));
      end
      latency = tx_shown_cycle - 1 - expected.accepted;
      if (latency > latency_all_max) begin
        latency_all_max = latency;
      end
      if (measure_latency && latency > latency_max) begin
        latency_max = latency;
      end
    end
  endfunction

  // data-link model: pairs half-flits into flits, delays them, gives verdicts and replays go-back-N

  typedef struct {
    bit hdr;
    logic [511:0] data;
    int slice;
    int requests;
    int responses;
    int slots;
  } half_t;

  typedef struct {
    int due;
    bit hdr;
    bit last;
    logic [511:0] data;
  } delivery_t;

  typedef struct {
    int due;
    bit good;
    bit stray;
    half_t first;
    half_t second;
  } verdict_t;

  typedef struct {
    int seq;
    half_t first;
    half_t second;
    int gap_before;
    bit good;
    int ack_due;
  } flit_t;

  // gap counts the cycles from the second half of the flit before
  typedef struct {
    half_t first;
    half_t second;
    bit good;
    int gap;
  } inject_t;

  int link_delay = 3;
  int replay_delay = 0;
  int replay_capacity = 16;
  int bad_percent = 0;
  int force_corrupt = 0;
  int payload_first_percent = 0;
  int stall_start_percent = 0;
  int stall_min = 1;
  int stall_max = 1;
  int stall_left = 0;
  int toggle_percent = 0;
  bit force_ready_low = 1'b0;
  bit inject_mode = 1'b0;

  delivery_t deliveries [$];
  verdict_t verdicts [$];
  flit_t sent [$];
  inject_t inject_q [$];
  int inject_half = 0;
  bit link_down = 1'b1;
  int half_state = 0;
  half_t open_first;
  int open_gap_before = 1;
  bit open_corrupt = 1'b0;
  bit open_injected = 1'b0;
  bit open_inject_good = 1'b0;
  int last_second_cycle = 0;
  int next_seq = 0;
  int expect_seq = 0;
  bit replay_pending = 1'b0;
  int replay_trigger = 0;
  bit replay_active = 1'b0;
  int replay_seq = 0;
  int replay_half = 0;
  int replay_next_due = 0;
  int replays_started = 0;
  int replay_longest = 0;
  int bad_verdicts = 0;
  int flit_count = 0;
  int rx_hf_window = 0;

  // the link delivers every half-flit a fixed delay after it is sent, so the bound is kept at the sending end
  function automatic void bound_step();
    string names [2] = '{"decoder runs", "half-flits"};
    int over;
    for (int k = 0; k < 4; k++) begin
      over = sent_meter.step(k);
      if (over >= 0) begin
        fail($sformatf("slice %0d sent more %s than the arrival bound allows", k, names[over]));
      end
      over = arrived_meter.step(k, arrival_check);
      if (over >= 0 && arrival_check) begin
        fail($sformatf("data-link model delivered slice %0d more %s than the arrival bound allows", k, names[over]));
      end
    end
  endfunction

  function automatic half_t header_half(logic [511:0] data);
    half_t half;
    half.hdr = 1'b1;
    half.data = data;
    half.slice = int'(data[22:21]);
    count_slots(data, half.requests, half.responses, half.slots);
    return half;
  endfunction

  function automatic half_t payload_half();
    half_t half;
    half.hdr = 1'b0;
    half.data = rng.bits512();
    half.slice = -1;
    half.requests = 0;
    half.responses = 0;
    half.slots = 0;
    return half;
  endfunction

  function automatic bit link_quiet();
    return deliveries.size() == 0 && verdicts.size() == 0 && sent.size() == 0 && !replay_active && !replay_pending
           && half_state == 0 && inject_q.size() == 0;
  endfunction

  function automatic void link_reset();
    sent_meter.restart();
    arrived_meter.restart();
    deliveries.delete();
    verdicts.delete();
    sent.delete();
    inject_q.delete();
    inject_half = 0;
    half_state = 0;
    replay_pending = 1'b0;
    replay_active = 1'b0;
    expect_seq = next_seq;
    stall_left = 0;
  endfunction

  // a bad flit keeps its slot kinds and slice index, so only the header fields are disturbed
  function automatic logic [511:0] corrupt_half(half_t half);
    logic [511:0] data = half.data;
    logic [63:0] mask;
    if (!half.hdr) begin
      return rng.bits512();
    end
    for (int j = 1; j <= SLOTS; j++) begin
      mask = rng.next64();
      case (data[3*(j-1) +: 3])
        KIND_RESPONSE: mask[63:48] = '0;
        KIND_COMPRESSED: mask[2:0] = '0;
        KIND_FULL_SECOND: mask[63:32] = '0;
        KIND_FULL_FIRST: mask = mask;
        default: mask = '0;
      endcase
      data[64*j +: 64] ^= mask;
    end
    return data;
  endfunction

  function automatic void transmit(half_t half, bit last, bit corrupt);
    delivery_t item;
    if (half.hdr) begin
      arrived_meter.add(half.data);
    end
    item.due = cycle + link_delay;
    item.hdr = half.hdr;
    item.last = last;
    item.data = corrupt ? corrupt_half(half) : half.data;
    if (half.hdr && junk_inputs) begin
      item.data[63:23] = {rng.bits32()[8:0], rng.bits32()};
    end
    deliveries.push_back(item);
  endfunction

  function automatic void schedule_verdict(bit good, half_t first, half_t second);
    verdict_t item;
    if (trace) begin
      $display("trace %0d: flit expect %0d, halves slice %0d (%0d slots) and slice %0d (%0d slots), verdict %0d at %0d",
               cycle, expect_seq, first.slice, first.slots, second.slice, second.slots, good, cycle + link_delay + 4);
    end
    item.due = cycle + link_delay + 4;
    item.good = good;
    item.stray = 1'b0;
    item.first = first;
    item.second = second;
    verdicts.push_back(item);
    flit_count++;
  endfunction

  function automatic bit decide_corrupt();
    if (force_corrupt > 0) begin
      force_corrupt--;
      return 1'b1;
    end
    return rng.percent(bad_percent);
  endfunction

  function automatic void open_flit(half_t half);
    open_first = half;
    open_gap_before = flit_count == 0 ? 1 : int'(cycle - last_second_cycle);
    open_corrupt = open_injected ? !open_inject_good : decide_corrupt();
    half_state = 1;
    transmit(half, 1'b0, open_corrupt && !open_injected);
  endfunction

  function automatic void trigger_replay();
    replay_pending = 1'b1;
    replay_trigger = cycle + link_delay + 4 + replay_delay;
    if (trace) begin
      $display("trace %0d: replay from %0d at %0d", cycle, expect_seq, replay_trigger);
    end
  endfunction

  function automatic void close_flit(half_t half);
    flit_t flit;
    bit good;
    transmit(half, 1'b1, open_corrupt && !open_injected);
    last_second_cycle = cycle;
    half_state = 0;
    if (open_injected) begin
      schedule_verdict(open_inject_good, open_first, half);
      open_injected = 1'b0;
      return;
    end
    flit.seq = next_seq++;
    if (trace) begin
      $display("trace %0d: new flit %0d%s", cycle, flit.seq, open_corrupt ? " corrupted" : "");
    end
    flit.first = open_first;
    flit.second = half;
    flit.gap_before = open_gap_before;
    good = !open_corrupt && flit.seq == expect_seq;
    flit.good = good;
    flit.ack_due = cycle + link_delay + 4 + replay_delay;
    sent.push_back(flit);
    schedule_verdict(good, open_first, half);
    if (good) begin
      expect_seq++;
    end else if (flit.seq == expect_seq) begin
      trigger_replay();
    end
  endfunction

  function automatic bit replay_due();
    return replay_pending && cycle >= replay_trigger;
  endfunction

  // a replay keeps the spacing of the originals, and its start waits until the whole replay fits the arrival bound
  function automatic bit replay_fits();
    mel_run_meter trial = arrived_meter.copy();
    int index = expect_seq - sent[0].seq;
    int first_at = cycle;
    int second_at;
    int when = cycle;
    for (int i = index; i < sent.size(); i++) begin
      if (i > index) begin
        first_at = second_at + sent[i].gap_before;
      end
      second_at = first_at + 1;
      while (when <= second_at) begin
        if (when == first_at && sent[i].first.hdr) begin
          trial.add(sent[i].first.data);
        end
        if (when == second_at && sent[i].second.hdr) begin
          trial.add(sent[i].second.data);
        end
        if (!steps_within(trial)) begin
          return 1'b0;
        end
        when++;
      end
    end
    return 1'b1;
  endfunction

  // one cycle of the trial meter for every slice, within the bound
  function automatic bit steps_within(mel_run_meter trial);
    for (int k = 0; k < 4; k++) begin
      if (trial.step(k) >= 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // an injected flit waits until both its halves, in this cycle and the next, fit the arrival bound
  function automatic bit flit_fits(half_t first, half_t second);
    mel_run_meter trial = arrived_meter.copy();
    half_t halves [2] = '{first, second};
    for (int i = 0; i < 2; i++) begin
      if (halves[i].hdr) begin
        trial.add(halves[i].data);
      end
      if (!steps_within(trial)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit replay_starting();
    return replay_due() && half_state == 0 && (!arrival_check || replay_fits());
  endfunction

  function automatic void replay_stage();
    int index;
    bit good;
    if (replay_starting()) begin
      replay_pending = 1'b0;
      replay_active = 1'b1;
      replay_seq = expect_seq;
      replay_half = 0;
      replay_next_due = cycle;
      replays_started++;
      if (sent.size() - (replay_seq - sent[0].seq) > replay_longest) begin
        replay_longest = sent.size() - (replay_seq - sent[0].seq);
      end
    end
    if (!replay_active || cycle != replay_next_due) begin
      return;
    end
    index = replay_seq - sent[0].seq;
    if (replay_half == 0) begin
      if (trace) begin
        $display("trace %0d: replay flit %0d", cycle, sent[index].seq);
      end
      open_first = sent[index].first;
      open_corrupt = decide_corrupt();
      half_state = 1;
      transmit(sent[index].first, 1'b0, open_corrupt);
      replay_half = 1;
      replay_next_due = cycle + 1;
    end else begin
      transmit(sent[index].second, 1'b1, open_corrupt);
      half_state = 0;
      last_second_cycle = cycle;
      good = !open_corrupt && sent[index].seq == expect_seq;
      sent[index].good = good;
      sent[index].ack_due = cycle + link_delay + 4 + replay_delay;
      schedule_verdict(good, sent[index].first, sent[index].second);
      if (good) begin
        expect_seq++;
      end else if (sent[index].seq == expect_seq) begin
        trigger_replay();
      end
      replay_seq++;
      replay_half = 0;
      if (index + 1 >= sent.size()) begin
        replay_active = 1'b0;
      end else begin
        replay_next_due = cycle + sent[index + 1].gap_before;
      end
    end
  endfunction

  function automatic void send_stage(bit took, half_t taken);
    if (replay_active || replay_starting()) begin
      replay_stage();
      return;
    end
    // a flit's second half follows its first in the next cycle, as a payload half when the sender has none ready
    if (half_state == 1 && inject_half == 0) begin
      close_flit(took ? taken : payload_half());
      return;
    end
    if (inject_mode && inject_q.size() > 0) begin
      if (inject_half == 0 && cycle - last_second_cycle >= inject_q[0].gap
          && (!arrival_check || flit_fits(inject_q[0].first, inject_q[0].second))) begin
        open_injected = 1'b1;
        open_inject_good = inject_q[0].good;
        open_flit(inject_q[0].first);
        inject_half = 1;
      end else if (inject_half == 1) begin
        close_flit(inject_q[0].second);
        void'(inject_q.pop_front());
        inject_half = 0;
      end
      return;
    end
    if (took) begin
      open_flit(taken);
    end else if (payload_first_percent > 0 && rng.percent(payload_first_percent)) begin
      open_flit(payload_half());
    end
  endfunction

  function automatic void release_headers(half_t half, int when);
    if (!half.hdr) begin
      return;
    end
    for (int i = 0; i < half.requests; i++) begin
      release_req[half.slice].push_back(when);
    end
    for (int i = 0; i < half.responses; i++) begin
      release_rsp[half.slice].push_back(when);
    end
  endfunction

  // receive side driven from a case file: one line a cycle at dl_rx_*, and the headers that the good verdicts release

  localparam int CASE_LINES = 8192;
  localparam logic [7:0] CASE_CYCLE = 8'h01;
  localparam logic [7:0] CASE_REQUEST = 8'h02;
  localparam logic [7:0] CASE_RESPONSE = 8'h03;

  logic [527:0] case_lines [CASE_LINES];
  bit case_drive = 1'b0;
  bit case_done = 1'b0;
  int case_index = 0;
  int case_halves = 0;
  int case_headers = 0;
  half_t case_first;

  typedef struct {
    half_t half [2];
  } case_flit_t;

  case_flit_t case_flits [$];

  function automatic void case_step();
    logic [527:0] line;
    logic [7:0] flags;
    half_t half;
    case_flit_t flit;
    while (!case_done) begin
      line = case_lines[case_index];
      if ($isunknown(line[7:0]) || !(line[7:0] inside {CASE_CYCLE, CASE_REQUEST, CASE_RESPONSE})) begin
        case_done = 1'b1;
        break;
      end
      case_index++;
      if (line[7:0] == CASE_CYCLE) begin
        break;
      end
      if (line[7:0] == CASE_REQUEST) begin
        rxq_req[int'(line[9:8])].push_back(line[111:16]);
      end else begin
        rxq_rsp[int'(line[9:8])].push_back(line[63:16]);
      end
      case_headers++;
    end
    if (case_done) begin
      dl_rx_valid = 1'b0;
      dl_rx_verdict_valid = 1'b0;
      return;
    end

    flags = line[15:8];
    dl_rx_valid = flags[0];
    dl_rx_hdr = flags[1];
    dl_rx_last = flags[2];
    dl_rx_verdict_valid = flags[3];
    dl_rx_verdict_good = flags[4];
    dl_rx_data = line[527:16];
    if (dl_rx_valid) begin
      half = header_half(dl_rx_data);
      half.hdr = dl_rx_hdr;
      if (half.hdr) begin
        count_rx_hf++;
        case_halves++;
        arrived_meter.add(dl_rx_data);
      end
      if (!dl_rx_last) begin
        case_first = half;
      end else begin
        flit.half[0] = case_first;
        flit.half[1] = half;
        case_flits.push_back(flit);
      end
    end
    if (dl_rx_verdict_valid) begin
      if (case_flits.size() == 0) begin
        fail("case file gives a verdict with no flit waiting");
        return;
      end
      flit = case_flits.pop_front();
      for (int i = 0; i < 2; i++) begin
        half = flit.half[i];
        if (dl_rx_verdict_good) begin
          release_headers(half, cycle);
        end else if (half.hdr && half.slots > 0 && !(i == 1 && flit.half[0].hdr && flit.half[0].slots > 0
                                                     && flit.half[0].slice == half.slice)) begin
          count_rx_bad[half.slice]++;
        end
      end
    end
  endfunction

  function automatic void link_step();
    bit took;
    half_t taken;
    if (dl_rx_enable !== 1'b1) begin
      if (!link_down) begin
        link_reset();
      end
      link_down = 1'b1;
      dl_tx_ready = 1'b0;
      dl_rx_valid = 1'b0;
      dl_rx_verdict_valid = 1'b0;
      return;
    end
    link_down = 1'b0;

    while (sent.size() > 0 && sent[0].good && sent[0].ack_due <= cycle) begin
      void'(sent.pop_front());
    end

    if (stall_left > 0) begin
      stall_left--;
    end else if (stall_start_percent > 0 && rng.percent(stall_start_percent)) begin
      stall_left = rng.range(stall_min, stall_max);
    end
    // nothing is taken before the power-on reset has acted, since the output register starts at random; a
    // half-flit is held while the replays delivered lately leave it no room in the arrival bound, but not when the
    // slice's own stream breaks the bound, so that the transmit check sees it
    dl_tx_ready = checks_on && stall_left == 0 && !force_ready_low && !(toggle_percent > 0 && rng.percent(toggle_percent))
                  && !replay_active && !(replay_due() && half_state == 0) && !inject_mode
                  && (half_state == 1 || sent.size() < replay_capacity)
                  && (!arrival_check || dl_tx_valid !== 1'b1 || arrived_meter.allows(dl_tx_data)
                      || !sent_meter.allows(dl_tx_data));

    if (dl_tx_valid !== 1'b1) begin
      tx_showing = 1'b0;
    end else if (!tx_showing) begin
      tx_shown_cycle = cycle;
      tx_showing = 1'b1;
    end
    took = dl_tx_valid === 1'b1 && dl_tx_ready;
    taken = header_half(dl_tx_data);
    if (took) begin
      tx_check(dl_tx_data);
      sent_meter.add(dl_tx_data);
      tx_showing = 1'b0;
    end
    send_stage(took, taken);
    if (case_drive) begin
      case_step();
    end
    bound_step();

    if (case_drive) begin
      return;
    end

    if (deliveries.size() > 0 && deliveries[0].due == cycle) begin
      delivery_t item = deliveries.pop_front();
      dl_rx_valid = 1'b1;
      dl_rx_hdr = item.hdr;
      dl_rx_last = item.last;
      dl_rx_data = item.data;
      if (item.hdr) begin
        count_rx_hf++;
        rx_hf_window++;
      end
    end else begin
      dl_rx_valid = 1'b0;
      if (junk_inputs) begin
        dl_rx_hdr = rng.percent(50);
        dl_rx_last = rng.percent(50);
        dl_rx_data = rng.bits512();
      end
    end

    if (verdicts.size() > 0 && verdicts[0].due == cycle) begin
      verdict_t item = verdicts.pop_front();
      dl_rx_verdict_valid = 1'b1;
      dl_rx_verdict_good = item.good;
      if (!item.stray) begin
        if (item.good) begin
          release_headers(item.first, cycle);
          release_headers(item.second, cycle);
        end else begin
          bad_verdicts++;
          if (item.first.hdr && item.first.slots > 0) begin
            count_rx_bad[item.first.slice]++;
          end
          if (item.second.hdr && item.second.slots > 0
              && !(item.first.hdr && item.first.slots > 0 && item.first.slice == item.second.slice)) begin
            count_rx_bad[item.second.slice]++;
          end
        end
      end
    end else begin
      dl_rx_verdict_valid = 1'b0;
      if (junk_inputs) begin
        dl_rx_verdict_good = rng.percent(50);
      end
    end
  endfunction

  // a flit's second half must reach dl_rx in the cycle after its first (interface document, section Data-link
  // receive), unless dl_rx_enable falls in between
  bit rx_first_delivered = 1'b0;

  function automatic void rx_flit_check();
    bit delivered = dl_rx_enable === 1'b1 && dl_rx_valid === 1'b1;
    if (rx_first_delivered && dl_rx_enable === 1'b1 && !(delivered && dl_rx_last === 1'b1)) begin
      fail("dl_rx: the second half of a flit does not follow its first in the next cycle");
    end
    rx_first_delivered = delivered && dl_rx_last !== 1'b1;
  endfunction

  // receive checker

  function automatic void rx_check_one(int k, bit request, logic [95:0] header);
    int released;
    if (trace) begin
      $display("trace %0d: slice %0d delivers %s %h", cycle, k, request ? "request" : "response", header);
    end
    if (request ? rxq_req[k].size() == 0 : rxq_rsp[k].size() == 0) begin
      fail($sformatf("fab%0d_rx_%s delivered %h that was never sent", k, request ? "req" : "rsp", header));
      return;
    end
    if (rx_lossy[k]) begin
      while (request ? (rxq_req[k].size() > 0 && rxq_req[k][0] != header)
                     : (rxq_rsp[k].size() > 0 && rxq_rsp[k][0] != header[47:0])) begin
        if (request) begin
          void'(rxq_req[k].pop_front());
        end else begin
          void'(rxq_rsp[k].pop_front());
        end
        rx_dropped[k]++;
      end
      if (request ? rxq_req[k].size() == 0 : rxq_rsp[k].size() == 0) begin
        fail($sformatf("fab%0d_rx_%s delivered %h out of order", k, request ? "req" : "rsp", header));
        return;
      end
    end
    if (request) begin
      logic [95:0] expected = rxq_req[k].pop_front();
      if (header !== expected) begin
        fail($sformatf("fab%0d_rx_req_hdr %h, expected %h", k, header, expected));
      end
      count_rx_req[k]++;
    end else begin
      logic [47:0] expected = rxq_rsp[k].pop_front();
      if (header[47:0] !== expected) begin
        fail($sformatf("fab%0d_rx_rsp_hdr %h, expected %h", k, header[47:0], expected));
      end
      count_rx_rsp[k]++;
    end
    if (rx_lossy[k]) begin
      return;
    end
    if (request ? release_req[k].size() == 0 : release_rsp[k].size() == 0) begin
      fail($sformatf("fab%0d_rx_%s delivered a header before a good verdict released it", k, request ? "req" : "rsp"));
      return;
    end
    released = request ? release_req[k].pop_front() : release_rsp[k].pop_front();
    if (cycle < released + 3) begin
      fail($sformatf("fab%0d_rx_%s delivered a header %0d edges after its verdict", k, request ? "req" : "rsp",
                     cycle - 1 - released));
    end
  endfunction

  function automatic void rx_check();
    if (!checks_on || core_reset_acted()) begin
      return;
    end
    for (int k = 0; k < 4; k++) begin
      if (rx_req_valid[k] === 1'b1) begin
        rx_check_one(k, 1'b1, rx_req_hdr[k]);
      end
      if (rx_rsp_valid[k] === 1'b1) begin
        rx_check_one(k, 1'b0, {48'd0, rx_rsp_hdr[k]});
      end
    end
  endfunction

`ifdef MEL_TB_STORE_PROBE
  // every arrival must find a free entry, unless the test overflows the store on purpose
  function automatic void store_probe_step();
    bit overflow [4];
    store_taken[0] = int'(dut.u_slice0.u_rx_store.occupancy);
    store_taken[1] = int'(dut.u_slice1.u_rx_store.occupancy);
    store_taken[2] = int'(dut.u_slice2.u_rx_store.occupancy);
    store_taken[3] = int'(dut.u_slice3.u_rx_store.occupancy);
    overflow[0] = dut.u_slice0.u_rx_store.overflow_event === 1'b1;
    overflow[1] = dut.u_slice1.u_rx_store.overflow_event === 1'b1;
    overflow[2] = dut.u_slice2.u_rx_store.overflow_event === 1'b1;
    overflow[3] = dut.u_slice3.u_rx_store.overflow_event === 1'b1;
    if (!checks_on || core_reset_active) begin
      return;
    end
    for (int k = 0; k < 4; k++) begin
      if (!rx_lossy[k] && store_taken[k] > store_peak[k]) begin
        store_peak[k] = store_taken[k];
        if (store_limit > 0 && store_taken[k] > store_limit) begin
          fail($sformatf("slice %0d receive store holds %0d entries, limit %0d", k, store_taken[k], store_limit));
        end
      end
      if (overflow[k] && !rx_lossy[k]) begin
        fail($sformatf("slice %0d receive store full at an arrival (%0d entries taken)", k, store_taken[k]));
      end
    end
  endfunction

`endif
  // core cycle

  always begin
    @(negedge clk);
    cycle++;
    core_reset_step();
    core_output_checks();
`ifdef MEL_TB_STORE_PROBE
    store_probe_step();
`endif
    rx_check();
    source_step();
    link_step();
    rx_flit_check();
    if (errors >= max_errors || cycle > watchdog_cycles) begin
      if (cycle > watchdog_cycles) begin
        fail("watchdog");
      end
      finish_run();
    end
  end

  always begin
    @(posedge ring_clk);
    ring_edges++;
  end

  // ring reset control and ring master, at the falling edge of ring_clk

  bit ring_reset_active = 1'b1;
  bit ring_reset_go = 1'b0;
  int ring_reset_len = 10;
  int ring_fall_cycle = 0;
  int ring_rise_cycle = -1000;
  int ring_reset_count = 0;
  logic [63:0] ring_held = '0;
  bit forward_enable = 1'b0;
  int forward_percent = 30;
  int forwards_checked = 0;

  typedef struct {
    int due;
    logic [63:0] data;
  } forward_t;

  forward_t forward_q [$];
  forward_t forward_lost_q [$];

  // one access at a time
  bit rq_staged = 1'b0;
  logic [63:0] rq_packet = '0;
  bit rq_busy = 1'b0;
  bit rq_done = 1'b0;
  bit rq_lost = 1'b0;
  int rq_arrival = 0;
  logic [1:0] rq_status = '0;
  logic [31:0] rq_rdata = '0;
  logic [31:0] rq_lower = '0;
  logic [31:0] rq_upper = '0;
  bit rq_arrival_core_reset = 1'b0;
  int rq_arrival_fall = 0;
  int rq_arrival_rise = 0;
  int rq_core_resets = 0;
  int rq_ring_resets = 0;
  bit rq_second_staged = 1'b0;
  logic [63:0] rq_second_packet = '0;
  int rq_second_delay = 0;

  function automatic bit ring_reset_acted();
    return ring_reset_active && ring_cycle - ring_fall_cycle >= RING_RESET_ACT;
  endfunction

  function automatic void ring_reset_step();
    if (ring_reset_active) begin
      if (ring_cycle - ring_fall_cycle >= ring_reset_len) begin
        ring_rst_n = 1'b1;
        ring_reset_active = 1'b0;
        ring_rise_cycle = ring_cycle;
        if (trace) begin
          $display("trace %0d: ring_rst_n rises", cycle);
        end
      end
    end else if (ring_reset_go) begin
      ring_reset_go = 1'b0;
      ring_rst_n = 1'b0;
      ring_reset_active = 1'b1;
      ring_fall_cycle = ring_cycle;
      ring_reset_count++;
      foreach (forward_q[i]) begin
        forward_lost_q.push_back(forward_q[i]);
      end
      forward_q.delete();
    end
  endfunction

  function automatic void ring_reply(logic [63:0] packet);
    logic [1:0] request_type = rq_packet[57:56];
    if (packet[63:58] !== ring_node_id) begin
      fail($sformatf("ring reply node %0d, expected %0d", packet[63:58], ring_node_id));
    end
    if (packet[57:56] !== (request_type == RING_READ ? RING_READ_REPLY : RING_WRITE_REPLY)) begin
      fail($sformatf("ring reply type %0d to a request of type %0d", packet[57:56], request_type));
    end
    if (packet[53:48] !== '0) begin
      fail($sformatf("ring reply bits 53:48 not zero: %h", packet));
    end
    if (packet[47:32] !== rq_packet[47:32]) begin
      fail($sformatf("ring reply address %h, request address %h", packet[47:32], rq_packet[47:32]));
    end
    if (request_type == RING_WRITE && packet[31:0] !== rq_packet[31:0]) begin
      fail($sformatf("ring write reply data %h, write data %h", packet[31:0], rq_packet[31:0]));
    end
    if (packet[55:54] == 2'd3) begin
      fail("ring reply status 3");
    end
    rq_status = packet[55:54];
    rq_rdata = packet[31:0];
    rq_upper = model_value(rq_packet[47:32]);
    rq_busy = 1'b0;
    rq_done = 1'b1;
  endfunction

  function automatic void ring_output_checks();
    if (!ring_checks_on) begin
      ring_checks_on = ring_reset_active && ring_cycle >= RING_POWER_ON_ACT;
      if (!ring_checks_on) begin
        return;
      end
    end
    if ($isunknown(ring_out_valid) || $isunknown(ring_out_data)) begin
      fail("ring output unknown");
    end
    while (forward_lost_q.size() > 0 && forward_lost_q[0].due < ring_cycle) begin
      void'(forward_lost_q.pop_front());
    end
    if (ring_reset_acted()) begin
      if (ring_out_valid !== 1'b0 || ring_out_data !== '0) begin
        fail("ring output not zero during ring reset");
      end
      ring_held = '0;
      forward_lost_q.delete();
      if (rq_busy) begin
        rq_busy = 1'b0;
        rq_lost = 1'b1;
      end
      return;
    end
    if (ring_out_valid === 1'b1) begin
      if (forward_q.size() > 0 && forward_q[0].due == ring_cycle) begin
        if (ring_out_data !== forward_q[0].data) begin
          fail($sformatf("ring forwarded %h, expected %h", ring_out_data, forward_q[0].data));
        end
        void'(forward_q.pop_front());
        forwards_checked++;
      end else if (forward_lost_q.size() > 0 && forward_lost_q[0].due == ring_cycle && ring_out_data === forward_lost_q[0].data) begin
        void'(forward_lost_q.pop_front());
      end else if (rq_busy) begin
        ring_reply(ring_out_data);
      end else begin
        fail($sformatf("unexpected ring packet %h", ring_out_data));
      end
      ring_held = ring_out_data;
    end else begin
      if (ring_reset_active && ring_out_data === '0) begin
        ring_held = '0;
      end
      if (ring_out_data !== ring_held) begin
        fail("ring_out_data changed while ring_out_valid was low");
      end
      if (forward_q.size() > 0 && forward_q[0].due == ring_cycle) begin
        fail($sformatf("ring packet %h not forwarded two ring_clk edges after it arrived", forward_q[0].data));
        void'(forward_q.pop_front());
      end
    end
  endfunction

  function automatic logic [63:0] forward_packet();
    logic [63:0] packet = rng.next64();
    case (rng.range(0, 3))
      0, 1: begin
        packet[57:56] = 2'(rng.range(0, 1));
        if (packet[63:58] == ring_node_id) begin
          packet[63:58] = ring_node_id + 6'd1;
        end
      end
      2: begin
        packet[57] = 1'b1;
        packet[63:58] = ring_node_id;
      end
      default: packet[57] = 1'b1;
    endcase
    return packet;
  endfunction

  function automatic void ring_drive();
    forward_t item;
    ring_in_valid = 1'b0;
    if (!ring_reset_active && ring_cycle - ring_rise_cycle >= RING_FIRST_AGE) begin
      if (rq_staged) begin
        ring_in_valid = 1'b1;
        ring_in_data = rq_packet;
        rq_staged = 1'b0;
        rq_busy = 1'b1;
        rq_arrival = ring_cycle;
        rq_lower = model_value(rq_packet[47:32]);
        rq_arrival_core_reset = core_reset_active;
        rq_arrival_fall = core_fall_ring_cycle;
        rq_arrival_rise = core_rise_ring_cycle;
        rq_core_resets = core_reset_count;
        rq_ring_resets = ring_reset_count;
      end else if (rq_second_staged && rq_busy && ring_cycle - rq_arrival >= rq_second_delay) begin
        ring_in_valid = 1'b1;
        ring_in_data = rq_second_packet;
        rq_second_staged = 1'b0;
      end else if (forward_enable && !rq_busy && !rq_done && ring_cycle - ring_rise_cycle >= RING_FIRST_AGE + 2
                   && rng.percent(forward_percent)) begin
        item.due = ring_cycle + 2;
        item.data = forward_packet();
        forward_q.push_back(item);
        ring_in_valid = 1'b1;
        ring_in_data = item.data;
      end
    end
    if (!ring_in_valid && junk_inputs) begin
      ring_in_data = rng.next64();
    end
  endfunction

  always begin
    @(negedge ring_clk);
    ring_cycle++;
    ring_reset_step();
    ring_output_checks();
    ring_drive();
  end

  // ring accesses

  bit ctrl_unsure [4];
  int ring_accesses = 0;
  bit ring_lock = 1'b0;
  bit background_stop = 1'b0;
  int background_running = 0;

  initial begin
    for (int k = 0; k < 4; k++) begin
      ctrl_unsure[k] = 1'b0;
    end
  end

  task automatic ring_access(input logic [1:0] kind, input logic [15:0] addr, input logic [31:0] wdata,
                             output bit replied, output logic [1:0] status, output logic [31:0] rdata);
    int waited = 0;
    bit target_exists = addr[15:8] <= 8'h04;
    logic [1:0] normal = target_exists ? 2'd0 : 2'd2;
    bit in_reset_sure;
    bit out_sure;
    bit ring_reset_seen;
    int k = int'(addr[15:8]) - 1;
    logic [31:0] value;

    // a staged request waits through a ring reset and goes at the first edge after it
    while (ring_lock) begin
      @(posedge ring_clk);
    end
    ring_lock = 1'b1;
    while (rq_busy || rq_staged || rq_done) begin
      @(posedge ring_clk);
    end
    rq_packet = {ring_node_id, kind, 2'd0, 6'd0, addr, kind == RING_WRITE ? wdata : rng.bits32()};
    rq_lost = 1'b0;
    rq_staged = 1'b1;
    ring_accesses++;
    while (!rq_done && !(rq_lost && !rq_staged)) begin
      @(posedge ring_clk);
      waited++;
      if (waited > RING_TIMEOUT) begin
        fail($sformatf("no reply to ring access %h", rq_packet));
        rq_busy = 1'b0;
        rq_staged = 1'b0;
        break;
      end
    end
    replied = rq_done;
    rq_done = 1'b0;
    rq_second_staged = 1'b0;
    ring_lock = 1'b0;
    status = rq_status;
    rdata = rq_rdata;
    ring_reset_seen = ring_reset_count != rq_ring_resets;
    if (!replied) begin
      if (!ring_reset_seen) begin
        fail($sformatf("ring access %h lost without a ring reset", rq_packet));
      end
      // a write that the core had seen still takes effect
      if (kind == RING_WRITE && target_exists && k >= 0 && addr[7:0] == REG_CTRL) begin
        ctrl_unsure[k] = 1'b1;
      end
      return;
    end

    in_reset_sure = rq_arrival_core_reset && rq_arrival - rq_arrival_fall >= 6;
    out_sure = !rq_arrival_core_reset && rq_arrival - rq_arrival_rise >= 7 && core_reset_count == rq_core_resets;
    if (in_reset_sure && status != 2'd1) begin
      fail($sformatf("ring access %h during core reset got status %0d", rq_packet, status));
    end
    if (out_sure && status != normal) begin
      fail($sformatf("ring access %h got status %0d, expected %0d", rq_packet, status, normal));
    end
    if (!in_reset_sure && !out_sure && status != normal && status != 2'd1) begin
      fail($sformatf("ring access %h next to a core reset got status %0d", rq_packet, status));
    end
    if (status != 2'd0) begin
      return;
    end

    if (kind == RING_READ) begin
      if (addr == {8'h00, REG_ID}) begin
        if (!ways_known) begin
          if (rdata[31:16] !== 16'h4D54 || rdata[15:11] !== '0 || rdata[7:6] !== '0 || rdata[5:0] !== ring_node_id
              || rdata[10:8] < 3'd2 || rdata[10:8] > 3'd6) begin
            fail($sformatf("ID register %h", rdata));
          end
        end else if (rdata !== id_value()) begin
          fail($sformatf("ID register %h, expected %h", rdata, id_value()));
        end
      end else if (out_sure && !(k >= 0 && addr[7:0] == REG_CTRL && ctrl_unsure[k])) begin
        if (register_is_counter(addr)) begin
          if (rdata < rq_lower || rdata > rq_upper) begin
            fail($sformatf("register %h reads %0d, expected %0d to %0d", addr, rdata, rq_lower, rq_upper));
          end
        end else if (rdata !== rq_lower && rdata !== rq_upper) begin
          fail($sformatf("register %h reads %h, expected %h", addr, rdata, rq_upper));
        end
      end
      if (k >= 0 && k < 4 && addr[7:0] == REG_CTRL && ctrl_unsure[k] && target_exists) begin
        if (rdata[31:1] !== '0) begin
          fail($sformatf("CTRL of slice %0d reads %h", k, rdata));
        end
        value = rdata;
        ctrl_compress[k] = value[0];
        cache[k].compress = value[0];
        ctrl_unsure[k] = 1'b0;
      end
    end else if (target_exists && k >= 0) begin
      if (!out_sure || ring_reset_seen) begin
        if (addr[7:0] == REG_CTRL) begin
          ctrl_unsure[k] = 1'b1;
        end
      end else if (addr[7:0] == REG_CTRL) begin
        ctrl_compress[k] = wdata[0];
        cache[k].compress = wdata[0];
      end else if (addr[7:0] == REG_STATUS) begin
        status_model[k] &= ~(wdata & 32'h7);
      end
    end
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] value);
    bit replied;
    logic [1:0] status;
    ring_access(RING_READ, addr, '0, replied, status, value);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] value);
    bit replied;
    logic [1:0] status;
    logic [31:0] rdata;
    ring_access(RING_WRITE, addr, value, replied, status, rdata);
  endtask

  task automatic reg_check(input logic [15:0] addr);
    logic [31:0] value;
    reg_read(addr, value);
  endtask

  task automatic check_all_registers();
    for (int r = 0; r <= 2; r++) begin
      reg_check({8'h00, 8'(r)});
    end
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r <= 7; r++) begin
        reg_check({8'(k + 1), 8'(r)});
      end
    end
  endtask

  // test helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic all_sources(int request_mode, int response_mode);
    for (int k = 0; k < 4; k++) begin
      req_mode[k] = request_mode;
      rsp_mode[k] = response_mode;
    end
  endtask

  function automatic bit queues_empty();
    for (int k = 0; k < 4; k++) begin
      if (txq[k].size() > 0 || (!rx_lossy[k] && (rxq_req[k].size() > 0 || rxq_rsp[k].size() > 0))) begin
        return 1'b0;
      end
      if (rx_req_valid[k] === 1'b1 || rx_rsp_valid[k] === 1'b1) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit offers_idle();
    for (int k = 0; k < 4; k++) begin
      if ((req_valid[k] && !req_taken[k]) || (rsp_valid[k] && !rsp_taken[k])) begin
        return 1'b0;
      end
    end
    return script_q.size() == 0;
  endfunction

  function automatic logic [95:0] request_at(int k, int index, logic [50:0] line);
    logic [95:0] header = {rng.bits32(), rng.next64()};
    header[56:6] = line;
    header[64:57] = {2'(k), 6'(index)};
    return header;
  endfunction

  function automatic logic [50:0] random_line();
    return {rng.bits32()[18:0], rng.bits32()};
  endfunction

  // stop the sources and wait until every accepted header has left its receive port
  task automatic drain(int timeout = 3000);
    int waited = 0;
    int calm = 0;
    all_sources(SOURCE_OFF, SOURCE_OFF);
    while (calm < 30) begin
      @(posedge clk);
      waited++;
      if (queues_empty() && offers_idle() && link_quiet() && dl_tx_valid !== 1'b1) begin
        calm++;
      end else begin
        calm = 0;
      end
      if (waited > timeout) begin
        fail($sformatf("drain: link holds %0d half-flits, %0d verdicts, %0d flits for replay, replay %0d %0d",
                       deliveries.size(), verdicts.size(), sent.size(), replay_pending, replay_active));
        for (int k = 0; k < 4; k++) begin
          if (txq[k].size() > 0 || rxq_req[k].size() > 0 || rxq_rsp[k].size() > 0) begin
            fail($sformatf("drain: slice %0d still waits for %0d slots, %0d requests, %0d responses", k, txq[k].size(),
                           rxq_req[k].size(), rxq_rsp[k].size()));
          end
        end
        break;
      end
    end
    for (int k = 0; k < 4; k++) begin
      release_req[k].delete();
      release_rsp[k].delete();
    end
  endtask

  task automatic core_reset(int clk_len, int ring_len);
    core_reset_clk_len = clk_len;
    core_reset_ring_len = ring_len;
    core_reset_go = 1'b1;
    @(posedge clk);
    while (core_reset_go || core_reset_active) begin
      @(posedge clk);
    end
  endtask

  task automatic core_reset_start(int clk_len, int ring_len);
    core_reset_clk_len = clk_len;
    core_reset_ring_len = ring_len;
    core_reset_go = 1'b1;
  endtask

  task automatic ring_reset(int len);
    ring_reset_len = len;
    ring_reset_go = 1'b1;
    @(posedge ring_clk);
    while (ring_reset_go || ring_reset_active) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic wait_core_ready();
    while (core_reset_active || core_reset_go) begin
      @(posedge clk);
    end
    wait_cycles(RELEASE_LIMIT + 2);
  endtask

  task automatic start_run();
    logic [31:0] id;
    while (core_reset_active || ring_reset_active) begin
      @(posedge clk);
    end
    wait_cycles(RELEASE_LIMIT + 2);
    for (int attempt = 0; attempt < 4; attempt++) begin
      bit replied;
      logic [1:0] status;
      ring_access(RING_READ, {8'h00, REG_ID}, '0, replied, status, id);
      if (replied && status == 2'd0) begin
        break;
      end
      wait_ring(8);
    end
    ways = int'(id[10:8]);
    if (ways < 2 || ways > MAX_WAYS) begin
      fail($sformatf("WAYS %0d read from the ID register", ways));
      ways = 4;
    end
    ways_known = 1'b1;
    for (int k = 0; k < 4; k++) begin
      cache[k] = new(ways);
    end
    clear_model_registers();
    $display("run %s seed %0d: WAYS %0d, node %0d, link delay %0d, ring phase %0.3f ns", test_name, seed, ways,
             ring_node_id, link_delay, ring_phase_ns);
  endtask

  function automatic void link_defaults();
    bad_percent = 0;
    force_corrupt = 0;
    payload_first_percent = 0;
    stall_start_percent = 0;
    toggle_percent = 0;
    force_ready_low = 1'b0;
    replay_delay = 0;
  endfunction

  // workload: latency, per-slice rate and link rate, each from its own phase

  task automatic script_one(int k, bit response, logic [95:0] header);
    script_t item;
    item.slice = k;
    item.response = response;
    item.gap = 1;
    item.header = header;
    item.check = 1'b0;
    item.kind = '0;
    item.first = '0;
    item.second = '0;
    script_q.push_back(item);
  endtask

  task automatic wait_script(int timeout = 2000);
    int waited = 0;
    while (script_q.size() > 0 || script_offered) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail("script did not finish");
        script_q.delete();
        break;
      end
    end
  endtask

  task automatic latency_phase();
    logic [95:0] header;
    latency_max = 0;
    measure_latency = 1'b1;
    for (int k = 0; k < 4; k++) begin
      req_mode[k] = SOURCE_SCRIPT;
      rsp_mode[k] = SOURCE_SCRIPT;
      for (int i = 0; i < 6; i++) begin
        addr_mode[k] = ADDR_NEAR;
        header = random_request(k);
        header[62:57] = 6'(1 + i % 2);
        header[64:63] = 2'(k);
        if (i >= 2 && i < 4) begin
          header[56:6] = near_line[k][1 + i % 2] + 51'(i);
        end
        near_line[k][1 + i % 2] = header[56:6];
        script_one(k, i >= 4, header);
        wait_script();
        drain();
        req_mode[k] = SOURCE_SCRIPT;
        rsp_mode[k] = SOURCE_SCRIPT;
      end
      req_mode[k] = SOURCE_OFF;
      rsp_mode[k] = SOURCE_OFF;
    end
    measure_latency = 1'b0;
    $display("FIGURE tx_latency_max_cycles %0d", latency_max);
    if (latency_max > LATENCY_LIMIT) begin
      fail($sformatf("transmit latency %0d cycles, limit %0d", latency_max, LATENCY_LIMIT));
    end
  endtask

  task automatic slice_rate_phase(output int lowest);
    int settle = 60;
    int shift = 80;
    int window = 1000;
    int tx_req0;
    int tx_rsp0;
    int rx_req0;
    int rx_rsp0;
    int rates [4];
    lowest = 1000000;
    for (int k = 0; k < 4; k++) begin
      addr_mode[k] = ADDR_RANDOM;
      req_mode[k] = SOURCE_FULL;
      rsp_mode[k] = SOURCE_FULL;
      wait_cycles(settle);
      ready_watch[k] = 1'b1;
      tx_req0 = count_tx_req[k];
      tx_rsp0 = count_tx_rsp[k];
      wait_cycles(shift);
      rx_req0 = count_rx_req[k];
      rx_rsp0 = count_rx_rsp[k];
      wait_cycles(window - shift);
      rates[0] = (count_tx_req[k] - tx_req0) * 1000 / window;
      rates[1] = (count_tx_rsp[k] - tx_rsp0) * 1000 / window;
      wait_cycles(shift);
      rates[2] = (count_rx_req[k] - rx_req0) * 1000 / window;
      rates[3] = (count_rx_rsp[k] - rx_rsp0) * 1000 / window;
      $display("slice %0d headers per kcycle: transmit %0d requests %0d responses, receive %0d requests %0d responses",
               k, rates[0], rates[1], rates[2], rates[3]);
      for (int i = 0; i < 4; i++) begin
        if (rates[i] < lowest) begin
          lowest = rates[i];
        end
      end

      // the readies stay high whatever mix of valids the fabric offers
      for (int mix = 0; mix < 3; mix++) begin
        req_mode[k] = mix == 1 ? SOURCE_FULL : SOURCE_RANDOM;
        rsp_mode[k] = mix == 0 ? SOURCE_FULL : SOURCE_RANDOM;
        req_percent[k] = 30 + 20 * mix;
        rsp_percent[k] = 70 - 20 * mix;
        wait_cycles(300);
      end
      ready_watch[k] = 1'b0;
      drain();
    end
  endtask

  task automatic link_rate_phase(output int tx_rate, output int rx_rate);
    int window = 1000;
    int tx0;
    all_sources(SOURCE_FULL, SOURCE_FULL);
    for (int k = 0; k < 4; k++) begin
      addr_mode[k] = ADDR_RANDOM;
    end
    wait_cycles(100);
    tx0 = count_tx_hf;
    rx_hf_window = 0;
    rr_last = -1;
    rr_check = 1'b1;
    wait_cycles(window);
    rr_check = 1'b0;
    tx_rate = (count_tx_hf - tx0) * 1000 / window;
    rx_rate = rx_hf_window * 1000 / window;
    drain();
  endtask

  task automatic test_workload();
    int lowest;
    int tx_rate;
    int rx_rate;
    junk_inputs = 1'b1;
    link_defaults();
    latency_phase();
    slice_rate_phase(lowest);
    $display("FIGURE slice_hdr_per_kcycle %0d", lowest);
    link_rate_phase(tx_rate, rx_rate);
    $display("FIGURE tx_hf_per_kcycle %0d", tx_rate);
    $display("FIGURE rx_hf_per_kcycle %0d", rx_rate);
    check_all_registers();
  endtask

  // back-to-back requests on one stream, under dl_tx_ready stalls

  task automatic test_b2b();
    near_streams = 2;
    alias_percent = 10;
    far_percent = 10;
    for (int k = 0; k < 4; k++) begin
      addr_mode[k] = ADDR_NEAR;
      req_mode[k] = k < 2 ? SOURCE_FULL : SOURCE_RANDOM;
      req_percent[k] = 60;
      rsp_mode[k] = SOURCE_RANDOM;
      rsp_percent[k] = 50;
    end
    stall_start_percent = 3;
    stall_min = 4;
    stall_max = 60;
    wait_cycles(1500);
    stall_start_percent = 0;
    toggle_percent = 50;
    wait_cycles(800);
    toggle_percent = 0;
    wait_cycles(400);
    drain();
    for (int d = 1; d <= 4; d++) begin
      $display("same-stream distance %0d: %0d requests, %0d compressed", d, b2b_offered[d], b2b_seen[d]);
      if (b2b_seen[d] < 20) begin
        fail($sformatf("too few compressed same-stream requests at distance %0d", d));
      end
    end
    check_all_registers();
  endtask

  // the readies of an idle slice behind a stalled link: the slot FIFO and the open half-flit then hold a fixed number
  // of slots, and a request is let in while those slots and the ones in flight (a request counted as two) are at most
  // 19, a response while they are at most 21 (the specification, section Slot FIFO and ready rule)
  int stalled_checked = 0;

  task automatic stalled_readies_case(int k, int stop);
    int waited = 0;
    int outstanding;
    int first_taken;
    int first_hf;
    int level;
    bit request_high [16];
    bit response_high [16];
    req_mode[k] = SOURCE_FULL;
    rsp_mode[k] = SOURCE_FULL;
    wait_cycles(20);
    force_ready_low = 1'b1;
    wait_cycles(stop);
    req_mode[k] = SOURCE_OFF;
    rsp_mode[k] = SOURCE_OFF;
    while (!offers_idle() && waited < 40) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(6);
    for (int t = 0; t < 16; t++) begin
      @(negedge clk);
      request_high[t] = req_ready[k] === 1'b1;
      response_high[t] = rsp_ready[k] === 1'b1;
    end

    // the output register and the three landing entries hold the first four half-flits to leave
    outstanding = txq[k].size();
    first_taken = taken_slots[k];
    first_hf = count_tx_hf;
    force_ready_low = 1'b0;
    waited = 0;
    while (count_tx_hf < first_hf + 4 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    level = outstanding - (taken_slots[k] - first_taken);
    if (count_tx_hf != first_hf + 4) begin
      fail($sformatf("slice %0d: the half-flits held by the stall did not leave", k));
    end else if (offers_idle()) begin
      stalled_checked++;
      $display("stalled slice %0d: %0d slots held", k, level);
      for (int t = 1; t < 16; t++) begin
        int flight = 2 * int'(request_high[t - 1]) + int'(response_high[t - 1]);
        if (request_high[t] != (level + flight <= 19) || response_high[t] != (level + flight <= 21)) begin
          fail($sformatf("fab%0d readies %b%b after %b%b with %0d slots held behind a stall", k, request_high[t],
                         response_high[t], request_high[t - 1], response_high[t - 1], level));
          break;
        end
      end
    end
    drain();
  endtask

  // a slice held while others use the link, then released

  task automatic test_burst();
    for (int k = 0; k < 4; k++) begin
      addr_mode[k] = ADDR_RANDOM;
    end
    for (int k = 0; k < 4; k++) begin
      all_sources(SOURCE_FULL, SOURCE_FULL);
      wait_cycles(120);
      for (int j = 0; j < 4; j++) begin
        if (j != k) begin
          req_mode[j] = SOURCE_OFF;
          rsp_mode[j] = SOURCE_OFF;
        end
      end
      wait_cycles(250);
      drain();
    end
    for (int k = 0; k < 4; k++) begin
      req_mode[k] = SOURCE_FULL;
      rsp_mode[k] = SOURCE_FULL;
      force_ready_low = 1'b1;
      wait_cycles(60);
      force_ready_low = 1'b0;
      wait_cycles(250);
      drain();
    end

    // one class alone through a stall: its ready must come back whatever the other ready holds
    for (int k = 0; k < 4; k++) begin
      for (int only = 0; only < 2; only++) begin
        req_mode[k] = only == 0 ? SOURCE_FULL : SOURCE_OFF;
        rsp_mode[k] = only == 1 ? SOURCE_FULL : SOURCE_OFF;
        force_ready_low = 1'b1;
        wait_cycles(60);
        force_ready_low = 1'b0;
        wait_cycles(100);
        drain();
      end
    end

    for (int k = 0; k < 4; k++) begin
      for (int stop = 5; stop < 9; stop++) begin
        stalled_readies_case(k, stop);
      end
    end
    if (stalled_checked < 12) begin
      fail($sformatf("readies checked behind only %0d stalls", stalled_checked));
    end

    // full-address pairs and responses at the full rate into a stall, with one cycle without a request a few
    // cycles into it, so that the slot FIFO fills to every level that its ready rule allows
    for (int k = 0; k < 4; k++) begin
      for (int gap = 2; gap < 6; gap++) begin
        for (int phase = 0; phase < 7; phase++) begin
          req_mode[k] = SOURCE_FULL;
          rsp_mode[k] = SOURCE_FULL;
          wait_cycles(20 + phase);
          force_ready_low = 1'b1;
          wait_cycles(gap);
          req_mode[k] = SOURCE_OFF;
          wait_cycles(1);
          req_mode[k] = SOURCE_FULL;
          wait_cycles(30);
          force_ready_low = 1'b0;
          drain();
        end
      end
    end
    check_all_registers();
  endtask

  // bad verdicts: random, back to back, and one long replay of a full replay buffer

  task automatic test_replay();
    near_streams = 3;
    for (int k = 0; k < 4; k++) begin
      addr_mode[k] = k % 2 == 0 ? ADDR_NEAR : ADDR_RANDOM;
    end
    all_sources(SOURCE_FULL, SOURCE_FULL);
    bad_percent = 8;
    wait_cycles(900);
    bad_percent = 0;
    for (int i = 0; i < 4; i++) begin
      force_corrupt = 2 + i;
      wait_cycles(120);
    end
    replay_delay = 40;
    force_corrupt = 1;
    wait_cycles(200);
    replay_delay = 0;
    drain();
    if (bad_verdicts < 20 || replays_started < 8) begin
      fail($sformatf("only %0d bad verdicts and %0d replays", bad_verdicts, replays_started));
    end
    for (int k = 0; k < 4; k++) begin
      req_mode[k] = SOURCE_FULL;
      rsp_mode[k] = SOURCE_FULL;
      bad_percent = 10;
      wait_cycles(250);
      drain();
    end
    bad_percent = 0;

    // one slice at its full rate with a bad flit every few dozen cycles: the backlog that each replay leaves must fit
    near_streams = 4;
    addr_mode[1] = ADDR_NEAR;
    req_mode[1] = SOURCE_FULL;
    rsp_mode[1] = SOURCE_FULL;
    for (int i = 0; i < 16; i++) begin
      force_corrupt = 1;
      wait_cycles(40);
    end
    drain();
    $display("bad verdicts %0d, replays %0d, flits %0d, longest replay %0d flits", bad_verdicts, replays_started,
             flit_count, replay_longest);
    if (replay_longest < replay_capacity) begin
      fail($sformatf("no replay of a full replay buffer (%0d flits)", replay_capacity));
    end
    check_all_registers();
  endtask

  // each reset alone in mid-traffic, with an access in the first cycle after it

  task automatic background_ring(int reads);
    logic [31:0] value;
    int count = 0;
    background_running++;
    while (!background_stop && (reads == 0 || count < reads)) begin
      case (rng.range(0, 3))
        0: reg_check({8'h00, 8'(rng.range(0, 2))});
        1: reg_check({8'(rng.range(1, 4)), 8'(rng.range(1, 7))});
        2: reg_check({8'(rng.range(1, 4)), 8'h00});
        default: reg_read({8'(rng.range(5, 255)), rng.bits32()[7:0]}, value);
      endcase
      count++;
      wait_ring(rng.range(0, 6));
    end
    background_running--;
  endtask

  task automatic background_start(int reads);
    background_stop = 1'b0;
    fork
      background_ring(reads);
    join_none
    @(posedge ring_clk);
  endtask

  task automatic background_end();
    background_stop = 1'b1;
    while (background_running > 0) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic mixed_traffic(int percent);
    near_streams = 4;
    for (int k = 0; k < 4; k++) begin
      addr_mode[k] = ADDR_NEAR;
      req_mode[k] = SOURCE_RANDOM;
      rsp_mode[k] = SOURCE_RANDOM;
      req_percent[k] = percent;
      rsp_percent[k] = percent - 10;
    end
  endtask

  task automatic test_reset_mid();
    logic [31:0] value;
    mixed_traffic(80);
    stall_start_percent = 2;
    stall_min = 2;
    stall_max = 20;
    bad_percent = 3;
    forward_enable = 1'b1;
    background_start(0);
    for (int i = 0; i < 3; i++) begin
      wait_cycles(400 + rng.range(0, 200));
      core_reset(rng.range(34, 60), rng.range(9, 14));
    end
    wait_cycles(300);
    for (int i = 0; i < 3; i++) begin
      background_end();
      background_start(1);
      wait_ring(rng.range(0, 10));
      ring_reset(rng.range(8, 12));
      reg_read({8'h00, REG_ID}, value);
      background_end();
      background_start(0);
      wait_cycles(200);
    end
    background_end();
    forward_enable = 1'b0;
    link_defaults();
    drain();
    check_all_registers();
  endtask

  // a core reset clears the ways of every stream, whichever stage of the transmit pipeline the last request is in
  task automatic reset_cache_case();
    logic [50:0] lines [4][16];
    for (int pass = 0; pass < 8; pass++) begin
      int first = 16 * (pass % 4);
      all_sources(SOURCE_SCRIPT, SOURCE_OFF);
      for (int s = 0; s < 16; s++) begin
        for (int k = 0; k < 4; k++) begin
          lines[k][s] = random_line();
          script_one(k, 1'b0, request_at(k, first + s, lines[k][s]));
        end
      end
      wait_script();
      wait_cycles(pass);
      core_reset(CORE_RESET_CLK_MIN, CORE_RESET_RING_MIN);
      wait_core_ready();

      // a line next to the old base must go as a full address naming way 0
      all_sources(SOURCE_SCRIPT, SOURCE_OFF);
      for (int s = 0; s < 16; s++) begin
        for (int k = 0; k < 4; k++) begin
          script_one(k, 1'b0, request_at(k, first + s, lines[k][s] + 51'd1));
        end
      end
      wait_script();
      drain();
    end
  endtask

  // resets at their minimum length, alone and together

  task automatic test_reset_min();
    logic [31:0] value;
    mixed_traffic(80);
    bad_percent = 2;
    forward_enable = 1'b1;
    wait_cycles(300);
    core_reset(CORE_RESET_CLK_MIN, CORE_RESET_RING_MIN);
    wait_cycles(200);
    ring_reset(RING_RESET_MIN);
    reg_read({8'h00, REG_ID}, value);
    wait_cycles(200);
    core_reset_start(CORE_RESET_CLK_MIN, CORE_RESET_RING_MIN);
    ring_reset(RING_RESET_MIN);
    reg_read({8'h00, REG_ID}, value);
    wait_core_ready();
    wait_cycles(200);
    core_reset_start(CORE_RESET_CLK_MIN, CORE_RESET_RING_MIN);
    wait_ring(3);
    ring_reset(RING_RESET_MIN);
    reg_check({8'h01, REG_CTRL});
    wait_cycles(200);
    background_start(0);
    for (int i = 0; i < 3; i++) begin
      wait_cycles(rng.range(100, 200));
      core_reset(CORE_RESET_CLK_MIN, CORE_RESET_RING_MIN);
    end
    background_end();
    forward_enable = 1'b0;
    drain();

    // a ring reset in each ring_clk cycle of an access
    for (int offset = 0; offset < 14; offset++) begin
      int k = offset % 4;
      bit replied;
      logic [1:0] status;
      logic [31:0] rdata;
      fork
        begin
          if (offset % 2 == 0) begin
            ring_access(RING_WRITE, {8'(k + 1), REG_CTRL}, {31'd0, ~ctrl_compress[k]}, replied, status, rdata);
          end else begin
            ring_access(RING_READ, {8'h00, REG_ID}, '0, replied, status, rdata);
          end
        end
        begin
          while (!rq_busy) begin
            @(posedge ring_clk);
          end
          wait_ring(offset);
          ring_reset(RING_RESET_MIN);
        end
      join
      reg_read({8'h00, REG_ID}, value);
      for (int j = 0; j < 4; j++) begin
        reg_check({8'(j + 1), REG_CTRL});
      end
      if (!ctrl_compress[k]) begin
        reg_write({8'(k + 1), REG_CTRL}, 32'h1);
      end
    end

    reset_cache_case();
    check_all_registers();
  endtask

  // a core reset in each clk cycle of a ring access

  task automatic test_crossing();
    for (int offset = 0; offset < 40; offset++) begin
      int k = offset % 4;
      int action = offset % 3;
      bit replied;
      logic [1:0] status;
      logic [31:0] rdata;
      for (int j = 0; j < 4; j++) begin
        addr_mode[j] = ADDR_NEAR;
        req_mode[j] = action == 2 && j == k ? SOURCE_OFF : SOURCE_FULL;
        rsp_mode[j] = SOURCE_RANDOM;
      end
      fork
        begin
          case (action)
            0: ring_access(RING_READ, {8'h00, REG_ID}, '0, replied, status, rdata);
            1: ring_access(RING_READ, {8'(k + 1), REG_CTRL}, '0, replied, status, rdata);
            default: ring_access(RING_WRITE, {8'(k + 1), REG_CTRL}, 32'h0, replied, status, rdata);
          endcase
        end
        begin
          while (!rq_busy) begin
            @(posedge clk);
          end
          wait_cycles(offset);
          core_reset(CORE_RESET_CLK_MIN, CORE_RESET_RING_MIN);
        end
      join
      if (action == 1 && status == 2'd0 && rdata !== 32'h1) begin
        fail($sformatf("CTRL read next to a core reset returned %h", rdata));
      end
      reg_check({8'(k + 1), REG_CTRL});
      if (!ctrl_compress[k]) begin
        reg_write({8'(k + 1), REG_CTRL}, 32'h1);
      end
    end
    drain();
    check_all_registers();
  endtask

  // registers over the ring

  task automatic test_regs();
    logic [31:0] value;
    bit replied;
    logic [1:0] status;
    forward_enable = 1'b1;
    forward_percent = 100;
    wait_ring(40);
    forward_percent = 40;

    mixed_traffic(70);
    wait_cycles(400);
    drain();
    check_all_registers();

    // writes to read-only and missing registers change nothing
    for (int r = 0; r <= 2; r++) begin
      reg_write({8'h00, 8'(r)}, rng.bits32());
    end
    for (int k = 0; k < 4; k++) begin
      for (int r = 2 + k % 2; r <= 7; r += 2) begin
        reg_write({8'(k + 1), 8'(r)}, rng.bits32());
      end
      reg_write({8'(k + 1), REG_STATUS}, 32'hFFFF_FFFF);
      reg_write({8'(k + 1), 8'(rng.range(8, 255))}, rng.bits32());
      reg_check({8'(k + 1), 8'(rng.range(8, 255))});
    end
    reg_write({8'h00, 8'(rng.range(3, 255))}, rng.bits32());
    reg_check({8'h00, 8'(rng.range(3, 255))});
    for (int t = 5; t < 9; t++) begin
      reg_check({8'(t), 8'(rng.range(0, 7))});
      reg_write({8'(t), 8'(rng.range(0, 7))}, rng.bits32());
    end
    reg_check({8'hFF, 8'hFF});

    // CTRL and its effect on the traffic
    for (int k = 0; k < 4; k++) begin
      reg_write({8'(k + 1), REG_CTRL}, 32'hFFFF_FFFE);
      reg_check({8'(k + 1), REG_CTRL});
    end
    mixed_traffic(70);
    wait_cycles(300);
    drain();
    for (int k = 0; k < 4; k++) begin
      if (k % 2 == 0) begin
        reg_write({8'(k + 1), REG_CTRL}, 32'hFFFF_FFFF);
      end
    end
    mixed_traffic(70);
    wait_cycles(300);
    drain();
    for (int k = 0; k < 4; k++) begin
      reg_check({8'(k + 1), REG_TX_HIT});
      reg_write({8'(k + 1), REG_CTRL}, 32'h1);
    end

    // a second request for this node while an access is in progress is dropped
    for (int i = 0; i < 3; i++) begin
      rq_second_packet = {ring_node_id, RING_READ, 2'd0, 6'd0, 8'h00, REG_ID, 32'd0};
      rq_second_delay = 1 + i;
      rq_second_staged = 1'b1;
      reg_check({8'h01, REG_TX_REQ});
      forward_enable = 1'b0;
      wait_ring(60);
      forward_enable = 1'b1;
    end

    // status 1 while the core is in reset, with forwarding going on
    core_reset_start(200, 50);
    wait_ring(8);
    for (int i = 0; i < 4; i++) begin
      ring_access(i % 2 == 0 ? RING_READ : RING_WRITE, {8'(i), 8'h00}, 32'h0, replied, status, value);
      if (status != 2'd1) begin
        fail($sformatf("access during a core reset got status %0d", status));
      end
    end
    wait_core_ready();
    reg_read({8'h00, REG_ID}, value);
    forward_enable = 1'b0;
    check_all_registers();
    if (forwards_checked < 50) begin
      fail($sformatf("only %0d ring packets forwarded", forwards_checked));
    end
  endtask

  // errors injected by the data-link model

  task automatic inject(half_t first, half_t second, bit good);
    inject_t item;
    item.first = first;
    item.second = second;
    item.good = good;
    item.gap = 0;
    inject_q.push_back(item);
    inject_wait();
  endtask

  task automatic inject_wait();
    int waited = 0;
    inject_mode = 1'b1;
    while (inject_q.size() > 0) begin
      @(posedge clk);
      if (++waited > 2000) begin
        fail("injection did not leave");
        break;
      end
    end
    inject_mode = 1'b0;
  endtask

  function automatic half_t crafted_half(int k, logic [2:0] kinds [7], logic [63:0] words [7], int requests, int responses);
    half_t half;
    half.hdr = 1'b1;
    half.data = '0;
    half.data[22:21] = 2'(k);
    half.slots = 0;
    for (int j = 0; j < SLOTS; j++) begin
      half.data[3*j +: 3] = kinds[j];
      half.data[64*(j+1) +: 64] = words[j];
      if (kinds[j] != KIND_EMPTY) begin
        half.slots++;
      end
    end
    half.slice = k;
    half.requests = requests;
    half.responses = responses;
    return half;
  endfunction

  function automatic half_t response_half(int k, int count);
    logic [2:0] kinds [7];
    logic [63:0] words [7];
    logic [47:0] header;
    for (int j = 0; j < SLOTS; j++) begin
      kinds[j] = j < count ? KIND_RESPONSE : KIND_EMPTY;
      header = {rng.bits32()[15:0], rng.bits32()};
      words[j] = j < count ? {16'd0, header} : '0;
    end
    return crafted_half(k, kinds, words, 0, count);
  endfunction

  // responses expected from a crafted half-flit, in slot order
  function automatic void expect_responses(half_t half, int count);
    for (int j = 0; j < count; j++) begin
      rxq_rsp[half.slice].push_back(half.data[64*(j+1) +: 48]);
    end
  endfunction

  task automatic expect_status(logic [31:0] bits [4]);
    for (int k = 0; k < 4; k++) begin
      status_model[k] = bits[k];
      reg_check({8'(k + 1), REG_STATUS});
    end
  endtask

  // a status bit that lands in the wrong slice stays set and shows in the final register check
  task automatic protocol_case(int k, half_t half, int delivered, bit clear_others = 1'b0);
    expect_responses(half, delivered);
    inject(half, payload_half(), 1'b1);
    drain();
    status_model[k] = STATUS_PROTOCOL;
    reg_check({8'(k + 1), REG_STATUS});
    if (clear_others) begin
      reg_write({8'(k + 1), REG_STATUS}, STATUS_OVERFLOW | STATUS_VERDICT);
      reg_check({8'(k + 1), REG_STATUS});
    end
    reg_write({8'(k + 1), REG_STATUS}, STATUS_PROTOCOL);
    reg_check({8'(k + 1), REG_STATUS});
  endtask

  // slots of one crafted half-flit, filled from slot 1
  logic [2:0]  craft_kinds [7];
  logic [63:0] craft_words [7];
  int craft_used;
  int craft_requests;
  int craft_responses;

  function automatic void craft_start();
    craft_used = 0;
    craft_requests = 0;
    craft_responses = 0;
    for (int j = 0; j < SLOTS; j++) begin
      craft_kinds[j] = KIND_EMPTY;
      craft_words[j] = '0;
    end
  endfunction

  // a slot that the receiver drops is not counted as a header
  function automatic void craft_add(logic [2:0] kind, logic [63:0] word, bit counted = 1'b1);
    craft_kinds[craft_used] = kind;
    craft_words[craft_used] = word;
    craft_used++;
    if (counted && kind == KIND_RESPONSE) begin
      craft_responses++;
    end else if (counted && (kind == KIND_COMPRESSED || kind == KIND_FULL_FIRST)) begin
      craft_requests++;
    end
  endfunction

  function automatic half_t craft_end(int k);
    return crafted_half(k, craft_kinds, craft_words, craft_requests, craft_responses);
  endfunction

  // a stream whose ways the transmit side has not set since the last core reset, so its mirror ways are free too
  function automatic int unused_index(int k, int below);
    for (int index = below - 1; index >= 0; index--) begin
      bit used = 1'b0;
      for (int w = 0; w < ways; w++) begin
        used |= cache[k].is_valid(index, w);
      end
      if (!used) begin
        return index;
      end
    end
    fail($sformatf("slice %0d has no unused stream below %0d", k, below));
    return 0;
  endfunction

  // the mirror sets exactly the way that a slot names
  task automatic mirror_way_case(int k);
    logic [95:0] header;
    logic [50:0] line = random_line();
    int index = unused_index(k, STREAMS);
    int spare = unused_index(k, index);
    logic [15:0] delta;

    // a full-address request sets way 0, and a compressed slot naming any other way is dropped
    header = request_at(k, index, line);
    craft_start();
    craft_add(KIND_FULL_FIRST, header[63:0]);
    craft_add(KIND_FULL_SECOND, full_second_word(header, 0));
    rxq_req[k].push_back(header);
    inject(craft_end(k), payload_half(), 1'b1);
    for (int way = 1; way < ways; way++) begin
      header = request_at(k, index, line + 51'(way));
      craft_start();
      craft_add(KIND_COMPRESSED, compressed_word(header, way, 16'(way)), 1'b0);
      protocol_case(k, craft_end(k), 0);
    end

    // way 0 still decodes from the base that the full address left
    delta = 16'(rng.range(-30000, 30000));
    header = request_at(k, index, line + {{35{delta[15]}}, delta});
    craft_start();
    craft_add(KIND_COMPRESSED, compressed_word(header, 0, delta));
    rxq_req[k].push_back(header);
    inject(craft_end(k), payload_half(), 1'b1);
    drain();

    // a full address naming a way past WAYS is delivered and sets no way, neither its own number nor its low bits
    for (int way = ways; way < 8; way++) begin
      header = request_at(k, spare, random_line());
      craft_start();
      craft_add(KIND_FULL_FIRST, header[63:0]);
      craft_add(KIND_FULL_SECOND, full_second_word(header, way));
      rxq_req[k].push_back(header);
      inject(craft_end(k), payload_half(), 1'b1);
      for (int named = 0; named < 2; named++) begin
        craft_start();
        craft_add(KIND_COMPRESSED, compressed_word(header, named == 0 ? way : way % 4, 16'd0), 1'b0);
        protocol_case(k, craft_end(k), 0);
      end
    end
  endtask

  // The receive store is filled past 16 half-flits within the arrival bound. Half-flits of seven responses, one
  // per flit, first build a backlog of decoder runs. Then each flit holds four compressed requests between three
  // responses, and one response alone, which the decoder pops together with the end of the first half, and bad
  // flits of one response land among them while the store is at its fullest. Every flit comes as soon as the
  // bound allows.
  localparam int STORE_DENSE = 9;
  localparam int STORE_BAD_FROM = 18;
  localparam int STORE_FLITS = 50;

  task automatic store_depth_case(int k);
    int index [2];
    logic [50:0] base [2];
    logic [50:0] line;
    logic [95:0] header;
    logic [47:0] response;
    logic [15:0] delta;
    inject_t item;
    index[0] = unused_index(k, STREAMS);
    index[1] = unused_index(k, index[0]);

    // both streams start from a full address in way 0
    craft_start();
    for (int i = 0; i < 2; i++) begin
      base[i] = random_line();
      header = request_at(k, index[i], base[i]);
      craft_add(KIND_FULL_FIRST, header[63:0]);
      craft_add(KIND_FULL_SECOND, full_second_word(header, 0));
      rxq_req[k].push_back(header);
    end
    inject(craft_end(k), payload_half(), 1'b1);
    drain();

    wait_cycles(60);
    for (int f = 0; f < STORE_DENSE; f++) begin
      item.first = response_half(k, SLOTS);
      item.second = payload_half();
      expect_responses(item.first, SLOTS);
      item.good = 1'b1;
      item.gap = 1;
      inject_q.push_back(item);
    end
    for (int f = 0; f < STORE_FLITS; f++) begin
      craft_start();
      for (int j = 0; j < SLOTS; j++) begin
        if (j % 2 == 0) begin
          int i = (j / 2) % 2;
          delta = 16'(rng.range(-3000, 3000));
          line = base[i] + {{35{delta[15]}}, delta};
          base[i] = line;
          header = request_at(k, index[i], line);
          craft_add(KIND_COMPRESSED, compressed_word(header, 0, delta));
          rxq_req[k].push_back(header);
        end else begin
          response = {rng.bits32()[15:0], rng.bits32()};
          craft_add(KIND_RESPONSE, {16'd0, response});
          rxq_rsp[k].push_back(response);
        end
      end
      item.first = craft_end(k);
      item.second = response_half(k, 1);
      expect_responses(item.second, 1);
      item.good = 1'b1;
      item.gap = 1;
      inject_q.push_back(item);
      if (f >= STORE_BAD_FROM && f % 3 == 0) begin
        item.first = response_half(k, 1);
        item.second = payload_half();
        item.good = 1'b0;
        item.gap = 1;
        inject_q.push_back(item);
      end
    end
    inject_wait();
    drain();
    reg_check({8'(k + 1), REG_STATUS});
  endtask

  // a run that names a case file goes on into it after its own part; the case writes the receive mirror of its
  // slice, so nothing is sent on that run's link after it
  task automatic store_case_named();
    string name;
    if ($value$plusargs("case=%s", name)) begin
      store_case(name);
    end
  endtask

  task automatic test_errors();
    logic [31:0] bits [4];
    logic [95:0] header;
    half_t half;
    int index;
    int way;
    junk_inputs = 1'b1;
    mixed_traffic(60);
    wait_cycles(300);
    drain();

    for (int k = 0; k < 4; k++) begin
      int j = (k + 1) % 4;
      int m = (k + 2) % 4;

      // reserved kind after two responses
      half = response_half(k, 2);
      half.data[8:6] = 3'(5 + k % 3);
      half.data[64*3 +: 64] = rng.next64();
      half.slots = 3;
      half.responses = 2;
      protocol_case(k, half, 2, 1'b1);

      // compressed slot naming a way at or above WAYS
      half = response_half(j, 1);
      header = random_request(j);
      half.data[5:3] = KIND_COMPRESSED;
      half.data[64*2 +: 64] = compressed_word(header, 7 - rng.range(0, 6 - ways), 16'(rng.range(0, 99)));
      half.slots = 2;
      protocol_case(j, half, 1);

      // compressed slot naming an invalid way of a used stream, twice
      index = 1 + k % near_streams;
      way = 0;
      while (way < ways && cache[m].is_valid(index, way)) begin
        way++;
      end
      for (int i = 0; i < 2; i++) begin
        half = response_half(m, 0);
        header = random_request(m);
        header[62:57] = 6'(index);
        half.data[2:0] = KIND_COMPRESSED;
        half.data[64 +: 64] = compressed_word(header, way < ways ? way : 7, 16'd1);
        half.slots = 1;
        protocol_case(m, half, 0);
      end

      // full-address pair that ends at slot 7, one with no second slot, and a second slot alone
      header = random_request(k);
      case (k)
        0, 3: begin
          half = response_half(k, 6);
          half.data[20:18] = KIND_FULL_FIRST;
          half.data[64*7 +: 64] = header[63:0];
          half.slots = 7;
          protocol_case(k, half, 6);
        end
        1: begin
          half = response_half(k, 1);
          half.data[5:3] = KIND_FULL_FIRST;
          half.data[64*2 +: 64] = header[63:0];
          half.slots = 2;
          protocol_case(k, half, 1);
        end
        default: begin
          half = response_half(k, 2);
          half.data[8:6] = KIND_FULL_SECOND;
          half.data[64*3 +: 64] = full_second_word(header, 0);
          half.slots = 3;
          protocol_case(k, half, 2);
        end
      endcase

      // the mirror is unchanged, so the link still decodes
      mixed_traffic(60);
      wait_cycles(150);
      drain();
    end

    for (int k = 0; k < 4; k++) begin
      mirror_way_case(k);
      store_depth_case(k);
    end

    // a bad flit that holds slots is counted and dropped
    for (int k = 0; k < 4; k++) begin
      inject(response_half(k, 3), response_half((k + 1) % 4, 2), 1'b0);
    end
    drain();

    // a verdict with no flit
    verdicts.push_back('{due: cycle + 6, good: 1'b1, stray: 1'b1, first: payload_half(), second: payload_half()});
    wait_cycles(20);
    for (int k = 0; k < 4; k++) begin
      bits[k] = STATUS_VERDICT;
    end
    expect_status(bits);
    mixed_traffic(60);
    wait_cycles(150);
    drain();
    verdicts.push_back('{due: cycle + 6, good: 1'b0, stray: 1'b1, first: payload_half(), second: payload_half()});
    wait_cycles(20);
    check_all_registers();
    for (int k = 0; k < 4; k++) begin
      reg_write({8'(k + 1), REG_STATUS}, STATUS_VERDICT);
    end

    // overflow: far more slots than any conforming sender releases
    for (int k = 0; k < 4; k += 3) begin
      rx_lossy[k] = 1'b1;
      rx_dropped[k] = 0;
      arrival_check = 1'b0;
      for (int i = 0; i < 60; i++) begin
        inject_t item;
        item.first = response_half(k, 7);
        item.second = response_half(k, 7);
        item.good = 1'b1;
        item.gap = 0;
        expect_responses(item.first, 7);
        expect_responses(item.second, 7);
        inject_q.push_back(item);
      end
      inject_wait();
      drain(4000);
      arrival_check = 1'b1;
      arrived_meter.settle(k);
      rx_dropped[k] += rxq_rsp[k].size();
      rxq_rsp[k].delete();
      rx_lossy[k] = 1'b0;
      $display("slice %0d overflow: %0d of %0d responses dropped", k, rx_dropped[k], 60 * 14);
      if (rx_dropped[k] == 0) begin
        fail($sformatf("slice %0d took %0d responses in 120 cycles without an overflow", k, 60 * 14));
      end
      for (int j = 0; j < 4; j++) begin
        bits[j] = j == k ? STATUS_OVERFLOW : 32'h0;
      end
      expect_status(bits);
      reg_write({8'(k + 1), REG_STATUS}, STATUS_OVERFLOW);
      reg_check({8'(k + 1), REG_STATUS});
      mixed_traffic(60);
      wait_cycles(150);
      drain();
    end
    check_all_registers();
    store_case_named();
  endtask

  // compression vectors written by the reference model

  logic [287:0] vectors [0:1023];

  task automatic test_vectors();
    string file;
    int count = 0;
    logic [287:0] line;
    script_t item;
    for (int i = 0; i < 1024; i++) begin
      vectors[i] = '0;
    end
    file = $sformatf("tests/cases/compress_w%0d.hex", ways);
    $readmemh(file, vectors);
    all_sources(SOURCE_SCRIPT, SOURCE_OFF);
    stall_start_percent = 0;
    for (int i = 0; i < 1024; i++) begin
      line = vectors[i];
      if (line[287:280] == 8'h01) begin
        item.slice = int'(line[279:272]);
        item.response = 1'b0;
        item.gap = int'(line[271:256]);
        item.kind = line[250:248];
        item.header = line[223:128];
        item.first = line[127:64];
        item.second = line[63:0];
        item.check = 1'b1;
        script_q.push_back(item);
        count++;
      end else if (line[287:280] == 8'h02) begin
        wait_script();
        drain();
        reg_write({8'(int'(line[279:272]) + 1), REG_CTRL}, {31'd0, line[128]});
        reg_check({8'(int'(line[279:272]) + 1), REG_CTRL});
        all_sources(SOURCE_SCRIPT, SOURCE_OFF);
      end else begin
        break;
      end
    end
    wait_script(20000);
    drain();
    $display("%0d compression vectors from %s", count, file);
    if (count < 100) begin
      fail($sformatf("only %0d vectors read from %s", count, file));
    end
    check_all_registers();
    store_case_named();
  endtask

  // receive store from a case file, which drives dl_rx_* cycle by cycle within the arrival bound; every header
  // that a good verdict releases must leave the receive ports unchanged, with STATUS.overflow clear
  task automatic store_case(string name);
    string file = $sformatf("tests/cases/%s.hex", name);
    int waited = 0;
    int case_start;
    for (int i = 0; i < CASE_LINES; i++) begin
      case_lines[i] = 'x;
    end
    $readmemh(file, case_lines);
    if ($isunknown(case_lines[0][7:0])) begin
      fail($sformatf("no lines read from %s", file));
      return;
    end
    junk_inputs = 1'b0;
    drain();

    // windows of earlier traffic run out first
    wait_cycles(60);
    case_index = 0;
    case_done = 1'b0;
    case_halves = 0;
    case_headers = 0;
    case_flits.delete();
    case_drive = 1'b1;
    case_start = cycle;
    while (!case_done && waited < CASE_LINES) begin
      @(posedge clk);
      waited++;
    end
    drain();
    case_drive = 1'b0;
    $display("case %s from cycle %0d: %0d lines, %0d header half-flits, %0d headers expected", name, case_start,
             case_index, case_halves, case_headers);
    check_all_registers();
  endtask

  task automatic test_store_bound();
    string name = "store_bound_runs";
    void'($value$plusargs("case=%s", name));
    store_case(name);
  endtask

  // random mixed traffic with stalls, replays and ring traffic

  task automatic test_random(bit with_resets);
    forward_enable = 1'b1;
    payload_first_percent = 10;
    background_start(0);
    for (int phase = 0; phase < 8; phase++) begin
      near_streams = rng.range(1, 6);
      alias_percent = rng.range(0, 30);
      far_percent = rng.range(0, 40);
      for (int k = 0; k < 4; k++) begin
        addr_mode[k] = rng.percent(70) ? ADDR_NEAR : ADDR_RANDOM;
        req_mode[k] = rng.range(0, 2);
        rsp_mode[k] = rng.range(0, 2);
        req_percent[k] = rng.range(10, 100);
        rsp_percent[k] = rng.range(10, 100);
      end
      bad_percent = rng.range(0, 8);
      stall_start_percent = rng.range(0, 4);
      stall_min = 1;
      stall_max = rng.range(2, 40);
      toggle_percent = rng.percent(30) ? 30 : 0;
      replay_delay = rng.range(0, 6);
      wait_cycles(rng.range(300, 500));
      if (with_resets && phase % 3 == 2) begin
        if (rng.percent(50)) begin
          core_reset(rng.range(32, 50), rng.range(8, 12));
        end else begin
          background_end();
          background_start(1);
          wait_ring(rng.range(0, 20));
          ring_reset(rng.range(8, 12));
          background_end();
          background_start(0);
        end
      end
    end
    background_end();
    forward_enable = 1'b0;
    link_defaults();
    drain();
    check_all_registers();
  endtask

  // run

  initial begin
    cycle = 0;
    ring_cycle = 0;
    ring_edges = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("max_errors=%d", max_errors));
    trace = $test$plusargs("trace");
`ifdef MEL_TB_STORE_PROBE
    void'($value$plusargs("store_limit=%d", store_limit));
`endif
    rng = new(longint'(seed));
    ring_node_id = 6'(rng.range(1, 62));
    link_delay = rng.range(2, 6);
    // whole picoseconds keep the ring edges off the clk falling edges, which lie on half picoseconds
    ring_phase_ns = real'(rng.range(100, int'(ring_period_ns * 1000.0) - 100)) / 1000.0;
    fork
      begin
        real high;
        high = real'($rtoi(period_ns * 5000.0)) / 10000.0;
        forever begin
          clk = 1'b1;
          /* verilator lint_off ZERODLY */
          #(high);
          clk = 1'b0;
          #(period_ns - high);
          /* verilator lint_on ZERODLY */
        end
      end
      begin
        /* verilator lint_off ZERODLY */
        #(ring_phase_ns);
        forever begin
          ring_clk = 1'b1;
          #(ring_period_ns / 2.0);
          ring_clk = 1'b0;
          #(ring_period_ns / 2.0);
        end
        /* verilator lint_on ZERODLY */
      end
    join_none

    start_run();
    case (test_name)
      "workload": test_workload();
      "b2b": test_b2b();
      "burst": test_burst();
      "replay": test_replay();
      "reset_mid": test_reset_mid();
      "reset_min": test_reset_min();
      "crossing": test_crossing();
      "regs": test_regs();
      "errors": test_errors();
      "vectors": test_vectors();
      "random": test_random(1'b0);
      "random_resets": test_random(1'b1);
      "store_bound": test_store_bound();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    for (int k = 0; k < 4; k++) begin
      if (status_model[k] != '0) begin
        reg_check({8'(k + 1), REG_STATUS});
      end
    end
    $display("run %s: %0d ring accesses, %0d ring packets forwarded, %0d bad verdicts, latency up to %0d cycles",
             test_name, ring_accesses, forwards_checked, bad_verdicts, latency_all_max);
    finish_run();
  end

endmodule
