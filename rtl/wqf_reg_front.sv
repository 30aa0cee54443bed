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
  logic core_seen;
  logic release_wait;
  logic taken;
  logic [1:0] confirm;
  logic accept;

  wqf_sync u_response_sync (
    .clk (reg_clk),
    .d   (response),
    .q   (response_seen)
  );

  // core_ready falls with rst_n, asynchronously to reg_clk. It reaches the front end only through this
  // synchronizer, so that every flop below sees one value at each edge.
  wqf_sync u_core_sync (
    .clk (reg_clk),
    .d   (core_ready),
    .q   (core_seen)
  );

  // a new access starts only once the core side has dropped its last response
  assign accept = !request && !release_wait && reg_req;

  // A core reset clears the response and its data on clk, and core_seen shows it only two or three
  // reg_clk edges after rst_n asserts. The front end therefore takes the response's data first and
  // acknowledges three edges later, if core_seen stayed high in between, so data taken after the reset
  // cleared it is never acknowledged. Otherwise the request stays up and the core carries the access
  // out after its reset.
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      release_wait <= 1'b1;
      taken <= 1'b0;
      confirm <= '0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_err <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      if (request) begin
        if (!core_seen) begin
          taken <= 1'b0;
        end else if (taken) begin
          confirm <= confirm + 1'b1;
          if (confirm == 2'd2) begin
            request <= 1'b0;
            release_wait <= 1'b1;
            taken <= 1'b0;
            reg_ack <= 1'b1;
          end
        end else if (response_seen) begin
          taken <= 1'b1;
          confirm <= '0;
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
