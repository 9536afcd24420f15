module bist_tb;

  localparam realtime CORE_HALF = 0.588ns;
  localparam int PATIENCE = 20000;

  logic clk_core;
  logic clk_ctl;
  logic rst_core_n;
  logic rst_ctl_n;
  int   cycle;

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // both clocks rise in the same step, so neither domain sees the other's new values early
  initial begin
    cycle = 0;
    clk_core = 1'b0;
    clk_ctl = 1'b0;
    forever begin
      #(CORE_HALF);
      clk_core = 1'b1;
      if (cycle % 2 == 0) clk_ctl = 1'b1;
      #(CORE_HALF);
      clk_core = 1'b0;
      if (cycle % 2 == 1) clk_ctl = 1'b0;
      cycle++;
    end
  end

`ifdef BIST_TOP_LEVEL
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] BIST_FAIL0 = 12'h030;
  localparam logic [11:0] BIST_FAIL1 = 12'h034;
  localparam int BIST_DONE = 5;
  localparam int BIST_REFUSED = 6;
  localparam int CORE_READY = 8;

  logic        ctl_awvalid;
  logic        ctl_awready;
  logic [11:0] ctl_awaddr;
  logic        ctl_wvalid;
  logic        ctl_wready;
  logic [31:0] ctl_wdata;
  logic        ctl_bvalid;
  logic        ctl_bready;
  logic [1:0]  ctl_bresp;
  logic        ctl_arvalid;
  logic        ctl_arready;
  logic [11:0] ctl_araddr;
  logic        ctl_rvalid;
  logic        ctl_rready;
  logic [31:0] ctl_rdata;
  logic [1:0]  ctl_rresp;

  bin_writer dut (
    .clk_core    (clk_core),
    .clk_ctl     (clk_ctl),
    .clk_test    (1'b0),
    .rst_core_n  (rst_core_n),
    .rst_ctl_n   (rst_ctl_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (34'd0),
    .scan_out    (),
    .prim_valid  (1'b0),
    .prim_data   (96'd0),
    .prim_ready  (),
    .axi_awvalid (),
    .axi_awready (1'b1),
    .axi_awaddr  (),
    .axi_awlen   (),
    .axi_awsize  (),
    .axi_awburst (),
    .axi_wvalid  (),
    .axi_wready  (1'b1),
    .axi_wdata   (),
    .axi_wstrb   (),
    .axi_wlast   (),
    .axi_bvalid  (1'b0),
    .axi_bready  (),
    .axi_bresp   (2'd0),
    .ctl_awvalid (ctl_awvalid),
    .ctl_awready (ctl_awready),
    .ctl_awaddr  (ctl_awaddr),
    .ctl_wvalid  (ctl_wvalid),
    .ctl_wready  (ctl_wready),
    .ctl_wdata   (ctl_wdata),
    .ctl_wstrb   (4'hf),
    .ctl_bvalid  (ctl_bvalid),
    .ctl_bready  (ctl_bready),
    .ctl_bresp   (ctl_bresp),
    .ctl_arvalid (ctl_arvalid),
    .ctl_arready (ctl_arready),
    .ctl_araddr  (ctl_araddr),
    .ctl_rvalid  (ctl_rvalid),
    .ctl_rready  (ctl_rready),
    .ctl_rdata   (ctl_rdata),
    .ctl_rresp   (ctl_rresp),
    .ctl_irq     ()
  );

  // control port: inputs change after falling core edges, outputs are taken at rising control edges
  task automatic ctl_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    bit response_done;
    address_done = 0;
    data_done = 0;
    response_done = 0;
    ctl_awvalid = 1'b1;
    ctl_awaddr = address;
    ctl_wvalid = 1'b1;
    ctl_wdata = data;
    ctl_bready = 1'b1;
    while (!response_done) begin
      @(posedge clk_ctl);
      if (ctl_bvalid === 1'b1 && address_done && data_done) begin
        response_done = 1;
        if (ctl_bresp !== 2'b00) $display("bist: write of %h to %h answered %b", data, address, ctl_bresp);
      end
      if (ctl_awvalid && ctl_awready === 1'b1) address_done = 1;
      if (ctl_wvalid && ctl_wready === 1'b1) data_done = 1;
      @(negedge clk_core);
      if (address_done) ctl_awvalid = 1'b0;
      if (data_done) ctl_wvalid = 1'b0;
      if (response_done) ctl_bready = 1'b0;
      if (cycle > PATIENCE) break;
    end
  endtask

  task automatic ctl_read(input logic [11:0] address, output logic [31:0] data);
    bit address_done;
    bit data_done;
    address_done = 0;
    data_done = 0;
    data = 'x;
    ctl_arvalid = 1'b1;
    ctl_araddr = address;
    ctl_rready = 1'b1;
    while (!data_done) begin
      @(posedge clk_ctl);
      if (ctl_rvalid === 1'b1 && address_done) begin
        data_done = 1;
        data = ctl_rdata;
        if (ctl_rresp !== 2'b00) $display("bist: read of %h answered %b", address, ctl_rresp);
      end
      if (ctl_arvalid && ctl_arready === 1'b1) address_done = 1;
      @(negedge clk_core);
      if (address_done) ctl_arvalid = 1'b0;
      if (data_done) ctl_rready = 1'b0;
      if (cycle > PATIENCE) break;
    end
  endtask

  task automatic wait_status(input int bit_index, output logic [31:0] status);
    do begin
      wait_cycles(8);
      ctl_read(STATUS, status);
    end while (status[bit_index] !== 1'b1 && cycle <= PATIENCE);
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] fail_low;
    logic [31:0] fail_high;
    int          started;
    ctl_awvalid = 1'b0;
    ctl_wvalid = 1'b0;
    ctl_bready = 1'b0;
    ctl_arvalid = 1'b0;
    ctl_rready = 1'b0;
    ctl_awaddr = 12'd0;
    ctl_araddr = 12'd0;
    ctl_wdata = 32'd0;

    // the design's assertions wait for the reset, because a reset that is
    // still unknown does not disable them
    $assertoff(0, dut);
    rst_core_n = 1'b0;
    rst_ctl_n = 1'b0;
    wait_cycles(20);
    $asserton(0, dut);
    rst_core_n = 1'b1;
    rst_ctl_n = 1'b1;

    wait_status(CORE_READY, status);
    started = cycle;
    ctl_write(CTRL, 32'h2);
    wait_status(BIST_DONE, status);
    ctl_read(BIST_FAIL0, fail_low);
    ctl_read(BIST_FAIL1, fail_high);
    if (cycle > PATIENCE) $display("bist: no result after %0d cycles, STATUS %h", PATIENCE, status);
    else $display("bist: done in %0d cycles, STATUS %h, fail bits %h", cycle - started, status,
                  {fail_high, fail_low});
    $finish;
  end
`else
  logic       bist_start;
  logic       bist_done;
  logic [7:0] bist_fail;
  logic       cmd_idle;

  bin_slice dut (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .cmd_slice      (3'd5),
    .bc_valid       (1'b0),
    .bc_data        (44'd0),
    .bc_credit      (),
    .fl_valid       (1'b0),
    .fl_chunk       (14'd0),
    .fl_credit      (),
    .fl_starve      (1'b0),
    .dr_valid       (),
    .dr_data        (),
    .dr_addr        (),
    .dr_mask        (),
    .dr_last        (),
    .dr_credit      (1'b0),
    .cmd_flush      (1'b0),
    .cmd_flush_done (),
    .cmd_idle       (cmd_idle),
    .cmd_dropped    (),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       ()
  );

  initial begin
    int started;
    bist_start = 1'b0;
    rst_core_n = 1'b0;
    rst_ctl_n = 1'b0;
    wait_cycles(8);
    rst_core_n = 1'b1;
    while (cmd_idle !== 1'b1 && cycle <= PATIENCE) wait_cycles(1);
    started = cycle;
    bist_start = 1'b1;
    wait_cycles(1);
    bist_start = 1'b0;
    while (bist_done !== 1'b1 && cycle <= PATIENCE) wait_cycles(1);
    if (cycle > PATIENCE) $display("bist: no result after %0d cycles", PATIENCE);
    else $display("bist: done in %0d cycles, fail bits %h", cycle - started, bist_fail);
    $finish;
  end
`endif

endmodule
