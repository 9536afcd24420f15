module xreset_tb;

  localparam realtime CORE_HALF = 0.588ns;

  // the first resets are judged from this core cycle on
  localparam int CHECK_FROM = 12;

  logic clk_core;
  logic clk_ctl;
  logic rst_core_n;
  logic rst_ctl_n;
  int   cycle;
  int   checks;
  int   unknown;
  bit   checking;
  string reported [string];

  task automatic expect_known(input string name, input logic [7:0] value);
    checks++;
    if ($isunknown(value)) begin
      unknown++;
      if (!reported.exists(name)) begin
        reported[name] = "";
        $display("xreset: unknown %s from cycle %0d", name, cycle);
      end
    end
  endtask

`ifdef XRESET_TOP_LEVEL
  logic         prim_ready;
  logic         axi_awvalid;
  logic         axi_wvalid;
  logic         axi_bready;
  logic         ctl_awready;
  logic         ctl_wready;
  logic         ctl_arready;
  logic         ctl_bvalid;
  logic         ctl_rvalid;
  logic         ctl_irq;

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
    .prim_ready  (prim_ready),
    .axi_awvalid (axi_awvalid),
    .axi_awready (1'b0),
    .axi_awaddr  (),
    .axi_awlen   (),
    .axi_awsize  (),
    .axi_awburst (),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (1'b0),
    .axi_wdata   (),
    .axi_wstrb   (),
    .axi_wlast   (),
    .axi_bvalid  (1'b0),
    .axi_bready  (axi_bready),
    .axi_bresp   (2'd0),
    .ctl_awvalid (1'b0),
    .ctl_awready (ctl_awready),
    .ctl_awaddr  (12'd0),
    .ctl_wvalid  (1'b0),
    .ctl_wready  (ctl_wready),
    .ctl_wdata   (32'd0),
    .ctl_wstrb   (4'd0),
    .ctl_bvalid  (ctl_bvalid),
    .ctl_bready  (1'b0),
    .ctl_bresp   (),
    .ctl_arvalid (1'b0),
    .ctl_arready (ctl_arready),
    .ctl_araddr  (12'd0),
    .ctl_rvalid  (ctl_rvalid),
    .ctl_rready  (1'b0),
    .ctl_rdata   (),
    .ctl_rresp   (),
    .ctl_irq     (ctl_irq)
  );

  `define SLICE_CONTROLS(index) \
    expect_known(`"u_slice``index.bc_credit`", dut.u_slice``index.bc_credit); \
    expect_known(`"u_slice``index.fl_credit`", dut.u_slice``index.fl_credit); \
    expect_known(`"u_slice``index.dr_valid`", dut.u_slice``index.dr_valid); \
    expect_known(`"u_slice``index.cmd_flush_done`", dut.u_slice``index.cmd_flush_done); \
    expect_known(`"u_slice``index.cmd_idle`", dut.u_slice``index.cmd_idle); \
    expect_known(`"u_slice``index.cmd_dropped`", dut.u_slice``index.cmd_dropped); \
    expect_known(`"u_slice``index.bist_done`", dut.u_slice``index.bist_done);

  task automatic check_controls();
    expect_known("prim_ready", prim_ready);
    expect_known("axi_awvalid", axi_awvalid);
    expect_known("axi_wvalid", axi_wvalid);
    expect_known("axi_bready", axi_bready);
    expect_known("ctl_awready", ctl_awready);
    expect_known("ctl_wready", ctl_wready);
    expect_known("ctl_arready", ctl_arready);
    expect_known("ctl_bvalid", ctl_bvalid);
    expect_known("ctl_rvalid", ctl_rvalid);
    expect_known("ctl_irq", ctl_irq);
    `SLICE_CONTROLS(0)
    `SLICE_CONTROLS(1)
    `SLICE_CONTROLS(2)
    `SLICE_CONTROLS(3)
    `SLICE_CONTROLS(4)
    `SLICE_CONTROLS(5)
    `SLICE_CONTROLS(6)
    `SLICE_CONTROLS(7)
  endtask

  // resets of both domains, then the core alone, then the control port alone
  task automatic reset_sequence();
    rst_core_n = 1'b0;
    rst_ctl_n = 1'b0;
    wait_cycles(20);
    rst_core_n = 1'b1;
    rst_ctl_n = 1'b1;
    wait_cycles(120);
    rst_core_n = 1'b0;
    wait_cycles(8);
    rst_core_n = 1'b1;
    wait_cycles(120);
    rst_ctl_n = 1'b0;
    wait_cycles(16);
    rst_ctl_n = 1'b1;
    wait_cycles(120);
  endtask
`else
  logic       bc_credit;
  logic       fl_credit;
  logic       dr_valid;
  logic       cmd_flush_done;
  logic       cmd_idle;
  logic [2:0] cmd_dropped;
  logic       bist_done;

  bin_slice dut (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .cmd_slice      (3'd5),
    .bc_valid       (1'b0),
    .bc_data        (44'd0),
    .bc_credit      (bc_credit),
    .fl_valid       (1'b0),
    .fl_chunk       (14'd0),
    .fl_credit      (fl_credit),
    .fl_starve      (1'b0),
    .dr_valid       (dr_valid),
    .dr_data        (),
    .dr_addr        (),
    .dr_mask        (),
    .dr_last        (),
    .dr_credit      (1'b0),
    .cmd_flush      (1'b0),
    .cmd_flush_done (cmd_flush_done),
    .cmd_idle       (cmd_idle),
    .cmd_dropped    (cmd_dropped),
    .bist_start     (1'b0),
    .bist_done      (bist_done),
    .bist_fail      (),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       ()
  );

  task automatic check_controls();
    expect_known("bc_credit", bc_credit);
    expect_known("fl_credit", fl_credit);
    expect_known("dr_valid", dr_valid);
    expect_known("cmd_flush_done", cmd_flush_done);
    expect_known("cmd_idle", cmd_idle);
    expect_known("cmd_dropped", cmd_dropped);
    expect_known("bist_done", bist_done);
  endtask

  // the slice's reset is synchronous and comes registered from the top
  task automatic reset_sequence();
    rst_core_n = 1'b0;
    rst_ctl_n = 1'b0;
    wait_cycles(8);
    rst_core_n = 1'b1;
    wait_cycles(120);
    rst_core_n = 1'b0;
    wait_cycles(8);
    rst_core_n = 1'b1;
    wait_cycles(120);
  endtask
`endif

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // both clocks rise in the same step, so neither domain sees the other's new values early
  initial begin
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
      if (checking) check_controls();
    end
  end

`ifdef XRESET_FORCE_X
  initial begin
    wait (cycle == 100);
    force `XRESET_FORCE_X = 1'bx;
  end
`endif

  // the design's assertions wait for the first reset, because a reset that is
  // still unknown does not disable them
  initial begin
    cycle = 0;
    checks = 0;
    unknown = 0;
    checking = 1'b0;
    $assertoff(0, dut);
    fork
      reset_sequence();
      begin
        wait_cycles(CHECK_FROM);
        $asserton(0, dut);
        checking = 1'b1;
      end
    join
    $display("xreset: %0d checks in %0d cycles, %0d unknown", checks, cycle, unknown);
    $finish;
  end

endmodule
