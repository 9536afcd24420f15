// Two port rules of the specification, one run each:
//   +test=heap_irq   IRQ_STATUS.HEAP and ctl_irq at the start of every frame that starts with
//                    HEAP_CHUNKS at 1,024 or below, also after a frame that ended exhausted
//                    (Frames, flush and heap)
//   +test=aresetn    the AXI valids low at every edge while their reset pin is low: axi_awvalid
//                    and axi_wvalid with rst_core_n, ctl_bvalid and ctl_rvalid with rst_ctl_n,
//                    each pulled low while a valid waits on a low ready (AXI4, Reset; Clocks and
//                    resets)
module port_rules_tb;

  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00c;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] HEAP_BASE_LO = 12'h014;
  localparam logic [11:0] HEAP_BASE_HI = 12'h018;
  localparam logic [11:0] HEAP_CHUNKS = 12'h01c;

  localparam int FLUSH_DONE = 0;
  localparam int FRAME_OPEN = 1;
  localparam int HEAP_EXHAUSTED = 3;
  localparam int CORE_READY = 8;

  localparam logic [31:0] IRQ_FLUSH = 32'h1;
  localparam logic [31:0] IRQ_HEAP = 32'h2;

  localparam longint WATCHDOG_CYCLES = 200000;

  logic         clk_core;
  logic         clk_ctl;
  logic         clk_test;
  logic         rst_core_n;
  logic         rst_ctl_n;
  logic         test_mode;
  logic         scan_en;
  logic [33:0]  scan_in;
  logic [33:0]  scan_out;

  logic         prim_valid;
  logic [95:0]  prim_data;
  logic         prim_ready;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;

  logic         ctl_awvalid;
  logic         ctl_awready;
  logic [11:0]  ctl_awaddr;
  logic         ctl_wvalid;
  logic         ctl_wready;
  logic [31:0]  ctl_wdata;
  logic [3:0]   ctl_wstrb;
  logic         ctl_bvalid;
  logic         ctl_bready;
  logic [1:0]   ctl_bresp;
  logic         ctl_arvalid;
  logic         ctl_arready;
  logic [11:0]  ctl_araddr;
  logic         ctl_rvalid;
  logic         ctl_rready;
  logic [31:0]  ctl_rdata;
  logic [1:0]   ctl_rresp;
  logic         ctl_irq;

  bin_writer dut (
    .clk_core    (clk_core),
    .clk_ctl     (clk_ctl),
    .clk_test    (clk_test),
    .rst_core_n  (rst_core_n),
    .rst_ctl_n   (rst_ctl_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .prim_valid  (prim_valid),
    .prim_data   (prim_data),
    .prim_ready  (prim_ready),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .ctl_awvalid (ctl_awvalid),
    .ctl_awready (ctl_awready),
    .ctl_awaddr  (ctl_awaddr),
    .ctl_wvalid  (ctl_wvalid),
    .ctl_wready  (ctl_wready),
    .ctl_wdata   (ctl_wdata),
    .ctl_wstrb   (ctl_wstrb),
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
    .ctl_irq     (ctl_irq)
  );

  real         period_ns;
  string       test;
  int unsigned errors;
  longint      cycle;

  `include "tb/ctl_master.svh"

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  // clocks: clk_ctl rises with every second rising edge of clk_core
  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 0;
    clk_ctl = 0;
    clk_test = 0;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1;
      clk_ctl = !clk_ctl;
      #(period_ns / 2.0);
      clk_core = 0;
    end
  end

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk_core);
      cycle++;
      if (cycle > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: %0d cycles", WATCHDOG_CYCLES));
        finish_run();
      end
    end
  end

  // The AXI4 slave: it takes an address or a data beat when its ready is high and answers every
  // write with OKAY, in order, while bready is high. ready_percent sets how often the readies are
  // high; the interconnect is reset with rst_core_n, as the integration notes ask.
  int unsigned ready_percent;
  int unsigned random_state;
  int          addresses_taken;
  int          beats_taken;
  int          responses_given;

  function automatic bit roll(int unsigned percent);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (random_state % 100) < percent;
  endfunction

  initial begin
    ready_percent = 100;
    random_state = 32'h2545f491;
    addresses_taken = 0;
    beats_taken = 0;
    responses_given = 0;
    axi_awready = 0;
    axi_wready = 0;
    axi_bvalid = 0;
    axi_bresp = 2'b00;
    forever begin
      @(posedge clk_core);
      if (rst_core_n !== 1'b1) begin
        addresses_taken = 0;
        beats_taken = 0;
        responses_given = 0;
        @(negedge clk_core);
        axi_awready = 0;
        axi_wready = 0;
        axi_bvalid = 0;
        continue;
      end
      if (axi_awvalid === 1'b1 && axi_awready) addresses_taken++;
      if (axi_wvalid === 1'b1 && axi_wready) beats_taken++;
      if (axi_bvalid && axi_bready === 1'b1) begin
        responses_given++;
        axi_bvalid = 0;
      end
      @(negedge clk_core);
      axi_awready = roll(ready_percent);
      axi_wready = roll(ready_percent);
      axi_bvalid = responses_given < addresses_taken && responses_given < beats_taken;
    end
  end

  // The AXI4 rule at reset: while a pin is low, its port's valids are low at every rising edge of
  // the port's clock. watch_core and watch_ctl turn the check on around a reset that the test pulls.
  bit watch_core;
  bit watch_ctl;
  int core_edges_watched;
  int ctl_edges_watched;

  always @(posedge clk_core) begin
    if (watch_core && rst_core_n === 1'b0) begin
      core_edges_watched++;
      if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0) begin
        fail($sformatf("axi_awvalid %b axi_wvalid %b while rst_core_n is low", axi_awvalid, axi_wvalid));
      end
    end
  end

  always @(posedge clk_ctl) begin
    if (watch_ctl && rst_ctl_n === 1'b0) begin
      ctl_edges_watched++;
      if (ctl_bvalid !== 1'b0 || ctl_rvalid !== 1'b0) begin
        fail($sformatf("ctl_bvalid %b ctl_rvalid %b while rst_ctl_n is low", ctl_bvalid, ctl_rvalid));
      end
    end
  end

  // primitive words: one bin each, IDs in steps of one
  int unsigned next_id;

  function automatic logic [95:0] word(int x0, int y0, int x1, int y1, bit eof);
    next_id++;
    return {7'd0, eof, next_id[23:0], 16'(x0), 16'(y0), 16'(x1), 16'(y1)};
  endfunction

  task automatic send(logic [95:0] data);
    int waited;
    waited = 0;
    prim_valid = 1;
    prim_data = data;
    do begin
      @(posedge clk_core);
      if (++waited > 20000) begin
        fail("primitive word not accepted after 20000 cycles");
        break;
      end
    end while (prim_ready !== 1'b1);
    @(negedge clk_core);
    prim_valid = 0;
    prim_data = ~data;
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic start_up();
    rst_core_n = 0;
    rst_ctl_n = 0;
    cycles(12);
    rst_core_n = 1;
    rst_ctl_n = 1;
    wait_status(CORE_READY, 1, 200, "core ready after reset");
  endtask

  task automatic flush_and_wait(string what);
    ctl_write(CTRL, 32'h1);
    wait_status(FLUSH_DONE, 1, 20000, what);
  endtask

  // HEAP_CHUNKS at 1,024 or below: both bits are set at each frame start, in every frame
  task automatic test_heap_irq();
    logic [31:0] value;
    int limits [5] = '{1024, 1024, 0, 700, 1024};
    start_up();
    ctl_write(HEAP_BASE_LO, 32'h0004_0000);
    ctl_write(HEAP_BASE_HI, 32'h0);
    ctl_write(IRQ_ENABLE, IRQ_FLUSH | IRQ_HEAP);
    foreach (limits[f]) begin
      ctl_write(HEAP_CHUNKS, limits[f]);
      expect_register(IRQ_STATUS, 32'h0, 32'hf);
      if (ctl_irq !== 1'b0) fail($sformatf("frame %0d: ctl_irq high before the frame starts", f));
      // the first word opens the frame
      for (int k = 0; k < 20; k++) send(word(k % 32, (k * 7) % 32, k % 32, (k * 7) % 32, 0));
      wait_status(FRAME_OPEN, 1, 200, $sformatf("frame %0d open", f));
      ctl_read(IRQ_STATUS, value);
      if (value[1] !== 1'b1) begin
        fail($sformatf("frame %0d, HEAP_CHUNKS %0d: IRQ_STATUS %h has no HEAP bit at the frame start", f,
                       limits[f], value));
      end
      if (ctl_irq !== 1'b1) fail($sformatf("frame %0d, HEAP_CHUNKS %0d: ctl_irq low", f, limits[f]));
      ctl_read(STATUS, value);
      if (value[HEAP_EXHAUSTED] !== 1'b1) begin
        fail($sformatf("frame %0d: STATUS %h without HEAP_EXHAUSTED", f, value));
      end
      flush_and_wait($sformatf("frame %0d flushed", f));
      // software clears every bit; the exhausted heap stays shown in STATUS
      ctl_write(IRQ_STATUS, 32'hf);
      expect_register(IRQ_STATUS, 32'h0, 32'hf);
      cycles(4);
      if (ctl_irq !== 1'b0) fail($sformatf("frame %0d: ctl_irq high after the clear", f));
      $display("frame %0d, HEAP_CHUNKS %0d: checked", f, limits[f]);
    end
  endtask

  // a core reset while a write waits on a low ready, and a control reset while a response waits
  // on a low bready or rready, each held for 4 to 8 cycles
  task automatic test_aresetn();
    logic [31:0] value;
    int waited;
    for (int hold = 4; hold <= 8; hold++) begin
      start_up();
      ready_percent = 100;
      ctl_write(HEAP_BASE_LO, 32'h0004_0000);
      ctl_write(HEAP_BASE_HI, 32'h0);
      ctl_write(HEAP_CHUNKS, 32'd16384);
      // 24 full-screen boxes and a flush: every bin writes groups, so the drain is saturated
      for (int k = 0; k < 24; k++) send(word(0, 0, 31, 31, 0));
      ready_percent = 5;
      ctl_write(CTRL, 32'h1);
      waited = 0;
      while (!(axi_awvalid === 1'b1 && axi_awready === 1'b0 && axi_wvalid === 1'b1 && addresses_taken > 8 * hold)) begin
        @(negedge clk_core);
        if (++waited > 20000) begin
          fail("no write waiting on a low ready");
          break;
        end
      end
      // pulled low between two core edges, with the write's valids high
      watch_core = 1;
      core_edges_watched = 0;
      rst_core_n = 0;
      cycles(hold);
      rst_core_n = 1;
      if (core_edges_watched != hold) fail($sformatf("%0d core edges watched, expected %0d", core_edges_watched, hold));
      watch_core = 0;
      ready_percent = 100;
      wait_status(CORE_READY, 1, 200, "core ready after the core reset");

      // a read whose data waits on a low rready, then a control reset
      ctl_arvalid = 1;
      ctl_araddr = STATUS;
      ctl_rready = 0;
      waited = 0;
      do begin
        @(posedge clk_ctl);
        if (ctl_arready === 1'b1) begin
          @(negedge clk_core);
          ctl_arvalid = 0;
        end
        if (++waited > 200) begin
          fail("read data not offered");
          break;
        end
      end while (ctl_rvalid !== 1'b1);
      @(negedge clk_core);
      ctl_arvalid = 0;
      repeat (hold % 3) @(negedge clk_core);
      watch_ctl = 1;
      ctl_edges_watched = 0;
      rst_ctl_n = 0;
      repeat (hold) @(posedge clk_ctl);
      @(negedge clk_core);
      rst_ctl_n = 1;
      watch_ctl = 0;
      if (ctl_edges_watched != hold) fail($sformatf("%0d control edges watched, expected %0d", ctl_edges_watched, hold));
      cycles(8);

      // a write whose response waits on a low bready, then a control reset
      ctl_awvalid = 1;
      ctl_awaddr = IRQ_ENABLE;
      ctl_wvalid = 1;
      ctl_wdata = 32'h0;
      ctl_wstrb = 4'hf;
      ctl_bready = 0;
      waited = 0;
      do begin
        @(posedge clk_ctl);
        @(negedge clk_core);
        if (ctl_awready === 1'b1) ctl_awvalid = 0;
        if (ctl_wready === 1'b1) ctl_wvalid = 0;
        if (++waited > 200) begin
          fail("write response not offered");
          break;
        end
      end while (ctl_bvalid !== 1'b1);
      ctl_awvalid = 0;
      ctl_wvalid = 0;
      repeat (hold % 2) @(negedge clk_core);
      watch_ctl = 1;
      ctl_edges_watched = 0;
      rst_ctl_n = 0;
      repeat (hold) @(posedge clk_ctl);
      @(negedge clk_core);
      rst_ctl_n = 1;
      watch_ctl = 0;
      if (ctl_edges_watched != hold) fail($sformatf("%0d control edges watched, expected %0d", ctl_edges_watched, hold));
      ctl_bready = 0;
      cycles(8);
      $display("resets held for %0d cycles: checked", hold);
    end
  endtask

  function automatic void finish_run();
    $display("%s: %0d errors", test, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin
    errors = 0;
    next_id = 0;
    watch_core = 0;
    watch_ctl = 0;
    ctl_skew = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    rst_core_n = 0;
    rst_ctl_n = 0;
    prim_valid = 0;
    prim_data = '0;
    ctl_awvalid = 0;
    ctl_awaddr = '0;
    ctl_wvalid = 0;
    ctl_wdata = '0;
    ctl_wstrb = '0;
    ctl_bready = 0;
    ctl_arvalid = 0;
    ctl_araddr = '0;
    ctl_rready = 0;
    if (!$value$plusargs("test=%s", test)) test = "heap_irq";
    @(negedge clk_core);
    case (test)
      "heap_irq": test_heap_irq();
      "aresetn": test_aresetn();
      default: fail($sformatf("no test %s", test));
    endcase
    finish_run();
  end

endmodule
