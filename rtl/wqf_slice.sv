module wqf_slice #(
  parameter int RESIDENT_QPS = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cpl_valid,
  input  logic [5:0]   cpl_tag,
  input  logic [7:0]   cpl_qp,
  input  logic [1:0]   cpl_line,
  input  logic         cpl_last,
  input  logic [1:0]   cpl_status,
  input  logic [511:0] cpl_data,

  output logic         req_valid,
  input  logic         req_credit,
  output logic [5:0]   req_tag,
  output logic [7:0]   req_qp,
  output logic [63:0]  req_addr,
  output logic [8:0]   req_len,

  output logic         wqe_valid,
  input  logic         wqe_credit,
  output logic [7:0]   wqe_qp,
  output logic [511:0] wqe_data,

  input  logic         ret_valid,
  input  logic [7:0]   ret_qp,
  input  logic [2:0]   ret_count,

  input  logic [7:0]   cfg_sweep_gap,
  input  logic [3:0]   cfg_chunk_cap,
  input  logic [3:0]   cfg_backoff_cap,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,

  output logic         stat_ack,
  output logic [31:0]  stat_rdata,
  output logic         stat_ready,
  output logic         stat_qp_error,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // placeholder body, replaced by the slice RTL
  assign scan_out = '0;

endmodule
