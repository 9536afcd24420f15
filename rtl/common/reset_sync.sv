module reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic rst_n,
  output logic port_rst_n
);

  logic first_stage_n;
  logic second_stage_n;
  logic port_stage_n;

  always_ff @(posedge clk) begin
    first_stage_n <= reset_pin_n;
    second_stage_n <= first_stage_n;
  end

  // the copy for the port handshakes falls with the reset and rises a cycle after it, so synthesis keeps
  // it apart from the large reset tree
  always_ff @(posedge clk) begin
    port_stage_n <= first_stage_n & second_stage_n;
  end

  // scan controls the reset directly from the pin
  assign rst_n = test_mode ? reset_pin_n : second_stage_n;
  assign port_rst_n = test_mode ? reset_pin_n : port_stage_n;

endmodule
