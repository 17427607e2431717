// Byte rotator and beat merge for slides.
module vpr_rotator (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [3:0]    shift_phase,
  input  logic          adv,
  input  logic [511:0]  src_data,
  input  logic          tok_valid,
  input  logic          tok_first,
  input  logic          tok_load,
  input  logic          tok_emit,
  input  logic          tok_cur_zero,
  input  logic          tok_last,
  input  logic [4:0]    tok_beat,
  input  logic [1:0]    op_kind,
  input  logic [1:0]    op_sew,
  input  logic [1:0]    op_lmul,
  input  logic [11:0]   op_vl,
  input  logic [11:0]   op_off,
  input  logic [63:0]   op_scalar,
  input  logic [4:0]    op_vd,
  output logic          res_valid,
  output logic [511:0]  res_data,
  output logic [63:0]   res_be,
  output logic [4:0]    res_vreg,
  output logic [1:0]    res_beat,
  output logic          res_last
);

  localparam int LATENCY = 2;                   // edges from S0 to the result

  localparam logic [1:0] KIND_SLIDEUP  = 2'd0;
  localparam logic [1:0] KIND_SLIDE1UP = 2'd2;
  localparam logic [1:0] KIND_SLIDE1DN = 2'd3;

  // TOKEN

  logic take;
  logic emit;

  assign take = adv && tok_valid;
  assign emit = take && tok_emit;

  // HELD CONSTANTS

  logic [1:0]  held_kind;
  logic [1:0]  held_sew;
  logic [11:0] held_vl;
  logic [11:0] held_off;
  logic [4:0]  held_vd;
  logic [6:0]  held_shift;
  logic [63:0] held_scalar;
  logic [39:0] held_fields;
  logic [39:0] op_fields;
  logic [11:0] first_off;
  logic [14:0] first_bytes;
  logic [6:0]  first_shift;

  // A slide1 moves by one element, whatever op_off holds.
  assign first_off = op_kind[1] ? 12'd1 : op_off;
  assign first_bytes = {3'd0, first_off} << op_sew;
  assign first_shift = op_kind[0] ? {1'b0, first_bytes[5:0]} : 7'd64 - {1'b0, first_bytes[5:0]};

  assign op_fields = {op_kind, first_shift, op_vl, op_vd, op_sew, first_off};
  assign {held_kind, held_shift, held_vl, held_vd, held_sew, held_off} = held_fields;

  // Each group holds a quarter of the scalar and one slice of the fields:
  // the offset in group 0, SEW in 1, vd in 2 and the rest in 3. The uneven
  // slices make up for the short coarse slice and the field registers below.
  for (genvar g = 0; g < 4; g++) begin : g_held
    localparam int FIRST = (g == 0) ? 0 : (g == 1) ? 12 : (g == 2) ? 14 : 19;
    localparam int COUNT = (g == 0) ? 12 : (g == 1) ? 2 : (g == 2) ? 5 : 21;

    logic             gclk_held;
    logic [15:0]      scalar_part;
    logic [COUNT-1:0] fields_part;

    vpr_clock_gate #(.GROUP(g)) u_gate_held (
      .clk         (clk),
      .enable      (take && tok_first),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .gclk        (gclk_held)
    );

    always_ff @(posedge gclk_held) begin
      scalar_part <= op_scalar[16*g +: 16];
      fields_part <= op_fields[FIRST +: COUNT];
    end

    assign held_scalar[16*g +: 16] = scalar_part;
    assign held_fields[FIRST +: COUNT] = fields_part;
  end

  // CONSTANTS OF THIS EMIT

  // An emit on a first token normally closes the elder operation and takes
  // the held constants. The exception is a slideup whose offset is a whole
  // beat or more, which starts with the emit of its own beat 0. That emit is
  // told apart by its beat number, since an elder's last beat is never 0.
  logic        own_first;
  logic [1:0]  kind;
  logic [1:0]  sew;
  logic [11:0] vl;
  logic [11:0] offset;
  logic [4:0]  vd;
  logic [63:0] scalar;

  assign own_first = tok_first && (tok_beat == 5'd0);
  assign kind = own_first ? op_kind : held_kind;
  assign sew = own_first ? op_sew : held_sew;
  assign vl = own_first ? op_vl : held_vl;
  assign offset = own_first ? first_off : held_off;
  assign vd = own_first ? op_vd : held_vd;
  assign scalar = own_first ? op_scalar : held_scalar;

  // BYTE OFFSETS

  logic [14:0] off_bytes;
  logic [14:0] vl_bytes;
  logic [14:0] last_bytes;                      // first byte of element vl-1
  logic [3:0]  width_bytes;

  assign off_bytes = {3'd0, offset} << sew;
  assign vl_bytes = {3'd0, vl} << sew;
  assign width_bytes = 4'd1 << sew;
  assign last_bytes = vl_bytes - {11'd0, width_bytes};

  // BEAT REGISTERS

  logic [63:0][7:0] newer_beat;                 // C0, the last beat loaded
  logic [63:0][7:0] older_beat;                 // C1, the beat before it

  for (genvar g = 0; g < 4; g++) begin : g_beats
    logic              gclk_beats;
    logic [15:0][7:0]  newer_part;
    logic [15:0][7:0]  older_part;

    vpr_clock_gate #(.GROUP(g)) u_gate_beats (
      .clk         (clk),
      .enable      (take && tok_load),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .gclk        (gclk_beats)
    );

    always_ff @(posedge gclk_beats) begin
      newer_part <= src_data[128*g +: 128];
      older_part <= newer_part;
    end

    assign newer_beat[16*g +: 16] = newer_part;
    assign older_beat[16*g +: 16] = older_part;
  end

  // WINDOW

  // The window and shift come from the held constants alone, which keeps
  // the token's own fields off the select lines. An own-first emit has every
  // byte disabled, so its data is never used.
  logic [63:0][7:0]  upper_beat;
  logic [63:0][7:0]  lower_beat;
  logic [127:0][7:0] window;
  logic [6:0]        shift;

  assign upper_beat = held_kind[0] ? (tok_cur_zero ? 512'd0 : src_data) : newer_beat;
  assign lower_beat = held_kind[0] ? newer_beat : older_beat;
  assign window = {upper_beat, lower_beat};
  assign shift = held_shift;

  // COARSE SHIFT

  logic [126:0][7:0] by64;
  logic [94:0][7:0]  by32;
  logic [78:0][7:0]  by16;
  logic [70:0][7:0]  coarse;

  // A shift of 64 leaves nothing for the finer steps, so only the low 64
  // bytes of the first step matter then.
  always_comb begin
    for (int k = 0; k < 64; k++) begin
      by64[k] = shift[6] ? window[k+64] : window[k];
    end
    for (int k = 64; k < 127; k++) begin
      by64[k] = window[k];
    end
    for (int k = 0; k < 95; k++) begin
      by32[k] = shift[5] ? by64[k+32] : by64[k];
    end
    for (int k = 0; k < 79; k++) begin
      by16[k] = shift[4] ? by32[k+16] : by32[k];
    end
    for (int k = 0; k < 71; k++) begin
      coarse[k] = shift[3] ? by16[k+8] : by16[k];
    end
  end

  // BYTE ENABLES AND INSERTION

  logic [8:0]  beat;
  logic [63:0] below_vl;
  logic [63:0] from_off;
  logic [63:0] in_first;
  logic [63:0] in_last;
  logic [63:0] enable_bytes;
  logic [63:0] insert_bytes;
  logic [63:0] pattern;                         // slide1 value repeated over eight bytes

  assign beat = {4'd0, tok_beat};

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      below_vl[j] = (beat < vl_bytes[14:6]) || ((beat == vl_bytes[14:6]) && (j < vl_bytes[5:0]));
      from_off[j] = (beat > off_bytes[14:6]) || ((beat == off_bytes[14:6]) && (j >= off_bytes[5:0]));
      in_first[j] = (beat == 9'd0) && (j < width_bytes);
      in_last[j] = (beat > last_bytes[14:6]) || ((beat == last_bytes[14:6]) && (j >= last_bytes[5:0]));

      enable_bytes[j] = below_vl[j] && ((kind != KIND_SLIDEUP) || from_off[j]);
      case (kind)
        KIND_SLIDE1UP: insert_bytes[j] = below_vl[j] && in_first[j];
        KIND_SLIDE1DN: insert_bytes[j] = below_vl[j] && in_last[j];
        default:       insert_bytes[j] = 1'b0;
      endcase
    end

    for (int t = 0; t < 8; t++) begin
      case (sew)
        2'd0:    pattern[8*t +: 8] = scalar[7:0];
        2'd1:    pattern[8*t +: 8] = scalar[8*(t%2) +: 8];
        2'd2:    pattern[8*t +: 8] = scalar[8*(t%4) +: 8];
        default: pattern[8*t +: 8] = scalar[8*t +: 8];
      endcase
    end
  end

  // FIRST STAGE

  logic [70:0][7:0] coarse_q;
  logic [63:0]      enable_q;
  logic [63:0]      insert_q;
  logic [63:0]      pattern_q;
  logic [2:0]       fine_q;
  logic [4:0]       vreg_q;
  logic [1:0]       beat_q;
  logic             last_q;
  logic             valid_q;

  // The 71 coarse bytes go 18 to a group, and 17 to group 3.
  for (genvar g = 0; g < 4; g++) begin : g_first
    localparam int FIRST = 18 * g;
    localparam int COUNT = (g == 3) ? 17 : 18;

    logic                   gclk_first;
    logic                   gclk_enable;
    logic                   gclk_insert;
    logic                   gclk_pattern;
    logic [COUNT-1:0][7:0]  coarse_part;
    logic [15:0]            enable_part;
    logic [15:0]            insert_part;
    logic [15:0]            pattern_part;

    vpr_clock_gate #(.GROUP(g)) u_gate_first (
      .clk         (clk),
      .enable      (emit),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .gclk        (gclk_first)
    );

    always_ff @(posedge gclk_first) begin
      coarse_part <= coarse[FIRST +: COUNT];
    end

    // The byte masks and the pattern are clocked only on an emit that
    // changes them.
    vpr_clock_gate #(.GROUP(g)) u_gate_enable (
      .clk         (clk),
      .enable      (emit && (enable_bytes[16*g +: 16] != enable_part)),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .gclk        (gclk_enable)
    );

    always_ff @(posedge gclk_enable) begin
      enable_part <= enable_bytes[16*g +: 16];
    end

    vpr_clock_gate #(.GROUP(g)) u_gate_insert (
      .clk         (clk),
      .enable      (emit && (insert_bytes[16*g +: 16] != insert_part)),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .gclk        (gclk_insert)
    );

    always_ff @(posedge gclk_insert) begin
      insert_part <= insert_bytes[16*g +: 16];
    end

    vpr_clock_gate #(.GROUP(g)) u_gate_pattern (
      .clk         (clk),
      .enable      (emit && (pattern[16*g +: 16] != pattern_part)),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .gclk        (gclk_pattern)
    );

    always_ff @(posedge gclk_pattern) begin
      pattern_part <= pattern[16*g +: 16];
    end

    assign coarse_q[FIRST +: COUNT] = coarse_part;
    assign enable_q[16*g +: 16] = enable_part;
    assign insert_q[16*g +: 16] = insert_part;
    assign pattern_q[16*g +: 16] = pattern_part;
  end

  logic gclk_first_fields;

  vpr_clock_gate #(.GROUP(1)) u_gate_first_fields (
    .clk         (clk),
    .enable      (emit),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (gclk_first_fields)
  );

  always_ff @(posedge gclk_first_fields) begin
    fine_q <= shift[2:0];
    vreg_q <= vd + {2'd0, tok_beat[4:2]};
    beat_q <= tok_beat[1:0];
    last_q <= tok_last;
  end

  // FINE SHIFT AND MERGE

  logic [66:0][7:0] by4;
  logic [64:0][7:0] by2;
  logic [63:0][7:0] shifted;
  logic [63:0][7:0] merged;

  always_comb begin
    for (int k = 0; k < 67; k++) begin
      by4[k] = fine_q[2] ? coarse_q[k+4] : coarse_q[k];
    end
    for (int k = 0; k < 65; k++) begin
      by2[k] = fine_q[1] ? by4[k+2] : by4[k];
    end
    for (int k = 0; k < 64; k++) begin
      shifted[k] = fine_q[0] ? by2[k+1] : by2[k];
    end
    for (int j = 0; j < 64; j++) begin
      if (!valid_q || !enable_q[j]) begin
        merged[j] = 8'd0;
      end else if (insert_q[j]) begin
        merged[j] = pattern_q[8*(j%8) +: 8];
      end else begin
        merged[j] = shifted[j];
      end
    end
  end

  // RESULT REGISTER

  // The result register is cleared in reset and in every cycle without a
  // beat, because the result buses of the datapath units are merged by OR.
  logic result_enable;

  assign result_enable = rst || (adv && (valid_q || res_valid));

  for (genvar g = 0; g < 4; g++) begin : g_result
    logic         gclk_result;
    logic         gclk_be;
    logic [127:0] data_part;
    logic [15:0]  be_part;
    logic [15:0]  be_next;

    assign be_next = valid_q ? enable_q[16*g +: 16] : 16'd0;

    vpr_clock_gate #(.GROUP(g)) u_gate_result (
      .clk         (clk),
      .enable      (result_enable),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .gclk        (gclk_result)
    );

    always_ff @(posedge gclk_result) begin
      if (rst) begin
        data_part <= '0;
      end else begin
        data_part <= merged[16*g +: 16];
      end
    end

    // The byte enables are clocked in reset and on a result edge that
    // changes them.
    vpr_clock_gate #(.GROUP(g)) u_gate_be (
      .clk         (clk),
      .enable      (rst || (result_enable && (be_next != be_part))),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .gclk        (gclk_be)
    );

    always_ff @(posedge gclk_be) begin
      if (rst) begin
        be_part <= '0;
      end else begin
        be_part <= be_next;
      end
    end

    assign res_data[128*g +: 128] = data_part;
    assign res_be[16*g +: 16] = be_part;
  end

  logic gclk_result_fields;

  vpr_clock_gate #(.GROUP(2)) u_gate_result_fields (
    .clk         (clk),
    .enable      (result_enable),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (gclk_result_fields)
  );

  always_ff @(posedge gclk_result_fields) begin
    if (rst || !valid_q) begin
      res_vreg <= '0;
      res_beat <= '0;
      res_last <= 1'b0;
    end else begin
      res_vreg <= vreg_q;
      res_beat <= beat_q;
      res_last <= last_q;
    end
  end

  // PIPELINE CONTROL

  logic gclk_control;

  vpr_clock_gate #(.GROUP(0)) u_gate_control (
    .clk         (clk),
    .enable      (rst || adv),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (gclk_control)
  );

  always_ff @(posedge gclk_control) begin
    if (rst) begin
      valid_q <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      valid_q <= tok_valid && tok_emit;
      res_valid <= valid_q;
    end
  end

endmodule
