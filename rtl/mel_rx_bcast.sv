module mel_rx_bcast (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         rx_enable,
  input  logic         dl_rx_valid,
  input  logic         dl_rx_hdr,
  input  logic         dl_rx_last,
  input  logic [511:0] dl_rx_data,
  input  logic         dl_rx_verdict_valid,
  input  logic         dl_rx_verdict_good,
  output logic [3:0]   sp_rx_valid,
  output logic         sp_rx_flit_end,
  output logic [20:0]  sp_rx_kind,
  output logic [447:0] sp_rx_slots,
  output logic         sp_rx_verdict_valid,
  output logic         sp_rx_verdict_good,
  output logic         rx_header
);

  logic         take_header;
  logic         input_clk;
  logic         input_header;
  logic         input_flit_end;
  logic         input_verdict_valid;
  logic         input_verdict_good;
  logic [1:0]   input_slice;
  logic [20:0]  input_kind;
  logic [447:0] input_slots;
  logic         spine_clk;
  logic [40:0]  unused_control;

  // input register at dl_rx_*
  // control bits 63:23 are ignored on receive, so they are not stored
  assign unused_control = dl_rx_data[63:23];
  assign take_header    = dl_rx_valid && dl_rx_hdr && rx_enable;

  mel_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (take_header),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_slots <= dl_rx_data[511:64];
    input_slice <= dl_rx_data[22:21];
    input_kind  <= dl_rx_data[20:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_header        <= 1'b0;
      input_flit_end      <= 1'b0;
      input_verdict_valid <= 1'b0;
      input_verdict_good  <= 1'b0;
    end else begin
      input_header        <= take_header;
      input_flit_end      <= dl_rx_valid && dl_rx_last && rx_enable;
      input_verdict_valid <= dl_rx_verdict_valid && rx_enable;
      input_verdict_good  <= dl_rx_verdict_good;
    end
  end

  assign rx_header = input_header;

  // spine register, driving the four slices' input registers
  mel_clock_gate u_spine_gate (
    .clk         (clk),
    .enable      (input_header),
    .test_enable (scan_en),
    .gated_clk   (spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    sp_rx_slots <= input_slots;
    sp_rx_kind  <= input_kind;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sp_rx_valid         <= '0;
      sp_rx_flit_end      <= 1'b0;
      sp_rx_verdict_valid <= 1'b0;
      sp_rx_verdict_good  <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        sp_rx_valid[k] <= input_header && (input_slice == 2'(k));
      end
      sp_rx_flit_end      <= input_flit_end;
      sp_rx_verdict_valid <= input_verdict_valid;
      sp_rx_verdict_good  <= input_verdict_good;
    end
  end

endmodule
