module wqf_rr_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant,
  output logic         grant_valid
);

  logic [N-1:0] priority_mask;
  logic [N-1:0] masked_request;
  logic [N-1:0] masked_grant;
  logic [N-1:0] plain_grant;

  // grant the lowest request at or above the pointer, else the lowest overall
  assign masked_request = request & priority_mask;
  assign masked_grant = masked_request & (~masked_request + 1'b1);
  assign plain_grant = request & (~request + 1'b1);
  assign grant = (masked_request != '0) ? masked_grant : plain_grant;
  assign grant_valid = (request != '0);

  // pointer moves past the granted requester
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (advance && grant_valid) begin
      priority_mask <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
