tb/mel_tb_pkg.sv
tb/mel_tb.sv
