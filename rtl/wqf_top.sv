module wqf_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         rst_reg_n,

  output logic         hreq_valid,
  input  logic         hreq_ready,
  output logic [63:0]  hreq_addr,
  output logic [8:0]   hreq_len,
  output logic [7:0]   hreq_tag,

  input  logic         hcpl_valid,
  output logic         hcpl_ready,
  input  logic [7:0]   hcpl_tag,
  input  logic [1:0]   hcpl_line,
  input  logic         hcpl_last,
  input  logic [1:0]   hcpl_status,
  input  logic [511:0] hcpl_data,

  output logic         wqe_valid,
  input  logic         wqe_ready,
  output logic [9:0]   wqe_qpn,
  output logic [511:0] wqe_data,

  input  logic         ret_valid,
  input  logic [9:0]   ret_qpn,
  input  logic [2:0]   ret_count,
  output logic         ret_credit,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         scan_slice_off,
  input  logic [36:0]  scan_in,
  output logic [36:0]  scan_out
);

  logic          core_rst_n;
  logic          reg_rst_n;
  logic          core_ready;
  logic [3:0]    slice_rst_n;

  logic [3:0]    clamp;
  logic [3:0]    slice_reset;
  logic [3:0]    stale_tags;
  logic [3:0]    stale_tags_next;
  logic [3:0]    stale_retires;
  logic [3:0]    draining;
  logic [3:0]    hold;

  logic [63:13]  db_base;
  logic [7:0]    cfg_sweep_gap;
  logic [3:0]    cfg_chunk_cap;
  logic [3:0]    cfg_backoff_cap;
  logic [3:0]    cfg_valid;
  logic          cfg_write;
  logic [9:0]    cfg_addr;
  logic [31:0]   cfg_wdata;

  logic [3:0]    raw_req_valid;
  logic [23:0]   raw_req_tag;
  logic [31:0]   raw_req_qp;
  logic [255:0]  raw_req_addr;
  logic [35:0]   raw_req_len;
  logic [3:0]    raw_wqe_valid;
  logic [31:0]   raw_wqe_qp;
  logic [2047:0] raw_wqe_data;
  logic [3:0]    raw_stat_ack;
  logic [127:0]  raw_stat_rdata;
  logic [3:0]    raw_stat_ready;
  logic [31:0]   raw_scan_out;
  logic [31:0]   clamped_scan_out;

  logic [3:0]    slice_req_valid;
  logic [23:0]   slice_req_tag;
  logic [31:0]   slice_req_qp;
  logic [255:0]  slice_req_addr;
  logic [35:0]   slice_req_len;
  logic [3:0]    slice_wqe_valid;
  logic [31:0]   slice_wqe_qp;
  logic [2047:0] slice_wqe_data;
  logic [3:0]    slice_stat_ack;
  logic [127:0]  slice_stat_rdata;
  logic [3:0]    slice_stat_ready;

  logic [3:0]    cpl_valid;
  logic [23:0]   cpl_tag;
  logic [31:0]   cpl_qp;
  logic [7:0]    cpl_line;
  logic [3:0]    cpl_last;
  logic [7:0]    cpl_status;
  logic [2047:0] cpl_data;
  logic [3:0]    req_credit;
  logic [3:0]    wqe_credit;
  logic [3:0]    retire_valid;
  logic [3:0]    retire_drop;
  logic [7:0]    retire_qp;
  logic [2:0]    retire_count;
  logic [3:0]    slice_ret_valid;
  logic [31:0]   slice_ret_qp;
  logic [11:0]   slice_ret_count;

  logic          tag_read;
  logic [7:0]    tag_read_tag;
  logic [63:0]   tag_read_entry;
  logic          tag_write;
  logic [7:0]    tag_write_tag;
  logic [63:0]   tag_write_entry;
  logic          tag_clear;
  logic [7:0]    tag_clear_tag;
  logic [255:0]  outstanding;
  logic [3:0]    tag_stale;

  logic          stale_beat;
  logic          unknown_beat;
  logic          error_beat;

  // resets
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

  // core reset as seen on reg_clk: the register front end takes it through a synchronizer of its own
  // and acknowledges no response that a core reset may have cleared (wqf_reg_front)
  wqf_reset_sync u_core_ready_sync (
    .clk       (reg_clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_ready)
  );

  // core reset distribution
  // The units away from the hub, where the synchroniser sits, take core_rst_n through a register
  // of their own: each clamp, each retire stage, the WQE merge and the slice reset register. Each
  // copy is placed among its loads and has a full cycle to reach them. Taken straight from the
  // synchroniser, the one net ran through four 100 to 190 ps wire buffers across the die into the
  // WQE merge's credit registers (run t27, -271 ps on placement estimates). These units leave core
  // reset one cycle after the hub's, while every slice is still clamped and in reset, and a retire
  // taken in the hub's first cycle reaches its retire stage a cycle later. The keep attribute
  // stops synthesis from merging the copies, which share their input.
  logic [11:0]   rst_clamp_n;
  logic [3:0]    rst_ret_stage_n;
  logic          rst_slices_n;
  logic          rst_wqe_merge_n;

  for (genvar c = 0; c < 12; c++) begin : g_rst_clamp
    (* keep *)
    always_ff @(posedge clk) begin
      rst_clamp_n[c] <= core_rst_n;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_rst_ret_stage
    (* keep *)
    always_ff @(posedge clk) begin
      rst_ret_stage_n[s] <= core_rst_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rst_slices_n <= core_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rst_wqe_merge_n <= core_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_slices_n) begin
      slice_rst_n <= '0;
    end else begin
      slice_rst_n <= ~slice_reset;
    end
  end

  // slice hold while in reset or draining
  assign draining = stale_tags | stale_retires;
  assign hold = slice_reset | draining;

  // slices
  wqf_slice u_slice0 (
    .clk             (clk),
    .rst_n           (slice_rst_n[0]),
    .cpl_valid       (cpl_valid[0]),
    .cpl_tag         (cpl_tag[0 +: 6]),
    .cpl_qp          (cpl_qp[0 +: 8]),
    .cpl_line        (cpl_line[0 +: 2]),
    .cpl_last        (cpl_last[0]),
    .cpl_status      (cpl_status[0 +: 2]),
    .cpl_data        (cpl_data[0 +: 512]),
    .req_valid       (raw_req_valid[0]),
    .req_credit      (req_credit[0]),
    .req_tag         (raw_req_tag[0 +: 6]),
    .req_qp          (raw_req_qp[0 +: 8]),
    .req_addr        (raw_req_addr[0 +: 64]),
    .req_len         (raw_req_len[0 +: 9]),
    .wqe_valid       (raw_wqe_valid[0]),
    .wqe_credit      (wqe_credit[0]),
    .wqe_qp          (raw_wqe_qp[0 +: 8]),
    .wqe_data        (raw_wqe_data[0 +: 512]),
    .ret_valid       (slice_ret_valid[0]),
    .ret_qp          (slice_ret_qp[0 +: 8]),
    .ret_count       (slice_ret_count[0 +: 3]),
    .cfg_sweep_gap   (cfg_sweep_gap),
    .cfg_chunk_cap   (cfg_chunk_cap),
    .cfg_backoff_cap (cfg_backoff_cap),
    .cfg_valid       (cfg_valid[0]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .stat_ack        (raw_stat_ack[0]),
    .stat_rdata      (raw_stat_rdata[0 +: 32]),
    .stat_ready      (raw_stat_ready[0]),
    .stat_qp_error   (),
    .scan_en         (scan_en),
    .scan_in         (scan_in[0 +: 8]),
    .scan_out        (raw_scan_out[0 +: 8])
  );

  wqf_slice u_slice1 (
    .clk             (clk),
    .rst_n           (slice_rst_n[1]),
    .cpl_valid       (cpl_valid[1]),
    .cpl_tag         (cpl_tag[6 +: 6]),
    .cpl_qp          (cpl_qp[8 +: 8]),
    .cpl_line        (cpl_line[2 +: 2]),
    .cpl_last        (cpl_last[1]),
    .cpl_status      (cpl_status[2 +: 2]),
    .cpl_data        (cpl_data[512 +: 512]),
    .req_valid       (raw_req_valid[1]),
    .req_credit      (req_credit[1]),
    .req_tag         (raw_req_tag[6 +: 6]),
    .req_qp          (raw_req_qp[8 +: 8]),
    .req_addr        (raw_req_addr[64 +: 64]),
    .req_len         (raw_req_len[9 +: 9]),
    .wqe_valid       (raw_wqe_valid[1]),
    .wqe_credit      (wqe_credit[1]),
    .wqe_qp          (raw_wqe_qp[8 +: 8]),
    .wqe_data        (raw_wqe_data[512 +: 512]),
    .ret_valid       (slice_ret_valid[1]),
    .ret_qp          (slice_ret_qp[8 +: 8]),
    .ret_count       (slice_ret_count[3 +: 3]),
    .cfg_sweep_gap   (cfg_sweep_gap),
    .cfg_chunk_cap   (cfg_chunk_cap),
    .cfg_backoff_cap (cfg_backoff_cap),
    .cfg_valid       (cfg_valid[1]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .stat_ack        (raw_stat_ack[1]),
    .stat_rdata      (raw_stat_rdata[32 +: 32]),
    .stat_ready      (raw_stat_ready[1]),
    .stat_qp_error   (),
    .scan_en         (scan_en),
    .scan_in         (scan_in[8 +: 8]),
    .scan_out        (raw_scan_out[8 +: 8])
  );

  wqf_slice u_slice2 (
    .clk             (clk),
    .rst_n           (slice_rst_n[2]),
    .cpl_valid       (cpl_valid[2]),
    .cpl_tag         (cpl_tag[12 +: 6]),
    .cpl_qp          (cpl_qp[16 +: 8]),
    .cpl_line        (cpl_line[4 +: 2]),
    .cpl_last        (cpl_last[2]),
    .cpl_status      (cpl_status[4 +: 2]),
    .cpl_data        (cpl_data[1024 +: 512]),
    .req_valid       (raw_req_valid[2]),
    .req_credit      (req_credit[2]),
    .req_tag         (raw_req_tag[12 +: 6]),
    .req_qp          (raw_req_qp[16 +: 8]),
    .req_addr        (raw_req_addr[128 +: 64]),
    .req_len         (raw_req_len[18 +: 9]),
    .wqe_valid       (raw_wqe_valid[2]),
    .wqe_credit      (wqe_credit[2]),
    .wqe_qp          (raw_wqe_qp[16 +: 8]),
    .wqe_data        (raw_wqe_data[1024 +: 512]),
    .ret_valid       (slice_ret_valid[2]),
    .ret_qp          (slice_ret_qp[16 +: 8]),
    .ret_count       (slice_ret_count[6 +: 3]),
    .cfg_sweep_gap   (cfg_sweep_gap),
    .cfg_chunk_cap   (cfg_chunk_cap),
    .cfg_backoff_cap (cfg_backoff_cap),
    .cfg_valid       (cfg_valid[2]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .stat_ack        (raw_stat_ack[2]),
    .stat_rdata      (raw_stat_rdata[64 +: 32]),
    .stat_ready      (raw_stat_ready[2]),
    .stat_qp_error   (),
    .scan_en         (scan_en),
    .scan_in         (scan_in[16 +: 8]),
    .scan_out        (raw_scan_out[16 +: 8])
  );

  wqf_slice u_slice3 (
    .clk             (clk),
    .rst_n           (slice_rst_n[3]),
    .cpl_valid       (cpl_valid[3]),
    .cpl_tag         (cpl_tag[18 +: 6]),
    .cpl_qp          (cpl_qp[24 +: 8]),
    .cpl_line        (cpl_line[6 +: 2]),
    .cpl_last        (cpl_last[3]),
    .cpl_status      (cpl_status[6 +: 2]),
    .cpl_data        (cpl_data[1536 +: 512]),
    .req_valid       (raw_req_valid[3]),
    .req_credit      (req_credit[3]),
    .req_tag         (raw_req_tag[18 +: 6]),
    .req_qp          (raw_req_qp[24 +: 8]),
    .req_addr        (raw_req_addr[192 +: 64]),
    .req_len         (raw_req_len[27 +: 9]),
    .wqe_valid       (raw_wqe_valid[3]),
    .wqe_credit      (wqe_credit[3]),
    .wqe_qp          (raw_wqe_qp[24 +: 8]),
    .wqe_data        (raw_wqe_data[1536 +: 512]),
    .ret_valid       (slice_ret_valid[3]),
    .ret_qp          (slice_ret_qp[24 +: 8]),
    .ret_count       (slice_ret_count[9 +: 3]),
    .cfg_sweep_gap   (cfg_sweep_gap),
    .cfg_chunk_cap   (cfg_chunk_cap),
    .cfg_backoff_cap (cfg_backoff_cap),
    .cfg_valid       (cfg_valid[3]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .stat_ack        (raw_stat_ack[3]),
    .stat_rdata      (raw_stat_rdata[96 +: 32]),
    .stat_ready      (raw_stat_ready[3]),
    .stat_qp_error   (),
    .scan_en         (scan_en),
    .scan_in         (scan_in[24 +: 8]),
    .scan_out        (raw_scan_out[24 +: 8])
  );

  // isolation of every slice output, in the always-on domain
  // Each clamp serves one side of its slice, where its gates are placed. The WQE outputs and the lower four scan
  // outputs are on the left, and the request and status outputs and the upper four scan outputs on the right.
  wqf_clamp #(
    .WIDTH (525),
    .GROUP (66)
  ) u_clamp0_wqe (
    .clk       (clk),
    .rst_n     (rst_clamp_n[0]),
    .enable    (clamp[0]),
    .test_mode (scan_mode),
    .test_off  (scan_slice_off),
    .data_in   ({raw_scan_out[0 +: 4], raw_wqe_data[0 +: 512], raw_wqe_qp[0 +: 8], raw_wqe_valid[0]}),
    .data_out  ({clamped_scan_out[0 +: 4], slice_wqe_data[0 +: 512], slice_wqe_qp[0 +: 8], slice_wqe_valid[0]})
  );

  wqf_clamp #(
    .WIDTH (88),
    .GROUP (44)
  ) u_clamp0_req (
    .clk       (clk),
    .rst_n     (rst_clamp_n[1]),
    .enable    (clamp[0]),
    .test_mode (scan_mode),
    .test_off  (scan_slice_off),
    .data_in   ({raw_req_len[0 +: 9], raw_req_addr[0 +: 64], raw_req_qp[0 +: 8], raw_req_tag[0 +: 6], raw_req_valid[0]}),
    .data_out  ({slice_req_len[0 +: 9], slice_req_addr[0 +: 64], slice_req_qp[0 +: 8], slice_req_tag[0 +: 6], slice_req_valid[0]})
  );

  wqf_clamp #(
    .WIDTH (38),
    .GROUP (38)
  ) u_clamp0_status (
    .clk       (clk),
    .rst_n     (rst_clamp_n[2]),
    .enable    (clamp[0]),
    .test_mode (scan_mode),
    .test_off  (scan_slice_off),
    .data_in   ({raw_scan_out[4 +: 4], raw_stat_ready[0], raw_stat_rdata[0 +: 32], raw_stat_ack[0]}),
    .data_out  ({clamped_scan_out[4 +: 4], slice_stat_ready[0], slice_stat_rdata[0 +: 32], slice_stat_ack[0]})
  );

  wqf_clamp #(
    .WIDTH (525),
    .GROUP (66)
  ) u_clamp1_wqe (
    .clk       (clk),
    .rst_n     (rst_clamp_n[3]),
    .enable    (clamp[1]),
    .test_mode (scan_mode),
    .test_off  (scan_slice_off),
    .data_in   ({raw_scan_out[8 +: 4], raw_wqe_data[512 +: 512], raw_wqe_qp[8 +: 8], raw_wqe_valid[1]}),
    .data_out  ({clamped_scan_out[8 +: 4], slice_wqe_data[512 +: 512], slice_wqe_qp[8 +: 8], slice_wqe_valid[1]})
  );

  wqf_clamp #(
    .WIDTH (88),
    .GROUP (44)
  ) u_clamp1_req (
    .clk       (clk),
    .rst_n     (rst_clamp_n[4]),
    .enable    (clamp[1]),
    .test_mode (scan_mode),
    .test_off  (scan_slice_off),
    .data_in   ({raw_req_len[9 +: 9], raw_req_addr[64 +: 64], raw_req_qp[8 +: 8], raw_req_tag[6 +: 6], raw_req_valid[1]}),
    .data_out  ({slice_req_len[9 +: 9], slice_req_addr[64 +: 64], slice_req_qp[8 +: 8], slice_req_tag[6 +: 6], slice_req_valid[1]})
  );

  wqf_clamp #(
    .WIDTH (38),
    .GROUP (38)
  ) u_clamp1_status (
    .clk       (clk),
    .rst_n     (rst_clamp_n[5]),
    .enable    (clamp[1]),
    .test_mode (scan_mode),
    .test_off  (scan_slice_off),
    .data_in   ({raw_scan_out[12 +: 4], raw_stat_ready[1], raw_stat_rdata[32 +: 32], raw_stat_ack[1]}),
    .data_out  ({clamped_scan_out[12 +: 4], slice_stat_ready[1], slice_stat_rdata[32 +: 32], slice_stat_ack[1]})
  );

  wqf_clamp #(
    .WIDTH (525),
    .GROUP (66)
  ) u_clamp2_wqe (
    .clk       (clk),
    .rst_n     (rst_clamp_n[6]),
    .enable    (clamp[2]),
    .test_mode (scan_mode),
    .test_off  (scan_slice_off),
    .data_in   ({raw_scan_out[16 +: 4], raw_wqe_data[1024 +: 512], raw_wqe_qp[16 +: 8], raw_wqe_valid[2]}),
    .data_out  ({clamped_scan_out[16 +: 4], slice_wqe_data[1024 +: 512], slice_wqe_qp[16 +: 8], slice_wqe_valid[2]})
  );

  wqf_clamp #(
    .WIDTH (88),
    .GROUP (44)
  ) u_clamp2_req (
    .clk       (clk),
    .rst_n     (rst_clamp_n[7]),
    .enable    (clamp[2]),
    .test_mode (scan_mode),
    .test_off  (scan_slice_off),
    .data_in   ({raw_req_len[18 +: 9], raw_req_addr[128 +: 64], raw_req_qp[16 +: 8], raw_req_tag[12 +: 6], raw_req_valid[2]}),
    .data_out  ({slice_req_len[18 +: 9], slice_req_addr[128 +: 64], slice_req_qp[16 +: 8], slice_req_tag[12 +: 6], slice_req_valid[2]})
  );

  wqf_clamp #(
    .WIDTH (38),
    .GROUP (38)
  ) u_clamp2_status (
    .clk       (clk),
    .rst_n     (rst_clamp_n[8]),
    .enable    (clamp[2]),
    .test_mode (scan_mode),
    .test_off  (scan_slice_off),
    .data_in   ({raw_scan_out[20 +: 4], raw_stat_ready[2], raw_stat_rdata[64 +: 32], raw_stat_ack[2]}),
    .data_out  ({clamped_scan_out[20 +: 4], slice_stat_ready[2], slice_stat_rdata[64 +: 32], slice_stat_ack[2]})
  );

  wqf_clamp #(
    .WIDTH (525),
    .GROUP (66)
  ) u_clamp3_wqe (
    .clk       (clk),
    .rst_n     (rst_clamp_n[9]),
    .enable    (clamp[3]),
    .test_mode (scan_mode),
    .test_off  (scan_slice_off),
    .data_in   ({raw_scan_out[24 +: 4], raw_wqe_data[1536 +: 512], raw_wqe_qp[24 +: 8], raw_wqe_valid[3]}),
    .data_out  ({clamped_scan_out[24 +: 4], slice_wqe_data[1536 +: 512], slice_wqe_qp[24 +: 8], slice_wqe_valid[3]})
  );

  wqf_clamp #(
    .WIDTH (88),
    .GROUP (44)
  ) u_clamp3_req (
    .clk       (clk),
    .rst_n     (rst_clamp_n[10]),
    .enable    (clamp[3]),
    .test_mode (scan_mode),
    .test_off  (scan_slice_off),
    .data_in   ({raw_req_len[27 +: 9], raw_req_addr[192 +: 64], raw_req_qp[24 +: 8], raw_req_tag[18 +: 6], raw_req_valid[3]}),
    .data_out  ({slice_req_len[27 +: 9], slice_req_addr[192 +: 64], slice_req_qp[24 +: 8], slice_req_tag[18 +: 6], slice_req_valid[3]})
  );

  wqf_clamp #(
    .WIDTH (38),
    .GROUP (38)
  ) u_clamp3_status (
    .clk       (clk),
    .rst_n     (rst_clamp_n[11]),
    .enable    (clamp[3]),
    .test_mode (scan_mode),
    .test_off  (scan_slice_off),
    .data_in   ({raw_scan_out[28 +: 4], raw_stat_ready[3], raw_stat_rdata[96 +: 32], raw_stat_ack[3]}),
    .data_out  ({clamped_scan_out[28 +: 4], slice_stat_ready[3], slice_stat_rdata[96 +: 32], slice_stat_ack[3]})
  );

  // Slice chain outputs are forced to 0 outside test mode. Chain-end flops without reset would otherwise
  // drive unknown values out once CLAMP opens, and the constant takes the slices off the scan_out timing paths.
  assign scan_out[31:0] = clamped_scan_out & {32{scan_mode}};

  // top chains are stitched at scan insertion
  assign scan_out[36:32] = '0;

  // host requests
  wqf_req_arb #(
    .REQ_CREDITS (2)
  ) u_req_arb (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .slice_reset     (slice_reset),
    .hold            (hold),
    .db_base         (db_base),
    .req_valid       (slice_req_valid),
    .req_tag         (slice_req_tag),
    .req_qp          (slice_req_qp),
    .req_addr        (slice_req_addr),
    .req_len         (slice_req_len),
    .req_credit      (req_credit),
    .hreq_valid      (hreq_valid),
    .hreq_ready      (hreq_ready),
    .hreq_addr       (hreq_addr),
    .hreq_len        (hreq_len),
    .hreq_tag        (hreq_tag),
    .tag_write       (tag_write),
    .tag_write_tag   (tag_write_tag),
    .tag_write_entry (tag_write_entry),
    .tag_clear       (tag_clear),
    .tag_clear_tag   (tag_clear_tag),
    .outstanding     (outstanding),
    .tag_stale       (tag_stale),
    .stale_tags      (stale_tags),
    .stale_tags_next (stale_tags_next)
  );

  wqf_tag_table u_tag_table (
    .clk         (clk),
    .read        (tag_read),
    .read_tag    (tag_read_tag),
    .read_entry  (tag_read_entry),
    .write       (tag_write),
    .write_tag   (tag_write_tag),
    .write_entry (tag_write_entry)
  );

  // completions
  wqf_cpl_router u_cpl_router (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .hcpl_valid     (hcpl_valid),
    .hcpl_ready     (hcpl_ready),
    .hcpl_tag       (hcpl_tag),
    .hcpl_line      (hcpl_line),
    .hcpl_last      (hcpl_last),
    .hcpl_status    (hcpl_status),
    .hcpl_data      (hcpl_data),
    .tag_read       (tag_read),
    .tag_read_tag   (tag_read_tag),
    .tag_read_entry (tag_read_entry),
    .outstanding    (outstanding),
    .tag_stale      (tag_stale),
    .tag_clear      (tag_clear),
    .tag_clear_tag  (tag_clear_tag),
    .cpl_valid      (cpl_valid),
    .cpl_tag        (cpl_tag),
    .cpl_qp         (cpl_qp),
    .cpl_line       (cpl_line),
    .cpl_last       (cpl_last),
    .cpl_status     (cpl_status),
    .cpl_data       (cpl_data),
    .stale_beat     (stale_beat),
    .unknown_beat   (unknown_beat),
    .error_beat     (error_beat)
  );

  // WQE output
  wqf_wqe_merge #(
    .WQE_CREDITS (2)
  ) u_wqe_merge (
    .clk             (clk),
    .rst_n           (rst_wqe_merge_n),
    .scan_en         (scan_en),
    .slice_reset     (slice_reset),
    .stale_tags_next (stale_tags_next),
    .slice_wqe_valid (slice_wqe_valid),
    .slice_wqe_qp    (slice_wqe_qp),
    .slice_wqe_data  (slice_wqe_data),
    .wqe_credit      (wqe_credit),
    .wqe_valid       (wqe_valid),
    .wqe_ready       (wqe_ready),
    .wqe_qpn         (wqe_qpn),
    .wqe_data        (wqe_data),
    .retire_valid    (retire_valid),
    .retire_drop     (retire_drop),
    .retire_count    (retire_count),
    .stale_retires   (stale_retires)
  );

  // retire return
  wqf_ret_router #(
    .RET_CREDITS (8)
  ) u_ret_router (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .ret_valid    (ret_valid),
    .ret_qpn      (ret_qpn),
    .ret_count    (ret_count),
    .ret_credit   (ret_credit),
    .hold         (hold),
    .retire_valid (retire_valid),
    .retire_drop  (retire_drop),
    .retire_qp    (retire_qp),
    .retire_count (retire_count)
  );

  // A register stage for each slice, placed beside the slice's retire pins, takes the far
  // slice's path off the slice's input budget.
  for (genvar s = 0; s < 4; s++) begin : g_slice
    wqf_ret_stage u_ret_stage (
      .clk       (clk),
      .rst_n     (rst_ret_stage_n[s]),
      .in_valid  (retire_valid[s]),
      .in_qp     (retire_qp),
      .in_count  (retire_count),
      .out_valid (slice_ret_valid[s]),
      .out_qp    (slice_ret_qp[8 * s +: 8]),
      .out_count (slice_ret_count[3 * s +: 3])
    );
  end

  // register port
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
    .clamp           (clamp),
    .slice_reset     (slice_reset),
    .db_base         (db_base),
    .cfg_sweep_gap   (cfg_sweep_gap),
    .cfg_chunk_cap   (cfg_chunk_cap),
    .cfg_backoff_cap (cfg_backoff_cap),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .stat_ack        (slice_stat_ack),
    .stat_rdata      (slice_stat_rdata),
    .stat_ready      (slice_stat_ready),
    .draining        (draining),
    .stale_beat      (stale_beat),
    .unknown_beat    (unknown_beat),
    .error_beat      (error_beat),
    .retire_drop     (|retire_drop)
  );

endmodule
