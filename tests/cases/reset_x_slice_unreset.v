module wqf_slice (clk, rst_n, cpl_valid, cpl_tag, cpl_qp, cpl_line, cpl_last, cpl_status, cpl_data,
  req_valid, req_credit, req_tag, req_qp, req_addr, req_len, wqe_valid, wqe_credit, wqe_qp, wqe_data,
  ret_valid, ret_qp, ret_count, cfg_sweep_gap, cfg_chunk_cap, cfg_backoff_cap, cfg_valid, cfg_write,
  cfg_addr, cfg_wdata, stat_ack, stat_rdata, stat_ready, stat_qp_error, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input cpl_valid;
  input [5:0] cpl_tag;
  input [7:0] cpl_qp;
  input [1:0] cpl_line;
  input cpl_last;
  input [1:0] cpl_status;
  input [511:0] cpl_data;
  output req_valid;
  input req_credit;
  output [5:0] req_tag;
  output [7:0] req_qp;
  output [63:0] req_addr;
  output [8:0] req_len;
  output wqe_valid;
  input wqe_credit;
  output [7:0] wqe_qp;
  output [511:0] wqe_data;
  input ret_valid;
  input [7:0] ret_qp;
  input [2:0] ret_count;
  input [7:0] cfg_sweep_gap;
  input [3:0] cfg_chunk_cap;
  input [3:0] cfg_backoff_cap;
  input cfg_valid;
  input cfg_write;
  input [9:0] cfg_addr;
  input [31:0] cfg_wdata;
  output stat_ack;
  output [31:0] stat_rdata;
  output stat_ready;
  output stat_qp_error;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire low;
  wire reset_n_q;
  wire ready_d;
  wire error_qn;
  wire error_d;

  TIELOx1_ASAP7_75t_R u_low (.L(low));
  assign req_valid = low;
  assign req_tag = 6'b0;
  assign req_qp = 8'b0;
  assign req_addr = 64'b0;
  assign req_len = 9'b0;
  assign wqe_valid = low;
  assign wqe_qp = 8'b0;
  assign wqe_data = 512'b0;
  assign stat_ack = low;
  assign stat_rdata = 32'b0;
  assign scan_out = 8'b0;

  // stat_ready follows the reset; stat_qp_error holds its power-on value
  DFFHQNx1_ASAP7_75t_R u_ready (.QN(reset_n_q), .D(rst_n), .CLK(clk));
  INVx1_ASAP7_75t_R u_ready_inv (.Y(stat_ready), .A(reset_n_q));
  INVx1_ASAP7_75t_R u_error_inv (.Y(error_d), .A(error_qn));
  DFFHQNx1_ASAP7_75t_R u_error (.QN(error_qn), .D(error_d), .CLK(clk));
  INVx1_ASAP7_75t_R u_error_out (.Y(stat_qp_error), .A(error_qn));
endmodule
