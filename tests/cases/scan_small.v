// Two short scan chains, one behind a clock gate, as the router writes a placed netlist
module scan_small (clk,
    clk_gated,
    data_in,
    data_out,
    enable,
    rst_n,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input clk_gated;
 input data_in;
 output data_out;
 input enable;
 input rst_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire net1;
 wire net2;
 wire net3;
 wire gated;
 wire data_n;
 wire chain0_q0;
 wire chain0_q1;
 wire chain0_q2;
 wire chain1_q0;
 wire chain1_q1;
 wire chain1_q1_buffered;
 wire chain1_q2;
 wire chain1_q3;

 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(net1));
 BUFx2_ASAP7_75t_R input2 (.A(scan_in[1]),
    .Y(net2));
 INVx1_ASAP7_75t_R _1_ (.A(data_in),
    .Y(data_n));
 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk_gated),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated));
 SDFHx1_ASAP7_75t_R \u_left.stage[0]$_DFF_P_  (.CLK(clk),
    .D(data_n),
    .QN(chain0_q0),
    .SE(scan_en),
    .SI(net1));
 SDFHx1_ASAP7_75t_R \u_left.stage[1]$_DFF_P_  (.CLK(clk),
    .D(chain0_q0),
    .QN(chain0_q1),
    .SE(scan_en),
    .SI(chain0_q0));
 SDFHx1_ASAP7_75t_L \u_left.stage[2]$_DFF_P_  (.CLK(clk),
    .D(chain0_q1),
    .QN(chain0_q2),
    .SE(scan_en),
    .SI(chain0_q1));
 SDFHx1_ASAP7_75t_R \u_right.stage[0]$_DFFE_PP_  (.CLK(gated),
    .D(chain0_q2),
    .QN(chain1_q0),
    .SE(scan_en),
    .SI(net2));
 SDFHx1_ASAP7_75t_R \u_right.stage[1]$_DFFE_PP_  (.CLK(gated),
    .D(chain1_q0),
    .QN(chain1_q1),
    .SE(scan_en),
    .SI(chain1_q0));
 BUFx2_ASAP7_75t_R hold3 (.A(chain1_q1),
    .Y(chain1_q1_buffered));
 SDFHx2_ASAP7_75t_SL \u_right.stage[2]$_DFFE_PP_  (.CLK(gated),
    .D(chain1_q1),
    .QN(chain1_q2),
    .SE(scan_en),
    .SI(chain1_q1_buffered));
 SDFHx1_ASAP7_75t_R \u_right.stage[3]$_DFFE_PP_  (.CLK(gated),
    .D(chain1_q2),
    .QN(chain1_q3),
    .SE(scan_en),
    .SI(chain1_q2));
 BUFx2_ASAP7_75t_R output3 (.A(chain1_q3),
    .Y(net3));
 assign data_out = chain1_q3;
 assign scan_out[0] = chain0_q2;
 assign scan_out[1] = net3;
endmodule
