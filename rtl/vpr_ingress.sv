// Lane source port with skid buffer, staging write and index narrowing.
module vpr_ingress #(
  parameter int LANE = 0
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [3:0]    shift_phase,
  input  logic          hold,

  // LANE PORT
  input  logic          in_valid,
  output logic          in_ready,
  input  logic [63:0]   in_data,
  input  logic [1:0]    in_ew,

  // OPERATION FETCH
  output logic [4:0]    fetch_ptr,
  input  logic          fetch_valid,
  input  logic [3:0]    fetch_index_regs,
  input  logic [1:0]    fetch_lmul,
  input  logic [7:0]    fetch_base,
  input  logic          fetch_mask,
  input  logic [3:0]    fetch_drop,

  // SLOT AND INDEX MEMORY STATE
  input  logic [7:0]    release_count,
  input  logic          ix_owner_valid,
  input  logic [3:0]    ix_owner_ptr,

  // STAGING WRITE
  output logic          wr_en,
  output logic [5:0]    wr_addr,
  output logic [63:0]   wr_data,

  // COMPLETION
  output logic          done_valid,
  output logic [3:0]    done_slot,

  // INDEX COLLECTOR
  output logic          ix_valid,
  output logic [127:0]  ix_word,
  output logic          ix_mask,
  output logic [1:0]    ix_ew,
  output logic [4:0]    ix_pos,
  input  logic          ix_take,

  // STATUS
  output logic          src_last,
  output logic          src_idle,
  output logic          src_end
);

  localparam int GROUP = LANE / 2;

  // OPERATION DESCRIPTORS
  logic        cur_valid;
  logic [3:0]  cur_ptr;
  logic [3:0]  cur_index_regs;
  logic [1:0]  cur_lmul;
  logic [7:0]  cur_base;
  logic        cur_mask;
  logic [3:0]  cur_keep;          // registers stored, the rest are dropped
  logic        next_valid;
  logic [3:0]  next_ptr;
  logic [3:0]  next_index_regs;
  logic [1:0]  next_lmul;
  logic [7:0]  next_base;
  logic        next_mask;
  logic [3:0]  next_keep;
  logic [3:0]  fetch_keep;
  logic [4:0]  fetch_count;       // fetch pointer with wrap bit
  logic        fetch_stale;       // the fetch data still shows the previous pointer

  // ACCEPT POSITION
  logic        pos_index;
  logic [4:0]  pos_count;
  logic [7:0]  release_copy;
  logic        ready_q;

  // SKID BUFFER
  logic        head_valid;
  logic        head_index;
  logic [63:0] head_data;
  logic [5:0]  head_tag;          // staging address, or index position
  logic [1:0]  head_ew;
  logic        head_mask;
  logic        head_drop;
  logic        tail_valid;
  logic        tail_index;
  logic [63:0] tail_data;
  logic [5:0]  tail_tag;
  logic [1:0]  tail_ew;
  logic        tail_mask;
  logic        tail_drop;

  // BEAT AT THE ACCEPT POSITION
  logic [4:0]  phase_last;
  logic        at_phase_end;
  logic        at_op_end;
  logic [7:0]  beat_seq;
  logic [5:0]  beat_tag;
  logic        beat_drop;
  logic        accept;

  logic [3:0]  index_last;
  logic [2:0]  regs_last;

  assign index_last = cur_index_regs - 4'd1;
  assign regs_last = pos_index ? index_last[2:0] : {cur_lmul == 2'd3, cur_lmul[1], cur_lmul != 2'd0};
  assign phase_last = {regs_last, 2'b11};

  assign at_phase_end = pos_count == phase_last;
  assign at_op_end = !pos_index && at_phase_end;
  assign beat_seq = cur_base + {5'd0, pos_count[4:2]};
  assign beat_tag = pos_index ? {1'b0, pos_count} : {beat_seq[3:0], pos_count[1:0]};
  assign beat_drop = !pos_index && ({1'b0, pos_count[4:2]} >= cur_keep);
  assign accept = in_valid && ready_q;

  // DESCRIPTOR UPDATE
  logic        switch_op;
  logic        cur_after_valid;
  logic        next_after_valid;
  logic        fetch_take;
  logic        fetch_to_cur;
  logic        fetch_to_next;
  logic        load_cur;
  logic        load_next;
  logic        cur_gclk;
  logic        next_gclk;

  assign switch_op = accept && at_op_end;
  assign cur_after_valid = switch_op ? next_valid : cur_valid;
  assign next_after_valid = switch_op ? 1'b0 : next_valid;
  assign fetch_take = fetch_valid && !fetch_stale && !(cur_after_valid && next_after_valid);
  assign fetch_to_cur = fetch_take && !cur_after_valid;
  assign fetch_to_next = fetch_take && cur_after_valid;
  assign load_cur = fetch_to_cur || (switch_op && next_valid);
  assign load_next = fetch_to_next;
  assign fetch_ptr = fetch_count;
  assign fetch_keep = (4'd1 << fetch_lmul) - fetch_drop;

  vpr_clock_gate #(.GROUP(GROUP)) u_cur_gate (
    .clk         (clk),
    .enable      (load_cur),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (cur_gclk)
  );

  always_ff @(posedge cur_gclk) begin
    if (fetch_to_cur) begin
      cur_ptr <= fetch_count[3:0];
      cur_index_regs <= fetch_index_regs;
      cur_lmul <= fetch_lmul;
      cur_base <= fetch_base;
      cur_mask <= fetch_mask;
      cur_keep <= fetch_keep;
    end else begin
      cur_ptr <= next_ptr;
      cur_index_regs <= next_index_regs;
      cur_lmul <= next_lmul;
      cur_base <= next_base;
      cur_mask <= next_mask;
      cur_keep <= next_keep;
    end
  end

  vpr_clock_gate #(.GROUP(GROUP)) u_next_gate (
    .clk         (clk),
    .enable      (load_next),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (next_gclk)
  );

  always_ff @(posedge next_gclk) begin
    next_ptr <= fetch_count[3:0];
    next_index_regs <= fetch_index_regs;
    next_lmul <= fetch_lmul;
    next_base <= fetch_base;
    next_mask <= fetch_mask;
    next_keep <= fetch_keep;
  end

  // ACCEPT POSITION AFTER THIS EDGE
  logic        new_op;
  logic [3:0]  new_index_regs;
  logic        pos_index_next;
  logic [4:0]  pos_count_next;

  assign new_op = load_cur || (switch_op && !next_valid);
  assign new_index_regs = fetch_to_cur ? fetch_index_regs : next_index_regs;

  always_comb begin
    pos_index_next = pos_index;
    pos_count_next = pos_count;
    if (new_op) begin
      pos_index_next = new_index_regs != 4'd0;
      pos_count_next = 5'd0;
    end else if (accept) begin
      if (at_phase_end) begin
        pos_index_next = 1'b0;
        pos_count_next = 5'd0;
      end else begin
        pos_count_next = pos_count + 5'd1;
      end
    end
  end

  // READY FOR THE NEXT BEAT
  // The next beat is known before it arrives, since every lane sends the
  // sources of issued operations in order. Ready is therefore computed for
  // that beat, and a beat whose slot or index memory is not free is never
  // taken into the buffer. Both outcomes of this edge are worked out from
  // registers, and the late lane_in_valid only selects between them.
  logic        head_pop;
  logic [1:0]  fill;
  logic [1:0]  ready_option;
  logic        ready_next;

  assign head_pop = head_valid && (!head_index || ix_take);
  assign fill = {1'b0, head_valid} + {1'b0, tail_valid};

  for (genvar a = 0; a < 2; a++) begin : g_option
    logic        option_switch;
    logic        option_cur_valid;
    logic        option_fetch;
    logic        option_index;
    logic [4:0]  option_count;
    logic [3:0]  option_ptr;
    logic [7:0]  option_base;
    logic [3:0]  option_keep;
    logic [7:0]  option_seq;
    logic [1:0]  option_fill;
    logic        slot_free;
    logic        option_drop;
    logic        index_free;

    assign option_switch = (a == 1) && at_op_end;
    assign option_cur_valid = option_switch ? next_valid : cur_valid;
    assign option_fetch = fetch_valid && !fetch_stale && !option_cur_valid;

    always_comb begin
      if (option_fetch) begin
        option_ptr = fetch_count[3:0];
        option_base = fetch_base;
        option_keep = fetch_keep;
        option_index = fetch_index_regs != 4'd0;
        option_count = 5'd0;
      end else if (option_switch) begin
        option_ptr = next_ptr;
        option_base = next_base;
        option_keep = next_keep;
        option_index = next_index_regs != 4'd0;
        option_count = 5'd0;
      end else begin
        option_ptr = cur_ptr;
        option_base = cur_base;
        option_keep = cur_keep;
        option_index = pos_index && !((a == 1) && at_phase_end);
        option_count = (a == 0) ? pos_count : (at_phase_end ? 5'd0 : pos_count + 5'd1);
      end
    end

    assign option_seq = option_base + {5'd0, option_count[4:2]};
    assign option_fill = fill + 2'(a) - {1'b0, head_pop};
    assign slot_free = (option_seq - release_copy) < 8'd16;
    assign option_drop = {1'b0, option_count[4:2]} >= option_keep;
    assign index_free = ix_owner_valid && (ix_owner_ptr == option_ptr);
    assign ready_option[a] = !hold && (option_cur_valid || option_fetch) && (option_fill < 2'd2)
      && (option_index ? index_free : (slot_free || option_drop));
  end

  assign ready_next = accept ? ready_option[1] : ready_option[0];

  logic after_valid;

  assign after_valid = cur_after_valid || fetch_to_cur;

  // CONTROL REGISTERS
  logic        ctrl_gclk;

  vpr_clock_gate #(.GROUP(GROUP)) u_ctrl_gate (
    .clk         (clk),
    .enable      (1'b1),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (ctrl_gclk)
  );

  always_ff @(posedge ctrl_gclk) begin
    if (rst) begin
      cur_valid <= 1'b0;
      next_valid <= 1'b0;
      fetch_stale <= 1'b0;
      pos_index <= 1'b0;
      pos_count <= 5'd0;
      ready_q <= 1'b0;
      src_end <= 1'b0;
    end else begin
      cur_valid <= after_valid;
      next_valid <= next_after_valid || fetch_to_next;
      fetch_stale <= fetch_take;
      pos_index <= pos_index_next;
      pos_count <= pos_count_next;
      ready_q <= ready_next;
      src_end <= accept && at_op_end;
    end
  end

  // FETCH POINTER AND RELEASE COPY
  // Each is clocked only when its value changes, and the pointer also in
  // reset.
  logic        fetch_gclk;
  logic        release_gclk;
  logic        release_moved;

  assign release_moved = release_count != release_copy;

  vpr_clock_gate #(.GROUP(GROUP)) u_fetch_gate (
    .clk         (clk),
    .enable      (rst || fetch_take),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (fetch_gclk)
  );

  always_ff @(posedge fetch_gclk) begin
    if (rst) begin
      fetch_count <= 5'd0;
    end else begin
      fetch_count <= fetch_count + {4'd0, fetch_take};
    end
  end

  vpr_clock_gate #(.GROUP(GROUP)) u_release_gate (
    .clk         (clk),
    .enable      (release_moved),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (release_gclk)
  );

  always_ff @(posedge release_gclk) begin
    release_copy <= release_count;
  end

  assign in_ready = ready_q;

  // SKID BUFFER
  logic        head_load;
  logic        tail_load;
  logic        head_from_tail;
  logic        head_gclk;
  logic        tail_gclk;

  assign head_from_tail = head_pop && tail_valid;
  assign head_load = head_from_tail || (accept && (!head_valid || (head_pop && !tail_valid)));
  assign tail_load = accept && !head_load;

  always_ff @(posedge ctrl_gclk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid && !head_pop) || head_load;
      tail_valid <= (tail_valid && !head_from_tail) || tail_load || (head_from_tail && accept);
    end
  end

  vpr_clock_gate #(.GROUP(GROUP)) u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    if (head_from_tail) begin
      head_index <= tail_index;
      head_data <= tail_data;
      head_tag <= tail_tag;
      head_ew <= tail_ew;
      head_mask <= tail_mask;
      head_drop <= tail_drop;
    end else begin
      head_index <= pos_index;
      head_data <= in_data;
      head_tag <= beat_tag;
      head_ew <= in_ew;
      head_mask <= cur_mask;
      head_drop <= beat_drop;
    end
  end

  vpr_clock_gate #(.GROUP(GROUP)) u_tail_gate (
    .clk         (clk),
    .enable      (accept),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (tail_gclk)
  );

  always_ff @(posedge tail_gclk) begin
    tail_index <= pos_index;
    tail_data <= in_data;
    tail_tag <= beat_tag;
    tail_ew <= in_ew;
    tail_mask <= cur_mask;
    tail_drop <= beat_drop;
  end

  // STAGING WRITE AND COMPLETION
  // A beat of a register past the stored ones passes the buffer like any
  // other, so the fill count stays exact, and is never written.
  assign wr_en = head_valid && !head_index && !head_drop;
  assign wr_addr = head_tag;
  assign wr_data = head_data;
  assign done_valid = wr_en && (head_tag[1:0] == 2'd3);
  assign done_slot = head_tag[5:2];

  // INDEX NARROWING
  // Indices of 32 and 64 bits with any bit above bit 15 set become 0xFFFF,
  // which lies past the last element of every group.
  always_comb begin
    ix_word = '0;
    if (head_mask) begin
      ix_word[63:0] = head_data;
    end else begin
      case (head_ew)
        2'd0: begin
          for (int j = 0; j < 8; j++) begin
            ix_word[16*j +: 16] = {8'd0, head_data[8*j +: 8]};
          end
        end
        2'd1: begin
          ix_word[63:0] = head_data;
        end
        2'd2: begin
          for (int j = 0; j < 2; j++) begin
            ix_word[16*j +: 16] = (head_data[32*j+16 +: 16] != 16'd0) ? 16'hFFFF : head_data[32*j +: 16];
          end
        end
        default: begin
          ix_word[15:0] = (head_data[63:16] != 48'd0) ? 16'hFFFF : head_data[15:0];
        end
      endcase
    end
  end

  assign ix_valid = head_valid && head_index;
  assign ix_mask = head_mask;
  assign ix_ew = head_ew;
  assign ix_pos = head_tag[4:0];

  // STATUS
  assign src_last = accept && at_op_end;
  assign src_idle = !cur_valid;

  // ASSERTIONS
  a_ready_has_op: assert property (@(posedge clk) disable iff (rst)
    ready_q |-> cur_valid);

  a_no_overflow: assert property (@(posedge clk) disable iff (rst)
    accept |-> !(head_valid && tail_valid && !head_pop));

  a_stored_slot_free: assert property (@(posedge clk) disable iff (rst)
    accept && !pos_index && !beat_drop |-> (beat_seq - release_copy) < 8'd16);

  a_drop_not_written: assert property (@(posedge clk) disable iff (rst)
    head_valid && head_drop |-> !wr_en && !done_valid && !head_index);

endmodule
