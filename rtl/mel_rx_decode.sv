module mel_rx_decode #(
  parameter int WAYS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         head0_valid,
  input  logic [20:0]  head0_kind,
  input  logic [447:0] head0_slots,
  input  logic         head1_valid,
  input  logic [20:0]  head1_kind,
  input  logic [447:0] head1_slots,
  output logic [1:0]   pop,
  output logic         rx_req_valid,
  output logic [95:0]  rx_req_hdr,
  output logic         rx_rsp_valid,
  output logic [47:0]  rx_rsp_hdr,
  output logic         protocol_event
);

  localparam logic [2:0] KIND_RESPONSE = 3'd1;
  localparam logic [2:0] KIND_COMPRESSED = 3'd2;
  localparam logic [2:0] KIND_FIRST = 3'd3;
  localparam logic [2:0] KIND_SECOND = 3'd4;

  // slot scan
  // positions 0 to 6 are slots 1 to 7 of head0, and 7 to 13 those of head1
  // each cycle takes the longest run from the cursor with at most one request
  // item and one response, where a dropped slot counts as a request item so
  // that the request pipeline reports every error alone
  // slots are filled from slot 1, so head1 adds at most one item to a run, in
  // its slots 1 and 2, and data is taken from positions 0 to 8 only, while a
  // later item of head1 ends the run
  localparam int REACH = 9;

  logic [2:0]  cursor;
  logic [2:0]  kind [14];
  logic [63:0] slot [REACH];
  logic [13:0] available;
  logic [13:0] pair_start;
  logic [13:0] pair_end;
  logic [13:0] is_request;
  logic [13:0] is_response;
  logic [13:0] out_of_reach;
  logic [13:0] request_before;
  logic [13:0] response_before;
  logic [13:0] second_item;
  logic [13:0] stopped;
  logic [13:0] taken;
  logic [13:0] take_request;
  logic [13:0] take_response;

  always_comb begin
    for (int p = 0; p < 7; p++) begin
      kind[p]          = head0_kind[3*p +: 3];
      kind[p + 7]      = head1_kind[3*p +: 3];
      slot[p]          = head0_slots[64*p +: 64];
      available[p]     = head0_valid && 3'(p) >= cursor;
      available[p + 7] = head1_valid;
    end
    slot[7] = head1_slots[63:0];
    slot[8] = head1_slots[127:64];
  end

  always_comb begin
    for (int p = 0; p < 14; p++) begin
      pair_start[p] = kind[p] == KIND_FIRST && p % 7 != 6 && kind[(p + 1) % 14] == KIND_SECOND;
      pair_end[p] = kind[p] == KIND_SECOND && p % 7 != 0 && kind[(p + 13) % 14] == KIND_FIRST;
      is_request[p] = available[p] && kind[p] >= KIND_COMPRESSED && !pair_end[p];
      is_response[p] = available[p] && kind[p] == KIND_RESPONSE;
      out_of_reach[p] = (p >= REACH && (is_request[p] || is_response[p])) || (p == REACH - 1 && is_request[p] && pair_start[p]);
    end
  end

  always_comb begin
    for (int p = 0; p < 14; p++) begin
      request_before[p] = (is_request & ((14'd1 << p) - 14'd1)) != 14'd0;
      response_before[p] = (is_response & ((14'd1 << p) - 14'd1)) != 14'd0;
    end
  end

  assign second_item = (is_request & request_before) | (is_response & response_before) | out_of_reach;

  always_comb begin
    for (int p = 0; p < 14; p++) begin
      stopped[p] = (second_item & ((14'd2 << p) - 14'd1)) != 14'd0;
    end
  end

  assign taken = available & ~stopped;
  assign take_request = is_request & ~request_before & taken;
  assign take_response = is_response & ~response_before & taken;

  // pop and cursor
  logic       head0_done;
  logic       head1_done;
  logic [2:0] stop0;
  logic [2:0] stop1;

  assign head0_done = head0_valid && taken[6];
  assign head1_done = head1_valid && taken[13];
  assign pop = head0_done ? (head1_done ? 2'd2 : 2'd1) : 2'd0;

  always_comb begin
    stop0 = 3'd0;
    stop1 = 3'd0;
    for (int p = 6; p >= 0; p--) begin
      if (second_item[p]) begin
        stop0 = 3'(p);
      end
      if (second_item[p + 7]) begin
        stop1 = 3'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cursor <= '0;
    end else if (!head0_done) begin
      cursor <= head0_valid ? stop0 : 3'd0;
    end else if (head1_valid && !head1_done) begin
      cursor <= stop1;
    end else begin
      cursor <= '0;
    end
  end

  // item select
  // the data of the first request and of the first response from the cursor
  // is selected whether or not the run reaches them, because a taken item is
  // always the first of its class and the data registers matter only with
  // their valid, so the stop logic stays off the slot multiplexers
  logic [13:0] first_request;
  logic [13:0] first_response;
  logic [63:0] select_first;
  logic [34:0] select_second;
  logic        select_request;
  logic        select_compressed;
  logic        select_full;

  assign first_request = is_request & ~request_before;
  assign first_response = is_response & ~response_before;

  always_comb begin
    select_first = '0;
    select_second = '0;
    for (int p = 0; p < REACH; p++) begin
      select_first = select_first | ({64{first_request[p]}} & slot[p]);
    end
    for (int p = 0; p < REACH - 1; p++) begin
      select_second = select_second | ({35{first_request[p]}} & slot[p + 1][34:0]);
    end
  end

  assign select_request = take_request != 14'd0;
  assign select_full = (take_request & pair_start) != 14'd0;

  always_comb begin
    select_compressed = 1'b0;
    for (int p = 0; p < 14; p++) begin
      select_compressed = select_compressed || (take_request[p] && kind[p] == KIND_COMPRESSED);
    end
  end

  // stage a: items taken
  logic        a_request;
  logic        a_compressed;
  logic        a_full;
  logic [63:0] a_first;
  logic [34:0] a_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_request    <= 1'b0;
      rx_rsp_valid <= 1'b0;
    end else begin
      a_request    <= select_request;
      rx_rsp_valid <= take_response != 14'd0;
    end
  end

  always_ff @(posedge clk) begin
    a_compressed <= select_compressed;
    a_full       <= select_full;
    a_first      <= select_first;
    a_second     <= select_second;
  end

  // response data by slot
  // the store lies far from the fabric pins, and a response crosses to them
  // through this register and the port register beside the pin
  // each slot's response field is registered where it is read, cleared unless
  // it holds the first response, and the slots are merged after the register,
  // so the long wire can fall in either cycle
  // slots 1 and 2 of head1 share the registers of those slots of head0
  logic [47:0] response_data [7];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 7; j++) begin
      if (j < 2 && first_response[j + 7]) begin
        response_data[j] <= slot[j + 7][47:0];
      end else if (first_response[j]) begin
        response_data[j] <= slot[j][47:0];
      end else begin
        response_data[j] <= '0;
      end
    end
  end

  always_comb begin
    rx_rsp_hdr = '0;
    for (int j = 0; j < 7; j++) begin
      rx_rsp_hdr = rx_rsp_hdr | response_data[j];
    end
  end

  // mirror read
  logic [WAYS-1:0] read_enable;
  logic [63:0]     way_data [WAYS];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      read_enable[w] = a_request && a_compressed && a_first[2:0] == 3'(w);
    end
  end

  // stage b: fields in header order
  logic            b_request;
  logic            b_compressed;
  logic            b_full;
  logic [2:0]      b_way;
  logic [WAYS-1:0] b_way_select;
  logic [15:0]     b_delta;
  logic [50:0]     b_line;
  logic [5:0]      b_offset;
  logic [7:0]      b_stream;
  logic [30:0]     b_upper;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_request <= 1'b0;
    end else begin
      b_request <= a_request;
    end
  end

  always_ff @(posedge clk) begin
    b_compressed <= a_compressed;
    b_full       <= a_full;
    b_way        <= a_full ? a_second[34:32] : a_first[2:0];
    for (int w = 0; w < WAYS; w++) begin
      b_way_select[w] <= (a_full ? a_second[34:32] : a_first[2:0]) == 3'(w);
    end
    b_delta      <= a_first[18:3];
    b_line       <= a_first[56:6];
    b_offset     <= a_full ? a_first[5:0] : a_first[24:19];
    b_stream     <= a_full ? {a_second[0], a_first[63:57]} : a_first[32:25];
    b_upper      <= a_full ? a_second[31:1] : a_first[63:33];
  end

  // base with bypass
  // the selects are registered from stage a, so only the multiplexer stands
  // between the way memory and the adder
  // stage c holds the update one cycle ahead, and stage d the update two
  // cycles ahead, whose write meets this request's read at one edge, while
  // updates three or more cycles ahead are already in the way memory
  logic [50:0] c_line;
  logic [2:0]  c_way;
  logic        c_update;
  logic [5:0]  c_index;
  logic [50:0] d_line;
  logic        update;
  logic        bypass_c;
  logic        bypass_d;
  logic [50:0] memory_base;
  logic [50:0] base;

  always_ff @(posedge clk) begin
    bypass_c <= update && b_way == a_first[2:0] && b_stream[5:0] == a_first[30:25];
    bypass_d <= c_update && c_way == a_first[2:0] && c_index == a_first[30:25];
  end

  always_comb begin
    memory_base = '0;
    for (int w = 0; w < WAYS; w++) begin
      memory_base = memory_base | ({51{b_way_select[w]}} & way_data[w][50:0]);
    end
  end

  assign base = bypass_c ? c_line : (bypass_d ? d_line : memory_base);

  // line from base and delta
  // the low 16 bits are added, and the upper 35 bits are kept, incremented or
  // decremented by the carry and the sign of the delta
  // the carries and the runs of ones and zeros below each upper bit are built
  // as parallel prefixes, so that no ripple chain follows the way memories
  function automatic logic [16:0] low_add(input logic [15:0] base_low, input logic [15:0] delta);
    logic [15:0] carry_made;
    logic [15:0] carry_passed;
    logic [15:0] carry_in;
    carry_made = base_low & delta;
    carry_passed = base_low ^ delta;
    for (int span = 1; span < 16; span = span * 2) begin
      for (int i = 15; i >= span; i--) begin
        carry_made[i] = carry_made[i] | (carry_passed[i] & carry_made[i - span]);
        carry_passed[i] = carry_passed[i] & carry_passed[i - span];
      end
    end
    carry_in = {carry_made[14:0], 1'b0};
    return {carry_made[15], base_low ^ delta ^ carry_in};
  endfunction

  function automatic logic [34:0] all_below(input logic [34:0] bits);
    logic [34:0] run;
    run = bits;
    for (int span = 1; span < 35; span = span * 2) begin
      for (int i = 34; i >= span; i--) begin
        run[i] = run[i] & run[i - span];
      end
    end
    return {run[33:0], 1'b1};
  endfunction

  logic [16:0] low_sum;
  logic [34:0] high_up;
  logic [34:0] high_down;
  logic [34:0] high_sum;
  logic [50:0] line;

  assign low_sum = low_add(base[15:0], b_delta);
  assign high_up = base[50:16] ^ all_below(base[50:16]);
  assign high_down = base[50:16] ^ all_below(~base[50:16]);

  always_comb begin
    case ({low_sum[16], b_delta[15]})
      2'b10:   high_sum = high_up;
      2'b01:   high_sum = high_down;
      default: high_sum = base[50:16];
    endcase
  end

  assign line = b_full ? b_line : {high_sum, low_sum[15:0]};

  // mirror valid bits
  logic [63:0] way_valid [WAYS];
  logic        way_exists;
  logic        way_named_valid;
  logic        protocol_error;

  assign way_exists = b_way < 3'(WAYS);

  always_comb begin
    way_named_valid = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      way_named_valid = way_named_valid || (b_way == 3'(w) && way_valid[w][b_stream[5:0]]);
    end
  end

  // a full-address request that names a way past WAYS is not a protocol
  // error, so it is delivered and leaves the mirror unchanged
  assign protocol_error = b_request && !b_full && !(b_compressed && way_named_valid);
  assign update = b_request && (b_full ? way_exists : way_named_valid && b_compressed);

  always_ff @(posedge clk) begin
    for (int w = 0; w < WAYS; w++) begin
      if (rst) begin
        way_valid[w] <= '0;
      end else if (update && b_way == 3'(w)) begin
        way_valid[w][b_stream[5:0]] <= 1'b1;
      end
    end
  end

  // stage c: decoded request and mirror write
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_req_valid   <= 1'b0;
      protocol_event <= 1'b0;
      c_update       <= 1'b0;
    end else begin
      rx_req_valid   <= b_request && !protocol_error;
      protocol_event <= protocol_error;
      c_update       <= update;
    end
  end

  always_ff @(posedge clk) begin
    rx_req_hdr <= {b_upper, b_stream, line, b_offset};
    c_way      <= b_way;
    d_line     <= c_line;
  end

  assign c_line = rx_req_hdr[56:6];
  assign c_index = rx_req_hdr[62:57];

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    mel_way_ram u_way_ram (
      .clk          (clk),
      .read_enable  (read_enable[w]),
      .read_addr    (a_first[30:25]),
      .read_data    (way_data[w]),
      .write_enable (c_update && c_way == 3'(w)),
      .write_addr   (c_index),
      .write_data   ({13'd0, c_line})
    );
  end

  // checks
  logic unused_bits;

  assign unused_bits = &{1'b0, head1_slots[447:128], way_data[0][63:51]};

  assert property (@(posedge clk) disable iff (rst !== 1'b0) (take_request & (take_request - 14'd1)) == 14'd0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (take_response & (take_response - 14'd1)) == 14'd0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) head0_valid || !head1_valid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(rx_req_valid && protocol_event));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) take_request[13:REACH] == '0 && take_response[13:REACH] == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !head0_valid || head0_done || stop0 > cursor);
  assert property (@(posedge clk) WAYS >= 2 && WAYS <= 6);

endmodule
