`timescale 1ns/1ps

module power_x_tb;

  `include "top_driver.svh"
  `include "power_state.svh"

  bit rail_x;
  bit checking = 1'b0;
  string step = "before";
  bit [FLOPS-1:0] flop_known;
  bit [FLOPS-1:0] flop_seen;
  bit [FLOPS-1:0] flop_reported;
  bit [OUTPUTS-1:0] output_known;
  bit [OUTPUTS-1:0] output_seen;
  bit [OUTPUTS-1:0] output_reported;

  initial rail_x = !$test$plusargs("no_force");

  localparam int WIDEST = FLOPS > OUTPUTS ? FLOPS : OUTPUTS;

  function automatic int unknown_count(input bit [WIDEST-1:0] known, input int width);
    int count;
    count = 0;
    for (int index = 0; index < width; index++) count += !known[index];
    return count;
  endfunction

  // once a top flop or output has been 0 or 1 after the first rail drop, it must never be unknown again
  always @(negedge clk) begin
    flop_known = flop_state | ~flop_state;
    output_known = output_state | ~output_state;
    if (checking) begin
      if ((flop_seen & ~flop_known & ~flop_reported) != '0) begin
        for (int index = 0; index < FLOPS; index++) begin
          if (flop_seen[index] && !flop_known[index] && !flop_reported[index]) begin
            $display("XFLOP %0d %0.3f %0s %b", index, $realtime, step, flop_state[index]);
          end
        end
        flop_reported |= flop_seen & ~flop_known;
      end
      if ((output_seen & ~output_known & ~output_reported) != '0) begin
        for (int index = 0; index < OUTPUTS; index++) begin
          if (output_seen[index] && !output_known[index] && !output_reported[index]) begin
            $display("XOUT %0d %0.3f %0s %b", index, $realtime, step, output_state[index]);
          end
        end
        output_reported |= output_seen & ~output_known;
      end
      flop_seen |= flop_known;
      output_seen |= output_known;
    end
  end

  task automatic begin_step(input string name);
    step = name;
    phase(name);
  endtask

  task automatic start_checking();
    flop_seen = flop_state | ~flop_state;
    output_seen = output_state | ~output_state;
    flop_reported = '0;
    output_reported = '0;
    checking = 1'b1;
    for (int index = 0; index < FLOPS; index++) if (!flop_seen[index]) $display("XINIT %0d", index);
    $display("XSTART flops %0d unknown %0d outputs %0d unknown %0d at %0.3f", FLOPS,
             unknown_count(flop_seen, FLOPS), OUTPUTS, unknown_count(output_seen, OUTPUTS), $realtime);
  endtask

  // drain, CLAMP, SLICE_RESET, then the rail drops and the outputs go unknown
  task automatic power_down(input logic [3:0] slices);
    for (int s = 0; s < 4; s++) if (slices[s]) disable_slice(s);
    wait_idle();
    write_slice_ctrl(slice_ctrl | {4'h0, slices});
    write_slice_ctrl(slice_ctrl | {slices, 4'h0});
    repeat (4) @(posedge clk);
    #(DRIVE);
    if (!checking) start_checking();
    if (rail_x) begin
      for (int s = 0; s < 4; s++) if (slices[s]) force_slice(s);
    end
  endtask

  // the rail comes back with SLICE_RESET set, which is held 16 cycles more
  task automatic rail_up(input logic [3:0] slices);
    @(posedge clk);
    #(DRIVE);
    if (rail_x) begin
      for (int s = 0; s < 4; s++) if (slices[s]) release_slice(s);
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic while_off(input logic [3:0] slices);
    logic [31:0] status;
    logic err;
    repeat (100) @(posedge clk);
    reg_read_check(ID, 32'h5751_0100);
    for (int s = 0; s < 4; s++) if (slices[s]) refused_access(256 * s);
    reg_read(SLICE_STATUS, status, err);
    if (err !== 1'b0 || (status[3:0] & slices) != 4'h0) begin
      error($sformatf("SLICE_STATUS 0x%08h with slices %b off", status, slices));
    end
    repeat (100) @(posedge clk);
  endtask

  task automatic core_reset_pulse();
    wait_idle();
    core_reset();
    repeat (40) @(posedge clk);
    reg_read_check(SLICE_CTRL, 32'h0000_00FF);
  endtask

  task automatic bring_up(input logic [3:0] slices);
    set_db_base();
    power_up(4'hF);
    for (int s = 0; s < 4; s++) if (slices[s]) enable_slice(s);
    for (int s = 0; s < 4; s++) if (slices[s]) wait_wqe(s, 6000);
  endtask

  task automatic finish();
    $display("DONE errors %0d", errors);
    $finish;
  endtask

  initial begin
    fork
      #(120000) error("time-out");
      wait (errors >= 10);
    join_any
    finish();
  end

  initial begin
    start();
    begin_step("up");
    reg_read_check(ID, 32'h5751_0100);
    bring_up(4'hF);

    begin_step("slice0_off");
    power_down(4'b0001);
    while_off(4'b0001);
    begin_step("slice0_off_core_reset");
    core_reset_pulse();
    begin_step("slice0_on");
    rail_up(4'b0001);
    bring_up(4'hF);

    begin_step("all_off");
    power_down(4'hF);
    while_off(4'hF);
    begin_step("all_off_core_reset");
    core_reset_pulse();
    begin_step("all_on");
    rail_up(4'hF);
    bring_up(4'hF);

    repeat (20) @(posedge clk);
    finish();
  end

`ifdef EXPLAIN
  `include "explain.svh"
`endif

endmodule
