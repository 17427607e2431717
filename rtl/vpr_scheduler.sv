// Issue queue, wakeup and select, staging read sequencer and retire.
module vpr_scheduler #(
  parameter int REDUCE_LANES = 8,
  parameter int ROTATE_LATENCY = 2,
  parameter int CROSSBAR_LATENCY = 3,
  parameter int REDUCE_LATENCY = 7
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [3:0]    shift_phase,
  input  logic          adv,

  // ISSUE PORT
  input  logic          issue_valid,
  output logic          issue_ready,
  input  logic [3:0]    issue_op,
  input  logic [1:0]    issue_sew,
  input  logic [1:0]    issue_lmul,
  input  logic [11:0]   issue_vl,
  input  logic [4:0]    issue_vd,
  input  logic [63:0]   issue_scalar,
  input  logic [5:0]    issue_tag,
  output logic          issue_done_valid,
  output logic [5:0]    issue_done_tag,

  // REGISTERS
  input  logic          issue_hold,
  input  logic          serial,
  input  logic          bist_pending,
  input  logic          bist_running,
  output logic          busy,
  output logic [4:0]    queue_count,

  // LANE FETCH
  input  logic [39:0]   fetch_ptr,
  output logic [7:0]    fetch_valid,
  output logic [31:0]   fetch_index_regs,
  output logic [15:0]   fetch_lmul,
  output logic [63:0]   fetch_base,
  output logic [7:0]    fetch_mask,
  output logic [31:0]   fetch_drop,

  // INDEX MEMORY OWNER
  output logic          ix_owner_valid,
  output logic [3:0]    ix_owner_ptr,

  // SCOREBOARD
  input  logic [7:0]    release_count,
  input  logic [15:0]   slot_done,
  input  logic [39:0]   lane_ops,
  output logic          rel_valid,
  output logic [3:0]    rel_count,

  // INDEX LOAD
  output logic          ix_next_valid,
  output logic [3:0]    ix_next_ptr,
  output logic [3:0]    ix_next_op,
  output logic [1:0]    ix_next_sew,
  output logic [1:0]    ix_next_lmul,
  output logic [11:0]   ix_next_vl,
  output logic          ix_next_half,
  output logic [4:0]    ix_next_vd,
  input  logic          ix_accept,
  input  logic          ix_loaded,
  input  logic [3:0]    ix_loaded_ptr,

  // GATHER READ PORT
  output logic          gx_start,
  output logic [3:0]    gx_ptr,
  output logic [3:0]    gx_slot_base,
  input  logic [7:0]    gx_rd_valid,
  input  logic          gx_last,

  // STAGING READ COMMAND
  output logic          rd_valid,
  output logic [5:0]    rd_addr,

  // SOURCE TOKEN AT S0
  output logic          s0_load,
  output logic          rot_valid,
  output logic          red_valid,
  output logic          tok_first,
  output logic          tok_load,
  output logic          tok_emit,
  output logic          tok_cur_zero,
  output logic          tok_last,
  output logic [4:0]    tok_beat,
  output logic [3:0]    op_code,
  output logic [1:0]    op_sew,
  output logic [1:0]    op_lmul,
  output logic [11:0]   op_vl,
  output logic [63:0]   op_arg,
  output logic [4:0]    op_vd,
  output logic          oldest_gather,

  // RETURNS
  input  logic [7:0]    last_taken
);

  localparam logic [1:0] KIND_UP = 2'd0;
  localparam logic [1:0] KIND_DN = 2'd1;
  localparam logic [1:0] KIND_GX = 2'd2;
  localparam logic [1:0] KIND_RED = 2'd3;
  localparam bit HALF_RATE = REDUCE_LANES < 8;

  typedef struct packed {
    logic       valid;
    logic       read;
    logic [5:0] addr;
    logic       red;
    logic       gx;
    logic       first;
    logic       last;
    logic       load;
    logic       emit;
    logic       cur_zero;
    logic [4:0] beat;
    logic [3:0] rel;
    logic [3:0] ptr;
  } token_t;

  // QUEUE STORAGE
  logic [3:0]  q_op [16];
  logic [1:0]  q_sew [16];
  logic [1:0]  q_lmul [16];
  logic [11:0] q_vl [16];
  logic [4:0]  q_vd [16];
  logic [63:0] q_arg [16];
  logic [5:0]  q_tag [16];
  logic [7:0]  q_base [16];
  logic [3:0]  q_drop [16];
  logic [3:0]  q_index_regs [16];
  logic        q_half [16];
  logic        q_loaded [16];

  // POINTERS, WITH A WRAP BIT
  logic [4:0]  tail;
  logic [4:0]  posted;            // entries whose slot claim is written
  logic [4:0]  grant_ptr;
  logic [4:0]  index_ptr;
  logic [4:0]  retire_ptr;
  logic [7:0]  claim;
  logic        ready_q;
  logic        retire;
  logic        accept;
  logic [4:0]  count;

  assign accept = issue_valid && ready_q;
  assign count = tail - retire_ptr;
  assign issue_ready = ready_q;
  assign oldest_gather = q_op[retire_ptr[3:0]][3:2] == 2'b01;
  assign busy = count != 5'd0;
  assign queue_count = count;

  // ISSUE DECODE
  logic [3:0]  new_index_regs;
  logic [3:0]  new_regs;

  assign new_regs = 4'd1 << issue_lmul;

  // A slide offset is limited to VLMAX where it is read, which keeps the
  // issue port's path to the queue short.
  function automatic logic [63:0] operand(
    input logic [3:0]  op,
    input logic [1:0]  sew,
    input logic [1:0]  lmul,
    input logic [63:0] scalar
  );
    logic [3:0]  vlmax_log;
    logic [11:0] limited;

    vlmax_log = 4'd8 + {2'd0, lmul} - {2'd0, sew};
    limited = ((scalar >> vlmax_log) != 64'd0) ? (12'd1 << vlmax_log) : scalar[11:0];
    return (op == 4'd0 || op == 4'd1) ? {52'd0, limited} : scalar;
  endfunction

  always_comb begin
    case (issue_op)
      4'd4: new_index_regs = (issue_sew == 2'd0 && issue_lmul == 2'd3) ? 4'd4 : new_regs;
      4'd5: begin
        case (issue_sew)
          2'd0: new_index_regs = (issue_lmul == 2'd3) ? 4'd8 : {new_regs[2:0], 1'b0};
          2'd1: new_index_regs = new_regs;
          2'd2: new_index_regs = (issue_lmul == 2'd0) ? 4'd1 : {1'b0, new_regs[3:1]};
          default: new_index_regs = (issue_lmul < 2'd2) ? 4'd1 : {2'd0, new_regs[3:2]};
        endcase
      end
      4'd6: new_index_regs = 4'd1;
      default: new_index_regs = 4'd0;
    endcase
  end

  // SLOT CLAIM
  // A slideup claims only the registers that it reads. The claim is counted
  // one edge after issue, from the offset in whole registers registered at
  // issue, which keeps the compare with VLMAX and the adder off the issue
  // port's path. The entry is posted to the lanes and the candidate with its
  // base at that edge.
  logic        pend_gclk;
  logic        pend_valid;
  logic        pend_up;
  logic [3:0]  pend_regs;
  logic        pend_high;         // offset bits above bit 11 set
  logic [6:0]  pend_skip;         // registers wholly below the offset
  logic        pend_past;
  logic [3:0]  pend_drop;
  logic [3:0]  pend_keep;

  vpr_clock_gate #(.GROUP(1)) u_pend_gate (
    .clk         (clk),
    .enable      (accept),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (pend_gclk)
  );

  always_ff @(posedge pend_gclk) begin
    pend_up <= issue_op == 4'd0;
    pend_regs <= new_regs;
    pend_high <= issue_scalar[63:12] != 52'd0;
    pend_skip <= issue_scalar[11:5] >> (2'd3 - issue_sew);
  end

  // An offset at or past VLMAX skips the whole group.
  assign pend_past = pend_high || (pend_skip >= {3'd0, pend_regs});

  always_comb begin
    if (!pend_up) begin
      pend_drop = 4'd0;
    end else if (pend_past) begin
      pend_drop = pend_regs;
    end else begin
      pend_drop = pend_skip[3:0];
    end
  end

  assign pend_keep = pend_regs - pend_drop;

  // QUEUE ENTRIES, FOUR TO A GROUP
  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic        write;
    logic        post;
    logic        entry_gclk;
    logic        post_gclk;
    logic        loaded_gclk;
    logic        loaded_set;
    logic [3:0]  op;
    logic [1:0]  sew;
    logic [1:0]  lmul;
    logic [11:0] vl;
    logic [4:0]  vd;
    logic [63:0] arg;
    logic [5:0]  tag;
    logic [7:0]  base;
    logic [3:0]  drop;
    logic [3:0]  index_regs;
    logic        half;
    logic        loaded;

    assign write = accept && (tail[3:0] == e[3:0]);
    assign post = pend_valid && (posted[3:0] == e[3:0]);
    assign loaded_set = ix_loaded && (ix_loaded_ptr == e[3:0]);

    vpr_clock_gate #(.GROUP(e / 4)) u_gate (
      .clk         (clk),
      .enable      (write),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .gclk        (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      op <= issue_op;
      sew <= issue_sew;
      lmul <= issue_lmul;
      vl <= issue_vl;
      vd <= issue_vd;
      arg <= issue_scalar;
      tag <= issue_tag;
      index_regs <= new_index_regs;
      half <= issue_scalar[10];
    end

    vpr_clock_gate #(.GROUP(e / 4)) u_post_gate (
      .clk         (clk),
      .enable      (post),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .gclk        (post_gclk)
    );

    always_ff @(posedge post_gclk) begin
      base <= claim;
      drop <= pend_drop;
    end

    vpr_clock_gate #(.GROUP(e / 4)) u_loaded_gate (
      .clk         (clk),
      .enable      (write || loaded_set),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .gclk        (loaded_gclk)
    );

    always_ff @(posedge loaded_gclk) begin
      loaded <= loaded_set && !write;
    end

    assign q_op[e] = op;
    assign q_sew[e] = sew;
    assign q_lmul[e] = lmul;
    assign q_vl[e] = vl;
    assign q_vd[e] = vd;
    assign q_arg[e] = arg;
    assign q_tag[e] = tag;
    assign q_base[e] = base;
    assign q_drop[e] = drop;
    assign q_index_regs[e] = index_regs;
    assign q_half[e] = half;
    assign q_loaded[e] = loaded;
  end

  // LANE FETCH, ONE READ PORT A LANE
  for (genvar l = 0; l < 8; l++) begin : g_fetch
    logic [4:0]  ptr;
    logic        fetch_gclk;
    logic        fields_gclk;
    logic        valid_q;
    logic [3:0]  index_regs_q;
    logic [1:0]  lmul_q;
    logic [7:0]  base_q;
    logic [3:0]  drop_q;
    logic        mask_q;
    logic [18:0] fields_next;
    logic [18:0] fields_q;

    assign ptr = fetch_ptr[5*l +: 5];
    assign fields_next = {q_index_regs[ptr[3:0]], q_lmul[ptr[3:0]], q_base[ptr[3:0]], q_drop[ptr[3:0]],
                          q_op[ptr[3:0]] == 4'd6};
    assign fields_q = {index_regs_q, lmul_q, base_q, drop_q, mask_q};

    vpr_clock_gate #(.GROUP(l / 2)) u_gate (
      .clk         (clk),
      .enable      (1'b1),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .gclk        (fetch_gclk)
    );

    always_ff @(posedge fetch_gclk) begin
      if (rst) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= ptr != posted;
      end
    end

    // The fields are clocked only when the entry at the lane's pointer
    // differs from them.
    vpr_clock_gate #(.GROUP(l / 2)) u_fields_gate (
      .clk         (clk),
      .enable      (fields_next != fields_q),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .gclk        (fields_gclk)
    );

    always_ff @(posedge fields_gclk) begin
      {index_regs_q, lmul_q, base_q, drop_q, mask_q} <= fields_next;
    end

    assign fetch_valid[l] = valid_q;
    assign fetch_index_regs[4*l +: 4] = index_regs_q;
    assign fetch_lmul[2*l +: 2] = lmul_q;
    assign fetch_base[8*l +: 8] = base_q;
    assign fetch_mask[l] = mask_q;
    assign fetch_drop[4*l +: 4] = drop_q;
  end

  // INDEX LOAD OFFER
  logic        offer_gclk;
  logic        index_pending;
  logic        index_needed;
  logic        offer_load;
  logic        index_step;
  logic        index_take;

  assign index_pending = index_ptr != tail;
  assign index_needed = q_index_regs[index_ptr[3:0]] != 4'd0;
  assign index_take = ix_next_valid && ix_accept;
  assign offer_load = !ix_next_valid && index_pending && index_needed;
  assign index_step = index_take || (!ix_next_valid && index_pending && !index_needed);

  vpr_clock_gate #(.GROUP(1)) u_offer_gate (
    .clk         (clk),
    .enable      (offer_load),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (offer_gclk)
  );

  always_ff @(posedge offer_gclk) begin
    ix_next_ptr <= index_ptr[3:0];
    ix_next_op <= q_op[index_ptr[3:0]];
    ix_next_sew <= q_sew[index_ptr[3:0]];
    ix_next_lmul <= q_lmul[index_ptr[3:0]];
    ix_next_vl <= q_vl[index_ptr[3:0]];
    ix_next_half <= q_half[index_ptr[3:0]];
    ix_next_vd <= q_vd[index_ptr[3:0]];
  end

  // CONTROL REGISTERS ON THE FREE-RUNNING GATE
  logic ctrl_gclk;

  vpr_clock_gate #(.GROUP(0)) u_ctrl_gate (
    .clk         (clk),
    .enable      (1'b1),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (ctrl_gclk)
  );

  always_ff @(posedge ctrl_gclk) begin
    if (rst) begin
      ix_next_valid <= 1'b0;
      index_ptr <= 5'd0;
      ix_owner_valid <= 1'b0;
    end else begin
      ix_next_valid <= offer_load || (ix_next_valid && !ix_accept);
      index_ptr <= index_ptr + {4'd0, index_step};
      if (index_take) begin
        ix_owner_valid <= 1'b1;
      end else if (ix_loaded && ix_loaded_ptr == ix_owner_ptr) begin
        ix_owner_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge ctrl_gclk) begin
    if (index_take) begin
      ix_owner_ptr <= ix_next_ptr;
    end
  end

  // ISSUE AND RETIRE
  logic [4:0] count_next;
  logic [7:0] lane_pending;

  // A retire in this cycle is left out of issue_ready, which then rises one
  // cycle later on a full queue, so the lane ports' path stays short.
  assign count_next = count + {4'd0, accept};

  always_ff @(posedge ctrl_gclk) begin
    if (rst) begin
      tail <= 5'd0;
      posted <= 5'd0;
      pend_valid <= 1'b0;
      retire_ptr <= 5'd0;
      claim <= 8'd0;
      ready_q <= 1'b0;
      issue_done_valid <= 1'b0;
    end else begin
      tail <= tail + {4'd0, accept};
      posted <= posted + {4'd0, pend_valid};
      pend_valid <= accept;
      retire_ptr <= retire_ptr + {4'd0, retire};
      if (pend_valid) begin
        claim <= claim + {4'd0, pend_keep};
      end
      ready_q <= !issue_hold && !bist_pending && !bist_running && count_next != 5'd16;
      issue_done_valid <= retire;
    end
  end

  always_ff @(posedge ctrl_gclk) begin
    if (rst) begin
      issue_done_tag <= 6'd0;
    end else if (retire) begin
      issue_done_tag <= q_tag[retire_ptr[3:0]];
    end
  end

  // An operation is done when its last beat has been taken on every lane.
  // Each lane counts the operations it has finished ahead of the slowest.
  // The late lane_out_ready only selects among values made from registers,
  // since issue_done must follow the last beat by one edge.
  for (genvar l = 0; l < 8; l++) begin : g_lane_done
    logic [4:0] ahead;
    logic [4:0] ahead_up;
    logic [4:0] ahead_down;
    logic [4:0] ahead_next;
    logic       ahead_some;
    logic       ahead_some_next;
    logic       done_gclk;

    assign ahead_up = ahead + 5'd1;
    assign ahead_down = ahead - 5'd1;
    assign lane_pending[l] = ahead_some || last_taken[l];

    always_comb begin
      if (retire) begin
        ahead_next = last_taken[l] ? ahead : ahead_down;
        ahead_some_next = last_taken[l] ? ahead_some : (ahead_down != 5'd0);
      end else begin
        ahead_next = last_taken[l] ? ahead_up : ahead;
        ahead_some_next = ahead_some || last_taken[l];
      end
    end

    vpr_clock_gate #(.GROUP(l / 2)) u_gate (
      .clk         (clk),
      .enable      (last_taken[l] || retire || rst),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .gclk        (done_gclk)
    );

    always_ff @(posedge done_gclk) begin
      if (rst) begin
        ahead <= 5'd0;
        ahead_some <= 1'b0;
      end else begin
        ahead <= ahead_next;
        ahead_some <= ahead_some_next;
      end
    end

    a_ahead_some: assert property (@(posedge clk) disable iff (rst)
      ahead_some == (ahead != 5'd0));
  end

  assign retire = &lane_pending;

  // CANDIDATE: THE OLDEST OPERATION NOT YET GRANTED
  logic        cand_valid;
  logic [3:0]  cand_ptr;
  logic [1:0]  cand_kind;
  logic [1:0]  cand_lmul;
  logic [5:0]  cand_q;
  logic [5:0]  cand_base4;
  logic        cand_writable;
  logic [7:0]  next_seq_last;
  logic [15:0] cand_mask;
  logic        cand_loaded;
  logic        cand_prime;
  logic [3:0]  next_op;
  logic [1:0]  next_sew;
  logic [1:0]  next_lmul;
  logic [7:0]  next_base;
  logic [3:0]  next_keep;
  logic [63:0] next_arg;
  logic [11:0] next_off;
  logic [14:0] next_bytes;
  logic [1:0]  next_kind;
  logic [31:0] next_mask_wide;
  logic [15:0] next_span;
  logic        grant;
  logic        cand_gclk;

  assign next_op = q_op[grant_ptr[3:0]];
  assign next_sew = q_sew[grant_ptr[3:0]];
  assign next_lmul = q_lmul[grant_ptr[3:0]];
  assign next_base = q_base[grant_ptr[3:0]];
  assign next_keep = (4'd1 << next_lmul) - q_drop[grant_ptr[3:0]];
  assign next_arg = operand(next_op, next_sew, next_lmul, q_arg[grant_ptr[3:0]]);
  assign next_off = (next_op == 4'd2 || next_op == 4'd3) ? 12'd1 : next_arg[11:0];
  assign next_bytes = {3'd0, next_off} << next_sew;
  assign next_seq_last = next_base + {4'd0, next_keep} - 8'd1;
  assign next_span = (16'd1 << next_keep) - 16'd1;
  assign next_mask_wide = {16'd0, next_span} << next_base[3:0];

  always_comb begin
    if (next_op[3]) begin
      next_kind = KIND_RED;
    end else if (next_op[2]) begin
      next_kind = KIND_GX;
    end else if (next_op[0]) begin
      next_kind = KIND_DN;
    end else begin
      next_kind = KIND_UP;
    end
  end

  vpr_clock_gate #(.GROUP(2)) u_cand_gate (
    .clk         (clk),
    .enable      (1'b1),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (cand_gclk)
  );

  // The candidate is reloaded every cycle and is stale for one cycle after
  // a grant, so it is marked invalid then. In serial mode it is also held
  // invalid while an elder is granted and not retired. That test is made a
  // cycle early from registers, so it reaches the wakeup from this flop.
  always_ff @(posedge cand_gclk) begin
    if (rst) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= (grant_ptr != posted) && !grant && !(serial && grant_ptr != retire_ptr);
    end
  end

  always_ff @(posedge cand_gclk) begin
    cand_ptr <= grant_ptr[3:0];
    cand_kind <= next_kind;
    cand_lmul <= next_lmul;
    cand_q <= next_bytes[11:6];
    cand_base4 <= {next_base[3:0], 2'b00};
    cand_writable <= (next_keep == 4'd0) || ((next_seq_last - release_count) < 8'd16);
    cand_mask <= next_mask_wide[15:0] | next_mask_wide[31:16];
    cand_loaded <= q_loaded[grant_ptr[3:0]] || (ix_loaded && ix_loaded_ptr == grant_ptr[3:0]);
  end

  // WAKEUP
  logic        writable;
  logic        complete;
  logic [7:0]  lane_behind;
  logic        arrived;
  logic        index_ready;
  logic [3:0]  space;
  logic [3:0]  cand_latency;
  logic        spaced;
  logic        wake;

  // The release counter only moves toward the candidate's slots, so the
  // writable test may lag it by a cycle and is taken from the candidate
  // register, off the wakeup path.
  assign writable = cand_writable;
  assign complete = &(slot_done | ~cand_mask);

  // Every lane must also have taken all source beats of the candidate,
  // including those of registers that are dropped. A valid candidate is at
  // grant_ptr, and each lane count lies between it and 16 ahead of it.
  for (genvar l = 0; l < 8; l++) begin : g_arrived
    assign lane_behind[l] = lane_ops[5*l +: 5] == grant_ptr;
  end

  assign arrived = lane_behind == 8'd0;
  assign index_ready = (cand_kind != KIND_GX) || cand_loaded;

  always_comb begin
    case (cand_kind)
      KIND_RED: cand_latency = 4'(REDUCE_LATENCY);
      KIND_GX: cand_latency = 4'(CROSSBAR_LATENCY);
      KIND_DN: cand_latency = 4'(ROTATE_LATENCY + 1);
      default: cand_latency = 4'(ROTATE_LATENCY) + {3'd0, cand_prime};
    endcase
  end

  assign spaced = space <= cand_latency;
  assign wake = cand_valid && writable && complete && arrived && index_ready && spaced;

  // READ SEQUENCER
  logic        act_valid;
  logic [1:0]  act_kind;
  logic [1:0]  act_lmul;
  logic        act_none;
  logic [6:0]  act_src;
  logic [5:0]  act_addr;
  logic [5:0]  act_count;
  logic [3:0]  act_ptr;
  logic        act_gap;
  logic        act_final;
  logic [5:0]  act_beats;
  logic        gx_done;
  logic        merge;
  token_t      act_token;
  token_t      cand_token;
  token_t      merged_token;
  token_t      q0;
  logic        q0_valid;
  logic [$bits(token_t)-2:0] q0_fields;
  token_t      q0_next;
  logic        q0_load;

  // The source beat and its address advance with the slot, so a token needs
  // no subtraction from the offset. Both slide directions emit output beat
  // slot - 1, one slot after the read of the newest source beat it needs.
  function automatic token_t make_token(
    input logic [1:0] kind,
    input logic [1:0] lmul,
    input logic       none,
    input logic       first,
    input logic [5:0] slot,
    input logic [6:0] src,
    input logic [5:0] addr,
    input logic [3:0] ptr
  );
    token_t     t;
    logic [3:0] regs;
    logic [5:0] beats;
    logic [5:0] slot_last;

    regs = 4'd1 << lmul;
    beats = {regs, 2'b00};
    slot_last = beats - 6'd1;
    t = '0;
    t.valid = 1'b1;
    t.ptr = ptr;
    t.load = 1'b1;
    t.addr = addr;
    t.first = first;
    case (kind)
      KIND_UP: begin
        t.read = !none && !src[6] && slot != beats;
        t.emit = slot != 6'd0;
        t.beat = slot[4:0] - 5'd1;
        t.last = slot == beats;
        t.cur_zero = !t.read;
        t.rel = {3'd0, t.read && (src[1:0] == 2'd3 || slot == slot_last)};
      end
      KIND_DN: begin
        t.read = src < {1'b0, beats};
        t.emit = !t.first;
        t.beat = slot[4:0] - 5'd1;
        t.last = slot == beats;
        t.cur_zero = !t.read;
        t.rel = (t.first ? src[5:2] : 4'd0) + {3'd0, t.read && src[1:0] == 2'd3};
      end
      default: begin
        t.read = 1'b1;
        t.red = 1'b1;
        t.beat = slot[4:0];
        t.last = slot == slot_last;
        t.rel = {3'd0, src[1:0] == 2'd3};
      end
    endcase
    return t;
  endfunction

  // FIRST SOURCE BEAT OF THE CANDIDATE
  // A slide's slot 0 is a prime read with no emit. A slideup whose offset is
  // a whole beat or more has nothing to read there, so it starts at slot 1.
  logic [5:0]  cand_beats;
  logic        cand_none;
  logic [5:0]  cand_slot;
  logic [6:0]  cand_src;
  logic [5:0]  cand_addr;

  assign cand_beats = {cand_lmul == 2'd3, cand_lmul == 2'd2, cand_lmul == 2'd1, cand_lmul == 2'd0, 2'b00};
  assign cand_none = cand_q >= cand_beats;
  assign cand_prime = (cand_kind == KIND_DN) || (cand_kind == KIND_UP && cand_q == 6'd0);
  assign cand_slot = {5'd0, cand_kind == KIND_UP && !cand_prime};
  assign cand_src = (cand_kind == KIND_UP) ? {1'b0, cand_slot} - {1'b0, cand_q} : ((cand_kind == KIND_DN) ? {1'b0, cand_q} : 7'd0);
  assign cand_addr = cand_base4 + cand_src[5:0];

  assign act_token = make_token(act_kind, act_lmul, act_none, 1'b0, act_count, act_src, act_addr, act_ptr);
  assign cand_token = make_token(cand_kind, cand_lmul, cand_none, 1'b1, cand_slot, cand_src, cand_addr, cand_ptr);

  // The last slot of a slide only emits and a prime only reads, so the two
  // share a cycle. The token is the younger's first, so S0 carries the
  // younger's fields and the rotator emits with the elder's, which it holds.
  // cur_zero keeps the younger's beat out of an elder slidedn's last emit.
  always_comb begin
    merged_token = act_token;
    merged_token.read = cand_token.read;
    merged_token.addr = cand_token.addr;
    merged_token.rel = act_token.rel + cand_token.rel;
    merged_token.cur_zero = 1'b1;
    merged_token.first = 1'b1;
    merged_token.ptr = cand_token.ptr;
  end

  assign act_final = act_token.last;
  assign act_beats = {act_lmul == 2'd3, act_lmul == 2'd2, act_lmul == 2'd1, act_lmul == 2'd0, 2'b00};
  assign merge = act_valid && !act_gap && !act_kind[1] && act_final && cand_prime;
  assign grant = adv && wake && (!act_valid || merge);
  assign gx_done = adv && act_valid && act_kind == KIND_GX && gx_last;

  always_comb begin
    q0_next = '0;
    if (grant && cand_kind != KIND_GX) begin
      q0_next = merge ? merged_token : cand_token;
    end else if (act_valid && act_kind != KIND_GX && !act_gap) begin
      q0_next = act_token;
    end
  end

  assign q0_load = adv || rst;

  // SEQUENCER STATE
  logic seq_gclk;

  vpr_clock_gate #(.GROUP(3)) u_seq_gate (
    .clk         (clk),
    .enable      (q0_load),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (seq_gclk)
  );

  always_ff @(posedge seq_gclk) begin
    if (rst) begin
      act_valid <= 1'b0;
      act_gap <= 1'b0;
      q0_valid <= 1'b0;
    end else begin
      q0_valid <= q0_next.valid;
      if (grant) begin
        act_valid <= 1'b1;
        act_gap <= HALF_RATE && cand_kind == KIND_RED;
      end else if (gx_done) begin
        act_valid <= 1'b0;
      end else if (act_valid && act_kind != KIND_GX) begin
        if (act_gap) begin
          act_gap <= 1'b0;
          if (act_count == act_beats) begin
            act_valid <= 1'b0;
          end
        end else begin
          act_gap <= HALF_RATE && act_kind == KIND_RED;
          if (act_final && !(HALF_RATE && act_kind == KIND_RED)) begin
            act_valid <= 1'b0;
          end
        end
      end
    end
  end

  // GRANT ORDER AND RESULT SPACING
  logic order_gclk;

  vpr_clock_gate #(.GROUP(0)) u_order_gate (
    .clk         (clk),
    .enable      (q0_load),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (order_gclk)
  );

  always_ff @(posedge order_gclk) begin
    if (rst) begin
      grant_ptr <= 5'd0;
      space <= 4'd0;
    end else begin
      grant_ptr <= grant_ptr + {4'd0, grant};
      if (gx_done) begin
        space <= 4'(CROSSBAR_LATENCY);
      end else if (act_valid && act_kind != KIND_GX && !act_gap && act_final) begin
        space <= (act_kind == KIND_RED) ? 4'(REDUCE_LATENCY) : 4'(ROTATE_LATENCY);
      end else if (space != 4'd0) begin
        space <= space - 4'd1;
      end
    end
  end

  always_ff @(posedge seq_gclk) begin
    if (grant) begin
      act_kind <= cand_kind;
      act_lmul <= cand_lmul;
      act_none <= cand_none;
      act_src <= cand_src + 7'd1;
      act_addr <= cand_addr + 6'd1;
      act_ptr <= cand_ptr;
      act_count <= cand_slot + 6'd1;
    end else if (act_valid && !act_gap) begin
      act_count <= act_count + 6'd1;
      act_src <= act_src + 7'd1;
      act_addr <= act_addr + 6'd1;
    end
  end

  always_ff @(posedge seq_gclk) begin
    q0_fields <= q0_next[$bits(token_t)-2:0];
  end

  assign q0 = {q0_valid, q0_fields};

  assign rd_valid = q0.valid && q0.read;
  assign rd_addr = q0.addr;
  // The index unit takes the grant in the cycle of the wakeup, so its first
  // read command is registered at the same edge as a slide's.
  assign gx_start = grant && cand_kind == KIND_GX;
  assign gx_ptr = cand_ptr;
  assign gx_slot_base = cand_base4[5:2];

  // TOKEN PIPELINE TO S0
  // A gather's read commands come from the index unit and only carry the
  // release of its group past the macro read. Each stage keeps only what is
  // used further on, and the stages sit in different scan groups.
  typedef struct packed {
    logic       red;
    logic       gx;
    logic       first;
    logic       last;
    logic       load;
    logic       emit;
    logic       cur_zero;
    logic [4:0] beat;
  } pass_t;

  logic       t3_valid;
  pass_t      t3;
  logic [3:0] t3_rel;
  logic [3:0] t3_ptr;
  logic       t4_valid;
  pass_t      t4;
  logic [3:0] t4_ptr;
  logic       t5_valid;
  pass_t      t5;
  logic [3:0] t5_ptr;
  logic       s0_valid;
  pass_t      s0;
  token_t     head;

  always_comb begin
    head = q0;
    if (!q0.valid) begin
      head = '0;
      head.valid = act_valid && act_kind == KIND_GX && ((gx_rd_valid != 8'd0) || gx_last);
      head.gx = 1'b1;
      head.last = gx_last;
      head.rel = gx_last ? 4'd1 << act_lmul : 4'd0;
      head.ptr = act_ptr;
    end
  end

  logic t3_gclk;
  logic t4_gclk;
  logic t5_gclk;
  logic s0_gclk;

  vpr_clock_gate #(.GROUP(0)) u_t3_gate (
    .clk         (clk),
    .enable      (adv || rst),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (t3_gclk)
  );

  always_ff @(posedge t3_gclk) begin
    if (rst) begin
      t3_valid <= 1'b0;
    end else begin
      t3_valid <= head.valid;
    end
  end

  always_ff @(posedge t3_gclk) begin
    t3 <= {head.red, head.gx, head.first, head.last, head.load, head.emit, head.cur_zero, head.beat};
    t3_rel <= head.rel;
    t3_ptr <= head.ptr;
  end

  vpr_clock_gate #(.GROUP(1)) u_t4_gate (
    .clk         (clk),
    .enable      (adv || rst),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (t4_gclk)
  );

  always_ff @(posedge t4_gclk) begin
    if (rst) begin
      t4_valid <= 1'b0;
    end else begin
      t4_valid <= t3_valid;
    end
  end

  always_ff @(posedge t4_gclk) begin
    t4 <= t3;
    t4_ptr <= t3_ptr;
  end

  vpr_clock_gate #(.GROUP(2)) u_t5_gate (
    .clk         (clk),
    .enable      (adv || rst),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (t5_gclk)
  );

  always_ff @(posedge t5_gclk) begin
    if (rst) begin
      t5_valid <= 1'b0;
    end else begin
      t5_valid <= t4_valid;
    end
  end

  always_ff @(posedge t5_gclk) begin
    t5 <= t4;
    t5_ptr <= t4_ptr;
  end

  vpr_clock_gate #(.GROUP(3)) u_s0_gate (
    .clk         (clk),
    .enable      (adv || rst),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (s0_gclk)
  );

  always_ff @(posedge s0_gclk) begin
    if (rst) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= t5_valid;
    end
  end

  always_ff @(posedge s0_gclk) begin
    s0 <= t5;
  end

  // The macro reads at the edge that moves a token from T3 to T4, so slots
  // are released there and never ahead of their last read.
  assign rel_valid = adv && t3_valid && (t3_rel != 4'd0);
  assign rel_count = t3_rel;
  assign s0_load = adv && t5_valid;

  // OPERATION FIELDS AT S0
  logic        param_load;
  logic [63:0] param_arg;

  assign param_load = adv && t5_valid && !t5.gx;
  assign param_arg = operand(q_op[t5_ptr], q_sew[t5_ptr], q_lmul[t5_ptr], q_arg[t5_ptr]);

  // A slice of the argument is clocked only when its value changes.
  for (genvar g = 0; g < 4; g++) begin : g_param
    logic        param_gclk;
    logic [15:0] arg_part;

    vpr_clock_gate #(.GROUP(g)) u_gate (
      .clk         (clk),
      .enable      (param_load && (param_arg[16*g +: 16] != arg_part)),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .gclk        (param_gclk)
    );

    always_ff @(posedge param_gclk) begin
      arg_part <= param_arg[16*g +: 16];
    end

    assign op_arg[16*g +: 16] = arg_part;
  end

  logic fields_gclk;

  vpr_clock_gate #(.GROUP(1)) u_fields_gate (
    .clk         (clk),
    .enable      (param_load),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (fields_gclk)
  );

  always_ff @(posedge fields_gclk) begin
    op_code <= q_op[t5_ptr];
    op_sew <= q_sew[t5_ptr];
    op_lmul <= q_lmul[t5_ptr];
    op_vl <= q_vl[t5_ptr];
    op_vd <= q_vd[t5_ptr];
  end

  assign rot_valid = s0_valid && !s0.red && !s0.gx;
  assign red_valid = s0_valid && s0.red;
  assign tok_first = s0.first;
  assign tok_load = s0.load;
  assign tok_emit = s0.emit;
  assign tok_cur_zero = s0.cur_zero;
  assign tok_last = s0.last;
  assign tok_beat = s0.beat;

  // ASSERTIONS
  a_release_in_order: assert property (@(posedge clk) disable iff (rst)
    rel_valid |-> ({4'd0, rel_count} <= 8'(claim - release_count)));

  for (genvar l = 0; l < 8; l++) begin : g_sources_in
    logic [4:0] lane_lead;

    assign lane_lead = lane_ops[5*l +: 5] - grant_ptr;

    a_wake_after_sources: assert property (@(posedge clk) disable iff (rst)
      grant |-> (lane_lead != 5'd0) && (lane_lead <= 5'd16));
  end

endmodule
