module iso_clamp #(
  parameter int WIDTH = 1,
  parameter int ENABLES = 1
) (
  input  logic [ENABLES-1:0] iso_enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [ENABLES-1:0] pass;

  assign pass = ~iso_enable;

  // consecutive bits share an enable
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A (data_in[i]),
      .B (pass[i * ENABLES / WIDTH]),
      .Y (data_out[i])
    );
  end

endmodule
