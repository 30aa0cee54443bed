module wqf_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         rst_reg_n,

  output logic         hreq_valid,
  input  logic         hreq_ready,
  output logic [63:0]  hreq_addr,
  output logic [8:0]   hreq_len,
  output logic [7:0]   hreq_tag,

  input  logic         hcpl_valid,
  output logic         hcpl_ready,
  input  logic [7:0]   hcpl_tag,
  input  logic [1:0]   hcpl_line,
  input  logic         hcpl_last,
  input  logic [1:0]   hcpl_status,
  input  logic [511:0] hcpl_data,

  output logic         wqe_valid,
  input  logic         wqe_ready,
  output logic [9:0]   wqe_qpn,
  output logic [511:0] wqe_data,

  input  logic         ret_valid,
  input  logic [9:0]   ret_qpn,
  input  logic [2:0]   ret_count,
  output logic         ret_credit,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         scan_slice_off,
  input  logic [36:0]  scan_in,
  output logic [36:0]  scan_out
);

  // placeholder body, replaced by the top RTL
  assign scan_out = '0;

endmodule
