module rx_store_miter #(
  parameter int ENTRIES = 30,
  parameter bit VERDICT_RULE = 1'b1
) (
  input logic       clk,
  input logic       reset_request,
  input logic       half_flit,
  input logic       header,
  input logic       verdict_free,
  input logic       verdict_good,
  input logic [1:0] pop
);

  // reset at the first edge, and at will later
  logic started = 1'b0;
  logic rst;

  assign rst = reset_request || !started;
  always_ff @(posedge clk) started <= 1'b1;

  // Nothing is delivered while the core is in reset. Half-flits arrive at most
  // one a cycle, first half then second half of each flit, and the verdict of
  // every flit follows its second half by exactly four cycles (interface
  // document, section Data-link receive). The flit end and the verdict reach
  // the slice through the same number of registers. A reset loses the flit
  // and the verdicts in flight.
  logic       in_flit;
  logic       first_half;
  logic [3:0] flit_ends;
  logic       sp_rx_valid;
  logic       sp_rx_flit_end;
  logic       sp_rx_verdict_valid;

  assign sp_rx_valid = half_flit && header && !rst;
  assign sp_rx_flit_end = half_flit && in_flit && !rst;
  assign sp_rx_verdict_valid = !rst && (VERDICT_RULE ? flit_ends[3] : verdict_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flit <= 1'b0;
      first_half <= 1'b0;
      flit_ends <= '0;
    end else begin
      in_flit <= in_flit ^ half_flit;
      first_half <= half_flit && !in_flit;
      flit_ends <= {flit_ends[2:0], sp_rx_flit_end};
    end
  end

  // original and mutant on the same inputs, with the data tied
  logic         head0_valid [2];
  logic [20:0]  head0_kind [2];
  logic [447:0] head0_slots [2];
  logic         head1_valid [2];
  logic [20:0]  head1_kind [2];
  logic [447:0] head1_slots [2];
  logic         overflow_event [2];
  logic         verdict_event [2];
  logic         bad_flit_event [2];

  mel_rx_store #(
    .ENTRIES (ENTRIES)
  ) u_original (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .sp_rx_valid         (sp_rx_valid),
    .sp_rx_flit_end      (sp_rx_flit_end),
    .sp_rx_kind          (21'd0),
    .sp_rx_slots         (448'd0),
    .sp_rx_verdict_valid (sp_rx_verdict_valid),
    .sp_rx_verdict_good  (verdict_good),
    .head0_valid         (head0_valid[0]),
    .head0_kind          (head0_kind[0]),
    .head0_slots         (head0_slots[0]),
    .head1_valid         (head1_valid[0]),
    .head1_kind          (head1_kind[0]),
    .head1_slots         (head1_slots[0]),
    .pop                 (pop),
    .overflow_event      (overflow_event[0]),
    .verdict_event       (verdict_event[0]),
    .bad_flit_event      (bad_flit_event[0])
  );

  mel_rx_store_mutant #(
    .ENTRIES (ENTRIES)
  ) u_mutant (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .sp_rx_valid         (sp_rx_valid),
    .sp_rx_flit_end      (sp_rx_flit_end),
    .sp_rx_kind          (21'd0),
    .sp_rx_slots         (448'd0),
    .sp_rx_verdict_valid (sp_rx_verdict_valid),
    .sp_rx_verdict_good  (verdict_good),
    .head0_valid         (head0_valid[1]),
    .head0_kind          (head0_kind[1]),
    .head0_slots         (head0_slots[1]),
    .head1_valid         (head1_valid[1]),
    .head1_kind          (head1_kind[1]),
    .head1_slots         (head1_slots[1]),
    .pop                 (pop),
    .overflow_event      (overflow_event[1]),
    .verdict_event       (verdict_event[1]),
    .bad_flit_event      (bad_flit_event[1])
  );

  // The decoder pops only released heads, head0 first (specification,
  // section Receive pipeline).
  always_comb assume (pop == 2'd0 || (pop == 2'd1 && head0_valid[0]) || (pop == 2'd2 && head0_valid[0] && head1_valid[0]));

  // ports
  always_comb if (started) begin
    assert (head0_valid[0] == head0_valid[1]);
    assert (head1_valid[0] == head1_valid[1]);
    assert (overflow_event[0] == overflow_event[1]);
    assert (verdict_event[0] == verdict_event[1]);
    assert (bad_flit_event[0] == bad_flit_event[1]);
    assert (!head0_valid[0] || (head0_kind[0] == head0_kind[1] && head0_slots[0] == head0_slots[1]));
    assert (!head1_valid[0] || (head1_kind[0] == head1_kind[1] && head1_slots[0] == head1_slots[1]));
  end

  // control behind the data path: entry writes and frees, and the selects of
  // every released entry and head
  always_comb if (started) begin
    assert (u_original.busy == u_mutant.busy);
    assert (u_original.release_fill == u_mutant.release_fill);
    for (int k = 0; k < 6; k++) begin
      assert (u_original.candidate_valid[k] == u_mutant.candidate_valid[k]);
      assert (!u_original.candidate_valid[k] || u_original.candidate_select[k] == u_mutant.candidate_select[k]);
    end
    for (int j = 0; j < 7; j++) begin
      assert (!head0_valid[0] || u_original.head0_select[j] == u_mutant.head0_select[j]);
    end
    for (int j = 0; j < 2; j++) begin
      assert (!head1_valid[0] || u_original.head1_select[j] == u_mutant.head1_select[j]);
    end
  end

  // inductive strengthening
  // Every register but the record pointer and the records holds the same in
  // both copies. The mutant's pointer is the original's plus 0 or 2, swapping
  // at each edge. A pending record stands in the mutant's slot that its
  // pointer named at the write, so it is shifted by 2 from where the pointer
  // now points when it was written an odd number of edges ago.
  if (VERDICT_RULE) begin : g_strengthen
    localparam int INDEX_BITS = $clog2(ENTRIES);

    logic [3:0] pending;
    logic [2:0] pending_count;
    logic [1:0] shift_now;
    logic [1:0] shift [4];

    // position in the release queue, as the store steps its pointers
    function automatic logic [INDEX_BITS-1:0] queued(logic [INDEX_BITS-1:0] read, int position);
      logic [INDEX_BITS+1:0] sum;
      sum = (INDEX_BITS+2)'(read) + (INDEX_BITS+2)'(position);
      return sum >= (INDEX_BITS+2)'(ENTRIES) ? INDEX_BITS'(sum - (INDEX_BITS+2)'(ENTRIES)) : INDEX_BITS'(sum);
    endfunction

    // pending flits, oldest first: flit ends 5, 4, 3 and 2 cycles ago
    assign pending = {u_original.verdict_valid, flit_ends[3:1]};
    assign shift_now = u_mutant.record_read - u_original.record_read;

    always_comb begin
      pending_count = '0;
      shift = '{default: '0};
      for (int age = 3; age >= 0; age--) begin
        if (pending[age]) begin
          shift[pending_count[1:0]] = age % 2 == 0 ? shift_now ^ 2'b10 : shift_now;
          pending_count = pending_count + 3'd1;
        end
      end
    end

    // Every busy entry is named exactly once: by the open flit, a pending
    // record or the release queue, whose first four are the head selects.
    logic [ENTRIES-1:0] named;
    logic [7:0]         names;
    logic               names_in_range;
    logic               named_twice;

    localparam int NAMES = 2 + 8 + ENTRIES;

    logic                  name_valid [NAMES];
    logic [INDEX_BITS-1:0] name_index [NAMES];

    always_comb begin
      for (int j = 0; j < 2; j++) begin
        name_valid[j] = 2'(j) < u_original.open_count;
        name_index[j] = u_original.open_index[j];
      end
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 2; j++) begin
          name_valid[2 + 2*i + j] = 3'(i) < u_original.record_fill
                                    && 2'(j) < u_original.record_count[u_original.record_read + 2'(i)];
          name_index[2 + 2*i + j] = u_original.record_index[u_original.record_read + 2'(i)][j];
        end
      end
      for (int i = 0; i < ENTRIES; i++) begin
        name_valid[10 + i] = (INDEX_BITS+1)'(i) < u_original.release_fill;
        name_index[10 + i] = u_original.release_index[queued(u_original.release_read, i)];
      end

      named = '0;
      names = '0;
      names_in_range = 1'b1;
      named_twice = 1'b0;
      for (int i = 0; i < 4; i++) begin
        names_in_range = names_in_range
                         && (3'(i) >= u_original.record_fill || u_original.record_count[u_original.record_read + 2'(i)] != 2'd3);
      end
      for (int n = 0; n < NAMES; n++) begin
        if (name_valid[n]) begin
          named_twice = named_twice || (named & (ENTRIES'(1) << name_index[n])) != '0;
          named = named | (ENTRIES'(1) << name_index[n]);
          names = names + 8'd1;
          names_in_range = names_in_range && name_index[n] < INDEX_BITS'(ENTRIES);
        end
      end
    end

    always_comb if (started) begin
      assert (names_in_range);
      assert (!named_twice);
      assert ((named & ~u_original.busy) == '0);
      assert (names == 8'(u_original.occupancy));
      assert (u_original.release_fill <= (INDEX_BITS+1)'(ENTRIES));
      assert (u_original.head0_valid == (u_original.release_fill != '0));
      assert (u_original.head1_valid == (u_original.release_fill > (INDEX_BITS+1)'(1)));
      for (int n = 0; n < 4; n++) begin
        assert ((INDEX_BITS+1)'(n) >= u_original.release_fill
                || u_original.head_select[n] == ENTRIES'(1) << u_original.release_index[queued(u_original.release_read, n)]);
      end
      for (int j = 0; j < 7; j++) begin
        assert (!u_original.head0_valid || u_original.head0_select[j] == u_original.head_select[0]);
      end
      for (int j = 0; j < 2; j++) begin
        assert (!u_original.head1_valid || u_original.head1_select[j] == u_original.head_select[1]);
      end
    end

    always_comb if (started) begin
      assert (u_original.arrival_valid == u_mutant.arrival_valid);
      assert (u_original.arrival_flit_end == u_mutant.arrival_flit_end);
      assert (u_original.arrival_flit_end == flit_ends[0]);
      assert (u_original.verdict_valid == u_mutant.verdict_valid);
      assert (u_original.verdict_good == u_mutant.verdict_good);
      assert (u_original.open_count == u_mutant.open_count);
      assert (u_original.open_held == u_mutant.open_held);
      for (int j = 0; j < 2; j++) begin
        assert (2'(j) >= u_original.open_count || u_original.open_index[j] == u_mutant.open_index[j]);
      end

      // the halves of a flit come one at a time, so no two flit ends are adjacent
      assert ((flit_ends & (flit_ends >> 1)) == '0);
      assert (!(u_original.verdict_valid && flit_ends[3]));
      assert (!(flit_ends[0] && in_flit));
      assert (u_original.open_count <= 2'd1);
      assert (!first_half || in_flit);
      assert (!u_original.arrival_valid || first_half || flit_ends[0]);
      assert ((in_flit || flit_ends[0]) && !first_half || (u_original.open_count == '0 && !u_original.open_held));

      assert (u_original.record_fill == u_mutant.record_fill);
      assert (u_original.record_fill == pending_count);
      assert (!shift_now[0]);
      for (int i = 0; i < 4; i++) begin
        if (3'(i) < u_original.record_fill) begin
          assert (u_original.record_count[u_original.record_read + 2'(i)]
                  == u_mutant.record_count[u_original.record_read + 2'(i) + shift[i]]);
          assert (u_original.record_held[u_original.record_read + 2'(i)]
                  == u_mutant.record_held[u_original.record_read + 2'(i) + shift[i]]);
          for (int j = 0; j < 2; j++) begin
            assert (2'(j) >= u_original.record_count[u_original.record_read + 2'(i)]
                    || u_original.record_index[u_original.record_read + 2'(i)][j]
                       == u_mutant.record_index[u_original.record_read + 2'(i) + shift[i]][j]);
          end
        end
      end

      assert (u_original.release_read == u_mutant.release_read);
      assert (u_original.release_read4 == u_mutant.release_read4);
      assert (u_original.release_read5 == u_mutant.release_read5);
      assert (u_original.release_read < INDEX_BITS'(ENTRIES));
      assert (u_original.release_read4 == queued(u_original.release_read, 4));
      assert (u_original.release_read5 == queued(u_original.release_read, 5));
      for (int i = 0; i < ENTRIES; i++) begin
        if ((INDEX_BITS+1)'(i) < u_original.release_fill) begin
          assert (u_original.release_index[queued(u_original.release_read, i)]
                  == u_mutant.release_index[queued(u_original.release_read, i)]);
        end
      end
      for (int n = 0; n < 4; n++) begin
        assert ((INDEX_BITS+1)'(n) >= u_original.release_fill || u_original.head_select[n] == u_mutant.head_select[n]);
      end
    end
  end

endmodule
