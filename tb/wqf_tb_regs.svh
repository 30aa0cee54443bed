  function automatic void reg_step();
    reg_cycle++;
    if (!rst_reg_n) reg_low_cycles++;
    else reg_low_cycles = 0;
    if (!rst_n) core_low_reg_cycles++;
    else core_low_reg_cycles = 0;
    if (!reset_acted) return;
    if ($isunknown(reg_ack)) begin
      if (reg_low_cycles >= 2) fail("reg_ack unknown during register port reset");
      return;
    end
    if (reg_ack !== 1'b1) return;
    // At the first edge of rst_reg_n the ack flop takes its reset or its next state, and a core reset can still
    // let an acknowledge rise at one of its first three edges. Either is seen here an edge later.
    if (reg_low_cycles >= 3) begin
      fail("reg_ack during rst_reg_n");
      return;
    end
    if (core_low_reg_cycles >= 5) begin
      fail("reg_ack during core reset");
      return;
    end
    // A registered acknowledge answers a request raised at edge n at edge n + 2 at the earliest.
    if (reg_cycle == reg_last_ack_cycle + 1) begin
      fail("reg_ack high for more than one cycle");
      return;
    end
    reg_last_ack_cycle = reg_cycle;
    if (!reg_pending) begin
      if (reg_low_cycles == 0) fail("reg_ack without an access");
      return;
    end
    if ($isunknown({reg_rdata, reg_err})) fail("reg_rdata or reg_err unknown with reg_ack");
    reg_pending = 0;
    reg_ack_seen = 1;
    reg_ack_data = reg_rdata;
    reg_ack_err = reg_err;
  endfunction

  // one access, done low if abandoned
  task automatic reg_access(input bit wr, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err, output bit done);
    int waited;
    if (reg_last_ack_time != $realtime) @(reg_tick);
    reg_req <= 1'b1;
    reg_write <= wr;
    reg_addr <= addr;
    reg_wdata <= wdata;
    reg_pending = 1;
    reg_ack_seen = 0;
    reg_abort = 0;
    reg_start_cycle = cycle;
    reg_start_reg = reg_cycle;
    if (trace_on) $display("TRACE %0d REGS %03x %08x %0d", cycle, addr, wdata, wr);
    waited = 0;
    done = 0;
    rdata = '0;
    err = 0;
    forever begin
      @(reg_tick);
      if (reg_ack_seen) begin
        rdata = reg_ack_data;
        err = reg_ack_err;
        done = 1;
        break;
      end
      if (reg_abort) break;
      waited++;
      if (waited > 4000) begin
        fail($sformatf("register access to %03x got no acknowledge", addr));
        break;
      end
    end
    reg_pending = 0;
    reg_req <= 1'b0;
    reg_last_ack_time = $realtime;
    reg_last_latency = int'(reg_cycle - reg_start_reg);
    if (trace_on) begin
      if (!done) $display("TRACE %0d REGX %03x %0d", cycle, addr, reg_start_cycle);
      else if (wr) $display("TRACE %0d REGW %03x %08x %0d %0d", cycle, addr, wdata, err, reg_start_cycle);
      else $display("TRACE %0d REGR %03x %08x %0d %0d", cycle, addr, rdata, err, reg_start_cycle);
    end
  endtask

  function automatic void note_plain_latency();
    if (reg_last_latency > reg_plain_worst) reg_plain_worst = reg_last_latency;
  endfunction

  function automatic int stored_cap(logic [31:0] value);
    return value[3:0] == 0 ? 1 : (value[3:0] > 8 ? 8 : int'(value[3:0]));
  endfunction

  // A write can take effect at any point before its acknowledge, so the looser cap holds from its start.
  function automatic void reg_begin(reg_op_t op);
    if (!op.write || op.addr != A_CHUNK_CAP) return;
    if (stored_cap(op.wdata) > chunk_cap_loose) chunk_cap_loose = stored_cap(op.wdata);
    if (chunk_cap > chunk_cap_loose) chunk_cap_loose = chunk_cap;
    chunk_cap_until = NEVER;
  endfunction

  function automatic void reg_finish(reg_op_t op, logic [31:0] rdata, bit err, bit done);
    if (op.addr == A_SLICE_CTRL) for (int s = 0; s < SLICES; s++) sl_window[s] = 0;
    if (op.write && op.addr == A_CHUNK_CAP) chunk_cap_until = cycle + 200;
    if (!done) return;
    if (err != op.exp_err) begin
      if (op.write) fail($sformatf("write %08x to %03x: reg_err %0d, expected %0d", op.wdata, op.addr, err, op.exp_err));
      else fail($sformatf("read of %03x: reg_err %0d, expected %0d", op.addr, err, op.exp_err));
    end
    if (op.addr < A_CTX_DATA0 || op.addr > A_CTX_DATA0 + 12) note_plain_latency();
    if (!op.write || err) return;
    case (op.addr)
      A_SLICE_CTRL: begin
        slice_ctrl_taken(slice_ctrl, op.wdata[7:0]);
        slice_ctrl = op.wdata[7:0];
      end
      A_DB_BASE_LO: db_base[31:0] = {op.wdata[31:13], 13'd0};
      A_DB_BASE_HI: db_base[63:32] = op.wdata;
      A_SWEEP_GAP: sweep_gap = op.wdata[7:0] < 16 ? 16 : int'(op.wdata[7:0]);
      A_CHUNK_CAP: begin
        chunk_cap_loose = chunk_cap;
        chunk_cap = stored_cap(op.wdata);
        if (chunk_cap > chunk_cap_loose) chunk_cap_loose = chunk_cap;
      end
      default: ;
    endcase
  endfunction

  // Every access goes through this one process, so that the driver is built once.
  task automatic reg_server();
    reg_op_t op;
    logic [31:0] rdata;
    bit err;
    bit done;
    forever begin
      wait (reg_issued > reg_served);
      op = reg_queue.pop_front();
      reg_served++;
      reg_begin(op);
      reg_access(op.write, op.addr, op.wdata, rdata, err, done);
      reg_finish(op, rdata, err, done);
      reg_completed++;
      reg_results[reg_completed] = rdata;
    end
  endtask

  function automatic void reg_post(input bit wr, input logic [11:0] addr, input logic [31:0] wdata, input bit exp_err = 0);
    reg_queue.push_back({wr, addr, wdata, exp_err});
    reg_issued++;
  endfunction

  task automatic reg_sync();
    wait (reg_completed >= reg_issued);
  endtask

  task automatic reg_wr(input logic [11:0] addr, input logic [31:0] data, input bit exp_err = 0);
    int ticket;
    reg_post(1, addr, data, exp_err);
    ticket = reg_issued;
    wait (reg_completed >= ticket);
    reg_results.delete(ticket);
  endtask

  task automatic reg_rd(input logic [11:0] addr, output logic [31:0] data, input bit exp_err = 0);
    int ticket;
    reg_post(0, addr, 32'h0, exp_err);
    ticket = reg_issued;
    wait (reg_completed >= ticket);
    data = reg_results[ticket];
    reg_results.delete(ticket);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] d;
    reg_rd(addr, d);
    if (d !== value) fail($sformatf("%s: register %03x reads %08x, expected %08x", what, addr, d, value));
  endtask

  task automatic check_counters_body(input string what);
    logic [31:0] d;
    reg_rd(A_UNKNOWN_BEATS, d);
    if (int'(d) != exp_unknown) fail($sformatf("%s: UNKNOWN_BEATS %0d, expected %0d", what, d, exp_unknown));
    reg_rd(A_STALE_BEATS, d);
    if (int'(d) < exp_stale || int'(d) > exp_stale + exp_stale_maybe)
      fail($sformatf("%s: STALE_BEATS %0d, expected %0d to %0d", what, d, exp_stale, exp_stale + exp_stale_maybe));
    reg_rd(A_CPL_ERRORS, d);
    if (int'(d) != exp_cpl_err) fail($sformatf("%s: CPL_ERRORS %0d, expected %0d", what, d, exp_cpl_err));
    reg_rd(A_RET_DROPS, d);
    if (ret_drops_exact && int'(d) != exp_ret_drops) fail($sformatf("%s: RET_DROPS %0d, expected %0d", what, d, exp_ret_drops));
    $display("COUNTERS %s unknown %0d stale %0d..%0d cpl_errors %0d ret_drops %0d%s", what, exp_unknown,
             exp_stale, exp_stale + exp_stale_maybe, exp_cpl_err, exp_ret_drops, ret_drops_exact ? "" : " (not exact)");
  endtask

  function automatic void slice_ctrl_taken(logic [7:0] old, logic [7:0] value);
    for (int s = 0; s < SLICES; s++) begin
      if (value[4 + s] && !old[4 + s]) slice_reset_taken(s, slice_lax_next);
      if (!value[4 + s] && old[4 + s]) sl_reset[s] = 0;
      // A clamp stops the slice's outputs, but the top's buffers for it still empty: its credits' worth
      // and the one request or WQE of the slice that the top's output may hold.
      if (value[s] && !old[s]) begin
        sl_clamp[s] = 1;
        sl_req_grace[s] = REQ_CREDITS + 1;
        sl_wqe_grace[s] = WQE_CREDITS + 1;
      end
      sl_window[s] = 0;
    end
  endfunction

  // The ports of a slice entering reset stay quiet while the write is in flight, so the reset lands between transfers.
  task automatic slice_ctrl_write(input logic [7:0] value, input bit lax = 0);
    bit entering;
    entering = 0;
    for (int s = 0; s < SLICES; s++) begin
      if (value[4 + s] && !slice_ctrl[4 + s]) begin
        sl_window[s] = 1;
        entering = 1;
      end
      if (!value[s] && slice_ctrl[s]) sl_clamp[s] = 0;
    end
    if (entering) @(core_tick);
    slice_lax_next = lax;
    reg_wr(A_SLICE_CTRL, {24'd0, value});
  endtask

  function automatic void ctx_select(input int q);
    if (ctx_posted != q) reg_post(1, A_CTX_QPN, 32'(q));
    ctx_posted = q;
  endfunction

  function automatic void ctx_write(input int q, input int word, input logic [31:0] data, input bit exp_err = 0);
    ctx_select(q);
    reg_post(1, A_CTX_DATA0 + 12'(4 * word), data, exp_err);
    if (!exp_err) ctx_fresh[q] = 0;
  endfunction

  task automatic ctx_read(input int q, input int word, output logic [31:0] data, input bit exp_err = 0);
    ctx_select(q);
    reg_rd(A_CTX_DATA0 + 12'(4 * word), data, exp_err);
  endtask

  // ring at {RING_HIGH, q, ring_off, 8'h00}
  function automatic void qp_setup(input int q, input int log2s, input int start, input bit enable,
                                   input logic [31:0] ring_off = 32'h0, input int skip = 0, input int backoff = 0);
    logic [15:0] s16;
    s16 = 16'(start);
    q_known[q] = 1;
    q_log2[q] = log2s;
    q_base[q] = {RING_HIGH, 10'(q), ring_off, 8'h00};
    next_out[q] = start;
    next_read[q] = start;
    seen_pi[q] = start;
    fail_idx[q] = NEVER;
    q_err[q] = 0;
    poll_out[q] = 0;
    chunk_from[q].delete();
    chunk_to[q].delete();
    if (host_pi[q] < start) host_pi[q] = start;
    if (!ctx_fresh[q] || ring_off != 0) ctx_write(q, 0, ring_off);
    ctx_write(q, 1, {s16[3:0], 4'(log2s), RING_HIGH, 10'(q)});
    if (!ctx_fresh[q] || s16 != 0 || backoff != 0) ctx_write(q, 2, {4'(backoff), s16, s16[15:4]});
    ctx_write(q, 3, {16'h0, 3'b000, enable, 12'(skip)});
    q_on[q] = enable;
  endfunction

  // enable cleared, rest of word 3 kept
  task automatic qp_disable(input int q);
    logic [31:0] w;
    ctx_read(q, 3, w);
    w[12] = 1'b0;
    ctx_write(q, 3, w);
    reg_sync();
    q_on[q] = 0;
    q_off_cycle[q] = cycle;
  endtask

  function automatic void produce(input int q, input int n);
    int room;
    room = next_out[q] + ring_size(q) - host_pi[q];
    if (n > room) n = room;
    if (n > 0) host_pi[q] += n;
  endfunction

  // Polled queue pairs that never find work keep a zero ring, which is never read.
  function automatic void qp_poll_only(input int q);
    q_known[q] = 1;
    q_base[q] = '0;
    q_log2[q] = 2;
    host_pi[q] = 0;
    next_out[q] = 0;
    next_read[q] = 0;
    seen_pi[q] = 0;
    ctx_write(q, 3, 32'h0000_1000);
    q_on[q] = 1;
  endfunction

  task automatic wait_cycles(input int n);
    repeat (n) @(core_tick);
  endtask

  task automatic wait_reg_cycles(input int n);
    repeat (n) @(reg_tick);
  endtask

  // power-up sequence
  task automatic power_up_body(input logic [3:0] mask, input int reset_hold, input int clamp_wait);
    logic [7:0] v;
    logic [31:0] st;
    logic [3:0] releasing;
    longint start;
    longint limit;
    releasing = mask & slice_ctrl[7:4];
    for (int s = 0; s < SLICES; s++) begin
      if (releasing[s]) while (cycle < sl_reset_since[s] + reset_hold) @(core_tick);
    end
    v = slice_ctrl & ~{mask, 4'h0};
    start = cycle;
    slice_ctrl_write(v);
    wait_cycles(clamp_wait);
    v = v & ~{4'h0, mask};
    slice_ctrl_write(v);
    limit = cycle + 4000;
    forever begin
      reg_rd(A_SLICE_STATUS, st);
      for (int s = 0; s < SLICES; s++) begin
        if (releasing[s] && st[s] && cycle < start + 256)
          fail($sformatf("slice %0d ready %0d cycles after its reset was released, before its 256-cycle initialisation", s, cycle - start));
      end
      if ((st[3:0] & mask) == mask) begin
        for (int s = 0; s < SLICES; s++) if (releasing[s] && sweep_zero[s] < 0) sweep_zero[s] = reg_start_cycle - 24;
        break;
      end
      if (cycle > limit) begin
        fail($sformatf("slices %b not ready 4000 cycles after power-up (SLICE_STATUS %08x)", mask, st));
        break;
      end
      wait_cycles(32);
    end
    for (int q = 0; q < QPS; q++) if (releasing[q >> 8]) ctx_fresh[q] = 1;
  endtask

  task automatic core_reset(input int low_cycles);
    @(core_tick);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset(input int low_cycles);
    @(reg_tick);
    #(reg_period * 0.3);
    rst_reg_n = 1'b0;
    reg_abort = 1;
    ctx_posted = -1;
    reg_pending = 0;
    reg_req <= 1'b0;
    if (trace_on) $display("TRACE %0d RST reg 0", cycle);
    repeat (low_cycles) @(posedge reg_clk);
    #(reg_period * 0.3);
    rst_reg_n = 1'b1;
    if (trace_on) $display("TRACE %0d RST reg 1", cycle);
  endtask

  task automatic wait_core_live();
    longint limit;
    limit = cycle + 100;
    while (!core_live && cycle < limit) @(core_tick);
    if (!core_live) fail("core did not come out of reset");
  endtask
