// Test clock select, built from kit cells so that its output pin has a fixed name
module clock_mux (
  input  logic select,
  input  logic clk_when_high,
  input  logic clk_when_low,
  output logic clk_out
);

  logic select_n;

  INVx1_ASAP7_75t_R u_inv (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R u_ao (
    .A1(select),
    .A2(clk_when_high),
    .B1(select_n),
    .B2(clk_when_low),
    .Y(clk_out)
  );

endmodule
