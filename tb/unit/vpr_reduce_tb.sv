// Random reductions through the reduction tree, checked against a sequential model.
module vpr_reduce_tb #(
  parameter int REDUCE_LANES = 8
);

  localparam int LATENCY = 7;

  // CLOCK AND DUT

  logic         clk;
  logic         rst;
  logic         adv;
  logic [511:0] src_data;
  logic         tok_valid;
  logic         tok_first;
  logic         tok_last;
  logic [4:0]   tok_beat;
  logic [2:0]   op_func;
  logic [1:0]   op_sew;
  logic [11:0]  op_vl;
  logic [63:0]  op_start;
  logic [4:0]   op_vd;
  logic         res_valid;
  logic [511:0] res_data;
  logic [63:0]  res_be;
  logic [4:0]   res_vreg;
  logic [1:0]   res_beat;
  logic         res_last;

  initial clk = 1'b0;
  always #1 clk = !clk;

  vpr_reduce_tree #(.REDUCE_LANES(REDUCE_LANES)) dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .shift_phase (4'd0),
    .adv         (adv),
    .src_data    (src_data),
    .tok_valid   (tok_valid),
    .tok_first   (tok_first),
    .tok_last    (tok_last),
    .tok_beat    (tok_beat),
    .op_func     (op_func),
    .op_sew      (op_sew),
    .op_vl       (op_vl),
    .op_start    (op_start),
    .op_vd       (op_vd),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_be      (res_be),
    .res_vreg    (res_vreg),
    .res_beat    (res_beat),
    .res_last    (res_last)
  );

  // STIMULUS RECORDS

  typedef struct packed {
    logic [511:0] data;
    logic         valid;
    logic         first;
    logic         last;
    logic [4:0]   beat;
    logic [2:0]   func;
    logic [1:0]   sew;
    logic [11:0]  vl;
    logic [63:0]  start;
    logic [4:0]   vd;
  } slot_t;

  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  be;
    logic [4:0]   vreg;
  } result_t;

  class Reduction;
    int           func;
    int           sew;
    int           lmul;
    int           vl;
    logic [63:0]  start;
    int           vd;
    byte unsigned source[2048];
  endclass

  slot_t   slots[$];
  result_t expected[$];
  int      due[$];

  // COVERAGE COUNTS

  int shape_count[8][4][4];                     // func, sew, lmul
  int vl_count[5];
  int adjacent_count;

  // REFERENCE

  function automatic logic [63:0] element(Reduction op, int index);
    logic [63:0] value;
    int          width;
    width = 1 << op.sew;
    value = '0;
    for (int b = 0; b < width; b++) begin
      value[8*b +: 8] = op.source[index*width+b];
    end
    return value;
  endfunction

  // Elements are taken one at a time, in order, at their own width.
  function automatic void reference(Reduction op);
    int          bits;
    logic [63:0] mask;
    logic [63:0] total;
    result_t     result;

    bits = 8 << op.sew;
    mask = (bits == 64) ? '1 : ((64'd1 << bits) - 1);
    total = op.start & mask;

    for (int i = 0; i < op.vl; i++) begin
      logic [63:0] value;
      logic [63:0] total_signed;
      logic [63:0] value_signed;
      value = element(op, i);
      total_signed = total;
      value_signed = value;
      for (int b = bits; b < 64; b++) begin
        total_signed[b] = total[bits-1];
        value_signed[b] = value[bits-1];
      end
      case (op.func)
        0: total = (total + value) & mask;
        1: total = ($signed(value_signed) > $signed(total_signed)) ? value : total;
        2: total = (value > total) ? value : total;
        3: total = ($signed(value_signed) < $signed(total_signed)) ? value : total;
        4: total = (value < total) ? value : total;
        5: total = total & value;
        6: total = total | value;
        default: total = total ^ value;
      endcase
    end

    result.data = {8{total}};
    result.be = (op.vl == 0) ? 64'd0 : 64'((1 << (1 << op.sew)) - 1);
    result.vreg = 5'(op.vd);
    expected.push_back(result);
  endfunction

  // SCHEDULER MODEL

  function automatic slot_t idle();
    slot_t slot;
    slot.data = {16{$urandom()}};
    slot.valid = 1'b0;
    slot.first = 1'($urandom());
    slot.last = 1'($urandom());
    slot.beat = 5'($urandom());
    slot.func = 3'($urandom());
    slot.sew = 2'($urandom());
    slot.vl = 12'($urandom());
    slot.start = {$urandom(), $urandom()};
    slot.vd = 5'($urandom());
    return slot;
  endfunction

  // One token a beat. With four lane units a token is followed by at least
  // one empty slot, in which the tree takes the beat's upper half.
  function automatic void sequence_slots(Reduction op);
    int beats;
    beats = 4 << op.lmul;

    for (int d = 0; d < beats; d++) begin
      slot_t slot;
      slot = idle();
      slot.valid = 1'b1;
      slot.first = (d == 0);
      slot.last = (d == beats - 1);
      slot.beat = 5'(d);
      for (int j = 0; j < 64; j++) begin
        slot.data[8*j +: 8] = op.source[64*d+j];
      end
      if (d == 0) begin
        slot.func = 3'(op.func);
        slot.sew = 2'(op.sew);
        slot.vl = 12'(op.vl);
        slot.start = op.start;
        slot.vd = 5'(op.vd);
      end
      slots.push_back(slot);

      if (REDUCE_LANES == 4) begin
        slots.push_back(idle());
      end
      if (d < beats - 1 && $urandom_range(15) == 0) begin
        slots.push_back(idle());
      end
    end
  endfunction

  // RANDOM OPERATIONS

  function automatic int pick_vl(int vlmax, output int category);
    category = $urandom_range(4);
    case (category)
      0: return 0;
      1: return 1;
      2: return $urandom_range(vlmax);
      3: return vlmax - 1;
      default: return vlmax;
    endcase
  endfunction

  function automatic byte unsigned pick_byte();
    case ($urandom_range(7))
      0: return 8'h00;
      1: return 8'hff;
      2: return 8'h80;
      3: return 8'h7f;
      default: return 8'($urandom());
    endcase
  endfunction

  function automatic void add_operations(int count);
    for (int n = 0; n < count; n++) begin
      Reduction op;
      int       vlmax;
      int       vl_class;
      int       gap;

      op = new();
      op.func = $urandom_range(7);
      op.sew = $urandom_range(3);
      op.lmul = $urandom_range(3);
      vlmax = (256 << op.lmul) >> op.sew;
      op.vl = pick_vl(vlmax, vl_class);
      op.start = {$urandom(), $urandom()};
      if ($urandom_range(3) == 0) begin
        op.start[7:0] = pick_byte();
      end
      op.vd = $urandom_range(31);
      for (int b = 0; b < 2048; b++) begin
        op.source[b] = pick_byte();
      end

      shape_count[op.func][op.sew][op.lmul]++;
      vl_count[vl_class]++;

      gap = ($urandom_range(3) == 0) ? $urandom_range(4) : 0;
      for (int k = 0; k < gap; k++) begin
        slots.push_back(idle());
      end
      if (gap == 0 && n > 0) begin
        adjacent_count++;
      end

      sequence_slots(op);
      reference(op);
    end
  endfunction

  // DRIVER AND CHECKER

  int    edge_count;
  int    checked;
  int    errors;
  int    operations;
  slot_t current;

  task automatic present(slot_t slot);
    current <= slot;
    src_data <= slot.data;
    tok_valid <= slot.valid;
    tok_first <= slot.first;
    tok_last <= slot.last;
    tok_beat <= slot.beat;
    op_func <= slot.func;
    op_sew <= slot.sew;
    op_vl <= slot.vl;
    op_start <= slot.start;
    op_vd <= slot.vd;
  endtask

  function automatic void fail(string what);
    errors++;
    if (errors <= 10) begin
      $display("ERROR result %0d at edge %0d: %s", checked, edge_count, what);
    end
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      present(idle());
    end else if (adv) begin
      edge_count++;

      if (res_valid) begin
        if (expected.size() == 0) begin
          fail("result with none expected");
        end else begin
          result_t want;
          int      when;
          want = expected.pop_front();
          when = due.pop_front();
          if (when != edge_count) begin
            fail($sformatf("latency: taken at edge %0d, due at %0d", edge_count, when));
          end
          if (res_data !== want.data) begin
            fail($sformatf("data %h, want %h", res_data[63:0], want.data[63:0]));
          end
          if (res_be !== want.be || res_vreg !== want.vreg) begin
            fail($sformatf("be %h vreg %0d, want %h %0d", res_be, res_vreg, want.be, want.vreg));
          end
          if (res_beat !== 2'd0 || res_last !== 1'b1) begin
            fail($sformatf("beat %0d last %0d, want 0 1", res_beat, res_last));
          end
          checked++;
        end
      end

      if (current.valid && current.last) begin
        due.push_back(edge_count + LATENCY);
      end
      if (slots.size() > 0) begin
        present(slots.pop_front());
      end else begin
        present(idle());
      end
    end

    // The result bus is merged by OR, so an idle result must be all zero.
    if (!rst && res_valid !== 1'b1) begin
      if (res_valid !== 1'b0 || res_data !== '0 || res_be !== '0 || res_vreg !== '0
          || res_beat !== '0 || res_last !== 1'b0) begin
        fail("idle result bus is not zero");
      end
    end

    adv <= ($urandom_range(4) != 0);
  end

  initial begin
    if (!$value$plusargs("operations=%d", operations)) begin
      operations = 2000;
    end

    rst = 1'b1;
    adv = 1'b1;
    add_operations(operations);
    repeat (4) @(posedge clk);
    rst = 1'b0;

    while (expected.size() != 0 || slots.size() != 0) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    for (int func = 0; func < 8; func++) begin
      for (int sew = 0; sew < 4; sew++) begin
        for (int lmul = 0; lmul < 4; lmul++) begin
          if (shape_count[func][sew][lmul] == 0) begin
            fail($sformatf("no operation with func %0d, sew %0d, lmul %0d", func, sew, lmul));
          end
        end
      end
    end
    for (int category = 0; category < 5; category++) begin
      if (vl_count[category] == 0) begin
        fail($sformatf("no operation in vl class %0d", category));
      end
    end
    if (adjacent_count == 0) begin
      fail("no back-to-back operations");
    end

    $display("REDUCE_LANES %0d: %0d operations, %0d results checked, %0d back to back, %0d errors",
             REDUCE_LANES, operations, checked, adjacent_count, errors);
    if (errors == 0) begin
      $display("PASS vpr_reduce_tb");
    end else begin
      $error("FAIL vpr_reduce_tb");
    end
    $finish;
  end

  initial begin
    #4000000;
    $error("FAIL vpr_reduce_tb: timeout");
    $finish;
  end

endmodule
