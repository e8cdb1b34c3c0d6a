module mel_top (
  input  logic          clk,
  input  logic          ring_clk,
  input  logic          rst_n,
  input  logic          ring_rst_n,
  input  logic          fab0_req_valid,
  output logic          fab0_req_ready,
  input  logic [95:0]   fab0_req_hdr,
  input  logic          fab0_rsp_valid,
  output logic          fab0_rsp_ready,
  input  logic [47:0]   fab0_rsp_hdr,
  output logic          fab0_rx_req_valid,
  output logic [95:0]   fab0_rx_req_hdr,
  output logic          fab0_rx_rsp_valid,
  output logic [47:0]   fab0_rx_rsp_hdr,
  input  logic          fab1_req_valid,
  output logic          fab1_req_ready,
  input  logic [95:0]   fab1_req_hdr,
  input  logic          fab1_rsp_valid,
  output logic          fab1_rsp_ready,
  input  logic [47:0]   fab1_rsp_hdr,
  output logic          fab1_rx_req_valid,
  output logic [95:0]   fab1_rx_req_hdr,
  output logic          fab1_rx_rsp_valid,
  output logic [47:0]   fab1_rx_rsp_hdr,
  input  logic          fab2_req_valid,
  output logic          fab2_req_ready,
  input  logic [95:0]   fab2_req_hdr,
  input  logic          fab2_rsp_valid,
  output logic          fab2_rsp_ready,
  input  logic [47:0]   fab2_rsp_hdr,
  output logic          fab2_rx_req_valid,
  output logic [95:0]   fab2_rx_req_hdr,
  output logic          fab2_rx_rsp_valid,
  output logic [47:0]   fab2_rx_rsp_hdr,
  input  logic          fab3_req_valid,
  output logic          fab3_req_ready,
  input  logic [95:0]   fab3_req_hdr,
  input  logic          fab3_rsp_valid,
  output logic          fab3_rsp_ready,
  input  logic [47:0]   fab3_rsp_hdr,
  output logic          fab3_rx_req_valid,
  output logic [95:0]   fab3_rx_req_hdr,
  output logic          fab3_rx_rsp_valid,
  output logic [47:0]   fab3_rx_rsp_hdr,
  output logic          dl_tx_valid,
  input  logic          dl_tx_ready,
  output logic [511:0]  dl_tx_data,
  input  logic          dl_rx_valid,
  input  logic          dl_rx_hdr,
  input  logic          dl_rx_last,
  input  logic [511:0]  dl_rx_data,
  input  logic          dl_rx_verdict_valid,
  input  logic          dl_rx_verdict_good,
  output logic          dl_rx_enable,
  input  logic          ring_in_valid,
  input  logic [63:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [63:0]   ring_out_data,
  input  logic [5:0]    ring_node_id,
  input  logic          scan_en,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out
);

  // the slices are hardened with their default number of ways, which ID reports
  localparam int WAYS = 4;

  logic [3:0]    slice_rst_n;
  logic          arb_rst;
  logic          bcast_rst;
  logic          cfg_rst;
  logic          rx_enable;
  logic          ring_rst;
  logic          ring_core_in_reset;
  logic [3:0]    sp_tx_valid;
  logic [83:0]   sp_tx_kind;
  logic [1791:0] sp_tx_slots;
  logic [3:0]    sp_tx_credit;
  logic          tx_taken;
  logic [3:0]    sp_rx_valid;
  logic          sp_rx_flit_end;
  logic [20:0]   sp_rx_kind;
  logic [447:0]  sp_rx_slots;
  logic          sp_rx_verdict_valid;
  logic          sp_rx_verdict_good;
  logic          rx_header;
  logic          ring_request;
  logic [15:0]   hold_addr;
  logic          hold_write;
  logic [31:0]   hold_wdata;
  logic          core_ack;
  logic [31:0]   reply_rdata;
  logic [1:0]    reply_status;
  logic [3:0]    sp_cfg_valid;
  logic          sp_cfg_write;
  logic [7:0]    sp_cfg_addr;
  logic [31:0]   sp_cfg_wdata;
  logic [3:0]    sp_cfg_ack;
  logic [127:0]  sp_cfg_rdata;

  // reset control
  mel_reset_ctrl u_reset_ctrl (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (rst_n),
    .ring_rst_n         (ring_rst_n),
    .slice_rst_n        (slice_rst_n),
    .arb_rst            (arb_rst),
    .bcast_rst          (bcast_rst),
    .cfg_rst            (cfg_rst),
    .rx_enable          (rx_enable),
    .ring_rst           (ring_rst),
    .ring_core_in_reset (ring_core_in_reset)
  );

  assign dl_rx_enable = rx_enable;

  // slices
  mel_slice u_slice0 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:0]),
    .scan_out            (scan_out[7:0]),
    .fab_req_valid       (fab0_req_valid),
    .fab_req_ready       (fab0_req_ready),
    .fab_req_hdr         (fab0_req_hdr),
    .fab_rsp_valid       (fab0_rsp_valid),
    .fab_rsp_ready       (fab0_rsp_ready),
    .fab_rsp_hdr         (fab0_rsp_hdr),
    .fab_rx_req_valid    (fab0_rx_req_valid),
    .fab_rx_req_hdr      (fab0_rx_req_hdr),
    .fab_rx_rsp_valid    (fab0_rx_rsp_valid),
    .fab_rx_rsp_hdr      (fab0_rx_rsp_hdr),
    .sp_tx_valid         (sp_tx_valid[0]),
    .sp_tx_kind          (sp_tx_kind[20:0]),
    .sp_tx_slots         (sp_tx_slots[447:0]),
    .sp_tx_credit        (sp_tx_credit[0]),
    .sp_rx_valid         (sp_rx_valid[0]),
    .sp_rx_flit_end      (sp_rx_flit_end),
    .sp_rx_kind          (sp_rx_kind),
    .sp_rx_slots         (sp_rx_slots),
    .sp_rx_verdict_valid (sp_rx_verdict_valid),
    .sp_rx_verdict_good  (sp_rx_verdict_good),
    .sp_cfg_valid        (sp_cfg_valid[0]),
    .sp_cfg_write        (sp_cfg_write),
    .sp_cfg_addr         (sp_cfg_addr),
    .sp_cfg_wdata        (sp_cfg_wdata),
    .sp_cfg_ack          (sp_cfg_ack[0]),
    .sp_cfg_rdata        (sp_cfg_rdata[31:0])
  );

  mel_slice u_slice1 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[1]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:8]),
    .scan_out            (scan_out[15:8]),
    .fab_req_valid       (fab1_req_valid),
    .fab_req_ready       (fab1_req_ready),
    .fab_req_hdr         (fab1_req_hdr),
    .fab_rsp_valid       (fab1_rsp_valid),
    .fab_rsp_ready       (fab1_rsp_ready),
    .fab_rsp_hdr         (fab1_rsp_hdr),
    .fab_rx_req_valid    (fab1_rx_req_valid),
    .fab_rx_req_hdr      (fab1_rx_req_hdr),
    .fab_rx_rsp_valid    (fab1_rx_rsp_valid),
    .fab_rx_rsp_hdr      (fab1_rx_rsp_hdr),
    .sp_tx_valid         (sp_tx_valid[1]),
    .sp_tx_kind          (sp_tx_kind[41:21]),
    .sp_tx_slots         (sp_tx_slots[895:448]),
    .sp_tx_credit        (sp_tx_credit[1]),
    .sp_rx_valid         (sp_rx_valid[1]),
    .sp_rx_flit_end      (sp_rx_flit_end),
    .sp_rx_kind          (sp_rx_kind),
    .sp_rx_slots         (sp_rx_slots),
    .sp_rx_verdict_valid (sp_rx_verdict_valid),
    .sp_rx_verdict_good  (sp_rx_verdict_good),
    .sp_cfg_valid        (sp_cfg_valid[1]),
    .sp_cfg_write        (sp_cfg_write),
    .sp_cfg_addr         (sp_cfg_addr),
    .sp_cfg_wdata        (sp_cfg_wdata),
    .sp_cfg_ack          (sp_cfg_ack[1]),
    .sp_cfg_rdata        (sp_cfg_rdata[63:32])
  );

  mel_slice u_slice2 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[2]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[23:16]),
    .scan_out            (scan_out[23:16]),
    .fab_req_valid       (fab2_req_valid),
    .fab_req_ready       (fab2_req_ready),
    .fab_req_hdr         (fab2_req_hdr),
    .fab_rsp_valid       (fab2_rsp_valid),
    .fab_rsp_ready       (fab2_rsp_ready),
    .fab_rsp_hdr         (fab2_rsp_hdr),
    .fab_rx_req_valid    (fab2_rx_req_valid),
    .fab_rx_req_hdr      (fab2_rx_req_hdr),
    .fab_rx_rsp_valid    (fab2_rx_rsp_valid),
    .fab_rx_rsp_hdr      (fab2_rx_rsp_hdr),
    .sp_tx_valid         (sp_tx_valid[2]),
    .sp_tx_kind          (sp_tx_kind[62:42]),
    .sp_tx_slots         (sp_tx_slots[1343:896]),
    .sp_tx_credit        (sp_tx_credit[2]),
    .sp_rx_valid         (sp_rx_valid[2]),
    .sp_rx_flit_end      (sp_rx_flit_end),
    .sp_rx_kind          (sp_rx_kind),
    .sp_rx_slots         (sp_rx_slots),
    .sp_rx_verdict_valid (sp_rx_verdict_valid),
    .sp_rx_verdict_good  (sp_rx_verdict_good),
    .sp_cfg_valid        (sp_cfg_valid[2]),
    .sp_cfg_write        (sp_cfg_write),
    .sp_cfg_addr         (sp_cfg_addr),
    .sp_cfg_wdata        (sp_cfg_wdata),
    .sp_cfg_ack          (sp_cfg_ack[2]),
    .sp_cfg_rdata        (sp_cfg_rdata[95:64])
  );

  mel_slice u_slice3 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[3]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[31:24]),
    .scan_out            (scan_out[31:24]),
    .fab_req_valid       (fab3_req_valid),
    .fab_req_ready       (fab3_req_ready),
    .fab_req_hdr         (fab3_req_hdr),
    .fab_rsp_valid       (fab3_rsp_valid),
    .fab_rsp_ready       (fab3_rsp_ready),
    .fab_rsp_hdr         (fab3_rsp_hdr),
    .fab_rx_req_valid    (fab3_rx_req_valid),
    .fab_rx_req_hdr      (fab3_rx_req_hdr),
    .fab_rx_rsp_valid    (fab3_rx_rsp_valid),
    .fab_rx_rsp_hdr      (fab3_rx_rsp_hdr),
    .sp_tx_valid         (sp_tx_valid[3]),
    .sp_tx_kind          (sp_tx_kind[83:63]),
    .sp_tx_slots         (sp_tx_slots[1791:1344]),
    .sp_tx_credit        (sp_tx_credit[3]),
    .sp_rx_valid         (sp_rx_valid[3]),
    .sp_rx_flit_end      (sp_rx_flit_end),
    .sp_rx_kind          (sp_rx_kind),
    .sp_rx_slots         (sp_rx_slots),
    .sp_rx_verdict_valid (sp_rx_verdict_valid),
    .sp_rx_verdict_good  (sp_rx_verdict_good),
    .sp_cfg_valid        (sp_cfg_valid[3]),
    .sp_cfg_write        (sp_cfg_write),
    .sp_cfg_addr         (sp_cfg_addr),
    .sp_cfg_wdata        (sp_cfg_wdata),
    .sp_cfg_ack          (sp_cfg_ack[3]),
    .sp_cfg_rdata        (sp_cfg_rdata[127:96])
  );

  // the top's own chains are stitched by the flow
  logic [3:0] unused_scan_in;

  assign unused_scan_in  = scan_in[35:32];
  assign scan_out[35:32] = '0;

  // transmit spine
  mel_tx_arb u_tx_arb (
    .clk          (clk),
    .rst          (arb_rst),
    .scan_en      (scan_en),
    .sp_tx_valid  (sp_tx_valid),
    .sp_tx_kind   (sp_tx_kind),
    .sp_tx_slots  (sp_tx_slots),
    .sp_tx_credit (sp_tx_credit),
    .dl_tx_valid  (dl_tx_valid),
    .dl_tx_ready  (dl_tx_ready),
    .dl_tx_data   (dl_tx_data),
    .tx_taken     (tx_taken)
  );

  // receive spine
  mel_rx_bcast u_rx_bcast (
    .clk                 (clk),
    .rst                 (bcast_rst),
    .scan_en             (scan_en),
    .rx_enable           (rx_enable),
    .dl_rx_valid         (dl_rx_valid),
    .dl_rx_hdr           (dl_rx_hdr),
    .dl_rx_last          (dl_rx_last),
    .dl_rx_data          (dl_rx_data),
    .dl_rx_verdict_valid (dl_rx_verdict_valid),
    .dl_rx_verdict_good  (dl_rx_verdict_good),
    .sp_rx_valid         (sp_rx_valid),
    .sp_rx_flit_end      (sp_rx_flit_end),
    .sp_rx_kind          (sp_rx_kind),
    .sp_rx_slots         (sp_rx_slots),
    .sp_rx_verdict_valid (sp_rx_verdict_valid),
    .sp_rx_verdict_good  (sp_rx_verdict_good),
    .rx_header           (rx_header)
  );

  // configuration ring
  mel_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .scan_en        (scan_en),
    .core_in_reset  (ring_core_in_reset),
    .ring_node_id   (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_request   (ring_request),
    .hold_addr      (hold_addr),
    .hold_write     (hold_write),
    .hold_wdata     (hold_wdata),
    .core_ack       (core_ack),
    .reply_rdata    (reply_rdata),
    .reply_status   (reply_status)
  );

  mel_cfg_bus #(
    .WAYS (WAYS)
  ) u_cfg_bus (
    .clk          (clk),
    .rst          (cfg_rst),
    .scan_en      (scan_en),
    .node_id      (ring_node_id),
    .ring_request (ring_request),
    .ring_addr    (hold_addr),
    .ring_write   (hold_write),
    .ring_wdata   (hold_wdata),
    .core_ack     (core_ack),
    .reply_rdata  (reply_rdata),
    .reply_status (reply_status),
    .tx_taken     (tx_taken),
    .rx_header    (rx_header),
    .sp_cfg_valid (sp_cfg_valid),
    .sp_cfg_write (sp_cfg_write),
    .sp_cfg_addr  (sp_cfg_addr),
    .sp_cfg_wdata (sp_cfg_wdata),
    .sp_cfg_ack   (sp_cfg_ack),
    .sp_cfg_rdata (sp_cfg_rdata)
  );

endmodule
