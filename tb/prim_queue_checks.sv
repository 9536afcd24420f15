module prim_queue_checks #(
  parameter int DEPTH = 8,
  parameter int POINTER_BITS = 3
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic [POINTER_BITS-1:0] read_pointer
);

  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      checks_on <= 1'b1;
    end
  end

  // The head is read as entry[read_pointer], and a pointer past the last entry would read
  // past the end of the array (an unknown value in the RTL, any value in the netlist). No
  // input can take it there: the pointer resets to 0, moves only on a pop and wraps from
  // DEPTH - 1 to 0, so it stays below DEPTH whatever the traffic.
  read_in_range: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    int'(read_pointer) < DEPTH);

endmodule

bind prim_queue prim_queue_checks #(
  .DEPTH        (DEPTH),
  .POINTER_BITS (POINTER_BITS)
) u_checks (
  .clk          (clk),
  .rst_n        (rst_n),
  .read_pointer (read_pointer)
);
