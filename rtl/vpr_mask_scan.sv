// Compress mask scan and position queue, eight mask bits a cycle.
module vpr_mask_scan (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [3:0]    shift_phase,
  input  logic          adv,

  // OPERATION START
  input  logic          start,
  input  logic [11:0]   start_vl,
  input  logic [8:0]    start_rows,
  input  logic [1:0]    start_sew,

  // MASK ROW FROM THE INDEX MEMORY
  input  logic          mask_valid,
  input  logic [127:0]  mask_row,
  output logic          mask_take,

  // POSITION ROWS
  output logic          out_valid,
  input  logic          out_ready,
  output logic [127:0]  out_index,
  output logic [7:0]    out_enable,
  output logic [7:0]    out_number,
  output logic          out_last,
  output logic          out_fill
);

  // SCAN STATE
  logic             busy;
  logic [8:0]       chunk;
  logic [8:0]       chunk_count;
  logic [2:0]       vl_tail;
  logic [8:0]       rows_total;
  logic [8:0]       row_number;
  logic [8:0]       row_next;
  logic [2:0]       position_mask;
  logic             scanning;
  logic             chunk_final;
  logic [7:0]       chunk_bits;
  logic [7:0]       chunk_limit;
  logic             take_chunk;

  // CHUNK REGISTER
  logic             chunk_valid;
  logic [7:0]       chunk_set;
  logic [7:0]       chunk_base;
  logic             chunk_move;

  // PACKED POSITIONS
  logic [7:0][2:0]  pack_offset;
  logic [3:0]       pack_count;
  logic             packed_valid;
  logic [7:0][2:0]  packed_offset;
  logic [3:0]       packed_count;
  logic [7:0]       packed_base;
  logic             packed_move;

  // POSITION QUEUE
  logic [15:0][10:0] queue;
  logic [3:0]       queue_head;
  logic [4:0]       queue_count;
  logic [3:0]       queue_tail;
  logic [4:0]       pop_count;
  logic             pop;
  logic [4:0]       count_pushed;
  logic [4:0]       count_after_pop;
  logic [4:0]       count_without_pop;
  logic             scan_done;

  // CLOCKS
  logic             control_clk;
  logic             chunk_clk;
  logic             packed_clk;
  logic [3:0]       queue_clk;

  vpr_clock_gate #(.GROUP(2)) u_control_gate (
    .clk         (clk),
    .enable      (rst || adv),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (control_clk)
  );

  vpr_clock_gate #(.GROUP(1)) u_chunk_gate (
    .clk         (clk),
    .enable      (take_chunk),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (chunk_clk)
  );

  vpr_clock_gate #(.GROUP(0)) u_packed_gate (
    .clk         (clk),
    .enable      (chunk_move),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (packed_clk)
  );

  for (genvar g = 0; g < 4; g++) begin : queue_gates
    vpr_clock_gate #(.GROUP(g)) u_queue_gate (
      .clk         (clk),
      .enable      (packed_move),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .gclk        (queue_clk[g])
    );
  end

  // CHUNK SELECT
  // Bits at or past vl are cleared in the last chunk.
  assign scanning = busy && chunk != chunk_count;
  assign chunk_final = chunk + 9'd1 == chunk_count;
  assign chunk_bits = mask_row[8*chunk[3:0] +: 8];
  assign chunk_limit = (chunk_final && vl_tail != 3'd0) ? 8'(8'hFF >> (4'd8 - {1'b0, vl_tail})) : 8'hFF;
  assign take_chunk = adv && scanning && mask_valid && (!chunk_valid || chunk_move);
  assign mask_take = take_chunk && (chunk[3:0] == 4'hF || chunk_final);

  always_ff @(posedge chunk_clk) begin
    chunk_set <= chunk_bits & chunk_limit;
    chunk_base <= chunk[7:0];
  end

  // PACKING
  // The k-th set bit of the chunk goes to position slot k. Each half of the
  // chunk is packed alone, and the halves are joined by the low half's count.
  always_comb begin
    logic [1:0][2:0]      half_count;
    logic [1:0][3:0][1:0] half_offset;
    for (int h = 0; h < 2; h++) begin
      logic [2:0] count;
      half_offset[h] = '0;
      count = 3'd0;
      for (int j = 0; j < 4; j++) begin
        for (int k = 0; k < 4; k++) begin
          if (chunk_set[4*h + j] && count == 3'(k)) begin
            half_offset[h][k] = half_offset[h][k] | 2'(j);
          end
        end
        count = count + {2'd0, chunk_set[4*h + j]};
      end
      half_count[h] = count;
    end
    pack_offset = '0;
    for (int c = 0; c < 5; c++) begin
      if (half_count[0] == 3'(c)) begin
        for (int k = 0; k < 8; k++) begin
          if (k < c) begin
            pack_offset[k] = {1'b0, half_offset[0][k % 4]};
          end else if (k - c < 4) begin
            pack_offset[k] = {1'b1, half_offset[1][(k - c) % 4]};
          end
        end
      end
    end
    pack_count = {1'b0, half_count[0]} + {1'b0, half_count[1]};
  end

  assign chunk_move = adv && chunk_valid && (!packed_valid || packed_move);

  always_ff @(posedge packed_clk) begin
    packed_offset <= pack_offset;
    packed_count <= pack_count;
    packed_base <= chunk_base;
  end

  // QUEUE WRITE
  // A packed chunk enters only while at most eight positions wait, so the
  // sixteen entries never overflow.
  assign packed_move = adv && packed_valid && queue_count <= 5'd8;
  assign queue_tail = queue_head + queue_count[3:0];

  for (genvar g = 0; g < 4; g++) begin : queue_slices
    logic [3:0][10:0] entry;

    always_ff @(posedge queue_clk[g]) begin
      for (int q = 0; q < 4; q++) begin
        logic [3:0] slot;
        slot = 4'(4 * g + q) - queue_tail;
        if ({1'b0, slot} < {1'b0, packed_count}) begin
          entry[q] <= {packed_base, packed_offset[slot[2:0]]};
        end
      end
    end

    assign queue[4*g +: 4] = entry;
  end

  // QUEUE READ
  // After the scan, the last positions leave as a fill row, which also
  // completes its beat, and every later beat is one empty fill row.
  assign scan_done = busy && !scanning && !chunk_valid && !packed_valid;
  assign out_valid = busy && (queue_count >= 5'd8 || scan_done);
  assign out_fill = scan_done && queue_count <= 5'd8;
  assign pop = adv && out_valid && out_ready;
  assign pop_count = (queue_count >= 5'd8) ? 5'd8 : queue_count;

  // Both sums are formed ahead of pop, which settles late.
  assign count_pushed = packed_move ? {1'b0, packed_count} : 5'd0;
  assign count_after_pop = queue_count - pop_count + count_pushed;
  assign count_without_pop = queue_count + count_pushed;
  assign out_number = row_number[7:0];
  assign row_next = out_fill ? ((row_number | {6'd0, position_mask}) + 9'd1) : (row_number + 9'd1);
  assign out_last = row_next == rows_total;

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      out_index[16*d +: 16] = {5'd0, queue[4'(queue_head + 4'(d))]};
      out_enable[d] = queue_count > 5'(d);
    end
  end

  // CONTROL
  always_ff @(posedge control_clk) begin
    if (rst) begin
      busy <= 1'b0;
      chunk <= 9'd0;
      chunk_count <= 9'd0;
      vl_tail <= 3'd0;
      rows_total <= 9'd0;
      row_number <= 9'd0;
      position_mask <= 3'd0;
      chunk_valid <= 1'b0;
      packed_valid <= 1'b0;
      queue_head <= 4'd0;
      queue_count <= 5'd0;
    end else if (adv) begin
      if (start) begin
        busy <= 1'b1;
        chunk <= 9'd0;
        chunk_count <= 9'((start_vl + 12'd7) >> 3);
        vl_tail <= start_vl[2:0];
        rows_total <= start_rows;
        row_number <= 9'd0;
        position_mask <= 3'(3'd7 >> start_sew);
      end else begin
        if (take_chunk) begin
          chunk <= chunk + 9'd1;
        end
        if (pop) begin
          busy <= !out_last;
          row_number <= row_next;
        end
      end

      if (take_chunk) begin
        chunk_valid <= 1'b1;
      end else if (chunk_move) begin
        chunk_valid <= 1'b0;
      end

      if (chunk_move) begin
        packed_valid <= 1'b1;
      end else if (packed_move) begin
        packed_valid <= 1'b0;
      end

      if (pop) begin
        queue_head <= queue_head + pop_count[3:0];
      end
      queue_count <= pop ? count_after_pop : count_without_pop;
    end
  end

endmodule
