module wqf_issue #(
  parameter int RESIDENT_QPS = 32,
  localparam int ENTRY_BITS = $clog2(RESIDENT_QPS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [3:0]            cfg_chunk_cap,
  input  logic                  clear_active,
  input  logic [7:0]            clear_index,

  input  logic                  ret_valid,
  input  logic [7:0]            ret_qp,
  input  logic [2:0]            ret_count,
  input  logic                  wqe_credit,

  input  logic [127:0]          slot_valid,
  input  logic [127:0]          slot_failed,
  input  logic [127:0]          slot_fence,
  input  logic [127:0]          slot_rdat,
  input  logic [1:0]            write_valid,
  input  logic [13:0]           write_slot,
  input  logic [1:0]            write_fence,
  input  logic [1:0]            write_rdat,
  input  logic                  fail_valid,
  input  logic [4:0]            fail_chunk,
  input  logic [3:0]            fail_mask,
  input  logic                  done_valid,
  input  logic [4:0]            done_chunk,
  input  logic [1:0]            bank_held,
  output logic [1:0]            bank_read,
  output logic [5:0]            bank_row_even,
  output logic [5:0]            bank_row_odd,
  output logic                  pick_valid,
  output logic [7:0]            pick_qp,

  input  logic                  op_valid,
  input  logic [4:0]            op_kind,
  input  logic [7:0]            op_qp,
  input  logic [ENTRY_BITS-1:0] op_entry,
  output logic                  res_hit,
  output logic                  res_leaving,
  output logic [ENTRY_BITS-1:0] res_entry,
  output logic                  res_take,
  output logic                  res_discard,
  output logic                  chunk_any,
  output logic [4:0]            chunk_id,
  output logic                  entry_any,
  output logic [ENTRY_BITS-1:0] entry_id,
  input  logic                  alloc_valid,
  input  logic                  alloc_new,
  input  logic [ENTRY_BITS-1:0] alloc_entry,
  input  logic [4:0]            alloc_chunk,
  input  logic [1:0]            alloc_size,

  output logic                  error_request,
  output logic [7:0]            error_qp,
  output logic [ENTRY_BITS-1:0] error_entry,
  input  logic                  error_start,
  input  logic [7:0]            candidate_qp,
  output logic                  candidate_resident,
  output logic                  candidate_take
);

  localparam int ENTRIES = RESIDENT_QPS;
  localparam int KIND_ERROR = 2;

  function automatic logic [31:0] select32(input logic [4:0] index);
    logic [3:0] high;
    logic [7:0] low;
    high = 4'd1 << index[4:3];
    low = 8'd1 << index[2:0];
    for (int i = 0; i < 32; i++) begin
      select32[i] = high[i / 8] && low[i % 8];
    end
  endfunction

  // entry outputs
  logic [ENTRIES-1:0] entry_valid;
  logic [7:0]         entry_qp [ENTRIES];
  logic [6:0]         entry_slot [ENTRIES];
  logic [ENTRIES-1:0] entry_head_last;
  logic [4:0]         entry_tail [ENTRIES];
  logic [ENTRIES-1:0] entry_eligible;
  logic [ENTRIES-1:0] entry_issue_ok;
  logic [ENTRIES-1:0] entry_free_ok;
  logic [ENTRIES-1:0] entry_empty;
  logic [ENTRIES-1:0] entry_discard;
  logic [ENTRIES-1:0] entry_error_seen;
  logic [ENTRIES-1:0] entry_can_take;
  logic [ENTRIES-1:0] entry_no_fetch;
  logic [ENTRIES-1:0] entry_want_error;
  logic [ENTRIES-1:0] entry_ret_hit;
  logic [3:0]         entry_count_retired [ENTRIES];

  // picker
  logic [ENTRIES-1:0]    grant;
  logic                  grant_valid;
  logic [6:0]            pick_slot;
  logic [7:0]            picked_qp;
  logic                  read_valid;
  logic [1:0]            credits;
  logic                  credit_ok;

  wqf_rr_arbiter #(
    .N (ENTRIES)
  ) u_picker (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (entry_eligible),
    .advance     (1'b1),
    .grant       (grant),
    .grant_valid (grant_valid)
  );

  always_comb begin
    pick_slot = '0;
    picked_qp = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      pick_slot = pick_slot | (entry_slot[e] & {7{grant[e]}});
      picked_qp = picked_qp | (entry_qp[e] & {8{grant[e]}});
    end
  end

  assign read_valid = ((grant & entry_issue_ok) != '0);

  // read and SRAM row of each bank, one AND-OR after the grant
  always_comb begin
    bank_read = '0;
    bank_row_even = '0;
    bank_row_odd = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      bank_read[0] = bank_read[0] | (grant[e] & entry_issue_ok[e] & !entry_slot[e][0]);
      bank_read[1] = bank_read[1] | (grant[e] & entry_issue_ok[e] & entry_slot[e][0]);
      bank_row_even = bank_row_even | (entry_slot[e][6:1] & {6{grant[e] & entry_issue_ok[e] & !entry_slot[e][0]}});
      bank_row_odd = bank_row_odd | (entry_slot[e][6:1] & {6{grant[e] & entry_issue_ok[e] & entry_slot[e][0]}});
    end
  end

  // WQE credits, taken in the pick cycle
  logic [1:0] credits_next;
  logic [1:0] credits_returned;

  assign credits_returned = credits + {1'b0, wqe_credit};
  assign credits_next = credits_returned - {1'b0, read_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'd2;
      credit_ok <= 1'b1;
      pick_valid <= 1'b0;
      pick_qp <= '0;
    end else begin
      credits <= credits_next;
      credit_ok <= read_valid ? (credits_returned != 2'd1) : (credits_returned != 2'd0);
      pick_valid <= read_valid;
      if (read_valid) begin
        pick_qp <= picked_qp;
      end
    end
  end

  // head step in the cycle after a pick
  logic                  step_valid;
  logic [ENTRIES-1:0]    step_grant;
  logic [6:0]            step_slot;
  logic [7:0]            step_qp;
  logic                  step_free_pick;
  logic                  step_last;
  logic [4:0]            step_chunk;
  logic                  step_consumed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      step_grant <= grant;
      step_slot <= pick_slot;
      step_qp <= picked_qp;
      step_free_pick <= ((grant & entry_free_ok) != '0);
      step_last <= ((grant & entry_head_last) != '0);
    end
  end

  // chunk table
  logic [31:0]           chunk_busy;
  logic [31:0]           chunk_done;
  logic [31:0]           chunk_consumed;
  logic [31:0]           chunk_has_next;
  logic [4:0]            chunk_next [32];
  logic [1:0]            chunk_size [32];
  logic [ENTRY_BITS-1:0] chunk_owner [32];
  logic [4:0]            append_tail;
  logic [4:0]            append_tail_next;
  logic                  tail_empty;
  logic                  tail_empty_next;
  logic                  append_link;
  logic                  link_write;
  logic                  failing_valid;
  logic [3:0]            size_lines;
  logic [ENTRIES-1:0]    error_select;
  logic [ENTRIES-1:0]    match;
  logic [ENTRIES-1:0]    entry_free_select;

  assign append_link = alloc_valid && !alloc_new && !tail_empty;

  // The link of a tail chunk is written for every resident operation and takes effect only
  // through chunk_has_next, so the late fetch decision reaches 32 flops and not 160. The tail
  // chunk of an entry that is not empty is busy and has no next chunk.
  assign link_write = op_valid && res_hit && !tail_empty;

  // one-hot selects
  logic [ENTRIES-1:0] alloc_select;
  logic [ENTRIES-1:0] step_select;
  logic [ENTRIES-1:0] done_select;
  logic [ENTRIES-1:0] owner_select;
  logic [31:0]        alloc_chunk_select;
  logic [31:0]        step_chunk_select;
  logic [31:0]        done_chunk_select;
  logic [31:0]        tail_chunk_select;
  logic [31:0]        link_chunk_select;

  assign alloc_select = alloc_valid ? (alloc_new ? entry_free_select : match) : '0;
  // The stepped entry is kept as the picker's one-hot grant, which has exactly one bit set when
  // grant_valid is high, so no decode lies between the register and the 24-way selection of the
  // retired counts that feeds a new entry's count (run s12: that path missed setup by 34.9 ps on
  // placement estimates, about 120 ps of it in the decode).
  assign step_select = step_valid ? step_grant : '0;
  assign done_select = (op_valid && op_kind[KIND_ERROR]) ? ENTRIES'(select32(5'(op_entry))) : '0;
  assign owner_select = failing_valid ? ENTRIES'(select32(5'(chunk_owner[fail_chunk]))) : '0;

  // The owner of a failing chunk is marked in the next cycle, so the completion tag stays off the
  // entry clock enables. Lookups in between see the mark here.
  logic [ENTRIES-1:0] failing_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      failing_pending <= '0;
    end else begin
      failing_pending <= owner_select;
    end
  end

  assign alloc_chunk_select = alloc_valid ? select32(alloc_chunk) : '0;
  assign step_chunk_select = step_consumed ? select32(step_chunk) : '0;
  assign done_chunk_select = done_valid ? select32(done_chunk) : '0;
  assign tail_chunk_select = append_link ? select32(append_tail) : '0;
  assign link_chunk_select = link_write ? select32(append_tail) : '0;

  // step decision
  logic                  step_same;
  logic                  step_has_next;
  logic [4:0]            step_next;
  logic                  step_list_empty;
  logic                  step_discard;
  logic                  step_error_seen;
  logic                  step_parked;
  logic                  step_revived;
  logic [3:0]            step_count;
  logic                  step_free;
  logic                  step_empty;
  logic [1:0]            step_line;
  logic                  new_last;
  logic [6:0]            same_slot;
  logic [6:0]            next_slot;
  logic [6:0]            new_slot;
  logic [3:0]            same_flags;
  logic [3:0]            next_flags;
  logic [3:0]            new_flags;
  logic                  ret_store;

  assign step_chunk = step_slot[6:2];
  assign step_line = step_slot[1:0];
  assign step_same = !step_last;
  assign step_has_next = chunk_has_next[step_chunk];
  assign step_next = chunk_next[step_chunk];
  assign step_consumed = step_valid && !step_free_pick && !step_same;
  assign step_list_empty = step_consumed && !step_has_next;

  always_comb begin
    step_discard = 1'b0;
    step_error_seen = 1'b0;
    step_parked = 1'b0;
    step_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      step_parked = step_parked | (entry_empty[e] & step_select[e]);
      step_discard = step_discard | (entry_discard[e] & step_select[e]);
      step_error_seen = step_error_seen | (entry_error_seen[e] & step_select[e]);
      step_count = step_count | (entry_count_retired[e] & {4{step_select[e]}});
    end
  end

  // The stepped entry waits on its pick and cannot be picked in this cycle, so its stored count
  // leaves out the pick increment and the picker stays off the path into the count array.
  // the count array has one write port, so a free waits while a retire writes it
  assign step_revived = step_free_pick && !step_parked;
  assign step_free = step_valid && !ret_store && !step_revived
                     && (step_free_pick || (step_list_empty && (!step_discard || step_error_seen)));
  assign step_empty = step_valid && !step_free && !step_revived && (step_list_empty || step_free_pick);

  // flags of a slot, with the fills and failures of this cycle
  function automatic logic [3:0] slot_flags(input logic [6:0] index);
    logic written;
    logic fence;
    logic rdat;
    written = 1'b0;
    fence = slot_fence[index];
    rdat = slot_rdat[index];
    for (int b = 0; b < 2; b++) begin
      if (write_valid[b] && (write_slot[7*b +: 7] == index)) begin
        written = 1'b1;
        fence = write_fence[b];
        rdat = write_rdat[b];
      end
    end
    slot_flags = {rdat, fence,
                  slot_failed[index] || (fail_valid && (fail_chunk == index[6:2]) && fail_mask[index[1:0]]),
                  slot_valid[index] || written};
  endfunction

  assign same_slot = {step_chunk, step_line + 2'd1};
  assign next_slot = {step_next, 2'd0};
  assign same_flags = slot_flags(same_slot);
  assign next_flags = slot_flags(next_slot);

  assign new_slot = step_same ? same_slot : next_slot;
  assign new_flags = step_same ? same_flags : next_flags;

  // Each entry keeps whether its head is the last line of its chunk, so the leaving test of
  // stage 3 starts from the step registers and not from a chunk-size lookup.
  assign new_last = step_same ? ((step_line + 2'd1) == chunk_size[step_chunk]) : (chunk_size[step_next] == 2'd0);

  // a chunk is freed once its last line is consumed and its last beat taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_busy <= '0;
      chunk_done <= '0;
      chunk_consumed <= '0;
      chunk_has_next <= '0;
    end else begin
      chunk_busy <= alloc_chunk_select
                    | (chunk_busy & ~((chunk_consumed | step_chunk_select) & (chunk_done | done_chunk_select)));
      chunk_done <= ~alloc_chunk_select & (chunk_done | done_chunk_select);
      chunk_consumed <= ~alloc_chunk_select & (chunk_consumed | step_chunk_select);
      chunk_has_next <= ~alloc_chunk_select & (chunk_has_next | tail_chunk_select);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 32; c++) begin
      if (alloc_chunk_select[c]) begin
        chunk_size[c] <= alloc_size;
        chunk_owner[c] <= alloc_entry;
      end
      if (link_chunk_select[c]) begin
        chunk_next[c] <= alloc_chunk;
      end
    end
  end

  // an error beat stops further fetches for the owner of a chunk still in use
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      size_lines[l] = (l[1:0] <= chunk_size[fail_chunk]);
    end
  end

  assign failing_valid = fail_valid && chunk_busy[fail_chunk] && !chunk_consumed[fail_chunk]
                         && ((fail_mask & size_lines) != 4'd0);

  // free chunk and entry, registered for the context pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_any <= 1'b0;
      chunk_id <= '0;
      entry_any <= 1'b0;
      entry_id <= '0;
      entry_free_select <= '0;
    end else begin
      chunk_any <= (chunk_busy != '1);
      chunk_id <= '0;
      for (int c = 31; c >= 0; c--) begin
        if (!chunk_busy[c]) begin
          chunk_id <= c[4:0];
        end
      end
      entry_any <= (entry_valid != '1);
      entry_id <= '0;
      entry_free_select <= '0;
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (!entry_valid[e]) begin
          entry_id <= e[ENTRY_BITS-1:0];
          entry_free_select <= ENTRIES'(1) << e;
        end
      end
    end
  end

  // unretired counts of queue pairs that are not resident
  function automatic logic [3:0] lower(input logic [3:0] count, input logic [2:0] retired);
    lower = (count > {1'b0, retired}) ? count - {1'b0, retired} : 4'd0;
  endfunction

  logic [3:0] ret_stored;
  logic [3:0] ret_base;
  logic [7:0] ret_store_qp;
  logic [3:0] ret_store_count;
  logic [3:0] stored_count;
  logic [3:0] load_base;
  logic [3:0] load_count;
  logic       store;
  logic [7:0] store_qp;
  logic [3:0] store_count;
  logic [3:0] loaded_count;

  assign store = step_free || ret_store || clear_active;
  assign store_qp = clear_active ? clear_index : (step_free ? step_qp : ret_store_qp);
  assign store_count = clear_active ? 4'd0 : (step_free ? step_count : ret_store_count);

  wqf_count_array u_counts (
    .clk          (clk),
    .retire_qp    (ret_qp),
    .retire_count (ret_stored),
    .load_qp      (op_qp),
    .load_count   (stored_count),
    .store        (store),
    .store_qp     (store_qp),
    .store_count  (store_count)
  );

  // A retire that no entry takes is written to the array in the next cycle, so the entry compares
  // stay off the array's write enables. Reads of the array pass on the store of their own cycle.
  assign ret_base = (store && (store_qp == ret_qp)) ? store_count : ret_stored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_store <= 1'b0;
    end else begin
      ret_store <= ret_valid && (entry_ret_hit == '0);
    end
  end

  always_ff @(posedge clk) begin
    ret_store_qp <= ret_qp;
    ret_store_count <= lower(ret_base, ret_count);
  end

  // The operation's queue pair is known from stage 2, so its count is read there and registered.
  // A new entry takes it with the store and the retire of stage 3 applied.
  always_ff @(posedge clk) begin
    loaded_count <= (store && (store_qp == op_qp)) ? store_count : stored_count;
  end

  assign load_base = (store && (store_qp == op_qp)) ? store_count : loaded_count;
  assign load_count = (ret_valid && (ret_qp == op_qp)) ? lower(load_base, ret_count) : load_base;

  // resident entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    wqf_issue_entry u_entry (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .bank_held       (bank_held),
      .credit_ok       (credit_ok),
      .chunk_cap       (cfg_chunk_cap),
      .alloc_new       (alloc_select[e] && alloc_new),
      .alloc_append    (alloc_select[e] && !alloc_new),
      .alloc_qp        (op_qp),
      .alloc_chunk     (alloc_chunk),
      .alloc_count     (load_count),
      .alloc_last      (alloc_size == 2'd0),
      .grant           (grant[e]),
      .update          (step_select[e]),
      .update_slot     (new_slot),
      .update_flags    (new_flags),
      .update_last     (new_last),
      .update_consumed (step_consumed),
      .update_free     (step_free),
      .update_empty    (step_empty),
      .update_keep     (step_revived),
      .write_valid     (write_valid),
      .write_slot      (write_slot),
      .write_fence     (write_fence),
      .write_rdat      (write_rdat),
      .fail_valid      (fail_valid),
      .fail_chunk      (fail_chunk),
      .fail_mask       (fail_mask),
      .failing_set     (failing_pending[e]),
      .ret_valid       (ret_valid),
      .ret_qp          (ret_qp),
      .ret_count       (ret_count),
      .error_start     (error_start && error_select[e]),
      .error_done      (done_select[e]),
      .valid           (entry_valid[e]),
      .qp              (entry_qp[e]),
      .slot            (entry_slot[e]),
      .head_last       (entry_head_last[e]),
      .tail            (entry_tail[e]),
      .eligible        (entry_eligible[e]),
      .issue_ok        (entry_issue_ok[e]),
      .free_ok         (entry_free_ok[e]),
      .empty           (entry_empty[e]),
      .discard         (entry_discard[e]),
      .error_seen      (entry_error_seen[e]),
      .can_take        (entry_can_take[e]),
      .no_fetch        (entry_no_fetch[e]),
      .want_error      (entry_want_error[e]),
      .ret_hit         (entry_ret_hit[e]),
      .count_retired   (entry_count_retired[e])
    );
  end

  // Queue pairs of the entries are compared in stage 2 of the context pipeline and registered,
  // with the tail chunk of the matching entry and whether its list is empty after the step of
  // stage 2. An entry takes a new queue pair or tail and leaves its empty state only in stage 3,
  // so all three still hold there.
  logic [ENTRIES-1:0] qp_same;
  logic [ENTRIES-1:0] qp_match;

  always_comb begin
    append_tail_next = '0;
    tail_empty_next = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      qp_match[e] = entry_valid[e] && (entry_qp[e] == op_qp);
      append_tail_next = append_tail_next | (entry_tail[e] & {5{qp_match[e]}});
      tail_empty_next = tail_empty_next | (qp_match[e] && (entry_empty[e] || (step_select[e] && step_empty)));
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      qp_same[e] <= (entry_qp[e] == op_qp);
    end
    append_tail <= append_tail_next;
    tail_empty <= tail_empty_next;
  end

  // lookup for the operation in stage 3
  always_comb begin
    res_entry = '0;
    res_take = 1'b0;
    res_discard = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] = entry_valid[e] && qp_same[e];
      res_entry = res_entry | (e[ENTRY_BITS-1:0] & {ENTRY_BITS{match[e]}});
      res_take = res_take | (entry_can_take[e] & !failing_pending[e] & match[e]);
      res_discard = res_discard | ((entry_no_fetch[e] | failing_pending[e]) & match[e]);
    end
  end

  assign res_hit = (match != '0);
  assign res_leaving = ((match & step_select) != '0) && (step_list_empty || step_free_pick);

  // error updates, lowest entry first, registered toward the context pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_request <= 1'b0;
      error_entry <= '0;
      error_qp <= '0;
      error_select <= '0;
    end else begin
      error_request <= (entry_want_error != '0);
      error_select <= '0;
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (entry_want_error[e]) begin
          error_entry <= e[ENTRY_BITS-1:0];
          error_qp <= entry_qp[e];
          error_select <= ENTRIES'(1) << e;
        end
      end
    end
  end

  // residency of the waiting queue pair that the prefetcher is about to offer
  logic [ENTRIES-1:0] candidate_match;

  always_comb begin
    candidate_take = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      candidate_match[e] = entry_valid[e] && (entry_qp[e] == candidate_qp);
      candidate_take = candidate_take | (entry_can_take[e] & !failing_pending[e] & candidate_match[e]);
    end
  end

  assign candidate_resident = (candidate_match != '0);

endmodule
