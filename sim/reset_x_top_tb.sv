`timescale 1ns/1ps

module reset_x_top_tb;

  `include "top_driver.svh"
  `include "slice_probes.svh"

  // hreq_valid, hcpl_ready, wqe_valid, ret_credit, reg_ack, reg_err, then the slice probes
  localparam int TOP_PROBES = 6;
  localparam int PROBES = TOP_PROBES + SLICE_PROBES;
  localparam int SETTLE = 4;

  int samples [PROBES];
  int unknown [PROBES];

  initial begin
    for (int index = 0; index < PROBES; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
    end
  end

  function automatic void probe(input int index, input logic value);
    samples[index]++;
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown[index]++;
      if (unknown[index] == 1) $display("XCTRL %0d %0.3f %b", index, $realtime, value);
    end
  endfunction

  function automatic bit checking();
    return core_release_cycle >= 0 && cycle >= core_release_cycle + SETTLE;
  endfunction

  always @(negedge clk) begin
    if (checking()) begin
      probe(0, hreq_valid);
      probe(1, hcpl_ready);
      probe(2, wqe_valid);
      probe(3, ret_credit);
      for (int index = 0; index < SLICE_PROBES; index++) probe(TOP_PROBES + index, slice_probe[index]);
    end
  end

  always @(negedge reg_clk) begin
    if (reg_release_cycle >= 0 && reg_cycle >= reg_release_cycle + SETTLE) begin
      probe(4, reg_ack);
      probe(5, reg_err);
    end
  end

  // give up on a time-out or once the traffic has clearly failed
  initial begin
    fork
      #(30000) error("time-out");
      wait (errors >= 10);
    join_any
    finish();
  end

  task automatic finish();
    for (int index = 0; index < PROBES; index++) begin
      $display("XCOUNT %0d samples %0d unknown %0d", index, samples[index], unknown[index]);
    end
    $display("DONE errors %0d", errors);
    $finish;
  endtask

  initial begin
    start();
    phase("traffic");
    reg_read_check(ID, 32'h5751_0100);
    set_db_base();
    power_up(4'b0001);
    enable_slice(0);
    wait_wqe(0, 6000);
    repeat (20) @(posedge clk);
    finish();
  end

`ifdef EXPLAIN
  `include "explain.svh"
`endif
`ifdef ONSET
  `include "onset.svh"
`endif

endmodule
