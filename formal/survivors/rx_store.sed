s/^module mel_rx_store /module mel_rx_store_mutant /
s/record_read <= '0;/record_read <= 2'b10;/
s/record_read <= record_read + 2'(record_take);/record_read <= (record_read + 2'(record_take)) ^ 2'b10;/
