module mel_fab_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst,
  input  logic        fab_req_valid,
  output logic        fab_req_ready,
  input  logic [95:0] fab_req_hdr,
  input  logic        fab_rsp_valid,
  output logic        fab_rsp_ready,
  input  logic [47:0] fab_rsp_hdr,
  output logic        fab_rx_req_valid,
  output logic [95:0] fab_rx_req_hdr,
  output logic        fab_rx_rsp_valid,
  output logic [47:0] fab_rx_rsp_hdr,
  input  logic [9:0]  request_fits,
  input  logic [9:0]  response_fits,
  input  logic        e1_req_valid,
  input  logic        e1_rsp_valid,
  output logic        e0_req_valid,
  output logic [95:0] e0_req_hdr,
  output logic        e0_rsp_valid,
  output logic [47:0] e0_rsp_hdr,
  input  logic        rx_req_valid,
  input  logic [95:0] rx_req_hdr,
  input  logic        rx_rsp_valid,
  input  logic [47:0] rx_rsp_hdr
);

  logic       req_accept;
  logic       rsp_accept;
  logic       req_ready;
  logic       rsp_ready;
  logic [3:0] stage_slots;
  logic       req_ready_next;
  logic       rsp_ready_next;

  assign req_accept = fab_req_valid & req_ready;
  assign rsp_accept = fab_rsp_valid & rsp_ready;

  // readies
  // The slots in flight, with a request counted as two, are the headers in the
  // input registers, those a stage later, and those the readies admit at this
  // edge. They are counted here beside the pins, and the packer's limit for
  // that count is picked, so the ready path crosses the slice once.
  assign stage_slots = {2'b0, e0_req_valid, e0_rsp_valid} + {2'b0, e1_req_valid, e1_rsp_valid} + {2'b0, req_ready, rsp_ready};

  always_comb begin
    req_ready_next = 1'b0;
    rsp_ready_next = 1'b0;
    for (int s = 0; s < 10; s++) begin
      if (stage_slots == 4'(s)) begin
        req_ready_next = request_fits[s];
        rsp_ready_next = response_fits[s];
      end
    end
  end

  // The readies also fall at the edge that first sees rst_n low, one edge
  // ahead of the registered reset, so no header is taken during the reset.
  // Each ready is held twice with the same value, so that the pin's copy drives
  // the pin alone and the other the capture enables and the count.
  always_ff @(posedge clk) begin
    if (rst || !rst_n) begin
      fab_req_ready <= 1'b0;
      fab_rsp_ready <= 1'b0;
      req_ready <= 1'b0;
      rsp_ready <= 1'b0;
    end else begin
      fab_req_ready <= req_ready_next;
      fab_rsp_ready <= rsp_ready_next;
      req_ready <= req_ready_next;
      rsp_ready <= rsp_ready_next;
    end
  end

  // input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      e0_req_valid <= 1'b0;
      e0_rsp_valid <= 1'b0;
    end else begin
      e0_req_valid <= req_accept;
      e0_rsp_valid <= rsp_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (req_accept) begin
      e0_req_hdr <= fab_req_hdr;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_accept) begin
      e0_rsp_hdr <= fab_rsp_hdr;
    end
  end

  // receive outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      fab_rx_req_valid <= 1'b0;
      fab_rx_rsp_valid <= 1'b0;
    end else begin
      fab_rx_req_valid <= rx_req_valid;
      fab_rx_rsp_valid <= rx_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fab_rx_req_hdr <= '0;
    end else if (rx_req_valid) begin
      fab_rx_req_hdr <= rx_req_hdr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fab_rx_rsp_hdr <= '0;
    end else if (rx_rsp_valid) begin
      fab_rx_rsp_hdr <= rx_rsp_hdr;
    end
  end

endmodule
