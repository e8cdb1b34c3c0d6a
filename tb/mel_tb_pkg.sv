/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off DECLFILENAME */
package mel_tb_pkg;

  timeunit 1ns;
  timeprecision 100fs;

  localparam int MAX_WAYS = 6;
  localparam int STREAMS = 64;
  localparam int SLOTS = 7;

  localparam logic [2:0] KIND_EMPTY = 3'd0;
  localparam logic [2:0] KIND_RESPONSE = 3'd1;
  localparam logic [2:0] KIND_COMPRESSED = 3'd2;
  localparam logic [2:0] KIND_FULL_FIRST = 3'd3;
  localparam logic [2:0] KIND_FULL_SECOND = 3'd4;

  localparam logic [1:0] RING_READ = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_READ_REPLY = 2'd2;
  localparam logic [1:0] RING_WRITE_REPLY = 2'd3;

  // register indices
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_TX_HF = 8'h01;
  localparam logic [7:0] REG_RX_HF = 8'h02;
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_TX_REQ = 8'h02;
  localparam logic [7:0] REG_TX_RSP = 8'h03;
  localparam logic [7:0] REG_TX_HIT = 8'h04;
  localparam logic [7:0] REG_RX_REQ = 8'h05;
  localparam logic [7:0] REG_RX_RSP = 8'h06;
  localparam logic [7:0] REG_RX_BAD = 8'h07;

  localparam logic [31:0] STATUS_OVERFLOW = 32'h1;
  localparam logic [31:0] STATUS_PROTOCOL = 32'h2;
  localparam logic [31:0] STATUS_VERDICT = 32'h4;

  typedef struct {
    logic [2:0] kind;
    logic [63:0] word;
    int accepted;
  } slot_t;

  function automatic logic [50:0] line_of(logic [95:0] header);
    return header[56:6];
  endfunction

  function automatic logic [7:0] stream_of(logic [95:0] header);
    return header[64:57];
  endfunction

  function automatic logic [63:0] compressed_word(logic [95:0] header, int way, logic [15:0] delta);
    logic [63:0] word;
    word[2:0] = 3'(way);
    word[18:3] = delta;
    word[24:19] = header[5:0];
    word[32:25] = header[64:57];
    word[38:33] = header[70:65];
    word[50:39] = header[82:71];
    word[56:51] = header[88:83];
    word[63:57] = header[95:89];
    return word;
  endfunction

  function automatic logic [63:0] full_second_word(logic [95:0] header, int way);
    return {29'd0, 3'(way), header[95:64]};
  endfunction

  // xorshift64*, so that every simulator draws the same sequence from a seed
  class mel_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function longint unsigned next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function logic [31:0] bits32();
      longint unsigned value = next64();
      return value[63:32];
    endfunction

    // uniform in low to high, both included
    function int range(int low, int high);
      longint unsigned span = longint'(high) - longint'(low) + 1;
      return low + int'(next64() % span);
    endfunction

    function bit percent(int chance);
      return range(0, 99) < chance;
    endfunction

    function logic [511:0] bits512();
      logic [511:0] value;
      for (int i = 0; i < 8; i++) begin
        value[64*i +: 64] = next64();
      end
      return value;
    endfunction
  endclass

  // Decoder runs and half-flits of each slice against the arrival bound of the interface document (section
  // Data-link receive): in every window of n cycles at most n + RUN_EXCESS runs in at most n/2 + HALF_EXCESS
  // half-flits. A run is what the receive decoder takes in one cycle: from its first slot, at most one request
  // item and one response, reaching at most slots 1 and 2 of the slice's next half-flit, and not a pair that
  // starts in slot 2 there.
  localparam int RUN_EXCESS = 45;
  localparam int HALF_EXCESS = 3;
  localparam int METER_RUNS = 0;
  localparam int METER_HALVES = 1;

  class mel_run_meter;
    bit run_open [4];
    bit run_request [4];
    bit run_response [4];
    int run_age [4];
    int count [4][2];
    int level [4][2];
    int floor [4][2];
    int peak [2];

    function new();
      restart();
      peak = '{0, 0};
    endfunction

    function void restart();
      for (int k = 0; k < 4; k++) begin
        run_open[k] = 1'b0;
        run_request[k] = 1'b0;
        run_response[k] = 1'b0;
        run_age[k] = 0;
        for (int i = 0; i < 2; i++) begin
          count[k][i] = 0;
          level[k][i] = 0;
          floor[k][i] = 0;
        end
      end
    endfunction

    function mel_run_meter copy();
      mel_run_meter twin = new this;
      return twin;
    endfunction

    // one header half-flit, as the control slot gives its kinds and slice
    function void add(logic [511:0] data);
      int k = int'(data[22:21]);
      logic [2:0] kind;
      bit request;
      bit pair;
      bit reach;
      count[k][METER_HALVES]++;
      if (run_open[k]) begin
        run_age[k]++;
      end
      for (int j = 1; j <= SLOTS; j++) begin
        kind = data[3*(j-1) +: 3];
        if (kind == KIND_EMPTY || (kind == KIND_FULL_SECOND && j > 1 && data[3*(j-2) +: 3] == KIND_FULL_FIRST)) begin
          continue;
        end
        request = kind != KIND_RESPONSE;
        pair = kind == KIND_FULL_FIRST && j < SLOTS && data[3*j +: 3] == KIND_FULL_SECOND;
        reach = run_age[k] == 0 || (run_age[k] == 1 && (j == 1 || (j == 2 && !pair)));
        if (!run_open[k] || !reach || (request ? run_request[k] : run_response[k])) begin
          count[k][METER_RUNS]++;
          run_open[k] = 1'b1;
          run_request[k] = 1'b0;
          run_response[k] = 1'b0;
          run_age[k] = 0;
        end
        if (request) begin
          run_request[k] = 1'b1;
        end else begin
          run_response[k] = 1'b1;
        end
      end
    endfunction

    // End of a cycle for slice k. Half-flits count two each, so that n/2 stays in whole numbers. Returns the
    // measure that went over the bound (a window that does is closed there), or -1. Traffic that breaks the
    // bound on purpose is stepped unwatched, so that it leaves no peak.
    function int step(int k, bit watched = 1'b1);
      int weight [2] = '{1, 2};
      int limit [2] = '{RUN_EXCESS, 2 * HALF_EXCESS};
      int over = -1;
      for (int i = 0; i < 2; i++) begin
        level[k][i] += weight[i] * count[k][i] - 1;
        count[k][i] = 0;
        if (level[k][i] < floor[k][i]) begin
          floor[k][i] = level[k][i];
        end
        if (watched && level[k][i] - floor[k][i] > peak[i]) begin
          peak[i] = level[k][i] - floor[k][i];
        end
        if (level[k][i] - floor[k][i] > limit[i]) begin
          floor[k][i] = level[k][i];
          over = i;
        end
      end
      return over;
    endfunction

    // whether one more half-flit in this cycle keeps its slice within the bound
    function bit allows(logic [511:0] data);
      mel_run_meter trial = copy();
      trial.add(data);
      return trial.step(int'(data[22:21])) < 0;
    endfunction

    // every window so far is closed, as after traffic that broke the bound on purpose
    function void settle(int k);
      for (int i = 0; i < 2; i++) begin
        floor[k][i] = level[k][i];
      end
    endfunction
  endclass

  // transmit cache of one slice, as the address compression rule states it
  class mel_tx_cache;
    int ways;
    bit compress;
    logic [50:0] base [STREAMS][MAX_WAYS];
    bit valid [STREAMS][MAX_WAYS];
    int pointer [STREAMS];

    function new(int ways_value);
      ways = ways_value;
      clear();
    endfunction

    function void clear();
      compress = 1'b1;
      for (int s = 0; s < STREAMS; s++) begin
        pointer[s] = 0;
        for (int w = 0; w < MAX_WAYS; w++) begin
          base[s][w] = '0;
          valid[s][w] = 1'b0;
        end
      end
    endfunction

    // slots of one request; returns the number of slots (1 compressed, 2 full)
    function int encode(logic [95:0] header, output logic [2:0] kind, output logic [63:0] first,
                        output logic [63:0] second, output int used_way);
      int index = int'(header[62:57]);
      logic [50:0] line = line_of(header);
      logic [50:0] difference;
      int hit = -1;
      for (int w = 0; w < ways; w++) begin
        difference = line - base[index][w];
        if (hit < 0 && valid[index][w] && (difference <= 51'd32767 || difference >= 51'h7_FFFF_FFFF_8000)) begin
          hit = w;
        end
      end
      if (compress && hit >= 0) begin
        difference = line - base[index][hit];
        kind = KIND_COMPRESSED;
        first = compressed_word(header, hit, difference[15:0]);
        second = '0;
        used_way = hit;
      end else begin
        used_way = pointer[index];
        pointer[index] = (pointer[index] + 1) % ways;
        kind = KIND_FULL_FIRST;
        first = header[63:0];
        second = full_second_word(header, used_way);
      end
      base[index][used_way] = line;
      valid[index][used_way] = 1'b1;
      return kind == KIND_COMPRESSED ? 1 : 2;
    endfunction

    function bit is_valid(int index, int way);
      return way < ways && valid[index][way];
    endfunction
  endclass

endpackage
/* verilator lint_on DECLFILENAME */
