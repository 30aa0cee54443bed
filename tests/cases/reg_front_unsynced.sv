module wqf_reg_front (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        core_ready,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_err,

  output logic        request,
  output logic        write,
  output logic [11:0] addr,
  output logic [31:0] wdata,
  input  logic        response,
  input  logic [31:0] response_rdata,
  input  logic        response_err
);

  logic response_seen;
  logic release_wait;
  logic accept;

  wqf_sync u_response_sync (
    .clk (reg_clk),
    .d   (response),
    .q   (response_seen)
  );

  // a new access starts only once the core side has dropped its last response
  assign accept = !request && !release_wait && reg_req;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      release_wait <= 1'b1;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_err <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      if (request) begin
        if (response_seen && core_ready) begin
          request <= 1'b0;
          release_wait <= 1'b1;
          reg_ack <= 1'b1;
          reg_rdata <= response_rdata;
          reg_err <= response_err;
        end
      end else if (release_wait) begin
        if (!response_seen) begin
          release_wait <= 1'b0;
        end
      end else if (reg_req) begin
        request <= 1'b1;
      end
    end
  end

  // request fields have no reset, so an abandoned access never sees them change under it
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      write <= reg_write;
      addr <= reg_addr;
      wdata <= reg_wdata;
    end
  end

endmodule
