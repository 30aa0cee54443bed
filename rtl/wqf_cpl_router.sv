module wqf_cpl_router (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          hcpl_valid,
  output logic          hcpl_ready,
  input  logic [7:0]    hcpl_tag,
  input  logic [1:0]    hcpl_line,
  input  logic          hcpl_last,
  input  logic [1:0]    hcpl_status,
  input  logic [511:0]  hcpl_data,

  output logic          tag_read,
  output logic [7:0]    tag_read_tag,
  input  logic [63:0]   tag_read_entry,

  input  logic [255:0]  outstanding,
  input  logic [3:0]    tag_stale,
  output logic          tag_clear,
  output logic [7:0]    tag_clear_tag,

  output logic [3:0]    cpl_valid,
  output logic [23:0]   cpl_tag,
  output logic [31:0]   cpl_qp,
  output logic [7:0]    cpl_line,
  output logic [3:0]    cpl_last,
  output logic [7:0]    cpl_status,
  output logic [2047:0] cpl_data,

  output logic          stale_beat,
  output logic          unknown_beat,
  output logic          error_beat
);

  // slice 0 sits farthest from the host ports and gets the spare register stage
  localparam int FAR_SLICE = 0;
  localparam int BEAT = 6 + 8 + 2 + 1 + 2 + 512;

  logic         take;
  logic         input_valid;
  logic [7:0]   input_tag;
  logic [1:0]   input_line;
  logic         input_last;
  logic [1:0]   input_status;
  logic [511:0] input_data;
  logic         input_clk;

  logic         lookup_valid;
  logic [7:0]   lookup_tag;
  logic [1:0]   lookup_line;
  logic         lookup_last;
  logic [1:0]   lookup_status;
  logic [511:0] lookup_data;
  logic         lookup_outstanding;
  logic         lookup_clk;

  logic         stale;
  logic         live;
  logic [3:0]   route;
  logic [3:0]   near_valid;
  logic [BEAT-1:0] near_beat;
  logic         near_clk;

  logic         far_valid;
  logic [BEAT-1:0] far_beat;
  logic         far_clk;

  // completion input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hcpl_ready <= 1'b0;
      input_valid <= 1'b0;
    end else begin
      hcpl_ready <= 1'b1;
      input_valid <= take;
    end
  end

  assign take = hcpl_valid && hcpl_ready;

  wqf_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_tag <= hcpl_tag;
    input_line <= hcpl_line;
    input_last <= hcpl_last;
    input_status <= hcpl_status;
    input_data <= hcpl_data;
  end

  // tag table read and outstanding lookup
  // a tag freed by the beat ahead already counts as free, so that a beat behind its last one is unknown
  assign tag_read = input_valid;
  assign tag_read_tag = input_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= input_valid;
    end
  end

  wqf_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_tag <= input_tag;
    lookup_line <= input_line;
    lookup_last <= input_last;
    lookup_status <= input_status;
    lookup_data <= input_data;
    lookup_outstanding <= outstanding[input_tag] && !(tag_clear && (tag_clear_tag == input_tag));
  end

  // route, drop and free
  assign stale = lookup_outstanding && tag_stale[lookup_tag[7:6]];
  assign live = lookup_outstanding && !tag_stale[lookup_tag[7:6]];

  for (genvar s = 0; s < 4; s++) begin : g_route
    assign route[s] = lookup_valid && live && (lookup_tag[7:6] == 2'(s));
  end

  assign tag_clear = lookup_valid && lookup_last && lookup_outstanding;
  assign tag_clear_tag = lookup_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_beat <= 1'b0;
      unknown_beat <= 1'b0;
      error_beat <= 1'b0;
    end else begin
      stale_beat <= lookup_valid && stale;
      unknown_beat <= lookup_valid && !lookup_outstanding;
      error_beat <= lookup_valid && (lookup_status != 2'd0);
    end
  end

  // broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_valid <= '0;
    end else begin
      near_valid <= route;
    end
  end

  wqf_clock_gate u_near_gate (
    .clk         (clk),
    .enable      (|route),
    .test_enable (scan_en),
    .gated_clk   (near_clk)
  );

  always_ff @(posedge near_clk) begin
    near_beat <= {lookup_tag[5:0], tag_read_entry[7:0], lookup_line, lookup_last, lookup_status, lookup_data};
  end

  // spare stage toward the far slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_valid <= 1'b0;
    end else begin
      far_valid <= near_valid[FAR_SLICE];
    end
  end

  wqf_clock_gate u_far_gate (
    .clk         (clk),
    .enable      (near_valid[FAR_SLICE]),
    .test_enable (scan_en),
    .gated_clk   (far_clk)
  );

  always_ff @(posedge far_clk) begin
    far_beat <= near_beat;
  end

  // slice buses
  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic [BEAT-1:0] beat;

    if (s == FAR_SLICE) begin : g_far
      assign cpl_valid[s] = far_valid;
      assign beat = far_beat;
    end else begin : g_near
      assign cpl_valid[s] = near_valid[s];
      assign beat = near_beat;
    end

    assign cpl_tag[6 * s +: 6] = beat[BEAT-1 -: 6];
    assign cpl_qp[8 * s +: 8] = beat[BEAT-7 -: 8];
    assign cpl_line[2 * s +: 2] = beat[516:515];
    assign cpl_last[s] = beat[514];
    assign cpl_status[2 * s +: 2] = beat[513:512];
    assign cpl_data[512 * s +: 512] = beat[511:0];
  end

endmodule
