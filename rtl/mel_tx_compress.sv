module mel_tx_compress #(
  parameter int WAYS = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        compress_enable,
  input  logic        e0_req_valid,
  input  logic [95:0] e0_req_hdr,
  input  logic        e0_rsp_valid,
  input  logic [47:0] e0_rsp_hdr,
  output logic        e1_req_valid,
  output logic        e1_rsp_valid,
  output logic        slot_req_valid,
  output logic        slot_req_full,
  output logic [63:0] slot_req_first,
  output logic [63:0] slot_req_second,
  output logic        slot_rsp_valid,
  output logic [63:0] slot_rsp,
  output logic        hit_event
);

  localparam int POINTER_BITS = (WAYS > 4) ? 3 : ((WAYS > 2) ? 2 : 1);
  localparam logic [POINTER_BITS-1:0] LAST_WAY = POINTER_BITS'(WAYS - 1);

  // pipeline registers
  logic [95:0]             e1_req_hdr;
  logic [47:0]             e1_rsp_hdr;
  logic [WAYS-1:0]         e1_present;
  logic                    e1_ahead_same;
  logic                    e1_ahead_hit;
  logic [15:0]             e1_ahead_delta;
  logic                    e1_near_same;
  logic                    e1_near_hit;
  logic [15:0]             e1_near_delta;
  logic                    e1_far_same;
  logic                    e1_far_hit;
  logic [15:0]             e1_far_delta;
  logic                    e2_req_valid;
  logic                    e2_slot_valid;
  logic                    e2_rsp_valid;
  logic [95:0]             e2_req_hdr;
  logic [5:0]              e2_index;
  logic [50:0]             e2_line;
  logic [47:0]             e2_rsp_hdr;
  logic [WAYS-1:0]         e2_lowest_hit;
  logic                    e2_any_hit;
  logic [15:0]             e2_delta [WAYS];
  logic                    e2_ahead_same;
  logic [POINTER_BITS-1:0] e2_victim;
  logic                    e3_valid;
  logic [5:0]              e3_index;
  logic [50:0]             e3_line;
  logic [WAYS-1:0]         e3_way;
  logic                    e3_allocated;
  logic [POINTER_BITS-1:0] e3_next_victim;
  logic [WAYS-1:0]         e4_way;

  // per-stream state
  logic [WAYS-1:0]         way_valid [64];
  logic [POINTER_BITS-1:0] way_pointer [64];

  logic [WAYS*64-1:0] ram_read_data;
  logic [WAYS-1:0]    ram_write_enable;
  logic [WAYS-1:0]    chosen;

  logic [5:0]  e0_index;
  logic [50:0] e0_line;
  logic [5:0]  e1_index;
  logic [50:0] e1_line;

  assign e0_index = e0_req_hdr[62:57];
  assign e0_line = e0_req_hdr[56:6];
  assign e1_index = e1_req_hdr[62:57];
  assign e1_line = e1_req_hdr[56:6];

  // way memories
  assign ram_write_enable = e3_valid ? e3_way : '0;

  mel_way_ram u_way [WAYS-1:0] (
    .clk          (clk),
    .read_enable  (e0_req_valid),
    .read_addr    (e0_index),
    .read_data    (ram_read_data),
    .write_enable (ram_write_enable),
    .write_addr   (e3_index),
    .write_data   ({13'b0, e3_line})
  );

  // e1: memory read
  always_ff @(posedge clk) begin
    if (rst) begin
      e1_req_valid <= 1'b0;
      e1_rsp_valid <= 1'b0;
    end else begin
      e1_req_valid <= e0_req_valid;
      e1_rsp_valid <= e0_rsp_valid;
    end
  end

  // delta range check
  // The difference of two lines is in range when its bits 50:15 are all zero
  // or all one. With the borrow out of bits 14:0, that holds when the upper
  // 36 bits are equal, or differ by one in the direction of the borrow, so
  // equality and successor tests stand in for a 51-bit subtractor.
  function automatic logic is_successor(input logic [35:0] upper, input logic [35:0] lower);
    logic [35:0] differ;
    logic        match;
    differ = upper ^ lower;
    match = differ[0];
    for (int i = 0; i < 35; i++) begin
      match = match & ((lower[i] & differ[i]) == differ[i + 1]);
    end
    return match;
  endfunction

  function automatic logic in_delta_range(input logic [35:0] line_upper, input logic [35:0] base_upper, input logic borrow);
    return (line_upper == base_upper)
         | (borrow ? is_successor(line_upper, base_upper) : is_successor(base_upper, line_upper));
  endfunction

  // The low 16 bits of the difference and the borrow into bit 15 come from one
  // parallel prefix of the borrows, which keeps both off a ripple chain behind
  // the way memories.
  function automatic logic [16:0] low_difference(input logic [15:0] line, input logic [15:0] base);
    logic [15:0] borrow_made;
    logic [15:0] borrow_passed;
    logic [15:0] borrow_in;
    borrow_made = ~line & base;
    borrow_passed = ~(line ^ base);
    for (int span = 1; span < 16; span = span * 2) begin
      for (int i = 15; i >= span; i--) begin
        borrow_made[i] = borrow_made[i] | (borrow_passed[i] & borrow_made[i - span]);
        borrow_passed[i] = borrow_passed[i] & borrow_passed[i - span];
      end
    end
    borrow_in = {borrow_made[14:0], 1'b0};
    return {borrow_in[15], line ^ base ^ borrow_in};
  endfunction

  // e1: compares against the requests ahead
  // A request in E0 is compared with the three requests ahead of it, whose
  // lines are all in registers, and a stage later the results replace the way
  // memory's wherever a bypass or the distance-1 substitution applies.
  logic [16:0] ahead_low;
  logic [16:0] near_low;
  logic [16:0] far_low;

  assign ahead_low = low_difference(e0_line[15:0], e1_line[15:0]);
  assign near_low = low_difference(e0_line[15:0], e2_line[15:0]);
  assign far_low = low_difference(e0_line[15:0], e3_line[15:0]);

  always_ff @(posedge clk) begin
    if (e0_req_valid) begin
      e1_req_hdr <= e0_req_hdr;
      e1_present <= way_valid[e0_index];
      e1_ahead_same <= e1_req_valid & (e1_index == e0_index);
      e1_ahead_hit <= in_delta_range(e0_line[50:15], e1_line[50:15], ahead_low[16]);
      e1_ahead_delta <= ahead_low[15:0];
      e1_near_same <= e2_req_valid & (e2_index == e0_index);
      e1_near_hit <= in_delta_range(e0_line[50:15], e2_line[50:15], near_low[16]);
      e1_near_delta <= near_low[15:0];
      e1_far_same <= e3_valid & (e3_index == e0_index);
      e1_far_hit <= in_delta_range(e0_line[50:15], e3_line[50:15], far_low[16]);
      e1_far_delta <= far_low[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (e0_rsp_valid) begin
      e1_rsp_hdr <= e0_rsp_hdr;
    end
  end

  // e2: compare against each way
  logic [50:0]     way_base [WAYS];
  logic [16:0]     way_low [WAYS];
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] replaced;
  logic [WAYS-1:0] bypass_near;
  logic [WAYS-1:0] bypass_far;
  logic [WAYS-1:0] compare_hit;
  logic [15:0]     compare_delta [WAYS];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_base[w] = ram_read_data[64*w +: 51];
      way_low[w] = low_difference(e1_line[15:0], way_base[w][15:0]);
      way_hit[w] = in_delta_range(e1_line[50:15], way_base[w][50:15], way_low[w][16]);
    end
  end

  // The request one ahead on this stream chooses its way in this cycle, so its
  // compare replaces that of the way it takes. The update two requests ahead
  // has not reached the memory yet, and the one three ahead is written at the
  // edge that read this word, so their compares replace the memory's.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      replaced[w] = e1_ahead_same & chosen[w];
      bypass_near[w] = e1_near_same & e3_way[w];
      bypass_far[w] = e1_far_same & e4_way[w];
      if (replaced[w]) begin
        compare_hit[w] = e1_ahead_hit;
        compare_delta[w] = e1_ahead_delta;
      end else if (bypass_near[w]) begin
        compare_hit[w] = e1_near_hit;
        compare_delta[w] = e1_near_delta;
      end else if (bypass_far[w]) begin
        compare_hit[w] = e1_far_hit;
        compare_delta[w] = e1_far_delta;
      end else begin
        compare_hit[w] = e1_present[w] & way_hit[w];
        compare_delta[w] = way_low[w][15:0];
      end
    end
  end

  // lowest hit way
  logic [WAYS-1:0] lowest_hit;

  always_comb begin
    lowest_hit = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (compare_hit[w]) begin
        lowest_hit = '0;
        lowest_hit[w] = 1'b1;
      end
    end
  end

  // The request's valid and header are held twice, once for the slots and once
  // for the compares and updates, so that the copies for the slots can stand
  // beside the slot FIFO.
  always_ff @(posedge clk) begin
    if (rst) begin
      e2_req_valid <= 1'b0;
      e2_slot_valid <= 1'b0;
      e2_rsp_valid <= 1'b0;
    end else begin
      e2_req_valid <= e1_req_valid;
      e2_slot_valid <= e1_req_valid;
      e2_rsp_valid <= e1_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (e1_req_valid) begin
      e2_req_hdr <= e1_req_hdr;
      e2_index <= e1_index;
      e2_line <= e1_line;
      e2_lowest_hit <= lowest_hit;
      e2_any_hit <= |compare_hit;
      e2_delta <= compare_delta;
      e2_ahead_same <= e1_ahead_same;
      e2_victim <= way_pointer[e1_index];
    end
  end

  always_ff @(posedge clk) begin
    if (e1_rsp_valid) begin
      e2_rsp_hdr <= e1_rsp_hdr;
    end
  end

  // e3: way choice and slot encoding
  logic [15:0]             delta;
  logic                    compressed;
  logic [POINTER_BITS-1:0] victim;
  logic [POINTER_BITS-1:0] next_victim;
  logic [WAYS-1:0]         victim_way;
  logic [2:0]              way_number;

  always_comb begin
    delta = '0;
    for (int w = 0; w < WAYS; w++) begin
      delta = delta | (e2_lowest_hit[w] ? e2_delta[w] : 16'h0000);
    end
  end

  assign compressed = compress_enable & e2_any_hit;

  // A miss one cycle ahead on this stream writes its pointer after this
  // request has read it, so its next victim is used instead.
  assign victim = (e2_ahead_same & e3_allocated) ? e3_next_victim : e2_victim;
  assign next_victim = (victim == LAST_WAY) ? '0 : victim + 1'b1;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      victim_way[w] = (victim == POINTER_BITS'(w));
    end
  end

  assign chosen = compressed ? e2_lowest_hit : victim_way;

  always_comb begin
    way_number = '0;
    for (int w = 0; w < WAYS; w++) begin
      way_number = way_number | (chosen[w] ? 3'(w) : 3'd0);
    end
  end

  assign slot_req_valid = e2_slot_valid;
  assign slot_req_full = ~compressed;
  assign slot_req_first = compressed ? {e2_req_hdr[95:57], e2_req_hdr[5:0], delta, way_number} : e2_req_hdr[63:0];
  assign slot_req_second = {29'b0, way_number, e2_req_hdr[95:64]};
  assign slot_rsp_valid = e2_rsp_valid;
  assign slot_rsp = {16'b0, e2_rsp_hdr};

  // state updates
  logic [WAYS-1:0] stream_valid;

  assign stream_valid = way_valid[e2_index];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 64; s++) begin
        way_valid[s] <= '0;
        way_pointer[s] <= '0;
      end
    end else if (e2_req_valid) begin
      way_valid[e2_index] <= stream_valid | chosen;
      if (!compressed) begin
        way_pointer[e2_index] <= next_victim;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      e3_valid <= 1'b0;
    end else begin
      e3_valid <= e2_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (e2_req_valid) begin
      e3_index <= e2_index;
      e3_line <= e2_line;
      e3_way <= chosen;
      e3_allocated <= ~compressed;
      e3_next_victim <= next_victim;
    end
  end

  always_ff @(posedge clk) begin
    if (e3_valid) begin
      e4_way <= e3_way;
    end
  end

  assign hit_event = e3_valid & ~e3_allocated;

  // hazard checks
  for (genvar w = 0; w < WAYS; w++) begin : g_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      $past(e0_req_valid && ram_write_enable[w] && (e0_index == e3_index)) -> (bypass_near[w] || bypass_far[w]));
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (e2_req_valid && compressed) -> ((chosen & stream_valid) != '0));

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (e2_req_valid && !compressed && e2_ahead_same && e3_allocated) -> (chosen != e3_way));

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (e2_req_valid && e2_ahead_same) -> (e3_valid && (e3_index == e2_index)));

  logic [WAYS*13-1:0] unused_word_bits;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      unused_word_bits[13*w +: 13] = ram_read_data[64*w+51 +: 13];
    end
  end

endmodule
