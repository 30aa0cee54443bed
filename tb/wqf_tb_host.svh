  function automatic int host_latency(int s);
    if (host_lat_slice[s] > 0) return rnd(host_lat_slice[s], host_lat_slice[s] + host_lat_slice[s] / 8);
    return rnd(host_lat_min, host_lat_max);
  endfunction

  function automatic void push_beat(int t, int line, logic [1:0] status, longint due);
    beat_t b;
    b.tag = 8'(t);
    b.line = 2'(line);
    b.status = status;
    b.due = 64'(due);
    beats.push_back(b);
    tag_left[t]++;
  endfunction

  // beats for an accepted request
  function automatic void host_schedule(int t);
    longint base;
    int q;
    int plan;
    int target_line;
    logic [1:0] status;
    bit after;
    base = cycle + host_latency(t >> 6);
    q = tag_q[t];
    tag_left[t] = 0;
    tag_hold[t] = host_hold_all || (host_hold_reads && !tag_poll[t]);
    if (tag_poll[t]) begin
      status = 2'(poll_err_status[q]);
      poll_err_status[q] = 0;
      push_beat(t, 0, status, base);
      return;
    end
    plan = -1;
    foreach (read_errors[i]) begin
      if (int'(read_errors[i].qpn) == q && int'(read_errors[i].index) >= tag_idx[t] &&
          int'(read_errors[i].index) < tag_idx[t] + tag_cnt[t]) begin
        plan = i;
      end
    end
    if (plan < 0) begin
      for (int line = 0; line < tag_cnt[t]; line++) push_beat(t, line, 2'd0, base + rnd(0, host_jitter));
      return;
    end
    target_line = int'(read_errors[plan].index) - tag_idx[t];
    status = read_errors[plan].status;
    after = read_errors[plan].deliver_after;
    read_errors.delete(plan);
    for (int line = 0; line < tag_cnt[t]; line++) begin
      if (line < target_line || (after && line > target_line)) push_beat(t, line, 2'd0, base + rnd(0, host_jitter));
    end
    push_beat(t, target_line, status, base + host_jitter + 1);
  endfunction

  // stale tag, remaining beats succeed
  function automatic void host_make_stale(int t);
    int n;
    n = 0;
    for (int i = beats.size() - 1; i >= 0; i--) begin
      if (int'(beats[i].tag) == t) begin
        beats[i].status = 2'd0;
        n++;
      end
    end
    tag_left[t] = n;
  endfunction

  function automatic void host_cancel_all();
    beats.delete();
    inject_tags.delete();
    for (int t = 0; t < TAGS; t++) begin
      tag_busy[t] = 0;
      tag_left[t] = 0;
      tag_stale[t] = 0;
      tag_maybe[t] = 0;
      tag_hold[t] = 0;
    end
    for (int s = 0; s < SLICES; s++) begin
      busy_chunk[s] = 0;
      busy_poll[s] = 0;
      stale_tags[s] = 0;
    end
  endfunction

  function automatic bit beat_eligible(int i);
    int t;
    t = int'(beats[i].tag);
    if (beats[i].due > 64'(cycle)) return 0;
    if (host_hold_slice[t >> 6] || sl_window[t >> 6] || tag_hold[t]) return 0;
    if (beats[i].status != 2'd0 && tag_left[t] > 1) return 0;
    return 1;
  endfunction

  function automatic int host_pick();
    int best;
    int found;
    int choice;
    int limit;
    best = -1;
    found = 0;
    choice = rnd(0, 7);
    limit = beats.size();
    for (int i = 0; i < limit; i++) begin
      if (!beat_eligible(i)) continue;
      case (host_policy)
        1: begin
          if (found == 0 || found == choice) best = i;
          found++;
          if (found > choice) break;
        end
        2: begin
          if (best < 0) best = i;
          else if (beats[i].line[0] == 1'b0 && beats[best].line[0] == 1'b1) best = i;
          else if (beats[i].line[0] == beats[best].line[0] && beats[i].due < beats[best].due) best = i;
        end
        default: begin
          if (best < 0 || beats[i].due < beats[best].due) best = i;
        end
      endcase
    end
    return best;
  endfunction

  function automatic bit inject_ok(logic [7:0] t);
    if (tag_busy[t]) return 0;
    if (hreq_valid && hreq_tag == t) return 0;
    return 1;
  endfunction

  logic [511:0] beat_data;

  // next hreq_ready and beat
  function automatic void host_drive(bit taken);
    int i;
    int t;
    int q;

    if (host_stall || sl_window[0] || sl_window[1] || sl_window[2] || sl_window[3]) hreq_ready <= 1'b0;
    else hreq_ready <= chance(host_req_ready_pct);

    if (!rst_n) begin
      hcpl_valid <= 1'b0;
      cur_inject = 0;
      return;
    end
    if (hcpl_valid && !taken) return;
    if (first_cycle_beat) begin
      first_cycle_beat = 0;
      hcpl_valid <= 1'b1;
      hcpl_tag <= 8'hC5;
      hcpl_line <= 2'd0;
      hcpl_last <= 1'b1;
      hcpl_status <= 2'd0;
      hcpl_data <= {8{mix64(64'(cycle))}};
      cur_inject = 1;
      return;
    end
    hcpl_valid <= 1'b0;
    cur_inject = 0;
    if (!core_live) return;
    if (chance(host_gap_pct)) return;

    if (inject_tags.size() > 0 && inject_ok(inject_tags[0])) begin
      hcpl_valid <= 1'b1;
      hcpl_tag <= inject_tags[0];
      hcpl_line <= 2'($urandom);
      hcpl_last <= 1'($urandom);
      hcpl_status <= 2'd0;
      hcpl_data <= {8{mix64(64'(cycle) ^ 64'h1234)}};
      cur_inject = 1;
      void'(inject_tags.pop_front());
      return;
    end

    i = host_pick();
    if (i < 0) return;
    t = int'(beats[i].tag);
    q = tag_q[t];
    if (tag_poll[t]) begin
      beat_data = {8{mix64(64'(cycle) ^ 64'hABCD)}};
      beat_data[15:0] = host_pi[q][15:0];
      tag_poll_value[t] = host_pi[q];
    end else if (beats[i].status != 2'd0 || tag_stale[t] || tag_maybe[t]) begin
      beat_data = {8{mix64(64'(cycle) ^ 64'h5A5A)}};
      if (tag_stale[t] || tag_maybe[t]) beat_data = wqe_image(tag_q[t], tag_idx[t] + int'(beats[i].line));
    end else begin
      beat_data = wqe_image(q, tag_idx[t] + int'(beats[i].line));
    end
    hcpl_valid <= 1'b1;
    hcpl_tag <= beats[i].tag;
    hcpl_line <= beats[i].line;
    hcpl_last <= (tag_left[t] == 1);
    hcpl_status <= beats[i].status;
    hcpl_data <= beat_data;
    tag_left[t]--;
    beats.delete(i);
  endfunction
