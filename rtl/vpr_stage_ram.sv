// Staging memory of one lane slice with its read address and read data registers.
module vpr_stage_ram #(
  parameter int LANE = 0
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [3:0]    shift_phase,
  input  logic          adv,

  // READ
  input  logic          rd_valid,
  input  logic [5:0]    rd_addr,
  output logic [63:0]   rd_data,

  // WRITE
  input  logic          wr_en,
  input  logic [5:0]    wr_addr,
  input  logic [63:0]   wr_data,

  // MEMORY TEST
  input  logic          bist_active,
  input  logic          bist_rd_en,
  input  logic          bist_wr_en,
  input  logic [5:0]    bist_addr,
  input  logic          bist_wdata,
  input  logic          bist_cmp,
  input  logic          bist_expect,
  input  logic          bist_clear,
  output logic          bist_fail
);

  localparam int GROUP = LANE / 2;

  logic        ctrl_gclk;
  logic        addr_gclk;
  logic        data_gclk;
  logic        read_q;            // address register holds a read
  logic [5:0]  addr_q;
  logic        taken_q;           // the macro read at the last advance
  logic        dirty_q;           // read data may be nonzero
  logic [63:0] macro_data;

  // READ ADDRESS
  vpr_clock_gate #(.GROUP(GROUP)) u_ctrl_gate (
    .clk         (clk),
    .enable      (adv || rst),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (ctrl_gclk)
  );

  always_ff @(posedge ctrl_gclk) begin
    if (rst) begin
      read_q <= 1'b0;
      taken_q <= 1'b0;
    end else begin
      read_q <= rd_valid;
      taken_q <= read_q;
    end
  end

  vpr_clock_gate #(.GROUP(GROUP)) u_addr_gate (
    .clk         (clk),
    .enable      (adv && rd_valid),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (addr_gclk)
  );

  always_ff @(posedge addr_gclk) begin
    addr_q <= rd_addr;
  end

  // MACRO
  vpr_sram_64x64 #(.GROUP(GROUP)) u_sram (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .rd_en       (read_q && adv),
    .rd_addr     (addr_q),
    .rd_data     (macro_data),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .bist_active (bist_active),
    .bist_rd_en  (bist_rd_en),
    .bist_wr_en  (bist_wr_en),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail)
  );

  // READ DATA
  // A slot without a read carries zero, which the slide datapath takes as
  // the beat past either end of the group. The data register has no reset,
  // so it is marked dirty at reset and cleared at the first advance.
  vpr_clock_gate #(.GROUP(GROUP)) u_data_gate (
    .clk         (clk),
    .enable      (adv && (taken_q || dirty_q)),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    rd_data <= taken_q ? macro_data : 64'd0;
  end

  always_ff @(posedge ctrl_gclk) begin
    if (rst) begin
      dirty_q <= 1'b1;
    end else begin
      dirty_q <= taken_q;
    end
  end

endmodule
