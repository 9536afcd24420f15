module clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_select,
  output logic clk
);

  assign clk = test_select ? test_clk : functional_clk;

endmodule
