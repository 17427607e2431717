package vpr_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // OPERATION CODES
  localparam int OP_SLIDEUP = 0;
  localparam int OP_SLIDEDN = 1;
  localparam int OP_SLIDE1UP = 2;
  localparam int OP_SLIDE1DN = 3;
  localparam int OP_GATHER = 4;
  localparam int OP_GATHEREI = 5;
  localparam int OP_COMPRESS = 6;
  localparam int OP_RESERVED = 7;
  localparam int OP_SUM = 8;
  localparam int OP_MAX = 9;
  localparam int OP_MAXU = 10;
  localparam int OP_MIN = 11;
  localparam int OP_MINU = 12;
  localparam int OP_AND = 13;
  localparam int OP_OR = 14;
  localparam int OP_XOR = 15;

  // REGISTER MAP
  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_MODE = 6'h01;
  localparam logic [5:0] REG_STATUS = 6'h02;
  localparam logic [5:0] REG_OPS = 6'h03;
  localparam logic [5:0] REG_BEATS = 6'h04;
  localparam logic [5:0] REG_BIST_CTRL = 6'h08;
  localparam logic [5:0] REG_BIST_STATUS = 6'h09;
  localparam logic [31:0] ID_VALUE = 32'h5650_5231;

  // Index patterns for gathers
  typedef enum int {
    INDEX_RANDOM,     // in range, any bank
    INDEX_IDENTITY,   // element i reads element i, no bank conflict
    INDEX_CONFLICT,   // every index of a row in one bank, different addresses
    INDEX_BROADCAST,  // one element for the whole group
    INDEX_REVERSE,    // element i reads VLMAX-1-i
    INDEX_WILD        // out of range and, at SEW 32 and 64, upper bits set
  } index_pattern_t;

  typedef enum int {
    MASK_RANDOM,
    MASK_NONE,
    MASK_ALL,
    MASK_SPARSE
  } mask_pattern_t;

  typedef struct packed {
    logic [4:0]   vreg;
    logic [1:0]   beat;
    logic [1:0]   ew;
    logic         index;
    logic [511:0] data;
  } source_beat_t;

  typedef struct packed {
    logic [4:0]   vreg;
    logic [1:0]   beat;
    logic         scalar;
    logic [63:0]  be;
    logic [511:0] data;
  } return_beat_t;

  function automatic string op_name(int op);
    case (op)
      OP_SLIDEUP: return "slideup";
      OP_SLIDEDN: return "slidedn";
      OP_SLIDE1UP: return "slide1up";
      OP_SLIDE1DN: return "slide1dn";
      OP_GATHER: return "gather";
      OP_GATHEREI: return "gatherei";
      OP_COMPRESS: return "compress";
      OP_SUM: return "redsum";
      OP_MAX: return "redmax";
      OP_MAXU: return "redmaxu";
      OP_MIN: return "redmin";
      OP_MINU: return "redminu";
      OP_AND: return "redand";
      OP_OR: return "redor";
      OP_XOR: return "redxor";
      default: return "reserved";
    endcase
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // ONE OPERATION
  // Source registers are drawn fresh for every operation, because the unit
  // never reads an old destination.
  class vpr_op;
    int id;
    int op;
    int sew;
    int lmul;
    int vl;
    int vd;
    int vs1;
    int vs2;
    int tag;
    logic [63:0] scalar;

    logic [7:0] data_bytes[];
    logic [7:0] index_bytes[];
    int index_regs;
    int index_first;
    int index_ew;

    source_beat_t sources[$];
    return_beat_t returns[$];

    // Edges seen by the bench
    longint issue_edge;
    longint source_done_edge;
    longint first_return_edge;
    longint offer_edge;           // first return beat offered on any lane
    longint done_edge;
    bit woke_early;

    function new(int id);
      this.id = id;
      issue_edge = -1;
      source_done_edge = -1;
      first_return_edge = -1;
      offer_edge = -1;
      done_edge = -1;
    endfunction

    function int registers();
      return 1 << lmul;
    endfunction

    function int sew_bytes();
      return 1 << sew;
    endfunction

    function int vlmax();
      return registers() * 256 / sew_bytes();
    endfunction

    function bit is_reduction();
      return op >= OP_SUM;
    endfunction

    // Operations that the issue stage never sends. Accepting one sets
    // STATUS[3] and leaves the unit unspecified until a core reset.
    function bit is_illegal();
      if (op == OP_RESERVED)
        return 1'b1;
      if (op == OP_GATHEREI && sew == 0 && lmul == 3)
        return 1'b1;
      return !is_reduction() && vd % registers() != 0;
    endfunction

    function bit is_split();
      return op == OP_GATHER && sew == 0 && lmul == 3;
    endfunction

    function int split_half();
      return (is_split() && scalar[11:0] == 12'd1024) ? 1 : 0;
    endfunction

    function string describe();
      return $sformatf("op %0d %s sew %0d n %0d vl %0d vd %0d vs1 %0d vs2 %0d scalar %h tag %0d",
                       id, op_name(op), 8 << sew, registers(), vl, vd, vs1, vs2, scalar, tag);
    endfunction

    // INDEX GROUP SHAPE
    // The unit ignores lane_in_ew on mask beats, so a compress sends any value.
    int mask_ew;

    function void set_index_shape();
      index_regs = 0;
      index_first = vs1;
      index_ew = sew;
      if (op == OP_GATHER) begin
        index_regs = is_split() ? 4 : registers();
        index_first = vs1 + 4 * split_half();
      end
      if (op == OP_GATHEREI) begin
        index_regs = registers() * 2 / sew_bytes();
        if (index_regs < 1)
          index_regs = 1;
        index_ew = 1;
      end
      if (op == OP_COMPRESS) begin
        index_regs = 1;
        mask_ew = sew;
      end
    endfunction

    // ELEMENT ACCESS
    function logic [63:0] data_element(int i);
      logic [63:0] value;
      value = '0;
      for (int k = 0; k < sew_bytes(); k++)
        value[8*k +: 8] = data_bytes[i * sew_bytes() + k];
      return value;
    endfunction

    function logic [63:0] index_element(int i, int width);
      logic [63:0] value;
      value = '0;
      for (int k = 0; k < width; k++)
        value[8*k +: 8] = index_bytes[i * width + k];
      return value;
    endfunction

    function void set_index_element(int i, int width, logic [63:0] value);
      for (int k = 0; k < width; k++)
        index_bytes[i * width + k] = value[8*k +: 8];
    endfunction

    // Narrowing as the lanes do it on entry
    function int narrowed_index(int i);
      logic [63:0] raw;
      int width;
      width = (op == OP_GATHEREI) ? 2 : sew_bytes();
      raw = index_element(i, width);
      if (width > 2 && raw[63:16] != '0)
        return 16'hffff;
      return int'(raw[15:0]);
    endfunction

    function bit mask_bit(int i);
      return index_bytes[i / 8][i % 8];
    endfunction

    // RANDOM SOURCES
    function void fill_data();
      data_bytes = new[registers() * 256];
      foreach (data_bytes[b])
        data_bytes[b] = 8'($urandom());
    endfunction

    function void fill_indices(index_pattern_t pattern);
      int width;
      int count;
      int limit;
      int per_bank;
      logic [63:0] value;
      index_bytes = new[index_regs * 256];
      foreach (index_bytes[b])
        index_bytes[b] = 8'($urandom());
      width = (op == OP_GATHEREI) ? 2 : sew_bytes();
      count = index_regs * 256 / width;
      limit = vlmax();
      per_bank = 8 / sew_bytes();
      for (int i = 0; i < count; i++) begin
        case (pattern)
          INDEX_RANDOM: value = 64'($urandom_range(limit - 1));
          INDEX_IDENTITY: value = 64'((i + 1024 * split_half()) % limit);
          INDEX_CONFLICT: value = 64'(((i % 8) * 8 * per_bank + (i / 8) % per_bank) % limit);
          INDEX_BROADCAST: value = 64'(37 % limit);
          INDEX_REVERSE: value = 64'(limit - 1 - (i % limit));
          default: begin
            case ($urandom_range(3))
              0: value = 64'($urandom_range(limit - 1));
              1: value = 64'(limit + $urandom_range(255));
              2: value = random_word() | 64'h0001_0000;
              default: value = {48'h0, 16'($urandom())};
            endcase
          end
        endcase
        if (width < 8)
          value = value & ((64'd1 << (8 * width)) - 1);
        set_index_element(i, width, value);
      end
    endfunction

    function void fill_mask(mask_pattern_t pattern);
      index_bytes = new[256];
      foreach (index_bytes[b]) begin
        case (pattern)
          MASK_NONE: index_bytes[b] = 8'h00;
          MASK_ALL: index_bytes[b] = 8'hff;
          MASK_SPARSE: index_bytes[b] = 8'(1 << $urandom_range(7)) & 8'($urandom());
          default: index_bytes[b] = 8'($urandom());
        endcase
      end
    endfunction

    // SOURCE BEATS
    // A lane's word of a beat is bytes 8l to 8l+7 of that beat, so the beat
    // is laid out exactly as lane_in_data packs the eight lanes.
    function void build_sources();
      source_beat_t beat_value;
      sources.delete();
      for (int r = 0; r < index_regs; r++) begin
        for (int b = 0; b < 4; b++) begin
          beat_value.vreg = 5'(index_first + r);
          beat_value.beat = 2'(b);
          beat_value.ew = (op == OP_COMPRESS) ? 2'(mask_ew) : 2'(index_ew);
          beat_value.index = 1'b1;
          for (int j = 0; j < 64; j++)
            beat_value.data[8*j +: 8] = index_bytes[r * 256 + b * 64 + j];
          sources.push_back(beat_value);
        end
      end
      for (int r = 0; r < registers(); r++) begin
        for (int b = 0; b < 4; b++) begin
          beat_value.vreg = 5'(vs2 + r);
          beat_value.beat = 2'(b);
          beat_value.ew = 2'(sew);
          beat_value.index = 1'b0;
          for (int j = 0; j < 64; j++)
            beat_value.data[8*j +: 8] = data_bytes[r * 256 + b * 64 + j];
          sources.push_back(beat_value);
        end
      end
    endfunction

    // PREDICTOR
    function logic [63:0] reduce_step(logic [63:0] accumulator, logic [63:0] element);
      logic [63:0] mask;
      logic signed [63:0] a;
      logic signed [63:0] e;
      int shift;
      shift = 64 - 8 * sew_bytes();
      mask = {64{1'b1}} >> shift;
      a = signed'(accumulator << shift) >>> shift;
      e = signed'(element << shift) >>> shift;
      case (op)
        OP_SUM: return (accumulator + element) & mask;
        OP_MAX: return (a > e) ? accumulator : element;
        OP_MAXU: return (accumulator > element) ? accumulator : element;
        OP_MIN: return (a < e) ? accumulator : element;
        OP_MINU: return (accumulator < element) ? accumulator : element;
        OP_AND: return accumulator & element;
        OP_OR: return accumulator | element;
        default: return accumulator ^ element;
      endcase
    endfunction

    function void predict();
      logic [7:0] result_bytes[];
      bit enabled[];
      int width;
      int limit;
      int first_element;
      int last_element;
      int first_register;
      int return_registers;
      int k;
      logic [63:0] value;
      logic [63:0] offset;
      bit write;
      return_beat_t beat_value;

      returns.delete();
      width = sew_bytes();
      limit = vlmax();

      if (is_reduction()) begin
        value = scalar & ({64{1'b1}} >> (64 - 8 * width));
        for (int i = 0; i < vl; i++)
          value = reduce_step(value, data_element(i));
        beat_value.vreg = 5'(vd);
        beat_value.beat = 2'd0;
        beat_value.scalar = 1'b1;
        beat_value.be = '0;
        if (vl > 0)
          beat_value.be[7:0] = 8'((1 << width) - 1);
        for (int l = 0; l < 8; l++)
          beat_value.data[64*l +: 64] = value;
        returns.push_back(beat_value);
        return;
      end

      result_bytes = new[registers() * 256];
      enabled = new[registers() * 256];
      foreach (result_bytes[b]) begin
        result_bytes[b] = 8'h00;
        enabled[b] = 1'b0;
      end

      offset = scalar;
      first_element = 1024 * split_half();
      last_element = is_split() ? first_element + 1024 : limit;
      k = 0;
      for (int i = 0; i < limit; i++) begin
        write = 1'b0;
        value = '0;
        case (op)
          OP_SLIDEUP: begin
            if (64'(i) >= offset && i < vl) begin
              write = 1'b1;
              value = data_element(i - int'(offset));
            end
          end
          OP_SLIDEDN: begin
            if (i < vl) begin
              write = 1'b1;
              if (offset < 64'(limit) && i + int'(offset) < limit)
                value = data_element(i + int'(offset));
            end
          end
          OP_SLIDE1UP: begin
            if (i < vl) begin
              write = 1'b1;
              value = (i == 0) ? scalar : data_element(i - 1);
            end
          end
          OP_SLIDE1DN: begin
            if (i < vl) begin
              write = 1'b1;
              value = (i == vl - 1) ? scalar : data_element(i + 1);
            end
          end
          OP_GATHER, OP_GATHEREI: begin
            if (i < vl && i >= first_element && i < last_element) begin
              int index;
              write = 1'b1;
              index = narrowed_index(i - first_element);
              if (index < limit)
                value = data_element(index);
            end
          end
          default: begin
            // compress writes element k from the k-th set mask bit
            if (i < vl && mask_bit(i)) begin
              for (int b = 0; b < width; b++) begin
                result_bytes[k * width + b] = data_bytes[i * width + b];
                enabled[k * width + b] = 1'b1;
              end
              k++;
            end
          end
        endcase
        if (write) begin
          for (int b = 0; b < width; b++) begin
            result_bytes[i * width + b] = value[8*b +: 8];
            enabled[i * width + b] = 1'b1;
          end
        end
      end

      first_register = is_split() ? 4 * split_half() : 0;
      return_registers = is_split() ? 4 : registers();
      for (int r = first_register; r < first_register + return_registers; r++) begin
        for (int b = 0; b < 4; b++) begin
          beat_value.vreg = 5'(vd + r);
          beat_value.beat = 2'(b);
          beat_value.scalar = 1'b0;
          for (int j = 0; j < 64; j++) begin
            beat_value.be[j] = enabled[r * 256 + b * 64 + j];
            beat_value.data[8*j +: 8] = enabled[r * 256 + b * 64 + j] ? result_bytes[r * 256 + b * 64 + j] : 8'h00;
          end
          returns.push_back(beat_value);
        end
      end
    endfunction
  endclass

  // OPERATION FACTORY
  // Registers are aligned to their group sizes, as the issue stage would
  // send them, and the destination differs from the data group.
  function automatic int aligned_register(int size);
    return $urandom_range(32 / size - 1) * size;
  endfunction

  function automatic vpr_op make_op(int id, int op, int sew, int lmul, int vl, logic [63:0] scalar,
                                    index_pattern_t index_pattern = INDEX_RANDOM,
                                    mask_pattern_t mask_pattern = MASK_RANDOM,
                                    int half = 0);
    vpr_op o;
    int size;
    int index_size;
    o = new(id);
    o.op = op;
    o.sew = sew;
    o.lmul = lmul;
    o.vl = vl;
    o.scalar = scalar;
    o.tag = id % 64;
    size = o.registers();
    if (o.is_split())
      o.scalar = {o.scalar[63:12], (half != 0) ? 12'd1024 : 12'd0};
    else if (op == OP_GATHER || op == OP_GATHEREI)
      o.scalar = {o.scalar[63:12], 12'd0};
    o.vs2 = aligned_register(size);
    do
      o.vd = o.is_reduction() ? $urandom_range(31) : aligned_register(size);
    while (o.vd == o.vs2 && size < 32);
    o.set_index_shape();
    index_size = (o.index_regs > 4 || o.is_split()) ? 8 : ((o.index_regs > 2) ? 4 : o.index_regs);
    if (index_size < 1)
      index_size = 1;
    o.vs1 = aligned_register(index_size);
    o.set_index_shape();
    o.fill_data();
    if (op == OP_GATHER || op == OP_GATHEREI)
      o.fill_indices(index_pattern);
    else if (op == OP_COMPRESS) begin
      o.fill_mask(mask_pattern);
      o.mask_ew = $urandom_range(3);
    end
    o.build_sources();
    o.predict();
    return o;
  endfunction

endpackage
