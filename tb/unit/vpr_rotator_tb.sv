// Random slides through the rotator, checked beat by beat against an element-wise model.
module vpr_rotator_tb;

  localparam int LATENCY = 2;

  // CLOCK AND DUT

  logic         clk;
  logic         rst;
  logic         adv;
  logic [511:0] src_data;
  logic         tok_valid;
  logic         tok_first;
  logic         tok_load;
  logic         tok_emit;
  logic         tok_cur_zero;
  logic         tok_last;
  logic [4:0]   tok_beat;
  logic [1:0]   op_kind;
  logic [1:0]   op_sew;
  logic [1:0]   op_lmul;
  logic [11:0]  op_vl;
  logic [11:0]  op_off;
  logic [63:0]  op_scalar;
  logic [4:0]   op_vd;
  logic         res_valid;
  logic [511:0] res_data;
  logic [63:0]  res_be;
  logic [4:0]   res_vreg;
  logic [1:0]   res_beat;
  logic         res_last;

  initial clk = 1'b0;
  always #1 clk = !clk;

  vpr_rotator dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .shift_phase  (4'd0),
    .adv          (adv),
    .src_data     (src_data),
    .tok_valid    (tok_valid),
    .tok_first    (tok_first),
    .tok_load     (tok_load),
    .tok_emit     (tok_emit),
    .tok_cur_zero (tok_cur_zero),
    .tok_last     (tok_last),
    .tok_beat     (tok_beat),
    .op_kind      (op_kind),
    .op_sew       (op_sew),
    .op_lmul      (op_lmul),
    .op_vl        (op_vl),
    .op_off       (op_off),
    .op_scalar    (op_scalar),
    .op_vd        (op_vd),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_be       (res_be),
    .res_vreg     (res_vreg),
    .res_beat     (res_beat),
    .res_last     (res_last)
  );

  // STIMULUS RECORDS

  typedef struct packed {
    logic [511:0] data;
    logic         valid;
    logic         first;
    logic         load;
    logic         emit;
    logic         cur_zero;
    logic         last;
    logic [4:0]   beat;
    logic [1:0]   kind;
    logic [1:0]   sew;
    logic [1:0]   lmul;
    logic [11:0]  vl;
    logic [11:0]  off;
    logic [63:0]  scalar;
    logic [4:0]   vd;
  } slot_t;

  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  be;
    logic [4:0]   vreg;
    logic [1:0]   beat;
    logic         last;
  } result_t;

  class Slide;
    int              kind;
    int              sew;
    int              lmul;
    int              vl;
    longint unsigned off;
    logic [63:0]     scalar;
    int              vd;
    byte unsigned    source[2048];
  endclass

  slot_t   slots[$];
  result_t expected[$];
  int      due[$];

  // COVERAGE COUNTS

  int shape_count[4][4][4];                     // kind, sew, lmul
  int offset_count[2][7];                       // slideup or slidedn, offset class
  int vl_count[5];
  int merge_count[2][2];                        // elder and younger direction
  int own_first_count;                          // slideups that start by emitting
  int previous_kind;

  // REFERENCE

  // Element rules of the interface note, computed byte by byte.
  function automatic void reference(Slide op);
    int           width;
    int           beats;
    int           vlmax;
    byte unsigned value[2048];
    bit           enable[2048];

    width = 1 << op.sew;
    beats = 4 << op.lmul;
    vlmax = (256 << op.lmul) / width;

    for (int i = 0; i < vlmax; i++) begin
      bit              on;
      bit              insert;
      bit              zero;
      longint unsigned from;

      on = i < op.vl;
      insert = 1'b0;
      zero = 1'b0;
      from = 0;
      case (op.kind)
        0: begin
          on = on && (op.off <= 64'(i));
          from = 64'(i) - op.off;
        end
        1: begin
          if (op.off >= 64'(vlmax - i)) begin
            zero = 1'b1;
          end else begin
            from = 64'(i) + op.off;
          end
        end
        2: begin
          if (i == 0) begin
            insert = 1'b1;
          end else begin
            from = i - 1;
          end
        end
        default: begin
          if (i == op.vl - 1) begin
            insert = 1'b1;
          end else begin
            from = i + 1;
          end
        end
      endcase

      for (int b = 0; b < width; b++) begin
        enable[i*width+b] = on;
        if (!on || zero) begin
          value[i*width+b] = 8'd0;
        end else if (insert) begin
          value[i*width+b] = op.scalar[8*b +: 8];
        end else begin
          value[i*width+b] = op.source[int'(from)*width+b];
        end
      end
    end

    for (int d = 0; d < beats; d++) begin
      result_t beat;
      for (int j = 0; j < 64; j++) begin
        beat.data[8*j +: 8] = value[64*d+j];
        beat.be[j] = enable[64*d+j];
      end
      beat.vreg = 5'(op.vd + d / 4);
      beat.beat = 2'(d % 4);
      beat.last = (d == beats - 1);
      expected.push_back(beat);
    end
  endfunction

  // SCHEDULER MODEL

  function automatic logic [511:0] read_beat(Slide op, int beat);
    logic [511:0] data;
    data = '0;
    if (beat >= 0 && beat < (4 << op.lmul)) begin
      for (int j = 0; j < 64; j++) begin
        data[8*j +: 8] = op.source[64*beat+j];
      end
    end
    return data;
  endfunction

  function automatic slot_t garbage();
    slot_t slot;
    slot = '0;
    slot.data = {16{$urandom()}};
    slot.kind = 2'($urandom());
    slot.sew = 2'($urandom());
    slot.lmul = 2'($urandom());
    slot.vl = 12'($urandom());
    slot.off = 12'($urandom());
    slot.scalar = {$urandom(), $urandom()};
    slot.vd = 5'($urandom());
    return slot;
  endfunction

  function automatic slot_t idle();
    slot_t slot;
    slot = garbage();
    slot.valid = 1'b0;
    slot.first = 1'($urandom());
    slot.load = 1'($urandom());
    slot.emit = 1'($urandom());
    slot.cur_zero = 1'($urandom());
    slot.last = 1'($urandom());
    slot.beat = 5'($urandom());
    return slot;
  endfunction

  // Read slots of the read sequencer. The first slot carries the constants,
  // and every other slot carries unrelated values in the op fields. Slot k
  // emits output beat k - 1. A slideup whose offset is a beat or more starts
  // at slot 1, and every other slide starts with a prime read at slot 0.
  function automatic void sequence_slots(Slide op, bit merge);
    int           width;
    int           beats;
    int           vlmax;
    int           offset;
    int           off_bytes;
    int           q;
    int           start;
    bit           down;

    width = 1 << op.sew;
    beats = 4 << op.lmul;
    vlmax = (256 << op.lmul) / width;
    down = op.kind[0];
    offset = (op.kind >= 2) ? 1 : ((op.off > 64'(vlmax)) ? vlmax : int'(op.off));
    off_bytes = offset * width;
    q = off_bytes / 64;
    start = (!down && q > 0) ? 1 : 0;

    for (int k = start; k <= beats; k++) begin
      slot_t slot;
      int    source_beat;
      bit    read;

      slot = garbage();
      source_beat = down ? q + k : k - q;
      read = (source_beat >= 0) && (source_beat < beats) && (k < beats);
      slot.valid = 1'b1;
      slot.first = (k == start);
      slot.load = 1'b1;
      slot.emit = (k >= 1);
      slot.cur_zero = 1'b0;
      slot.last = (k == beats);
      slot.beat = 5'(k - 1);

      // A slot without a read carries zero from the staging read register.
      // An up-slide never uses those beats for an enabled byte, so it gets
      // random data there instead.
      if (read) begin
        slot.data = read_beat(op, source_beat);
      end else if (down) begin
        slot.data = '0;
      end
      if (slot.emit && (!down || !read)) begin
        slot.cur_zero = 1'($urandom());
      end

      if (k == start) begin
        slot.kind = 2'(op.kind);
        slot.sew = 2'(op.sew);
        slot.lmul = 2'(op.lmul);
        slot.vl = 12'(op.vl);
        slot.off = 12'(offset);
        slot.scalar = op.scalar;
        slot.vd = 5'(op.vd);
      end

      // The elder's closing emit and this prime read share one slot. An
      // elder slidedn needs zero in place of this slot's beat.
      if (k == 0 && merge) begin
        slot_t elder;
        elder = slots.pop_back();
        slot.emit = 1'b1;
        slot.cur_zero = previous_kind[0] ? 1'b1 : elder.cur_zero;
        slot.last = 1'b1;
        slot.beat = elder.beat;
        merge_count[previous_kind[0]][down]++;
      end

      slots.push_back(slot);
    end

    if (start == 1) begin
      own_first_count++;
    end
  endfunction

  // RANDOM OPERATIONS

  function automatic longint unsigned pick_offset(int vlmax, int width, output int category);
    longint unsigned off;
    category = $urandom_range(6);
    case (category)
      0: off = 0;
      1: off = 64'($urandom_range(3)) + 1;
      2: off = 64'($urandom_range(vlmax - 1));
      3: off = 64'((64 / width) * $urandom_range(vlmax * width / 64));
      4: off = 64'(vlmax - 1);
      5: off = 64'(vlmax);
      default: begin
        if ($urandom_range(1) == 0) begin
          off = 64'(vlmax + 1 + $urandom_range(5000));
        end else begin
          off = {$urandom(), $urandom()} | 64'h8000_0000_0000_0000;
        end
      end
    endcase
    return off;
  endfunction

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

  function automatic void add_operations(int count);
    for (int n = 0; n < count; n++) begin
      Slide op;
      int   width;
      int   vlmax;
      int   offset_class;
      int   vl_class;
      int   gap;
      bit   merge;

      op = new();
      op.kind = $urandom_range(3);
      op.sew = $urandom_range(3);
      op.lmul = $urandom_range(3);
      width = 1 << op.sew;
      vlmax = (256 << op.lmul) / width;
      op.vl = pick_vl(vlmax, vl_class);
      op.off = pick_offset(vlmax, width, offset_class);
      op.scalar = {$urandom(), $urandom()};
      op.vd = $urandom_range((32 >> op.lmul) - 1) << op.lmul;
      for (int b = 0; b < 2048; b++) begin
        op.source[b] = 8'($urandom());
      end

      shape_count[op.kind][op.sew][op.lmul]++;
      vl_count[vl_class]++;
      if (op.kind < 2) begin
        offset_count[op.kind][offset_class]++;
      end

      gap = ($urandom_range(3) == 0) ? $urandom_range(3) : 0;
      for (int k = 0; k < gap; k++) begin
        slots.push_back(idle());
      end
      merge = (gap == 0) && (n > 0);

      sequence_slots(op, merge);
      reference(op);
      previous_kind = op.kind;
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
    tok_load <= slot.load;
    tok_emit <= slot.emit;
    tok_cur_zero <= slot.cur_zero;
    tok_last <= slot.last;
    tok_beat <= slot.beat;
    op_kind <= slot.kind;
    op_sew <= slot.sew;
    op_lmul <= slot.lmul;
    op_vl <= slot.vl;
    op_off <= slot.off;
    op_scalar <= slot.scalar;
    op_vd <= slot.vd;
  endtask

  function automatic void fail(string what);
    errors++;
    if (errors <= 10) begin
      $display("ERROR beat %0d at edge %0d: %s", checked, edge_count, what);
    end
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      present(idle());
    end else if (adv) begin
      edge_count++;

      if (res_valid) begin
        if (expected.size() == 0) begin
          fail("result beat with none expected");
        end else begin
          result_t want;
          int      when;
          want = expected.pop_front();
          when = due.pop_front();
          if (when != edge_count) begin
            fail($sformatf("latency: taken at edge %0d, due at %0d", edge_count, when));
          end
          if (res_data !== want.data) begin
            fail($sformatf("data %h, want %h", res_data, want.data));
          end
          if (res_be !== want.be) begin
            fail($sformatf("be %h, want %h", res_be, want.be));
          end
          if (res_vreg !== want.vreg || res_beat !== want.beat || res_last !== want.last) begin
            fail($sformatf("vreg %0d beat %0d last %0d, want %0d %0d %0d",
                           res_vreg, res_beat, res_last, want.vreg, want.beat, want.last));
          end
          checked++;
        end
      end

      if (current.valid && current.emit) begin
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
      operations = 1500;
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

    for (int kind = 0; kind < 4; kind++) begin
      for (int sew = 0; sew < 4; sew++) begin
        for (int lmul = 0; lmul < 4; lmul++) begin
          if (shape_count[kind][sew][lmul] == 0) begin
            fail($sformatf("no operation with kind %0d, sew %0d, lmul %0d", kind, sew, lmul));
          end
        end
      end
    end
    for (int kind = 0; kind < 2; kind++) begin
      for (int category = 0; category < 7; category++) begin
        if (offset_count[kind][category] == 0) begin
          fail($sformatf("no kind %0d operation in offset class %0d", kind, category));
        end
      end
    end
    for (int category = 0; category < 5; category++) begin
      if (vl_count[category] == 0) begin
        fail($sformatf("no operation in vl class %0d", category));
      end
    end
    for (int elder = 0; elder < 2; elder++) begin
      for (int younger = 0; younger < 2; younger++) begin
        if (merge_count[elder][younger] == 0) begin
          fail($sformatf("no merged slot with elder %s and younger %s",
                         elder ? "down" : "up", younger ? "down" : "up"));
        end
      end
    end
    if (own_first_count == 0) begin
      fail("no slideup that starts with its own emit");
    end

    $display("%0d operations, %0d beats checked, %0d errors", operations, checked, errors);
    $display("merged slots: up-up %0d, up-down %0d, down-up %0d, down-down %0d; own first emits %0d",
             merge_count[0][0], merge_count[0][1], merge_count[1][0], merge_count[1][1], own_first_count);
    if (errors == 0) begin
      $display("PASS vpr_rotator_tb");
    end else begin
      $error("FAIL vpr_rotator_tb");
    end
    $finish;
  end

  initial begin
    #4000000;
    $error("FAIL vpr_rotator_tb: timeout");
    $finish;
  end

endmodule
