// A flop whose clock net has no driver

module demo(clk, test_mode, enable, d, q);
  input clk;
  input test_mode;
  input [1:0] enable;
  input [3:0] d;
  output [3:0] q;
  wire clk;
  wire clk_root;
  wire lane0_gclk;
  wire \u_lane_0.gclk_buf ;
  wire lane1_gclk;
  wire lane1_alias;
  wire lane1_inverted;
  wire lane1_restored;
  wire lane1_floating;
  wire div_clk;
  wire div_clk_buf;
  wire mux_clk;
  wire sram_gclk;
  wire [1:0] unused;
  wire [63:0] sram_data;

  BUFx4f_ASAP7_75t_L clkbuf_0_clk (
    .A(clk),
    .Y(clk_root)
  );
  assign lane1_alias = lane1_gclk;

  (* src = "lane.sv:10" *)
  ICGx1_ASAP7_75t_R \u_lane_0.u_gate.u_icg  (
    .CLK(clk_root),
    .ENA(enable[0]),
    .GCLK(lane0_gclk),
    .SE(test_mode)
  );
  DFFHQNx1_ASAP7_75t_L \u_lane_0.data_q[0]$_DFFE_PP_  (
    .CLK(lane0_gclk),
    .D(d[0]),
    .QN(q[0])
  );
  DFFHQNx1_ASAP7_75t_L \u_lane_0.data_q[1]$_DFFE_PP_  (
    .CLK(lane0_gclk),
    .D(d[1]),
    .QN(q[1])
  );
  BUFx2_ASAP7_75t_SL \u_lane_0.u_buf  (
    .A(lane0_gclk),
    .Y(\u_lane_0.gclk_buf )
  );
  SDFHx1_ASAP7_75t_L \u_lane_0.flag_q  (
    .CLK(\u_lane_0.gclk_buf ),
    .D(d[2]),
    .SE(test_mode),
    .SI(d[3]),
    .QN(unused[0])
  );
  SDFHx1_ASAP7_75t_L \u_lane_0.free_q  (
    .CLK(clk_root),
    .D(d[2]),
    .SE(test_mode),
    .SI(d[3]),
    .QN(unused[1])
  );

  ICGx1_ASAP7_75t_R \u_lane_1.u_gate.u_icg  (
    .CLK(clk),
    .ENA(enable[1]),
    .GCLK(lane1_gclk),
    .SE(test_mode)
  );
  DFFHQNx1_ASAP7_75t_L \u_lane_1.data_q  (
    .CLK(lane1_alias),
    .D(d[2]),
    .QN(q[2])
  );
  INVx2_ASAP7_75t_R \u_lane_1.u_inv_a  (
    .A(lane1_gclk),
    .Y(lane1_inverted)
  );
  INVx2_ASAP7_75t_R \u_lane_1.u_inv_b  (
    .A(lane1_inverted),
    .Y(lane1_restored)
  );
  DFFHQNx1_ASAP7_75t_L \u_lane_1.tag_q  (
    .CLK(lane1_floating),
    .D(d[3]),
    .QN(q[3])
  );
  DHLx1_ASAP7_75t_L \u_lane_1.hold_l  (
    .CLK(clk),
    .D(d[3]),
    .Q()
  );

  DFFHQNx1_ASAP7_75t_L \u_divider.div_q  (
    .CLK(clk_root),
    .D(div_clk),
    .QN(div_clk)
  );
  BUFx2_ASAP7_75t_R \u_divider.u_buf  (
    .A(div_clk),
    .Y(div_clk_buf)
  );
  DFFHQNx1_ASAP7_75t_L \u_divider.slow_q  (
    .CLK(div_clk_buf),
    .D(d[0]),
    .QN()
  );
  AO22x2_ASAP7_75t_R \u_divider.u_mux.u_ao  (
    .A1(test_mode),
    .A2(clk_root),
    .B1(enable[0]),
    .B2(div_clk),
    .Y(mux_clk)
  );
  DFFHQNx1_ASAP7_75t_L \u_command.cmd_q  (
    .CLK(mux_clk),
    .D(d[1]),
    .QN()
  );

  DFFHQNx1_ASAP7_75t_L \ready_q$_DFF_P_  (
    .CLK(clk_root),
    .D(d[0]),
    .QN()
  );

  ICGx1_ASAP7_75t_R \u_sram.u_gate.u_icg  (
    .CLK(clk_root),
    .ENA(enable[1]),
    .GCLK(sram_gclk),
    .SE(test_mode)
  );
  fakeregfile_128x64 \u_sram.u_array  (
    .clk(sram_gclk),
    .rd_out(sram_data),
    .wd_in({ 60'h0, d })
  );
endmodule
