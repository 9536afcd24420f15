module slice_rate_tb;

  `include "tests/cases/rotation/cases.svh"

  localparam int BINS = 128;
  localparam int DRAIN_CREDITS = 2;
  localparam int ENTRY_HALFWORDS = 254;
  localparam int FIRST_CHUNK = 1024;
  localparam int DELTA_LIMIT = 32767;
  localparam logic [15:0] END = 16'hffff;
  localparam logic [15:0] PAD = 16'h0000;

  // rate window over the sent primitives, clear of the start and of the queue's last entries
  localparam int WINDOW_FROM = 64;
  localparam int WINDOW_TO = CASE_PRIMITIVES - 16;

  // the top pulses cmd_flush once its broadcast register is empty
  localparam int FLUSH_AFTER = 2;
  localparam int RESET_CYCLES = 8;
  localparam longint WATCHDOG_CYCLES = 20000;

  logic         clk;
  logic         rst_n;
  logic         bc_valid;
  logic [43:0]  bc_data;
  logic         bc_credit;
  logic         fl_valid;
  logic [13:0]  fl_chunk;
  logic         fl_credit;
  logic         dr_valid;
  logic [127:0] dr_data;
  logic [17:0]  dr_addr;
  logic [7:0]   dr_mask;
  logic         dr_last;
  logic         dr_credit;
  logic         cmd_flush;
  logic         cmd_flush_done;
  logic         cmd_idle;
  logic [2:0]   cmd_dropped;
  logic         bist_done;
  logic [7:0]   bist_fail;
  logic [3:0]   scan_out;

  bin_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cmd_slice      (3'(CASE_SLICE)),
    .bc_valid       (bc_valid),
    .bc_data        (bc_data),
    .bc_credit      (bc_credit),
    .fl_valid       (fl_valid),
    .fl_chunk       (fl_chunk),
    .fl_credit      (fl_credit),
    .fl_starve      (1'b0),
    .dr_valid       (dr_valid),
    .dr_data        (dr_data),
    .dr_addr        (dr_addr),
    .dr_mask        (dr_mask),
    .dr_last        (dr_last),
    .dr_credit      (dr_credit),
    .cmd_flush      (cmd_flush),
    .cmd_flush_done (cmd_flush_done),
    .cmd_idle       (cmd_idle),
    .cmd_dropped    (cmd_dropped),
    .bist_start     (1'b0),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // run state
  real         period_ns;
  string       case_name;
  int          index;
  int unsigned errors;
  longint      cycle;
  bit          flush_done;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  // clock
  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // expected lists in the model's encoding
  logic [15:0] expected [BINS][$];
  logic [23:0] last_id [BINS];
  bit          has_entry [BINS];
  int          entries;

  function automatic void append(int local_bin, logic [23:0] id);
    logic [23:0] delta;
    delta = id - last_id[local_bin];
    if (has_entry[local_bin] && delta >= 1 && delta <= DELTA_LIMIT) begin
      expected[local_bin].push_back(delta[15:0]);
    end else begin
      if (expected[local_bin].size() % ENTRY_HALFWORDS == ENTRY_HALFWORDS - 1) expected[local_bin].push_back(PAD);
      expected[local_bin].push_back({8'h80, id[23:16]});
      expected[local_bin].push_back(id[15:0]);
    end
    last_id[local_bin] = id;
    has_entry[local_bin] = 1;
    entries++;
  endfunction

  // the slice's bins that a clamped box covers
  function automatic void append_box(logic [43:0] word);
    for (int y = int'(word[14:10]); y <= int'(word[4:0]); y++) begin
      for (int x = int'(word[19:15]); x <= int'(word[9:5]); x++) begin
        if (x % 4 + 4 * (y % 2) == CASE_SLICE) append((y / 2) * 8 + x / 4, word[43:20]);
      end
    end
  endfunction

  function automatic int global_bin(int local_bin);
    return (2 * (local_bin / 8) + CASE_SLICE / 4) * 32 + 4 * (local_bin % 8) + CASE_SLICE % 4;
  endfunction

  // top's side of the links: primitive credits, chunks on demand, drain slots freed after the last flit
  int     box_credits;
  int     chunk_credits;
  int     sent;
  int     next_chunk;
  int     grants;
  logic   taken;
  int     credits_given;
  longint window_from;
  longint window_to;
  longint last_sent;

  always @(posedge clk) begin
    if (!rst_n) begin
      box_credits <= 0;
      chunk_credits <= 0;
      grants <= DRAIN_CREDITS;
      taken <= 0;
      bc_valid <= 0;
      fl_valid <= 0;
      dr_credit <= 0;
    end else begin
      automatic int credits = box_credits + int'(bc_credit);
      automatic int chunks = chunk_credits + int'(fl_credit);

      bc_valid <= 0;
      if (box_credits > 0 && sent < CASE_PRIMITIVES) begin
        bc_valid <= 1;
        bc_data <= CASE_WORDS[index][sent];
        append_box(CASE_WORDS[index][sent]);
        if (sent == WINDOW_FROM) window_from <= cycle;
        if (sent == WINDOW_TO) window_to <= cycle;
        last_sent <= cycle;
        sent <= sent + 1;
        credits--;
      end
      box_credits <= credits;

      fl_valid <= 0;
      if (chunk_credits > 0 && !flush_done) begin
        fl_valid <= 1;
        fl_chunk <= 14'(next_chunk);
        next_chunk <= next_chunk + 1;
        chunks--;
      end
      chunk_credits <= chunks;

      taken <= dr_valid & dr_last;
      dr_credit <= taken | (grants > 0);
      if (taken | (grants > 0)) credits_given <= credits_given + 1;
      if (grants > 0) grants <= grants - 1;
    end
  end

  // drain link: flits in pairs, within the credits, written into the memory by address
  logic [15:0] memory [int];
  bit          written [int];
  int          groups_sent;
  bit          second_due;
  logic [17:0] first_addr;

  always @(posedge clk) begin
    if (rst_n) begin
      if (cmd_dropped !== 3'd0) fail($sformatf("%0d appends dropped", cmd_dropped));
      if ($isunknown(dr_valid)) fail("dr_valid unknown");
      if (dr_valid === 1'b1) begin
        if (dr_last !== second_due) fail($sformatf("flit with dr_last %b where %s flit was due", dr_last,
                                                   second_due ? "a second" : "a first"));
        if (second_due && dr_addr !== first_addr) fail($sformatf("second flit at %h after a first at %h", dr_addr,
                                                                 first_addr));
        if (!dr_last) begin
          groups_sent++;
          if (groups_sent > credits_given) fail($sformatf("group %0d sent with %0d drain credits given", groups_sent,
                                                          credits_given));
        end
        for (int h = 0; h < 8; h++) begin
          automatic int address = int'(dr_addr) * 16 + (dr_last ? 8 : 0) + h;
          if (dr_mask[h]) begin
            if (written.exists(address)) fail($sformatf("halfword %0d of chunk %0d written twice", address % 256,
                                                        address / 256));
            memory[address] = dr_data[16 * h +: 16];
            written[address] = 1;
          end else if (dr_data[16 * h +: 16] !== 16'h0000) begin
            fail($sformatf("halfword %0d outside the mask of group %h is %h", h, dr_addr, dr_data[16 * h +: 16]));
          end
        end
        first_addr <= dr_addr;
        second_due <= !dr_last;
      end else if (second_due) begin
        fail($sformatf("no second flit after the first at %h", first_addr));
        second_due <= 0;
      end
    end
  end

  // every list from its bin's own chunk, following the links, against the expected halfwords
  task automatic check_lists();
    bit used [int];
    int walked;
    int chunk;
    int address;
    logic [31:0] link;
    walked = 0;
    for (int b = 0; b < BINS; b++) begin
      expected[b].push_back(END);
      if (expected[b].size() != CASE_LIST_HALFWORDS[index][b]) begin
        fail($sformatf("bin %0d: the testbench expects %0d halfwords, the model %0d", global_bin(b),
                       expected[b].size(), CASE_LIST_HALFWORDS[index][b]));
      end
      chunk = global_bin(b);
      for (int i = 0; i < expected[b].size(); i++) begin

        // link in the last two halfwords of a full chunk
        if (i != 0 && i % ENTRY_HALFWORDS == 0) begin
          address = chunk * 256 + ENTRY_HALFWORDS;
          if (!written.exists(address) || !written.exists(address + 1)) begin
            fail($sformatf("bin %0d: link of chunk %0d not written", global_bin(b), chunk));
            break;
          end
          link = {memory[address + 1], memory[address]};
          walked += 2;
          if (link[8:0] !== 9'd0 || link[31:9] < FIRST_CHUNK || link[31:9] >= next_chunk || used.exists(int'(link[31:9]))) begin
            fail($sformatf("bin %0d: link %h in chunk %0d is no chunk handed out and unused", global_bin(b), link, chunk));
            break;
          end
          chunk = int'(link[31:9]);
          used[chunk] = 1;
        end

        address = chunk * 256 + i % ENTRY_HALFWORDS;
        if (!written.exists(address)) begin
          fail($sformatf("bin %0d: halfword %0d (chunk %0d, %0d) not written, expected %h", global_bin(b), i, chunk,
                         i % ENTRY_HALFWORDS, expected[b][i]));
          break;
        end
        if (memory[address] !== expected[b][i]) begin
          fail($sformatf("bin %0d: halfword %0d (chunk %0d, %0d) is %h, expected %h", global_bin(b), i, chunk,
                         i % ENTRY_HALFWORDS, memory[address], expected[b][i]));
          break;
        end
        walked++;
      end
    end
    if (entries != CASE_ENTRIES[index]) fail($sformatf("%0d entries sent, the model has %0d", entries, CASE_ENTRIES[index]));
    if (walked != written.num()) fail($sformatf("%0d halfwords written, the lists hold %0d", written.num(), walked));
    $display("lists: %0d entries in %0d bins, %0d halfwords, %0d groups, %0d chunks linked", entries, BINS, walked,
             groups_sent, used.num());
  endtask

  // watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: %0d of %0d primitives sent, flush %s after %0d cycles", sent, CASE_PRIMITIVES,
                     flush_done ? "done" : "not done", cycle));
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    int rate;
    errors = 0;
    cycle = 0;
    sent = 0;
    entries = 0;
    next_chunk = FIRST_CHUNK;
    credits_given = 0;
    groups_sent = 0;
    second_due = 0;
    flush_done = 0;
    rst_n = 0;
    cmd_flush = 0;
    bc_valid = 0;
    bc_data = '0;
    fl_valid = 0;
    fl_chunk = '0;
    dr_credit = 0;
    for (int b = 0; b < BINS; b++) begin
      has_entry[b] = 0;
      last_id[b] = '0;
    end

    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    index = case_index(case_name);
    if (index < 0) begin
      $display("ERROR no case '%s'", case_name);
      $display("BENCH FAIL");
      $finish;
    end
    $display("case %s: %s, %0d primitives to slice %0d", case_name, case_text(index), CASE_PRIMITIVES, CASE_SLICE);

    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1;

    wait (sent == CASE_PRIMITIVES);
    repeat (FLUSH_AFTER) @(posedge clk);
    cmd_flush <= 1;
    @(posedge clk);
    cmd_flush <= 0;
    while (cmd_flush_done !== 1'b1) @(posedge clk);
    flush_done = 1;
    repeat (8) @(posedge clk);
    if (dr_valid !== 1'b0) fail("drain link busy after cmd_flush_done");

    check_lists();
    rate = int'((longint'(WINDOW_TO - WINDOW_FROM) * 1000) / (window_to - window_from));
    $display("case %s: %0d primitives in %0d cycles, last sent in cycle %0d", case_name, WINDOW_TO - WINDOW_FROM,
             window_to - window_from, last_sent);
    $display("FIGURE rotation_prims_per_kcycle %0d", rate);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
