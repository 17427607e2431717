// Vector permute and reduction unit between the eight lanes and the issue stage.
module aurillac_vpr #(
  parameter int REDUCE_LANES = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          clk_reg,
  input  logic          rst_reg_n,

  // LANE SOURCES
  input  logic [7:0]    lane_in_valid,
  output logic [7:0]    lane_in_ready,
  input  logic [511:0]  lane_in_data,
  input  logic [15:0]   lane_in_ew,

  // LANE RETURNS
  output logic [7:0]    lane_out_valid,
  input  logic [7:0]    lane_out_ready,
  output logic [511:0]  lane_out_data,
  output logic [39:0]   lane_out_vreg,
  output logic [15:0]   lane_out_beat,
  output logic [63:0]   lane_out_be,
  output logic [7:0]    lane_out_scalar,

  // ISSUE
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

  // REGISTER PORT
  input  logic          reg_req,
  output logic          reg_ack,
  input  logic          reg_write,
  input  logic [5:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic [31:0]   reg_rdata,

  // SCAN
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,
  output logic [1:0]    scan_phase
);

  // CLOCKS AND RESETS
  logic [3:0]   shift_phase;
  logic         clk_reg_mux;
  logic         rst;
  logic         rst_reg;

  vpr_test_clock u_test_clock (
    .clk         (clk),
    .clk_reg     (clk_reg),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .scan_phase  (scan_phase),
    .clk_reg_mux (clk_reg_mux)
  );

  vpr_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  vpr_reset_sync u_reg_reset (
    .clk       (clk_reg_mux),
    .rst_n_in  (rst_reg_n),
    .scan_mode (scan_mode),
    .rst       (rst_reg)
  );

  // Chains are stitched after synthesis.
  assign scan_out = 16'd0;

  // PIPELINE ADVANCE
  // Every lane's near-full flag is registered once at the center and once
  // for each lane pair, so the beats in flight fit the return buffers.
  logic [7:0]   near_full;
  logic         stall_q;
  logic         adv;
  logic [3:0]   adv_pair;
  logic         stall_gclk;

  vpr_clock_gate #(.GROUP(0)) u_stall_gate (
    .clk         (clk),
    .enable      (1'b1),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (stall_gclk)
  );

  always_ff @(posedge stall_gclk) begin
    if (rst) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= near_full != 8'd0;
    end
  end

  assign adv = !stall_q;

  for (genvar g = 0; g < 4; g++) begin : g_stall
    logic pair_gclk;
    logic stall_part;

    vpr_clock_gate #(.GROUP(g)) u_gate (
      .clk         (clk),
      .enable      (1'b1),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .gclk        (pair_gclk)
    );

    always_ff @(posedge pair_gclk) begin
      if (rst) begin
        stall_part <= 1'b0;
      end else begin
        stall_part <= near_full != 8'd0;
      end
    end

    assign adv_pair[g] = !stall_part;
  end

  // REGISTER PORT AND REGISTERS
  logic         req_q;
  logic         write_q;
  logic [5:0]   addr_q;
  logic [31:0]  wdata_q;
  logic         core_ack;
  logic [31:0]  core_rdata;
  logic         busy;
  logic [4:0]   queue_count;
  logic         issue_hold;
  logic         serial;
  logic         bist_pending;
  logic         bist_start;
  logic         bist_running;
  logic         bist_done;
  logic [9:0]   bist_fail;
  logic         beat_done;

  vpr_regport u_regport (
    .clk         (clk_reg_mux),
    .rst         (rst_reg),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .req_q       (req_q),
    .write_q     (write_q),
    .addr_q      (addr_q),
    .wdata_q     (wdata_q),
    .core_ack    (core_ack),
    .core_rdata  (core_rdata)
  );

  vpr_regs u_regs (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .shift_phase  (shift_phase),
    .req_q        (req_q),
    .write_q      (write_q),
    .addr_q       (addr_q),
    .wdata_q      (wdata_q),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata),
    .busy         (busy),
    .queue_count  (queue_count),
    .op_done      (issue_done_valid),
    .beat_done    (beat_done),
    .issue_hold   (issue_hold),
    .serial       (serial),
    .bist_pending (bist_pending),
    .bist_start   (bist_start),
    .bist_running (bist_running),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .issue_accept (issue_valid && issue_ready),
    .issue_op     (issue_op),
    .issue_sew    (issue_sew),
    .issue_lmul   (issue_lmul),
    .issue_vd     (issue_vd[2:0])
  );

  // MEMORY TEST
  logic         bist_active;
  logic         bist_rd_en_s;
  logic         bist_wr_en_s;
  logic         bist_rd_en_l;
  logic         bist_wr_en_l;
  logic [6:0]   bist_addr;
  logic         bist_wdata;
  logic         bist_cmp_s;
  logic         bist_cmp_l;
  logic         bist_expect;
  logic         bist_clear;

  vpr_mbist u_mbist (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .shift_phase  (shift_phase),
    .start        (bist_start),
    .running      (bist_running),
    .done         (bist_done),
    .bist_active  (bist_active),
    .bist_rd_en_s (bist_rd_en_s),
    .bist_wr_en_s (bist_wr_en_s),
    .bist_rd_en_l (bist_rd_en_l),
    .bist_wr_en_l (bist_wr_en_l),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_cmp_s   (bist_cmp_s),
    .bist_cmp_l   (bist_cmp_l),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear)
  );

  // SIGNALS BETWEEN UNITS
  logic [39:0]   fetch_ptr;
  logic [7:0]    fetch_valid;
  logic [31:0]   fetch_index_regs;
  logic [15:0]   fetch_lmul;
  logic [63:0]   fetch_base;
  logic [7:0]    fetch_mask;
  logic [31:0]   fetch_drop;
  logic          ix_owner_valid;
  logic [3:0]    ix_owner_ptr;
  logic [7:0]    release_count;
  logic [15:0]   slot_done;
  logic [39:0]   lane_ops;
  logic          rel_valid;
  logic [3:0]    rel_count;
  logic [7:0]    done_valid;
  logic [31:0]   done_slot;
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
  logic          seq_rd_valid;
  logic [5:0]    seq_rd_addr;
  logic [511:0]  stage_data;
  logic [7:0]    bist_fail_stage;
  logic [7:0]    last_taken;
  logic [7:0]    src_last;
  logic [7:0]    src_idle;
  logic [7:0]    src_end;

  // SCHEDULER AND SCOREBOARD
  logic          s0_load;
  logic          rot_valid;
  logic          red_valid;
  logic          tok_first;
  logic          tok_load;
  logic          tok_emit;
  logic          tok_cur_zero;
  logic          tok_last;
  logic [4:0]    tok_beat;
  logic [3:0]    op_code;
  logic [1:0]    op_sew;
  logic [1:0]    op_lmul;
  logic [11:0]   op_vl;
  logic [63:0]   op_arg;
  logic [4:0]    op_vd;
  logic          oldest_gather;
  logic [3:0]    rt_valid;
  logic [511:0]  rt_data;
  logic [63:0]   rt_be;
  logic [19:0]   rt_vreg;
  logic [7:0]    rt_beat;
  logic [3:0]    rt_scalar;
  logic [3:0]    rt_last;

  vpr_scheduler #(
    .REDUCE_LANES (REDUCE_LANES)
  ) u_scheduler (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .shift_phase      (shift_phase),
    .adv              (adv),
    .issue_valid      (issue_valid),
    .issue_ready      (issue_ready),
    .issue_op         (issue_op),
    .issue_sew        (issue_sew),
    .issue_lmul       (issue_lmul),
    .issue_vl         (issue_vl),
    .issue_vd         (issue_vd),
    .issue_scalar     (issue_scalar),
    .issue_tag        (issue_tag),
    .issue_done_valid (issue_done_valid),
    .issue_done_tag   (issue_done_tag),
    .issue_hold       (issue_hold),
    .serial           (serial),
    .bist_pending     (bist_pending),
    .bist_running     (bist_running),
    .busy             (busy),
    .queue_count      (queue_count),
    .fetch_ptr        (fetch_ptr),
    .fetch_valid      (fetch_valid),
    .fetch_index_regs (fetch_index_regs),
    .fetch_lmul       (fetch_lmul),
    .fetch_base       (fetch_base),
    .fetch_mask       (fetch_mask),
    .fetch_drop       (fetch_drop),
    .ix_owner_valid   (ix_owner_valid),
    .ix_owner_ptr     (ix_owner_ptr),
    .release_count    (release_count),
    .slot_done        (slot_done),
    .lane_ops         (lane_ops),
    .rel_valid        (rel_valid),
    .rel_count        (rel_count),
    .ix_next_valid    (ix_next_valid),
    .ix_next_ptr      (ix_next_ptr),
    .ix_next_op       (ix_next_op),
    .ix_next_sew      (ix_next_sew),
    .ix_next_lmul     (ix_next_lmul),
    .ix_next_vl       (ix_next_vl),
    .ix_next_half     (ix_next_half),
    .ix_next_vd       (ix_next_vd),
    .ix_accept        (ix_accept),
    .ix_loaded        (ix_loaded),
    .ix_loaded_ptr    (ix_loaded_ptr),
    .gx_start         (gx_start),
    .gx_ptr           (gx_ptr),
    .gx_slot_base     (gx_slot_base),
    .gx_rd_valid      (gx_rd_valid),
    .gx_last          (gx_last),
    .rd_valid         (seq_rd_valid),
    .rd_addr          (seq_rd_addr),
    .s0_load          (s0_load),
    .rot_valid        (rot_valid),
    .red_valid        (red_valid),
    .tok_first        (tok_first),
    .tok_load         (tok_load),
    .tok_emit         (tok_emit),
    .tok_cur_zero     (tok_cur_zero),
    .tok_last         (tok_last),
    .tok_beat         (tok_beat),
    .op_code          (op_code),
    .op_sew           (op_sew),
    .op_lmul          (op_lmul),
    .op_vl            (op_vl),
    .op_arg           (op_arg),
    .op_vd            (op_vd),
    .oldest_gather    (oldest_gather),
    .last_taken       (last_taken)
  );

  vpr_scoreboard u_scoreboard (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .shift_phase   (shift_phase),
    .done_valid    (done_valid),
    .done_slot     (done_slot),
    .src_end       (src_end),
    .rel_valid     (rel_valid),
    .rel_count     (rel_count),
    .release_count (release_count),
    .slot_done     (slot_done),
    .lane_ops      (lane_ops)
  );

  // LANE SLICES
  for (genvar l = 0; l < 8; l++) begin : g_lane
    logic       wr_en;
    logic [5:0] wr_addr;
    logic [63:0] wr_data;
    logic       rd_valid;
    logic [5:0] rd_addr;

    vpr_ingress #(.LANE(l)) u_ingress (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .shift_phase      (shift_phase),
      .hold             (bist_running),
      .in_valid         (lane_in_valid[l]),
      .in_ready         (lane_in_ready[l]),
      .in_data          (lane_in_data[64*l +: 64]),
      .in_ew            (lane_in_ew[2*l +: 2]),
      .fetch_ptr        (fetch_ptr[5*l +: 5]),
      .fetch_valid      (fetch_valid[l]),
      .fetch_index_regs (fetch_index_regs[4*l +: 4]),
      .fetch_lmul       (fetch_lmul[2*l +: 2]),
      .fetch_base       (fetch_base[8*l +: 8]),
      .fetch_mask       (fetch_mask[l]),
      .fetch_drop       (fetch_drop[4*l +: 4]),
      .release_count    (release_count),
      .ix_owner_valid   (ix_owner_valid),
      .ix_owner_ptr     (ix_owner_ptr),
      .wr_en            (wr_en),
      .wr_addr          (wr_addr),
      .wr_data          (wr_data),
      .done_valid       (done_valid[l]),
      .done_slot        (done_slot[4*l +: 4]),
      .ix_valid         (ix_valid[l]),
      .ix_word          (ix_word[128*l +: 128]),
      .ix_mask          (ix_mask[l]),
      .ix_ew            (ix_ew[2*l +: 2]),
      .ix_pos           (ix_pos[5*l +: 5]),
      .ix_take          (ix_take),
      .src_last         (src_last[l]),
      .src_idle         (src_idle[l]),
      .src_end          (src_end[l])
    );

    // A gather names its own address in each lane.
    assign rd_valid = seq_rd_valid || gx_rd_valid[l];
    assign rd_addr = gx_rd_valid[l] ? gx_rd_addr[6*l +: 6] : seq_rd_addr;

    vpr_stage_ram #(.LANE(l)) u_stage_ram (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .adv         (adv_pair[l/2]),
      .rd_valid    (rd_valid),
      .rd_addr     (rd_addr),
      .rd_data     (stage_data[64*l +: 64]),
      .wr_en       (wr_en),
      .wr_addr     (wr_addr),
      .wr_data     (wr_data),
      .bist_active (bist_active),
      .bist_rd_en  (bist_rd_en_s),
      .bist_wr_en  (bist_wr_en_s),
      .bist_addr   (bist_addr[5:0]),
      .bist_wdata  (bist_wdata),
      .bist_cmp    (bist_cmp_s),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail_stage[l])
    );

    vpr_egress #(.LANE(l)) u_egress (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .adv         (adv_pair[l/2]),
      .res_valid   (rt_valid[l/2]),
      .res_data    (rt_data[64*l +: 64]),
      .res_be      (rt_be[8*l +: 8]),
      .res_vreg    (rt_vreg[5*(l/2) +: 5]),
      .res_beat    (rt_beat[2*(l/2) +: 2]),
      .res_scalar  (rt_scalar[l/2]),
      .res_last    (rt_last[l/2]),
      .out_valid   (lane_out_valid[l]),
      .out_ready   (lane_out_ready[l]),
      .out_data    (lane_out_data[64*l +: 64]),
      .out_vreg    (lane_out_vreg[5*l +: 5]),
      .out_beat    (lane_out_beat[2*l +: 2]),
      .out_be      (lane_out_be[8*l +: 8]),
      .out_scalar  (lane_out_scalar[l]),
      .near_full   (near_full[l]),
      .last_taken  (last_taken[l])
    );
  end

  assign bist_fail[7:0] = bist_fail_stage;

  // SOURCE TRANSPORT REGISTER S0, BYTES 16G TO 16G+15 IN GROUP G
  logic [511:0] s0_data;

  for (genvar g = 0; g < 4; g++) begin : g_source
    logic         source_gclk;
    logic [127:0] source_part;

    vpr_clock_gate #(.GROUP(g)) u_gate (
      .clk         (clk),
      .enable      (s0_load),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .gclk        (source_gclk)
    );

    always_ff @(posedge source_gclk) begin
      source_part <= stage_data[128*g +: 128];
    end

    assign s0_data[128*g +: 128] = source_part;
  end

  // INDEX UNIT AND DATAPATH
  logic         rot_res_valid;
  logic [511:0] rot_res_data;
  logic [63:0]  rot_res_be;
  logic [4:0]   rot_res_vreg;
  logic [1:0]   rot_res_beat;
  logic         rot_res_last;
  logic         red_res_valid;
  logic [511:0] red_res_data;
  logic [63:0]  red_res_be;
  logic [4:0]   red_res_vreg;
  logic [1:0]   red_res_beat;
  logic         red_res_last;
  logic         xb_res_valid;
  logic [511:0] xb_res_data;
  logic [63:0]  xb_res_be;
  logic [4:0]   xb_res_vreg;
  logic [1:0]   xb_res_beat;
  logic         xb_res_last;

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
    .bist_active   (bist_active),
    .bist_rd_en    (bist_rd_en_l),
    .bist_wr_en    (bist_wr_en_l),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_cmp      (bist_cmp_l),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[9:8])
  );

  vpr_rotator u_rotator (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .shift_phase  (shift_phase),
    .adv          (adv),
    .src_data     (s0_data),
    .tok_valid    (rot_valid),
    .tok_first    (tok_first),
    .tok_load     (tok_load),
    .tok_emit     (tok_emit),
    .tok_cur_zero (tok_cur_zero),
    .tok_last     (tok_last),
    .tok_beat     (tok_beat),
    .op_kind      (op_code[1:0]),
    .op_sew       (op_sew),
    .op_lmul      (op_lmul),
    .op_vl        (op_vl),
    .op_off       (op_arg[11:0]),
    .op_scalar    (op_arg),
    .op_vd        (op_vd),
    .res_valid    (rot_res_valid),
    .res_data     (rot_res_data),
    .res_be       (rot_res_be),
    .res_vreg     (rot_res_vreg),
    .res_beat     (rot_res_beat),
    .res_last     (rot_res_last)
  );

  vpr_reduce_tree #(
    .REDUCE_LANES (REDUCE_LANES)
  ) u_reduce_tree (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .adv         (adv),
    .src_data    (s0_data),
    .tok_valid   (red_valid),
    .tok_first   (tok_first),
    .tok_last    (tok_last),
    .tok_beat    (tok_beat),
    .op_func     (op_code[2:0]),
    .op_sew      (op_sew),
    .op_vl       (op_vl),
    .op_start    (op_arg),
    .op_vd       (op_vd),
    .res_valid   (red_res_valid),
    .res_data    (red_res_data),
    .res_be      (red_res_be),
    .res_vreg    (red_res_vreg),
    .res_beat    (red_res_beat),
    .res_last    (red_res_last)
  );

  vpr_crossbar u_crossbar (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .adv         (adv),
    .src_data    (s0_data),
    .xb_cmd      (xb_cmd),
    .res_valid   (xb_res_valid),
    .res_data    (xb_res_data),
    .res_be      (xb_res_be),
    .res_vreg    (xb_res_vreg),
    .res_beat    (xb_res_beat),
    .res_last    (xb_res_last)
  );

  // RESULT BUS
  // Each unit drives zero while its own valid is low, so the bus is an OR.
  logic         res_valid;
  logic [511:0] res_data;
  logic [63:0]  res_be;
  logic [4:0]   res_vreg;
  logic [1:0]   res_beat;
  logic         res_last;

  assign res_valid = rot_res_valid || red_res_valid || xb_res_valid;
  assign res_data = rot_res_data | red_res_data | xb_res_data;
  assign res_be = rot_res_be | red_res_be | xb_res_be;
  assign res_vreg = rot_res_vreg | red_res_vreg | xb_res_vreg;
  assign res_beat = rot_res_beat | red_res_beat | xb_res_beat;
  assign res_last = rot_res_last || red_res_last || xb_res_last;

  // RESULT TRANSPORT REGISTER, ONE SLICE AND ONE COPY OF THE FIELDS A LANE PAIR
  for (genvar g = 0; g < 4; g++) begin : g_result
    logic         ctrl_gclk;
    logic         data_gclk;
    logic         be_gclk;
    logic         vreg_gclk;
    logic         valid_part;
    logic [127:0] data_part;
    logic [15:0]  be_part;
    logic [4:0]   vreg_part;
    logic [1:0]   beat_part;
    logic         scalar_part;
    logic         last_part;

    vpr_clock_gate #(.GROUP(g)) u_ctrl_gate (
      .clk         (clk),
      .enable      (adv || rst),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .gclk        (ctrl_gclk)
    );

    always_ff @(posedge ctrl_gclk) begin
      if (rst) begin
        valid_part <= 1'b0;
      end else begin
        valid_part <= res_valid;
      end
    end

    vpr_clock_gate #(.GROUP(g)) u_data_gate (
      .clk         (clk),
      .enable      (adv && res_valid),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .gclk        (data_gclk)
    );

    always_ff @(posedge data_gclk) begin
      data_part <= res_data[128*g +: 128];
      beat_part <= res_beat;
      scalar_part <= red_res_valid;
      last_part <= res_last;
    end

    // Byte enables and vreg are clocked only on a beat that changes them.
    vpr_clock_gate #(.GROUP(g)) u_be_gate (
      .clk         (clk),
      .enable      (adv && res_valid && (res_be[16*g +: 16] != be_part)),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .gclk        (be_gclk)
    );

    always_ff @(posedge be_gclk) begin
      be_part <= res_be[16*g +: 16];
    end

    vpr_clock_gate #(.GROUP(g)) u_vreg_gate (
      .clk         (clk),
      .enable      (adv && res_valid && (res_vreg != vreg_part)),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .gclk        (vreg_gclk)
    );

    always_ff @(posedge vreg_gclk) begin
      vreg_part <= res_vreg;
    end

    assign rt_valid[g] = valid_part;
    assign rt_data[128*g +: 128] = data_part;
    assign rt_be[16*g +: 16] = be_part;
    assign rt_vreg[5*g +: 5] = vreg_part;
    assign rt_beat[2*g +: 2] = beat_part;
    assign rt_scalar[g] = scalar_part;
    assign rt_last[g] = last_part;
  end

  assign beat_done = adv && rt_valid[0];

  // ASSERTIONS
  // With the unit otherwise idle, the first staged read of a slide or
  // reduction is in the read registers at most six edges after the final
  // source beat is accepted. Every such operation has at least four tokens
  // in a row, so a token still passes S0 six edges after the beat. A core
  // reset in between drops the operation, so the check waits for six edges
  // clear of reset.
  logic final_beat;

  assign final_beat = (src_last != 8'd0) && ((src_last | src_idle) == 8'hFF)
    && queue_count == 5'd1 && !oldest_gather;

  a_first_read: assert property (@(posedge clk) disable iff (rst)
    $past(final_beat, 6) && !$past(rst, 1) && !$past(rst, 2) && !$past(rst, 3)
      && !$past(rst, 4) && !$past(rst, 5) |-> s0_load);

  a_one_result: assert property (@(posedge clk) disable iff (rst)
    $onehot0({rot_res_valid, red_res_valid, xb_res_valid}));

endmodule
