`timescale 1ns/1ps

module wqf_tb;

  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         rst_reg_n;

  logic         hreq_valid;
  logic         hreq_ready;
  logic [63:0]  hreq_addr;
  logic [8:0]   hreq_len;
  logic [7:0]   hreq_tag;

  logic         hcpl_valid;
  logic         hcpl_ready;
  logic [7:0]   hcpl_tag;
  logic [1:0]   hcpl_line;
  logic         hcpl_last;
  logic [1:0]   hcpl_status;
  logic [511:0] hcpl_data;

  logic         wqe_valid;
  logic         wqe_ready;
  logic [9:0]   wqe_qpn;
  logic [511:0] wqe_data;

  logic         ret_valid;
  logic [9:0]   ret_qpn;
  logic [2:0]   ret_count;
  logic         ret_credit;

  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         reg_err;

  logic         scan_en;
  logic         scan_mode;
  logic         scan_slice_off;
  logic [36:0]  scan_in;
  logic [36:0]  scan_out;

  wqf_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .rst_reg_n      (rst_reg_n),
    .hreq_valid     (hreq_valid),
    .hreq_ready     (hreq_ready),
    .hreq_addr      (hreq_addr),
    .hreq_len       (hreq_len),
    .hreq_tag       (hreq_tag),
    .hcpl_valid     (hcpl_valid),
    .hcpl_ready     (hcpl_ready),
    .hcpl_tag       (hcpl_tag),
    .hcpl_line      (hcpl_line),
    .hcpl_last      (hcpl_last),
    .hcpl_status    (hcpl_status),
    .hcpl_data      (hcpl_data),
    .wqe_valid      (wqe_valid),
    .wqe_ready      (wqe_ready),
    .wqe_qpn        (wqe_qpn),
    .wqe_data       (wqe_data),
    .ret_valid      (ret_valid),
    .ret_qpn        (ret_qpn),
    .ret_count      (ret_count),
    .ret_credit     (ret_credit),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_err        (reg_err),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_slice_off (scan_slice_off),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  `include "wqf_tb_state.svh"
  `include "wqf_tb_host.svh"
  `include "wqf_tb_tx.svh"
  `include "wqf_tb_monitor.svh"
  `include "wqf_tb_regs.svh"
  `include "wqf_tb_seq.svh"
  `include "wqf_tb_tests.svh"

  // clocks
  task automatic run_core_clock();
    clk = 1'b0;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  endtask

  // reg_clk starts off phase, so that its edges never meet those of clk
  task automatic run_reg_clock();
    reg_clk = 1'b0;
    #(reg_phase);
    forever begin
      #(reg_period / 2.0);
      reg_clk = ~reg_clk;
    end
  endtask

  always @(posedge clk) begin
    core_step();
    -> core_tick;
  end

  always @(posedge reg_clk) begin
    reg_step();
    -> reg_tick;
  end

  initial begin
    setup();
    fork
      run_core_clock();
      run_reg_clock();
      reg_server();
      seq_server();
      run_test();
    join_none
  end

endmodule
