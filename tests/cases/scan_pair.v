module scan_pair (clk,
    data_in,
    data_out,
    hclk,
    rst_n,
    scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input clk;
 input data_in;
 output data_out;
 input hclk;
 input rst_n;
 input scan_en;
 input scan_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire _000_;
 wire _001_;
 wire _002_;
 wire _003_;
 wire _004_;
 wire _005_;
 wire _006_;
 wire _007_;
 wire _008_;
 wire _009_;
 wire _010_;
 wire _011_;
 wire net1;
 wire net2;
 wire net3;
 wire spare_x00y00_tielo_net_0;
 wire spare_x00y00_gated_clock;
 wire \u_core.gated_clk ;
 wire \u_fabric.u_flag_sync.meta_q ;

 BUFx2_ASAP7_75t_L input1 (.A(scan_in[0]),
    .Y(net1));
 SDFHx1_ASAP7_75t_L \u_core.stage_q[0]$_DFF_P_  (.CLK(clk),
    .QN(_000_),
    .D(data_in),
    .SE(scan_en),
    .SI(net1));
 ICGx1_ASAP7_75t_L \u_core.u_gate.u_icg  (.ENA(_000_),
    .GCLK(\u_core.gated_clk ),
    .SE(scan_en),
    .CLK(clk));
 SDFHx1_ASAP7_75t_L \u_core.stage_q[1]$_DFFE_PP_  (.CLK(\u_core.gated_clk ),
    .QN(_001_),
    .D(_000_),
    .SE(scan_en),
    .SI(_000_));
 INVx1_ASAP7_75t_L _100_ (.A(_001_),
    .Y(_002_));
 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(net2));
 SDFHx2_ASAP7_75t_L \u_core.stage_q[2]$_DFF_P_  (.CLK(net2),
    .QN(_003_),
    .D(_002_),
    .SE(scan_en),
    .SI(_002_));
 HB1xp67_ASAP7_75t_L hold1 (.A(_003_),
    .Y(_004_));
 SDFHx1_ASAP7_75t_L \u_core.stage_q[3]$_DFF_P_  (.CLK(clk),
    .QN(_005_),
    .D(_003_),
    .SE(scan_en),
    .SI(_004_));
 BUFx2_ASAP7_75t_L output1 (.A(_005_),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L \u_fabric.flag_q$_DFF_P_  (.CLK(hclk),
    .QN(_006_),
    .D(_005_),
    .SE(scan_en),
    .SI(scan_in[1]));
 NAND2xp5_ASAP7_75t_L _101_ (.A(_006_),
    .B(rst_n),
    .Y(_007_));
 SDFHx1_ASAP7_75t_L \u_fabric.count_q$_DFF_P_  (.CLK(hclk),
    .QN(_008_),
    .D(_007_),
    .SE(scan_en),
    .SI(_006_));
 BUFx2_ASAP7_75t_L output2 (.A(_008_),
    .Y(scan_out[1]));
 DFFHQNx1_ASAP7_75t_L \u_fabric.u_flag_sync.meta_q$_DFF_P_  (.CLK(clk),
    .D(_008_),
    .QN(_009_));
 INVx1_ASAP7_75t_L _102_ (.A(_009_),
    .Y(\u_fabric.u_flag_sync.meta_q ));
 DFFHQNx1_ASAP7_75t_L \u_fabric.u_flag_sync.q$_DFF_P_  (.CLK(clk),
    .D(\u_fabric.u_flag_sync.meta_q ),
    .QN(_010_));
 AND2x2_ASAP7_75t_L _103_ (.A(_010_),
    .B(scan_mode),
    .Y(_011_));
 BUFx2_ASAP7_75t_L output3 (.A(_011_),
    .Y(net3));
 BUFx2_ASAP7_75t_L output4 (.A(net3),
    .Y(data_out));
 TIELOx1_ASAP7_75t_L spare_x00y00_tielo_0 (.L(spare_x00y00_tielo_net_0));
 ICGx1_ASAP7_75t_L spare_x00y00_icg_0 (.ENA(spare_x00y00_tielo_net_0),
    .GCLK(spare_x00y00_gated_clock),
    .SE(scan_en),
    .CLK(clk));
 SDFHx1_ASAP7_75t_L spare_x00y00_flop_0 (.CLK(spare_x00y00_gated_clock),
    .D(spare_x00y00_tielo_net_0),
    .SE(scan_en),
    .SI(spare_x00y00_tielo_net_0));
 TAPCELL_ASAP7_75t_L TAP_0 ();
endmodule
