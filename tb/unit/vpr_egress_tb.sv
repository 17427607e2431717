`timescale 1ns/1ps
module vpr_egress_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        stall_q;
  logic        adv;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_last;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [63:0] out_data;
  logic [4:0]  out_vreg;
  logic [1:0]  out_beat;
  logic [7:0]  out_be;
  logic        out_scalar;
  logic        near_full;
  logic        last_taken;
  int          errors = 0;

  always #0.5 clk = !clk;

  vpr_egress #(.LANE(3)) dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .shift_phase (4'b0000),
    .adv         (adv),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_be      (res_data[7:0]),
    .res_vreg    (res_data[12:8]),
    .res_beat    (res_data[14:13]),
    .res_scalar  (res_data[15]),
    .res_last    (res_last),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_vreg    (out_vreg),
    .out_beat    (out_beat),
    .out_be      (out_be),
    .out_scalar  (out_scalar),
    .near_full   (near_full),
    .last_taken  (last_taken)
  );

  // PIPELINE AROUND THE BUFFER
  // The stall flag is registered from near_full as in the top, and the
  // result register ahead of the buffer only moves on an advancing edge.
  int  sent = 0;
  int  received = 0;
  int  lasts_sent = 0;
  int  lasts_taken = 0;
  int  offer_percent = 100;
  int  ready_mode = 0;
  bit  producing = 1'b0;

  assign adv = !stall_q;

  always @(posedge clk) begin
    if (rst) begin
      stall_q <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      stall_q <= near_full;
      if (adv) begin
        if (producing && ($urandom_range(99) < offer_percent)) begin
          res_valid <= 1'b1;
          res_data <= 64'(sent);
          res_last <= (sent % 5) == 4;
          lasts_sent += ((sent % 5) == 4) ? 1 : 0;
          sent++;
        end else begin
          res_valid <= 1'b0;
        end
      end
    end
  end

  // LANE
  always @(posedge clk) begin
    if (!rst && out_valid && out_ready) begin
      if (out_data !== 64'(received)) begin
        errors++;
        $display("ERROR at %0t: got beat %0d, want %0d", $time, out_data, received);
      end
      if (out_vreg !== out_data[12:8] || out_be !== out_data[7:0]) begin
        errors++;
        $display("ERROR at %0t: fields of beat %0d differ", $time, received);
      end
      received++;
    end
    if (!rst && last_taken) begin
      lasts_taken++;
    end
  end

  // Mode 0 is random, mode 1 raises ready only after it has seen valid,
  // mode 2 holds ready low for long runs.
  always @(negedge clk) begin
    case (ready_mode)
      0: out_ready = $urandom_range(1);
      1: out_ready = out_valid && $urandom_range(3) != 0;
      default: out_ready = ($urandom_range(15) == 0) ? !out_ready : out_ready;
    endcase
  end

  task automatic phase(input int mode, input int offer, input int cycles);
    ready_mode = mode;
    offer_percent = offer;
    producing = 1'b1;
    repeat (cycles) @(posedge clk);
    producing = 1'b0;
    ready_mode = 0;
    repeat (200) @(posedge clk);
    if (received != sent) begin
      errors++;
      $display("ERROR: mode %0d: %0d beats sent, %0d received", mode, sent, received);
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst = 1'b0;
    if (out_valid !== 1'b0 || out_data !== 64'd0) begin
      errors++;
      $display("ERROR: port not cleared by reset");
    end
    phase(0, 100, 3000);
    phase(1, 100, 3000);
    phase(2, 100, 3000);
    phase(0, 60, 3000);
    phase(1, 30, 3000);
    if (lasts_taken != lasts_sent) begin
      errors++;
      $display("ERROR: %0d last beats sent, %0d reported taken", lasts_sent, lasts_taken);
    end
    $display("%0d beats through the buffer", received);
    if (errors == 0) begin
      $display("PASS vpr_egress_tb");
    end else begin
      $error("FAIL vpr_egress_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
