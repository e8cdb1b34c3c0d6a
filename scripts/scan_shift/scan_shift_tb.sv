`timescale 1ns/1ps

module scan_shift_tb;

  import scan_shift_setup::*;

  localparam realtime Period = 10ns;

  logic             clk = 1'b0;
  logic             scan_en;
  logic [WIDTH-1:0] scan_in;
  logic [WIDTH-1:0] scan_out;

  scan_shift_dut dut (.*);

  always #(Period / 2) clk = ~clk;

  // pattern
  // zeros, a walking one, zeros, then ones, a walking zero and ones, each stretch as long as the longest
  // chain, so that every flop holds each value and each single bit crosses the whole chain
  function automatic int longest_chain();
    int longest = 0;
    foreach (FLOPS[bit_index]) longest = FLOPS[bit_index] > longest ? FLOPS[bit_index] : longest;
    return longest;
  endfunction

  localparam int Stretch = longest_chain();
  localparam int Edges = 4 * Stretch + 2;

  function automatic logic pattern(int index);
    if (index < Stretch) return 1'b0;
    if (index == Stretch) return 1'b1;
    if (index <= 2 * Stretch) return 1'b0;
    if (index <= 3 * Stretch) return 1'b1;
    if (index == 3 * Stretch + 1) return 1'b0;
    return 1'b1;
  endfunction

  // results by scan output
  int   checked    [WIDTH];
  int   mismatches [WIDTH];
  int   unknowns   [WIDTH];
  int   first_bad  [WIDTH];
  int   failed_chains;

  initial begin
    foreach (first_bad[bit_index]) first_bad[bit_index] = -1;
    scan_en = 1'b1;
    scan_in = '0;

    // shift
    // the bit driven before edge n + 1 leaves a chain of length L after edge n + L, inverted once a flop
    for (int edge_count = 0; edge_count < Edges; edge_count++) begin
      scan_in = {WIDTH{pattern(edge_count)}};
      @(posedge clk);
      @(negedge clk);
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        int   source;
        logic expected;
        source = edge_count + 1 - FLOPS[bit_index];
        if (source < 0) continue;
        expected = pattern(source) ^ INVERSIONS[bit_index][0];
        checked[bit_index]++;
        if ($isunknown(scan_out[bit_index])) begin
          unknowns[bit_index]++;
        end
        if (scan_out[bit_index] !== expected) begin
          mismatches[bit_index]++;
          if (first_bad[bit_index] < 0) first_bad[bit_index] = edge_count + 1;
        end
      end
    end

    // report
    $display("scan_out\tflops\tinversions\tedges checked\tmismatches\tunknown\tfirst bad edge");
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      $display("%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d", bit_index, FLOPS[bit_index], INVERSIONS[bit_index],
               checked[bit_index], mismatches[bit_index], unknowns[bit_index], first_bad[bit_index]);
      if (mismatches[bit_index] != 0 || checked[bit_index] == 0) begin
        failed_chains++;
        $error("scan shift: chain on scan_out[%0d] (%0d flops) failed, %0d of %0d edges wrong, the first after edge %0d",
               bit_index, FLOPS[bit_index], mismatches[bit_index], checked[bit_index], first_bad[bit_index]);
      end
    end
    if (failed_chains != 0) begin
      $fatal(1, "scan shift: FAIL, %0d of %0d chains", failed_chains, WIDTH);
    end
    $display("scan shift: PASS, %0d chains of up to %0d flops, %0d edges", WIDTH, Stretch, Edges);
    $finish;
  end

endmodule
