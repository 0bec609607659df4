// Bad input of check-slvt in the form of a routed top's netlist: 3 SLVT cells of 10
// (30%). The taps and the eight slice blocks are no cells of the top, and counting them
// would bring the share under 25% (3 of 14 with the taps, 3 of 18 with the slices).
module mactx_top (clk,
    rst_n,
    scan_en,
    cfg_in,
    cfg_out);
 input clk;
 input rst_n;
 input scan_en;
 input [1:0] cfg_in;
 output [1:0] cfg_out;

 wire _000001_;
 wire _000002_;
 wire _000003_;
 wire _000004_;
 wire _000005_;
 wire \u_cfg.stage[0] ;
 wire \u_cfg.stage[1] ;
 wire clknet_0_clk;
 wire [7:0] clk_slice;

 TAPCELL_ASAP7_75t_R PHY_EDGE_ROW_0_1_Left_1 ();
 TAPCELL_ASAP7_75t_R PHY_EDGE_ROW_0_1_Right_2 ();
 TAPCELL_ASAP7_75t_R TAP_3 ();
 TAPCELL_ASAP7_75t_R TAP_4 ();
 BUFx12f_ASAP7_75t_SL clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 SDFHx1_ASAP7_75t_SL \u_cfg.stage[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_000001_),
    .D(cfg_in[0]),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_R \u_cfg.stage[1]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_000002_),
    .D(cfg_in[1]),
    .SE(scan_en));
 INVx1_ASAP7_75t_R _10_ (.A(_000001_),
    .Y(\u_cfg.stage[0] ));
 INVx1_ASAP7_75t_R _11_ (.A(_000002_),
    .Y(\u_cfg.stage[1] ));
 AND2x2_ASAP7_75t_L _12_ (.A(\u_cfg.stage[0] ),
    .B(rst_n),
    .Y(_000003_));
 AND2x2_ASAP7_75t_L _13_ (.A(\u_cfg.stage[1] ),
    .B(rst_n),
    .Y(_000004_));
 BUFx2_ASAP7_75t_SL hold5 (.A(_000003_),
    .Y(cfg_out[0]));
 BUFx2_ASAP7_75t_R hold6 (.A(_000004_),
    .Y(cfg_out[1]));
 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clknet_0_clk),
    .ENA(rst_n),
    .SE(scan_en),
    .GCLK(_000005_));
 mactx_slice u_slice0 (.clk(clk_slice[0]));
 mactx_slice u_slice1 (.clk(clk_slice[1]));
 mactx_slice u_slice2 (.clk(clk_slice[2]));
 mactx_slice u_slice3 (.clk(clk_slice[3]));
 mactx_slice u_slice4 (.clk(clk_slice[4]));
 mactx_slice u_slice5 (.clk(clk_slice[5]));
 mactx_slice u_slice6 (.clk(clk_slice[6]));
 mactx_slice u_slice7 (.clk(clk_slice[7]));
endmodule
