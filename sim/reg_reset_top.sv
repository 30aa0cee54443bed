module reg_reset_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        rst_reg_n,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_err
);

  logic core_rst_n;
  logic reg_rst_n;
  logic core_ready;

  // reset synchronizers as in wqf_top
  wqf_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  wqf_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (rst_reg_n),
    .rst_out_n (reg_rst_n)
  );

  wqf_reset_sync u_core_ready_sync (
    .clk       (reg_clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_ready)
  );

  // no slice answers
  wqf_regs u_regs (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .core_ready      (core_ready),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_err         (reg_err),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .clamp           (),
    .slice_reset     (),
    .db_base         (),
    .cfg_sweep_gap   (),
    .cfg_chunk_cap   (),
    .cfg_backoff_cap (),
    .cfg_valid       (),
    .cfg_write       (),
    .cfg_addr        (),
    .cfg_wdata       (),
    .stat_ack        (4'd0),
    .stat_rdata      (128'd0),
    .stat_ready      (4'd0),
    .draining        (4'd0),
    .stale_beat      (1'b0),
    .unknown_beat    (1'b0),
    .error_beat      (1'b0),
    .retire_drop     (1'b0)
  );

endmodule
