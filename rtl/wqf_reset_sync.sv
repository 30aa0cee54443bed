module wqf_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1;

  // asynchronous assertion, synchronous release; these two flops stay out of scan
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      rst_out_n <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      rst_out_n <= stage1;
    end
  end

endmodule
