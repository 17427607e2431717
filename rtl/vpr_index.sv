// Index collector, index memories and gather read commands.
module vpr_index (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [3:0]    shift_phase,
  input  logic          adv,

  // INGRESS
  input  logic [7:0]    ix_valid,
  input  logic [1023:0] ix_word,
  input  logic [7:0]    ix_mask,
  input  logic [15:0]   ix_ew,
  input  logic [39:0]   ix_pos,
  output logic          ix_take,

  // INDEX LOAD
  input  logic          ix_next_valid,
  input  logic [3:0]    ix_next_ptr,
  input  logic [3:0]    ix_next_op,
  input  logic [1:0]    ix_next_sew,
  input  logic [1:0]    ix_next_lmul,
  input  logic [11:0]   ix_next_vl,
  input  logic          ix_next_half,
  input  logic [4:0]    ix_next_vd,
  output logic          ix_accept,
  output logic          ix_loaded,
  output logic [3:0]    ix_loaded_ptr,

  // READ PORT
  input  logic          gx_start,
  input  logic [3:0]    gx_ptr,
  input  logic [3:0]    gx_slot_base,
  output logic [7:0]    gx_rd_valid,
  output logic [47:0]   gx_rd_addr,
  output logic          gx_last,

  // TO CROSSBAR
  output logic [87:0]   xb_cmd,

  // MEMORY TEST
  input  logic          bist_active,
  input  logic          bist_rd_en,
  input  logic          bist_wr_en,
  input  logic [6:0]    bist_addr,
  input  logic          bist_wdata,
  input  logic          bist_cmp,
  input  logic          bist_expect,
  input  logic          bist_clear,
  output logic [1:0]    bist_fail
);

  localparam logic [3:0] OP_GATHER = 4'd4;
  localparam logic [3:0] OP_GATHEREI = 4'd5;
  localparam logic [3:0] OP_COMPRESS = 4'd6;

  // INCOMING OPERATION
  logic             next_compress;
  logic             next_split;
  logic [1:0]       next_width;
  logic [2:0]       next_index_log;
  logic [3:0]       next_register_log;

  // OWNER OF THE INDEX MEMORY
  logic             owner_valid;
  logic             owner_started;
  logic             owner_loaded;
  logic             owner_release;
  logic [3:0]       owner_ptr;
  logic             owner_compress;
  logic             owner_split;
  logic [1:0]       owner_sew;
  logic [1:0]       owner_lmul;
  logic [11:0]      owner_vl;
  logic             owner_half;
  logic [4:0]       owner_vd;
  logic [1:0]       owner_width;
  logic [5:0]       beats_left;
  logic [2:0]       row_phase;
  logic [2:0]       last_phase;
  logic [6:0]       write_row;
  logic [7:0]       rows_written;

  // COLLECTOR
  logic [7:0][127:0] lane_word;
  logic             positions_equal;
  logic             take_row;
  logic [127:0]     collect_row;
  logic             write_valid;
  logic             write_last;
  logic [6:0]       write_address;
  logic [127:0]     write_data;

  // ROW SOURCE
  logic             source_busy;
  logic             source_start;
  logic             source_compress;
  logic [1:0]       source_sew;
  logic [15:0]      source_limit;
  logic [11:0]      source_vl;
  logic             source_half;
  logic [4:0]       source_vd;
  logic [8:0]       source_rows;
  logic [8:0]       source_reads;
  logic [2:0]       source_position_mask;
  logic [7:0]       read_row;
  logic [8:0]       emit_row;
  logic [8:0]       emit_next;
  logic             reads_done;
  logic             read_fire;
  logic             source_done;
  logic [8:0]       start_rows;
  logic [4:0]       start_mask_reads;
  logic [11:0]      start_vl_local;
  logic [8:0]       start_gather_reads;
  logic [8:0]       start_reads;

  // ROW HELD AT THE MEMORY OUTPUT
  logic             held_valid;
  logic             held_take;
  logic [127:0]     memory_data;

  // ROW INTO THE BANK SELECT
  logic             gather_from_memory;
  logic             gather_valid;
  logic             gather_take;
  logic             gather_fill;
  logic             gather_last;
  logic [7:0]       gather_enable;
  logic             mask_take;
  logic             scan_valid;
  logic [127:0]     scan_index;
  logic [7:0]       scan_enable;
  logic [7:0]       scan_number;
  logic             scan_last;
  logic             scan_fill;
  logic             row_valid;
  logic             row_ready;
  logic [127:0]     row_index;
  logic [7:0]       row_enable;
  logic [7:0]       row_number;
  logic             row_last;
  logic             row_fill;

  // CLOCKS
  logic             owner_clk;
  logic             collect_clk;
  logic [3:0]       write_clk;
  logic             source_clk;
  logic             source_data_clk;

  // OPERATION DECODE
  // A split gather loads four index registers, vrgatherei16 loads
  // max(1, n * 16 / SEW) registers of 16-bit indices, compress one mask
  // register in the 16-bit row layout.
  assign next_compress = ix_next_op == OP_COMPRESS;
  assign next_split = (ix_next_op == OP_GATHER) && (ix_next_sew == 2'd0) && (ix_next_lmul == 2'd3);
  assign next_width = (ix_next_op == OP_GATHER) ? ix_next_sew : 2'd1;
  assign next_register_log = {2'b00, ix_next_lmul} + 4'd1 - {2'b00, ix_next_sew};

  always_comb begin
    next_index_log = 3'd0;
    if (ix_next_op == OP_GATHER) begin
      next_index_log = next_split ? 3'd2 : {1'b0, ix_next_lmul};
    end else if (ix_next_op == OP_GATHEREI && !next_register_log[3]) begin
      next_index_log = (next_register_log[2:0] > 3'd3) ? 3'd3 : next_register_log[2:0];
    end
  end

  // CLOCK GATES
  vpr_clock_gate #(.GROUP(0)) u_owner_gate (
    .clk         (clk),
    .enable      (rst || ix_accept || take_row || write_valid || ix_loaded || source_start || owner_release),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (owner_clk)
  );

  vpr_clock_gate #(.GROUP(0)) u_collect_gate (
    .clk         (clk),
    .enable      (rst || ix_accept || take_row || write_valid),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (collect_clk)
  );

  for (genvar g = 0; g < 4; g++) begin : write_gates
    vpr_clock_gate #(.GROUP(g)) u_write_gate (
      .clk         (clk),
      .enable      (take_row),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .gclk        (write_clk[g])
    );
  end

  vpr_clock_gate #(.GROUP(1)) u_source_gate (
    .clk         (clk),
    .enable      (rst || adv),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (source_clk)
  );

  vpr_clock_gate #(.GROUP(3)) u_source_data_gate (
    .clk         (clk),
    .enable      (source_start),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (source_data_clk)
  );

  // OWNER
  // The memory is free once the owner has all its rows written and its last
  // row read, and only then is the next operation accepted.
  assign ix_accept = ix_next_valid && !owner_valid;
  assign owner_release = owner_valid && owner_started && owner_loaded && reads_done;

  always_ff @(posedge owner_clk) begin
    if (rst) begin
      owner_valid <= 1'b0;
      owner_started <= 1'b0;
      owner_loaded <= 1'b0;
      beats_left <= 6'd0;
      ix_loaded <= 1'b0;
    end else begin
      ix_loaded <= write_valid && write_last;
      if (ix_accept) begin
        owner_valid <= 1'b1;
        owner_started <= 1'b0;
        owner_loaded <= 1'b0;
        owner_ptr <= ix_next_ptr;
        owner_compress <= next_compress;
        owner_split <= next_split;
        owner_sew <= ix_next_sew;
        owner_lmul <= ix_next_lmul;
        owner_vl <= ix_next_vl;
        owner_half <= next_split && ix_next_half;
        owner_vd <= ix_next_vd;
        owner_width <= next_width;
        beats_left <= 6'(6'd4 << next_index_log);
      end else begin
        if (owner_release) begin
          owner_valid <= 1'b0;
        end
        if (source_start) begin
          owner_started <= 1'b1;
        end
        if (write_valid && write_last) begin
          owner_loaded <= 1'b1;
        end
        if (ix_take) begin
          beats_left <= beats_left - 6'd1;
        end
      end
    end
  end

  always_ff @(posedge owner_clk) begin
    if (write_valid && write_last) begin
      ix_loaded_ptr <= owner_ptr;
    end
  end

  // COLLECTOR
  // A beat of width e fills 64 / e rows in arrival order, one a cycle, and
  // row k then holds the indices of destination elements 8k to 8k+7.
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      lane_word[l] = ix_word[128*l +: 128];
    end
    positions_equal = 1'b1;
    for (int l = 1; l < 8; l++) begin
      positions_equal = positions_equal && (ix_pos[5*l +: 5] == ix_pos[4:0]);
    end
  end

  assign last_phase = 3'(3'd7 >> owner_width);
  assign take_row = owner_valid && beats_left != 6'd0 && (&ix_valid) && positions_equal;
  assign ix_take = take_row && row_phase == last_phase;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      case (owner_width)
        2'd0: collect_row[16*j +: 16] = lane_word[row_phase][16*j +: 16];
        2'd1: collect_row[16*j +: 16] = lane_word[{row_phase[1:0], 1'b0} + 3'(j / 4)][16*(j % 4) +: 16];
        2'd2: collect_row[16*j +: 16] = lane_word[{row_phase[0], 2'b00} + 3'(j / 2)][16*(j % 2) +: 16];
        default: collect_row[16*j +: 16] = lane_word[j][15:0];
      endcase
    end
  end

  always_ff @(posedge collect_clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      row_phase <= 3'd0;
      write_row <= 7'd0;
      rows_written <= 8'd0;
    end else begin
      write_valid <= take_row;
      if (ix_accept) begin
        write_row <= 7'd0;
        row_phase <= 3'd0;
      end else if (take_row) begin
        write_row <= write_row + 7'd1;
        row_phase <= ix_take ? 3'd0 : row_phase + 3'd1;
      end
      if (ix_accept) begin
        rows_written <= 8'd0;
      end else if (write_valid) begin
        rows_written <= rows_written + 8'd1;
      end
    end
  end

  always_ff @(posedge write_clk[2]) begin
    write_address <= write_row;
    write_last <= ix_take && beats_left == 6'd1;
  end

  for (genvar g = 0; g < 4; g++) begin : write_slices
    logic [31:0] data;

    always_ff @(posedge write_clk[g]) begin
      data <= collect_row[32*g +: 32];
    end

    assign write_data[32*g +: 32] = data;
  end

  // INDEX MEMORIES
  // Indices 8k to 8k+3 of row k are in macro 0, 8k+4 to 8k+7 in macro 1.
  vpr_sram_128x64 #(.GROUP(1)) u_index_low (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .rd_en       (read_fire),
    .rd_addr     (read_row[6:0]),
    .rd_data     (memory_data[63:0]),
    .wr_en       (write_valid),
    .wr_addr     (write_address),
    .wr_data     (write_data[63:0]),
    .bist_active (bist_active),
    .bist_rd_en  (bist_rd_en),
    .bist_wr_en  (bist_wr_en),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  vpr_sram_128x64 #(.GROUP(2)) u_index_high (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .rd_en       (read_fire),
    .rd_addr     (read_row[6:0]),
    .rd_data     (memory_data[127:64]),
    .wr_en       (write_valid),
    .wr_addr     (write_address),
    .wr_data     (write_data[127:64]),
    .bist_active (bist_active),
    .bist_rd_en  (bist_rd_en),
    .bist_wr_en  (bist_wr_en),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

  // ROW SOURCE
  // The source takes one operation at a time from the owner and keeps its own
  // copy of the fields, so the next owner can load while the last rows of
  // this one are still on their way to the bank select.
  assign source_start = adv && !source_busy && owner_valid && !owner_started;
  assign start_rows = owner_split ? 9'd128 : 9'(9'd32 << owner_lmul >> owner_sew);
  assign start_mask_reads = 5'((owner_vl + 12'd127) >> 7);
  assign start_vl_local = !owner_half ? owner_vl : (owner_vl > 12'd1024) ? owner_vl - 12'd1024 : 12'd0;
  assign start_gather_reads = 9'((start_vl_local + 12'd7) >> 3);
  assign start_reads = owner_compress ? {4'd0, start_mask_reads} : (start_gather_reads < start_rows) ? start_gather_reads : start_rows;
  assign reads_done = {1'b0, read_row} == source_reads;
  assign read_fire = adv && source_busy && !reads_done && (read_row < rows_written) && (!held_valid || held_take);
  assign held_take = source_compress ? mask_take : (gather_from_memory && gather_take);
  assign source_done = source_compress ? (scan_valid && row_ready && adv && scan_last) : (gather_take && gather_last);

  always_ff @(posedge source_clk) begin
    if (rst) begin
      source_busy <= 1'b0;
      read_row <= 8'd0;
      emit_row <= 9'd0;
      held_valid <= 1'b0;
    end else if (adv) begin
      if (source_start) begin
        source_busy <= 1'b1;
        read_row <= 8'd0;
        emit_row <= 9'd0;
      end else begin
        if (source_done) begin
          source_busy <= 1'b0;
        end
        if (read_fire) begin
          read_row <= read_row + 8'd1;
        end
        if (gather_take) begin
          emit_row <= emit_next;
        end
      end
      if (read_fire) begin
        held_valid <= 1'b1;
      end else if (held_take) begin
        held_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge source_data_clk) begin
    source_compress <= owner_compress;
    source_sew <= owner_sew;
    source_limit <= 16'(16'hFFFF << (4'd8 + {2'b00, owner_lmul} - {2'b00, owner_sew}));
    source_vl <= owner_vl;
    source_half <= owner_half;
    source_vd <= owner_vd;
    source_rows <= start_rows;
    source_reads <= start_reads;
    source_position_mask <= 3'(3'd7 >> owner_sew);
  end

  // GATHER ROWS
  // Rows with an element below vl come from the memory. The last of them
  // fills the rest of its beat, and each later beat is one fill row that
  // needs no index read. Destination element i of the operation's half is
  // enabled when i < vl.
  assign gather_from_memory = emit_row < source_reads;
  assign gather_valid = source_busy && !source_compress && (!gather_from_memory || held_valid);
  assign gather_take = adv && gather_valid && row_ready;
  assign gather_fill = !gather_from_memory || (emit_row + 9'd1 == source_reads);
  assign emit_next = gather_fill ? ((emit_row | {6'd0, source_position_mask}) + 9'd1) : (emit_row + 9'd1);
  assign gather_last = emit_next == source_rows;

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      gather_enable[d] = gather_from_memory && ({1'b0, source_half, emit_row[6:0], 3'(d)} < source_vl);
    end
  end

  // COMPRESS POSITIONS
  vpr_mask_scan u_mask_scan (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .adv         (adv),
    .start       (source_start && owner_compress),
    .start_vl    (owner_vl),
    .start_rows  (start_rows),
    .start_sew   (owner_sew),
    .mask_valid  (held_valid && source_compress),
    .mask_row    (memory_data),
    .mask_take   (mask_take),
    .out_valid   (scan_valid),
    .out_ready   (row_ready),
    .out_index   (scan_index),
    .out_enable  (scan_enable),
    .out_number  (scan_number),
    .out_last    (scan_last),
    .out_fill    (scan_fill)
  );

  // ROW SELECT
  assign row_valid = source_compress ? (source_busy && scan_valid) : gather_valid;
  assign row_index = source_compress ? scan_index : memory_data;
  assign row_enable = source_compress ? scan_enable : gather_enable;
  assign row_number = source_compress ? scan_number : emit_row[7:0];
  assign row_last = source_compress ? scan_last : gather_last;
  assign row_fill = source_compress ? scan_fill : gather_fill;

  vpr_bank_select u_bank_select (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .shift_phase  (shift_phase),
    .adv          (adv),
    .row_valid    (row_valid),
    .row_ready    (row_ready),
    .row_index    (row_index),
    .row_enable   (row_enable),
    .row_number   (row_number),
    .row_last     (row_last),
    .row_fill     (row_fill),
    .row_sew      (source_sew),
    .row_limit    (source_limit),
    .row_half     (source_half),
    .row_vd       (source_vd),
    .gx_start     (gx_start),
    .gx_slot_base (gx_slot_base),
    .gx_rd_valid  (gx_rd_valid),
    .gx_rd_addr   (gx_rd_addr),
    .gx_last      (gx_last),
    .xb_cmd       (xb_cmd)
  );

endmodule
