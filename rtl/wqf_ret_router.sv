module wqf_ret_router #(
  parameter int RET_CREDITS = 8
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       ret_valid,
  input  logic [9:0] ret_qpn,
  input  logic [2:0] ret_count,
  output logic       ret_credit,

  input  logic [3:0] hold,

  output logic [3:0] retire_valid,
  output logic [3:0] retire_drop,
  output logic [7:0] retire_qp,
  output logic [2:0] retire_count
);

  logic        input_valid;
  logic [9:0]  input_qpn;
  logic [2:0]  input_count;
  logic [12:0] message;
  logic        empty;
  logic        unused_full;
  logic [$clog2(RET_CREDITS + 1) - 1:0] unused_count;
  logic [1:0]  slice;

  // retire input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ret_valid) begin
      input_qpn <= ret_qpn;
      input_count <= ret_count;
    end
  end

  // one entry for each credit, so a push always finds room
  wqf_fifo #(
    .WIDTH (13),
    .DEPTH (RET_CREDITS)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (input_valid),
    .push_data ({input_qpn, input_count}),
    .pop       (!empty),
    .pop_data  (message),
    .empty     (empty),
    .full      (unused_full),
    .count     (unused_count)
  );

  assign slice = message[12:11];

  // route to the slice, or drop while it is held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= '0;
      retire_drop <= '0;
      retire_qp <= '0;
      retire_count <= '0;
      ret_credit <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        retire_valid[s] <= !empty && (slice == 2'(s)) && !hold[s];
        retire_drop[s] <= !empty && (slice == 2'(s)) && hold[s];
      end
      if (!empty) begin
        retire_qp <= message[10:3];
        retire_count <= message[2:0];
      end
      ret_credit <= !empty;
    end
  end

endmodule
