module mel_reset_ctrl (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       ring_rst_n,
  output logic [3:0] slice_rst_n,
  output logic       arb_rst,
  output logic       bcast_rst,
  output logic       cfg_rst,
  output logic       rx_enable,
  output logic       ring_rst,
  output logic       ring_core_in_reset
);

  // dl_rx_enable rises four edges after the synchronizer releases the core
  // reset, three after the slices' rst_n pins, so that the slices' own reset
  // registers have released before the first half-flit reaches them
  localparam int EnableDelay = 4;

  logic                   core_rst_n_sync;
  logic                   ring_rst_n_sync;
  logic [EnableDelay-1:0] enable_chain;

  // core domain
  mel_sync u_core_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (core_rst_n_sync)
  );

  always_ff @(posedge clk) begin
    slice_rst_n <= {4{core_rst_n_sync}};
    arb_rst     <= !core_rst_n_sync;
    bcast_rst   <= !core_rst_n_sync;
    cfg_rst     <= !core_rst_n_sync;
  end

  // receive enable
  always_ff @(posedge clk) begin
    if (!core_rst_n_sync) begin
      enable_chain <= '0;
    end else begin
      enable_chain <= {enable_chain[EnableDelay-2:0], 1'b1};
    end
  end

  assign rx_enable = enable_chain[EnableDelay-1];

  // ring domain
  // the ring node takes its reset straight from the synchronizer, so that a
  // request arriving at the first edge after the synchronizer releases is
  // served, and its few registers need no distribution at ring_clk
  mel_sync u_ring_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (ring_rst_n),
    .q   (ring_rst_n_sync)
  );

  assign ring_rst = !ring_rst_n_sync;

  // core reset as seen by the ring node, taken from the register that
  // resets the configuration bus
  mel_sync u_core_in_reset_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (cfg_rst),
    .q   (ring_core_in_reset)
  );

endmodule
