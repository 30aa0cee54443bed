module wqf_prefetch #(
  parameter int ENTRY_BITS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  clear_active,
  input  logic [7:0]            clear_index,

  input  logic                  op_valid,
  input  logic                  op_read,
  input  logic [4:0]            op_kind,
  input  logic [7:0]            op_qp,
  input  logic [127:0]          read_word,
  output logic [127:0]          fetch_word,

  input  logic                  res_hit,
  input  logic                  res_leaving,
  input  logic [ENTRY_BITS-1:0] res_entry,
  input  logic                  res_take,
  input  logic                  res_discard,
  input  logic                  chunk_any,
  input  logic [4:0]            chunk_id,
  input  logic                  entry_any,
  input  logic [ENTRY_BITS-1:0] entry_id,

  output logic                  alloc_valid,
  output logic                  alloc_new,
  output logic [ENTRY_BITS-1:0] alloc_entry,
  output logic [4:0]            alloc_chunk,
  output logic [1:0]            alloc_size,

  output logic                  fetch_request,
  output logic [5:0]            fetch_tag,
  output logic [63:0]           fetch_addr,
  output logic [8:0]            fetch_len,

  output logic                  grant_request,
  output logic [7:0]            grant_qp,
  input  logic                  grant_start,
  input  logic                  candidate_resident,
  input  logic                  candidate_take
);

  localparam int KIND_PCPL = 1;
  localparam int KIND_ERROR = 2;
  localparam int KIND_GRANT = 4;

  // fields of the context word
  logic [55:0] ring_base;
  logic [3:0]  log2_size;
  logic [15:0] last_pi;
  logic [15:0] fetch_idx;
  logic        enable;
  logic        error;

  assign ring_base = read_word[55:0];
  assign log2_size = read_word[59:56];
  assign last_pi = read_word[75:60];
  assign fetch_idx = read_word[91:76];
  assign enable = read_word[108];
  assign error = read_word[110];

  // read size, bounded by the next 256-byte boundary, the ring's end and the new work
  logic        has_work;
  logic        short_read;
  logic [2:0]  room;
  logic [2:0]  count;
  logic [15:0] room_end;
  logic [15:0] next_idx;
  logic [14:0] size_mask;
  logic [14:0] ring_index;

  assign has_work = (last_pi != fetch_idx);

  // A read that takes all the new work ends at the producer index, which then lies in the same
  // block of room WQEs as the fetch index. Equality tests replace a 16-bit subtraction here.
  always_comb begin
    if (log2_size == 4'd0) begin
      room = 3'd1;
      room_end = fetch_idx + 16'd1;
      short_read = 1'b0;
      count = 3'd1;
    end else if (log2_size == 4'd1) begin
      room = fetch_idx[0] ? 3'd1 : 3'd2;
      room_end = {fetch_idx[15:1] + 15'd1, 1'b0};
      short_read = (last_pi[15:1] == fetch_idx[15:1]);
      count = short_read ? 3'd1 : room;
    end else begin
      room = 3'd4 - {1'b0, fetch_idx[1:0]};
      room_end = {fetch_idx[15:2] + 14'd1, 2'b00};
      short_read = (last_pi[15:2] == fetch_idx[15:2]) && (last_pi[1:0] > fetch_idx[1:0]);
      count = short_read ? {1'b0, last_pi[1:0] - fetch_idx[1:0]} : room;
    end
  end

  assign next_idx = short_read ? last_pi : room_end;

  // address from the ring base and the index, with a prefix adder for the low bits
  function automatic logic [13:0] add13(input logic [12:0] a, input logic [12:0] b);
    logic [12:0] generate_bits;
    logic [12:0] propagate_bits;
    logic [12:0] g;
    logic [12:0] p;
    logic [12:0] g_next;
    logic [12:0] p_next;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    g = generate_bits;
    p = propagate_bits;
    for (int d = 1; d < 13; d = d * 2) begin
      for (int i = 0; i < 13; i++) begin
        if (i >= d) begin
          g_next[i] = g[i] | (p[i] & g[i-d]);
          p_next[i] = p[i] & p[i-d];
        end else begin
          g_next[i] = g[i];
          p_next[i] = p[i];
        end
      end
      g = g_next;
      p = p_next;
    end
    add13 = {g[12], propagate_bits ^ {g[11:0], 1'b0}};
  endfunction

  // prefix AND of the upper base bits, in log depth, so the carry meets it only at the last gate
  function automatic logic [41:0] prefix_and(input logic [41:0] value);
    logic [41:0] p;
    logic [41:0] p_next;
    p = value;
    for (int d = 1; d < 42; d = d * 2) begin
      for (int i = 0; i < 42; i++) begin
        p_next[i] = (i >= d) ? (p[i] & p[i-d]) : p[i];
      end
      p = p_next;
    end
    prefix_and = p;
  endfunction

  logic [13:0] address_low;
  logic [41:0] base_ones;
  logic [42:0] base_high;
  logic [57:0] read_address;

  assign size_mask = 15'((16'd1 << log2_size) - 16'd1);
  assign ring_index = fetch_idx[14:0] & size_mask;
  assign address_low = add13(ring_base[12:0], ring_index[14:2]);
  assign base_ones = prefix_and(ring_base[54:13]);
  assign base_high = ring_base[55:13] ^ ({base_ones, 1'b1} & {43{address_low[13]}});
  assign read_address = {base_high, address_low[12:0], ring_index[1:0]};

  // The read's size, end and address depend on the word alone, so they are registered at the end
  // of stage 2 and the decisions in stage 3 start from flops.
  logic [127:0] op_word;
  logic         word_live;
  logic         word_left;
  logic [2:0]   word_count;
  logic [15:0]  word_next_idx;
  logic [57:0]  word_address;

  always_ff @(posedge clk) begin
    if (op_read) begin
      op_word <= read_word;
      word_live <= enable && !error && has_work;
      word_left <= !short_read && (last_pi != room_end);
      word_count <= count;
      word_next_idx <= next_idx;
      word_address <= read_address;
    end
  end

  assign fetch_addr = {word_address, 6'd0};
  assign fetch_len = {word_count, 6'd0};
  assign fetch_tag = {1'b0, chunk_id};

  // fetch decision
  logic wait_any;
  logic fetch_kind;
  logic live;
  logic resident;
  logic turn_ok;
  logic resident_fetch;
  logic new_fetch;
  logic wait_set;

  assign fetch_kind = op_kind[KIND_PCPL] || op_kind[KIND_GRANT];
  assign live = op_valid && fetch_kind && word_live;
  assign turn_ok = op_kind[KIND_GRANT] || !wait_any;
  assign resident = res_hit && !res_leaving;
  assign resident_fetch = live && resident && res_take && chunk_any && turn_ok;
  assign new_fetch = live && !res_hit && chunk_any && entry_any && turn_ok;
  assign fetch_request = resident_fetch || new_fetch;

  // Work that finds no chunk, or is left behind by a read, joins the waiting set, and so does the
  // work of an entry that leaves the table in this cycle. A queue pair on its way into error does not.
  assign wait_set = live && !(resident && res_discard) && (!fetch_request || word_left);

  assign alloc_valid = fetch_request;
  assign alloc_new = new_fetch;
  assign alloc_entry = new_fetch ? entry_id : res_entry;
  assign alloc_chunk = chunk_id;
  assign alloc_size = 2'(word_count - 3'd1);

  always_comb begin
    fetch_word = op_word;
    if (fetch_request) begin
      fetch_word[91:76] = word_next_idx;
    end
    if (fetch_kind) begin
      fetch_word[111] = wait_set;
    end
  end

  // waiting set, written in the cycle after the decision
  logic [255:0] waiting;
  logic [255:0] touch_select;
  logic         touch;
  logic         touch_set;
  logic [7:0]   touch_qp;

  function automatic logic [255:0] decode(input logic [7:0] index);
    logic [15:0] high;
    logic [15:0] low;
    high = 16'd1 << index[7:4];
    low = 16'd1 << index[3:0];
    for (int i = 0; i < 256; i++) begin
      decode[i] = high[i / 16] && low[i % 16];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touch <= 1'b0;
    end else begin
      touch <= op_valid && (fetch_kind || op_kind[KIND_ERROR]);
    end
  end

  always_ff @(posedge clk) begin
    touch_set <= wait_set;
    touch_qp <= op_qp;
  end

  assign touch_select = (touch || clear_active) ? decode(clear_active ? clear_index : touch_qp) : '0;

  // no reset: the set is cleared with the context words after reset
  always_ff @(posedge clk) begin
    for (int q = 0; q < 256; q++) begin
      if (touch_select[q]) begin
        waiting[q] <= touch_set && !clear_active;
      end
    end
  end

  // One cycle late, so the fetch decision does not wait on a 256-input OR. Held low while the set
  // is cleared, so its unset bits after power-up reach no control state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_any <= 1'b0;
    end else begin
      wait_any <= !clear_active && (waiting != '0);
    end
  end

  // round-robin grant of the waiting set, by group of 16 and then within the group
  function automatic logic [3:0] first_from(input logic [15:0] request, input logic [3:0] pointer);
    logic [15:0] masked;
    masked = request & (16'hFFFF << pointer);
    first_from = '0;
    for (int i = 15; i >= 0; i--) begin
      if (request[i]) begin
        first_from = i[3:0];
      end
    end
    for (int i = 15; i >= 0; i--) begin
      if (masked[i]) begin
        first_from = i[3:0];
      end
    end
  endfunction

  localparam logic [1:0] PICK_GROUP = 2'd0;
  localparam logic [1:0] PICK_INNER = 2'd1;
  localparam logic [1:0] PICK_CHECK = 2'd2;
  localparam logic [1:0] PICK_OFFER = 2'd3;

  logic [1:0]  pick_state;
  logic [15:0] group_any;
  logic [3:0]  group_pointer;
  logic [3:0]  inner_pointer [16];
  logic [3:0]  group_select;
  logic [15:0] group_word;
  logic        held_resident;
  logic        held_take;
  logic        pass_over;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = (waiting[16*g +: 16] != 16'd0);
    end
  end

  // a waiting queue pair is offered with what it needs: a chunk, and an entry unless it is resident
  assign group_word = waiting[16*group_select +: 16];
  assign grant_request = (pick_state == PICK_OFFER) && chunk_any && (held_resident ? held_take : entry_any);
  assign pass_over = held_resident && !held_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_state <= PICK_GROUP;
      group_pointer <= '0;
      group_select <= '0;
      grant_qp <= '0;
      held_resident <= 1'b0;
      held_take <= 1'b0;
      for (int g = 0; g < 16; g++) begin
        inner_pointer[g] <= '0;
      end
    end else begin
      case (pick_state)
        PICK_GROUP: begin
          if (wait_any) begin
            group_select <= first_from(group_any, group_pointer);
            pick_state <= PICK_INNER;
          end
        end
        PICK_INNER: begin
          if (group_word != 16'd0) begin
            grant_qp <= {group_select, first_from(group_word, inner_pointer[group_select])};
            pick_state <= PICK_CHECK;
          end else begin
            pick_state <= PICK_GROUP;
          end
        end
        PICK_CHECK: begin
          held_resident <= candidate_resident;
          held_take <= candidate_take;
          pick_state <= group_word[grant_qp[3:0]] ? PICK_OFFER : PICK_GROUP;
        end
        default: begin
          // a resident queue pair that cannot take a chunk now is passed over and stays waiting
          if (grant_start || pass_over) begin
            group_pointer <= group_select + 1'b1;
            inner_pointer[group_select] <= grant_qp[3:0] + 1'b1;
            pick_state <= PICK_GROUP;
          end else if (!wait_any) begin
            pick_state <= PICK_GROUP;
          end
        end
      endcase
    end
  end

endmodule
