// Bank address decode, conflict resolution and staging read commands for gathers.
module vpr_bank_select (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [3:0]    shift_phase,
  input  logic          adv,

  // ROW INPUT
  input  logic          row_valid,
  output logic          row_ready,
  input  logic [127:0]  row_index,
  input  logic [7:0]    row_enable,
  input  logic [7:0]    row_number,
  input  logic          row_last,
  input  logic          row_fill,
  input  logic [1:0]    row_sew,
  input  logic [15:0]   row_limit,
  input  logic          row_half,
  input  logic [4:0]    row_vd,

  // READ PORT
  input  logic          gx_start,
  input  logic [3:0]    gx_slot_base,
  output logic [7:0]    gx_rd_valid,
  output logic [47:0]   gx_rd_addr,
  output logic          gx_last,
  output logic [87:0]   xb_cmd
);

  // DECODE
  logic [7:0][2:0]  decode_bank;
  logic [7:0][2:0]  decode_sub;
  logic [7:0][4:0]  decode_address;
  logic [7:0]       decode_keep;
  logic [1:0]       beat_log;
  logic [2:0]       position_mask;
  logic [4:0]       beat_index;
  logic [2:0]       decode_position;
  logic [4:0]       decode_vreg;
  logic             decode_beat_end;
  logic [14:0]      decode_fields;

  // SPARE ROW
  logic             spare_valid;
  logic [14:0]      spare_fields;

  // DECODED ROW
  logic             decoded_valid;
  logic [14:0]      decoded_fields;
  logic [7:0][2:0]  decoded_bank;
  logic [7:0][2:0]  decoded_sub;
  logic [7:0][4:0]  decoded_address;
  logic [7:0]       decoded_enable;
  logic [7:0]       decoded_keep;
  logic [1:0]       decoded_sew;
  logic [2:0]       decoded_position;
  logic             decoded_beat_end;
  logic             decoded_fill;
  logic [4:0]       decoded_vreg;
  logic [1:0]       decoded_beat;
  logic             decoded_last;

  // PAIR COMPARE, entry d*(d-1)/2+e for e < d
  logic [27:0]      compare_bank;
  logic [27:0]      compare_match;

  // RESOLVING ROW
  logic             resolve_valid;
  logic             resolve_first;
  logic [7:0]       resolve_pending;
  logic [7:0][2:0]  resolve_bank;
  logic [7:0][2:0]  resolve_sub;
  logic [7:0][4:0]  resolve_address;
  logic [7:0]       resolve_enable;
  logic [7:0]       resolve_keep;
  logic [27:0]      resolve_same_bank;
  logic [27:0]      resolve_match;
  logic [1:0]       resolve_sew;
  logic [2:0]       resolve_position;
  logic             resolve_beat_end;
  logic             resolve_fill;
  logic [4:0]       resolve_vreg;
  logic [1:0]       resolve_beat;
  logic             resolve_last;

  // RESOLUTION
  logic [7:0]       leader;
  logic [7:0]       served;
  logic [7:0]       deliver;
  logic [7:0]       remaining;
  logic             row_done;
  logic [7:0]       bank_valid;
  logic [7:0][4:0]  bank_address;

  // READ PORT OWNERSHIP
  logic             owned;
  logic             start_held;
  logic             start_now;
  logic [3:0]       slot_base;
  logic [3:0]       command_base;
  logic             fire;
  logic             row_take;
  logic             head_load;
  logic             spare_load;
  logic             resolve_load;

  // COMMAND
  logic             command_valid;
  logic             command_op_last;
  logic             command_beat_end;
  logic             command_fill;
  logic [1:0]       command_sew;
  logic [2:0]       command_position;
  logic [4:0]       command_vreg;
  logic [1:0]       command_beat;
  logic [7:0]       command_deliver;
  logic [7:0]       command_keep;
  logic [7:0]       command_enable;
  logic [7:0][2:0]  command_bank;
  logic [7:0][2:0]  command_sub;

  // CLOCKS
  logic [3:0]       spare_clk;
  logic [3:0]       decode_clk;
  logic [3:0]       resolve_clk;
  logic [3:0]       command_clk;
  logic             control_clk;
  logic             base_clk;

  // ELEMENT DECODE
  // Element x of the data group sits in register x / (2048 / SEW), and its
  // beat, lane and lane word position follow from the bits below. An index
  // with a bit set in row_limit is at or past VLMAX and reads nothing.
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      logic [15:0] index;
      index = row_index[16*d +: 16];
      case (row_sew)
        2'd0: begin
          decode_bank[d] = index[5:3];
          decode_sub[d] = index[2:0];
          decode_address[d] = {index[10:8], index[7:6]};
        end
        2'd1: begin
          decode_bank[d] = index[4:2];
          decode_sub[d] = {1'b0, index[1:0]};
          decode_address[d] = {index[9:7], index[6:5]};
        end
        2'd2: begin
          decode_bank[d] = index[3:1];
          decode_sub[d] = {2'b00, index[0]};
          decode_address[d] = {index[8:6], index[5:4]};
        end
        default: begin
          decode_bank[d] = index[2:0];
          decode_sub[d] = 3'd0;
          decode_address[d] = {index[7:5], index[4:3]};
        end
      endcase
      decode_keep[d] = row_enable[d] && ((index & row_limit) == 16'd0);
    end
  end

  // BEAT PLACEMENT
  assign beat_log = 2'd3 - row_sew;
  assign position_mask = 3'(3'd7 >> row_sew);
  assign beat_index = 5'(row_number >> beat_log);
  assign decode_position = row_number[2:0] & position_mask;
  assign decode_vreg = row_vd + {2'b00, row_half, 2'b00} + {2'b00, beat_index[4:2]};
  assign decode_beat_end = row_fill || decode_position == position_mask;
  assign decode_fields = {row_last, beat_index[1:0], decode_vreg, row_fill, decode_beat_end, decode_position, row_sew};

  // PIPELINE HANDSHAKE
  // gx_start comes late from the scheduler's select, so it must not reach the
  // row input. The input takes a row whenever the spare register is empty, so
  // two rows wait behind the resolving row at the start and one row a cycle
  // follows it. The spare register loads behind every full decoded row and
  // keeps the new row only when the decoded row stays.
  assign start_now = adv && (gx_start || start_held);
  assign fire = adv && resolve_valid && (owned || start_now);
  assign resolve_load = adv && decoded_valid && (!resolve_valid || (fire && row_done));
  assign row_ready = !spare_valid;
  assign row_take = adv && row_valid && row_ready;
  assign head_load = (resolve_load && spare_valid) || (row_take && (!decoded_valid || resolve_load));
  assign spare_load = row_take && decoded_valid;

  // CLOCK GATES
  for (genvar g = 0; g < 4; g++) begin : gates
    vpr_clock_gate #(.GROUP(g)) u_spare_gate (
      .clk         (clk),
      .enable      (spare_load),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .gclk        (spare_clk[g])
    );

    vpr_clock_gate #(.GROUP(g)) u_decode_gate (
      .clk         (clk),
      .enable      (head_load),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .gclk        (decode_clk[g])
    );

    vpr_clock_gate #(.GROUP(g)) u_resolve_gate (
      .clk         (clk),
      .enable      (resolve_load),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .gclk        (resolve_clk[g])
    );

    vpr_clock_gate #(.GROUP(g)) u_command_gate (
      .clk         (clk),
      .enable      (fire),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .gclk        (command_clk[g])
    );
  end

  vpr_clock_gate #(.GROUP(1)) u_control_gate (
    .clk         (clk),
    .enable      (rst || adv || gx_start),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (control_clk)
  );

  vpr_clock_gate #(.GROUP(2)) u_base_gate (
    .clk         (clk),
    .enable      (gx_start),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (base_clk)
  );

  // SPARE AND DECODED ROW REGISTERS
  for (genvar g = 0; g < 4; g++) begin : decode_slices
    logic [1:0][2:0] spare_bank;
    logic [1:0][2:0] spare_sub;
    logic [1:0][4:0] spare_address;
    logic [1:0]      spare_enable;
    logic [1:0]      spare_keep;
    logic [1:0][2:0] bank;
    logic [1:0][2:0] sub;
    logic [1:0][4:0] address;
    logic [1:0]      enable;
    logic [1:0]      keep;

    always_ff @(posedge spare_clk[g]) begin
      spare_bank <= decode_bank[2*g +: 2];
      spare_sub <= decode_sub[2*g +: 2];
      spare_address <= decode_address[2*g +: 2];
      spare_enable <= row_enable[2*g +: 2];
      spare_keep <= decode_keep[2*g +: 2];
    end

    always_ff @(posedge decode_clk[g]) begin
      bank <= spare_valid ? spare_bank : decode_bank[2*g +: 2];
      sub <= spare_valid ? spare_sub : decode_sub[2*g +: 2];
      address <= spare_valid ? spare_address : decode_address[2*g +: 2];
      enable <= spare_valid ? spare_enable : row_enable[2*g +: 2];
      keep <= spare_valid ? spare_keep : decode_keep[2*g +: 2];
    end

    assign decoded_bank[2*g +: 2] = bank;
    assign decoded_sub[2*g +: 2] = sub;
    assign decoded_address[2*g +: 2] = address;
    assign decoded_enable[2*g +: 2] = enable;
    assign decoded_keep[2*g +: 2] = keep;
  end

  // The row fields of the spare and command registers are in group 1, which
  // evens out the scan groups of the index unit.
  always_ff @(posedge spare_clk[1]) begin
    spare_fields <= decode_fields;
  end

  always_ff @(posedge decode_clk[3]) begin
    decoded_fields <= spare_valid ? spare_fields : decode_fields;
  end

  assign decoded_sew = decoded_fields[1:0];
  assign decoded_position = decoded_fields[4:2];
  assign decoded_beat_end = decoded_fields[5];
  assign decoded_fill = decoded_fields[6];
  assign decoded_vreg = decoded_fields[11:7];
  assign decoded_beat = decoded_fields[13:12];
  assign decoded_last = decoded_fields[14];

  // PAIR COMPARE
  for (genvar d = 1; d < 8; d++) begin : compare_columns
    for (genvar e = 0; e < d; e++) begin : compare_rows
      localparam int P = d * (d - 1) / 2 + e;
      assign compare_bank[P] = decoded_bank[e] == decoded_bank[d];
      assign compare_match[P] = compare_bank[P] && (decoded_address[e] == decoded_address[d]);
    end
  end

  // RESOLVING ROW REGISTER
  // Pair entries go with the group of their later element.
  for (genvar g = 0; g < 4; g++) begin : resolve_slices
    localparam int LOW = g * (2 * g - 1);
    localparam int SIZE = 4 * g + 1;
    logic [1:0][2:0]  bank;
    logic [1:0][2:0]  sub;
    logic [1:0][4:0]  address;
    logic [1:0]       enable;
    logic [1:0]       keep;
    logic [SIZE-1:0]  same_bank;
    logic [SIZE-1:0]  match;

    always_ff @(posedge resolve_clk[g]) begin
      bank <= decoded_bank[2*g +: 2];
      sub <= decoded_sub[2*g +: 2];
      address <= decoded_address[2*g +: 2];
      enable <= decoded_enable[2*g +: 2];
      keep <= decoded_keep[2*g +: 2];
      same_bank <= compare_bank[LOW +: SIZE];
      match <= compare_match[LOW +: SIZE];
    end

    assign resolve_bank[2*g +: 2] = bank;
    assign resolve_sub[2*g +: 2] = sub;
    assign resolve_address[2*g +: 2] = address;
    assign resolve_enable[2*g +: 2] = enable;
    assign resolve_keep[2*g +: 2] = keep;
    assign resolve_same_bank[LOW +: SIZE] = same_bank;
    assign resolve_match[LOW +: SIZE] = match;
  end

  always_ff @(posedge resolve_clk[2]) begin
    resolve_sew <= decoded_sew;
    resolve_position <= decoded_position;
    resolve_beat_end <= decoded_beat_end;
    resolve_fill <= decoded_fill;
    resolve_vreg <= decoded_vreg;
    resolve_beat <= decoded_beat;
    resolve_last <= decoded_last;
  end

  // CONFLICT RESOLUTION
  // Each bank reads the address of its earliest pending element, and every
  // pending element on that bank and address is served with it.
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      logic blocked;
      blocked = 1'b0;
      for (int e = 0; e < d; e++) begin
        blocked = blocked || (resolve_pending[e] && resolve_same_bank[d * (d - 1) / 2 + e]);
      end
      leader[d] = resolve_pending[d] && !blocked;
    end
    for (int d = 0; d < 8; d++) begin
      logic joined;
      joined = leader[d];
      for (int e = 0; e < d; e++) begin
        joined = joined || (leader[e] && resolve_match[d * (d - 1) / 2 + e]);
      end
      served[d] = resolve_pending[d] && joined;
    end
  end

  assign remaining = resolve_pending & ~served;
  assign row_done = remaining == 8'd0;
  assign deliver = served | ({8{resolve_first}} & ~resolve_keep);

  // BANK ADDRESSES
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_valid[b] = 1'b0;
      bank_address[b] = 5'd0;
      for (int d = 0; d < 8; d++) begin
        if (leader[d] && resolve_bank[d] == 3'(b)) begin
          bank_valid[b] = 1'b1;
          bank_address[b] = bank_address[b] | resolve_address[d];
        end
      end
    end
  end

  // The slot base arrives with gx_start and is kept, because the first
  // command can wait for adv.
  assign command_base = gx_start ? gx_slot_base : slot_base;

  always_ff @(posedge base_clk) begin
    slot_base <= gx_slot_base;
  end

  // CONTROL
  always_ff @(posedge control_clk) begin
    if (rst) begin
      decoded_valid <= 1'b0;
      spare_valid <= 1'b0;
      resolve_valid <= 1'b0;
      resolve_first <= 1'b0;
      resolve_pending <= 8'd0;
      owned <= 1'b0;
      start_held <= 1'b0;
      command_valid <= 1'b0;
      gx_rd_valid <= 8'd0;
      gx_last <= 1'b0;
    end else begin
      start_held <= (gx_start || start_held) && !adv;
      if (adv) begin
        if (resolve_load) begin
          decoded_valid <= spare_valid || row_take;
        end else if (row_take) begin
          decoded_valid <= 1'b1;
        end

        if (resolve_load) begin
          spare_valid <= 1'b0;
        end else if (row_take && decoded_valid) begin
          spare_valid <= 1'b1;
        end

        if (resolve_load) begin
          resolve_valid <= 1'b1;
          resolve_first <= 1'b1;
          resolve_pending <= decoded_keep;
        end else if (fire) begin
          resolve_valid <= !row_done;
          resolve_first <= 1'b0;
          resolve_pending <= remaining;
        end

        if (fire && row_done && resolve_last) begin
          owned <= 1'b0;
        end else if (start_now) begin
          owned <= 1'b1;
        end

        command_valid <= fire;
        gx_rd_valid <= fire ? bank_valid : 8'd0;
        gx_last <= fire && row_done && resolve_last;
      end
    end
  end

  // COMMAND REGISTER
  for (genvar g = 0; g < 4; g++) begin : command_slices
    logic [1:0][5:0] address;
    logic [1:0]      deliver_pair;
    logic [1:0]      keep;
    logic [1:0]      enable;
    logic [1:0][2:0] bank;
    logic [1:0][2:0] sub;

    always_ff @(posedge command_clk[g]) begin
      for (int k = 0; k < 2; k++) begin
        address[k] <= {command_base + {1'b0, bank_address[2*g+k][4:2]}, bank_address[2*g+k][1:0]};
      end
      deliver_pair <= deliver[2*g +: 2];
      keep <= resolve_keep[2*g +: 2];
      enable <= resolve_enable[2*g +: 2];
      bank <= resolve_bank[2*g +: 2];
      sub <= resolve_sub[2*g +: 2];
    end

    assign gx_rd_addr[12*g +: 12] = address;
    assign command_deliver[2*g +: 2] = deliver_pair;
    assign command_keep[2*g +: 2] = keep;
    assign command_enable[2*g +: 2] = enable;
    assign command_bank[2*g +: 2] = bank;
    assign command_sub[2*g +: 2] = sub;
  end

  always_ff @(posedge command_clk[1]) begin
    command_op_last <= row_done && resolve_last;
    command_beat_end <= row_done && resolve_beat_end;
    command_fill <= row_done && resolve_fill;
    command_sew <= resolve_sew;
    command_position <= resolve_position;
    command_vreg <= resolve_vreg;
    command_beat <= resolve_beat;
  end

  // CROSSBAR COMMAND
  always_comb begin
    xb_cmd[0] = command_valid;
    xb_cmd[1] = command_op_last;
    xb_cmd[2] = command_beat_end;
    xb_cmd[3] = command_fill;
    xb_cmd[5:4] = command_sew;
    xb_cmd[8:6] = command_position;
    xb_cmd[13:9] = command_vreg;
    xb_cmd[15:14] = command_beat;
    for (int d = 0; d < 8; d++) begin
      xb_cmd[16 + 9*d] = command_deliver[d];
      xb_cmd[17 + 9*d] = command_keep[d];
      xb_cmd[18 + 9*d] = command_enable[d];
      xb_cmd[21 + 9*d -: 3] = command_bank[d];
      xb_cmd[24 + 9*d -: 3] = command_sub[d];
    end
  end

endmodule
