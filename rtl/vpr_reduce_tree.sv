// Cross-lane reduction tree, accumulator and final combine.
module vpr_reduce_tree #(
  parameter int REDUCE_LANES = 8
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [3:0]    shift_phase,
  input  logic          adv,
  input  logic [511:0]  src_data,
  input  logic          tok_valid,
  input  logic          tok_first,
  input  logic          tok_last,
  input  logic [4:0]    tok_beat,
  input  logic [2:0]    op_func,
  input  logic [1:0]    op_sew,
  input  logic [11:0]   op_vl,
  input  logic [63:0]   op_start,
  input  logic [4:0]    op_vd,
  output logic          res_valid,
  output logic [511:0]  res_data,
  output logic [63:0]   res_be,
  output logic [4:0]    res_vreg,
  output logic [1:0]    res_beat,
  output logic          res_last
);

  localparam int LATENCY = 7;                   // edges from the last beat's S0 to the result
  localparam int LEVELS = $clog2(REDUCE_LANES);
  localparam int PASSES = 8 / REDUCE_LANES;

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

  // TOKEN

  logic take;
  logic fresh;

  assign take = adv && tok_valid;
  assign fresh = tok_valid && tok_first;

  // OPERATION SLOTS

  // Two slots hold the start value and result fields of the operation
  // entering the tree and of the one still in the accumulator. The final
  // stage reads its slot on the edge after the last beat is accumulated, and
  // the slot is written again at that edge at the earliest, because every
  // group has at least four beats. The old value is still sampled then.
  logic        slot_current;                    // slot of the operation at the input
  logic        slot_empty [2];                  // vl is 0
  logic [4:0]  slot_vd [2];
  logic [63:0] slot_start [2];                  // start value in element 0, identity elsewhere
  logic [2:0]  current_func;
  logic [1:0]  current_sew;
  logic [14:0] current_vl_bytes;
  logic [14:0] op_vl_bytes;
  logic [7:0]  start_top;
  logic [63:0] start_vector;

  assign op_vl_bytes = {3'd0, op_vl} << op_sew;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      case (op_sew)
        2'd0:    start_top[k] = 1'b1;
        2'd1:    start_top[k] = k[0];
        2'd2:    start_top[k] = k[1] && k[0];
        default: start_top[k] = (k == 7);
      endcase
      case (op_func)
        FUNC_MAX:             start_vector[8*k +: 8] = start_top[k] ? 8'h80 : 8'h00;
        FUNC_MIN:             start_vector[8*k +: 8] = start_top[k] ? 8'h7f : 8'hff;
        FUNC_MINU, FUNC_AND:  start_vector[8*k +: 8] = 8'hff;
        default:              start_vector[8*k +: 8] = 8'h00;
      endcase
    end
    case (op_sew)
      2'd0:    start_vector[7:0] = op_start[7:0];
      2'd1:    start_vector[15:0] = op_start[15:0];
      2'd2:    start_vector[31:0] = op_start[31:0];
      default: start_vector = op_start;
    endcase
  end

  // The lanes take the constants of later beats from these copies.
  logic gclk_current;

  vpr_clock_gate #(.GROUP(1)) u_gate_current (
    .clk         (clk),
    .enable      (take && tok_first),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (gclk_current)
  );

  always_ff @(posedge gclk_current) begin
    current_func <= op_func;
    current_sew <= op_sew;
    current_vl_bytes <= op_vl_bytes;
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic        load;
    logic        gclk_fields;
    logic        empty_part;
    logic [4:0]  vd_part;

    assign load = take && tok_first && (slot_current != 1'(s));

    vpr_clock_gate #(.GROUP(2)) u_gate_fields (
      .clk         (clk),
      .enable      (load),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .gclk        (gclk_fields)
    );

    always_ff @(posedge gclk_fields) begin
      empty_part <= (op_vl == '0);
      vd_part <= op_vd;
    end

    assign slot_empty[s] = empty_part;
    assign slot_vd[s] = vd_part;

    for (genvar g = 0; g < 4; g++) begin : g_start
      logic        gclk_start;
      logic [15:0] start_part;

      vpr_clock_gate #(.GROUP(g)) u_gate_start (
        .clk         (clk),
        .enable      (load),
        .scan_en     (scan_en),
        .shift_phase (shift_phase),
        .gclk        (gclk_start)
      );

      always_ff @(posedge gclk_start) begin
        start_part <= start_vector[16*g +: 16];
      end

      assign slot_start[s][16*g +: 16] = start_part;
    end
  end

  // SECOND PASS WITH FOUR LANES

  // With four lane units the tree takes lanes 0 to 3 of a beat in the token's
  // cycle and lanes 4 to 7 in the next, from this copy.
  logic         upper_pending;
  logic [4:0]   upper_beat;
  logic         upper_last;
  logic [255:0] upper_words;

  if (PASSES == 2) begin : g_upper
    for (genvar g = 0; g < 4; g++) begin : g_word
      logic gclk_word;

      vpr_clock_gate #(.GROUP(g)) u_gate_word (
        .clk         (clk),
        .enable      (take),
        .scan_en     (scan_en),
        .shift_phase (shift_phase),
        .gclk        (gclk_word)
      );

      always_ff @(posedge gclk_word) begin
        upper_words[64*g +: 64] <= src_data[256 + 64*g +: 64];
      end
    end
  end else begin : g_no_upper
    assign upper_words = '0;
  end

  // LANE INPUTS

  logic        upper_pass;
  logic [4:0]  lane_beat;
  logic [2:0]  lane_func;
  logic [1:0]  lane_sew;

  assign upper_pass = (PASSES == 2) && upper_pending;
  assign lane_beat = upper_pass ? upper_beat : tok_beat;
  assign lane_func = fresh ? op_func : current_func;
  assign lane_sew = fresh ? op_sew : current_sew;

  // CROSS-LANE TREE

  // Words stay element-wise from the lanes to the accumulator. The final
  // stage folds the elements of the low 32 bits into one.
  logic [63:0] node [LEVELS+1][REDUCE_LANES];
  logic        level_valid [LEVELS+1];
  logic        level_first [LEVELS+1];
  logic        level_last [LEVELS+1];
  logic        level_slot [LEVELS+1];
  logic [2:0]  level_func [LEVELS+1];
  logic [1:0]  level_sew [LEVELS+1];

  for (genvar u = 0; u < REDUCE_LANES; u++) begin : g_lane
    logic [7:0]  position;                      // byte address of the lane word over 8
    logic [7:0]  fresh_valid;
    logic [7:0]  held_valid;
    logic [63:0] word;

    assign position = {lane_beat, 3'(upper_pass ? u + REDUCE_LANES : u)};

    if (PASSES == 2) begin : g_word
      assign word = upper_pass ? upper_words[64*u +: 64] : src_data[64*u +: 64];
    end else begin : g_word
      assign word = src_data[64*u +: 64];
    end

    // Both sources are compared before the select, to keep the new
    // operation's length off the longer path.
    always_comb begin
      for (int k = 0; k < 8; k++) begin
        if (op_vl_bytes[14:3] > {4'd0, position}) begin
          fresh_valid[k] = 1'b1;
        end else if (op_vl_bytes[14:3] == {4'd0, position}) begin
          fresh_valid[k] = k < op_vl_bytes[2:0];
        end else begin
          fresh_valid[k] = 1'b0;
        end
        if (current_vl_bytes[14:3] > {4'd0, position}) begin
          held_valid[k] = 1'b1;
        end else if (current_vl_bytes[14:3] == {4'd0, position}) begin
          held_valid[k] = k < current_vl_bytes[2:0];
        end else begin
          held_valid[k] = 1'b0;
        end
      end
    end

    vpr_reduce_lane #(.GROUP(u * 4 / REDUCE_LANES)) u_lane (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .enable      (adv && (tok_valid || upper_pass)),
      .word        (word),
      .byte_valid  (fresh ? fresh_valid : held_valid),
      .func        (lane_func),
      .sew         (lane_sew),
      .result      (node[0][u])
    );
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int NODES = REDUCE_LANES >> level;

    logic [63:0] merged [NODES];

    for (genvar k = 0; k < NODES; k++) begin : g_node
      assign merged[k] = combine(node[level-1][2*k], node[level-1][2*k+1], level_func[level-1], level_sew[level-1]);
    end

    for (genvar g = 0; g < 4; g++) begin : g_slice
      logic        gclk_node;
      logic [15:0] part [NODES];

      vpr_clock_gate #(.GROUP(g)) u_gate_node (
        .clk         (clk),
        .enable      (adv && level_valid[level-1]),
        .scan_en     (scan_en),
        .shift_phase (shift_phase),
        .gclk        (gclk_node)
      );

      always_ff @(posedge gclk_node) begin
        for (int k = 0; k < NODES; k++) begin
          part[k] <= merged[k][16*g +: 16];
        end
      end

      for (genvar k = 0; k < NODES; k++) begin : g_part
        assign node[level][k][16*g +: 16] = part[k];
      end
    end
  end

  // ACCUMULATOR

  // The start value enters with an operation's first beat, in place of the
  // running total.
  logic [63:0] base;
  logic [63:0] total;
  logic [63:0] accumulated;
  logic        accumulated_valid;
  logic        accumulated_last;
  logic        accumulated_slot;
  logic [2:0]  accumulated_func;
  logic [1:0]  accumulated_sew;

  assign base = level_first[LEVELS] ? slot_start[level_slot[LEVELS]] : accumulated;
  assign total = combine(base, node[LEVELS][0], level_func[LEVELS], level_sew[LEVELS]);

  // FINAL FOLD

  logic [63:0] quarters;
  logic [63:0] eighths;
  logic [63:0] folded;
  logic [63:0] result_value;
  logic [7:0]  result_be;
  logic        outcome_valid;

  assign quarters = combine({48'd0, accumulated[31:16]}, {48'd0, accumulated[15:0]}, accumulated_func, accumulated_sew);
  assign eighths = combine({56'd0, quarters[15:8]}, {56'd0, quarters[7:0]}, accumulated_func, accumulated_sew);

  always_comb begin
    case (accumulated_sew)
      2'd0:    folded = {56'd0, eighths[7:0]};
      2'd1:    folded = {48'd0, quarters[15:0]};
      2'd2:    folded = {32'd0, accumulated[31:0]};
      default: folded = accumulated;
    endcase
  end

  for (genvar g = 0; g < 4; g++) begin : g_close
    logic        gclk_accumulate;
    logic        gclk_fold;
    logic        gclk_result;
    logic [15:0] accumulated_part;
    logic [15:0] outcome_part;
    logic [15:0] result_part;

    vpr_clock_gate #(.GROUP(g)) u_gate_accumulate (
      .clk         (clk),
      .enable      (adv && level_valid[LEVELS]),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .gclk        (gclk_accumulate)
    );

    always_ff @(posedge gclk_accumulate) begin
      accumulated_part <= total[16*g +: 16];
    end

    vpr_clock_gate #(.GROUP(g)) u_gate_fold (
      .clk         (clk),
      .enable      (adv && accumulated_valid && accumulated_last),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .gclk        (gclk_fold)
    );

    always_ff @(posedge gclk_fold) begin
      outcome_part <= folded[16*g +: 16];
    end

    // The result register is cleared in reset and in every cycle without a
    // beat, because the result buses of the datapath units are merged by OR.
    vpr_clock_gate #(.GROUP(g)) u_gate_result (
      .clk         (clk),
      .enable      (rst || (adv && (outcome_valid || res_valid))),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .gclk        (gclk_result)
    );

    always_ff @(posedge gclk_result) begin
      if (rst || !outcome_valid) begin
        result_part <= '0;
      end else begin
        result_part <= outcome_part;
      end
    end

    assign accumulated[16*g +: 16] = accumulated_part;
    assign result_value[16*g +: 16] = result_part;
  end

  // RESULT FIELDS

  logic       gclk_fields_fold;
  logic       gclk_fields_result;
  logic [7:0] outcome_be;
  logic [4:0] outcome_vd;

  vpr_clock_gate #(.GROUP(2)) u_gate_fields_fold (
    .clk         (clk),
    .enable      (adv && accumulated_valid && accumulated_last),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (gclk_fields_fold)
  );

  always_ff @(posedge gclk_fields_fold) begin
    outcome_vd <= slot_vd[accumulated_slot];
    if (slot_empty[accumulated_slot]) begin
      outcome_be <= 8'h00;
    end else begin
      case (accumulated_sew)
        2'd0:    outcome_be <= 8'h01;
        2'd1:    outcome_be <= 8'h03;
        2'd2:    outcome_be <= 8'h0f;
        default: outcome_be <= 8'hff;
      endcase
    end
  end

  vpr_clock_gate #(.GROUP(3)) u_gate_fields_result (
    .clk         (clk),
    .enable      (rst || (adv && (outcome_valid || res_valid))),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (gclk_fields_result)
  );

  always_ff @(posedge gclk_fields_result) begin
    if (rst || !outcome_valid) begin
      result_be <= '0;
      res_vreg <= '0;
    end else begin
      result_be <= outcome_be;
      res_vreg <= outcome_vd;
    end
  end

  // PIPELINE CONTROL

  // The control registers are spread over three groups to even out the
  // tree's scan count.
  logic gclk_valid;
  logic gclk_upper;
  logic gclk_level;

  // Valid chain and fold fields
  vpr_clock_gate #(.GROUP(3)) u_gate_valid (
    .clk         (clk),
    .enable      (rst || adv),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (gclk_valid)
  );

  always_ff @(posedge gclk_valid) begin
    if (rst) begin
      slot_current <= 1'b0;
      upper_pending <= 1'b0;
      for (int level = 0; level <= LEVELS; level++) begin
        level_valid[level] <= 1'b0;
      end
      accumulated_valid <= 1'b0;
      outcome_valid <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      if (fresh) begin
        slot_current <= !slot_current;
      end
      upper_pending <= (PASSES == 2) && tok_valid;

      level_valid[0] <= tok_valid || upper_pass;
      for (int level = 1; level <= LEVELS; level++) begin
        level_valid[level] <= level_valid[level-1];
      end
      accumulated_valid <= level_valid[LEVELS];
      outcome_valid <= accumulated_valid && accumulated_last;
      res_valid <= outcome_valid;
    end

    if (level_valid[LEVELS]) begin
      accumulated_func <= level_func[LEVELS];
      accumulated_sew <= level_sew[LEVELS];
    end
  end

  // Second pass fields
  vpr_clock_gate #(.GROUP(1)) u_gate_upper (
    .clk         (clk),
    .enable      (rst || adv),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (gclk_upper)
  );

  always_ff @(posedge gclk_upper) begin
    if (tok_valid) begin
      upper_beat <= tok_beat;
      upper_last <= tok_last;
    end
  end

  // Operation fields down the tree
  vpr_clock_gate #(.GROUP(0)) u_gate_level (
    .clk         (clk),
    .enable      (rst || adv),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (gclk_level)
  );

  always_ff @(posedge gclk_level) begin
    level_first[0] <= fresh;
    level_last[0] <= upper_pass ? upper_last : (PASSES == 1) && tok_last;
    level_slot[0] <= fresh ? !slot_current : slot_current;
    level_func[0] <= lane_func;
    level_sew[0] <= lane_sew;
    for (int level = 1; level <= LEVELS; level++) begin
      level_first[level] <= level_first[level-1];
      level_last[level] <= level_last[level-1];
      level_slot[level] <= level_slot[level-1];
      level_func[level] <= level_func[level-1];
      level_sew[level] <= level_sew[level-1];
    end

    if (level_valid[LEVELS]) begin
      accumulated_last <= level_last[LEVELS];
      accumulated_slot <= level_slot[LEVELS];
    end
  end

  // RESULT BEAT

  assign res_data = {8{result_value}};
  assign res_be = {56'd0, result_be};
  assign res_beat = 2'd0;
  assign res_last = res_valid;

endmodule
