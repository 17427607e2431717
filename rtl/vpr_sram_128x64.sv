// Index macro wrapper with its read and write clock gates and BIST compare.
module vpr_sram_128x64 #(parameter int GROUP = 0) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [3:0]  shift_phase,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        bist_active,
  input  logic        bist_rd_en,
  input  logic        bist_wr_en,
  input  logic [6:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_cmp,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        macro_rd_en;
  logic        macro_wr_en;
  logic [6:0]  macro_rd_addr;
  logic [6:0]  macro_wr_addr;
  logic [63:0] macro_wr_data;
  logic [63:0] macro_rd_data;
  logic        read_enable;
  logic        write_enable;
  logic        read_clk;
  logic        write_clk;
  logic        mismatch;
  logic        fail_enable;
  logic        fail_clk;

  // BIST INPUT SELECT
  assign macro_rd_en = bist_active ? bist_rd_en : rd_en;
  assign macro_wr_en = bist_active ? bist_wr_en : wr_en;
  assign macro_rd_addr = bist_active ? bist_addr : rd_addr;
  assign macro_wr_addr = bist_active ? bist_addr : wr_addr;
  assign macro_wr_data = bist_active ? {64{bist_wdata}} : wr_data;

  // MACRO CLOCK GATES
  // Each port's clock runs only when that port is enabled, since a clock pin
  // takes its energy on every edge. Both stay off in shift, so the macro
  // never sees the test clock.
  assign read_enable = !scan_en && macro_rd_en;
  assign write_enable = !scan_en && macro_wr_en;

  ICGx1_ASAP7_75t_R u_macro_read_icg (
    .GCLK (read_clk),
    .ENA  (read_enable),
    .SE   (1'b0),
    .CLK  (clk)
  );

  ICGx1_ASAP7_75t_R u_macro_write_icg (
    .GCLK (write_clk),
    .ENA  (write_enable),
    .SE   (1'b0),
    .CLK  (clk)
  );

  // MACRO
  fakeregfile_128x64 u_macro (
    .rdata_out (macro_rd_data),
    .raddr_in  (macro_rd_addr),
    .rclk      (read_clk),
    .ren_in    (macro_rd_en),
    .waddr_in  (macro_wr_addr),
    .wclk      (write_clk),
    .wdata_in  (macro_wr_data),
    .wen_in    (macro_wr_en),
    .wmask_in  ({64{1'b1}})
  );

  assign rd_data = macro_rd_data;

  // BIST COMPARE
  assign mismatch = |(macro_rd_data ^ {64{bist_expect}});
  assign fail_enable = rst || bist_clear || bist_cmp;

  vpr_clock_gate #(.GROUP(GROUP)) u_fail_gate (
    .clk         (clk),
    .enable      (fail_enable),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (fail_clk)
  );

  always_ff @(posedge fail_clk) begin
    if (rst || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_cmp && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
