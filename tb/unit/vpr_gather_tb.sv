`timescale 1ns/1ps
module vpr_gather_tb;

  localparam int MAX_OPS = 320;
  localparam int MAX_BEATS = MAX_OPS * 32;
  localparam int GATHER = 4;
  localparam int GATHEREI = 5;
  localparam int COMPRESS = 6;

  // Index patterns, and mask patterns for compress
  localparam int IDENTITY = 0;
  localparam int REVERSE = 1;
  localparam int BROADCAST = 2;
  localparam int CONFLICT = 3;
  localparam int RANDOM = 4;
  localparam int MIXED = 5;
  localparam int EDGES = 6;
  localparam int MASK_ONES = 0;
  localparam int MASK_ZEROS = 1;
  localparam int MASK_HALF = 2;
  localparam int MASK_SPARSE = 3;
  localparam int MASK_LAST = 4;

  // DUT PORTS
  logic          clk;
  logic          rst;
  logic          scan_en;
  logic [3:0]    shift_phase;
  logic          adv;
  logic [7:0]    ix_valid;
  logic [1023:0] ix_word;
  logic [7:0]    ix_mask;
  logic [15:0]   ix_ew;
  logic [39:0]   ix_pos;
  logic          ix_take;
  logic          ix_next_valid;
  logic [3:0]    ix_next_ptr;
  logic [3:0]    ix_next_op;
  logic [1:0]    ix_next_sew;
  logic [1:0]    ix_next_lmul;
  logic [11:0]   ix_next_vl;
  logic          ix_next_half;
  logic [4:0]    ix_next_vd;
  logic          ix_accept;
  logic          ix_loaded;
  logic [3:0]    ix_loaded_ptr;
  logic          gx_start;
  logic [3:0]    gx_ptr;
  logic [3:0]    gx_slot_base;
  logic [7:0]    gx_rd_valid;
  logic [47:0]   gx_rd_addr;
  logic          gx_last;
  logic [87:0]   xb_cmd;
  logic [511:0]  src_data;
  logic          res_valid;
  logic [511:0]  res_data;
  logic [63:0]   res_be;
  logic [4:0]    res_vreg;
  logic [1:0]    res_beat;
  logic          res_last;
  logic [1:0]    bist_fail;

  // OPERATIONS
  int            op_count;
  int            isolated_count;
  int            op_kind [MAX_OPS];
  int            op_sew [MAX_OPS];
  int            op_lmul [MAX_OPS];
  int            op_vl [MAX_OPS];
  int            op_half [MAX_OPS];
  int            op_vd [MAX_OPS];
  int            op_pattern [MAX_OPS];
  int            op_base [MAX_OPS];
  int            op_first_beat [MAX_OPS];
  int            op_beats [MAX_OPS];
  int            op_q0 [MAX_OPS];
  int            op_result_edge [MAX_OPS];
  int            op_last_take [MAX_OPS];
  bit            op_loaded [MAX_OPS];
  bit            op_done [MAX_OPS];
  logic [7:0]    op_data [MAX_OPS][2048];
  logic [63:0]   op_index_copy [2048];

  // INDEX BEATS IN LANE ORDER
  int            beat_count;
  int            beat_op [MAX_BEATS];
  logic [4:0]    beat_pos [MAX_BEATS];
  logic          beat_mask [MAX_BEATS];
  logic [1:0]    beat_ew [MAX_BEATS];
  logic [127:0]  beat_word [MAX_BEATS][8];

  // EXPECTED RESULT BEATS
  int            expect_count;
  int            expect_op [MAX_BEATS];
  logic [511:0]  expect_data [MAX_BEATS];
  logic [63:0]   expect_be [MAX_BEATS];
  logic [4:0]    expect_vreg [MAX_BEATS];
  logic [1:0]    expect_beat [MAX_BEATS];
  logic          expect_last [MAX_BEATS];

  // STAGING MEMORY MODEL
  logic [63:0]   stage_memory [8][64];
  logic [7:0]    address_valid;
  logic [47:0]   address_register;
  logic [7:0]    macro_fresh;
  logic [511:0]  macro_out;
  logic [7:0]    read_fresh;
  logic [511:0]  read_register;

  // BENCH STATE
  int            cycle;
  int            errors;
  int            ingress_beat;
  int            next_load;
  int            next_start;
  int            next_loaded;
  int            ring_base;
  int            load_delay;
  int            start_delay;
  int            received;
  int            ops_finished;
  bit            port_busy;
  int            commands;
  int            timed;
  int            worst_margin;

  // DUT
  vpr_index u_index (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .shift_phase   (shift_phase),
    .adv           (adv),
    .ix_valid      (ix_valid),
    .ix_word       (ix_word),
    .ix_mask       (ix_mask),
    .ix_ew         (ix_ew),
    .ix_pos        (ix_pos),
    .ix_take       (ix_take),
    .ix_next_valid (ix_next_valid),
    .ix_next_ptr   (ix_next_ptr),
    .ix_next_op    (ix_next_op),
    .ix_next_sew   (ix_next_sew),
    .ix_next_lmul  (ix_next_lmul),
    .ix_next_vl    (ix_next_vl),
    .ix_next_half  (ix_next_half),
    .ix_next_vd    (ix_next_vd),
    .ix_accept     (ix_accept),
    .ix_loaded     (ix_loaded),
    .ix_loaded_ptr (ix_loaded_ptr),
    .gx_start      (gx_start),
    .gx_ptr        (gx_ptr),
    .gx_slot_base  (gx_slot_base),
    .gx_rd_valid   (gx_rd_valid),
    .gx_rd_addr    (gx_rd_addr),
    .gx_last       (gx_last),
    .xb_cmd        (xb_cmd),
    .bist_active   (1'b0),
    .bist_rd_en    (1'b0),
    .bist_wr_en    (1'b0),
    .bist_addr     (7'd0),
    .bist_wdata    (1'b0),
    .bist_cmp      (1'b0),
    .bist_expect   (1'b0),
    .bist_clear    (1'b0),
    .bist_fail     (bist_fail)
  );

  vpr_crossbar u_crossbar (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .adv         (adv),
    .src_data    (src_data),
    .xb_cmd      (xb_cmd),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_be      (res_be),
    .res_vreg    (res_vreg),
    .res_beat    (res_beat),
    .res_last    (res_last)
  );

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  // REFERENCE HELPERS
  function automatic logic [63:0] element(input int k, input int index);
    logic [63:0] value;
    int bytes;
    bytes = 1 << op_sew[k];
    value = 64'd0;
    for (int b = 0; b < bytes; b++) begin
      value[8*b +: 8] = op_data[k][index * bytes + b];
    end
    return value;
  endfunction

  function automatic logic [15:0] narrow(input logic [63:0] value, input int width);
    if (width >= 32 && value > 64'hFFFF) begin
      return 16'hFFFF;
    end
    return value[15:0];
  endfunction

  function automatic logic [63:0] limit(input logic [63:0] value, input int width);
    if (width == 64) begin
      return value;
    end
    return value & ((64'd1 << width) - 64'd1);
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  // Raw index of destination element i (whole group numbering) for a pattern.
  function automatic logic [63:0] pattern_index(input int pattern, input int i, input int vlmax, input int width,
                                                input int sew, input int lmul, input logic [63:0] constant);
    logic [63:0] value;
    int per_beat;
    int per_word;
    int beats;
    per_beat = 64 >> sew;
    per_word = 8 >> sew;
    beats = 4 << lmul;
    case (pattern)
      IDENTITY: value = 64'(i % vlmax);
      REVERSE: value = 64'(vlmax - 1 - (i % vlmax));
      BROADCAST: value = constant;
      CONFLICT: value = 64'(((i * 5 + i / 8) % beats) * per_beat + (i % per_word));
      RANDOM: value = 64'($urandom % vlmax);
      MIXED: begin
        case ($urandom % 10)
          0: value = 64'hFFFF;
          1: value = 64'(vlmax) + 64'($urandom % 64);
          2: value = (64'($urandom % 8) + 64'd1) << 16 | 64'($urandom % vlmax);
          3: value = random64();
          default: value = 64'($urandom % vlmax);
        endcase
      end
      default: begin
        case (i % 5)
          0: value = 64'(vlmax - 1);
          1: value = 64'(vlmax);
          2: value = 64'd0;
          3: value = 64'hFFFF;
          default: value = 64'hFFFF_FFFF_FFFF_FFFF;
        endcase
      end
    endcase
    return limit(value, width);
  endfunction

  // OPERATION BUILDER
  // Builds the index or mask beats that the lanes send and the result beats
  // that the operation must return.
  task automatic add_operation(input int kind, input int sew, input int lmul, input int vl, input int half,
                               input int pattern);
    int k;
    int n;
    int vlmax;
    int width;
    int index_registers;
    int index_count;
    int destination;
    int result_beats;
    int count;
    int per_beat;
    int bytes;
    logic [63:0] constant;
    logic [63:0] raw [2048];
    logic [63:0] value [2048];
    logic        enable [2048];
    logic        mask [2048];
    logic [7:0]  group [2048];

    k = op_count;
    op_count++;
    n = 1 << lmul;
    vlmax = n * 2048 / (8 << sew);
    width = (kind == GATHER) ? (8 << sew) : 16;
    bytes = 1 << sew;
    op_kind[k] = kind;
    op_sew[k] = sew;
    op_lmul[k] = lmul;
    op_vl[k] = vl;
    op_half[k] = half;
    op_vd[k] = $urandom % 4 * 8;
    op_pattern[k] = pattern;
    op_base[k] = ring_base;
    ring_base = (ring_base + n) % 16;

    // Split halves share their data group and index group.
    if (half == 1) begin
      for (int b = 0; b < 2048; b++) begin
        op_data[k][b] = op_data[k-1][b];
      end
      op_vd[k] = op_vd[k-1];
    end else begin
      for (int b = 0; b < 2048; b++) begin
        op_data[k][b] = 8'($urandom);
      end
    end

    // INDEX OR MASK GROUP
    if (kind == COMPRESS) begin
      index_registers = 1;
    end else if (kind == GATHER) begin
      index_registers = (sew == 0 && lmul == 3) ? 8 : n;
    end else begin
      index_registers = (n * 16 / (8 << sew) > 1) ? n * 16 / (8 << sew) : 1;
    end
    index_count = index_registers * 2048 / width;
    constant = 64'($urandom % vlmax);
    for (int i = 0; i < 2048; i++) begin
      raw[i] = 64'd0;
      mask[i] = 1'b0;
    end
    if (kind == COMPRESS) begin
      for (int i = 0; i < 2048; i++) begin
        case (pattern)
          MASK_ONES: mask[i] = 1'b1;
          MASK_ZEROS: mask[i] = 1'b0;
          MASK_HALF: mask[i] = 1'($urandom);
          MASK_SPARSE: mask[i] = ($urandom % 32) == 0;
          default: mask[i] = (i == vl - 1);
        endcase
      end
    end else if (half == 1) begin
      for (int i = 0; i < 2048; i++) begin
        raw[i] = op_index_copy[i];
      end
    end else begin
      for (int i = 0; i < index_count; i++) begin
        raw[i] = (i < vlmax) ? pattern_index(pattern, i, vlmax, width, sew, lmul, constant) : limit(random64(), width);
      end
      for (int i = 0; i < 2048; i++) begin
        op_index_copy[i] = raw[i];
      end
    end

    // LANE BEATS
    // A split half sends index registers 4h to 4h+3 of the group.
    for (int b = 0; b < 2048; b++) begin
      group[b] = 8'd0;
    end
    if (kind == COMPRESS) begin
      for (int i = 0; i < 2048; i++) begin
        group[i / 8][i % 8] = mask[i];
      end
    end else begin
      int first;
      int last;
      first = (half == 1) ? index_count / 2 : 0;
      last = (sew == 0 && lmul == 3 && kind == GATHER) ? first + index_count / 2 : index_count;
      for (int i = first; i < last; i++) begin
        for (int b = 0; b < width / 8; b++) begin
          group[(i - first) * width / 8 + b] = raw[i][8*b +: 8];
        end
      end
    end
    for (int p = 0; p < ((kind == GATHER && sew == 0 && lmul == 3) ? 16 : 4 * index_registers); p++) begin
      beat_op[beat_count] = k;
      beat_pos[beat_count] = 5'(p + 16 * half);
      beat_mask[beat_count] = kind == COMPRESS;
      beat_ew[beat_count] = (kind == GATHER) ? 2'(sew) : 2'd1;
      for (int l = 0; l < 8; l++) begin
        logic [63:0] word;
        logic [127:0] narrowed;
        for (int b = 0; b < 8; b++) begin
          word[8*b +: 8] = group[64 * p + 8 * l + b];
        end
        narrowed = 128'd0;
        if (kind == COMPRESS) begin
          narrowed[63:0] = word;
        end else begin
          for (int j = 0; j < 64 / width; j++) begin
            narrowed[16*j +: 16] = narrow(limit(word >> (j * width), width), width);
          end
        end
        beat_word[beat_count][l] = narrowed;
      end
      beat_count++;
    end

    // REFERENCE
    destination = (kind == GATHER && sew == 0 && lmul == 3) ? 1024 : vlmax;
    count = 0;
    if (kind == COMPRESS) begin
      for (int i = 0; i < vl; i++) begin
        if (mask[i]) begin
          value[count] = element(k, i);
          count++;
        end
      end
      for (int j = 0; j < destination; j++) begin
        enable[j] = j < count;
        if (!enable[j]) begin
          value[j] = 64'd0;
        end
      end
    end else begin
      for (int j = 0; j < destination; j++) begin
        int i;
        i = 1024 * half + j;
        enable[j] = i < vl;
        value[j] = (raw[i] < 64'(vlmax)) ? element(k, int'(raw[i])) : 64'd0;
        if (!enable[j]) begin
          value[j] = 64'd0;
        end
      end
    end

    result_beats = destination * (8 << sew) / 512;
    per_beat = 64 >> sew;
    op_first_beat[k] = expect_count;
    op_beats[k] = result_beats;
    for (int t = 0; t < result_beats; t++) begin
      expect_op[expect_count] = k;
      expect_vreg[expect_count] = 5'(op_vd[k] + 4 * half + t / 4);
      expect_beat[expect_count] = 2'(t % 4);
      expect_last[expect_count] = t == result_beats - 1;
      for (int b = 0; b < 64; b++) begin
        int j;
        j = t * per_beat + b / bytes;
        expect_data[expect_count][8*b +: 8] = value[j][8*(b % bytes) +: 8];
        expect_be[expect_count][b] = enable[j];
      end
      expect_count++;
    end
  endtask

  // TEST LIST
  task automatic build_tests();
    int vlmax;
    op_count = 0;
    beat_count = 0;
    expect_count = 0;
    ring_base = 0;

    // Isolated operations, timed against the first-beat budget. The first
    // two, right after reset, take their element positions from entries that
    // were never written and from an index memory that was never read.
    add_operation(COMPRESS, 0, 2, 0, 0, MASK_ONES);
    add_operation(GATHER, 0, 2, 0, 0, RANDOM);
    for (int sew = 0; sew < 4; sew++) begin
      for (int lmul = 0; lmul < 4; lmul++) begin
        vlmax = (1 << lmul) * 2048 / (8 << sew);
        if (sew == 0 && lmul == 3) begin
          add_operation(GATHER, sew, lmul, vlmax, 0, IDENTITY);
          add_operation(GATHER, sew, lmul, vlmax, 1, IDENTITY);
          add_operation(GATHER, sew, lmul, 1500, 0, REVERSE);
          add_operation(GATHER, sew, lmul, 1500, 1, REVERSE);
        end else begin
          add_operation(GATHER, sew, lmul, vlmax, 0, IDENTITY);
          add_operation(GATHER, sew, lmul, 1 + $urandom % vlmax, 0, REVERSE);
          add_operation(GATHER, sew, lmul, vlmax, 0, BROADCAST);
          add_operation(GATHER, sew, lmul, vlmax, 0, sew >= 2 ? MIXED : CONFLICT);
        end
        if (!(sew == 0 && lmul == 3)) begin
          add_operation(GATHEREI, sew, lmul, vlmax, 0, IDENTITY);
        end
        add_operation(COMPRESS, sew, lmul, vlmax, 0, MASK_ONES);
        add_operation(COMPRESS, sew, lmul, 1 + $urandom % vlmax, 0, MASK_SPARSE);
      end
    end
    add_operation(GATHER, 3, 0, 0, 0, IDENTITY);
    add_operation(COMPRESS, 0, 2, 0, 0, MASK_ONES);
    add_operation(COMPRESS, 0, 0, 1, 0, MASK_ONES);
    add_operation(COMPRESS, 0, 3, 2048, 0, MASK_LAST);
    isolated_count = op_count;

    // Back-to-back operations with random adv and lane gaps
    while (op_count < MAX_OPS - 2) begin
      int kind;
      int sew;
      int lmul;
      int vl;
      int pattern;
      kind = 4 + $urandom % 3;
      sew = $urandom % 4;
      lmul = $urandom % 4;
      if (kind == GATHEREI && sew == 0 && lmul == 3) begin
        lmul = $urandom % 3;
      end
      vlmax = (1 << lmul) * 2048 / (8 << sew);
      case ($urandom % 4)
        0: vl = 0;
        1: vl = vlmax;
        default: vl = $urandom % (vlmax + 1);
      endcase
      pattern = (kind == COMPRESS) ? $urandom % 5 : $urandom % 7;
      add_operation(kind, sew, lmul, vl, 0, pattern);
      if (kind == GATHER && sew == 0 && lmul == 3) begin
        add_operation(kind, sew, lmul, vl, 1, pattern);
      end
    end
  endtask

  // STAGING READ PATH
  // Address register, macro, read register and source transport register,
  // all on adv. Banks without a read deliver random words at S0.
  always @(posedge clk) begin
    if (adv) begin
      address_valid <= gx_rd_valid;
      address_register <= gx_rd_addr;
      for (int b = 0; b < 8; b++) begin
        if (address_valid[b]) begin
          macro_out[64*b +: 64] <= stage_memory[b][address_register[6*b +: 6]];
        end
      end
      macro_fresh <= address_valid;
      read_register <= macro_out;
      read_fresh <= macro_fresh;
      for (int b = 0; b < 8; b++) begin
        src_data[64*b +: 64] <= read_fresh[b] ? read_register[64*b +: 64] : random64();
      end
    end
  end

  task automatic load_staging(input int k);
    int n;
    n = 1 << op_lmul[k];
    for (int r = 0; r < n; r++) begin
      int slot;
      slot = (op_base[k] + r) % 16;
      for (int beat = 0; beat < 4; beat++) begin
        for (int l = 0; l < 8; l++) begin
          logic [63:0] word;
          for (int b = 0; b < 8; b++) begin
            word[8*b +: 8] = op_data[k][256 * r + 64 * beat + 8 * l + b];
          end
          stage_memory[l][4 * slot + beat] = word;
        end
      end
    end
  endtask

  function automatic bit isolated(input int k);
    return k < isolated_count;
  endfunction

  function automatic bit released(input int k);
    if (k == 0) begin
      return 1'b1;
    end
    if (isolated(k) || k == isolated_count) begin
      return op_done[k-1];
    end
    return 1'b1;
  endfunction

  function automatic bit conflict_free(input int k);
    return op_kind[k] != COMPRESS && (op_pattern[k] == IDENTITY || op_pattern[k] == REVERSE || op_pattern[k] == BROADCAST);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at edge %0d: %s", cycle, message);
    end
  endtask

  // BENCH
  // Every DUT input changes just after a rising edge, and every check reads
  // the values that the DUT sampled at that edge.
  always @(posedge clk) begin
    bit random_phase;
    cycle++;
    random_phase = ops_finished >= isolated_count;

    if (!rst) begin
      // INDEX LOAD HANDSHAKES
      if (ix_next_valid && ix_accept) begin
        next_load++;
        load_delay = random_phase ? $urandom % 6 : 0;
      end
      if (ix_take) begin
        if (ingress_beat + 1 == beat_count || beat_op[ingress_beat + 1] != beat_op[ingress_beat]) begin
          op_last_take[beat_op[ingress_beat]] = cycle;
        end
        ingress_beat++;
      end
      if (ix_loaded) begin
        if (next_loaded >= op_count || ix_loaded_ptr != 4'(next_loaded)) begin
          fail($sformatf("ix_loaded for entry %0d, expected operation %0d", ix_loaded_ptr, next_loaded));
        end else begin
          op_loaded[next_loaded] = 1'b1;
        end
        next_loaded++;
      end

      // READ PORT
      if (adv) begin
        if ((gx_rd_valid !== 8'd0 || xb_cmd[0] !== 1'b0) && !port_busy) begin
          fail("read command while the gather does not own the read port");
        end
        if (xb_cmd[0]) begin
          commands++;
        end
        if (gx_last) begin
          if (!port_busy) begin
            fail("gx_last without an operation");
          end
          port_busy = 1'b0;
        end
      end

      // RESULTS
      if (adv && res_valid) begin
        int e;
        int k;
        e = received;
        if (e >= expect_count) begin
          fail("result beat after the last expected one");
        end else begin
          k = expect_op[e];
          if (e == op_first_beat[k]) begin
            op_result_edge[k] = cycle;
          end
          if (res_vreg !== expect_vreg[e] || res_beat !== expect_beat[e] || res_last !== expect_last[e]) begin
            fail($sformatf("operation %0d beat %0d: vreg %0d beat %0d last %0d, expected %0d %0d %0d", k,
                           e - op_first_beat[k], res_vreg, res_beat, res_last, expect_vreg[e], expect_beat[e],
                           expect_last[e]));
          end
          if (res_be !== expect_be[e]) begin
            fail($sformatf("operation %0d beat %0d: enables %h, expected %h", k, e - op_first_beat[k], res_be,
                           expect_be[e]));
          end
          if (res_data !== expect_data[e]) begin
            fail($sformatf("operation %0d (op %0d SEW %0d n %0d vl %0d pattern %0d) beat %0d: data differs", k,
                           op_kind[k], 8 << op_sew[k], 1 << op_lmul[k], op_vl[k], op_pattern[k],
                           e - op_first_beat[k]));
            for (int b = 0; b < 8; b++) begin
              if (res_data[64*b +: 64] !== expect_data[e][64*b +: 64] && errors <= 20) begin
                $display("  lane %0d: %h, expected %h", b, res_data[64*b +: 64], expect_data[e][64*b +: 64]);
              end
            end
          end
          if (expect_last[e]) begin
            op_done[k] = 1'b1;
            ops_finished++;
            if (isolated(k)) begin
              check_latency(k);
            end
          end
        end
        received++;
      end
      if (res_valid !== 1'b1 && (res_valid !== 1'b0 || res_data !== 512'd0 || res_be !== 64'd0 || res_vreg !== 5'd0 ||
          res_beat !== 2'd0 || res_last !== 1'b0)) begin
        fail("result bus not zero, or unknown, while res_valid is low");
      end
    end

    // DRIVE INGRESS
    for (int l = 0; l < 8; l++) begin
      bit present;
      present = !rst && ingress_beat < beat_count && released(beat_op[ingress_beat]);
      ix_valid[l] <= present && (!random_phase || ($urandom % 100) < 85);
      if (ingress_beat < beat_count) begin
        ix_word[128*l +: 128] <= beat_word[ingress_beat][l];
        ix_mask[l] <= beat_mask[ingress_beat];
        ix_ew[2*l +: 2] <= beat_ew[ingress_beat];
        ix_pos[5*l +: 5] <= beat_pos[ingress_beat];
      end
    end

    // DRIVE NEXT LOAD
    if (load_delay > 0) begin
      load_delay--;
    end
    if (!rst && next_load < op_count && released(next_load) && load_delay == 0) begin
      ix_next_valid <= 1'b1;
      ix_next_ptr <= 4'(next_load);
      ix_next_op <= 4'(op_kind[next_load]);
      ix_next_sew <= 2'(op_sew[next_load]);
      ix_next_lmul <= 2'(op_lmul[next_load]);
      ix_next_vl <= 12'(op_vl[next_load]);
      ix_next_half <= op_half[next_load] == 1;
      ix_next_vd <= 5'(op_vd[next_load]);
    end else begin
      ix_next_valid <= 1'b0;
    end

    // DRIVE START
    // An isolated operation starts when its data group would be complete:
    // its final data beat arrives 4n beats after its last index beat, and
    // the first read command follows two edges later.
    gx_start <= 1'b0;
    if (start_delay > 0) begin
      start_delay--;
    end
    if (!rst && !port_busy && next_start < op_count && op_loaded[next_start] && start_delay == 0) begin
      int k;
      bit ready;
      k = next_start;
      ready = isolated(k) ? (cycle + 1 >= op_last_take[k] + 4 * (1 << op_lmul[k]) + 1) : 1'b1;
      if (ready) begin
        load_staging(k);
        gx_start <= 1'b1;
        gx_ptr <= 4'(k);
        gx_slot_base <= 4'(op_base[k]);
        op_q0[k] = cycle + 1;
        port_busy = 1'b1;
        next_start++;
        start_delay = random_phase ? $urandom % 4 : 0;
      end
    end

    // DRIVE ADV
    adv <= !random_phase || ($urandom % 100) < 75;
  end

  // LATENCY
  // A result is seen here at the edge that loads the result transport
  // register. The egress buffer loads at the next edge, and the lane takes
  // the beat at the edge after that. The first read command is at edge 2
  // after the final source beat. A gather's first return beat is due by
  // 11 + 64 / SEW and a compress's by 12 + ceil(vl / 8).
  task automatic check_latency(input int k);
    int taken;
    int budget;
    taken = op_result_edge[k] + 2 - op_q0[k] + 2;
    if (op_kind[k] == COMPRESS) begin
      budget = 12 + (op_vl[k] + 7) / 8;
    end else begin
      budget = 11 + (64 >> (3 + op_sew[k]));
    end
    if (op_kind[k] == COMPRESS || conflict_free(k)) begin
      timed++;
      if (budget - taken < worst_margin) begin
        worst_margin = budget - taken;
      end
      if (taken > budget) begin
        fail($sformatf("operation %0d (op %0d SEW %0d n %0d vl %0d): first return beat at edge %0d, budget %0d", k,
                       op_kind[k], 8 << op_sew[k], 1 << op_lmul[k], op_vl[k], taken, budget));
      end
    end
  endtask

  // SEQUENCE
  initial begin
    errors = 0;
    cycle = 0;
    ingress_beat = 0;
    next_load = 0;
    next_start = 0;
    next_loaded = 0;
    load_delay = 0;
    start_delay = 0;
    received = 0;
    ops_finished = 0;
    port_busy = 1'b0;
    commands = 0;
    timed = 0;
    worst_margin = 1000;
    scan_en = 1'b0;
    shift_phase = 4'd0;
    rst = 1'b1;
    adv = 1'b1;
    ix_valid = 8'd0;
    ix_next_valid = 1'b0;
    gx_start = 1'b0;
    address_valid = 8'd0;
    macro_fresh = 8'd0;
    read_fresh = 8'd0;
    for (int k = 0; k < MAX_OPS; k++) begin
      op_loaded[k] = 1'b0;
      op_done[k] = 1'b0;
    end
    build_tests();
    $display("%0d operations (%0d timed alone), %0d index beats, %0d result beats", op_count, isolated_count,
             beat_count, expect_count);
    repeat (4) @(posedge clk);
    rst <= 1'b1;
    @(posedge clk);
    rst <= 1'b0;
    fork
      begin
        wait (received >= expect_count);
        repeat (20) @(posedge clk);
      end
      begin
        repeat (400000) @(posedge clk);
        fail($sformatf("timeout with %0d of %0d result beats: accepted %0d, loaded %0d, started %0d, index beat %0d",
                       received, expect_count, next_load, next_loaded, next_start, ingress_beat));
      end
    join_any
    if (received != expect_count) begin
      fail($sformatf("%0d result beats, expected %0d", received, expect_count));
    end
    $display("%0d read commands for %0d result beats in %0d cycles", commands, received, cycle);
    $display("%0d first return beats timed, smallest margin %0d edges", timed, worst_margin);
    if (errors == 0) begin
      $display("PASS vpr_gather_tb");
    end else begin
      $display("FAIL vpr_gather_tb: %0d errors", errors);
      $error("gather bench failed");
    end
    $finish;
  end

endmodule
