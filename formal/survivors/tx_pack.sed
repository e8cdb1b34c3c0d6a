s/^module mel_tx_pack /module mel_tx_pack_mutant /
/^ *if (rst) begin$/{
  N
  s/if (rst) begin\(\n *sp_tx_valid <= 1'b0;\)/if (1'b0) begin\1/
}
