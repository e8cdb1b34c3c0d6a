// The way memories of both copies return one free word at each read, so the
// two copies always read alike. That holds for the real memories only while
// both copies write and read them alike, which the miter asserts.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= rx_decode_miter.way_read_word;
    end
  end

endmodule
