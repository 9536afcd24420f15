module group_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [3:0]  write_halfwords,
  input  logic        bist_select,
  input  logic        bist_read_enable,
  input  logic [6:0]  bist_read_addr,
  input  logic        bist_write_enable,
  input  logic [6:0]  bist_write_addr,
  input  logic [63:0] bist_write_data
);

  logic        macro_read_enable;
  logic [6:0]  macro_read_addr;
  logic        macro_write_enable;
  logic [6:0]  macro_write_addr;
  logic [63:0] macro_write_data;
  logic [63:0] macro_write_mask;

  assign macro_read_enable = bist_select ? bist_read_enable : read_enable;
  assign macro_read_addr = bist_select ? bist_read_addr : read_addr;
  assign macro_write_enable = bist_select ? bist_write_enable : write_enable;
  assign macro_write_addr = bist_select ? bist_write_addr : write_addr;
  assign macro_write_data = bist_select ? bist_write_data : write_data;

  // halfword mask to bit mask
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      macro_write_mask[16*i +: 16] = {16{bist_select | write_halfwords[i]}};
    end
  end

  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (macro_read_addr),
    .ren_in    (macro_read_enable),
    .wdata_in  (macro_write_data),
    .waddr_in  (macro_write_addr),
    .wen_in    (macro_write_enable),
    .wmask_in  (macro_write_mask),
    .rclk      (clk),
    .wclk      (clk)
  );

endmodule
