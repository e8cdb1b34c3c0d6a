module rx_decode_miter #(
  parameter int WAYS = 4,
  parameter bit DELIVERED_ONLY = 1'b1
) (
  input logic         clk,
  input logic         reset_request,
  input logic         head0_valid,
  input logic [20:0]  head0_kind,
  input logic [447:0] head0_slots,
  input logic         head1_valid,
  input logic [20:0]  head1_kind,
  input logic [447:0] head1_slots,
  input logic [63:0]  way_read_word
);

  // reset for the first four edges, and at will later
  logic [2:0] age = '0;
  logic       started;
  logic       rst;

  assign started = age != '0;
  assign rst = reset_request || age < 3'd4;
  always_ff @(posedge clk) if (age < 3'd4) age <= age + 3'd1;

  // original and mutant on the same heads, each with the slice's receive
  // output registers
  logic [1:0]  pop [2];
  logic        rx_req_valid [2];
  logic [95:0] rx_req_hdr [2];
  logic        rx_rsp_valid [2];
  logic [47:0] rx_rsp_hdr [2];
  logic        protocol_event [2];
  logic        fab_rx_req_valid [2];
  logic [95:0] fab_rx_req_hdr [2];
  logic        fab_rx_rsp_valid [2];
  logic [47:0] fab_rx_rsp_hdr [2];

  mel_rx_decode #(
    .WAYS (WAYS)
  ) u_original (
    .clk            (clk),
    .rst            (rst),
    .head0_valid    (head0_valid),
    .head0_kind     (head0_kind),
    .head0_slots    (head0_slots),
    .head1_valid    (head1_valid),
    .head1_kind     (head1_kind),
    .head1_slots    (head1_slots),
    .pop            (pop[0]),
    .rx_req_valid   (rx_req_valid[0]),
    .rx_req_hdr     (rx_req_hdr[0]),
    .rx_rsp_valid   (rx_rsp_valid[0]),
    .rx_rsp_hdr     (rx_rsp_hdr[0]),
    .protocol_event (protocol_event[0])
  );

  mel_rx_decode_mutant #(
    .WAYS (WAYS)
  ) u_mutant (
    .clk            (clk),
    .rst            (rst),
    .head0_valid    (head0_valid),
    .head0_kind     (head0_kind),
    .head0_slots    (head0_slots),
    .head1_valid    (head1_valid),
    .head1_kind     (head1_kind),
    .head1_slots    (head1_slots),
    .pop            (pop[1]),
    .rx_req_valid   (rx_req_valid[1]),
    .rx_req_hdr     (rx_req_hdr[1]),
    .rx_rsp_valid   (rx_rsp_valid[1]),
    .rx_rsp_hdr     (rx_rsp_hdr[1]),
    .protocol_event (protocol_event[1])
  );

  for (genvar c = 0; c < 2; c++) begin : g_copy
    mel_fab_if u_fab_if (
      .clk              (clk),
      .rst_n            (!rst),
      .rst              (rst),
      .fab_req_valid    (1'b0),
      .fab_req_ready    (),
      .fab_req_hdr      (96'd0),
      .fab_rsp_valid    (1'b0),
      .fab_rsp_ready    (),
      .fab_rsp_hdr      (48'd0),
      .fab_rx_req_valid (fab_rx_req_valid[c]),
      .fab_rx_req_hdr   (fab_rx_req_hdr[c]),
      .fab_rx_rsp_valid (fab_rx_rsp_valid[c]),
      .fab_rx_rsp_hdr   (fab_rx_rsp_hdr[c]),
      .request_fits     (10'd0),
      .response_fits    (10'd0),
      .e1_req_valid     (1'b0),
      .e1_rsp_valid     (1'b0),
      .e0_req_valid     (),
      .e0_req_hdr       (),
      .e0_rsp_valid     (),
      .e0_rsp_hdr       (),
      .rx_req_valid     (rx_req_valid[c]),
      .rx_req_hdr       (rx_req_hdr[c]),
      .rx_rsp_valid     (rx_rsp_valid[c]),
      .rx_rsp_hdr       (rx_rsp_hdr[c])
    );
  end

  // Both copies power up in the same state.
  always_comb if (!started) begin
    assume (u_original.cursor == u_mutant.cursor);
    assume (u_original.a_request == u_mutant.a_request);
    assume (rx_rsp_valid[0] == rx_rsp_valid[1]);
    assume (u_original.b_request == u_mutant.b_request);
    assume (u_original.way_valid == u_mutant.way_valid);
    assume (rx_req_valid[0] == rx_req_valid[1]);
    assume (protocol_event[0] == protocol_event[1]);
    assume (u_original.c_update == u_mutant.c_update);
    assume (u_original.a_compressed == u_mutant.a_compressed);
    assume (u_original.a_full == u_mutant.a_full);
    assume (u_original.a_first == u_mutant.a_first);
    assume (u_original.a_second == u_mutant.a_second);
    assume (u_original.response_data == u_mutant.response_data);
    assume (u_original.b_compressed == u_mutant.b_compressed);
    assume (u_original.b_full == u_mutant.b_full);
    assume (u_original.b_way == u_mutant.b_way);
    assume (u_original.b_way_select == u_mutant.b_way_select);
    assume (u_original.b_delta == u_mutant.b_delta);
    assume (u_original.b_line == u_mutant.b_line);
    assume (u_original.b_offset == u_mutant.b_offset);
    assume (u_original.b_stream == u_mutant.b_stream);
    assume (u_original.b_upper == u_mutant.b_upper);
    assume (u_original.bypass_c == u_mutant.bypass_c);
    assume (u_original.bypass_d == u_mutant.bypass_d);
    assume (rx_req_hdr[0] == rx_req_hdr[1]);
    assume (u_original.c_way == u_mutant.c_way);
    assume (u_original.d_line == u_mutant.d_line);
    assume (u_original.way_data == u_mutant.way_data);
  end

  // slice ports, and the pop and error flag to the store and the registers
  always_comb if (started) begin
    assert (fab_rx_req_valid[0] == fab_rx_req_valid[1]);
    assert (fab_rx_req_hdr[0] == fab_rx_req_hdr[1]);
    assert (fab_rx_rsp_valid[0] == fab_rx_rsp_valid[1]);
    assert (fab_rx_rsp_hdr[0] == fab_rx_rsp_hdr[1]);
    assert (pop[0] == pop[1]);
    assert (protocol_event[0] == protocol_event[1]);
    assert (rx_req_valid[0] == rx_req_valid[1]);
    assert (rx_rsp_valid[0] == rx_rsp_valid[1]);
    assert (rx_rsp_hdr[0] == rx_rsp_hdr[1]);
    assert (!(rx_req_valid[0] || !DELIVERED_ONLY && !rst) || rx_req_hdr[0] == rx_req_hdr[1]);
  end

  // way memory ports, which the free memory model needs equal
  always_comb if (started) begin
    for (int w = 0; w < WAYS; w++) begin
      assert (u_original.read_enable[w] == u_mutant.read_enable[w]);
      assert (!u_original.read_enable[w] || u_original.a_first[30:25] == u_mutant.a_first[30:25]);
      assert ((u_original.c_update && u_original.c_way == 3'(w)) == (u_mutant.c_update && u_mutant.c_way == 3'(w)));
      assert (!(u_original.c_update && u_original.c_way == 3'(w)) || (u_original.c_index == u_mutant.c_index && u_original.c_line == u_mutant.c_line));
    end
  end

  // inductive strengthening
  // Every register but the update flag, the bypass selects and the header
  // pipeline holds the same in both copies. The mutant's extra update names a
  // way past WAYS, and a base taken through its bypass reaches only a request
  // whose base is not used or which is an error, whose header is never loaded.
  logic c_update_differs;
  logic bypass_c_differs;
  logic bypass_d_differs;
  logic base_unused;

  assign c_update_differs = u_original.c_update != u_mutant.c_update;
  assign bypass_c_differs = u_original.bypass_c != u_mutant.bypass_c;
  assign bypass_d_differs = u_original.bypass_d != u_mutant.bypass_d;
  assign base_unused = !u_original.b_request || u_original.b_full || u_original.b_way >= 3'(WAYS);

  always_comb begin
    assert (u_original.cursor == u_mutant.cursor);
    assert (u_original.a_request == u_mutant.a_request);
    assert (u_original.a_compressed == u_mutant.a_compressed);
    assert (u_original.a_full == u_mutant.a_full);
    assert (u_original.a_first == u_mutant.a_first);
    assert (u_original.a_second == u_mutant.a_second);
    assert (u_original.response_data == u_mutant.response_data);
    assert (u_original.b_request == u_mutant.b_request);
    assert (u_original.b_compressed == u_mutant.b_compressed);
    assert (u_original.b_full == u_mutant.b_full);
    assert (u_original.b_way == u_mutant.b_way);
    assert (u_original.b_way_select == u_mutant.b_way_select);
    assert (u_original.b_delta == u_mutant.b_delta);
    assert (u_original.b_line == u_mutant.b_line);
    assert (u_original.b_offset == u_mutant.b_offset);
    assert (u_original.b_stream == u_mutant.b_stream);
    assert (u_original.b_upper == u_mutant.b_upper);
    assert (u_original.way_valid == u_mutant.way_valid);
    assert (u_original.c_way == u_mutant.c_way);
    assert (u_original.way_data == u_mutant.way_data);
    assert (!c_update_differs || u_original.c_way >= 3'(WAYS));
    assert (!bypass_c_differs || base_unused);
    assert (!bypass_d_differs || base_unused);
    assert (rx_req_hdr[0] == rx_req_hdr[1]
            || !rx_req_valid[0] && !u_original.c_update && !u_mutant.c_update && !u_original.bypass_c && !u_mutant.bypass_c);
    assert (u_original.d_line == u_mutant.d_line || !u_original.bypass_d && !u_mutant.bypass_d);
  end

endmodule
