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
  reg [63:0] stuck_mask;   // read data bits held at 1
  integer    stuck_bit;

  // STUCK-AT FAULT
  // +sram_stuck_bit=N holds read data bit N at 1 at every address of every
  // instance, so a memory test can be seen to fail. A bit outside 0 to 63
  // leaves the model healthy.
  initial begin
    stuck_mask = 64'd0;
    if ($value$plusargs("sram_stuck_bit=%d", stuck_bit))
      stuck_mask = 64'd1 << stuck_bit;
  end

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in] | stuck_mask;
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
