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
  logic                    e1_near_same;
  logic                    e1_far_same;
  logic                    e2_req_valid;
  logic                    e2_rsp_valid;
  logic [95:0]             e2_req_hdr;
  logic [47:0]             e2_rsp_hdr;
  logic [WAYS-1:0]         e2_hit;
  logic [15:0]             e2_delta [WAYS];
  logic                    e2_ahead_same;
  logic                    e2_ahead_hit;
  logic [15:0]             e2_ahead_delta;
  logic [POINTER_BITS-1:0] e2_victim;
  logic                    e3_valid;
  logic [5:0]              e3_index;
  logic [50:0]             e3_line;
  logic [WAYS-1:0]         e3_way;
  logic                    e3_allocated;
  logic [POINTER_BITS-1:0] e3_next_victim;
  logic [50:0]             e4_line;
  logic [WAYS-1:0]         e4_way;

  // per-stream state
  logic [WAYS-1:0]         way_valid [64];
  logic [POINTER_BITS-1:0] way_pointer [64];

  logic [WAYS*64-1:0] ram_read_data;
  logic [WAYS-1:0]    ram_write_enable;

  logic [5:0]  e0_index;
  logic [5:0]  e1_index;
  logic [50:0] e1_line;
  logic [5:0]  e2_index;
  logic [50:0] e2_line;

  assign e0_index = e0_req_hdr[62:57];
  assign e1_index = e1_req_hdr[62:57];
  assign e1_line = e1_req_hdr[56:6];
  assign e2_index = e2_req_hdr[62:57];
  assign e2_line = e2_req_hdr[56:6];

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

  // The stream matches for the bypass are registered a cycle early, which
  // leaves only the way bits to decode in the compare cycle.
  always_ff @(posedge clk) begin
    if (e0_req_valid) begin
      e1_req_hdr <= e0_req_hdr;
      e1_present <= way_valid[e0_index];
      e1_near_same <= e2_req_valid & (e2_index == e0_index);
      e1_far_same <= e3_valid & (e3_index == e0_index);
    end
  end

  always_ff @(posedge clk) begin
    if (e0_rsp_valid) begin
      e1_rsp_hdr <= e0_rsp_hdr;
    end
  end

  // delta range check
  function automatic logic in_delta_range(input logic [35:0] high_bits);
    return (high_bits == '0) | (high_bits == '1);
  endfunction

  // e2: compare against each way and against the requests ahead
  logic [50:0]     way_difference [WAYS];
  logic [50:0]     near_difference;
  logic [50:0]     far_difference;
  logic [50:0]     ahead_difference;
  logic            ahead_same;
  logic [WAYS-1:0] bypass_near;
  logic [WAYS-1:0] bypass_far;
  logic [WAYS-1:0] compare_hit;
  logic [15:0]     compare_delta [WAYS];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_difference[w] = e1_line - ram_read_data[64*w +: 51];
    end
  end

  assign near_difference = e1_line - e3_line;
  assign far_difference = e1_line - e4_line;
  assign ahead_difference = e1_line - e2_line;

  // The update two requests ahead has not reached the memory yet, and the one
  // three ahead is written at the edge that read this word, so their
  // differences replace the memory's. Each is subtracted once for all ways,
  // which keeps the way select behind the subtractors.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      bypass_near[w] = e1_near_same & e3_way[w];
      bypass_far[w] = e1_far_same & e4_way[w];
      if (bypass_near[w]) begin
        compare_hit[w] = in_delta_range(near_difference[50:15]);
        compare_delta[w] = near_difference[15:0];
      end else if (bypass_far[w]) begin
        compare_hit[w] = in_delta_range(far_difference[50:15]);
        compare_delta[w] = far_difference[15:0];
      end else begin
        compare_hit[w] = e1_present[w] & in_delta_range(way_difference[w][50:15]);
        compare_delta[w] = way_difference[w][15:0];
      end
    end
  end

  assign ahead_same = e2_req_valid & (e2_index == e1_index);

  always_ff @(posedge clk) begin
    if (rst) begin
      e2_req_valid <= 1'b0;
      e2_rsp_valid <= 1'b0;
    end else begin
      e2_req_valid <= e1_req_valid;
      e2_rsp_valid <= e1_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (e1_req_valid) begin
      e2_req_hdr <= e1_req_hdr;
      e2_hit <= compare_hit;
      e2_delta <= compare_delta;
      e2_ahead_same <= ahead_same;
      e2_ahead_hit <= in_delta_range(ahead_difference[50:15]);
      e2_ahead_delta <= ahead_difference[15:0];
      e2_victim <= way_pointer[e1_index];
    end
  end

  always_ff @(posedge clk) begin
    if (e1_rsp_valid) begin
      e2_rsp_hdr <= e1_rsp_hdr;
    end
  end

  // e3: way choice and slot encoding
  logic [WAYS-1:0]         replaced;
  logic [WAYS-1:0]         hit;
  logic [WAYS-1:0]         lowest_hit;
  logic [15:0]             way_delta [WAYS];
  logic [15:0]             delta;
  logic                    compressed;
  logic [POINTER_BITS-1:0] victim;
  logic [POINTER_BITS-1:0] next_victim;
  logic [WAYS-1:0]         victim_way;
  logic [WAYS-1:0]         chosen;
  logic [2:0]              way_number;

  // The request ahead on this stream chooses its way one cycle after this
  // compare, so its result replaces the compare of that way.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      replaced[w] = e2_ahead_same & e3_way[w];
      hit[w] = replaced[w] ? e2_ahead_hit : e2_hit[w];
      way_delta[w] = replaced[w] ? e2_ahead_delta : e2_delta[w];
    end
  end

  always_comb begin
    lowest_hit = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (hit[w]) begin
        lowest_hit = '0;
        lowest_hit[w] = 1'b1;
      end
    end
  end

  always_comb begin
    delta = '0;
    for (int w = 0; w < WAYS; w++) begin
      delta = delta | (lowest_hit[w] ? way_delta[w] : 16'h0000);
    end
  end

  assign compressed = compress_enable & (|hit);

  // A miss one cycle ahead on this stream writes its pointer after this
  // request has read it, so its next victim is used instead.
  assign victim = (e2_ahead_same & e3_allocated) ? e3_next_victim : e2_victim;
  assign next_victim = (victim == LAST_WAY) ? '0 : victim + 1'b1;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      victim_way[w] = (victim == POINTER_BITS'(w));
    end
  end

  assign chosen = compressed ? lowest_hit : victim_way;

  always_comb begin
    way_number = '0;
    for (int w = 0; w < WAYS; w++) begin
      way_number = way_number | (chosen[w] ? 3'(w) : 3'd0);
    end
  end

  assign slot_req_valid = e2_req_valid;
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
      e4_line <= e3_line;
      e4_way <= e3_way;
    end
  end

  assign hit_event = e3_valid & ~e3_allocated;

  // hazard checks
  for (genvar w = 0; w < WAYS; w++) begin : g_check
    assert property (@(posedge clk) disable iff (rst)
      $past(e0_req_valid && ram_write_enable[w] && (e0_index == e3_index)) -> (bypass_near[w] || bypass_far[w]));
  end

  assert property (@(posedge clk) disable iff (rst)
    (e2_req_valid && compressed) -> ((chosen & stream_valid) != '0));

  assert property (@(posedge clk) disable iff (rst)
    (e2_req_valid && !compressed && e2_ahead_same && e3_allocated) -> (chosen != e3_way));

  assert property (@(posedge clk) disable iff (rst)
    (e2_req_valid && e2_ahead_same) -> (e3_valid && (e3_index == e2_index)));

  logic [WAYS*13-1:0] unused_word_bits;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      unused_word_bits[13*w +: 13] = ram_read_data[64*w+51 +: 13];
    end
  end

endmodule
