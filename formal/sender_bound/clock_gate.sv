// The gated clock is left undriven. The proof's script drives it with a free
// signal, so that a register behind a clock gate can be found in the model.
module mel_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
endmodule
