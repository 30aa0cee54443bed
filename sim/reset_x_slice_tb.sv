`timescale 1ns/1ps

module reset_x_slice_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real DRIVE = 0.1;
  localparam int HOST_LATENCY = 12;
  localparam int CREDIT_DELAY = 3;
  localparam int SETTLE = 4;
  localparam int PROBES = 5;

  logic         clk;
  logic         rst_n;
  logic         cpl_valid;
  logic [5:0]   cpl_tag;
  logic [7:0]   cpl_qp;
  logic [1:0]   cpl_line;
  logic         cpl_last;
  logic [1:0]   cpl_status;
  logic [511:0] cpl_data;
  logic         req_valid;
  logic         req_credit;
  logic [5:0]   req_tag;
  logic [7:0]   req_qp;
  logic [63:0]  req_addr;
  logic [8:0]   req_len;
  logic         wqe_valid;
  logic         wqe_credit;
  logic [7:0]   wqe_qp;
  logic [511:0] wqe_data;
  logic         ret_valid;
  logic [7:0]   ret_qp;
  logic [2:0]   ret_count;
  logic [7:0]   cfg_sweep_gap;
  logic [3:0]   cfg_chunk_cap;
  logic [3:0]   cfg_backoff_cap;
  logic         cfg_valid;
  logic         cfg_write;
  logic [9:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         stat_ack;
  logic [31:0]  stat_rdata;
  logic         stat_ready;
  logic         stat_qp_error;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  wqf_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cpl_valid       (cpl_valid),
    .cpl_tag         (cpl_tag),
    .cpl_qp          (cpl_qp),
    .cpl_line        (cpl_line),
    .cpl_last        (cpl_last),
    .cpl_status      (cpl_status),
    .cpl_data        (cpl_data),
    .req_valid       (req_valid),
    .req_credit      (req_credit),
    .req_tag         (req_tag),
    .req_qp          (req_qp),
    .req_addr        (req_addr),
    .req_len         (req_len),
    .wqe_valid       (wqe_valid),
    .wqe_credit      (wqe_credit),
    .wqe_qp          (wqe_qp),
    .wqe_data        (wqe_data),
    .ret_valid       (ret_valid),
    .ret_qp          (ret_qp),
    .ret_count       (ret_count),
    .cfg_sweep_gap   (cfg_sweep_gap),
    .cfg_chunk_cap   (cfg_chunk_cap),
    .cfg_backoff_cap (cfg_backoff_cap),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .stat_ack        (stat_ack),
    .stat_rdata      (stat_rdata),
    .stat_ready      (stat_ready),
    .stat_qp_error   (stat_qp_error),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  int errors = 0;
  int cycle = 0;
  int release_cycle = -1;
  int samples [PROBES];
  int unknown [PROBES];

  function automatic void error(input string message);
    errors++;
    $display("ERROR %0.3f ns %0s", $realtime, message);
  endfunction

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  always @(posedge clk) cycle++;

  // req_valid, wqe_valid, stat_ack, stat_ready, stat_qp_error
  function automatic void probe(input int index, input logic value);
    samples[index]++;
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown[index]++;
      if (unknown[index] == 1) $display("XCTRL %0d %0.3f %b", index, $realtime, value);
    end
  endfunction

  function automatic bit checking();
    return release_cycle >= 0 && cycle >= release_cycle + SETTLE;
  endfunction

  always @(negedge clk) begin
    if (checking()) begin
      probe(0, req_valid);
      probe(1, wqe_valid);
      probe(2, stat_ack);
      probe(3, stat_ready);
      probe(4, stat_qp_error);
    end
  end

  // host memory
  logic [15:0] producer_index [256];
  logic [63:0] ring_address [256];
  int polls = 0;
  int wqe_reads = 0;
  int wqes = 0;

  localparam int BEATS = 256;
  logic [5:0]   beat_tag [BEATS];
  logic [7:0]   beat_qp [BEATS];
  logic [1:0]   beat_line [BEATS];
  logic         beat_last [BEATS];
  logic [511:0] beat_data [BEATS];
  int           beat_due [BEATS];
  int beat_head = 0;
  int beat_tail = 0;
  int req_credit_due [$];
  int wqe_credit_due [$];

  function automatic logic [511:0] wqe_pattern(input logic [63:0] address);
    return {{7{address}}, 64'h0};
  endfunction

  function automatic void push_beat(input logic [5:0] tag, input logic [7:0] qp, input logic [1:0] line,
                                    input logic last, input logic [511:0] data);
    beat_tag[beat_tail % BEATS] = tag;
    beat_qp[beat_tail % BEATS] = qp;
    beat_line[beat_tail % BEATS] = line;
    beat_last[beat_tail % BEATS] = last;
    beat_data[beat_tail % BEATS] = data;
    beat_due[beat_tail % BEATS] = cycle + HOST_LATENCY;
    beat_tail++;
  endfunction

  // the top's side: tag table, host and merge, each returning a credit
  always @(negedge clk) begin
    if (rst_n === 1'b1 && req_valid === 1'b1) begin
      req_credit_due.push_back(cycle + CREDIT_DELAY);
      if (req_len == 9'd8) begin
        polls++;
        push_beat(req_tag, req_qp, 2'd0, 1'b1, {496'd0, producer_index[req_qp]});
      end else begin
        int lines;
        lines = req_len / 64;
        if (lines < 1 || lines > 4 || req_len % 64 != 0 || ^req_addr === 1'bx) begin
          error($sformatf("read of %0d bytes at 0x%016h with tag %0d", req_len, req_addr, req_tag));
          lines = 1;
        end
        wqe_reads++;
        for (int line = 0; line < lines; line++) begin
          push_beat(req_tag, req_qp, 2'(line), line == lines - 1, wqe_pattern(req_addr + 64 * line));
        end
      end
    end
    if (rst_n === 1'b1 && wqe_valid === 1'b1) begin
      logic [63:0] address;
      wqe_credit_due.push_back(cycle + CREDIT_DELAY);
      address = wqe_data[127:64];
      if (wqe_data !== wqe_pattern(address) || address[63:10] !== ring_address[wqe_qp][63:10]) begin
        error($sformatf("WQE for queue pair %0d with data from 0x%016h", wqe_qp, address));
      end
      wqes++;
    end
  end

  always @(posedge clk) begin
    #(DRIVE);
    req_credit = 1'b0;
    wqe_credit = 1'b0;
    if (req_credit_due.size() > 0 && req_credit_due[0] <= cycle) begin
      req_credit = 1'b1;
      void'(req_credit_due.pop_front());
    end
    if (wqe_credit_due.size() > 0 && wqe_credit_due[0] <= cycle) begin
      wqe_credit = 1'b1;
      void'(wqe_credit_due.pop_front());
    end
    cpl_valid = 1'b0;
    if (beat_head != beat_tail && beat_due[beat_head % BEATS] <= cycle && rst_n === 1'b1) begin
      cpl_valid = 1'b1;
      cpl_tag = beat_tag[beat_head % BEATS];
      cpl_qp = beat_qp[beat_head % BEATS];
      cpl_line = beat_line[beat_head % BEATS];
      cpl_last = beat_last[beat_head % BEATS];
      cpl_status = 2'd0;
      cpl_data = beat_data[beat_head % BEATS];
      beat_head++;
    end
  end

  // context access over cfg, answered by stat_ack
  task automatic context_access(input bit write, input logic [7:0] qp, input logic [1:0] word,
                                input logic [31:0] wdata);
    int waited;
    @(posedge clk);
    #(DRIVE);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = {qp, word};
    cfg_wdata = wdata;
    @(posedge clk);
    #(DRIVE);
    cfg_valid = 1'b0;
    waited = 0;
    while (stat_ack !== 1'b1 && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (stat_ack !== 1'b1) error($sformatf("no stat_ack for the context access of queue pair %0d", qp));
    @(posedge clk);
  endtask

  task automatic enable_queue(input logic [7:0] qp);
    logic [127:0] word;
    ring_address[qp] = 64'h0000_0040_0000_0000 + 64'(qp) * 64'h400;
    producer_index[qp] = 16'd1;
    word = '0;
    word[55:0] = ring_address[qp][63:8];
    word[59:56] = 4'd4;
    word[108] = 1'b1;
    for (int index = 0; index < 4; index++) context_access(1'b1, qp, 2'(index), word[32 * index +: 32]);
  endtask

  // give up on a time-out or once the traffic has clearly failed
  initial begin
    fork
      #(30000) error("time-out");
      wait (errors >= 10);
    join_any
    finish();
  end

  task automatic finish();
    for (int index = 0; index < PROBES; index++) begin
      $display("XCOUNT %0d samples %0d unknown %0d", index, samples[index], unknown[index]);
    end
    $display("DONE errors %0d", errors);
    $finish;
  endtask

  initial begin
    int waited;
    for (int qp = 0; qp < 256; qp++) begin
      producer_index[qp] = '0;
      ring_address[qp] = '0;
    end
    for (int index = 0; index < PROBES; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
    end
    rst_n = 1'b0;
    cpl_valid = 1'b0;
    cpl_tag = '0;
    cpl_qp = '0;
    cpl_line = '0;
    cpl_last = 1'b0;
    cpl_status = '0;
    cpl_data = '0;
    req_credit = 1'b0;
    wqe_credit = 1'b0;
    ret_valid = 1'b0;
    ret_qp = '0;
    ret_count = '0;
    cfg_sweep_gap = 8'd16;
    cfg_chunk_cap = 4'd8;
    cfg_backoff_cap = 4'd8;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // synchronous reset of 16 cycles
    repeat (16) @(posedge clk);
    #(DRIVE);
    rst_n = 1'b1;
    release_cycle = cycle;
    $display("PHASE traffic %0.3f", $realtime);

    waited = 0;
    while (stat_ready !== 1'b1 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (stat_ready !== 1'b1) error("stat_ready did not rise");
    for (int index = 0; index < 4; index++) enable_queue(8'(64 * index));
    waited = 0;
    while (wqes == 0 && waited < 6000) begin
      @(posedge clk);
      waited++;
    end
    if (wqes == 0) error($sformatf("no WQE in 6000 cycles (polls %0d, WQE reads %0d)", polls, wqe_reads));
    else $display("TRAFFIC polls %0d WQE reads %0d WQEs %0d at %0.3f ns", polls, wqe_reads, wqes, $realtime);
    repeat (20) @(posedge clk);
    finish();
  end

`ifdef EXPLAIN
  `include "explain.svh"
`endif
`ifdef ONSET
  `include "onset.svh"
`endif

endmodule
