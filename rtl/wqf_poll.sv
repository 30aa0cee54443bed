module wqf_poll (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [7:0]   cfg_sweep_gap,
  input  logic [3:0]   cfg_backoff_cap,

  input  logic         cpl_valid,
  input  logic [5:0]   cpl_tag,
  input  logic [7:0]   cpl_qp,
  input  logic [1:0]   cpl_status,
  input  logic [15:0]  cpl_pi,

  output logic         pcpl_request,
  output logic [7:0]   pcpl_qp,
  output logic [15:0]  pcpl_pi,
  output logic         pcpl_error,
  input  logic         pcpl_start,
  output logic         visit_request,
  output logic [7:0]   visit_qp,
  input  logic         visit_start,
  output logic         slot_free,

  input  logic         op_valid,
  input  logic         op_read,
  input  logic [4:0]   op_kind,
  input  logic [15:0]  op_pi,
  input  logic         op_error,
  input  logic         op_poll_ok,
  input  logic [127:0] read_word,
  output logic [127:0] poll_word,
  output logic         poll_request,
  output logic [5:0]   poll_tag
);

  localparam int KIND_VISIT = 0;
  localparam int KIND_PCPL = 1;

  logic        incoming;
  logic [24:0] incoming_entry;
  logic [24:0] queue_head;
  logic [24:0] pending_entry;
  logic        queue_empty;
  logic        queue_push;
  logic [24:0] queue_entry [32];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [5:0]  queue_count;
  logic        queue_pop;

  logic [31:0] slot_busy;
  logic [4:0]  first_free;
  logic [5:0]  poll_credits;

  logic [7:0]  gap_count;
  logic        gap_done;

  // poll completion queue, one entry a poll slot and one clock gate an entry
  assign incoming = cpl_valid && cpl_tag[5];
  assign incoming_entry = {cpl_qp, cpl_pi, (cpl_status != 2'd0)};
  assign queue_push = incoming && !(queue_empty && pcpl_start);
  assign queue_pop = pcpl_start && !queue_empty;
  assign queue_empty = (queue_count == 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      write_pointer <= write_pointer + {4'd0, queue_push};
      read_pointer <= read_pointer + {4'd0, queue_pop};
      queue_count <= queue_count + {5'd0, queue_push} - {5'd0, queue_pop};
    end
  end

  for (genvar e = 0; e < 32; e++) begin : g_queue
    logic entry_clk;
    logic [24:0] entry_q;

    wqf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_push && (write_pointer == 5'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= incoming_entry;
    end

    assign queue_entry[e] = entry_q;
  end

  assign queue_head = queue_entry[read_pointer];

  // an empty queue passes the completion straight to the context pipeline
  assign pending_entry = queue_empty ? incoming_entry : queue_head;
  assign pcpl_request = incoming || !queue_empty;
  assign pcpl_qp = pending_entry[24:17];
  assign pcpl_pi = pending_entry[16:1];
  assign pcpl_error = pending_entry[0];

  // A slot is freed by its completion, which then waits in the queue. The poll credits count free
  // slots less queued completions, so the queue never overflows.
  assign slot_free = (poll_credits != 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poll_credits <= 6'd32;
    end else begin
      poll_credits <= poll_credits - {5'd0, poll_request} + {5'd0, pcpl_start};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_free <= '0;
    end else begin
      first_free <= '0;
      for (int s = 31; s >= 0; s--) begin
        if (!slot_busy[s]) begin
          first_free <= s[4:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
    end else begin
      if (incoming) begin
        slot_busy[cpl_tag[4:0]] <= 1'b0;
      end
      if (poll_request) begin
        slot_busy[first_free] <= 1'b1;
      end
    end
  end

  assign poll_tag = {1'b1, first_free};

  // sweep timer
  assign gap_done = ({1'b0, gap_count} + 9'd1 >= {1'b0, cfg_sweep_gap});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_count <= '0;
      visit_request <= 1'b0;
      visit_qp <= '0;
    end else begin
      gap_count <= gap_done ? '0 : gap_count + 1'b1;
      visit_request <= gap_done || (visit_request && !visit_start);
      if (visit_start) begin
        visit_qp <= visit_qp + 1'b1;
      end
    end
  end

  // visit and completion updates of the context word
  logic [15:0] fetch_idx;
  logic [3:0]  backoff_exp;
  logic [11:0] skip_count;
  logic        enable;
  logic        poll_out;
  logic        error;
  logic        visit_active;
  logic [3:0]  next_exp;

  logic        visit_poll;

  assign fetch_idx = read_word[91:76];
  assign backoff_exp = read_word[95:92];
  assign skip_count = read_word[107:96];
  assign enable = read_word[108];
  assign poll_out = read_word[109];
  assign error = read_word[110];

  assign visit_active = enable && !error && !poll_out;
  assign next_exp = (backoff_exp >= cfg_backoff_cap) ? cfg_backoff_cap : backoff_exp + 1'b1;

  always_comb begin
    poll_word = read_word;

    // a visit that would poll but finds no slot or request place leaves the word as it is
    if (op_kind[KIND_VISIT] && visit_active) begin
      if (skip_count > 12'd1) begin
        poll_word[107:96] = skip_count - 1'b1;
      end else if (op_poll_ok) begin
        poll_word[107:96] = '0;
        poll_word[109] = 1'b1;
      end
    end
    if (op_kind[KIND_PCPL]) begin
      poll_word[109] = 1'b0;
      if (op_error) begin
        poll_word[110] = 1'b1;
      end else begin
        poll_word[75:60] = op_pi;
        if (op_pi != fetch_idx) begin
          poll_word[95:92] = 4'd0;
          poll_word[107:96] = 12'd1;
        end else begin
          poll_word[95:92] = next_exp;
          poll_word[107:96] = 12'd1 << next_exp;
        end
      end
    end
  end

  // The updated word is registered in the prefetcher and the poll decision here, at the end of
  // stage 2, so stage 3 starts from flops.
  always_ff @(posedge clk) begin
    if (op_read) begin
      visit_poll <= op_kind[KIND_VISIT] && visit_active && (skip_count <= 12'd1) && op_poll_ok;
    end
  end

  assign poll_request = op_valid && visit_poll;

endmodule
