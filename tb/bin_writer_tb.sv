module bin_writer_tb;

  localparam int BINS = 1024;
  localparam int PRIM_WORDS = 8192;
  localparam int FRAME_WORDS = 1 + 16 * 16;
  localparam int BIN_WORDS = 16 * BINS;
  localparam int LIST_WORDS = 1 << 17;
  localparam int REGISTER_WORDS = 1024;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00c;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] HEAP_BASE_LO = 12'h014;
  localparam logic [11:0] HEAP_BASE_HI = 12'h018;
  localparam logic [11:0] HEAP_CHUNKS = 12'h01c;
  localparam logic [11:0] HEAP_NEXT = 12'h020;
  localparam logic [11:0] DROPPED = 12'h024;
  localparam logic [11:0] PRIMS = 12'h028;
  localparam logic [11:0] AXI_ERRORS = 12'h02c;
  localparam logic [11:0] BIST_FAIL0 = 12'h030;
  localparam logic [11:0] BIST_FAIL1 = 12'h034;

  localparam int FLUSH_DONE = 0;
  localparam int FRAME_OPEN = 1;
  localparam int FLUSHING = 2;
  localparam int HEAP_EXHAUSTED = 3;
  localparam int BIST_BUSY = 4;
  localparam int BIST_DONE = 5;
  localparam int BIST_REFUSED = 6;
  localparam int AXI_ERROR = 7;
  localparam int CORE_READY = 8;

  localparam logic [31:0] IRQ_FLUSH = 32'h1;
  localparam logic [31:0] IRQ_HEAP = 32'h2;
  localparam logic [31:0] IRQ_BIST = 32'h4;
  localparam logic [31:0] IRQ_AXI = 32'h8;

  // fields of a frame in frames.hex
  localparam int F_FIRST = 0;
  localparam int F_COUNT = 1;
  localparam int F_END = 2;
  localparam int F_BASE_LO = 3;
  localparam int F_BASE_HI = 4;
  localparam int F_CHUNKS = 5;
  localparam int F_PRIMS = 6;
  localparam int F_LINKS = 7;
  localparam int F_LAST_ID = 8;
  localparam int F_ENTRIES = 9;
  localparam int F_MARK0 = 10;
  localparam int F_MARK1 = 11;
  localparam int F_MARK2 = 12;
  localparam int F_FLAGS = 13;
  localparam int F_HEAP_NEXT_LOW = 14;

  // sustained rates of the requirements: one beat, or one primitive, a cycle less links
  localparam int RATE_GOAL = 990;

  localparam int END_EOF = 0;
  localparam int END_FLUSH = 1;
  localparam int END_EMPTY = 2;

  // A reset acts two edges after the pin falls, and the registered copy of the core reset
  // and the port registers add more, so the ports are judged from the fifth edge on. The
  // bin-state initialization keeps the core quiet for 32 cycles after the reset ends.
  localparam int CORE_QUIET_FROM = 5;
  localparam int CORE_QUIET_AFTER = 33;
  localparam int READY_AFTER_RESET = 41;
  localparam int CTL_QUIET_FROM = 10;

  // shortest core reset pulse, and the cycles after the first word of a frame at which it falls
  localparam int SHORTEST_RESET = 4;
  localparam int SHORT_RESET_FROM = 22;
  localparam int SHORT_RESETS = 8;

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

  // the interconnect's port is reset with the core
  axi_memory memory (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bresp   (axi_bresp)
  );

  // run state
  real         period_ns;
  string       test;
  string       case_name;
  int          seed;
  int unsigned errors;
  longint      cycle;
  bit          judging;

  // case data
  logic [103:0] prims [0:PRIM_WORDS-1];
  logic [31:0]  frames [0:FRAME_WORDS-1];
  logic [15:0]  bin_lists [0:BIN_WORDS-1];
  logic [15:0]  lists [0:LIST_WORDS-1];
  logic [95:0]  registers [0:REGISTER_WORDS-1];
  int           list_start [$];
  int           list_length [$];
  int           frame_count;

  // primitive port
  logic [95:0]  prim_queue [$];
  int           prim_number_queue [$];
  int           prim_gap_queue [$];
  bit           prim_hold;
  int           prim_gap_left;
  int           accepted;
  int           accepted_in_reset;
  int unsigned  last_accepted_id;
  longint       accept_cycle [0:PRIM_WORDS-1];
  longint       accept_beats [0:PRIM_WORDS-1];
  real          accept_time [0:PRIM_WORDS-1];
  bit           flush_pending;
  bit           no_frame_open;
  longint       offer_cycle;
  longint       early_accept_cycle;
  bit           bist_running;
  longint       bist_ready_cycle;

  // resets as the pins show them
  int           core_low_cycles;
  int           core_high_cycles;
  int           ready_after_reset;
  int           ctl_low_cycles;
  int           ctl_high_cycles;

  // heap registers as last written, and the frame that the memory expects
  logic [31:0]  programmed_lo;
  logic [31:0]  programmed_hi;
  logic [31:0]  programmed_chunks;
  longint       open_base;
  int           open_limit;
  bit           heap_raised;

  `include "tb/ctl_master.svh"
  `include "tb/list_checker.svh"

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic int field(int f, int index);
    return int'(frames[1 + 16 * f + index]);
  endfunction

  function automatic longint frame_base(int f);
    return longint'({frames[1 + 16 * f + F_BASE_HI][7:0], frames[1 + 16 * f + F_BASE_LO][31:9], 9'd0});
  endfunction

  function automatic int chunks_in_use(logic [31:0] value);
    int chunks;
    chunks = int'(value[14:0]);
    if (chunks > 16384) return 16384;
    if (chunks < 1024) return 1024;
    return chunks;
  endfunction

  function automatic bit same_heap(int f, int g);
    return frame_base(f) == frame_base(g) && field(f, F_CHUNKS) == field(g, F_CHUNKS);
  endfunction

  function automatic real clock_period();
    real value;
    value = 1.176;
    void'($value$plusargs("period_ns=%f", value));
    return value;
  endfunction

  // clocks: clk_ctl rises with every second rising edge of clk_core
  initial begin
    period_ns = clock_period();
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

  // reset counters and the checks of ports held in reset
  initial begin
    cycle = 0;
    core_low_cycles = 0;
    core_high_cycles = 0;
    ready_after_reset = -1;
    ctl_low_cycles = 0;
    ctl_high_cycles = 0;
    forever begin
      @(posedge clk_core);
      cycle++;
      if (rst_core_n) begin
        core_high_cycles++;
        core_low_cycles = 0;
        if (prim_ready === 1'b1 && ready_after_reset < 0) ready_after_reset = core_high_cycles;
      end else begin
        core_low_cycles++;
        core_high_cycles = 0;
        ready_after_reset = -1;
      end
      if (rst_ctl_n) begin
        ctl_high_cycles++;
        ctl_low_cycles = 0;
      end else begin
        ctl_low_cycles++;
        ctl_high_cycles = 0;
      end
      if (!judging && core_low_cycles >= CORE_QUIET_FROM && ctl_low_cycles >= CTL_QUIET_FROM) judging = 1;
      if (judging) begin
        if (core_quiet() && prim_ready !== 1'b0) fail("prim_ready high while the core is in reset or initializing");
        if ((core_quiet() || ctl_quiet()) && (ctl_awready !== 1'b0 || ctl_wready !== 1'b0 || ctl_arready !== 1'b0)) begin
          fail($sformatf("control readies %b%b%b while a domain is in reset or initializing", ctl_awready, ctl_wready,
                         ctl_arready));
        end
        if (bist_running && prim_ready !== 1'b0 && bist_ready_cycle < 0) bist_ready_cycle = cycle;
      end
    end
  end

  function automatic bit core_quiet();
    return (core_low_cycles >= CORE_QUIET_FROM) || (core_low_cycles == 0 && core_high_cycles <= CORE_QUIET_AFTER);
  endfunction

  function automatic bit ctl_quiet();
    return (ctl_low_cycles >= CTL_QUIET_FROM) || (ctl_low_cycles == 0 && ctl_high_cycles <= 2);
  endfunction

  // primitive driver: words wait for their gap, then stay offered until accepted
  initial begin
    bit taken;
    int number;
    prim_valid = 0;
    prim_data = '0;
    prim_hold = 1;
    prim_gap_left = 0;
    accepted = 0;
    accepted_in_reset = 0;
    last_accepted_id = 0;
    flush_pending = 0;
    no_frame_open = 1;
    offer_cycle = 0;
    early_accept_cycle = -1;
    forever begin
      @(posedge clk_core);
      taken = prim_valid && prim_ready === 1'b1;
      if (taken) begin
        if (no_frame_open && cycle == offer_cycle + 1) fail("the word that opened a frame was accepted in its first cycle");
        no_frame_open = 0;
        number = prim_number_queue[0];
        accept_cycle[number] = cycle;
        accept_beats[number] = longint'(memory.beats);
        accept_time[number] = $realtime;
        last_accepted_id = int'(prim_data[87:64]);
        accepted++;
        if (!rst_ctl_n) accepted_in_reset++;
        if (flush_pending && early_accept_cycle < 0) early_accept_cycle = cycle;
        if (prim_data[88]) flush_pending = 1;
      end
      @(negedge clk_core);
      if (taken) begin
        prim_valid = 0;
        void'(prim_queue.pop_front());
        void'(prim_number_queue.pop_front());
        void'(prim_gap_queue.pop_front());
      end
      if (prim_hold) begin
        prim_valid = 0;
      end else if (!prim_valid && prim_queue.size() != 0) begin
        if (prim_gap_left < prim_gap_queue[0]) begin
          prim_gap_left++;
        end else begin
          prim_valid = 1;
          prim_data = prim_queue[0];
          prim_gap_left = 0;
          offer_cycle = cycle;
        end
      end
    end
  end

  task automatic queue_words(int f);
    for (int k = field(f, F_FIRST); k < field(f, F_FIRST) + field(f, F_COUNT); k++) begin
      prim_queue.push_back(prims[k][95:0]);
      prim_number_queue.push_back(k);
      prim_gap_queue.push_back(int'(prims[k][103:96]));
    end
  endtask

  task automatic drop_words();
    prim_queue.delete();
    prim_number_queue.delete();
    prim_gap_queue.delete();
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // waits until no more than left words are still queued or offered
  task automatic wait_words_left(int left, int patience, string what);
    int started;
    started = int'(cycle);
    while (prim_queue.size() > left) begin
      @(negedge clk_core);
      if (int'(cycle) - started > patience) begin
        fail($sformatf("%s: %0d words not accepted after %0d cycles", what, prim_queue.size(), patience));
        break;
      end
    end
  endtask

  // case files
  task automatic load_case(string name);
    string folder;
    int at;
    int count;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "prims.hex"}, prims);
    $readmemh({folder, "frames.hex"}, frames);
    $readmemh({folder, "bins.hex"}, bin_lists);
    $readmemh({folder, "lists.hex"}, lists);
    frame_count = int'(frames[0]);
    count = int'({lists[0], lists[1]});
    at = 2;
    list_start.delete();
    list_length.delete();
    for (int k = 0; k < count; k++) begin
      list_length.push_back(int'({lists[at], lists[at + 1]}));
      list_start.push_back(at + 2);
      at += 2 + list_length[k];
    end
    if (frame_count < 1 || frame_count > 16 || count < 1 || at > LIST_WORDS) begin
      fail($sformatf("case %s does not load: %0d frames, %0d lists", name, frame_count, count));
    end
  endtask

  // frames
  task automatic program_heap(int f);
    if (programmed_lo != frames[1 + 16 * f + F_BASE_LO]) ctl_write(HEAP_BASE_LO, frames[1 + 16 * f + F_BASE_LO]);
    if (programmed_hi != frames[1 + 16 * f + F_BASE_HI]) ctl_write(HEAP_BASE_HI, frames[1 + 16 * f + F_BASE_HI]);
    if (programmed_chunks != frames[1 + 16 * f + F_CHUNKS]) ctl_write(HEAP_CHUNKS, frames[1 + 16 * f + F_CHUNKS]);
    programmed_lo = frames[1 + 16 * f + F_BASE_LO];
    programmed_hi = frames[1 + 16 * f + F_BASE_HI];
    programmed_chunks = frames[1 + 16 * f + F_CHUNKS];
  endtask

  function automatic void expect_frame(int f);
    open_base = frame_base(f);
    open_limit = chunks_in_use(frames[1 + 16 * f + F_CHUNKS]);
    heap_raised = 0;
    memory.new_frame(open_base, open_base + longint'(open_limit) * 512);
  endfunction

  task automatic open_frame(int f);
    program_heap(f);
    expect_frame(f);
    if (field(f, F_END) == END_EMPTY) begin
      ctl_write(CTRL, 32'h1);
      flush_pending = 1;
    end else begin
      queue_words(f);
    end
  endtask

  // waits for the FLUSH interrupt and checks the lists at once, before a chained frame writes
  task automatic wait_flush(int f, int mode, output int links, output int missing, output int ended);
    int started;
    started = int'(cycle);
    links = 0;
    missing = 0;
    ended = 0;
    forever begin
      @(posedge clk_core);
      if (ctl_irq === 1'b1) break;
      if (int'(cycle) - started > 200000) begin
        fail($sformatf("frame %0d: no FLUSH interrupt", f));
        return;
      end
    end
    if (early_accept_cycle >= 0 && cycle - early_accept_cycle > 6) begin
      fail($sformatf("frame %0d: a word was accepted during the flush, %0d cycles before it ended", f,
                     cycle - early_accept_cycle));
    end
    if (memory.outstanding != 0) fail($sformatf("frame %0d: FLUSH_DONE with %0d writes outstanding", f, memory.outstanding));
    flush_pending = 0;
    early_accept_cycle = -1;
    no_frame_open = prim_queue.size() == 0;
    walk_lists(f, mode, mode == WALK_STARVED ? last_accepted_id : 32'hffffffff, open_base, open_limit, links, missing,
               ended);
    memory.close_frame();
    @(negedge clk_core);
  endtask

  // register state after FLUSH_DONE, when no later frame has started
  task automatic check_closed_frame(int f, int prims_expected, int dropped_expected, int links);
    logic [31:0] status;
    logic [31:0] next;
    read_status(status);
    if (status[FLUSH_DONE] !== 1'b1 || status[FRAME_OPEN] !== 1'b0 || status[FLUSHING] !== 1'b0 ||
        status[BIST_BUSY] !== 1'b0 || status[CORE_READY] !== 1'b1) begin
      fail($sformatf("frame %0d: STATUS %h after the flush", f, status));
    end
    expect_register(PRIMS, prims_expected);
    expect_register(DROPPED, dropped_expected);
    ctl_read(HEAP_NEXT, next);
    if (int'(next) < 1024 + links || int'(next) > open_limit ||
        (!heap_raised && int'(next) < field(f, F_HEAP_NEXT_LOW))) begin
      fail($sformatf("frame %0d: HEAP_NEXT %0d, with %0d links and %0d chunks", f, next, links, open_limit));
    end
    if (!heap_raised && field(f, F_FLAGS) % 2 == 1 && int'(next) != open_limit) begin
      fail($sformatf("frame %0d: heap of %0d chunks not exhausted, HEAP_NEXT %0d", f, open_limit, next));
    end
  endtask

  // in an open frame whose heap must run out
  task automatic check_exhausted(string what);
    logic [31:0] status;
    logic [31:0] pending;
    read_status(status);
    ctl_read(IRQ_STATUS, pending);
    if (status[HEAP_EXHAUSTED] !== 1'b1 || status[FRAME_OPEN] !== 1'b1 || pending[1] !== 1'b1) begin
      fail($sformatf("%s: STATUS %h IRQ_STATUS %h with the heap exhausted", what, status, pending));
    end
    expect_register(HEAP_NEXT, open_limit);
  endtask

  task automatic clear_irq(logic [31:0] bits);
    ctl_write(IRQ_STATUS, bits);
  endtask

  // flush command once every word is in; a second command during the flush has no effect
  task automatic flush_frame(int f);
    logic [31:0] status;
    wait_words_left(0, 200000, $sformatf("frame %0d", f));
    ctl_write(CTRL, 32'h1);
    flush_pending = 1;
    read_status(status);
    if (status[FLUSHING] !== 1'b1 || status[FRAME_OPEN] !== 1'b1 || status[FLUSH_DONE] !== 1'b0) begin
      fail($sformatf("frame %0d: STATUS %h during the flush", f, status));
    end
    ctl_write(CTRL, 32'h1);
  endtask

  task automatic close_frame(int f, int mode = WALK_STRICT);
    int links;
    int missing;
    int ended;
    if (field(f, F_END) == END_FLUSH) flush_frame(f);
    wait_flush(f, mode, links, missing, ended);
    check_closed_frame(f, field(f, F_PRIMS), 0, links);
    clear_irq(IRQ_FLUSH);
  endtask

  // frames in order; a frame on the same heap is offered during the flush before it
  task automatic run_frames(int first, int last);
    bit chained;
    int links;
    int missing;
    int ended;
    chained = 0;
    for (int f = first; f <= last; f++) begin
      bit chain_next;
      if (!chained) open_frame(f);
      chain_next = f < last && field(f, F_END) == END_EOF && field(f + 1, F_END) != END_EMPTY && same_heap(f, f + 1);
      if (chain_next) queue_words(f + 1);
      if (field(f, F_END) == END_FLUSH) flush_frame(f);
      wait_flush(f, WALK_STRICT, links, missing, ended);
      if (chain_next) begin
        expect_frame(f + 1);
      end else begin
        check_closed_frame(f, field(f, F_PRIMS), 0, links);
      end
      clear_irq(IRQ_FLUSH);
      chained = chain_next;
    end
  endtask

  task automatic check_again(int f, int limit);
    int links;
    int missing;
    int ended;
    walk_lists(f, WALK_AGAIN, 32'hffffffff, frame_base(f), limit, links, missing, ended);
  endtask

  task automatic reset_both();
    rst_core_n = 0;
    rst_ctl_n = 0;
    cycles(16);
    rst_core_n = 1;
    rst_ctl_n = 1;
    programmed_lo = 0;
    programmed_hi = 0;
    programmed_chunks = 16384;
  endtask

  task automatic start_up();
    logic [31:0] status;
    reset_both();
    expect_register(ID, 32'h424c5701);
    read_status(status);
    if (status[8:0] !== 9'h100) fail($sformatf("STATUS %h after reset", status));
    expect_register(HEAP_NEXT, 1024);
    expect_register(HEAP_CHUNKS, 16384);
    ctl_write(IRQ_ENABLE, IRQ_FLUSH);
    if (ctl_irq !== 1'b0) fail("ctl_irq high after reset");
    prim_hold = 0;
  endtask

  // waits until the primitive port has refused an offered word for a while
  task automatic wait_stall(int stall, int patience, string what);
    int refused;
    int started;
    refused = 0;
    started = int'(cycle);
    while (refused < stall) begin
      @(posedge clk_core);
      if (prim_valid && prim_ready === 1'b0) refused++;
      else refused = 0;
      if (int'(cycle) - started > patience) begin
        fail($sformatf("%s: the primitive port did not stop within %0d cycles", what, patience));
        break;
      end
    end
    @(negedge clk_core);
  endtask

  function automatic int rate(longint count, longint span);
    return span > 0 ? int'((count * 1000) / span) : 0;
  endfunction

  // tests

  task automatic test_workload();
    int beats;
    int a_from;
    int a_to;
    int b_from;
    int b_to;
    memory.configure(100, 100, 0, 0);
    start_up();
    run_frames(0, 0);
    a_from = 40;
    a_to = field(0, F_MARK0) - 20;
    b_from = field(0, F_MARK0) + 64;
    b_to = field(0, F_COUNT) - 16;
    $display("FIGURE slice_window_from_ns %0d", $rtoi(accept_time[a_from]));
    $display("FIGURE slice_window_to_ns %0d", $rtoi(accept_time[a_to]));
    $display("FIGURE slice_prims_per_kcycle %0d", rate(a_to - a_from, accept_cycle[a_to] - accept_cycle[a_from]));
    $display("FIGURE top_window_from_ns %0d", $rtoi(accept_time[b_from]));
    $display("FIGURE top_window_to_ns %0d", $rtoi(accept_time[b_to]));
    beats = rate(accept_beats[b_to] - accept_beats[b_from], accept_cycle[b_to] - accept_cycle[b_from]);
    $display("FIGURE beats_per_kcycle %0d", beats);
    if (beats < RATE_GOAL) fail($sformatf("%0d beats per 1000 cycles with the drain saturated", beats));
  endtask

  task automatic test_peak();
    int bounds [4];
    int lowest;
    memory.configure(100, 100, 0, 0);
    start_up();
    run_frames(0, 0);
    bounds[0] = 0;
    bounds[1] = field(0, F_MARK0);
    bounds[2] = field(0, F_MARK1);
    bounds[3] = field(0, F_COUNT);
    lowest = 1000000;
    for (int k = 0; k < 3; k++) begin
      int from;
      int to;
      int figure;
      from = bounds[k] + 64;
      to = bounds[k + 1] - 16;
      figure = rate(to - from, accept_cycle[to] - accept_cycle[from]);
      $display("FIGURE peak_pattern%0d_prims_per_kcycle %0d", k + 1, figure);
      if (figure < lowest) lowest = figure;
    end
    $display("FIGURE peak_prims_per_kcycle %0d", lowest);
    if (lowest < RATE_GOAL) fail($sformatf("%0d primitives per 1000 cycles at the peak", lowest));
  endtask

  task automatic test_directed();
    memory.configure(100, 100, 0, 0);
    start_up();
    run_frames(0, frame_count - 1);
    memory.configure(70, 80, 0, 0);
    run_frames(0, frame_count - 1);
  endtask

  task automatic test_chunks();
    memory.configure(100, 100, 0, 0);
    start_up();
    run_frames(0, frame_count - 1);
  endtask

  task automatic test_heap();
    int links;
    int missing;
    int ended;
    int first_accepted;
    memory.configure(100, 100, 0, 0);
    start_up();
    ctl_write(IRQ_ENABLE, IRQ_FLUSH | IRQ_HEAP);

    // exhausted, then raised
    open_frame(0);
    wait_stall(400, 40000, "frame 0");
    if (ctl_irq !== 1'b1) fail("ctl_irq low with the heap exhausted");
    check_exhausted("frame 0");
    expect_register(IRQ_STATUS, IRQ_HEAP);
    first_accepted = accepted;
    cycles(100);
    if (accepted != first_accepted) fail("words accepted with the heap exhausted");
    clear_irq(IRQ_HEAP);
    expect_register(IRQ_STATUS, 0);
    if (ctl_irq !== 1'b0) fail("ctl_irq high after IRQ_STATUS.HEAP was cleared");
    ctl_write(IRQ_ENABLE, IRQ_FLUSH);
    ctl_write(HEAP_CHUNKS, 2048);
    programmed_chunks = 2048;
    open_limit = 2048;
    heap_raised = 1;
    memory.widen_frame(open_base + 2048 * 512);
    wait_words_left(prim_queue.size() - 1, 2000, "after HEAP_CHUNKS was raised");
    wait_flush(0, WALK_STRICT, links, missing, ended);
    check_closed_frame(0, field(0, F_PRIMS), 0, links);
    clear_irq(IRQ_FLUSH);

    // exhausted again, and ended by a flush
    ctl_write(IRQ_ENABLE, IRQ_FLUSH);
    first_accepted = accepted;
    open_frame(1);
    wait_stall(400, 40000, "frame 1");
    check_exhausted("frame 1");
    prim_hold = 1;
    cycles(4);
    drop_words();
    first_accepted = accepted - first_accepted;
    ctl_write(CTRL, 32'h1);
    flush_pending = 1;
    wait_flush(1, WALK_STARVED, links, missing, ended);
    if (ended == 0) fail("no list was ended by an all-ones link");
    $display("heap: %0d words accepted, %0d lists ended, %0d entries dropped", first_accepted, ended, missing);
    check_closed_frame(1, first_accepted, missing, links);
    clear_irq(IRQ_FLUSH | IRQ_HEAP);
    prim_hold = 0;
  endtask

  // raises HEAP_CHUNKS by a few chunks at a time until the flush ends, so that chunks
  // still reach slices that have begun to empty their free lists
  task automatic raise_during_flush(int step, int pause);
    while (ctl_irq !== 1'b1) begin
      open_limit = chunks_in_use(programmed_chunks + step);
      heap_raised = 1;
      memory.widen_frame(open_base + longint'(open_limit) * 512);
      ctl_write(HEAP_CHUNKS, programmed_chunks + step);
      programmed_chunks += step;
      cycles(pause);
    end
  endtask

  task automatic test_frames();
    logic [31:0] status;
    logic [31:0] idle_next;
    int links;
    int missing;
    int ended;
    memory.configure(100, 100, 0, 0);
    start_up();

    // chunks taken by an idle frame straight after reset
    open_frame(4);
    close_frame(4);
    ctl_read(HEAP_NEXT, idle_next);
    $display("frames: an idle frame takes %0d chunks", idle_next - 1024);
    if (idle_next < 1024 + 8 * 16) fail($sformatf("HEAP_NEXT %0d after an idle frame", idle_next));

    // heap registers written in mid-frame wait for the next frame
    open_frame(0);
    wait_words_left(field(0, F_COUNT) - 50, 20000, "frame 0");
    ctl_write(HEAP_BASE_LO, 32'h0aa00000);
    ctl_write(HEAP_CHUNKS, 1024);
    programmed_lo = 32'h0aa00000;
    programmed_chunks = 1024;
    close_frame(0);

    open_frame(1);
    wait_words_left(field(1, F_COUNT) - 30, 20000, "frame 1");
    check_exhausted("frame 1");

    // heap raised in steps during the flush
    flush_frame(1);
    fork
      wait_flush(1, WALK_STRICT, links, missing, ended);
      raise_during_flush(3, 24);
    join
    check_closed_frame(1, field(1, F_PRIMS), 0, links);
    ctl_read(HEAP_NEXT, status);
    $display("frames: HEAP_NEXT %0d after the flush of frame 1", status);
    clear_irq(IRQ_FLUSH);
    check_again(0, chunks_in_use(field(0, F_CHUNKS)));

    open_frame(2);
    close_frame(2);
    check_again(0, chunks_in_use(field(0, F_CHUNKS)));
    check_again(1, chunks_in_use(field(1, F_CHUNKS)));

    // a flush with no frame open, and a frame of one dropped box
    open_frame(3);
    close_frame(3);
    open_frame(4);
    close_frame(4);
    read_status(status);
    if (status[FRAME_OPEN] !== 1'b0) fail("a frame is open after the last flush");

    // every chunk emptied or dropped at a flush returns its credit, so the same idle
    // frame takes as many chunks as it did after reset
    expect_register(HEAP_NEXT, idle_next);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    longint released;
    longint served;
    int accepted_before;
    memory.configure(60, 70, 60, 30);
    start_up();

    // core reset alone, with writes outstanding, at three points of frame 0 and then of frame 1;
    // after each, a word and a control read are offered at once and must wait
    open_frame(0);
    for (int round = 0; round < 3; round++) begin
      wait_words_left(field(0, F_COUNT) - 40 - 50 * round, 40000, "frame 0");
      while (memory.outstanding == 0 && !(axi_awvalid === 1'b1)) @(negedge clk_core);
      rst_core_n = 0;
      prim_hold = 1;
      cycles(12);
      drop_words();
      flush_pending = 0;
      no_frame_open = 1;
      early_accept_cycle = -1;
      expect_frame(round < 2 ? 0 : 1);
      queue_words(round < 2 ? 0 : 1);
      rst_core_n = 1;
      released = cycle;
      prim_hold = 0;
      ctl_read(STATUS, value);
      served = cycle;
      if (served - released < 32) fail($sformatf("control read served %0d cycles after the core reset", served - released));
      if (ready_after_reset != READY_AFTER_RESET) begin
        fail($sformatf("prim_ready rose at clock edge %0d after the core reset pin, expected %0d", ready_after_reset,
                       READY_AFTER_RESET));
      end
      if (value[CORE_READY] !== 1'b1 || value[FLUSH_DONE] !== 1'b0 || value[AXI_ERROR] !== 1'b0) begin
        fail($sformatf("STATUS %h after the core reset", value));
      end
    end
    expect_register(HEAP_BASE_LO, programmed_lo);
    expect_register(HEAP_CHUNKS, programmed_chunks);
    expect_register(IRQ_ENABLE, IRQ_FLUSH);
    close_frame(1);

    // control reset alone in mid-frame
    open_frame(2);
    wait_words_left(field(2, F_COUNT) - 100, 40000, "frame 2");
    accepted_before = accepted_in_reset;
    rst_ctl_n = 0;
    cycles(16);
    if (prim_queue.size() > 40 && accepted_in_reset == accepted_before) begin
      fail("no word accepted during the control reset");
    end
    rst_ctl_n = 1;
    ctl_read(HEAP_BASE_LO, value);
    if (value !== 32'h0) fail($sformatf("HEAP_BASE_LO %h after the control reset", value));
    expect_register(HEAP_BASE_HI, 0);
    expect_register(HEAP_CHUNKS, 16384);
    expect_register(IRQ_ENABLE, 0);
    expect_register(IRQ_STATUS, 0);
    programmed_lo = 0;
    programmed_hi = 0;
    programmed_chunks = 16384;
    ctl_write(IRQ_ENABLE, IRQ_FLUSH);
    close_frame(2);

    // the next frame takes the reset values
    open_frame(3);
    close_frame(3);

    // a frame in test mode without shift: functional clocks, resets straight from the pins
    prim_hold = 1;
    rst_core_n = 0;
    rst_ctl_n = 0;
    cycles(8);
    test_mode = 1;
    cycles(8);
    drop_words();
    flush_pending = 0;
    no_frame_open = 1;
    early_accept_cycle = -1;
    rst_core_n = 1;
    rst_ctl_n = 1;
    programmed_lo = 0;
    programmed_hi = 0;
    programmed_chunks = 16384;
    ctl_write(IRQ_ENABLE, IRQ_FLUSH);
    prim_hold = 0;
    open_frame(3);
    close_frame(3);
    rst_core_n = 0;
    rst_ctl_n = 0;
    cycles(8);
    test_mode = 0;
    cycles(8);
    rst_core_n = 1;
    rst_ctl_n = 1;
    cycles(READY_AFTER_RESET + 8);

    // core resets of the shortest pulse in frame 4, each followed by frame 5. The reset points
    // step one cycle at a time through a window that was found to meet a full write buffer.
    ctl_write(IRQ_ENABLE, IRQ_FLUSH);
    program_heap(4);
    for (int offset = SHORT_RESET_FROM; offset < SHORT_RESET_FROM + SHORT_RESETS; offset++) begin
      expect_frame(4);
      queue_words(4);
      wait_words_left(field(4, F_COUNT) - 1, 4000, "frame 4");
      cycles(offset);
      rst_core_n = 0;
      prim_hold = 1;
      cycles(SHORTEST_RESET);
      drop_words();
      flush_pending = 0;
      no_frame_open = 1;
      early_accept_cycle = -1;
      expect_frame(5);
      queue_words(5);
      rst_core_n = 1;
      prim_hold = 0;
      close_frame(5);
    end
  endtask

  task automatic test_bist();
    int bist_bit;
    string stuck;
    logic [63:0] expected;
    logic [31:0] status;
    if (!$value$plusargs("bist_bit=%d", bist_bit)) begin
      fail("the bist test needs +bist_bit, the BIST_FAIL bit of the macro named by +bist_stuck");
      return;
    end
    expected = 64'd1 << bist_bit;
    if ($value$plusargs("bist_stuck=%s", stuck)) $display("bist: stuck bit in %s", stuck);
    memory.configure(100, 100, 0, 0);
    start_up();
    expect_register(BIST_FAIL0, 0);
    expect_register(BIST_FAIL1, 0);
    ctl_write(IRQ_ENABLE, IRQ_FLUSH | IRQ_BIST);

    for (int round = 0; round < 2; round++) begin
      longint busy_seen;
      longint started;
      ctl_write(CTRL, 32'h2);
      cycles(8);
      bist_ready_cycle = -1;
      bist_running = 1;
      read_status(status);
      if (status[BIST_BUSY] !== 1'b1 || status[BIST_DONE] !== 1'b0 || status[BIST_REFUSED] !== 1'b0) begin
        fail($sformatf("STATUS %h during BIST", status));
      end

      // a flush command during BIST has no effect
      ctl_write(CTRL, 32'h1);

      // the port stays shut up to the last read that still finds BIST busy
      busy_seen = cycle;
      started = cycle;
      while (status[BIST_DONE] !== 1'b1 && cycle - started < 100000) begin
        cycles(16);
        read_status(status);
        if (status[BIST_BUSY] === 1'b1) busy_seen = cycle - 2;
      end
      bist_running = 0;
      if (status[BIST_DONE] !== 1'b1) fail("BIST did not end");
      if (bist_ready_cycle >= 0 && bist_ready_cycle <= busy_seen) fail("prim_ready high during BIST");
      $display("bist: done after %0d cycles", cycle - started);
      read_status(status);
      if (status[BIST_BUSY] !== 1'b0 || status[CORE_READY] !== 1'b1 || status[FRAME_OPEN] !== 1'b0 ||
          status[FLUSHING] !== 1'b0) begin
        fail($sformatf("STATUS %h after BIST", status));
      end
      expect_register(BIST_FAIL0, expected[31:0]);
      expect_register(BIST_FAIL1, expected[63:32]);
      expect_register(IRQ_STATUS, IRQ_BIST);
      if (ctl_irq !== 1'b1) fail("ctl_irq low after BIST");
      clear_irq(IRQ_BIST);

      // refused in mid-frame
      open_frame(round);
      wait_words_left(field(round, F_COUNT) - 100, 40000, "frame");
      ctl_write(CTRL, 32'h2);
      cycles(8);
      read_status(status);
      if (status[BIST_REFUSED] !== 1'b1 || status[BIST_BUSY] !== 1'b0 || status[BIST_DONE] !== 1'b1) begin
        fail($sformatf("STATUS %h after BIST was requested in mid-frame", status));
      end
      close_frame(round);
      expect_register(IRQ_STATUS, 0);
    end
  endtask

  task automatic test_errors();
    logic [31:0] value;
    logic [95:0] access;
    memory.configure(100, 100, 0, 0);
    start_up();
    ctl_write(IRQ_ENABLE, 0);

    // register accesses and answers from the model
    for (int k = 0; k < REGISTER_WORDS; k++) registers[k] = '0;
    $readmemh({"tests/cases/", case_name, "/regs.hex"}, registers);
    for (int k = 0; k < REGISTER_WORDS && registers[k][95:92] != 0; k++) begin
      access = registers[k];
      ctl_skew = k % 3;
      if (access[95:92] == 1) begin
        ctl_write(access[75:64], access[63:32], access[91:88], access[85:84]);
      end else begin
        ctl_read(access[75:64], value, access[85:84]);
        if (value !== access[31:0]) fail($sformatf("access %0d: %h reads %h, expected %h", k, access[75:64], value,
                                                   access[31:0]));
      end
    end
    ctl_skew = 0;
    if (ctl_irq !== 1'b0) fail("ctl_irq high after the register accesses");

    // error responses in a frame
    ctl_write(IRQ_ENABLE, IRQ_AXI);
    memory.set_errors(5, 13);
    open_frame(0);
    while (memory.errors_given == 0) @(negedge clk_core);
    cycles(8);
    if (ctl_irq !== 1'b1) fail("ctl_irq low after an error response");
    read_status(value);
    if (value[AXI_ERROR] !== 1'b1) fail($sformatf("STATUS %h after an error response", value));
    memory.set_errors(0, 0);
    cycles(400);
    clear_irq(IRQ_AXI);
    expect_register(IRQ_STATUS, 0, IRQ_AXI);
    if (ctl_irq !== 1'b0) fail("ctl_irq high after IRQ_STATUS.AXI was cleared");
    memory.set_errors(7, 0);
    ctl_write(IRQ_ENABLE, IRQ_FLUSH);
    close_frame(0);
    expect_register(AXI_ERRORS, 32'(memory.errors_given));
    read_status(value);
    if (value[AXI_ERROR] !== 1'b1) fail($sformatf("STATUS %h after the frame", value));
    expect_register(IRQ_STATUS, IRQ_AXI, IRQ_AXI);
    ctl_write(IRQ_ENABLE, IRQ_AXI);
    if (ctl_irq !== 1'b1) fail("ctl_irq low with IRQ_STATUS.AXI enabled");
    ctl_write(IRQ_ENABLE, 0);
    if (ctl_irq !== 1'b0) fail("ctl_irq high with every interrupt disabled");
    clear_irq(IRQ_AXI);

    // the core reset clears the error count and keeps the control registers
    ctl_write(IRQ_ENABLE, IRQ_BIST);
    rst_core_n = 0;
    cycles(8);
    rst_core_n = 1;
    expect_register(AXI_ERRORS, 0);
    read_status(value);
    if (value[AXI_ERROR] !== 1'b0 || value[CORE_READY] !== 1'b1) fail($sformatf("STATUS %h after the core reset", value));
    expect_register(IRQ_ENABLE, IRQ_BIST);
    expect_register(HEAP_BASE_LO, programmed_lo);
  endtask

  task automatic test_random();
    memory.configure(40 + memory.next_random() % 60, 30 + memory.next_random() % 70, 300, 200 + memory.next_random() % 300);
    start_up();
    run_frames(0, 2);
    memory.configure(40 + memory.next_random() % 60, 30 + memory.next_random() % 70, 500, 300);
    run_frames(3, frame_count - 1);
    $display("random: at most %0d writes outstanding", memory.outstanding_peak);
  endtask

  initial begin
    errors = 0;
    judging = 0;
    bist_running = 0;
    frame_count = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    rst_core_n = 0;
    rst_ctl_n = 0;
    ctl_awvalid = 0;
    ctl_awaddr = '0;
    ctl_wvalid = 0;
    ctl_wdata = '0;
    ctl_wstrb = '0;
    ctl_bready = 0;
    ctl_arvalid = 0;
    ctl_araddr = '0;
    ctl_rready = 0;
    ctl_skew = 0;
    programmed_lo = 0;
    programmed_hi = 0;
    programmed_chunks = 16384;
    open_base = 0;
    open_limit = 16384;
    heap_raised = 0;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    memory.seed_random(seed);
    case_name = test == "random" ? $sformatf("random%0d", seed) : test;
    load_case(case_name);

    case (test)
      "workload": test_workload();
      "peak": test_peak();
      "forward": test_directed();
      "span": test_directed();
      "chunks": test_chunks();
      "heap": test_heap();
      "frames": test_frames();
      "resets": test_resets();
      "bist": test_bist();
      "errors": test_errors();
      "random": test_random();
      default: fail($sformatf("no test %s", test));
    endcase
    finish_run();
  end

  // watchdog at about three times a run's length on the RTL
  function automatic int cycle_limit();
    string name;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    case (name)
      "chunks": return 60000;
      "random", "span", "heap", "forward": return 50000;
      "resets": return 60000;
      default: return 25000;
    endcase
  endfunction

  initial begin
    #(clock_period() * real'(cycle_limit()));
    fail($sformatf("watchdog: the test did not end in %0d cycles", cycle_limit()));
    finish_run();
  end

  function automatic void finish_run();
    errors += memory.failures;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

endmodule
