module wqf_req_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [5:0]  push_tag,
  input  logic [7:0]  push_qp,
  input  logic [63:0] push_addr,
  input  logic [8:0]  push_len,
  output logic        place_free,

  input  logic        req_credit,
  output logic        req_valid,
  output logic [5:0]  req_tag,
  output logic [7:0]  req_qp,
  output logic [63:0] req_addr,
  output logic [8:0]  req_len
);

  localparam int WIDTH = 87;

  logic [WIDTH-1:0] push_data;
  logic [WIDTH-1:0] head_data;
  logic [WIDTH-1:0] send_data;
  logic             empty;
  logic             full;
  logic             count;
  logic [1:0]       credits;
  logic             send;
  logic             output_clk;

  assign push_data = {push_tag, push_qp, push_addr, push_len};
  assign send = (credits != 2'd0) && (push || !empty);
  assign send_data = empty ? push_data : head_data;
  assign place_free = !full;

  // an empty queue with a credit sends the request in the cycle it is made
  wqf_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (1)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push && !(empty && send)),
    .push_data (push_data),
    .pop       (send && !empty),
    .pop_data  (head_data),
    .empty     (empty),
    .full      (full),
    .count     (count)
  );

  // request credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'd2;
    end else begin
      credits <= credits - {1'b0, send} + {1'b0, req_credit};
    end
  end

  // output registers
  wqf_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= send;
    end
  end

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      {req_tag, req_qp, req_addr, req_len} <= '0;
    end else begin
      {req_tag, req_qp, req_addr, req_len} <= send_data;
    end
  end

endmodule
