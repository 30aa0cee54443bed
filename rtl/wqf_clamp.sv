module wqf_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic pass;

  // explicit cells keep the names that the off-mode case analysis points at
  INVx2_ASAP7_75t_R u_pass (
    .A (enable),
    .Y (pass)
  );

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A (data_in[i]),
      .B (pass),
      .Y (data_out[i])
    );
  end

endmodule
