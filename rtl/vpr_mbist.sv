// March C- controller for the ten macros.
module vpr_mbist (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [3:0]  shift_phase,
  input  logic        start,
  output logic        running,
  output logic        done,
  output logic        bist_active,
  output logic        bist_rd_en_s,
  output logic        bist_wr_en_s,
  output logic        bist_rd_en_l,
  output logic        bist_wr_en_l,
  output logic [6:0]  bist_addr,
  output logic        bist_wdata,
  output logic        bist_cmp_s,
  output logic        bist_cmp_l,
  output logic        bist_expect,
  output logic        bist_clear
);

  // March C- elements, one read or write a cycle:
  //   0 up (w0), 1 up (r0, w1), 2 up (r1, w0), 3 down (r0, w1),
  //   4 down (r1, w0), 5 up (r0)
  // Every read expects the inverse of bit 0 of the element number, and every
  // write stores that bit.
  localparam logic [2:0] LastElement = 3'd5;

  logic       ctrl_clk;
  logic       active;        // issuing reads and writes
  logic       drain;         // last compare in flight
  logic [2:0] element;
  logic       second;        // second operation of a two-operation element
  logic       is_read;
  logic       is_write;
  logic       small_macro;   // address lies inside the 64-word macros
  logic       down;
  logic       last_op;
  logic       last_addr;

  // Group 2 evens out the scan groups of the whole design.
  vpr_clock_gate #(.GROUP(2)) u_ctrl_gate (
    .clk         (clk),
    .enable      (1'b1),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (ctrl_clk)
  );

  // OPERATION DECODE
  assign down = element == 3'd3 || element == 3'd4;
  assign is_read = active && (element == LastElement || (element != 3'd0 && !second));
  assign is_write = active && !is_read;
  assign last_op = element == 3'd0 || element == LastElement || second;
  assign last_addr = down ? bist_addr == 7'd0 : bist_addr == 7'd127;
  assign small_macro = !bist_addr[6];

  assign bist_active = running;
  assign bist_wdata = element[0];
  assign bist_rd_en_l = is_read;
  assign bist_wr_en_l = is_write;
  assign bist_rd_en_s = is_read && small_macro;
  assign bist_wr_en_s = is_write && small_macro;

  // SEQUENCER
  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      running <= 1'b0;
      active <= 1'b0;
      drain <= 1'b0;
      done <= 1'b0;
      bist_clear <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      bist_addr <= 7'd0;
    end else begin
      bist_clear <= 1'b0;
      done <= 1'b0;
      drain <= 1'b0;
      if (start && !running) begin
        running <= 1'b1;
        active <= 1'b1;
        bist_clear <= 1'b1;
        element <= 3'd0;
        second <= 1'b0;
        bist_addr <= 7'd0;
      end else if (active) begin
        if (!last_op) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          if (!last_addr) begin
            bist_addr <= down ? bist_addr - 7'd1 : bist_addr + 7'd1;
          end else if (element == LastElement) begin
            active <= 1'b0;
            drain <= 1'b1;
          end else begin
            element <= element + 3'd1;
            bist_addr <= (element == 3'd2 || element == 3'd3) ? 7'd127 : 7'd0;
          end
        end
      end else if (drain) begin
        done <= 1'b1;
      end else if (done) begin
        running <= 1'b0;
      end
    end
  end

  // COMPARE STROBES
  // The macros return read data one cycle after the read, so the compare
  // strobes and the expected value are the read decode delayed by a cycle.
  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      bist_cmp_s <= 1'b0;
      bist_cmp_l <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      bist_cmp_s <= bist_rd_en_s;
      bist_cmp_l <= bist_rd_en_l;
      bist_expect <= !element[0];
    end
  end

endmodule
