module mel_slice #(
  parameter int WAYS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         fab_req_valid,
  output logic         fab_req_ready,
  input  logic [95:0]  fab_req_hdr,
  input  logic         fab_rsp_valid,
  output logic         fab_rsp_ready,
  input  logic [47:0]  fab_rsp_hdr,
  output logic         fab_rx_req_valid,
  output logic [95:0]  fab_rx_req_hdr,
  output logic         fab_rx_rsp_valid,
  output logic [47:0]  fab_rx_rsp_hdr,
  output logic         sp_tx_valid,
  output logic [20:0]  sp_tx_kind,
  output logic [447:0] sp_tx_slots,
  input  logic         sp_tx_credit,
  input  logic         sp_rx_valid,
  input  logic         sp_rx_flit_end,
  input  logic [20:0]  sp_rx_kind,
  input  logic [447:0] sp_rx_slots,
  input  logic         sp_rx_verdict_valid,
  input  logic         sp_rx_verdict_good,
  input  logic         sp_cfg_valid,
  input  logic         sp_cfg_write,
  input  logic [7:0]   sp_cfg_addr,
  input  logic [31:0]  sp_cfg_wdata,
  output logic         sp_cfg_ack,
  output logic [31:0]  sp_cfg_rdata
);

  // reset
  logic rst;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  // scan chains are stitched by the flow
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // fabric ports
  logic [9:0]  request_fits;
  logic [9:0]  response_fits;
  logic        e1_req_valid;
  logic        e1_rsp_valid;
  logic        e0_req_valid;
  logic [95:0] e0_req_hdr;
  logic        e0_rsp_valid;
  logic [47:0] e0_rsp_hdr;
  logic        rx_req_valid;
  logic [95:0] rx_req_hdr;
  logic        rx_rsp_valid;
  logic [47:0] rx_rsp_hdr;

  mel_fab_if u_fab_if (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst              (rst),
    .fab_req_valid    (fab_req_valid),
    .fab_req_ready    (fab_req_ready),
    .fab_req_hdr      (fab_req_hdr),
    .fab_rsp_valid    (fab_rsp_valid),
    .fab_rsp_ready    (fab_rsp_ready),
    .fab_rsp_hdr      (fab_rsp_hdr),
    .fab_rx_req_valid (fab_rx_req_valid),
    .fab_rx_req_hdr   (fab_rx_req_hdr),
    .fab_rx_rsp_valid (fab_rx_rsp_valid),
    .fab_rx_rsp_hdr   (fab_rx_rsp_hdr),
    .request_fits     (request_fits),
    .response_fits    (response_fits),
    .e1_req_valid     (e1_req_valid),
    .e1_rsp_valid     (e1_rsp_valid),
    .e0_req_valid     (e0_req_valid),
    .e0_req_hdr       (e0_req_hdr),
    .e0_rsp_valid     (e0_rsp_valid),
    .e0_rsp_hdr       (e0_rsp_hdr),
    .rx_req_valid     (rx_req_valid),
    .rx_req_hdr       (rx_req_hdr),
    .rx_rsp_valid     (rx_rsp_valid),
    .rx_rsp_hdr       (rx_rsp_hdr)
  );

  // transmit
  logic        compress_enable;
  logic        slot_req_valid;
  logic        slot_req_full;
  logic [63:0] slot_req_first;
  logic [63:0] slot_req_second;
  logic        slot_rsp_valid;
  logic [63:0] slot_rsp;
  logic        tx_hit_event;

  mel_tx_compress #(
    .WAYS (WAYS)
  ) u_tx_compress (
    .clk             (clk),
    .rst             (rst),
    .compress_enable (compress_enable),
    .e0_req_valid    (e0_req_valid),
    .e0_req_hdr      (e0_req_hdr),
    .e0_rsp_valid    (e0_rsp_valid),
    .e0_rsp_hdr      (e0_rsp_hdr),
    .e1_req_valid    (e1_req_valid),
    .e1_rsp_valid    (e1_rsp_valid),
    .slot_req_valid  (slot_req_valid),
    .slot_req_full   (slot_req_full),
    .slot_req_first  (slot_req_first),
    .slot_req_second (slot_req_second),
    .slot_rsp_valid  (slot_rsp_valid),
    .slot_rsp        (slot_rsp),
    .hit_event       (tx_hit_event)
  );

  mel_tx_pack u_tx_pack (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .slot_req_valid  (slot_req_valid),
    .slot_req_full   (slot_req_full),
    .slot_req_first  (slot_req_first),
    .slot_req_second (slot_req_second),
    .slot_rsp_valid  (slot_rsp_valid),
    .slot_rsp        (slot_rsp),
    .request_fits    (request_fits),
    .response_fits   (response_fits),
    .sp_tx_valid     (sp_tx_valid),
    .sp_tx_kind      (sp_tx_kind),
    .sp_tx_slots     (sp_tx_slots),
    .sp_tx_credit    (sp_tx_credit)
  );

  // receive
  logic         head0_valid;
  logic [20:0]  head0_kind;
  logic [447:0] head0_slots;
  logic         head1_valid;
  logic [20:0]  head1_kind;
  logic [447:0] head1_slots;
  logic [1:0]   pop;
  logic         overflow_event;
  logic         verdict_event;
  logic         bad_flit_event;
  logic         protocol_event;

  // half-flit entries of the receive store (specification, section Receive store depth)
  mel_rx_store #(
    .ENTRIES (30)
  ) u_rx_store (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .sp_rx_valid         (sp_rx_valid),
    .sp_rx_flit_end      (sp_rx_flit_end),
    .sp_rx_kind          (sp_rx_kind),
    .sp_rx_slots         (sp_rx_slots),
    .sp_rx_verdict_valid (sp_rx_verdict_valid),
    .sp_rx_verdict_good  (sp_rx_verdict_good),
    .head0_valid         (head0_valid),
    .head0_kind          (head0_kind),
    .head0_slots         (head0_slots),
    .head1_valid         (head1_valid),
    .head1_kind          (head1_kind),
    .head1_slots         (head1_slots),
    .pop                 (pop),
    .overflow_event      (overflow_event),
    .verdict_event       (verdict_event),
    .bad_flit_event      (bad_flit_event)
  );

  mel_rx_decode #(
    .WAYS (WAYS)
  ) u_rx_decode (
    .clk            (clk),
    .rst            (rst),
    .head0_valid    (head0_valid),
    .head0_kind     (head0_kind),
    .head0_slots    (head0_slots),
    .head1_valid    (head1_valid),
    .head1_kind     (head1_kind),
    .head1_slots    (head1_slots),
    .pop            (pop),
    .rx_req_valid   (rx_req_valid),
    .rx_req_hdr     (rx_req_hdr),
    .rx_rsp_valid   (rx_rsp_valid),
    .rx_rsp_hdr     (rx_rsp_hdr),
    .protocol_event (protocol_event)
  );

  // registers and counters
  mel_slice_regs #(
    .WAYS (WAYS)
  ) u_regs (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .sp_cfg_valid    (sp_cfg_valid),
    .sp_cfg_write    (sp_cfg_write),
    .sp_cfg_addr     (sp_cfg_addr),
    .sp_cfg_wdata    (sp_cfg_wdata),
    .sp_cfg_ack      (sp_cfg_ack),
    .sp_cfg_rdata    (sp_cfg_rdata),
    .compress_enable (compress_enable),
    .tx_req_event    (e0_req_valid),
    .tx_rsp_event    (e0_rsp_valid),
    .tx_hit_event    (tx_hit_event),
    .rx_req_event    (fab_rx_req_valid),
    .rx_rsp_event    (fab_rx_rsp_valid),
    .rx_bad_event    (bad_flit_event),
    .overflow_event  (overflow_event),
    .protocol_event  (protocol_event),
    .verdict_event   (verdict_event)
  );

endmodule
