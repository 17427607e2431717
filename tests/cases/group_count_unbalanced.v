module aurillac_vpr(clk, d, q);
  input clk;
  input [8:0] d;
  output [8:0] q;
  wire [3:0] gclk;
  wire buffered;

  ICGx1_ASAP7_75t_R \u_a.group0.u_icg  (.GCLK(gclk[0]), .ENA(d[0]), .SE(1'b0), .CLK(clk));
  ICGx1_ASAP7_75t_R \u_b.group1.u_icg  (.GCLK(gclk[1]), .ENA(d[1]), .SE(1'b0), .CLK(clk));
  ICGx1_ASAP7_75t_R \u_c.group2.u_icg  (.GCLK(gclk[2]), .ENA(d[2]), .SE(1'b0), .CLK(clk));
  ICGx1_ASAP7_75t_R \u_d.group3.u_icg  (.GCLK(gclk[3]), .ENA(d[3]), .SE(1'b0), .CLK(clk));
  BUFx4_ASAP7_75t_R clkbuf_0 (.A(gclk[0]), .Y(buffered));

  DFFHQNx1_ASAP7_75t_R \u_a.q[0]$_DFF_P_  (.QN(q[0]), .CLK(buffered), .D(d[0]));
  DFFHQNx1_ASAP7_75t_R \u_a.q[1]$_DFF_P_  (.QN(q[1]), .CLK(buffered), .D(d[1]));
  DFFHQNx1_ASAP7_75t_R \u_a.q[2]$_DFF_P_  (.QN(q[2]), .CLK(gclk[0]), .D(d[2]));
  DFFHQNx1_ASAP7_75t_R \u_b.q[0]$_DFF_P_  (.QN(q[3]), .CLK(gclk[1]), .D(d[3]));
  DFFHQNx1_ASAP7_75t_R \u_b.q[1]$_DFF_P_  (.QN(q[4]), .CLK(gclk[1]), .D(d[4]));
  DFFHQNx1_ASAP7_75t_R \u_c.q[0]$_DFF_P_  (.QN(q[5]), .CLK(gclk[2]), .D(d[5]));
  DFFHQNx1_ASAP7_75t_R \u_c.q[1]$_DFF_P_  (.QN(q[6]), .CLK(gclk[2]), .D(d[6]));
  DFFHQNx1_ASAP7_75t_R \u_d.q[0]$_DFF_P_  (.QN(q[7]), .CLK(gclk[3]), .D(d[7]));
  DFFHQNx1_ASAP7_75t_R u_free_q (.QN(q[8]), .CLK(clk), .D(d[8]));
endmodule
