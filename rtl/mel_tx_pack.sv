module mel_tx_pack (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         slot_req_valid,
  input  logic         slot_req_full,
  input  logic [63:0]  slot_req_first,
  input  logic [63:0]  slot_req_second,
  input  logic         slot_rsp_valid,
  input  logic [63:0]  slot_rsp,
  output logic [9:0]   request_fits,
  output logic [9:0]   response_fits,
  output logic         sp_tx_valid,
  output logic [20:0]  sp_tx_kind,
  output logic [447:0] sp_tx_slots,
  input  logic         sp_tx_credit
);

  localparam int DEPTH = 16;
  localparam logic [2:0] KIND_EMPTY = 3'd0;
  localparam logic [2:0] KIND_RESPONSE = 3'd1;
  localparam logic [2:0] KIND_COMPRESSED = 3'd2;
  localparam logic [2:0] KIND_FIRST = 3'd3;
  localparam logic [2:0] KIND_SECOND = 3'd4;

  // slot fifo, kind above content
  logic [66:0] fifo [DEPTH];
  logic [3:0]  head;
  logic [3:0]  tail;
  logic [4:0]  count;
  logic [66:0] open_slot [7];
  logic [2:0]  open_count;
  logic        credit_in;
  logic [1:0]  credits;

  // arriving slots, request first
  logic [66:0] lane [3];
  logic [2:0]  lane_enable;
  logic [1:0]  written;

  assign lane[0] = slot_req_valid ? {(slot_req_full ? KIND_FIRST : KIND_COMPRESSED), slot_req_first} : {KIND_RESPONSE, slot_rsp};
  assign lane[1] = slot_req_full ? {KIND_SECOND, slot_req_second} : {KIND_RESPONSE, slot_rsp};
  assign lane[2] = {KIND_RESPONSE, slot_rsp};

  // A request always writes two entries, so the choice of way stays out of
  // the enables. The spare entry after a compressed slot lies beyond the tail.
  assign lane_enable[0] = slot_req_valid | slot_rsp_valid;
  assign lane_enable[1] = slot_req_valid;
  assign lane_enable[2] = slot_req_valid & slot_rsp_valid;
  assign written = {1'b0, slot_req_valid & slot_req_full} + {1'b0, slot_req_valid} + {1'b0, slot_rsp_valid};

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int k = 0; k < 3; k++) begin
        if (lane_enable[k] && (4'(e) == 4'(tail + 4'(k)))) begin
          fifo[e] <= lane[k];
        end
      end
    end
  end

  // fifo window behind the open slots
  logic [3:0]  shift;
  logic [66:0] rotate [5][DEPTH];

  assign shift = head - {1'b0, open_count};

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      rotate[0][e] = fifo[e];
    end
    for (int level = 0; level < 4; level++) begin
      for (int e = 0; e < DEPTH; e++) begin
        rotate[level + 1][e] = shift[level] ? rotate[level][(e + (1 << level)) % DEPTH] : rotate[level][e];
      end
    end
  end

  // whole headers that fit
  logic [2:0] room;
  logic [2:0] fill;
  logic       closing;
  logic [7:0] split_at;
  logic       split;
  logic [2:0] take;

  assign room = 3'd7 - open_count;
  assign fill = (count < {2'b0, room}) ? count[2:0] : room;
  assign closing = (count >= {2'b0, room});

  always_comb begin
    split_at[0] = 1'b0;
    for (int k = 1; k < 8; k++) begin
      split_at[k] = (fifo[4'(head + 4'(k - 1))][66:64] == KIND_FIRST);
    end
  end

  assign split = closing & split_at[room];
  assign take = fill - {2'b0, split};

  // merge
  logic [66:0] merged [7];

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      if (3'(j) < open_count) begin
        merged[j] = open_slot[j];
      end else if ((3'(j) < open_count + fill) && !((j == 6) && split)) begin
        merged[j] = rotate[4][j];
      end else begin
        merged[j] = '0;
      end
    end
  end

  // push rule
  logic [2:0] credit_avail;
  logic       have_credit;
  logic       spare_credit;
  logic       holding;
  logic       push;

  assign credit_avail = {1'b0, credits} + {2'b0, credit_in};
  assign have_credit = (credits != 2'd0) | credit_in;
  assign spare_credit = (credit_avail >= 3'd2);
  assign holding = (open_count != 3'd0) | (count != 5'd0);
  assign push = have_credit & holding & (closing | spare_credit);

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      open_count <= '0;
      credit_in <= 1'b0;
      credits <= 2'd3;
    end else begin
      head <= head + {1'b0, take};
      tail <= tail + {2'b0, written};
      count <= count - {2'b0, take} + {3'b0, written};
      open_count <= push ? 3'd0 : open_count + take;
      credit_in <= sp_tx_credit;
      credits <= 2'(credit_avail - {2'b0, push});
    end
  end

  // open half-flit
  logic load_open;
  logic open_clk;

  assign load_open = ~push & (count != 5'd0);

  mel_clock_gate u_open_gate (
    .clk         (clk),
    .enable      (load_open),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  always_ff @(posedge open_clk) begin
    for (int j = 0; j < 7; j++) begin
      open_slot[j] <= merged[j];
    end
  end

  // spine output registers
  logic load_out;
  logic out_clk;

  assign load_out = push | rst;

  mel_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load_out),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      sp_tx_valid <= 1'b0;
    end else begin
      sp_tx_valid <= push;
    end
  end

  always_ff @(posedge out_clk) begin
    for (int j = 0; j < 7; j++) begin
      if (rst) begin
        sp_tx_kind[3*j +: 3] <= KIND_EMPTY;
        sp_tx_slots[64*j +: 64] <= '0;
      end else begin
        sp_tx_kind[3*j +: 3] <= merged[j][66:64];
        sp_tx_slots[64*j +: 64] <= merged[j][63:0];
      end
    end
  end

  // Fabric readies. A header accepted at the next edge is written to the fifo
  // four edges later, so room is kept for it and for every header ahead of it,
  // with each request counted as two slots. Only the slots that the next edge
  // is sure to move into the open half-flit are counted as leaving the fifo.
  // The fifo beyond six slots and the slots in flight may reach 13, which
  // leaves three slots for the next request and response, or 15 for the
  // response alone.
  // Counting the open half-flit with the fifo keeps the sum on registers. A push
  // sends seven of those slots (six when a pair is split), which raises the
  // limit. The slots in flight are counted beside the fabric pins, so each
  // count they can reach gets its own answer here.
  logic [1:0] incoming;
  logic [5:0] held;
  logic [5:0] request_limit;
  logic [5:0] response_limit;

  assign incoming = {slot_req_valid, slot_rsp_valid};
  assign held = {1'b0, count} + {3'b0, open_count} + {4'b0, incoming};

  always_comb begin
    if (!push) begin
      request_limit = 6'd19;
      response_limit = 6'd21;
    end else if (split) begin
      request_limit = 6'd25;
      response_limit = 6'd27;
    end else begin
      request_limit = 6'd26;
      response_limit = 6'd28;
    end
  end

  always_comb begin
    for (int s = 0; s < 10; s++) begin
      request_fits[s] = (held + 6'(s) <= request_limit);
      response_fits[s] = (held + 6'(s) <= response_limit);
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ({1'b0, count} - {3'b0, take} + {4'b0, slot_req_valid, 1'b0} + {5'b0, slot_rsp_valid}) <= 6'd16);

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    credit_avail <= 3'd3);

  for (genvar j = 0; j < 7; j++) begin : g_check
    if (j < 6) begin : g_pair
      assert property (@(posedge clk) disable iff (rst !== 1'b0)
        push -> ((merged[j][66:64] == KIND_FIRST) == (merged[j + 1][66:64] == KIND_SECOND)));
      assert property (@(posedge clk) disable iff (rst !== 1'b0)
        (push && (merged[j][66:64] == KIND_EMPTY)) -> (merged[j + 1][66:64] == KIND_EMPTY));
    end else begin : g_last
      assert property (@(posedge clk) disable iff (rst !== 1'b0)
        push -> (merged[j][66:64] != KIND_FIRST));
    end
  end

endmodule
