module wqf_count_array (
  input  logic       clk,

  input  logic [7:0] retire_qp,
  output logic [3:0] retire_count,
  input  logic [7:0] load_qp,
  output logic [3:0] load_count,

  input  logic       store,
  input  logic [7:0] store_qp,
  input  logic [3:0] store_count
);

  function automatic logic [255:0] decode(input logic [7:0] index);
    logic [15:0] high;
    logic [15:0] low;
    high = 16'd1 << index[7:4];
    low = 16'd1 << index[3:0];
    for (int i = 0; i < 256; i++) begin
      decode[i] = high[i / 16] && low[i % 16];
    end
  endfunction

  logic [3:0]   count [256];
  logic [255:0] store_select;

  assign retire_count = count[retire_qp];
  assign load_count = count[load_qp];
  assign store_select = store ? decode(store_qp) : '0;

  // no reset: the counts are cleared with the context words after reset
  always_ff @(posedge clk) begin
    for (int q = 0; q < 256; q++) begin
      if (store_select[q]) begin
        count[q] <= store_count;
      end
    end
  end

endmodule
