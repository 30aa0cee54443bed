`timescale 1ns/1ps

module reg_reset_tb;

  `include "reg_reset_loads.svh"

  localparam real CLK_PERIOD = 1.0;
  localparam real REG_PERIOD = 4.0;
  localparam real REG_PHASE = 0.37;
  localparam real DRIVE = 0.1;
  localparam real SKEW = 0.05;
  localparam int CORE_LOW = 16;
  localparam int RESET_EDGES = 3;
  localparam int TIMEOUT = 200;
  localparam int ACCESSES = 4;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] SWEEP_GAP = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h5751_0100;

  logic             clk;
  logic             rst_n;
  logic             reg_clk;
  logic             rst_reg_n;
  logic             reg_req;
  logic             reg_ack;
  logic             reg_write;
  logic [11:0]      reg_addr;
  logic [31:0]      reg_wdata;
  logic [31:0]      reg_rdata;
  logic             reg_err;
  logic [LOADS-1:0] core_ready_load;

  reg_reset_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .rst_reg_n       (rst_reg_n),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_err         (reg_err),
    .core_ready_load (core_ready_load)
  );

  int reset_edge = 0;
  logic [LOADS-1:0] late = '0;

  initial begin
    if (!$value$plusargs("edge=%d", reset_edge)) reset_edge = 0;
    if (!$value$plusargs("late=%b", late)) late = '0;
  end

  // rst_n falls SKEW before the chosen edge, and each load sees core_ready fall before it or after it
  for (genvar index = 0; index < LOADS; index++) begin : g_load
    always @(dut.core_ready) begin
      if (late[index]) core_ready_load[index] <= #(2 * SKEW) dut.core_ready;
      else core_ready_load[index] <= dut.core_ready;
    end
  end

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_PHASE);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  function automatic void rule(input string tag, input string detail);
    $display("RULE %0s %0s at %0.3f ns", tag, detail, $realtime);
  endfunction

  // acknowledge monitor
  int pending = -1;
  int request_edges = 0;
  int acknowledged [ACCESSES];
  logic [31:0] ack_rdata [ACCESSES];
  logic ack_err [ACCESSES];
  bit ack_before = 0;
  bit checking = 0;
  event reset_start;
  int reset_edges = -1;
  int reset_acks = 0;

  initial for (int index = 0; index < ACCESSES; index++) acknowledged[index] = 0;

  always @(posedge reg_clk) begin
    request_edges++;
    if (reset_edges >= 0 && rst_n === 1'b0) reset_edges++;
  end

  always @(negedge reg_clk) begin
    if (checking && $isunknown(reg_ack)) rule("unknown", $sformatf("reg_ack %b", reg_ack));
    if (reg_ack === 1'b1) begin
      if (ack_before) rule("long", $sformatf("while access %0d was pending", pending));
      if (rst_n === 1'b0) begin
        reset_acks++;
        if (reset_edges > RESET_EDGES) rule("late", $sformatf("rose at edge %0d of the reset", reset_edges));
        if (reset_acks > 1) rule("late", "a second acknowledge in one core reset");
      end
      if (pending < 0) begin
        rule("unrequested", "reg_ack with reg_req low");
      end else begin
        if ($isunknown(reg_rdata) || $isunknown(reg_err)) begin
          rule("unknown", $sformatf("access %0d data %h err %b", pending, reg_rdata, reg_err));
        end
        $display("ACK %0d EDGE %0d DATA %h ERR %b", pending, request_edges, reg_rdata, reg_err);
        acknowledged[pending]++;
        ack_rdata[pending] = reg_rdata;
        ack_err[pending] = reg_err;
        pending = -1;
      end
    end
    ack_before = reg_ack === 1'b1;
  end

  // master, with the next access in the cycle after the acknowledge
  task automatic access(input int number, input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    int waited;
    @(posedge reg_clk);
    #(DRIVE);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    pending = number;
    request_edges = 0;
    if (number == 1) -> reset_start;
    waited = 0;
    while (acknowledged[number] == 0 && waited < TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (acknowledged[number] == 0) begin
      rule("unacknowledged", $sformatf("access %0d in %0d reg_clk cycles", number, TIMEOUT));
      pending = -1;
    end
  endtask

  // core reset, counted in reg_clk edges from the request of access 1
  initial begin
    @(reset_start);
    if (reset_edge > 0) begin
      #(reset_edge * REG_PERIOD - SKEW - DRIVE);
      rst_n = 1'b0;
      reset_edges = 0;
      repeat (CORE_LOW) @(posedge clk);
      #(0.3 * CLK_PERIOD);
      rst_n = 1'b1;
    end
  end

  initial begin
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    fork
      begin
        repeat (CORE_LOW) @(posedge clk);
        #(0.3 * CLK_PERIOD);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge reg_clk);
        #(0.9);
        rst_reg_n = 1'b1;
      end
    join
    repeat (8) @(posedge reg_clk);
    checking = 1;

    access(0, 1'b1, SWEEP_GAP, 32'h40);
    access(1, 1'b0, ID, 32'h0);
    access(2, 1'b1, SWEEP_GAP, 32'h80);
    access(3, 1'b0, SWEEP_GAP, 32'h0);
    @(posedge reg_clk);
    #(DRIVE);
    reg_req = 1'b0;
    repeat (40) @(posedge reg_clk);

    if (acknowledged[1] && (ack_rdata[1] !== ID_VALUE || ack_err[1] !== 1'b0)) begin
      rule("data", $sformatf("reg_rdata %h reg_err %b", ack_rdata[1], ack_err[1]));
    end
    for (int index = 0; index < ACCESSES; index++) begin
      if (acknowledged[index] && ack_err[index] !== 1'b0) rule("error", $sformatf("access %0d", index));
    end
    if (acknowledged[3] && ack_rdata[3] !== 32'h80) begin
      rule("lost", $sformatf({"access 3 reads 0x%h after access 2 wrote 0x00000080, access 2 acknowledged with ",
                              "reg_rdata 0x%h"}, ack_rdata[3], ack_rdata[2]));
    end
    $display("DONE");
    $finish;
  end

endmodule
