module reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic rst_n,
  output logic port_rst_n,
  output logic valid_rst_n
);

  logic first_stage_n;
  logic second_stage_n;
  logic port_stage_n;

  always_ff @(posedge clk) begin
    first_stage_n <= reset_pin_n;
    second_stage_n <= first_stage_n;
  end

  // the copy for the port handshakes falls with the reset and rises a cycle after it. It is taken
  // behind the second stage, because the first stage must feed nothing but the second.
  always_ff @(posedge clk) begin
    port_stage_n <= second_stage_n;
  end

  // scan controls the reset directly from the pin. The choice is built from kit cells, which synthesis
  // keeps as they stand, so that test_mode = 0 cuts the pin off from the reset tree in the functional
  // mode's case analysis; merged into the logic behind it, the pin reached the clock gates' enables.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_rst_select (
    .A1 (test_mode),
    .A2 (reset_pin_n),
    .B1 (test_mode_n),
    .B2 (second_stage_n),
    .Y  (rst_n)
  );

  AO32x1_ASAP7_75t_R u_port_rst_select (
    .A1 (test_mode_n),
    .A2 (second_stage_n),
    .A3 (port_stage_n),
    .B1 (test_mode),
    .B2 (reset_pin_n),
    .Y  (port_rst_n)
  );

  // the copy for the AXI valids is also low while the pin is low, so that they fall with the pin and
  // not two edges later, and rises with port_rst_n; in the test modes both follow the pin
  assign valid_rst_n = port_rst_n & reset_pin_n;

endmodule
