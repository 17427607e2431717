`ifndef STUCK_INSTANCE
`define STUCK_INSTANCE ""
`endif
`ifndef STUCK_ADDR
`define STUCK_ADDR 0
`endif
`ifndef STUCK_BIT
`define STUCK_BIT 0
`endif
`ifndef STUCK_VALUE
`define STUCK_VALUE 1
`endif

module fakeregfile_64x64 #(
  parameter string STUCK_INSTANCE = `STUCK_INSTANCE,   // path suffix, empty for none
  parameter int    STUCK_ADDR = `STUCK_ADDR,
  parameter int    STUCK_BIT = `STUCK_BIT,
  parameter bit    STUCK_VALUE = `STUCK_VALUE
) (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  waddr_in,
  input  logic        wclk,
  input  logic [63:0] wdata_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:63];
  bit          faulty;
  string       path;

  initial begin
    path = $sformatf("%m");
    faulty = 1'b0;
    if (STUCK_INSTANCE.len() > 0 && path.len() >= STUCK_INSTANCE.len()) begin
      faulty = path.substr(path.len() - STUCK_INSTANCE.len(), path.len() - 1) == STUCK_INSTANCE;
    end
    if (faulty) begin
      $display("fault: %s bit %0d of word %0d stuck at %0d", path, STUCK_BIT, STUCK_ADDR, STUCK_VALUE);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      if (faulty && raddr_in == STUCK_ADDR) begin
        rdata_out[STUCK_BIT] <= STUCK_VALUE;
      end
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule

module fakeregfile_128x64 #(
  parameter string STUCK_INSTANCE = `STUCK_INSTANCE,   // path suffix, empty for none
  parameter int    STUCK_ADDR = `STUCK_ADDR,
  parameter int    STUCK_BIT = `STUCK_BIT,
  parameter bit    STUCK_VALUE = `STUCK_VALUE
) (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  waddr_in,
  input  logic        wclk,
  input  logic [63:0] wdata_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];
  bit          faulty;
  string       path;

  initial begin
    path = $sformatf("%m");
    faulty = 1'b0;
    if (STUCK_INSTANCE.len() > 0 && path.len() >= STUCK_INSTANCE.len()) begin
      faulty = path.substr(path.len() - STUCK_INSTANCE.len(), path.len() - 1) == STUCK_INSTANCE;
    end
    if (faulty) begin
      $display("fault: %s bit %0d of word %0d stuck at %0d", path, STUCK_BIT, STUCK_ADDR, STUCK_VALUE);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      if (faulty && raddr_in == STUCK_ADDR) begin
        rdata_out[STUCK_BIT] <= STUCK_VALUE;
      end
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
