// Every task starts and ends just after a falling edge of clk_core, where the testbench
// drives its inputs, so that no input changes on an edge of either clock.

localparam int CTL_PATIENCE = 4000;

// 0 offers address and data together, 1 the address three control cycles ahead, 2 the data ahead
int ctl_skew;

// buses carry other values outside their handshakes, so that a slave must take them at the handshake
task automatic ctl_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf,
                         input logic [1:0] expected = 2'b00);
  bit address_done;
  bit data_done;
  bit response_done;
  int waited;
  address_done = 0;
  data_done = 0;
  response_done = 0;
  waited = 0;
  ctl_awvalid = ctl_skew != 2;
  ctl_awaddr = address;
  ctl_wvalid = ctl_skew != 1;
  ctl_wdata = data;
  ctl_wstrb = strobe;
  ctl_bready = 1;
  while (!response_done) begin
    @(posedge clk_ctl);
    if (ctl_bvalid && ctl_bready && address_done && data_done) begin
      response_done = 1;
      if (ctl_bresp !== expected) begin
        fail($sformatf("write of %h to %h answered %0d, expected %0d", data, address, ctl_bresp, expected));
      end
    end
    if (ctl_awvalid && ctl_awready) address_done = 1;
    if (ctl_wvalid && ctl_wready) data_done = 1;
    @(negedge clk_core);
    if (address_done) begin
      ctl_awvalid = 0;
      ctl_awaddr = ~address;
    end
    if (data_done) begin
      ctl_wvalid = 0;
      ctl_wdata = ~data;
      ctl_wstrb = ~strobe;
    end
    if (waited == 3 && ctl_skew == 1 && !data_done) ctl_wvalid = 1;
    if (waited == 3 && ctl_skew == 2 && !address_done) ctl_awvalid = 1;
    if (response_done) ctl_bready = 0;
    if (++waited > CTL_PATIENCE) begin
      fail($sformatf("write to %h not completed after %0d control cycles", address, CTL_PATIENCE));
      ctl_awvalid = 0;
      ctl_wvalid = 0;
      ctl_bready = 0;
      break;
    end
  end
endtask

task automatic ctl_read(input logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = 2'b00);
  bit address_done;
  bit data_done;
  int waited;
  address_done = 0;
  data_done = 0;
  waited = 0;
  data = 'x;
  ctl_arvalid = 1;
  ctl_araddr = address;
  ctl_rready = 1;
  while (!data_done) begin
    @(posedge clk_ctl);
    if (ctl_rvalid && ctl_rready && address_done) begin
      data_done = 1;
      data = ctl_rdata;
      if (ctl_rresp !== expected) begin
        fail($sformatf("read of %h answered %0d, expected %0d", address, ctl_rresp, expected));
      end
    end
    if (ctl_arvalid && ctl_arready) address_done = 1;
    @(negedge clk_core);
    if (address_done) begin
      ctl_arvalid = 0;
      ctl_araddr = ~address;
    end
    if (data_done) ctl_rready = 0;
    if (++waited > CTL_PATIENCE) begin
      fail($sformatf("read of %h not completed after %0d control cycles", address, CTL_PATIENCE));
      ctl_arvalid = 0;
      ctl_rready = 0;
      break;
    end
  end
endtask

task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = '1);
  logic [31:0] data;
  ctl_read(address, data);
  if ((data & mask) !== (value & mask)) begin
    fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, value, mask));
  end
endtask

task automatic read_status(output logic [31:0] status);
  ctl_read(STATUS, status);
endtask

// waits until STATUS shows the bit at the level, polling every few cycles
task automatic wait_status(input int bit_index, input bit level, input int patience, input string what);
  logic [31:0] status;
  int started;
  started = cycle;
  forever begin
    read_status(status);
    if (status[bit_index] === level) break;
    if (cycle - started > patience) begin
      fail($sformatf("%s: STATUS %h after %0d cycles", what, status, patience));
      break;
    end
    repeat (8) @(negedge clk_core);
  end
endtask
