module wqf_tag_table (
  input  logic        clk,

  input  logic        read,
  input  logic [7:0]  read_tag,
  output logic [63:0] read_entry,

  input  logic        write,
  input  logic [7:0]  write_tag,
  input  logic [63:0] write_entry
);

  logic [63:0] low_data;
  logic [63:0] high_data;
  logic        read_high;

  // tag[7] selects the macro
  wqf_tag_ram u_ram_low (
    .clk   (clk),
    .ren   (read && !read_tag[7]),
    .raddr (read_tag[6:0]),
    .rdata (low_data),
    .wen   (write && !write_tag[7]),
    .waddr (write_tag[6:0]),
    .wdata (write_entry)
  );

  wqf_tag_ram u_ram_high (
    .clk   (clk),
    .ren   (read && read_tag[7]),
    .raddr (read_tag[6:0]),
    .rdata (high_data),
    .wen   (write && write_tag[7]),
    .waddr (write_tag[6:0]),
    .wdata (write_entry)
  );

  always_ff @(posedge clk) begin
    if (read) begin
      read_high <= read_tag[7];
    end
  end

  assign read_entry = read_high ? high_data : low_data;

endmodule
