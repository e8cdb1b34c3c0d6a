// holds dl_rx_enable unknown for the whole run, as a receive enable register left without its reset would
module xcheck_unknown_enable;
  initial force xcheck_tb.dut.dl_rx_enable = 1'bx;
endmodule

bind xcheck_tb xcheck_unknown_enable u_unknown_enable ();
