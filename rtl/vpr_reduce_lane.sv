// Identity fill and first in-word step of one 64-bit lane word.
module vpr_reduce_lane #(
  parameter int GROUP = 0
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [3:0]    shift_phase,
  input  logic          enable,
  input  logic [63:0]   word,
  input  logic [7:0]    byte_valid,
  input  logic [2:0]    func,
  input  logic [1:0]    sew,
  output logic [63:0]   result
);

  localparam logic [2:0] FUNC_SUM  = 3'd0;
  localparam logic [2:0] FUNC_MAX  = 3'd1;
  localparam logic [2:0] FUNC_MAXU = 3'd2;
  localparam logic [2:0] FUNC_MIN  = 3'd3;
  localparam logic [2:0] FUNC_MINU = 3'd4;
  localparam logic [2:0] FUNC_AND  = 3'd5;
  localparam logic [2:0] FUNC_OR   = 3'd6;

  // SIMD COMBINE

  // Element-wise operation on SEW-wide elements. One adder serves every
  // width: a spacer bit follows each byte, (1, 0) passes the carry on inside
  // an element, and (sub, sub) starts the next element with its own carry and
  // leaves the element's carry out in the spacer's sum bit.
  function automatic logic [63:0] combine(
    input logic [63:0] left,
    input logic [63:0] right,
    input logic [2:0]  op,
    input logic [1:0]  width
  );
    logic        subtract;
    logic        signed_order;
    logic [7:0]  element_end;
    logic [71:0] wide_left;
    logic [71:0] wide_right;
    logic [71:0] total;
    logic [7:0]  less;
    logic        byte_less;
    logic [63:0] out;

    subtract = (op == FUNC_MAX) || (op == FUNC_MAXU) || (op == FUNC_MIN) || (op == FUNC_MINU);
    signed_order = (op == FUNC_MAX) || (op == FUNC_MIN);

    for (int k = 0; k < 8; k++) begin
      case (width)
        2'd0:    element_end[k] = 1'b1;
        2'd1:    element_end[k] = k[0];
        2'd2:    element_end[k] = k[1] && k[0];
        default: element_end[k] = (k == 7);
      endcase
      wide_left[9*k +: 8] = left[8*k +: 8];
      wide_right[9*k +: 8] = subtract ? ~right[8*k +: 8] : right[8*k +: 8];
      wide_left[9*k+8] = element_end[k] ? subtract : 1'b1;
      wide_right[9*k+8] = element_end[k] ? subtract : 1'b0;
    end

    total = wide_left + wide_right + {71'd0, subtract};

    for (int k = 0; k < 8; k++) begin
      if (signed_order && (left[8*k+7] != right[8*k+7])) begin
        less[k] = left[8*k+7];
      end else begin
        less[k] = !total[9*k+8];
      end
    end

    for (int k = 0; k < 8; k++) begin
      case (width)
        2'd0:    byte_less = less[k];
        2'd1:    byte_less = less[k | 1];
        2'd2:    byte_less = less[k | 3];
        default: byte_less = less[7];
      endcase
      case (op)
        FUNC_SUM:             out[8*k +: 8] = total[9*k +: 8];
        FUNC_MAX, FUNC_MAXU:  out[8*k +: 8] = byte_less ? right[8*k +: 8] : left[8*k +: 8];
        FUNC_MIN, FUNC_MINU:  out[8*k +: 8] = byte_less ? left[8*k +: 8] : right[8*k +: 8];
        FUNC_AND:             out[8*k +: 8] = left[8*k +: 8] & right[8*k +: 8];
        FUNC_OR:              out[8*k +: 8] = left[8*k +: 8] | right[8*k +: 8];
        default:              out[8*k +: 8] = left[8*k +: 8] ^ right[8*k +: 8];
      endcase
    end

    return out;
  endfunction

  // IDENTITY FILL

  logic [7:0]  element_top;
  logic [63:0] identity;
  logic [63:0] filled;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      case (sew)
        2'd0:    element_top[k] = 1'b1;
        2'd1:    element_top[k] = k[0];
        2'd2:    element_top[k] = k[1] && k[0];
        default: element_top[k] = (k == 7);
      endcase
      case (func)
        FUNC_MAX:             identity[8*k +: 8] = element_top[k] ? 8'h80 : 8'h00;
        FUNC_MIN:             identity[8*k +: 8] = element_top[k] ? 8'h7f : 8'hff;
        FUNC_MINU, FUNC_AND:  identity[8*k +: 8] = 8'hff;
        default:              identity[8*k +: 8] = 8'h00;
      endcase
      filled[8*k +: 8] = byte_valid[k] ? word[8*k +: 8] : identity[8*k +: 8];
    end
  end

  // FIRST IN-WORD STEP

  // Below SEW 64 the two halves are combined element by element, and only
  // the low half goes on. Elements never mix across the halves, so the upper
  // half can be left at zero.
  logic [63:0] halves;
  logic [63:0] reduced;

  assign halves = combine({32'd0, filled[31:0]}, {32'd0, filled[63:32]}, func, sew);
  assign reduced = (sew == 2'd3) ? filled : {32'd0, halves[31:0]};

  // RESULT REGISTER

  logic gclk;

  vpr_clock_gate #(.GROUP(GROUP)) u_gate (
    .clk         (clk),
    .enable      (enable),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk) begin
    result <= reduced;
  end

endmodule
