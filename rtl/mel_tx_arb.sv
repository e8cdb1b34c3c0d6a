module mel_tx_arb (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [3:0]    sp_tx_valid,
  input  logic [83:0]   sp_tx_kind,
  input  logic [1791:0] sp_tx_slots,
  output logic [3:0]    sp_tx_credit,
  output logic          dl_tx_valid,
  input  logic          dl_tx_ready,
  output logic [511:0]  dl_tx_data,
  output logic          tx_taken
);

  localparam int Slices    = 4;
  localparam int Depth     = 3;
  localparam int KindBits  = 21;
  localparam int SlotBits  = 448;
  localparam int EntryBits = KindBits + SlotBits;

  logic [Slices-1:0][Depth-1:0][EntryBits-1:0] selectable;
  // kept, so that synthesis builds each fifo's read mux beside its own entries and the grant mux after it,
  // rather than one flat mux over all twelve entries whose gates pair entries of different slices
  (* keep *)
  logic [Slices-1:0][EntryBits-1:0]             head;
  logic [Slices-1:0][Depth-1:0]                 occupied;
  logic [Slices-1:0][Depth-1:0]                 occupied_next;
  logic [Slices-1:0][Depth-1:0]                 write_ptr;
  logic [Slices-1:0][Depth-1:0]                 read_ptr;
  logic [Slices-1:0]                            pending;
  logic [Slices-1:0]                            after_last;
  logic [Slices-1:0]                            masked;
  logic [Slices-1:0]                            candidates;
  logic [Slices-1:0]                            grant;
  logic [Slices-1:0]                            pop;
  logic                                         advance;
  logic                                         load;
  logic [EntryBits-1:0]                         selected;
  logic [1:0]                                   index;
  logic                                         data_clk;
  logic [EntryBits-1:0]                         out_entry;
  logic [1:0]                                   out_index;

  // landing fifos, one per slice, placed at that slice's spine pins
  for (genvar k = 0; k < Slices; k++) begin : g_landing
    for (genvar i = 0; i < Depth; i++) begin : g_entry
      logic                 entry_clk;
      logic [EntryBits-1:0] entry;

      mel_clock_gate u_gate (
        .clk         (clk),
        .enable      (sp_tx_valid[k] && write_ptr[k][i]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= {sp_tx_slots[SlotBits*k +: SlotBits], sp_tx_kind[KindBits*k +: KindBits]};
      end

      assign selectable[k][i] = entry & {EntryBits{read_ptr[k][i]}};
    end

    assign occupied_next[k] = (occupied[k] & ~(read_ptr[k] & {Depth{pop[k]}})) | (write_ptr[k] & {Depth{sp_tx_valid[k]}});

    always_ff @(posedge clk) begin
      if (rst) begin
        occupied[k]     <= '0;
        pending[k]      <= 1'b0;
        write_ptr[k]    <= Depth'(1);
        read_ptr[k]     <= Depth'(1);
        sp_tx_credit[k] <= 1'b0;
      end else begin
        occupied[k]     <= occupied_next[k];
        pending[k]      <= |occupied_next[k];
        sp_tx_credit[k] <= pop[k];
        if (sp_tx_valid[k]) begin
          write_ptr[k] <= {write_ptr[k][Depth-2:0], write_ptr[k][Depth-1]};
        end
        if (pop[k]) begin
          read_ptr[k] <= {read_ptr[k][Depth-2:0], read_ptr[k][Depth-1]};
        end
      end
    end

    // head entry, selected at the fifo by its own read pointer
    always_comb begin
      head[k] = '0;
      for (int i = 0; i < Depth; i++) begin
        head[k] = head[k] | selectable[k][i];
      end
    end

    no_push_when_full : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(sp_tx_valid[k] && (&occupied[k])));
  end

  // round-robin grant, starting after the slice served last
  // pending has a register of its own, so that the loop across the spine
  // holds only the grant and the pop
  assign masked     = pending & after_last;
  assign candidates = (masked != '0) ? masked : pending;
  assign grant      = candidates & (~candidates + 1'b1);
  assign advance    = !dl_tx_valid || dl_tx_ready;
  assign pop        = grant & {Slices{advance}};
  assign load       = (pending != '0) && advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      after_last <= '0;
    end else if (load) begin
      after_last <= ~(grant | (grant - 1'b1));
    end
  end

  // output register at dl_tx_*
  always_comb begin
    selected = '0;
    for (int k = 0; k < Slices; k++) begin
      selected = selected | (head[k] & {EntryBits{grant[k]}});
    end
  end

  assign index = {grant[3] | grant[2], grant[3] | grant[1]};

  mel_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load || rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst) begin
      out_entry <= '0;
      out_index <= '0;
    end else begin
      out_entry <= selected;
      out_index <= index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dl_tx_valid <= 1'b0;
      tx_taken    <= 1'b0;
    end else begin
      tx_taken <= dl_tx_valid && dl_tx_ready;
      if (advance) begin
        dl_tx_valid <= load;
      end
    end
  end

  assign dl_tx_data = {out_entry[EntryBits-1:KindBits], 41'b0, out_index, out_entry[KindBits-1:0]};

  grant_one_hot : assert property (@(posedge clk) disable iff (rst !== 1'b0) (grant & (grant - 1'b1)) == '0);

endmodule
