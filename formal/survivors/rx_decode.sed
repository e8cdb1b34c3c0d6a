s/^module mel_rx_decode /module mel_rx_decode_mutant /
s/assign way_exists = b_way < 3'(WAYS);/assign way_exists = 1'b1;/
