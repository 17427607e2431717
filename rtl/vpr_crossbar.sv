// Eight-bank element select and result assembly for gathers and compress.
module vpr_crossbar (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [3:0]    shift_phase,
  input  logic          adv,
  input  logic [511:0]  src_data,
  input  logic [87:0]   xb_cmd,
  output logic          res_valid,
  output logic [511:0]  res_data,
  output logic [63:0]   res_be,
  output logic [4:0]    res_vreg,
  output logic [1:0]    res_beat,
  output logic          res_last
);

  // Adv edges from the S0 edge of a beat's last elements to its result.
  localparam int LATENCY = 3;

  // Adv edges from the read command to its bank words at S0.
  localparam int COMMAND_DELAY = 4;

  // COMMAND DELAY LINE
  logic [COMMAND_DELAY-1:0]         delay_valid;
  logic [COMMAND_DELAY-1:0][86:0]   delay_fields;

  // COMMAND AT S0
  logic             select_valid;
  logic             select_op_last;
  logic             select_beat_end;
  logic             select_fill;
  logic [1:0]       select_sew;
  logic [2:0]       select_position;
  logic [4:0]       select_vreg;
  logic [1:0]       select_beat;
  logic [7:0]       select_deliver;
  logic [7:0]       select_keep;
  logic [7:0]       select_enable;
  logic [7:0][2:0]  select_bank;
  logic [7:0][2:0]  select_sub;

  // BANK WORD STAGE
  logic             word_valid;
  logic [7:0][63:0] word_data;
  logic [7:0]       word_deliver;
  logic [7:0]       word_keep;
  logic [7:0]       word_enable;
  logic [7:0][2:0]  word_shift;
  logic             word_op_last;
  logic             word_beat_end;
  logic             word_fill;
  logic [1:0]       word_sew;
  logic [2:0]       word_position;
  logic [4:0]       word_vreg;
  logic [1:0]       word_beat;

  // ELEMENT STAGE
  logic             element_valid;
  logic [7:0][63:0] element_data;
  logic [7:0]       element_deliver;
  logic [7:0]       element_enable;
  logic             element_op_last;
  logic             element_beat_end;
  logic             element_fill;
  logic [1:0]       element_sew;
  logic [2:0]       element_position;
  logic [4:0]       element_vreg;
  logic [1:0]       element_beat;

  // RESULT BEAT
  logic [63:0][7:0] beat_data;
  logic [63:0]      beat_enable;
  logic [63:0]      beat_write;
  logic [63:0][7:0] beat_next;
  logic [63:0]      beat_enable_next;
  logic             result_valid;
  logic [4:0]       result_vreg;
  logic [1:0]       result_beat;
  logic             result_last;

  // CLOCKS
  logic             control_clk;
  logic [COMMAND_DELAY-1:0][3:0] delay_clk;
  logic [3:0]       word_clk;
  logic [3:0]       element_clk;
  logic [3:0]       beat_clk;
  logic             result_clk;

  // CLOCK GATES
  vpr_clock_gate #(.GROUP(3)) u_control_gate (
    .clk         (clk),
    .enable      (rst || adv),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (control_clk)
  );

  for (genvar s = 0; s < COMMAND_DELAY; s++) begin : delay_gates
    logic delay_load;
    if (s == 0) begin : first
      assign delay_load = adv && xb_cmd[0];
    end else begin : later
      assign delay_load = adv && delay_valid[s-1];
    end
    for (genvar g = 0; g < 4; g++) begin : groups
      vpr_clock_gate #(.GROUP(g)) u_delay_gate (
        .clk         (clk),
        .enable      (delay_load),
        .scan_en     (scan_en),
        .shift_phase (shift_phase),
        .gclk        (delay_clk[s][g])
      );
    end
  end

  for (genvar g = 0; g < 4; g++) begin : stage_gates
    vpr_clock_gate #(.GROUP(g)) u_word_gate (
      .clk         (clk),
      .enable      (adv && select_valid),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .gclk        (word_clk[g])
    );

    vpr_clock_gate #(.GROUP(g)) u_element_gate (
      .clk         (clk),
      .enable      (adv && word_valid),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .gclk        (element_clk[g])
    );

    vpr_clock_gate #(.GROUP(g)) u_beat_gate (
      .clk         (clk),
      .enable      (adv && element_valid),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .gclk        (beat_clk[g])
    );
  end

  vpr_clock_gate #(.GROUP(2)) u_result_gate (
    .clk         (clk),
    .enable      (adv && element_valid && element_beat_end),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (result_clk)
  );

  // COMMAND DELAY LINE
  // The fields of element slots 2g and 2g+1 are in group g. The row fields of
  // the delay stages, the bank word, element and result stages take the scan
  // groups in turn, so that each group holds a quarter of the flops.
  always_ff @(posedge control_clk) begin
    if (rst) begin
      delay_valid <= '0;
      word_valid <= 1'b0;
      element_valid <= 1'b0;
      result_valid <= 1'b0;
    end else if (adv) begin
      delay_valid <= {delay_valid[COMMAND_DELAY-2:0], xb_cmd[0]};
      word_valid <= select_valid;
      element_valid <= word_valid;
      result_valid <= element_valid && element_beat_end;
    end
  end

  for (genvar s = 0; s < COMMAND_DELAY; s++) begin : delay_stages
    logic [86:0] delay_in;

    if (s == 0) begin : first
      assign delay_in = xb_cmd[87:1];
    end else begin : later
      assign delay_in = delay_fields[s-1];
    end

    for (genvar g = 0; g < 4; g++) begin : groups
      logic [17:0] fields;

      always_ff @(posedge delay_clk[s][g]) begin
        fields <= delay_in[15 + 18*g +: 18];
      end

      assign delay_fields[s][15 + 18*g +: 18] = fields;
    end

    logic [14:0] row_fields;

    always_ff @(posedge delay_clk[s][s % 4]) begin
      row_fields <= delay_in[14:0];
    end

    assign delay_fields[s][14:0] = row_fields;
  end

  // COMMAND FIELDS AT S0
  always_comb begin
    logic [86:0] fields;
    fields = delay_fields[COMMAND_DELAY-1];
    select_valid = delay_valid[COMMAND_DELAY-1];
    select_op_last = fields[0];
    select_beat_end = fields[1];
    select_fill = fields[2];
    select_sew = fields[4:3];
    select_position = fields[7:5];
    select_vreg = fields[12:8];
    select_beat = fields[14:13];
    for (int d = 0; d < 8; d++) begin
      select_deliver[d] = fields[15 + 9*d];
      select_keep[d] = fields[16 + 9*d];
      select_enable[d] = fields[17 + 9*d];
      select_bank[d] = fields[20 + 9*d -: 3];
      select_sub[d] = fields[23 + 9*d -: 3];
    end
  end

  // BANK SELECT
  for (genvar g = 0; g < 4; g++) begin : word_slices
    logic [1:0][63:0] data;
    logic [1:0]       deliver;
    logic [1:0]       keep;
    logic [1:0]       enable;
    logic [1:0][2:0]  shift;

    always_ff @(posedge word_clk[g]) begin
      for (int k = 0; k < 2; k++) begin
        data[k] <= src_data[64*select_bank[2*g+k] +: 64];
        shift[k] <= 3'({select_sub[2*g+k], 3'b000} >> (2'd3 - select_sew));
      end
      deliver <= select_deliver[2*g +: 2];
      keep <= select_keep[2*g +: 2];
      enable <= select_enable[2*g +: 2];
    end

    assign word_data[2*g +: 2] = data;
    assign word_deliver[2*g +: 2] = deliver;
    assign word_keep[2*g +: 2] = keep;
    assign word_enable[2*g +: 2] = enable;
    assign word_shift[2*g +: 2] = shift;
  end

  always_ff @(posedge word_clk[0]) begin
    word_op_last <= select_op_last;
    word_beat_end <= select_beat_end;
    word_fill <= select_fill;
    word_sew <= select_sew;
    word_position <= select_position;
    word_vreg <= select_vreg;
    word_beat <= select_beat;
  end

  // ELEMENT ALIGN
  // An element that needs no read (past vl, past VLMAX or past the compress
  // count) is cleared after the align, so its bytes are zero whatever its
  // bank word and position hold, since both can come from index entries that
  // were never written.
  for (genvar g = 0; g < 4; g++) begin : element_slices
    logic [1:0][63:0] data;
    logic [1:0]       deliver;
    logic [1:0]       enable;

    always_ff @(posedge element_clk[g]) begin
      for (int k = 0; k < 2; k++) begin
        data[k] <= word_keep[2*g+k] ? word_data[2*g+k] >> {word_shift[2*g+k], 3'b000} : 64'd0;
      end
      deliver <= word_deliver[2*g +: 2];
      enable <= word_enable[2*g +: 2];
    end

    assign element_data[2*g +: 2] = data;
    assign element_deliver[2*g +: 2] = deliver;
    assign element_enable[2*g +: 2] = enable;
  end

  always_ff @(posedge element_clk[1]) begin
    element_op_last <= word_op_last;
    element_beat_end <= word_beat_end;
    element_fill <= word_fill;
    element_sew <= word_sew;
    element_position <= word_position;
    element_vreg <= word_vreg;
    element_beat <= word_beat;
  end

  // BEAT ASSEMBLY
  // At SEW s a row of eight elements fills s bytes of the beat, at byte
  // position * s, so byte j takes byte (j mod s) mod (s / 8) of element
  // (j mod s) / (s / 8). A fill command also clears the rows after its own
  // to the end of the beat, with their enables low.
  for (genvar j = 0; j < 64; j++) begin : beat_bytes
    always_comb begin
      logic [2:0] row;
      logic       element_write;
      case (element_sew)
        2'd0: begin
          row = 3'(j / 8);
          element_write = element_deliver[j % 8];
          beat_next[j] = element_data[j % 8][7:0];
          beat_enable_next[j] = element_enable[j % 8];
        end
        2'd1: begin
          row = 3'(j / 16);
          element_write = element_deliver[(j % 16) / 2];
          beat_next[j] = element_data[(j % 16) / 2][8*(j % 2) +: 8];
          beat_enable_next[j] = element_enable[(j % 16) / 2];
        end
        2'd2: begin
          row = 3'(j / 32);
          element_write = element_deliver[(j % 32) / 4];
          beat_next[j] = element_data[(j % 32) / 4][8*(j % 4) +: 8];
          beat_enable_next[j] = element_enable[(j % 32) / 4];
        end
        default: begin
          row = 3'd0;
          element_write = element_deliver[j / 8];
          beat_next[j] = element_data[j / 8][8*(j % 8) +: 8];
          beat_enable_next[j] = element_enable[j / 8];
        end
      endcase
      if (element_fill && row > element_position) begin
        beat_write[j] = 1'b1;
        beat_next[j] = 8'd0;
        beat_enable_next[j] = 1'b0;
      end else begin
        beat_write[j] = element_write && row == element_position;
      end
    end
  end

  // Every byte of a beat is written exactly once while the beat is assembled,
  // so the register needs no clear between beats.
  for (genvar g = 0; g < 4; g++) begin : beat_slices
    logic [15:0][7:0] data;
    logic [15:0]      enable;

    always_ff @(posedge beat_clk[g]) begin
      for (int k = 0; k < 16; k++) begin
        if (beat_write[16*g+k]) begin
          data[k] <= beat_next[16*g+k];
          enable[k] <= beat_enable_next[16*g+k];
        end
      end
    end

    assign beat_data[16*g +: 16] = data;
    assign beat_enable[16*g +: 16] = enable;
  end

  always_ff @(posedge result_clk) begin
    result_vreg <= element_vreg;
    result_beat <= element_beat;
    result_last <= element_op_last;
  end

  // RESULT BUS
  // The result bus is merged by OR in the top, so every field is zero
  // while res_valid is low.
  assign res_valid = result_valid;
  assign res_data = beat_data & {512{result_valid}};
  assign res_be = beat_enable & {64{result_valid}};
  assign res_vreg = result_vreg & {5{result_valid}};
  assign res_beat = result_beat & {2{result_valid}};
  assign res_last = result_last && result_valid;

endmodule
