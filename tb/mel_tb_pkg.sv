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
