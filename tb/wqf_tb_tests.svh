  function automatic bit caches_full(int s);
    return in_cache[s] >= 4 * CHUNKS && busy_chunk[s] == 0 && cycle > last_chunk_req[s] + 64;
  endfunction

  // peak workload
  task automatic test_workload();
    int latency;
    int per_kcycle;
    int released;
    int q;
    longint limit;
    bit full;
    latency = 256;
    if (max_cycles == 0) max_cycles = 200000;
    host_lat_min = latency;
    host_lat_max = latency;
    host_jitter = 0;
    host_policy = 0;
    host_gap_pct = 0;
    host_req_ready_pct = 100;
    tx_force = 0;
    ret_lat_min = 40;
    ret_lat_max = 80;
    bring_up(4'hF, 0, 8);
    $display("FIGURE host_read_latency_cycles %0d", latency);

    // queue pairs
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 16; k++) begin
        q = s * 256 + k * 16;
        mix_traffic(q, 2, 0);
        qp_start(q, 6, 0, 64);
        produce(q, 64);
      end
    end
    qp_flush();
    for (q = 0; q < QPS; q++) begin
      if (q % 16 == 0) continue;
      qp_poll_only(q);
      if (reg_issued - reg_completed > 16) reg_sync();
    end
    reg_sync();
    $display("CONFIGURED %0d queue pairs at cycle %0d", QPS, cycle);

    limit = cycle + 20000;
    forever begin
      full = 1;
      for (int s = 0; s < SLICES; s++) if (!caches_full(s)) full = 0;
      if (full || cycle > limit) break;
      wait_cycles(16);
    end
    if (!full) fail($sformatf("caches not full before the throughput window (held %0d %0d %0d %0d)",
                              in_cache[0], in_cache[1], in_cache[2], in_cache[3]));

    // throughput window
    win_len = 512;
    win_power = 0;
    win_arm = 1;
    tx_force = 1;
    while (win_arm || win_on) @(core_tick);
    per_kcycle = win_wqe * 1000 / win_len;
    $display("WINDOW throughput %0d WQEs (%0d %0d %0d %0d by slice), %0d completion beats, %0d polls in %0d cycles from %0.1f ns",
             win_wqe, win_slice[0], win_slice[1], win_slice[2], win_slice[3], win_cpl, win_polls, win_len, win_from);
    $display("FIGURE wqe_per_kcycle %0d", per_kcycle);
    if (win_wqe < win_len) fail($sformatf("throughput window: %0d WQEs in %0d cycles from four full caches", win_wqe, win_len));
    if (win_polls < win_len * SLICES / sweep_gap * 9 / 10)
      fail($sformatf("throughput window: %0d polls, expected one every %0d cycles on each slice", win_polls, sweep_gap));

    // power window, half the chunks filled
    host_hold_reads = 1;
    for (int t = 0; t < TAGS; t++) if (tag_busy[t] && !tag_poll[t]) tag_hold[t] = 1;
    limit = cycle + 20000;
    forever begin
      full = 1;
      for (int s = 0; s < SLICES; s++) if (in_cache[s] != 0 || busy_chunk[s] != CHUNKS) full = 0;
      if (full || cycle > limit) break;
      wait_cycles(8);
    end
    if (!full) fail($sformatf("power window: chunks not all requested (%0d %0d %0d %0d)",
                              busy_chunk[0], busy_chunk[1], busy_chunk[2], busy_chunk[3]));
    tx_force = 0;
    wait_cycles(8);
    for (int s = 0; s < SLICES; s++) begin
      released = 0;
      for (int t = s * 64; t < s * 64 + 32 && released < CHUNKS / 2; t++) begin
        if (tag_busy[t] && tag_hold[t]) begin
          tag_hold[t] = 0;
          released++;
        end
      end
    end
    limit = cycle + 5000;
    forever begin
      full = 1;
      for (int s = 0; s < SLICES; s++) if (in_cache[s] < 2 * CHUNKS) full = 0;
      if (full || cycle > limit) break;
      wait_cycles(8);
    end
    wait_cycles(32);
    if (!full) fail("power window: the first half of the chunks did not fill");
    $display("POWER window opens with %0d %0d %0d %0d WQEs held and %0d %0d %0d %0d reads outstanding",
             in_cache[0], in_cache[1], in_cache[2], in_cache[3], busy_chunk[0], busy_chunk[1], busy_chunk[2], busy_chunk[3]);
    host_hold_reads = 0;
    for (int t = 0; t < TAGS; t++) tag_hold[t] = 0;
    win_len = 256;
    win_power = 1;
    win_arm = 1;
    tx_force = 1;
    while (win_arm || win_on) @(core_tick);
    $display("WINDOW power %0d WQEs, %0d completion beats in %0d cycles", win_wqe, win_cpl, win_len);
    $display("FIGURE power_from_ns %0.1f", win_from);
    $display("FIGURE power_to_ns %0.1f", win_to);
    if (win_miss > 0) fail($sformatf("power window: %0d of %0d cycles lack a completion beat or a WQE", win_miss, win_len));

    // Toggled window. Chunks left part-used by the windows above keep the caches below 128 WQEs, and
    // three quarters of each is more than round robin takes from a slice in 256 transfers.
    tx_force = 0;
    limit = cycle + 20000;
    forever begin
      full = 1;
      for (int s = 0; s < SLICES; s++) if (in_cache[s] < 3 * CHUNKS || busy_chunk[s] != 0 || cycle <= last_chunk_req[s] + 64) full = 0;
      if (full || cycle > limit) break;
      wait_cycles(16);
    end
    if (!full) fail($sformatf("caches not three quarters full before the toggled window (held %0d %0d %0d %0d)",
                              in_cache[0], in_cache[1], in_cache[2], in_cache[3]));
    $display("TOGGLED window opens with %0d %0d %0d %0d WQEs held", in_cache[0], in_cache[1], in_cache[2], in_cache[3]);
    win_len = 512;
    win_power = 0;
    win_arm = 1;
    tx_toggle = 1;
    while (win_arm || win_on) @(core_tick);
    tx_toggle = 0;
    tx_force = 1;
    $display("WINDOW toggled %0d WQEs (%0d %0d %0d %0d by slice) in %0d cycles, %0d of them with wqe_ready high",
             win_wqe, win_slice[0], win_slice[1], win_slice[2], win_slice[3], win_len, win_ready);
    if (win_wqe != win_ready)
      fail($sformatf("toggled window: %0d WQEs in %0d cycles with wqe_ready high", win_wqe, win_ready));
  endtask

  // poll-to-request latency and backoff
  task automatic test_latency();
    int probes [8];
    int idle;
    int worst;
    longint limit;
    longint sweep;
    longint first;
    logic [31:0] w;
    bit done;
    if (max_cycles == 0) max_cycles = 90000;
    host_lat_min = 24;
    host_lat_max = 24;
    host_jitter = 0;
    host_gap_pct = 0;
    host_req_ready_pct = 100;
    tx_force = 1;
    bring_up(4'hF, 8, 8);
    sweep = 256 * sweep_gap;
    foreach (probes[i]) probes[i] = qp_pick(i % 2 == 0 ? 3 : 0, 200);
    idle = qp_pick(1);
    foreach (probes[i]) begin
      qp_start(probes[i], 5, 0, 4);
      produce(probes[i], 4);
    end
    qp_start(idle, 4, 0, 0);
    qp_flush();

    // first polls
    limit = cycle + sweep + 2000;
    do begin
      wait_cycles(64);
      done = poll_count[idle] > 0;
      foreach (probes[i]) if (next_out[probes[i]] < 4) done = 0;
    end while (!done && cycle < limit);
    if (!done) fail("latency: probes or idle queue pair not served within a sweep");

    // backoff exponents
    ctx_read(idle, 2, w);
    if (w[31:28] != 4'd1) fail($sformatf("idle QP %0d backoff exponent %0d after one empty poll, expected 1", idle, w[31:28]));
    ctx_read(probes[0], 2, w);
    if (w[31:28] != 4'd0) fail($sformatf("QP %0d backoff exponent %0d after a productive poll, expected 0", probes[0], w[31:28]));
    if (poll_count[idle] != 1 && cycle < last_poll_cycle[idle] + sweep * 3 / 2)
      fail($sformatf("idle QP %0d polled again within one sweep after an empty poll", idle));

    if (lat_samples[0] == 0 || lat_samples[3] == 0) begin
      fail($sformatf("latency: uncontended samples slice 0 %0d, slice 3 %0d", lat_samples[0], lat_samples[3]));
      return;
    end
    worst = lat_worst[0] > lat_worst[3] ? lat_worst[0] : lat_worst[3];
    $display("LATENCY worst slice 0 %0d cycles (%0d samples), slice 3 %0d cycles (%0d samples)",
             lat_worst[0], lat_samples[0], lat_worst[3], lat_samples[3]);
    $display("FIGURE poll_to_request_cycles %0d", worst);
    if (worst > 13) fail($sformatf("poll-to-request latency %0d cycles, above 13", worst));

    // After one empty poll the idle queue pair's skip count is two, so its next visit only lowers it.
    first = last_poll_cycle[idle];
    while (cycle < first + sweep + POLL_GRACE) wait_cycles(64);
    if (poll_count[idle] != 1)
      fail($sformatf("idle QP %0d polled again %0d cycles after an empty poll that set a skip count of two sweeps",
                     idle, last_poll_cycle[idle] - first));
    drain(2000, "latency");
    chunk_rate(1);
    wait_every_qp(2);
  endtask

  // A slice takes the whole fill bandwidth of the block, 0.75 WQEs a cycle in reads of four, so a
  // queue pair alone in the waiting set with chunks free and room under CHUNK_CAP makes its reads at
  // 3/16 a cycle or faster. Six queue pairs join one slice in turn, each stopping at a fence with
  // one chunk, so that each later one is measured beside those already resident.
  task automatic chunk_rate(input int s);
    int q;
    int span;
    int bound;
    longint second;
    longint limit;
    int stopped [$];
    bound = (chunk_cap - 2) * 16 / 3;
    for (int k = 0; k < 6; k++) begin
      q = qp_pick(s);
      set_kind(q, 4 * chunk_cap - 5, 8'h10, 0);
      set_kind(q, 4 * chunk_cap - 4, 8'h00, 1);
      ret_hold_q[q] = 1;
      qp_start(q, 6, 0, 4 * chunk_cap);
      produce(q, 4 * chunk_cap);
      qp_flush();
      stopped.push_back(q);

      // reads after the first come from chunk grants
      second = -1;
      limit = cycle + 256 * sweep_gap + 1000;
      while (read_count[q] < chunk_cap && cycle < limit) begin
        @(core_tick);
        if (read_count[q] >= 2 && second < 0) second = last_read_cycle[q];
      end
      if (read_count[q] != chunk_cap) begin
        fail($sformatf("chunk rate: QP %0d made %0d of %0d reads", q, read_count[q], chunk_cap));
        break;
      end
      span = int'(last_read_cycle[q] - second);
      $display("CHUNKS QP %0d made reads 2 to %0d in %0d cycles (bound %0d)", q, chunk_cap, span, bound);
      if (span > bound)
        fail($sformatf("chunk rate: QP %0d alone in the waiting set made reads 2 to %0d in %0d cycles, above %0d",
                       q, chunk_cap, span, bound));

      limit = cycle + 2000;
      while (next_out[q] < 4 * chunk_cap - 4 && cycle < limit) wait_cycles(8);
      if (next_out[q] != 4 * chunk_cap - 4)
        fail($sformatf("chunk rate: QP %0d sent %0d WQEs, expected %0d before its fence", q, next_out[q], 4 * chunk_cap - 4));
    end
    foreach (stopped[i]) ret_hold_q[stopped[i]] = 0;
    drain(2000, "latency, chunk rate");
  endtask

  // Four queue pairs of a slice's first group of 16 hold its 32 chunks with reads that the host
  // does not answer, and every queue pair of the other fifteen groups finds new work meanwhile.
  // Round robin over groups of equal size must then give each a read before any makes a second.
  task automatic wait_every_qp(input int s);
    int holders [4];
    longint limit;
    bit done;
    foreach (holders[i]) begin
      holders[i] = s * 256 + i;
      reserved[holders[i]] = 1;
      qp_start(holders[i], 5, 0, 32);
      produce(holders[i], 32);
    end
    host_hold_reads = 1;
    qp_flush();
    limit = cycle + 256 * sweep_gap + 2000;
    while (busy_chunk[s] != CHUNKS && cycle < limit) wait_cycles(16);
    if (busy_chunk[s] != CHUNKS)
      fail($sformatf("waiting set: %0d of %0d chunks of slice %0d held", busy_chunk[s], CHUNKS, s));

    for (int q = s * 256 + 16; q < s * 256 + 256; q++) begin
      if (q_known[q]) continue;
      reserved[q] = 1;
      round_member[q] = 1;
      qp_start(q, 3, 0, 5);
      produce(q, 5);
    end
    qp_flush();
    limit = cycle + 256 * sweep_gap + 2000;
    do begin
      wait_cycles(32);
      done = 1;
      for (int q = s * 256; q < s * 256 + 256; q++) if (round_member[q] && seen_pi[q] != 5) done = 0;
    end while (!done && cycle < limit);
    wait_cycles(64);
    round_unserved = 0;
    for (int q = s * 256; q < s * 256 + 256; q++) begin
      if (!round_member[q]) continue;
      if (seen_pi[q] != 5 || read_count[q] != 0)
        fail($sformatf("waiting set: QP %0d saw producer index %0d and made %0d reads with every chunk held",
                       q, seen_pi[q], read_count[q]));
      round_unserved++;
    end
    $display("WAITING %0d queue pairs of slice %0d wait for a chunk at cycle %0d", round_unserved, s, cycle);

    round_slice = s;
    host_hold_reads = 0;
    for (int t = 0; t < TAGS; t++) tag_hold[t] = 0;
    drain(256 * sweep_gap + 6000, "latency, waiting set");
    round_slice = -1;
  endtask

  // order
  task automatic test_order();
    int q;
    int log2s;
    int size;
    int start;
    int work;
    int sizes [5];
    logic [31:0] off;
    int first_round [int];
    int parked [$];
    int parked_goal [$];
    int again [$];
    int at_fence [SLICES];
    int parked_reads [100];
    int parked_polls [100];
    bit stopped [100];
    int held;
    longint limit;
    bit done;
    if (max_cycles == 0) max_cycles = 60000;
    sizes = '{2, 3, 4, 6, 10};
    random_host(20, 300);
    host_jitter = 60;
    ret_lat_min = 10;
    ret_lat_max = 200;
    ret_split_pct = 40;
    bring_up(4'hF, 0, 3);
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 6; k++) begin
        q = qp_pick(s);
        log2s = sizes[(k + s) % 5];
        size = 1 << log2s;
        case (k % 3)
          1: start = 16'hFFF6 + k;
          2: start = 3 * size - 5;
          default: start = 0;
        endcase
        off = (k % 2 == 0) ? 32'h0000_000F : (($urandom & 32'hFFFF_FF00) | 32'(rnd(0, 15)));
        work = size <= 16 ? 2 * size : 48;
        mix_traffic(q, 8, 4);
        qp_start(q, log2s, start, work, off);
        produce(q, work);
      end
    end

    // More queue pairs than resident entries, at neighbouring sweep positions so that their polls
    // complete in bursts, some of them ending on a failed read or poll. The first twenty-five of a
    // slice take one chunk and stop at a fence behind three reads whose retires are held, or fail
    // in one case of five. With the six above they fill the resident table, so failed reads and
    // fences meet every entry.
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 28; k++) begin
        q = qp_pick(s, 20);
        mix_traffic(q, 30, 20);
        if (k % 3 == 0) q_ret_lat[q] = 150;
        if (k >= 26) read_errors.push_back('{qpn: 10'(q), index: 32'(2 + (k - 26) * 3 + s), status: 2'(1 + (k + s) % 3), deliver_after: 1'(s)});
        if (k == 25) poll_err_status[q] = 1 + s % 3;
        qp_start(q, 4 + k % 2, 0, 16 + k % 5);
        if (k < 25) begin
          set_kind(q, 0, 8'h10, 0);
          set_kind(q, 1, 8'h11, 0);
          set_kind(q, 2, 8'h12, 0);
          set_kind(q, 3, 8'h00, 1);
          if ((k + s) % 5 == 4) read_errors.push_back('{qpn: 10'(q), index: 32'd2, status: 2'(1 + k % 3), deliver_after: 1'(k % 2)});
          ret_hold_q[q] = 1;
          parked.push_back(q);
          parked_goal.push_back(goal[q]);
          goal[q] = 4;
          produce(q, 4);
        end else begin
          produce(q, 6 + k % 5);
        end
      end
    end
    qp_flush();
    foreach (active[i]) first_round[active[i]] = host_pi[active[i]];
    start_producer(30, 100);
    limit = cycle + 2000;
    do begin
      wait_cycles(64);
      held = 0;
      foreach (parked[i]) if (q_err[parked[i]] || (unret[parked[i]] > 0 && wqe_kind(parked[i], next_out[parked[i]])[8])) held++;
    end while (held < parked.size() && cycle < limit);
    $display("ORDER %0d of %0d queue pairs stopped at a fence or failed by cycle %0d", held, parked.size(), cycle);

    // New work behind a fence takes no chunk until the fence is released.
    foreach (parked[i]) begin
      q = parked[i];
      stopped[i] = !q_err[q] && unret[q] > 0 && wqe_kind(q, next_out[q])[8];
      parked_reads[i] = read_count[q];
      parked_polls[i] = poll_count[q];
      produce(q, 4);
    end
    limit = cycle + 256 * sweep_gap + 500;
    do begin
      wait_cycles(64);
      done = 1;
      foreach (parked[i]) if (stopped[i] && (poll_count[parked[i]] <= parked_polls[i] || cycle < last_poll_cycle[parked[i]] + 200)) done = 0;
    end while (!done && cycle < limit);
    foreach (parked[i]) if (stopped[i] && read_count[parked[i]] != parked_reads[i])
      fail($sformatf("order: QP %0d took a chunk for new work while its head waited on a fence", parked[i]));
    // Each fence is released by two retires, of one and then two, so every entry lowers a count in part.
    foreach (parked[i]) begin
      q = parked[i];
      ret_hold_q[q] = 0;
      goal[q] = parked_goal[i];
      if (q_err[q] || unret[q] != 3 || tx_owed(q) != 3) continue;
      for (int j = ret_list.size() - 1; j >= 0; j--) if (int'(ret_list[j].qpn) == q) ret_list.delete(j);
      ret_forced.push_back('{qpn: 10'(q), count: 3'd1, due: 64'(cycle + 2 * i)});
      ret_forced.push_back('{qpn: 10'(q), count: 3'd2, due: 64'(cycle + 2 * i + 1)});
    end
    for (int k = 0; k < 2; k++) begin
      wait_cycles(600);
      stall_requests(160);
    end
    stall_requests(256 * sweep_gap + 100);
    limit = cycle + 256 * sweep_gap + 4000;
    do begin
      wait_cycles(64);
      done = 1;
      foreach (active[i]) if (!q_err[active[i]] && next_out[active[i]] < first_round[active[i]]) done = 0;
    end while (!done && cycle < limit);

    // Even lines first and a short latency make fills meet issue reads in one bank.
    host_policy = 2;
    host_lat_min = 4;
    host_lat_max = 10;
    host_jitter = 3;
    host_gap_pct = 0;
    host_req_ready_pct = 100;
    tx_force = 1;
    drain(20000, "order");
    begin
      int top;
      top = 0;
      foreach (active[i]) if (reads_peak[active[i]] > top) top = reads_peak[active[i]];
      if (top != 3) fail($sformatf("order: queue pairs held at most %0d reads with CHUNK_CAP 3", top));
    end

    // Entries of failed queue pairs are free again, so each slice holds 24 queue pairs at a fence at once.
    for (int s = 0; s < SLICES; s++) begin
      int n;
      int base;
      n = 0;
      foreach (active[i]) begin
        q = active[i];
        if ((q >> 8) != s || q_err[q] || n == MIN_RESIDENT) continue;
        base = (host_pi[q] + 3) & ~3;
        if (base + 4 > next_out[q] + ring_size(q)) continue;
        for (int j = host_pi[q]; j < base; j++) set_kind(q, j, 8'h00, 0);
        set_kind(q, base, 8'h10, 0);
        set_kind(q, base + 1, 8'h11, 0);
        set_kind(q, base + 2, 8'h12, 0);
        set_kind(q, base + 3, 8'h00, 1);
        ret_hold_q[q] = 1;
        produce(q, base + 4 - host_pi[q]);
        goal[q] = host_pi[q];
        again.push_back(q);
        n++;
      end
      if (n < MIN_RESIDENT) fail($sformatf("bench: only %0d queue pairs of slice %0d to stop at a fence", n, s));
    end
    limit = cycle + 256 * sweep_gap + 1000;
    do begin
      wait_cycles(64);
      for (int s = 0; s < SLICES; s++) at_fence[s] = 0;
      foreach (again[i]) begin
        q = again[i];
        if (unret[q] > 0 && wqe_kind(q, next_out[q])[8] && delivered.exists(qkey(q, next_out[q]))) at_fence[q >> 8]++;
      end
      done = 1;
      for (int s = 0; s < SLICES; s++) if (at_fence[s] < MIN_RESIDENT) done = 0;
    end while (!done && cycle < limit);
    for (int s = 0; s < SLICES; s++) if (at_fence[s] < MIN_RESIDENT)
      fail($sformatf("order: slice %0d held only %0d queue pairs at a fence at once", s, at_fence[s]));
    foreach (again[i]) ret_hold_q[again[i]] = 0;
    drain(20000, "order, second fences");
    check_polled("order");
    check_counters("order");
  endtask

  // fences
  task automatic test_fence();
    int a;
    int c;
    int d;
    int e;
    int f;
    int g;
    int h;
    int r;
    int slow [$];
    int sends [$];
    int away [$];
    int h_reads;
    int p [SLICES];
    int p_reads [SLICES];
    int p_polls [SLICES];
    int held;
    longint limit;
    bit done;
    if (max_cycles == 0) max_cycles = 40000;
    host_lat_min = 30;
    host_lat_max = 80;
    host_jitter = 10;
    host_policy = 1;
    tx_ready_pct = 80;
    ret_lat_min = 20;
    ret_lat_max = 60;
    bring_up(4'hF, 0, 8);

    // A queue pair in each row of slice 0's count array and in every other row of the other
    // slices, each in another column, leaves the resident table with three reads unretired and
    // comes back with a fenced WQE.
    for (int k = 0; k < 40; k++) begin
      r = k < 16 ? k * 16 + (7 * k) % 16 : ((k - 16) / 8 + 1) * 256 + (k % 8) * 32 + (5 * k) % 16;
      reserved[r] = 1;
      set_kind(r, 0, 8'h10, 0);
      set_kind(r, 1, 8'h11, 0);
      set_kind(r, 2, 8'h12, 0);
      set_kind(r, 4, 8'h00, 1);
      ret_hold_q[r] = 1;
      qp_start(r, 4, 0, 4);
      away.push_back(r);
    end

    // read then fence
    a = qp_pick(0);
    set_kind(a, 0, 8'h10, 0);
    set_kind(a, 1, 8'h00, 1);
    set_kind(a, 3, 8'h12, 0);
    set_kind(a, 4, 8'h04, 1);
    set_kind(a, 8, 8'h11, 0);
    set_kind(a, 9, 8'h10, 1);
    set_kind(a, 10, 8'h00, 1);
    q_ret_lat[a] = 300;
    qp_start(a, 6, 0, 16);

    // new work behind a fenced head
    foreach (p[s]) begin
      p[s] = qp_pick(s);
      set_kind(p[s], 0, 8'h10, 0);
      set_kind(p[s], 1, 8'h00, 1);
      ret_hold_q[p[s]] = 1;
      qp_start(p[s], 5, 0, 2);
    end

    // unretired limit
    c = qp_pick(0);
    for (int i = 0; i < 20; i++) set_kind(c, i, 8'h10 + 8'(i % 3), 0);
    set_kind(c, 20, 8'h00, 1);
    q_ret_lat[c] = 600;
    qp_start(c, 6, 0, 24);

    // alternating reads and fences
    d = qp_pick(1);
    for (int i = 0; i < 24; i++) set_kind(d, i, i % 2 == 0 ? 8'h10 : 8'h00, i % 2 == 1);
    q_ret_lat[d] = 8;
    qp_start(d, 6, 0, 24);

    // retires meeting reads
    e = qp_pick(1);
    mix_traffic(e, 60, 20);
    q_ret_lat[e] = 4;
    qp_start(e, 6, 0, 48);

    // retires while not resident
    f = qp_pick(2);
    set_kind(f, 0, 8'h10, 0);
    set_kind(f, 1, 8'h11, 0);
    set_kind(f, 2, 8'h12, 0);
    set_kind(f, 4, 8'h00, 1);
    q_ret_lat[f] = 1500;
    qp_start(f, 5, 0, 4);

    // retires with nothing outstanding
    g = qp_pick(2);
    set_kind(g, 0, 8'h10, 0);
    set_kind(g, 1, 8'h00, 1);
    q_ret_lat[g] = 400;
    qp_start(g, 5, 0, 0);

    // More queue pairs hold unretired reads than the resident table has entries.
    h = qp_pick(3);
    set_kind(h, 0, 8'h10, 0);
    set_kind(h, 1, 8'h00, 1);
    ret_hold_q[h] = 1;
    qp_start(h, 9, 0, 300);
    // One in three ends on a fence and one in three on a failed read, so that the held entries carry fences and errors.
    for (int k = 0; k < 34; k++) begin
      r = qp_pick(3);
      set_kind(r, 0, 8'h10, 0);
      set_kind(r, 2, 8'h11, 0);
      if (k % 3 == 2) set_kind(r, 3, 8'h00, 1);
      else if (k % 3 == 1) read_errors.push_back('{qpn: 10'(r), index: 32'd3, status: 2'(1 + (k / 3) % 3), deliver_after: 1'b0});
      ret_hold_q[r] = 1;
      qp_start(r, 4, 0, 4);
      slow.push_back(r);
    end
    foreach (active[i]) produce(active[i], goal[active[i]]);
    qp_flush();
    ret_forced.push_back('{qpn: 10'(g), count: 3'd7, due: 64'(cycle + 50)});
    ret_forced.push_back('{qpn: 10'(g), count: 3'd3, due: 64'(cycle + 60)});
    ret_forced.push_back('{qpn: 10'(a), count: 3'd0, due: 64'(cycle + 70)});
    start_producer(40, 100);

    limit = cycle + 256 * sweep_gap + 3000;
    do begin
      wait_cycles(64);
      done = next_out[h] >= 1 && next_out[f] >= 4;
      foreach (slow[i]) if (next_out[slow[i]] < (i % 3 == 2 || q_err[slow[i]] ? 3 : 4)) done = 0;
      foreach (away[i]) if (next_out[away[i]] < 4) done = 0;
      foreach (p[s]) if (next_out[p[s]] < 1 || !delivered.exists(qkey(p[s], 1))) done = 0;
    end while (!done && cycle < limit);
    if (!done) fail("fence: slow-retire queue pairs did not send their WQEs");
    h_reads = read_count[h];
    foreach (p[s]) begin
      p_reads[s] = read_count[p[s]];
      p_polls[s] = poll_count[p[s]];
      goal[p[s]] = 12;
      produce(p[s], 10);
    end
    goal[f] = 8;
    goal[g] = 2;
    foreach (away[i]) begin
      goal[away[i]] = 8;
      produce(away[i], 4);
    end
    for (int k = 0; k < 8; k++) begin
      r = qp_pick(3);
      qp_start(r, 5, 0, 24);
      produce(r, 24);
      sends.push_back(r);
    end
    qp_flush();
    limit = cycle + 256 * sweep_gap + 3000;
    do begin
      wait_cycles(64);
      done = 1;
      foreach (sends[i]) if (next_out[sends[i]] < 24) done = 0;
    end while (!done && cycle < limit);
    if (!done) fail("fence: send-only queue pairs starved while others held unretired reads");
    held = 0;
    foreach (slow[i]) if (unret[slow[i]] > 0) held++;
    if (held < 32) fail($sformatf("fence: only %0d queue pairs still held unretired reads when the send-only ones finished", held));
    if (next_out[h] != 1) fail($sformatf("fence: fenced QP %0d sent %0d WQEs before its read retired", h, next_out[h]));
    $display("FENCE slice 3: %0d send-only queue pairs drained by cycle %0d while %0d others held unretired reads", sends.size(), cycle, held);

    // retires released once every fenced WQE of the count-array group is in the cache and the
    // queue pairs behind a fence have been polled with new work
    limit = cycle + 256 * sweep_gap + 1000;
    do begin
      done = 1;
      foreach (away[i]) if (next_read[away[i]] < 8) done = 0;
      foreach (p[s]) if (poll_count[p[s]] <= p_polls[s] || cycle < last_poll_cycle[p[s]] + 200) done = 0;
      wait_cycles(64);
    end while (!done && cycle < limit);
    wait_cycles(200);
    if (read_count[h] != h_reads) fail($sformatf("fence: QP %0d read %0d more chunks while its head waited on a fence", h, read_count[h] - h_reads));
    foreach (p[s]) begin
      if (read_count[p[s]] != p_reads[s]) fail($sformatf("fence: QP %0d took a second chunk for work found while its head waited on a fence", p[s]));
      ret_hold_q[p[s]] = 0;
    end
    foreach (slow[i]) ret_hold_q[slow[i]] = 0;
    foreach (away[i]) ret_hold_q[away[i]] = 0;
    ret_hold_q[h] = 0;
    drain(256 * sweep_gap + 4000, "fence");
    if (unret_peak[c] != UNRETIRED_MAX) fail($sformatf("QP %0d reached %0d unretired reads, expected the limit of %0d", c, unret_peak[c], UNRETIRED_MAX));
    check_polled("fence");
    check_counters("fence");
  endtask

  // errors
  task automatic test_errors();
    int e1;
    int e2;
    int e3;
    int e4;
    int normal [5];
    int stopped [4];
    int expect_stop [4];
    logic [31:0] w;
    longint limit;
    if (max_cycles == 0) max_cycles = 80000;
    host_lat_min = 30;
    host_lat_max = 90;
    host_jitter = 20;
    host_policy = 1;
    tx_ready_pct = 90;
    bring_up(4'hF, 0, 8);
    e1 = qp_pick(0);
    e2 = qp_pick(0);
    e3 = qp_pick(1);
    e4 = qp_pick(1);
    normal[0] = qp_pick(0);
    normal[1] = qp_pick(0);
    normal[2] = qp_pick(1);
    normal[3] = qp_pick(1);
    normal[4] = qp_pick(2);
    read_errors.push_back('{qpn: 10'(e1), index: 32'd9, status: 2'd2, deliver_after: 1'b1});
    read_errors.push_back('{qpn: 10'(e3), index: 32'd12, status: 2'd1, deliver_after: 1'b0});
    read_errors.push_back('{qpn: 10'(e4), index: 32'd5, status: 2'd3, deliver_after: 1'b0});
    poll_err_status[e2] = 2;
    qp_start(e1, 6, 0, 32);
    qp_start(e2, 5, 0, 8);
    qp_start(e3, 6, 0, 24);
    qp_start(e4, 6, 0, 16);
    foreach (normal[i]) begin
      mix_traffic(normal[i], 5, 2);
      qp_start(normal[i], 6, 0, 40);
    end
    foreach (active[i]) produce(active[i], goal[active[i]]);
    qp_flush();

    // beats on idle slice 3
    for (int i = 0; i < 6; i++) inject_tags.push_back(8'hC0 + 8'(i * 13));

    drain(256 * sweep_gap + 6000, "errors");
    stopped = '{next_out[e1], next_out[e2], next_out[e3], next_out[e4]};
    expect_stop = '{9, 0, 12, 5};
    foreach (stopped[i]) if (stopped[i] != expect_stop[i])
      fail($sformatf("errors: queue pairs stopped at %0d %0d %0d %0d, expected 9 0 12 5", stopped[0], stopped[1], stopped[2], stopped[3]));
    foreach (stopped[i]) begin
      int q;
      q = i == 0 ? e1 : (i == 1 ? e2 : (i == 2 ? e3 : e4));
      ctx_read(q, 3, w);
      if (!w[14]) fail($sformatf("QP %0d error bit clear after a failed %s (word 3 %08x)", q, i == 1 ? "poll" : "read", w));
    end
    check_counters("errors");

    // recovery
    limit = cycle + 4000;
    while ((reads_out[e1] != 0 || poll_out[e1]) && cycle < limit) wait_cycles(16);
    qp_start(e1, 6, 9, 23);
    host_pi[e1] = 32;
    qp_flush();
    drain(256 * sweep_gap + 3000, "errors after recovery");
    check_counters("errors after recovery");
    fail_every_entry();
    check_counters("errors, every entry");
  endtask

  // Each slice fails a read in every entry of the smallest resident table at once. The queue pairs
  // must then stay unpolled for a sweep, and deliver once their contexts are rewritten. Reads of one
  // WQE make each discard a single pick, so most entries empty while their error updates still wait
  // behind those of lower entries.
  task automatic fail_every_entry();
    int storm [SLICES * MIN_RESIDENT];
    int q;
    longint limit;
    bit done;
    foreach (storm[i]) begin
      q = qp_pick(i / MIN_RESIDENT, 100);
      storm[i] = q;
      read_errors.push_back('{qpn: 10'(q), index: 32'd0, status: 2'(1 + i % 3), deliver_after: 1'b0});
      qp_start(q, 4, 0, 1);
      produce(q, 1);
    end

    // every read outstanding before the first error returns
    host_hold_reads = 1;
    qp_flush();
    limit = cycle + 256 * sweep_gap + 2000;
    do begin
      wait_cycles(32);
      done = 1;
      foreach (storm[i]) if (read_count[storm[i]] == 0) done = 0;
    end while (!done && cycle < limit);
    if (!done) fail("errors: the queue pairs of the failing set did not all make their reads");
    host_hold_reads = 0;
    for (int t = 0; t < TAGS; t++) tag_hold[t] = 0;
    limit = cycle + 2000;
    do begin
      wait_cycles(32);
      done = 1;
      foreach (storm[i]) if (!q_err[storm[i]] || reads_out[storm[i]] != 0 || poll_out[storm[i]]) done = 0;
    end while (!done && cycle < limit);
    if (!done) fail("errors: failed reads of the failing set not all answered");
    wait_cycles(256 * sweep_gap + POLL_GRACE);

    // The ring and the producer index stay, so recovery rewrites the fetch index and word 3.
    foreach (storm[i]) begin
      q = storm[i];
      ctx_write(q, 2, 32'h0);
      ctx_write(q, 3, 32'h0000_1000);
      if (reg_issued - reg_completed > 8) reg_sync();
      q_err[q] = 0;
      fail_idx[q] = NEVER;
      next_read[q] = 0;
      chunk_from[q].delete();
      chunk_to[q].delete();
    end
    reg_sync();
    drain(256 * sweep_gap + 3000, "errors, every entry recovered");
  endtask

  // registers
  task automatic test_regs();
    logic [31:0] d;
    logic [31:0] pattern [4];
    logic [11:0] unmapped [7];
    logic [31:0] values [7];
    int q;
    int enabled_q;
    int fast;
    longint start;
    if (max_cycles == 0) max_cycles = 30000;
    tx_force = 1;
    bring_up(4'h0, 8, 8);

    reg_expect(A_ID, ID_VALUE, "reset");
    reg_expect(A_SLICE_CTRL, 32'h0000_00FF, "reset");
    reg_expect(A_SLICE_STATUS, 32'h0, "reset");
    reg_expect(A_SWEEP_GAP, 32'd16, "reset");
    reg_expect(A_CHUNK_CAP, 32'd8, "reset");
    reg_expect(A_BACKOFF_CAP, 32'd8, "reset");
    reg_expect(A_CTX_QPN, 32'd0, "reset");
    reg_expect(A_STALE_BEATS, 32'd0, "reset");
    reg_expect(A_UNKNOWN_BEATS, 32'd0, "reset");
    reg_expect(A_CPL_ERRORS, 32'd0, "reset");
    reg_expect(A_RET_DROPS, 32'd0, "reset");
    reg_expect(A_DB_BASE_HI, DB_BASE_VALUE[63:32], "written at bring-up");
    reg_expect(A_DB_BASE_LO, DB_BASE_VALUE[31:0], "written at bring-up");

    // unmapped addresses
    unmapped = '{12'h024, 12'h028, 12'h02C, 12'h050, 12'h100, 12'h7FC, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_rd(unmapped[i], d, 1);
      if (d != 0) fail($sformatf("unmapped %03x reads %08x", unmapped[i], d));
      reg_wr(unmapped[i], 32'hFFFF_FFFF, 1);
    end

    // Byte addresses off a word boundary are unlisted, so they read 0 and writes to them change nothing.
    for (int a = 1; a < 4; a++) begin
      reg_rd(A_ID + 12'(a), d, 1);
      if (d != 0) fail($sformatf("unaligned %03x reads %08x", A_ID + 12'(a), d));
      reg_rd(A_SWEEP_GAP + 12'(a), d, 1);
      if (d != 0) fail($sformatf("unaligned %03x reads %08x", A_SWEEP_GAP + 12'(a), d));
      reg_wr(A_SWEEP_GAP + 12'(a), 32'h0000_0040 + 32'(a), 1);
      reg_wr(A_CHUNK_CAP + 12'(a), 32'h0000_0002, 1);
      reg_wr(A_CTX_QPN + 12'(a), 32'h0000_0155, 1);
      reg_wr(A_SLICE_CTRL + 12'(a), 32'h0000_0000, 1);
    end
    reg_expect(A_SLICE_CTRL, 32'h0000_00FF, "after unaligned writes");

    // read-only registers
    reg_wr(A_ID, 32'h1234_5678, 1);
    reg_wr(A_SLICE_STATUS, 32'hFFFF_FFFF, 1);
    reg_wr(A_STALE_BEATS, 32'h5, 1);
    reg_wr(A_UNKNOWN_BEATS, 32'h5, 1);
    reg_wr(A_CPL_ERRORS, 32'h5, 1);
    reg_wr(A_RET_DROPS, 32'h5, 1);
    reg_expect(A_ID, ID_VALUE, "after a refused write");
    reg_expect(A_SLICE_STATUS, 32'h0, "after a refused write");
    reg_expect(A_STALE_BEATS, 32'd0, "after a refused write");
    reg_expect(A_UNKNOWN_BEATS, 32'd0, "after a refused write");
    reg_expect(A_CPL_ERRORS, 32'd0, "after a refused write");
    reg_expect(A_RET_DROPS, 32'd0, "after a refused write");
    reg_expect(A_SWEEP_GAP, 32'd16, "after unmapped writes");
    reg_expect(A_CHUNK_CAP, 32'd8, "after unmapped writes");
    reg_expect(A_BACKOFF_CAP, 32'd8, "after unmapped writes");
    reg_expect(A_CTX_QPN, 32'd0, "after unmapped writes");

    // clamped values
    reg_wr(A_SLICE_CTRL, 32'hFFFF_FFFF);
    reg_expect(A_SLICE_CTRL, 32'h0000_00FF, "SLICE_CTRL field");
    reg_wr(A_DB_BASE_LO, 32'hFFFF_FFFF);
    reg_expect(A_DB_BASE_LO, 32'hFFFF_E000, "DB_BASE_LO low bits");
    reg_wr(A_DB_BASE_HI, 32'hA5A5_5A5A);
    reg_expect(A_DB_BASE_HI, 32'hA5A5_5A5A, "DB_BASE_HI");
    values = '{32'h0, 32'hF, 32'h10, 32'h11, 32'hFF, 32'h1234, 32'h105};
    foreach (values[i]) begin
      reg_wr(A_SWEEP_GAP, values[i]);
      reg_expect(A_SWEEP_GAP, values[i][7:0] < 16 ? 32'd16 : {24'd0, values[i][7:0]}, $sformatf("SWEEP_GAP written %08x", values[i]));
    end
    values = '{32'h0, 32'h1, 32'h5, 32'h8, 32'h9, 32'hF, 32'h13};
    foreach (values[i]) begin
      reg_wr(A_CHUNK_CAP, values[i]);
      reg_expect(A_CHUNK_CAP, values[i][3:0] == 0 ? 32'd1 : (values[i][3:0] > 8 ? 32'd8 : {28'd0, values[i][3:0]}),
                 $sformatf("CHUNK_CAP written %08x", values[i]));
    end
    values = '{32'h0, 32'hB, 32'hC, 32'hF, 32'h27, 32'h3, 32'h1B};
    foreach (values[i]) begin
      reg_wr(A_BACKOFF_CAP, values[i]);
      reg_expect(A_BACKOFF_CAP, values[i][3:0] > 11 ? 32'd11 : {28'd0, values[i][3:0]}, $sformatf("BACKOFF_CAP written %08x", values[i]));
    end
    reg_wr(A_CTX_QPN, 32'hFFFF_FFFF);
    reg_expect(A_CTX_QPN, 32'h0000_03FF, "CTX_QPN field");
    ctx_posted = 10'h3FF;
    reg_wr(A_DB_BASE_LO, DB_BASE_VALUE[31:0]);
    reg_wr(A_DB_BASE_HI, DB_BASE_VALUE[63:32]);
    reg_wr(A_SWEEP_GAP, 32'd16);
    reg_wr(A_CHUNK_CAP, 32'd8);
    reg_wr(A_BACKOFF_CAP, 32'd0);
    $display("REGISTER plain access takes up to %0d reg_clk cycles", reg_plain_worst);
    fast = reg_plain_worst + 2;

    // slice in reset
    ctx_read(10'h3FF, 0, d, 1);
    if (reg_last_latency > fast) fail($sformatf("context read of a slice in reset took %0d cycles", reg_last_latency));
    ctx_write(10'h3FF, 0, 32'h1, 1);
    reg_sync();

    // clamped, then initialising
    slice_ctrl_write(8'hBF);
    ctx_write(10'h280, 1, 32'h0500_0000, 1);
    reg_sync();
    if (reg_last_latency > fast) fail($sformatf("context write to a clamped slice took %0d cycles", reg_last_latency));
    start = cycle;
    slice_ctrl_write(8'hBB);
    ctx_read(10'h280, 1, d, 1);
    if (cycle > start + 200) fail("bench: slice 2 read during initialisation came too late to test");
    if (reg_last_latency > fast) fail($sformatf("context read of an uninitialised slice took %0d cycles", reg_last_latency));
    wait_status(2, 1, 3000, "slice 2 ready");
    for (int qq = 512; qq < 768; qq++) ctx_fresh[qq] = 1;
    ctx_read(10'h280, 1, d);
    if (d != 0) fail($sformatf("context of QP 640 after initialisation reads %08x", d));
    reg_expect(A_SLICE_STATUS, 32'h0000_0004, "slice 2 alone ready");
    q = qp_pick(2);
    enabled_q = q;
    qp_start(q, 4, 100, 12);
    produce(q, 12);
    qp_flush();

    power_up(4'hF);

    // context read-back
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 2; k++) begin
        q = s * 256 + k * 97 + 7;
        pattern[0] = $urandom;
        pattern[1] = $urandom;
        pattern[2] = $urandom;
        pattern[3] = $urandom & 32'hFFFF_4FFF;
        // A disabled queue pair's context is plain storage, so one queue pair a slice holds a ring
        // of two WQEs, below the legal sizes, with the fetch index odd on slices 1 and 3 and the
        // producer index equal to it on slices 2 and 3.
        if (k == 0) begin
          pattern[1][27:24] = 4'd1;
          pattern[2][12] = 1'(s & 1);
          if (s >= 2) begin
            pattern[1][31:28] = pattern[2][15:12];
            pattern[2][11:0] = pattern[2][27:16];
          end
        end
        for (int w = 0; w < 4; w++) ctx_write(q, w, pattern[w]);
        for (int w = 0; w < 4; w++) begin
          ctx_read(q, w, d);
          if (d !== pattern[w]) fail($sformatf("QP %0d context word %0d reads %08x, written %08x", q, w, d, pattern[w]));
        end
        for (int w = 0; w < 4; w++) ctx_write(q, w, 32'h0);
      end
    end
    reg_sync();

    // context of an enabled queue pair
    q = enabled_q;
    drain(256 * sweep_gap + 2000, "regs context");
    wait_cycles(100);
    ctx_read(q, 1, d);
    if (d[31:28] != 4'(100 + 12) || d[27:24] != 4'd4) fail($sformatf("QP %0d word 1 %08x after its WQEs left", q, d));
    ctx_read(q, 2, d);
    if (d[11:0] != 12'((100 + 12) >> 4) || d[27:12] != 16'(100 + 12))
      fail($sformatf("QP %0d word 2 %08x: producer or fetch index not %0d", q, d, 100 + 12));
    ctx_read(q, 3, d);
    if (!d[12] || d[14]) fail($sformatf("QP %0d word 3 %08x: enable or error wrong", q, d));

    // clamp on a ready slice
    qp_disable(q);
    slice_ctrl_write(8'h04);
    ctx_read(10'h280, 0, d, 1);
    reg_expect(A_SLICE_STATUS, 32'h0000_000B, "slice 2 clamped");

    // test mode, where scan_slice_off is the clamp enable of every slice
    @(core_tick);
    #(clk_period * 0.3);
    scan_mode = 1'b1;
    scan_slice_off = 1'b1;
    reg_expect(A_SLICE_STATUS, 32'h0000_0000, "test mode, every clamp closed");
    @(core_tick);
    #(clk_period * 0.3);
    scan_slice_off = 1'b0;
    // slice 2 keeps its CLAMP bit, so its ready bit is left out
    reg_rd(A_SLICE_STATUS, d);
    if ((d & 32'hFFFF_FFFB) != 32'h0000_000B) fail($sformatf("test mode, clamps open: SLICE_STATUS %08x", d));
    @(core_tick);
    #(clk_period * 0.3);
    scan_mode = 1'b0;
    reg_expect(A_SLICE_STATUS, 32'h0000_000B, "back in functional mode");
    check_counters("regs");
  endtask

  // tags and chunks
  task automatic test_tags();
    int q;
    int work [16];
    int busy [4];
    int waiters [16];
    int x;
    int earlier [4];
    longint t0;
    longint limit;
    int wait_bound;
    longint released;
    bit full;
    if (max_cycles == 0) max_cycles = 80000;
    host_lat_min = 40;
    host_lat_max = 120;
    host_jitter = 40;
    host_policy = 1;
    tx_force = 0;
    ret_lat_min = 20;
    ret_lat_max = 60;
    bring_up(4'hF, 0, 8);

    // one queue pair in each group of slice 0's waiting set, without work until the chunks are held
    foreach (waiters[g]) begin
      waiters[g] = g * 16 + (g + 6) % 16;
      reserved[waiters[g]] = 1;
      qp_start(waiters[g], 4, 0, 0);
    end

    // queue pairs
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 4; k++) begin
        q = qp_pick(s);
        work[s * 4 + k] = q;
        mix_traffic(q, 3, 0);
        qp_start(q, 8, 0, s == 2 ? 160 : 32);
        produce(q, s == 2 ? 160 : 32);
      end
    end
    x = qp_pick(2);
    qp_start(x, 6, 0, 0);
    // Completions are held back, first of reads and then of polls, until every tag is outstanding.
    host_hold_reads = 1;
    qp_flush();
    for (int s = 0; s < SLICES; s++) begin
      for (int k = s == 2 ? 5 : 4; k < 33; k++) begin
        qp_poll_only(qp_pick(s, 70));
        if (reg_issued - reg_completed > 16) reg_sync();
      end
    end
    reg_sync();
    limit = cycle + 256 * sweep_gap + 2000;
    do begin
      wait_cycles(32);
      full = 1;
      for (int s = 0; s < SLICES; s++) if (busy_chunk[s] != CHUNKS) full = 0;
    end while (!full && cycle < limit);
    host_hold_all = 1;
    limit = cycle + 256 * sweep_gap + 2000;
    do begin
      wait_cycles(32);
      full = 1;
      for (int s = 0; s < SLICES; s++) if (busy_chunk[s] != CHUNKS || busy_poll[s] != 32) full = 0;
    end while (!full && cycle < limit);
    for (int s = 0; s < SLICES; s++)
      $display("TAGS slice %0d: %0d chunk tags and %0d poll tags outstanding", s, busy_chunk[s], busy_poll[s]);
    if (!full) fail("tags: not every tag outstanding with completions held");

    // Each slice polls more queue pairs than it has slots, so in this sweep some are visited with no
    // slot free. They must keep their zero skip count and be polled later, which check_polled sees.
    wait_cycles(256 * sweep_gap);
    host_hold_all = 0;
    host_hold_reads = 0;

    // poll completions back to back, one slice at a time
    host_policy = 0;
    for (int s = 0; s < SLICES; s++) begin
      for (int t = s * 64 + 32; t < s * 64 + 64; t++) tag_hold[t] = 0;
      wait_cycles(40);
    end
    host_policy = 1;
    for (int t = 0; t < TAGS; t++) tag_hold[t] = 0;
    released = cycle;
    foreach (work[i]) begin
      if (reads_peak[work[i]] != 8) fail($sformatf("tags: QP %0d held at most %0d reads with CHUNK_CAP 8", work[i], reads_peak[work[i]]));
    end

    // chunk priority
    limit = cycle + 4000;
    do wait_cycles(16); while (!(caches_full(0) && caches_full(2)) && cycle < limit);
    if (!caches_full(2)) fail($sformatf("tags: slice 2 chunks not all filled (%0d WQEs held)", in_cache[2]));
    if (!caches_full(0)) fail($sformatf("tags: slice 0 chunks not all filled (%0d WQEs held)", in_cache[0]));
    goal[x] = 8;
    produce(x, 8);
    foreach (waiters[g]) begin
      goal[waiters[g]] = 4;
      produce(waiters[g], 4);
    end
    limit = cycle + 256 * sweep_gap + 1000;
    do begin
      wait_cycles(4);
      full = lat_start[x] >= 0 || read_count[x] != 0;
      foreach (waiters[g]) if (seen_pi[waiters[g]] < 4) full = 0;
    end while (!full && cycle < limit);
    wait_cycles(24);
    if (read_count[x] != 0) fail($sformatf("tags: QP %0d got a chunk while all were held", x));
    foreach (waiters[g]) if (read_count[waiters[g]] != 0) fail($sformatf("tags: QP %0d got a chunk while all were held", waiters[g]));
    busy = '{work[8], work[9], work[10], work[11]};
    foreach (busy[i]) earlier[i] = read_count[busy[i]];
    // Bound: the first chunk of four queue pairs served in turn frees within 16 picks, each taking four
    // cycles while four slices share wqe_*. The grant and its request take the 13-cycle poll-to-request
    // budget, and the credit loop restarts within 40 cycles of wqe_ready rising.
    wait_bound = 16 * 4 + 13 + 40;
    t0 = cycle;
    tx_force = 1;
    limit = cycle + 2000;
    do begin
      @(core_tick);
      full = read_count[x] != 0;
      foreach (waiters[g]) if (read_count[waiters[g]] == 0) full = 0;
    end while (!full && cycle < limit);
    if (read_count[x] == 0) fail($sformatf("tags: QP %0d never got a chunk", x));
    else begin
      $display("CHUNK waiting QP %0d got its read %0d cycles after issue resumed (bound %0d)", x, last_read_cycle[x] - t0, wait_bound);
      if (last_read_cycle[x] - t0 > wait_bound) fail($sformatf("tags: waiting QP %0d took %0d cycles to get a chunk", x, last_read_cycle[x] - t0));
      foreach (busy[i]) if (read_count[busy[i]] != earlier[i] && last_read_cycle[busy[i]] < last_read_cycle[x])
        fail($sformatf("tags: resident QP %0d took a freed chunk before waiting QP %0d", busy[i], x));
    end

    // Slice 0 frees its first chunk within 16 picks and another every four picks after it, and its
    // sixteen waiting queue pairs take one each in turn.
    wait_bound = (16 + 15 * 4) * 4 + 13 + 40;
    foreach (waiters[g]) begin
      if (read_count[waiters[g]] == 0) fail($sformatf("tags: waiting QP %0d never got a chunk", waiters[g]));
      else if (last_read_cycle[waiters[g]] - t0 > wait_bound)
        fail($sformatf("tags: waiting QP %0d took %0d cycles to get a chunk, bound %0d", waiters[g], last_read_cycle[waiters[g]] - t0, wait_bound));
    end
    drain(8000, "tags");
    while (cycle < released + 256 * sweep_gap + POLL_GRACE) wait_cycles(32);
    check_polled("tags");
    cap_before_waiting();
    cap_in_last_entry();
    check_counters("tags");
  endtask

  // A queue pair at CHUNK_CAP with work left and a waiting queue pair meet on slice 0, whose other
  // chunks are held by reads that the host does not answer. The only chunk to free is one of the
  // capped queue pair's own, and it must go to the waiting queue pair.
  task automatic cap_before_waiting();
    int capped;
    int holders [3];
    int waiter;
    longint limit;
    bit done;
    capped = qp_pick(0);
    foreach (holders[i]) holders[i] = qp_pick(0);
    waiter = qp_pick(0);

    // With wqe_ready low a slice picks at most three WQEs, too few to empty a chunk of four.
    tx_force = 0;
    qp_start(capped, 6, 0, 8 * 4 + 4);
    produce(capped, 8 * 4 + 4);
    qp_flush();
    limit = cycle + 256 * sweep_gap + 2000;
    while ((read_count[capped] < 8 || reads_out[capped] != 0) && cycle < limit) wait_cycles(16);
    if (read_count[capped] != 8 || reads_out[capped] != 0)
      fail($sformatf("tags: QP %0d made %0d reads, %0d outstanding, expected 8 answered at CHUNK_CAP 8",
                     capped, read_count[capped], reads_out[capped]));

    host_hold_reads = 1;
    foreach (holders[i]) begin
      qp_start(holders[i], 5, 0, 32);
      produce(holders[i], 32);
    end
    qp_flush();
    limit = cycle + 256 * sweep_gap + 2000;
    while (busy_chunk[0] != 3 * 8 && cycle < limit) wait_cycles(16);
    if (busy_chunk[0] != 3 * 8) fail($sformatf("tags: %0d of 24 holding reads outstanding on slice 0", busy_chunk[0]));

    qp_start(waiter, 4, 0, 4);
    produce(waiter, 4);
    qp_flush();
    limit = cycle + 256 * sweep_gap + 500;
    while (seen_pi[waiter] != 4 && cycle < limit) wait_cycles(16);
    wait_cycles(64);
    if (read_count[waiter] != 0 || read_count[capped] != 8)
      fail($sformatf("tags: with every chunk of slice 0 in use QP %0d made %0d reads and QP %0d %0d",
                     waiter, read_count[waiter], capped, read_count[capped]));

    tx_force = 1;
    limit = cycle + 2000;
    do begin
      @(core_tick);
      done = read_count[waiter] != 0 || read_count[capped] != 8;
    end while (!done && cycle < limit);
    if (read_count[capped] != 8 && read_count[waiter] == 0)
      fail($sformatf("tags: QP %0d at CHUNK_CAP took its freed chunk before waiting QP %0d", capped, waiter));
    else if (!done)
      fail($sformatf("tags: waiting QP %0d got no chunk once QP %0d at CHUNK_CAP freed one", waiter, capped));
    host_hold_reads = 0;
    for (int t = 0; t < TAGS; t++) tag_hold[t] = 0;
    drain(4000, "tags, capped and waiting");
  endtask

  // On each slice every entry of the smallest resident table but the last holds one chunk, below
  // CHUNK_CAP 2, and the last goes to a queue pair that reaches CHUNK_CAP. New work for that queue
  // pair, polled while no queue pair waits, must take no chunk until the cap is raised.
  task automatic cap_in_last_entry();
    int takers [SLICES * (MIN_RESIDENT - 1)];
    int capped [SLICES];
    longint limit;
    bit done;
    // wqe_ready low, so that no chunk frees
    tx_force = 0;
    reg_wr(A_CHUNK_CAP, 32'd2);
    foreach (takers[i]) begin
      takers[i] = qp_pick(i / (MIN_RESIDENT - 1), 100);
      qp_start(takers[i], 4, 0, 4);
      produce(takers[i], 4);
    end
    qp_flush();
    limit = cycle + 256 * sweep_gap + 2000;
    do begin
      wait_cycles(32);
      done = 1;
      foreach (takers[i]) if (read_count[takers[i]] != 1 || reads_out[takers[i]] != 0) done = 0;
    end while (!done && cycle < limit);
    if (!done) fail("tags: queue pairs of one chunk each did not all make their reads");

    foreach (capped[s]) begin
      capped[s] = qp_pick(s);
      qp_start(capped[s], 5, 0, 8);
      produce(capped[s], 8);
    end
    qp_flush();
    limit = cycle + 256 * sweep_gap + 2000;
    do begin
      wait_cycles(32);
      done = 1;
      foreach (capped[s]) if (read_count[capped[s]] != 2 || reads_out[capped[s]] != 0) done = 0;
    end while (!done && cycle < limit);
    if (!done) fail("tags: queue pairs did not reach CHUNK_CAP 2");

    foreach (capped[s]) begin
      goal[capped[s]] = 12;
      produce(capped[s], 4);
    end
    limit = cycle + 256 * sweep_gap + 500;
    do begin
      wait_cycles(32);
      done = 1;
      foreach (capped[s]) if (seen_pi[capped[s]] != 12) done = 0;
    end while (!done && cycle < limit);
    wait_cycles(64);
    foreach (capped[s]) if (read_count[capped[s]] != 2)
      fail($sformatf("tags: QP %0d at CHUNK_CAP 2 made read %0d for new work", capped[s], read_count[capped[s]]));
    reg_wr(A_CHUNK_CAP, 32'd8);
    tx_force = 1;
    drain(4000, "tags, last entry capped");
  endtask

  // traffic, one full ring each
  function automatic void traffic_start(int per_slice);
    int q;
    int size;
    ret_lat_min = 20;
    ret_lat_max = 200;
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < per_slice; k++) begin
        q = qp_pick(s);
        size = 128 << (k % 2);
        mix_traffic(q, 10, 5);
        qp_start(q, 7 + k % 2, rnd(0, 70000), size);
        produce(q, size);
      end
    end
  endfunction

  function automatic void stop_production();
    foreach (active[i]) goal[active[i]] = host_pi[active[i]];
  endfunction

  // reads and WQEs in flight
  task automatic wait_busy(input logic [3:0] mask, input int timeout);
    longint limit;
    int reads;
    int held;
    limit = cycle + timeout;
    forever begin
      reads = 0;
      held = 0;
      for (int s = 0; s < SLICES; s++) begin
        if (!mask[s]) continue;
        reads += busy_chunk[s];
        held += in_cache[s];
      end
      if (reads > 0 && held > 0) return;
      if (cycle > limit) begin
        fail($sformatf("no traffic on slices %b within %0d cycles", mask, timeout));
        return;
      end
      wait_cycles(4);
    end
  endtask

  // core reset
  task automatic test_reset_core();
    logic [31:0] d;
    if (max_cycles == 0) max_cycles = 40000;
    random_host(30, 200);
    bring_up(4'hF, 0, 8);
    traffic_start(2);
    qp_flush();
    start_producer(30, 70);
    wait_busy(4'hF, 256 * sweep_gap + 2000);

    // write in flight
    fork
      reg_wr(A_SWEEP_GAP, 32'd40);
    join_none
    while (!reg_pending) @(reg_tick);
    core_reset(20);
    while (reg_pending) @(reg_tick);
    wait_reg_cycles(2);
    reg_expect(A_SWEEP_GAP, 32'd40, "write in flight across the core reset");
    reg_expect(A_SLICE_CTRL, 32'h0000_00FF, "after core reset");
    reg_expect(A_CHUNK_CAP, 32'd8, "after core reset");
    reg_expect(A_UNKNOWN_BEATS, 32'd0, "after core reset");
    reg_wr(A_SWEEP_GAP, 32'd16);
    restore(4'hF, 0, 8);
    qp_resume(4'hF, 120);
    qp_flush();

    // read in flight, first cycle
    wait_busy(4'hF, 256 * sweep_gap + 2000);
    reg_wr(A_CHUNK_CAP, 32'd3);
    tx_force = 1;
    host_req_ready_pct = 100;
    fork
      reg_rd(A_CHUNK_CAP, d);
    join_none
    while (!reg_pending) @(reg_tick);
    first_cycle_plan = 1;
    core_reset(20);
    reg_expect(A_ID, ID_VALUE, "first access after the core reset");
    while (reg_completed < reg_issued) @(reg_tick);
    if (d !== 32'd8) fail($sformatf("read in flight across the core reset returned %08x, expected the reset value 8", d));
    wait_cycles(100);
    if (credits != RET_CREDITS) fail($sformatf("retire sent in the first cycle after reset: %0d of %0d credits back", credits, RET_CREDITS));
    reg_expect(A_UNKNOWN_BEATS, 32'd1, "beat in the first cycle after the core reset");
    restore(4'hF, 0, 8);
    qp_resume(4'hF, 120);
    qp_flush();
    tx_force = -1;
    host_req_ready_pct = 75;
    wait_busy(4'hF, 256 * sweep_gap + 2000);
    stop_production();
    drain(256 * sweep_gap + 6000, "reset_core");
    check_counters("reset_core");
  endtask

  // register port reset
  task automatic test_reset_reg();
    int plain;
    int ctx_latency;
    int unused;
    int value;
    int old;
    logic [31:0] d;
    logic [31:0] old_ctx;
    logic [31:0] new_ctx;
    if (max_cycles == 0) max_cycles = 30000;
    random_host(30, 200);
    bring_up(4'hF, 0, 8);
    traffic_start(2);
    qp_flush();
    start_producer(30, 70);
    wait_busy(4'hF, 256 * sweep_gap + 2000);
    unused = qp_pick(3);
    reg_wr(A_SWEEP_GAP, 32'd16);
    plain = reg_last_latency;
    ctx_select(unused);
    reg_wr(A_CTX_DATA0, 32'h0);
    ctx_latency = reg_last_latency;
    $display("REGISTER write takes %0d reg_clk cycles, context write %0d", plain, ctx_latency);

    for (int k = 0; k <= plain; k++) begin
      old = sweep_gap;
      value = 17 + k;
      fork
        reg_wr(A_SWEEP_GAP, 32'(value));
      join_none
      while (!reg_pending) @(reg_tick);
      wait_reg_cycles(k);
      reg_reset(4);
      wait_reg_cycles(8);
      reg_rd(A_SWEEP_GAP, d);
      if (int'(d) != old && int'(d) != value) fail($sformatf("SWEEP_GAP %0d after an abandoned write of %0d over %0d", d, value, old));
      sweep_gap = int'(d);
    end

    for (int k = 0; k <= ctx_latency; k++) begin
      old_ctx = 32'(k * 16 + 1);
      new_ctx = 32'(k * 16 + 2);
      ctx_select(unused);
      reg_wr(A_CTX_DATA0, old_ctx);
      fork
        reg_wr(A_CTX_DATA0, new_ctx);
      join_none
      while (!reg_pending) @(reg_tick);
      wait_reg_cycles(k);
      reg_reset(4);
      wait_reg_cycles(8);
      reg_rd(A_CTX_QPN, d);
      if (int'(d) != unused) fail($sformatf("CTX_QPN %03x after a register port reset", d));
      ctx_posted = unused;
      reg_rd(A_CTX_DATA0, d);
      if (d !== old_ctx && d !== new_ctx) fail($sformatf("context word %08x after an abandoned write of %08x over %08x", d, new_ctx, old_ctx));
    end

    for (int k = 0; k < 3; k++) begin
      fork
        reg_rd(A_CHUNK_CAP, d);
      join_none
      while (!reg_pending) @(reg_tick);
      wait_reg_cycles(k);
      reg_reset(4);
      wait_reg_cycles(8);
      reg_expect(A_ID, ID_VALUE, "read after an abandoned read");
    end
    reg_wr(A_SWEEP_GAP, 32'd16);
    stop_production();
    drain(256 * 32 + 6000, "reset_reg");
    check_counters("reset_reg");
  endtask

  // minimum reset lengths
  task automatic test_reset_min();
    if (max_cycles == 0) max_cycles = 50000;
    random_host(30, 200);
    bring_up(4'hF, 0, 8);
    traffic_start(2);
    qp_flush();
    start_producer(30, 70);
    wait_busy(4'hF, 256 * sweep_gap + 2000);

    // rst_n alone
    reg_wr(A_SWEEP_GAP, 32'd40);
    wait_busy(4'hF, 256 * sweep_gap + 2000);
    core_reset(16);
    reg_expect(A_SWEEP_GAP, 32'd16, "after a 16-cycle core reset");
    reg_expect(A_SLICE_CTRL, 32'h0000_00FF, "after a 16-cycle core reset");
    restore(4'hF, 0, 8);
    qp_resume(4'hF, 120);
    qp_flush();
    wait_busy(4'hF, 256 * sweep_gap + 2000);

    // rst_reg_n alone
    fork
      reg_wr(A_BACKOFF_CAP, 32'd5);
    join_none
    while (!reg_pending) @(reg_tick);
    wait_reg_cycles(1);
    reg_reset(4);
    wait_reg_cycles(8);
    reg_wr(A_BACKOFF_CAP, 32'd0);
    reg_expect(A_BACKOFF_CAP, 32'd0, "after a 4-cycle register port reset");

    // SLICE_RESET alone, on every slice but 2
    wait_busy(4'hB, 256 * sweep_gap + 2000);
    begin
      longint start;
      start = cycle;
      slice_ctrl_write(slice_ctrl | 8'hB0, 1);
      while (cycle < start + 16) @(core_tick);
      slice_ctrl_write(slice_ctrl & ~8'hB0);
      foreach (sl_reset[s]) begin
        if (s == 2) continue;
        wait_status(s, 1, 3000, $sformatf("slice %0d after its reset", s));
        for (int q = s * 256; q < s * 256 + 256; q++) ctx_fresh[q] = 1;
      end
    end
    wait_status(4, 0, 20000, "slice 0 drained");
    wait_status(5, 0, 20000, "slice 1 drained");
    wait_status(7, 0, 20000, "slice 3 drained");
    check_counters("reset_min, slice reset");
    qp_resume(4'hB, 120);
    qp_flush();
    wait_cycles(500);

    // all three together
    wait_busy(4'h4, 256 * sweep_gap + 2000);
    slice_ctrl_write(slice_ctrl | 8'h40, 1);
    fork
      core_reset(16);
      reg_reset(4);
    join
    restore(4'hF, 0, 8);
    qp_resume(4'hF, 120);
    qp_flush();
    wait_busy(4'hF, 256 * sweep_gap + 2000);
    stop_production();
    drain(256 * sweep_gap + 6000, "reset_min");
    check_counters("reset_min");
  endtask

  // slice reset
  task automatic test_slice_reset();
    int others [2];
    int steady [6];
    int reset_qps [4];
    longint t;
    longint limit;
    logic [31:0] st;
    bit quiet;
    if (max_cycles == 0) max_cycles = 50000;
    host_lat_min = 40;
    host_lat_max = 120;
    host_jitter = 20;
    host_policy = 1;
    tx_ready_pct = 80;
    ret_lat_min = 100;
    ret_lat_max = 300;
    bring_up(4'hF, 0, 8);
    for (int k = 0; k < 4; k++) begin
      reset_qps[k] = qp_pick(2);
      mix_traffic(reset_qps[k], 10, 0);
      q_ret_lat[reset_qps[k]] = 700;
      qp_start(reset_qps[k], 8, 0, 200);
      produce(reset_qps[k], 200);
    end
    foreach (steady[i]) steady[i] = qp_pick(i < 2 ? 0 : (i < 4 ? 1 : 3));
    foreach (steady[i]) begin
      mix_traffic(steady[i], 10, 5);
      qp_start(steady[i], 8, 0, 200);
      produce(steady[i], 200);
    end
    qp_flush();
    start_producer(30, 70);
    limit = cycle + 256 * sweep_gap + 2000;
    while (out_slice[2] < 60 && cycle < limit) wait_cycles(16);

    // Slice 2 completions are held until its cache is empty, so that every stale count is exact.
    host_hold_slice[2] = 1;
    limit = cycle + 6000;
    do begin
      wait_cycles(16);
      quiet = cycle > last_chunk_req[2] + 200 && !(wqe_valid && wqe_qpn[9:8] == 2'd2);
      for (int k = 0; k < 4; k++) begin
        if (last_poll_cycle[reset_qps[k]] > cycle - 200) quiet = 0;
        if (delivered.exists(qkey(reset_qps[k], next_out[reset_qps[k]]))) quiet = 0;
      end
    end while (!quiet && cycle < limit);
    if (!quiet) fail($sformatf("slice_reset: slice 2 did not go quiet with its completions held (%0d WQEs held, last read %0d)",
                               in_cache[2], last_chunk_req[2]));
    if (busy_chunk[2] == 0) fail("slice_reset: no WQE read outstanding when slice 2 entered reset");
    ret_hold_slice[2] = 1;
    slice_ctrl_write(slice_ctrl | 8'h40, 0);
    $display("SLICE_RESET slice 2: %0d stale tags, %0d stale reads and atomics", stale_tags[2], stale_ret[2]);
    reg_rd(A_SLICE_STATUS, st);
    if (!st[6]) fail($sformatf("slice_reset: SLICE_STATUS %08x does not show slice 2 draining", st));

    // late stale beats and retires
    foreach (beats[i]) if (beats[i].tag[7:6] == 2'd2) beats[i].due = 64'(cycle + rnd(200, 900));
    host_hold_slice[2] = 0;
    t = cycle + 1200;
    foreach (ret_list[i]) begin
      if (ret_list[i].qpn[9:8] == 2'd2) begin
        ret_list[i].due = 64'(t);
        t += 40;
      end
    end
    ret_hold_slice[2] = 0;
    wait_cycles(30);
    slice_ctrl_write(slice_ctrl & ~8'h40);
    wait_status(2, 1, 3000, "slice 2 ready after its reset");
    for (int q = 512; q < 768; q++) ctx_fresh[q] = 1;

    // traffic again
    ret_lat_min = 20;
    ret_lat_max = 80;
    for (int k = 0; k < 4; k++) begin
      mix_traffic(reset_qps[k], 30, 5);
      q_ret_lat[reset_qps[k]] = 0;
    end
    qp_resume(4'h4, 40);
    foreach (others[i]) others[i] = qp_pick(2);
    foreach (others[i]) begin
      mix_traffic(others[i], 30, 5);
      qp_start(others[i], 6, 0, 48);
      produce(others[i], 48);
    end
    qp_flush();
    wait_status(6, 0, 20000, "slice 2 drained");
    drain(256 * sweep_gap + 6000, "slice_reset");
    check_counters("slice_reset");
  endtask

  // power
  task automatic test_power();
    logic [31:0] d;
    int fast;
    int pollers [2];
    longint limit;
    bit done;
    if (max_cycles == 0) max_cycles = 50000;
    random_host(30, 150);
    bring_up(4'hF, 0, 8);
    traffic_start(2);
    foreach (pollers[i]) pollers[i] = qp_pick(3, 70);
    foreach (pollers[i]) qp_poll_only(pollers[i]);
    qp_flush();
    foreach (active[i]) if ((active[i] >> 8) == 1) goal[active[i]] = host_pi[active[i]];
    start_producer(30, 100);
    wait_busy(4'hF, 256 * sweep_gap + 2000);

    // power-down of slice 1
    limit = cycle + 12000;
    do begin
      wait_cycles(64);
      done = 1;
      foreach (active[i]) begin
        int q;
        q = active[i];
        if ((q >> 8) == 1 && (next_out[q] != host_pi[q] || unret[q] != 0 || tx_owed(q) != 0)) done = 0;
      end
    end while (!done && cycle < limit);
    if (!done) fail("power: slice 1 did not drain");
    foreach (active[i]) if ((active[i] >> 8) == 1) qp_disable(active[i]);
    wait_cycles(POLL_GRACE);
    limit = cycle + 2000;
    while (slice_busy_tags(1) != 0 && cycle < limit) wait_cycles(16);
    slice_ctrl_write(slice_ctrl | 8'h02);
    slice_ctrl_write(slice_ctrl | 8'h20, 1);
    reg_rd(A_SLICE_STATUS, d);
    fast = reg_plain_worst + 2;
    if (d[1]) fail($sformatf("power: SLICE_STATUS %08x shows slice 1 ready while off", d));

    // access while off
    ctx_read(10'h1AB, 0, d, 1);
    if (reg_last_latency > fast) fail($sformatf("power: context read of an unpowered slice took %0d cycles", reg_last_latency));
    ctx_write(10'h1AB, 3, 32'h0000_1000, 1);
    reg_sync();
    if (reg_last_latency > fast) fail($sformatf("power: context write to an unpowered slice took %0d cycles", reg_last_latency));

    // clamp in mid-traffic
    slice_ctrl_write(slice_ctrl | 8'h08);
    foreach (pollers[i]) q_on[pollers[i]] = 0;
    wait_cycles(1200);
    slice_ctrl_write(slice_ctrl | 8'h80, 1);
    wait_cycles(300);

    // core reset while off
    core_reset(20);
    wait_core_live();
    wait_reg_cycles(3);
    reg_expect(A_SLICE_CTRL, 32'h0000_00FF, "after a core reset with slices off");
    reg_expect(A_SLICE_STATUS, 32'h0, "after a core reset with slices off");
    wait_cycles(300);

    // power-up
    restore(4'hF, 0, 8);
    qp_resume(4'hF, 120);
    qp_flush();
    wait_busy(4'hF, 256 * sweep_gap + 2000);
    stop_production();
    drain(256 * sweep_gap + 6000, "power");
    check_counters("power");
  endtask

  function automatic void check_toggle();
    $display("TOGGLE wqe_ready high in %0d cycles, %0d WQEs taken, a WQE waiting in %0d cycles with wqe_ready low",
             wqe_ready_high, n_wqe, wqe_held);
    if (wqe_ready_kept > 0) fail($sformatf("bench: wqe_ready kept its level in %0d cycles of a toggled run", wqe_ready_kept));
    if (wqe_held == 0) fail("bench: no WQE waited on wqe_ready in a toggled run");
  endfunction

  task automatic run_test();
    if (tx_mode != "" && !tx_toggle) fail($sformatf("unknown wqe_ready mode %s", tx_mode));
    // These runs set wqe_ready themselves for their windows and held chunks.
    if (tx_toggle && (test_name == "workload" || test_name == "tags")) fail($sformatf("test %s takes no wqe_ready mode", test_name));
    if (errors > 0) finish_bench();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "order": test_order();
      "fence": test_fence();
      "errors": test_errors();
      "regs": test_regs();
      "tags": test_tags();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_min": test_reset_min();
      "slice_reset": test_slice_reset();
      "power": test_power();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    if (fence_gap_samples > 0)
      $display("FENCE %0d fenced WQEs left after a retire cleared their count, the earliest %0d cycles after it",
               fence_gap_samples, fence_gap_min);
    if (tx_toggle) check_toggle();
    finish_bench();
  endtask
