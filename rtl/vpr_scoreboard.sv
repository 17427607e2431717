// Completion bits of the staging slots, lane source counts and the slot release counter.
module vpr_scoreboard (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [3:0]    shift_phase,

  // COMPLETION FROM THE LANES
  input  logic [7:0]    done_valid,
  input  logic [31:0]   done_slot,
  input  logic [7:0]    src_end,

  // RELEASE FROM THE READ SEQUENCER
  input  logic          rel_valid,
  input  logic [3:0]    rel_count,

  // STATE
  output logic [7:0]    release_count,
  output logic [15:0]   slot_done,
  output logic [39:0]   lane_ops
);

  // RELEASE COUNTER
  logic       count_gclk;
  logic [4:0] rel_span;

  vpr_clock_gate #(.GROUP(2)) u_count_gate (
    .clk         (clk),
    .enable      (rel_valid || rst),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (count_gclk)
  );

  always_ff @(posedge count_gclk) begin
    if (rst) begin
      release_count <= 8'd0;
    end else begin
      release_count <= release_count + {4'd0, rel_count};
    end
  end

  // SLOTS CLEARED BY THIS RELEASE
  logic [15:0] clear_mask;
  logic [31:0] clear_wide;

  assign rel_span = rel_valid ? {1'b0, rel_count} : 5'd0;
  assign clear_wide = {16'd0, (16'd1 << rel_span) - 16'd1} << release_count[3:0];
  assign clear_mask = clear_wide[15:0] | clear_wide[31:16];

  // COMPLETION BITS AND SOURCE COUNTS, LANES 2G AND 2G+1 IN GROUP G
  // A lane's count holds the operations whose last source beat it has taken,
  // stored or dropped, with a wrap bit like the queue pointers.
  logic [15:0] done_bits [8];

  // Each lane's bits and count share a gate, which opens in reset and on an
  // event of the pair only when the lane's state changes.
  for (genvar g = 0; g < 4; g++) begin : g_pair
    logic pair_event;

    assign pair_event = done_valid[2*g] || done_valid[2*g+1] || src_end[2*g] || src_end[2*g+1];

    for (genvar k = 0; k < 2; k++) begin : g_lane
      localparam int L = 2 * g + k;
      logic        lane_gclk;
      logic [15:0] set_mask;
      logic [15:0] bits_q;
      logic [15:0] bits_next;
      logic [4:0]  ops_q;
      logic [4:0]  ops_next;
      logic        lane_change;

      assign set_mask = done_valid[L] ? (16'd1 << done_slot[4*L +: 4]) : 16'd0;
      assign bits_next = (bits_q & ~clear_mask) | set_mask;
      assign ops_next = ops_q + {4'd0, src_end[L]};
      assign lane_change = (bits_next != bits_q) || (ops_next != ops_q);

      vpr_clock_gate #(.GROUP(g)) u_gate (
        .clk         (clk),
        .enable      (rst || ((pair_event || rel_valid) && lane_change)),
        .scan_en     (scan_en),
        .shift_phase (shift_phase),
        .gclk        (lane_gclk)
      );

      always_ff @(posedge lane_gclk) begin
        if (rst) begin
          bits_q <= 16'd0;
        end else begin
          bits_q <= bits_next;
        end
      end

      assign done_bits[L] = bits_q;

      always_ff @(posedge lane_gclk) begin
        if (rst) begin
          ops_q <= 5'd0;
        end else begin
          ops_q <= ops_next;
        end
      end

      assign lane_ops[5*L +: 5] = ops_q;

      a_set_clear: assert property (@(posedge clk) disable iff (rst)
        (set_mask & clear_mask) == 16'd0);
      a_set_once: assert property (@(posedge clk) disable iff (rst)
        (set_mask & done_bits[L]) == 16'd0);
    end
  end

  // SLOTS COMPLETE IN ALL LANES
  always_comb begin
    slot_done = 16'hFFFF;
    for (int l = 0; l < 8; l++) begin
      slot_done = slot_done & done_bits[l];
    end
  end

endmodule
