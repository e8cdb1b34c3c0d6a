module mel_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        scan_en,
  input  logic        core_in_reset,
  input  logic [5:0]  ring_node_id,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
  output logic        ring_request,
  output logic [15:0] hold_addr,
  output logic        hold_write,
  output logic [31:0] hold_wdata,
  input  logic        core_ack,
  input  logic [31:0] reply_rdata,
  input  logic [1:0]  reply_status
);

  localparam logic [1:0] Idle    = 2'd0;
  localparam logic [1:0] Pending = 2'd1;
  localparam logic [1:0] Wait    = 2'd2;

  localparam logic [1:0] StatusCoreReset = 2'd1;

  logic [1:0]  state;
  logic        input_clk;
  logic        input_valid;
  logic [63:0] input_data;
  logic [5:0]  input_node;
  logic        input_reply;
  logic        input_write;
  logic [15:0] input_addr;
  logic [31:0] input_wdata;
  logic        for_this_node;
  logic        forward;
  logic        take;
  logic        answer_at_once;
  logic        hold_clk;
  logic        ack_sync;
  logic        core_reply_due;
  logic        reset_reply_due;
  logic        reply_sent;
  logic        output_load;
  logic        output_clk;
  logic [63:0] at_once_packet;
  logic [63:0] held_packet;
  logic [1:0]  held_status;
  logic [31:0] held_data;

  // input register at ring_in_*
  mel_clock_gate u_input_gate (
    .clk         (ring_clk),
    .enable      (ring_in_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= ring_in_data;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= ring_in_valid;
    end
  end

  assign input_node    = input_data[63:58];
  assign input_reply   = input_data[57];
  assign input_write   = input_data[56];
  assign input_addr    = input_data[47:32];
  assign input_wdata   = input_data[31:0];
  assign for_this_node = input_valid && (input_node == ring_node_id) && !input_reply;
  assign forward       = input_valid && !for_this_node;

  // own requests
  // a request is taken as soon as the reply to the previous one has left,
  // while the core may still be lowering its acknowledge, and it waits in
  // pending until the synchronized acknowledge is low
  assign take           = (state == Idle) && for_this_node && !core_in_reset;
  assign answer_at_once = (state == Idle) && for_this_node && core_in_reset;

  mel_clock_gate u_hold_gate (
    .clk         (ring_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // holding registers, without reset, so that a ring reset never changes
  // data that the core may be sampling
  always_ff @(posedge hold_clk) begin
    hold_addr  <= input_addr;
    hold_write <= input_write;
    hold_wdata <= input_wdata;
  end

  // the flags of the other side are synchronized without reset, so that a
  // reset of this side alone never shows them low while they are high
  mel_sync u_ack_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (core_ack),
    .q   (ack_sync)
  );

  assign core_reply_due  = (state == Wait) && ack_sync;
  assign reset_reply_due = ((state == Wait) || (state == Pending)) && !ack_sync && core_in_reset;
  assign reply_sent      = (core_reply_due || reset_reply_due) && !forward;

  // handshake
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state        <= Idle;
      ring_request <= 1'b0;
    end else begin
      case (state)
        Idle: begin
          if (take) begin
            state <= Pending;
          end
        end
        Pending: begin
          if (reply_sent) begin
            state <= Idle;
          end else if (!ack_sync && !core_in_reset) begin
            ring_request <= 1'b1;
            state        <= Wait;
          end
        end
        Wait: begin
          if (reply_sent) begin
            ring_request <= 1'b0;
            state        <= Idle;
          end
        end
        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // replies
  assign at_once_packet = {ring_node_id, 1'b1, input_write, StatusCoreReset, 6'd0, input_addr, input_write ? input_wdata : 32'd0};

  always_comb begin
    if (core_reply_due) begin
      held_status = reply_status;
      held_data   = hold_write ? hold_wdata : reply_rdata;
    end else begin
      held_status = StatusCoreReset;
      held_data   = hold_write ? hold_wdata : 32'd0;
    end
  end

  assign held_packet = {ring_node_id, 1'b1, hold_write, held_status, 6'd0, hold_addr, held_data};

  // output register at ring_out_*
  // a forwarded packet wins over a reply, which then waits a cycle
  assign output_load = forward || answer_at_once || reply_sent;

  mel_clock_gate u_output_gate (
    .clk         (ring_clk),
    .enable      (output_load || ring_rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (ring_rst) begin
      ring_out_data <= '0;
    end else if (forward) begin
      ring_out_data <= input_data;
    end else if (answer_at_once) begin
      ring_out_data <= at_once_packet;
    end else begin
      ring_out_data <= held_packet;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= output_load;
    end
  end

endmodule
