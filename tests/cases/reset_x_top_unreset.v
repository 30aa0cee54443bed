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

  DFFHQNx1_ASAP7_75t_R u_ready (.QN(reset_n_q), .D(rst_n), .CLK(clk));
  INVx1_ASAP7_75t_R u_ready_inv (.Y(stat_ready), .A(reset_n_q));
  assign stat_qp_error = low;
endmodule

module wqf_top (clk, rst_n, reg_clk, rst_reg_n, hreq_valid, hreq_ready, hreq_addr, hreq_len, hreq_tag, hcpl_valid, hcpl_ready, hcpl_tag, hcpl_line, hcpl_last, hcpl_status, hcpl_data, wqe_valid, wqe_ready, wqe_qpn, wqe_data, ret_valid, ret_qpn, ret_count, ret_credit, reg_req, reg_ack, reg_write, reg_addr, reg_wdata, reg_rdata, reg_err, scan_en, scan_mode, scan_slice_off, scan_in, scan_out);
  input clk;
  input rst_n;
  input reg_clk;
  input rst_reg_n;
  output hreq_valid;
  input hreq_ready;
  output [63:0] hreq_addr;
  output [8:0] hreq_len;
  output [7:0] hreq_tag;
  input hcpl_valid;
  output hcpl_ready;
  input [7:0] hcpl_tag;
  input [1:0] hcpl_line;
  input hcpl_last;
  input [1:0] hcpl_status;
  input [511:0] hcpl_data;
  output wqe_valid;
  input wqe_ready;
  output [9:0] wqe_qpn;
  output [511:0] wqe_data;
  input ret_valid;
  input [9:0] ret_qpn;
  input [2:0] ret_count;
  output ret_credit;
  input reg_req;
  output reg_ack;
  input reg_write;
  input [11:0] reg_addr;
  input [31:0] reg_wdata;
  output [31:0] reg_rdata;
  output reg_err;
  input scan_en;
  input scan_mode;
  input scan_slice_off;
  input [36:0] scan_in;
  output [36:0] scan_out;
  wire low;
  wire credit_qn;
  wire credit_d;

  TIELOx1_ASAP7_75t_R u_low (.L(low));
  assign hreq_valid = low;
  assign hreq_addr = 64'b0;
  assign hreq_len = 9'b0;
  assign hreq_tag = 8'b0;
  assign hcpl_ready = low;
  assign wqe_valid = low;
  assign wqe_qpn = 10'b0;
  assign wqe_data = 512'b0;
  assign reg_ack = low;
  assign reg_rdata = 32'b0;
  assign reg_err = low;
  assign scan_out = 37'b0;

  // ret_credit holds its power-on value
  INVx1_ASAP7_75t_R u_credit_inv (.Y(credit_d), .A(credit_qn));
  DFFHQNx1_ASAP7_75t_R u_credit (.QN(credit_qn), .D(credit_d), .CLK(clk));
  INVx1_ASAP7_75t_R u_credit_out (.Y(ret_credit), .A(credit_qn));

  wqf_slice u_slice0 (.clk(clk), .rst_n(low), .cpl_valid(low), .cpl_tag(6'b0), .cpl_qp(8'b0), .cpl_line(2'b0),
    .cpl_last(low), .cpl_status(2'b0), .cpl_data(512'b0), .req_credit(low), .wqe_credit(low), .ret_valid(low),
    .ret_qp(8'b0), .ret_count(3'b0), .cfg_sweep_gap(8'b0), .cfg_chunk_cap(4'b0), .cfg_backoff_cap(4'b0),
    .cfg_valid(low), .cfg_write(low), .cfg_addr(10'b0), .cfg_wdata(32'b0), .scan_en(low), .scan_in(8'b0));
  wqf_slice u_slice1 (.clk(clk), .rst_n(low), .cpl_valid(low), .cpl_tag(6'b0), .cpl_qp(8'b0), .cpl_line(2'b0),
    .cpl_last(low), .cpl_status(2'b0), .cpl_data(512'b0), .req_credit(low), .wqe_credit(low), .ret_valid(low),
    .ret_qp(8'b0), .ret_count(3'b0), .cfg_sweep_gap(8'b0), .cfg_chunk_cap(4'b0), .cfg_backoff_cap(4'b0),
    .cfg_valid(low), .cfg_write(low), .cfg_addr(10'b0), .cfg_wdata(32'b0), .scan_en(low), .scan_in(8'b0));
  wqf_slice u_slice2 (.clk(clk), .rst_n(low), .cpl_valid(low), .cpl_tag(6'b0), .cpl_qp(8'b0), .cpl_line(2'b0),
    .cpl_last(low), .cpl_status(2'b0), .cpl_data(512'b0), .req_credit(low), .wqe_credit(low), .ret_valid(low),
    .ret_qp(8'b0), .ret_count(3'b0), .cfg_sweep_gap(8'b0), .cfg_chunk_cap(4'b0), .cfg_backoff_cap(4'b0),
    .cfg_valid(low), .cfg_write(low), .cfg_addr(10'b0), .cfg_wdata(32'b0), .scan_en(low), .scan_in(8'b0));
  wqf_slice u_slice3 (.clk(clk), .rst_n(low), .cpl_valid(low), .cpl_tag(6'b0), .cpl_qp(8'b0), .cpl_line(2'b0),
    .cpl_last(low), .cpl_status(2'b0), .cpl_data(512'b0), .req_credit(low), .wqe_credit(low), .ret_valid(low),
    .ret_qp(8'b0), .ret_count(3'b0), .cfg_sweep_gap(8'b0), .cfg_chunk_cap(4'b0), .cfg_backoff_cap(4'b0),
    .cfg_valid(low), .cfg_write(low), .cfg_addr(10'b0), .cfg_wdata(32'b0), .scan_en(low), .scan_in(8'b0));
endmodule
