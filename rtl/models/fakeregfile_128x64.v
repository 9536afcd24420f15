module fakeregfile_128x64 (
  output wire [63:0] rdata_out,
  input  wire [6:0]  raddr_in,
  input  wire        ren_in,
  input  wire [63:0] wdata_in,
  input  wire [6:0]  waddr_in,
  input  wire        wen_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        wclk
);

  reg [63:0]   mem [0:127];
  reg [63:0]   rdata_q;
  reg          stuck;
  reg [2047:0] stuck_name;
  reg [2047:0] own_name;

  // a netlist escapes the flattened instance name, and a flattening tool
  // may add u_ prefixes, so names are compared without backslashes, spaces
  // and u_
  function [2047:0] plain_name(input [2047:0] name);
    integer i;
    begin
      plain_name = 2048'b0;
      i = 255;
      while (i >= 0) begin
        if (i > 0 && name[8*i +: 8] == "u" && name[8*(i-1) +: 8] == "_")
          i = i - 2;
        else begin
          if (name[8*i +: 8] != "\\" && name[8*i +: 8] != " " && name[8*i +: 8] != 8'd0)
            plain_name = {plain_name[2039:0], name[8*i +: 8]};
          i = i - 1;
        end
      end
    end
  endfunction

  // stuck-at-one on bit 3 of every word read, for the memory test
  initial begin
    stuck = 1'b0;
    stuck_name = 2048'b0;
    own_name = 2048'b0;
    $sformat(own_name, "%m");
    if ($value$plusargs("bist_stuck=%s", stuck_name))
      stuck = (plain_name(stuck_name) == plain_name(own_name));
  end

  always @(posedge wclk)
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // a read on the edge of a write to the same word returns the old word
  always @(posedge rclk)
    if (ren_in)
      rdata_q <= mem[raddr_in];

  assign rdata_out = stuck ? (rdata_q | 64'h8) : rdata_q;

endmodule
