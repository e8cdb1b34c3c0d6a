module harness #(
  parameter int LIMIT
) (
  input logic       clk,
  input logic       fab_req_valid,
  input logic       fab_rsp_valid,
  input logic       choose_full,
  input logic [3:1] other_push,
  input logic       dl_tx_ready
);

  // reset
  logic [1:0] age = 2'd0;
  logic       rst;

  always_ff @(posedge clk) if (age != 2'd3) age <= age + 2'd1;
  assign rst = age != 2'd3;

  // fabric interface of slice 0
  logic [9:0]  request_fits;
  logic [9:0]  response_fits;
  logic        e0_req_valid;
  logic        e0_rsp_valid;
  logic        e1_req_valid;
  logic        e1_rsp_valid;
  logic        e2_req_valid;
  logic        e2_rsp_valid;
  logic [95:0] e0_req_hdr;
  logic [47:0] e0_rsp_hdr;
  logic        fab_req_ready;
  logic        fab_rsp_ready;
  logic        fab_rx_req_valid;
  logic        fab_rx_rsp_valid;
  logic [95:0] fab_rx_req_hdr;
  logic [47:0] fab_rx_rsp_hdr;

  mel_fab_if u_fab_if (
    .clk(clk), .rst_n(!rst), .rst(rst),
    .fab_req_valid(fab_req_valid), .fab_req_ready(fab_req_ready), .fab_req_hdr(96'd0),
    .fab_rsp_valid(fab_rsp_valid), .fab_rsp_ready(fab_rsp_ready), .fab_rsp_hdr(48'd0),
    .fab_rx_req_valid(fab_rx_req_valid), .fab_rx_req_hdr(fab_rx_req_hdr),
    .fab_rx_rsp_valid(fab_rx_rsp_valid), .fab_rx_rsp_hdr(fab_rx_rsp_hdr),
    .request_fits(request_fits), .response_fits(response_fits),
    .e1_req_valid(e1_req_valid), .e1_rsp_valid(e1_rsp_valid),
    .e0_req_valid(e0_req_valid), .e0_req_hdr(e0_req_hdr),
    .e0_rsp_valid(e0_rsp_valid), .e0_rsp_hdr(e0_rsp_hdr),
    .rx_req_valid(1'b0), .rx_req_hdr(96'd0), .rx_rsp_valid(1'b0), .rx_rsp_hdr(48'd0)
  );

  // The compressor is reduced to the valid bits of its stages E1 and E2, and
  // choose_full picks the slot kind of each request freely.
  always_ff @(posedge clk) begin
    if (rst) begin
      e1_req_valid <= 1'b0;
      e1_rsp_valid <= 1'b0;
      e2_req_valid <= 1'b0;
      e2_rsp_valid <= 1'b0;
    end else begin
      e1_req_valid <= e0_req_valid;
      e1_rsp_valid <= e0_rsp_valid;
      e2_req_valid <= e1_req_valid;
      e2_rsp_valid <= e1_rsp_valid;
    end
  end

  // packer of slice 0
  logic         sp_valid0;
  logic [20:0]  sp_kind0;
  logic [447:0] sp_slots0;
  logic [3:0]   sp_tx_credit;

  mel_tx_pack u_pack (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .slot_req_valid(e2_req_valid), .slot_req_full(choose_full),
    .slot_req_first(64'd0), .slot_req_second(64'd0),
    .slot_rsp_valid(e2_rsp_valid), .slot_rsp(64'd0),
    .request_fits(request_fits), .response_fits(response_fits),
    .sp_tx_valid(sp_valid0), .sp_tx_kind(sp_kind0), .sp_tx_slots(sp_slots0),
    .sp_tx_credit(sp_tx_credit[0])
  );

  // slices 1 to 3 push at will into a free landing entry
  logic [1:0] other_held [4];
  logic [3:0] sp_tx_valid;

  always_comb begin
    sp_tx_valid[0] = sp_valid0;
    for (int k = 1; k < 4; k++) begin
      sp_tx_valid[k] = other_push[k] && !rst && (other_held[k] - 2'(sp_tx_credit[k]) < 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 1; k < 4; k++) begin
      if (rst) other_held[k] <= '0;
      else other_held[k] <= other_held[k] - 2'(sp_tx_credit[k]) + 2'(sp_tx_valid[k]);
    end
  end

  // arbiter and dl_tx_*
  logic         dl_tx_valid;
  logic [511:0] dl_tx_data;
  logic         tx_taken;

  mel_tx_arb u_arb (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .sp_tx_valid(sp_tx_valid),
    .sp_tx_kind({63'd0, sp_kind0}), .sp_tx_slots({1344'd0, sp_slots0}),
    .sp_tx_credit(sp_tx_credit),
    .dl_tx_valid(dl_tx_valid), .dl_tx_ready(dl_tx_ready), .dl_tx_data(dl_tx_data),
    .tx_taken(tx_taken)
  );

  // The output register holds a half-flit of slice 0 from the cycle after its
  // pop, when sp_tx_credit[0] is high, until dl_tx_ready takes it.
  logic held0 = 1'b0;
  logic holds0;
  logic taken0;

  assign holds0 = sp_tx_credit[0] || held0;
  assign taken0 = dl_tx_valid && dl_tx_ready && holds0;
  always_ff @(posedge clk) held0 <= !rst && holds0 && !(dl_tx_valid && dl_tx_ready);

  // Largest 2h - n over the windows that end at this cycle, with h the half-flits
  // of slice 0 taken in a window of n cycles. An empty window counts as 0.
  logic [4:0] excess = '0;
  logic [5:0] next_excess;

  assign next_excess = {1'b0, excess} + (taken0 ? 6'd2 : 6'd0);

  always_ff @(posedge clk) begin
    if (rst) excess <= '0;
    else if (next_excess == 6'd0) excess <= '0;
    else excess <= 5'(next_excess - 6'd1);
  end

  always_comb if (!rst) assert (excess <= 5'(LIMIT));

endmodule
