// Netlist of equiv_small with its scan chain joined, written by hand
module equiv_small (clk, aux_clk, rst_n, a, b, c, d, y, z, scan_en, scan_in, scan_out);
  input clk;
  input aux_clk;
  input rst_n;
  input [1:0] a;
  input [1:0] b;
  input c;
  input d;
  output [1:0] y;
  output z;
  input scan_en;
  input scan_in;
  output scan_out;

  wire [1:0] both;
  wire [1:0] next;
  wire [1:0] q_n;
  wire load;
  wire c_n;
  wire hold;
  wire toggle;
  wire r_n;

  // q: a & b when c, cleared while rst_n is low
  AND2x2_ASAP7_75t_R u_both0 (.A(a[0]), .B(b[0]), .Y(both[0]));
  AND2x2_ASAP7_75t_R u_both1 (.A(a[1]), .B(b[1]), .Y(both[1]));
  AND2x2_ASAP7_75t_R u_enable (.A(c), .B(rst_n), .Y(load));
  INVx1_ASAP7_75t_R u_c_n (.A(c), .Y(c_n));
  AND2x2_ASAP7_75t_R u_hold (.A(c_n), .B(rst_n), .Y(hold));
  AO22x1_ASAP7_75t_R u_next0 (.A1(load), .A2(both[0]), .B1(hold), .B2(y[0]), .Y(next[0]));
  AO22x1_ASAP7_75t_R u_next1 (.A1(load), .A2(both[1]), .B1(hold), .B2(y[1]), .Y(next[1]));
  SDFHx1_ASAP7_75t_R u_q0 (.CLK(clk), .D(next[0]), .SE(scan_en), .SI(scan_in), .QN(q_n[0]));
  SDFHx1_ASAP7_75t_R u_q1 (.CLK(clk), .D(next[1]), .SE(scan_en), .SI(q_n[0]), .QN(q_n[1]));
  INVx1_ASAP7_75t_R u_y0 (.A(q_n[0]), .Y(y[0]));
  INVx1_ASAP7_75t_R u_y1 (.A(q_n[1]), .Y(y[1]));

  // r: c ^ d on aux_clk
  XOR2x1_ASAP7_75t_R u_toggle (.A(c), .B(d), .Y(toggle));
  SDFHx1_ASAP7_75t_R u_r (.CLK(aux_clk), .D(toggle), .SE(scan_en), .SI(q_n[1]), .QN(r_n));
  INVx1_ASAP7_75t_R u_z (.A(r_n), .Y(z));
  INVx1_ASAP7_75t_R u_scan_out (.A(r_n), .Y(scan_out));
endmodule
