  localparam real CLK_PERIOD = 1.0;
  localparam real REG_PERIOD = 4.0;
  localparam real REG_PHASE = 0.37;
  localparam real DRIVE = 0.1;
  localparam int HOST_LATENCY = 12;
  localparam int REG_TIMEOUT = 400;
  localparam logic [63:0] DB_BASE = 64'h0000_0012_3456_0000;
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] SLICE_CTRL = 12'h004;
  localparam logic [11:0] SLICE_STATUS = 12'h008;
  localparam logic [11:0] DB_BASE_LO = 12'h00C;
  localparam logic [11:0] DB_BASE_HI = 12'h010;
  localparam logic [11:0] CTX_QPN = 12'h020;
  localparam logic [11:0] CTX_DATA0 = 12'h030;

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

  int errors = 0;
  int cycle = 0;
  int core_release_cycle = -1;
  int reg_cycle = 0;
  int reg_release_cycle = -1;
  logic [7:0] slice_ctrl = 8'hFF;

  function automatic void error(input string message);
    errors++;
    $display("ERROR %0.3f ns %0s", $realtime, message);
  endfunction

  function automatic void phase(input string name);
    $display("PHASE %0s %0.3f", name, $realtime);
  endfunction

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_PHASE);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  always @(posedge clk) cycle++;
  always @(posedge reg_clk) reg_cycle++;

  // resets at their minimum lengths, released away from the clock edges
  task automatic core_reset();
    @(posedge clk);
    #(0.3);
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #(0.3);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    slice_ctrl = 8'hFF;
  endtask

  task automatic start();
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    hreq_ready = 1'b1;
    hcpl_valid = 1'b0;
    hcpl_tag = '0;
    hcpl_line = '0;
    hcpl_last = 1'b0;
    hcpl_status = '0;
    hcpl_data = '0;
    wqe_ready = 1'b1;
    ret_valid = 1'b0;
    ret_qpn = '0;
    ret_count = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_slice_off = 1'b0;
    scan_in = '0;
    fork
      begin
        repeat (16) @(posedge clk);
        #(0.3);
        rst_n = 1'b1;
        core_release_cycle = cycle;
      end
      begin
        repeat (4) @(posedge reg_clk);
        #(0.9);
        rst_reg_n = 1'b1;
        reg_release_cycle = reg_cycle;
      end
    join
    repeat (8) @(posedge reg_clk);
  endtask

  // register port master
  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err);
    int waited;
    @(posedge reg_clk);
    #(DRIVE);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    rdata = 'x;
    err = 1'bx;
    forever begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) begin
        rdata = reg_rdata;
        err = reg_err;
        break;
      end
      waited++;
      if (waited > REG_TIMEOUT) begin
        error($sformatf("no reg_ack for %0s of 0x%03h in %0d reg_clk cycles", write ? "write" : "read",
                        addr, REG_TIMEOUT));
        break;
      end
    end
    @(posedge reg_clk);
    #(DRIVE);
    reg_req = 1'b0;
  endtask

  task automatic reg_write_check(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic err;
    reg_access(1'b1, addr, data, rdata, err);
    if (err !== 1'b0) error($sformatf("write of 0x%03h ended with reg_err %b", addr, err));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] rdata, output logic err);
    reg_access(1'b0, addr, '0, rdata, err);
  endtask

  task automatic reg_read_check(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    logic err;
    reg_read(addr, rdata, err);
    if (err !== 1'b0 || rdata !== expected) begin
      error($sformatf("read of 0x%03h gave 0x%08h reg_err %b, expected 0x%08h", addr, rdata, err, expected));
    end
  endtask

  // host memory
  logic [15:0] producer_index [1024];
  logic [63:0] ring_address [1024];
  int polls [4];
  int wqe_reads [4];
  int wqes [4];
  int outstanding = 0;

  localparam int BEATS = 512;
  logic [7:0]   beat_tag [BEATS];
  logic [1:0]   beat_line [BEATS];
  logic         beat_last [BEATS];
  logic [511:0] beat_data [BEATS];
  int           beat_due [BEATS];
  int beat_head = 0;
  int beat_tail = 0;

  initial begin
    for (int qpn = 0; qpn < 1024; qpn++) begin
      producer_index[qpn] = '0;
      ring_address[qpn] = '0;
    end
    for (int s = 0; s < 4; s++) begin
      polls[s] = 0;
      wqe_reads[s] = 0;
      wqes[s] = 0;
    end
  end

  function automatic logic [511:0] wqe_pattern(input logic [63:0] address);
    // opcode 0 and no fence, so no retire is owed
    return {{7{address}}, 64'h0};
  endfunction

  function automatic void push_beat(input logic [7:0] tag, input logic [1:0] line, input logic last,
                                    input logic [511:0] data);
    beat_tag[beat_tail % BEATS] = tag;
    beat_line[beat_tail % BEATS] = line;
    beat_last[beat_tail % BEATS] = last;
    beat_data[beat_tail % BEATS] = data;
    beat_due[beat_tail % BEATS] = cycle + HOST_LATENCY;
    beat_tail++;
  endfunction

  // a request is taken at the edge after a cycle with hreq_valid high, since hreq_ready stays high
  always @(negedge clk) begin
    if (rst_n === 1'b1 && hreq_valid === 1'b1) begin
      int s;
      int qpn;
      s = hreq_tag[7:6];
      if (hreq_len == 9'd8) begin
        qpn = hreq_addr[12:3];
        if (hreq_addr[63:13] !== DB_BASE[63:13] || hreq_addr[2:0] !== 3'd0 || qpn[9:8] != s) begin
          error($sformatf("poll at 0x%016h with tag 0x%02h", hreq_addr, hreq_tag));
        end
        polls[s]++;
        push_beat(hreq_tag, 2'd0, 1'b1, {496'd0, producer_index[qpn]});
      end else begin
        int lines;
        lines = hreq_len / 64;
        if (lines < 1 || lines > 4 || hreq_len % 64 != 0 || ^hreq_addr === 1'bx) begin
          error($sformatf("read of %0d bytes at 0x%016h with tag 0x%02h", hreq_len, hreq_addr, hreq_tag));
          lines = 1;
        end
        wqe_reads[s]++;
        for (int line = 0; line < lines; line++) begin
          push_beat(hreq_tag, 2'(line), line == lines - 1, wqe_pattern(hreq_addr + 64 * line));
        end
      end
    end
  end

  // completions, one beat a cycle once due
  always @(negedge clk) begin
    if (hcpl_valid === 1'b1 && hcpl_ready === 1'b1) beat_head++;
  end

  always @(posedge clk) begin
    #(DRIVE);
    if (beat_head != beat_tail && beat_due[beat_head % BEATS] <= cycle && rst_n === 1'b1) begin
      hcpl_valid = 1'b1;
      hcpl_tag = beat_tag[beat_head % BEATS];
      hcpl_line = beat_line[beat_head % BEATS];
      hcpl_last = beat_last[beat_head % BEATS];
      hcpl_status = 2'd0;
      hcpl_data = beat_data[beat_head % BEATS];
    end else begin
      hcpl_valid = 1'b0;
    end
  end

  // transmit pipeline
  always @(negedge clk) begin
    if (rst_n === 1'b1 && wqe_valid === 1'b1) begin
      logic [63:0] address;
      address = wqe_data[127:64];
      if (wqe_data !== wqe_pattern(address) || address[63:10] !== ring_address[wqe_qpn][63:10]) begin
        error($sformatf("WQE for queue pair %0d with data from 0x%016h", wqe_qpn, address));
      end
      wqes[wqe_qpn[9:8]]++;
    end
  end

  function automatic bit host_idle();
    return beat_head == beat_tail && hcpl_valid !== 1'b1;
  endfunction

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      if (host_idle() && hreq_valid !== 1'b1 && wqe_valid !== 1'b1) quiet++;
      else quiet = 0;
    end
  endtask

  // software
  task automatic set_db_base();
    reg_write_check(DB_BASE_LO, DB_BASE[31:0]);
    reg_write_check(DB_BASE_HI, DB_BASE[63:32]);
    reg_read_check(DB_BASE_LO, DB_BASE[31:0]);
  endtask

  task automatic write_slice_ctrl(input logic [7:0] value);
    slice_ctrl = value;
    reg_write_check(SLICE_CTRL, {24'd0, value});
  endtask

  // clears SLICE_RESET, then CLAMP at least 8 cycles later, then waits for ready
  task automatic power_up(input logic [3:0] slices);
    logic [31:0] status;
    logic err;
    int tries;
    write_slice_ctrl(slice_ctrl & ~{slices, 4'h0});
    repeat (12) @(posedge clk);
    write_slice_ctrl(slice_ctrl & ~{4'h0, slices});
    tries = 0;
    forever begin
      reg_read(SLICE_STATUS, status, err);
      if (err === 1'b0 && (status[3:0] & slices) == slices) break;
      tries++;
      if (tries > 100) begin
        error($sformatf("SLICE_STATUS 0x%08h: slices %b not ready", status, slices));
        break;
      end
      repeat (20) @(posedge clk);
    end
  endtask

  task automatic write_context(input int qpn, input logic [127:0] word);
    reg_write_check(CTX_QPN, 32'(qpn));
    for (int index = 0; index < 4; index++) begin
      reg_write_check(CTX_DATA0 + 12'(4 * index), word[32 * index +: 32]);
    end
  endtask

  // an enabled ring of 16 WQEs with one new WQE in host memory
  task automatic enable_queue(input int qpn);
    logic [127:0] word;
    ring_address[qpn] = 64'h0000_0040_0000_0000 + 64'(qpn) * 64'h400;
    producer_index[qpn] = 16'd1;
    word = '0;
    word[55:0] = ring_address[qpn][63:8];
    word[59:56] = 4'd4;
    word[108] = 1'b1;
    write_context(qpn, word);
  endtask

  task automatic disable_queue(input int qpn);
    logic [31:0] rdata;
    logic err;
    reg_write_check(CTX_QPN, 32'(qpn));
    reg_read(CTX_DATA0 + 12'hC, rdata, err);
    if (err !== 1'b0) error($sformatf("context read of queue pair %0d ended with reg_err %b", qpn, err));
    rdata[12] = 1'b0;
    reg_write_check(CTX_DATA0 + 12'hC, rdata);
  endtask

  // four queue pairs a slice, a quarter sweep apart, so one is visited soon
  task automatic enable_slice(input int s);
    for (int index = 0; index < 4; index++) enable_queue(256 * s + 64 * index);
  endtask

  task automatic disable_slice(input int s);
    for (int index = 0; index < 4; index++) disable_queue(256 * s + 64 * index);
  endtask

  task automatic wait_wqe(input int s, input int limit);
    int start;
    start = wqes[s];
    for (int waited = 0; waited < limit && wqes[s] == start; waited++) @(posedge clk);
    if (wqes[s] == start) begin
      error($sformatf("no WQE from slice %0d in %0d cycles (polls %0d, WQE reads %0d)", s, limit,
                      polls[s], wqe_reads[s]));
    end else begin
      $display("TRAFFIC slice %0d polls %0d WQE reads %0d WQEs %0d at %0.3f ns", s, polls[s], wqe_reads[s],
               wqes[s], $realtime);
    end
  endtask

  // a context access to an unpowered or clamped slice completes at once with reg_err
  task automatic refused_access(input int qpn);
    logic [31:0] rdata;
    logic err;
    reg_write_check(CTX_QPN, 32'(qpn));
    reg_read(CTX_DATA0, rdata, err);
    if (err !== 1'b1) error($sformatf("context read of queue pair %0d in a clamped slice gave reg_err %b", qpn, err));
  endtask
