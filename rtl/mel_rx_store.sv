module mel_rx_store #(
  parameter int ENTRIES = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         sp_rx_valid,
  input  logic         sp_rx_flit_end,
  input  logic [20:0]  sp_rx_kind,
  input  logic [447:0] sp_rx_slots,
  input  logic         sp_rx_verdict_valid,
  input  logic         sp_rx_verdict_good,
  output logic         head0_valid,
  output logic [20:0]  head0_kind,
  output logic [447:0] head0_slots,
  output logic         head1_valid,
  output logic [20:0]  head1_kind,
  output logic [447:0] head1_slots,
  input  logic [1:0]   pop,
  output logic         overflow_event,
  output logic         verdict_event,
  output logic         bad_flit_event
);

  localparam int INDEX_BITS = $clog2(ENTRIES);
  // a verdict trails its flit end by four cycles, so four records cover even
  // a flit end at every cycle
  localparam int RECORDS = 4;

  typedef logic [INDEX_BITS-1:0] index_t;

  function automatic index_t step(index_t index, logic [INDEX_BITS:0] amount);
    logic [INDEX_BITS+1:0] sum;
    sum = (INDEX_BITS+2)'(index) + (INDEX_BITS+2)'(amount);
    if (sum >= (INDEX_BITS+2)'(ENTRIES)) begin
      step = INDEX_BITS'(sum - (INDEX_BITS+2)'(ENTRIES));
    end else begin
      step = sum[INDEX_BITS-1:0];
    end
  endfunction

  // input registers
  logic         arrival_clk;
  logic         arrival_valid;
  logic         arrival_flit_end;
  logic [20:0]  arrival_kind;
  logic [447:0] arrival_slots;
  logic         verdict_valid;
  logic         verdict_good;

  mel_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (sp_rx_valid),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_valid    <= 1'b0;
      arrival_flit_end <= 1'b0;
      verdict_valid    <= 1'b0;
    end else begin
      arrival_valid    <= sp_rx_valid;
      arrival_flit_end <= sp_rx_flit_end;
      verdict_valid    <= sp_rx_verdict_valid;
    end
  end

  always_ff @(posedge clk) begin
    verdict_good <= sp_rx_verdict_good;
  end

  always_ff @(posedge arrival_clk) begin
    arrival_kind  <= sp_rx_kind;
    arrival_slots <= sp_rx_slots;
  end

  // entry allocation
  // entries are taken from a free list rather than a ring, so that a bad
  // verdict frees its entries at once and never leaves them waiting behind
  // a released entry that drains slowly
  logic [ENTRIES-1:0] busy;
  logic [ENTRIES-1:0] free_entries;
  logic [ENTRIES-1:0] lowest_free;
  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] judged_entries;
  logic [ENTRIES-1:0] skip_free;
  logic [ENTRIES-1:0] pop_free;
  index_t             write_index;
  logic               store_full;
  logic               store_write;

  assign free_entries = ~busy;
  assign lowest_free = free_entries & (~free_entries + 1'b1);
  assign store_full = busy == '1;
  assign store_write = arrival_valid && !store_full;
  assign overflow_event = arrival_valid && store_full;
  assign allocate = store_write ? lowest_free : '0;

  always_comb begin
    write_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (lowest_free[e]) begin
        write_index = INDEX_BITS'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
    end else begin
      busy <= (busy | allocate) & ~skip_free & ~pop_free;
    end
  end

  // entries
  logic [468:0] entry_data [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic         entry_clk;
    logic [468:0] entry_q;

    mel_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {arrival_kind, arrival_slots};
    end

    assign entry_data[e] = entry_q;
  end

  // open flit
  logic [1:0] open_count;
  logic       open_held;
  index_t     open_index [2];
  logic [1:0] closing_count;
  logic       closing_held;
  index_t     closing_index [2];

  assign closing_count = open_count + 2'(store_write);
  assign closing_held = open_held || arrival_valid;
  assign closing_index[0] = store_write && open_count == 2'd0 ? write_index : open_index[0];
  assign closing_index[1] = store_write && open_count == 2'd1 ? write_index : open_index[1];

  always_ff @(posedge clk) begin
    if (rst || arrival_flit_end) begin
      open_count <= '0;
      open_held  <= 1'b0;
    end else begin
      open_count <= closing_count;
      open_held  <= closing_held;
    end
  end

  always_ff @(posedge clk) begin
    open_index <= closing_index;
  end

  // flit records
  // a record lists the entries that its flit left in the store and notes
  // whether the flit carried a half-flit of this slice at all, so that a
  // dropped half-flit keeps the records in step with the verdicts
  logic [1:0] record_count [RECORDS];
  logic       record_held [RECORDS];
  index_t     record_index [RECORDS][2];
  logic [1:0] record_read;
  logic [2:0] record_fill;
  logic [1:0] record_write;
  logic       record_take;
  logic [1:0] judged_count;
  logic       judged_held;
  index_t     judged_index [2];
  logic [1:0] release_count;

  assign record_write = record_read + record_fill[1:0];
  assign record_take = verdict_valid && record_fill != 3'd0;
  assign judged_count = record_count[record_read];
  assign judged_held = record_held[record_read];
  assign judged_index = record_index[record_read];
  assign release_count = record_take && verdict_good ? judged_count : 2'd0;
  assign verdict_event = verdict_valid && record_fill == 3'd0;
  assign bad_flit_event = record_take && !verdict_good && judged_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_read <= '0;
      record_fill <= '0;
    end else begin
      record_read <= record_read + 2'(record_take);
      record_fill <= record_fill + 3'(arrival_flit_end) - 3'(record_take);
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_flit_end) begin
      record_count[record_write] <= closing_count;
      record_held[record_write]  <= closing_held;
      record_index[record_write] <= closing_index;
    end
  end

  always_comb begin
    judged_entries = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      judged_entries[e] = (judged_count != 2'd0 && judged_index[0] == INDEX_BITS'(e))
                     || (judged_count == 2'd2 && judged_index[1] == INDEX_BITS'(e));
    end
  end

  assign skip_free = record_take && !verdict_good ? judged_entries : '0;

  // release queue
  // released entries are queued by index, and the four oldest are also held
  // one-hot in head registers, the two oldest with their kinds, so that the
  // decoder starts each cycle from flops and its pop only steers the final
  // multiplexers
  // the queue is read only to refill the heads, through pointers of its own
  index_t              release_index [ENTRIES];
  index_t              release_read;
  index_t              release_read4;
  index_t              release_read5;
  logic [INDEX_BITS:0] release_fill;
  index_t              release_write;
  logic [ENTRIES-1:0]  head_select [4];

  assign release_write = step(release_read, release_fill);

  always_ff @(posedge clk) begin
    if (rst) begin
      release_read <= '0;
      release_read4 <= INDEX_BITS'(4);
      release_read5 <= INDEX_BITS'(5);
      release_fill <= '0;
    end else begin
      release_read <= step(release_read, (INDEX_BITS+1)'(pop));
      release_read4 <= step(release_read4, (INDEX_BITS+1)'(pop));
      release_read5 <= step(release_read5, (INDEX_BITS+1)'(pop));
      release_fill <= release_fill + (INDEX_BITS+1)'(release_count) - (INDEX_BITS+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (release_count != 2'd0) begin
      release_index[release_write] <= judged_index[0];
    end
    if (release_count == 2'd2) begin
      release_index[step(release_write, (INDEX_BITS+1)'(1))] <= judged_index[1];
    end
  end

  always_comb begin
    pop_free = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      pop_free[e] = (pop != 2'd0 && head_select[0][e]) || (pop == 2'd2 && head_select[1][e]);
    end
  end

  // next heads
  // candidate k is the k-th oldest released entry after this edge's releases
  // and before its pop, and the new heads are candidates pop to pop+3
  function automatic logic [ENTRIES-1:0] one_hot(index_t index);
    one_hot = '0;
    one_hot[index] = 1'b1;
  endfunction

  logic [ENTRIES-1:0] judged_select [2];
  logic [ENTRIES-1:0] queued_select [6];
  logic [ENTRIES-1:0] candidate_select [6];
  logic [5:0]         candidate_valid;
  logic [20:0]        candidate_kind [4];
  logic [1:0]         kept;
  logic [20:0]        read_a_kind;
  logic [20:0]        read_b_kind;
  logic [1:0]         pop_next;

  assign judged_select[0] = one_hot(judged_index[0]);
  assign judged_select[1] = one_hot(judged_index[1]);
  assign queued_select[0:3] = head_select;
  assign queued_select[4] = one_hot(release_index[release_read4]);
  assign queued_select[5] = one_hot(release_index[release_read5]);
  assign kept = release_fill > (INDEX_BITS+1)'(1) ? 2'd2 : release_fill[1:0];

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      candidate_valid[k] = (INDEX_BITS+2)'(k) < (INDEX_BITS+2)'(release_fill) + (INDEX_BITS+2)'(release_count);
      if ((INDEX_BITS+1)'(k) >= release_fill) begin
        candidate_select[k] = judged_select[(k - int'(release_fill)) % 2];
      end else begin
        candidate_select[k] = queued_select[k];
      end
    end
  end

  always_comb begin
    read_a_kind = '0;
    read_b_kind = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      read_a_kind = read_a_kind | ({21{candidate_select[3'(kept)][e]}} & entry_data[e][468:448]);
      read_b_kind = read_b_kind | ({21{candidate_select[3'(kept) + 3'd1][e]}} & entry_data[e][468:448]);
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (2'(k) == kept) begin
        candidate_kind[k] = read_a_kind;
      end else if (2'(k) > kept) begin
        candidate_kind[k] = read_b_kind;
      end else if (k == 0) begin
        candidate_kind[k] = head0_kind;
      end else begin
        candidate_kind[k] = head1_kind;
      end
    end
  end

  assign pop_next = pop + 2'd1;

  // the decoder pops at most two
  logic [ENTRIES-1:0] next_select [4];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      case (pop)
        2'd0:    next_select[n] = candidate_select[n];
        2'd1:    next_select[n] = candidate_select[n + 1];
        default: next_select[n] = candidate_select[n + 2];
      endcase
    end
  end

  // the two oldest heads are held once more for each slot that the decoder
  // reads, so that each copy has a small load
  // the decoder reads slots 1 and 2 of head1 only
  logic [ENTRIES-1:0] head0_select [7];
  logic [ENTRIES-1:0] head1_select [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      head0_valid <= 1'b0;
      head1_valid <= 1'b0;
      head_select <= '{default: ENTRIES'(1)};
      head0_select <= '{default: ENTRIES'(1)};
      head1_select <= '{default: ENTRIES'(1)};
    end else begin
      head0_valid <= candidate_valid[3'(pop)];
      head1_valid <= candidate_valid[3'(pop_next)];
      head_select <= next_select;
      head0_select <= '{default: next_select[0]};
      head1_select <= '{default: next_select[1]};
    end
  end

  always_ff @(posedge clk) begin
    head0_kind <= candidate_kind[pop];
    head1_kind <= candidate_kind[pop_next];
  end

  // head reads
  always_comb begin
    head0_slots = '0;
    head1_slots = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int j = 0; j < 7; j++) begin
        head0_slots[64*j +: 64] = head0_slots[64*j +: 64] | ({64{head0_select[j][e]}} & entry_data[e][64*j +: 64]);
        head1_slots[64*j +: 64] = head1_slots[64*j +: 64] | ({64{head1_select[j == 0 ? 0 : 1][e]}} & entry_data[e][64*j +: 64]);
      end
    end
  end

  // checks
  logic [INDEX_BITS:0] occupancy;

  always_comb begin
    occupancy = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      occupancy = occupancy + (INDEX_BITS+1)'(busy[e]);
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) 2'(head0_valid) + 2'(head1_valid) >= pop);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) head0_valid || !head1_valid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) ((skip_free | pop_free) & ~busy) == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (skip_free & pop_free) == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) release_fill <= occupancy);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) closing_count != 2'd3);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) record_fill < 3'(RECORDS) || record_take || !arrival_flit_end);
  assert property (@(posedge clk) ENTRIES >= 6);

endmodule
