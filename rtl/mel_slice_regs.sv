module mel_slice_regs #(
  parameter int WAYS = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        sp_cfg_valid,
  input  logic        sp_cfg_write,
  input  logic [7:0]  sp_cfg_addr,
  input  logic [31:0] sp_cfg_wdata,
  output logic        sp_cfg_ack,
  output logic [31:0] sp_cfg_rdata,
  output logic        compress_enable,
  input  logic        tx_req_event,
  input  logic        tx_rsp_event,
  input  logic        tx_hit_event,
  input  logic        rx_req_event,
  input  logic        rx_rsp_event,
  input  logic        rx_bad_event,
  input  logic        overflow_event,
  input  logic        protocol_event,
  input  logic        verdict_event
);

  localparam logic [7:0] INDEX_CTRL = 8'h00;
  localparam logic [7:0] INDEX_STATUS = 8'h01;
  localparam int COUNTERS = 6;

  // access capture
  logic        capture_clk;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_index;
  logic [2:0]  access_data;

  mel_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (sp_cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= sp_cfg_valid;
    end
  end

  always_ff @(posedge capture_clk) begin
    access_write <= sp_cfg_write;
    access_index <= sp_cfg_addr;
    access_data  <= sp_cfg_wdata[2:0];
  end

  // control and status
  logic       write_ctrl;
  logic       write_status;
  logic [2:0] status;
  logic [2:0] status_event;

  assign write_ctrl = access_valid && access_write && access_index == INDEX_CTRL;
  assign write_status = access_valid && access_write && access_index == INDEX_STATUS;
  assign status_event = {verdict_event, protocol_event, overflow_event};

  always_ff @(posedge clk) begin
    if (rst) begin
      compress_enable <= 1'b1;
    end else if (write_ctrl) begin
      compress_enable <= access_data[0];
    end
  end

  // the event wins over a clear at the same edge
  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
    end else if (write_status) begin
      status <= status_event | (status & ~access_data);
    end else begin
      status <= status_event | status;
    end
  end

  // event counters
  logic [COUNTERS-1:0] counter_event;
  logic [31:0]         counter [COUNTERS];

  assign counter_event = {rx_bad_event, rx_rsp_event, rx_req_event, tx_hit_event, tx_rsp_event, tx_req_event};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    mel_clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_event[i] || rst),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter[i] = count;
  end

  // read reply
  logic        reply_clk;
  logic        access_read;
  logic [31:0] read_value;

  assign access_read = access_valid && !access_write;

  always_comb begin
    read_value = '0;
    if (access_index == INDEX_CTRL) begin
      read_value[0] = compress_enable;
    end else if (access_index == INDEX_STATUS) begin
      read_value[2:0] = status;
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (access_index == 8'(i + 2)) begin
        read_value = counter[i];
      end
    end
  end

  mel_clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (access_read || rst),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      sp_cfg_ack <= 1'b0;
    end else begin
      sp_cfg_ack <= access_valid;
    end
  end

  always_ff @(posedge reply_clk) begin
    if (rst) begin
      sp_cfg_rdata <= '0;
    end else begin
      sp_cfg_rdata <= read_value;
    end
  end

  // checks
  logic unused_write_bits;

  assign unused_write_bits = &{1'b0, sp_cfg_wdata[31:3]};

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(sp_cfg_valid, 2) || sp_cfg_ack);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) sp_cfg_ack || sp_cfg_rdata == $past(sp_cfg_rdata));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) ($past(status) & ~status) == 3'd0 || $past(write_status));
  assert property (@(posedge clk) WAYS >= 2 && WAYS <= 6);

endmodule
