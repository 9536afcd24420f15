module bin_state_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [4:0]  read_addr,
  output logic [45:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_addr,
  input  logic [45:0] write_data,
  input  logic        bist_select,
  input  logic        bist_read_enable,
  input  logic [4:0]  bist_read_addr,
  input  logic        bist_write_enable,
  input  logic [4:0]  bist_write_addr,
  input  logic [45:0] bist_write_data
);

  logic        macro_read_enable;
  logic [4:0]  macro_read_addr;
  logic        macro_write_enable;
  logic [4:0]  macro_write_addr;
  logic [45:0] macro_write_data;

  assign macro_read_enable = bist_select ? bist_read_enable : read_enable;
  assign macro_read_addr = bist_select ? bist_read_addr : read_addr;
  assign macro_write_enable = bist_select ? bist_write_enable : write_enable;
  assign macro_write_addr = bist_select ? bist_write_addr : write_addr;
  assign macro_write_data = bist_select ? bist_write_data : write_data;

  fakeregfile_32x46 u_macro (
    .rdata_out (read_data),
    .raddr_in  (macro_read_addr),
    .ren_in    (macro_read_enable),
    .wdata_in  (macro_write_data),
    .waddr_in  (macro_write_addr),
    .wen_in    (macro_write_enable),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

endmodule
