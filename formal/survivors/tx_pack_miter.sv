module tx_pack_miter #(
  parameter int RESET_CYCLES = 32
) (
  input logic        clk,
  input logic        reset_request,
  input logic        slot_req_valid,
  input logic        slot_req_full,
  input logic [63:0] slot_req_first,
  input logic [63:0] slot_req_second,
  input logic        slot_rsp_valid,
  input logic [63:0] slot_rsp,
  input logic        sp_tx_credit
);

  // core reset
  // A core reset is asserted from power-up and lasts at least 32 cycles
  // (interface document, section Resets), and its synchronized copy keeps that
  // length (specification, section Minimum lengths). arb_rst is the top's
  // register that resets the arbiter, and the slice's pin register takes rst
  // from the same stage one edge later.
  // RESET_CYCLES applies to every reset after the one at power-up.
  logic       started = 1'b0;
  logic       running = 1'b0;
  logic [5:0] reset_length = '0;
  logic [5:0] minimum_length;
  logic       arb_rst;
  logic       rst;

  assign minimum_length = running ? 6'(RESET_CYCLES) : 6'd32;
  assign arb_rst = !started || reset_request || (reset_length != '0 && reset_length < minimum_length);

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!arb_rst) running <= 1'b1;
    if (!arb_rst) reset_length <= '0;
    else if (reset_length != '1) reset_length <= reset_length + 6'd1;
    rst <= arb_rst;
  end

  // original and mutant on the same inputs
  logic [9:0]   request_fits [2];
  logic [9:0]   response_fits [2];
  logic         sp_tx_valid [2];
  logic [20:0]  sp_tx_kind [2];
  logic [447:0] sp_tx_slots [2];

  mel_tx_pack u_original (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .slot_req_valid  (slot_req_valid),
    .slot_req_full   (slot_req_full),
    .slot_req_first  (slot_req_first),
    .slot_req_second (slot_req_second),
    .slot_rsp_valid  (slot_rsp_valid),
    .slot_rsp        (slot_rsp),
    .request_fits    (request_fits[0]),
    .response_fits   (response_fits[0]),
    .sp_tx_valid     (sp_tx_valid[0]),
    .sp_tx_kind      (sp_tx_kind[0]),
    .sp_tx_slots     (sp_tx_slots[0]),
    .sp_tx_credit    (sp_tx_credit)
  );

  mel_tx_pack_mutant u_mutant (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .slot_req_valid  (slot_req_valid),
    .slot_req_full   (slot_req_full),
    .slot_req_first  (slot_req_first),
    .slot_req_second (slot_req_second),
    .slot_rsp_valid  (slot_rsp_valid),
    .slot_rsp        (slot_rsp),
    .request_fits    (request_fits[1]),
    .response_fits   (response_fits[1]),
    .sp_tx_valid     (sp_tx_valid[1]),
    .sp_tx_kind      (sp_tx_kind[1]),
    .sp_tx_slots     (sp_tx_slots[1]),
    .sp_tx_credit    (sp_tx_credit)
  );

  // Both copies power up in the same state, and all but the mutated register
  // stay equal.
  always_comb begin
    if (!started) begin
      assume (u_original.fifo == u_mutant.fifo);
      assume (u_original.head == u_mutant.head);
      assume (u_original.tail == u_mutant.tail);
      assume (u_original.count == u_mutant.count);
      assume (u_original.open_slot == u_mutant.open_slot);
      assume (u_original.open_count == u_mutant.open_count);
      assume (u_original.credit_in == u_mutant.credit_in);
      assume (u_original.credits == u_mutant.credits);
      assume (sp_tx_valid[0] == sp_tx_valid[1]);
      assume (sp_tx_kind[0] == sp_tx_kind[1]);
      assume (sp_tx_slots[0] == sp_tx_slots[1]);
    end
    assert (u_original.fifo == u_mutant.fifo);
    assert (u_original.head == u_mutant.head);
    assert (u_original.tail == u_mutant.tail);
    assert (u_original.count == u_mutant.count);
    assert (u_original.open_slot == u_mutant.open_slot);
    assert (u_original.open_count == u_mutant.open_count);
    assert (u_original.credit_in == u_mutant.credit_in);
    assert (u_original.credits == u_mutant.credits);
  end

  // The readies are compared once the slice's reset has acted, and the spine
  // outputs at every edge at which the landing fifo is out of reset and takes
  // them.
  logic slice_reset_seen = 1'b0;

  always_ff @(posedge clk) if (rst) slice_reset_seen <= 1'b1;

  always_comb if (slice_reset_seen) begin
    assert (request_fits[0] == request_fits[1]);
    assert (response_fits[0] == response_fits[1]);
  end

  always_comb if (!arb_rst) begin
    assert (sp_tx_valid[0] == sp_tx_valid[1]);
    assert (sp_tx_kind[0] == sp_tx_kind[1]);
    assert (sp_tx_slots[0] == sp_tx_slots[1]);
  end

endmodule
