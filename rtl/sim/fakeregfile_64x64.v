// Behavioural model of the 64x64 two-clock register file macro.
module fakeregfile_64x64 (
  rdata_out,
  raddr_in,
  rclk,
  ren_in,
  waddr_in,
  wclk,
  wdata_in,
  wen_in,
  wmask_in
);

  output reg [63:0] rdata_out;
  input      [5:0]  raddr_in;
  input             rclk;
  input             ren_in;
  input      [5:0]  waddr_in;
  input             wclk;
  input      [63:0] wdata_in;
  input             wen_in;
  input      [63:0] wmask_in;

  reg [63:0] mem [0:63];

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
