module wqf_slice (clk, scan_en, scan_in, scan_out, stat_ready);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  output stat_ready;
  wire s0_qn;
  wire s1_qn;
  wire s1_n;
  wire s2_qn;
  wire low;

  TIELOx1_ASAP7_75t_R u_low (.L(low));
  SDFHx1_ASAP7_75t_R u_s0 (.QN(s0_qn), .D(low), .SE(scan_en), .SI(scan_in[0]), .CLK(clk));
  SDFHx1_ASAP7_75t_L u_s1 (.QN(s1_qn), .D(s0_qn), .SE(scan_en), .SI(s0_qn), .CLK(clk));
  INVx1_ASAP7_75t_R u_si_inv (.Y(s1_n), .A(s1_qn));
  SDFHx1_ASAP7_75t_R u_s2 (.QN(s2_qn), .D(s1_qn), .SE(scan_en), .SI(s1_n), .CLK(clk));
  HB1xp67_ASAP7_75t_R u_so_buf (.Y(scan_out[0]), .A(s2_qn));
  INVx1_ASAP7_75t_R u_ready (.Y(stat_ready), .A(s2_qn));
endmodule

module wqf_top (clk, rst_n, scan_en, scan_mode, scan_slice_off, scan_in, scan_out, ready);
  input clk;
  input rst_n;
  input scan_en;
  input scan_mode;
  input scan_slice_off;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output ready;
  wire low;
  wire si0;
  wire t0_qn;
  wire t1_qn;
  wire t2_qn;
  wire clk_b0;
  wire clk_b1;
  wire clk_g;
  wire slice_so;
  wire slice_ready;
  wire clamp_qn;
  wire mode_n;
  wire enable;
  wire pass;

  TIELOx1_ASAP7_75t_R u_low (.L(low));
  BUFx4_ASAP7_75t_R u_clk_b0 (.Y(clk_b0), .A(clk));
  BUFx4_ASAP7_75t_R u_clk_b1 (.Y(clk_b1), .A(clk_b0));
  ICGx1_ASAP7_75t_R u_gate (.GCLK(clk_g), .ENA(low), .SE(scan_en), .CLK(clk_b1));

  BUFx2_ASAP7_75t_R u_si0 (.Y(si0), .A(scan_in[0]));
  SDFHx1_ASAP7_75t_R u_t0 (.QN(t0_qn), .D(low), .SE(scan_en), .SI(si0), .CLK(clk));
  SDFHx1_ASAP7_75t_SL u_t1 (.QN(t1_qn), .D(rst_n), .SE(scan_en), .SI(t0_qn), .CLK(clk_b1));
  SDFHx1_ASAP7_75t_R u_t2 (.QN(t2_qn), .D(t1_qn), .SE(scan_en), .SI(t1_qn), .CLK(clk_g));
  BUFx4_ASAP7_75t_R u_so0 (.Y(scan_out[0]), .A(t2_qn));

  wqf_slice u_slice0 (.clk(clk_b0), .scan_en(scan_en), .scan_in(scan_in[1]), .scan_out(slice_so), .stat_ready(slice_ready));

  DFFHQNx1_ASAP7_75t_R u_clamp_reg (.QN(clamp_qn), .D(rst_n), .CLK(clk));
  INVx1_ASAP7_75t_R u_mode_n (.Y(mode_n), .A(scan_mode));
  AO22x1_ASAP7_75t_R u_enable (.Y(enable), .A1(scan_mode), .A2(scan_slice_off), .B1(mode_n), .B2(clamp_qn));
  INVx1_ASAP7_75t_R u_pass (.Y(pass), .A(enable));
  BUFx2_ASAP7_75t_R u_clamp_so (.Y(scan_out[1]), .A(slice_so));
  AND2x2_ASAP7_75t_R u_clamp_ready (.Y(ready), .A(slice_ready), .B(pass));
endmodule
