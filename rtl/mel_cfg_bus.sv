module mel_cfg_bus #(
  parameter int WAYS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [5:0]   node_id,
  input  logic         ring_request,
  input  logic [15:0]  ring_addr,
  input  logic         ring_write,
  input  logic [31:0]  ring_wdata,
  output logic         core_ack,
  output logic [31:0]  reply_rdata,
  output logic [1:0]   reply_status,
  input  logic         tx_taken,
  input  logic         rx_header,
  output logic [3:0]   sp_cfg_valid,
  output logic         sp_cfg_write,
  output logic [7:0]   sp_cfg_addr,
  output logic [31:0]  sp_cfg_wdata,
  input  logic [3:0]   sp_cfg_ack,
  input  logic [127:0] sp_cfg_rdata
);

  localparam logic [2:0] Idle    = 3'd0;
  localparam logic [2:0] Decode  = 3'd1;
  localparam logic [2:0] Wait    = 3'd2;
  localparam logic [2:0] Answer  = 3'd3;
  localparam logic [2:0] Release = 3'd4;

  localparam logic [1:0] StatusDone     = 2'd0;
  localparam logic [1:0] StatusNoTarget = 2'd2;

  logic [2:0]  state;
  logic        request_sync;
  logic        capture;
  logic        access_clk;
  logic [7:0]  access_target;
  logic        top_hit;
  logic [3:0]  slice_hit;
  logic        slice_ack;
  logic [31:0] slice_rdata;
  logic [31:0] top_rdata;
  logic        reply_load;
  logic [31:0] reply_rdata_next;
  logic [1:0]  reply_status_next;
  logic        reply_clk;
  logic        tx_count_clk;
  logic        rx_count_clk;
  logic [31:0] tx_count;
  logic [31:0] rx_count;

  // request from the ring domain
  mel_sync u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (ring_request),
    .q   (request_sync)
  );

  // access registers, sampled from the ring holding registers once the
  // synchronized request is seen, and driving sp_cfg_* directly
  assign capture = (state == Idle) && request_sync;

  mel_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_target <= ring_addr[15:8];
    sp_cfg_addr   <= ring_addr[7:0];
    sp_cfg_write  <= ring_write;
    sp_cfg_wdata  <= ring_wdata;
  end

  // target decode
  assign top_hit = (access_target == 8'h00);

  always_comb begin
    slice_ack   = 1'b0;
    slice_rdata = '0;
    for (int k = 0; k < 4; k++) begin
      slice_hit[k] = (access_target == 8'(k + 1));
      slice_ack    = slice_ack | (sp_cfg_ack[k] & slice_hit[k]);
      slice_rdata  = slice_rdata | (sp_cfg_rdata[32*k +: 32] & {32{slice_hit[k]}});
    end
  end

  // top registers
  always_comb begin
    case (sp_cfg_addr)
      8'h00:   top_rdata = {16'h4D54, 5'd0, 3'(WAYS), 2'd0, node_id};
      8'h01:   top_rdata = tx_count;
      8'h02:   top_rdata = rx_count;
      default: top_rdata = '0;
    endcase
  end

  mel_clock_gate u_tx_count_gate (
    .clk         (clk),
    .enable      (tx_taken || rst),
    .test_enable (scan_en),
    .gated_clk   (tx_count_clk)
  );

  always_ff @(posedge tx_count_clk) begin
    if (rst) begin
      tx_count <= '0;
    end else begin
      tx_count <= tx_count + 1'b1;
    end
  end

  mel_clock_gate u_rx_count_gate (
    .clk         (clk),
    .enable      (rx_header || rst),
    .test_enable (scan_en),
    .gated_clk   (rx_count_clk)
  );

  always_ff @(posedge rx_count_clk) begin
    if (rst) begin
      rx_count <= '0;
    end else begin
      rx_count <= rx_count + 1'b1;
    end
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= Idle;
      core_ack     <= 1'b0;
      sp_cfg_valid <= '0;
    end else begin
      sp_cfg_valid <= '0;
      case (state)
        Idle: begin
          if (request_sync) begin
            state <= Decode;
          end
        end
        Decode: begin
          if (slice_hit != '0) begin
            sp_cfg_valid <= slice_hit;
            state        <= Wait;
          end else begin
            state <= Answer;
          end
        end
        Wait: begin
          if (slice_ack) begin
            state <= Answer;
          end
        end
        Answer: begin
          core_ack <= 1'b1;
          state    <= Release;
        end
        Release: begin
          if (!request_sync) begin
            core_ack <= 1'b0;
            state    <= Idle;
          end
        end
        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // reply holding registers, without reset, so that a core reset never
  // changes data that the ring side may be sampling
  assign reply_load = ((state == Decode) && (slice_hit == '0)) || ((state == Wait) && slice_ack);

  always_comb begin
    if (state == Wait) begin
      reply_rdata_next  = slice_rdata;
      reply_status_next = StatusDone;
    end else if (top_hit) begin
      reply_rdata_next  = top_rdata;
      reply_status_next = StatusDone;
    end else begin
      reply_rdata_next  = '0;
      reply_status_next = StatusNoTarget;
    end
  end

  mel_clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (reply_load),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_rdata  <= reply_rdata_next;
    reply_status <= reply_status_next;
  end

  slice_answers_in_time : assert property (@(posedge clk) disable iff (rst !== 1'b0) !((state == Wait) && $past(state == Wait, 1) && $past(state == Wait, 2) && $past(state == Wait, 3) && $past(state == Wait, 4) && $past(state == Wait, 5)));

endmodule
