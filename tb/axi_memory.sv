module axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         awvalid,
  output logic         awready,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp
);

  // back-pressure and responses, set by the testbench
  int unsigned ready_percent;
  int unsigned response_percent;
  int unsigned hold_every;
  int unsigned hold_cycles;
  int unsigned slverr_every;
  int unsigned decerr_every;

  // the frame whose writes are expected
  bit          frame_open;
  longint      window_low;
  longint      window_high;

  // contents, and the bytes written in the current frame, by 32-byte group
  logic [255:0] contents [longint];
  logic [31:0]  written [longint];

  longint unsigned beats;
  longint unsigned frame_bytes;
  longint unsigned responses_given;
  longint unsigned errors_given;
  int unsigned     outstanding;
  int unsigned     outstanding_peak;
  int unsigned     failures;

  logic [39:0]  address_queue [$];
  logic [255:0] data_queue [$];
  logic [31:0]  strobe_queue [$];
  logic [1:0]   response_queue [$];

  int unsigned     hold_left;
  int unsigned     reset_cycles;
  int unsigned     active_cycles;

  bit           b_taken;
  bit           aw_waiting;
  bit           w_waiting;
  logic [39:0]  aw_seen;
  logic [13:0]  aw_control_seen;
  logic [255:0] w_data_seen;
  logic [31:0]  w_strobe_seen;
  bit           w_last_seen;

  function automatic void complain(string text);
    failures++;
    if (failures <= 20) $display("ERROR %0.1f ns: axi: %s", $realtime, text);
  endfunction

  function automatic void configure(int unsigned ready, int unsigned response, int unsigned every, int unsigned cycles);
    ready_percent = ready;
    response_percent = response;
    hold_every = every;
    hold_cycles = cycles;
  endfunction

  function automatic void set_errors(int unsigned slverr, int unsigned decerr);
    slverr_every = slverr;
    decerr_every = decerr;
  endfunction

  function automatic void new_frame(longint low, longint high);
    written.delete();
    frame_open = 1;
    window_low = low;
    window_high = high;
    frame_bytes = 0;
  endfunction

  function automatic void close_frame();
    frame_open = 0;
  endfunction

  function automatic void widen_frame(longint high);
    window_high = high;
  endfunction

  function automatic logic [15:0] halfword(longint address);
    longint group;
    group = address >>> 5;
    if (!contents.exists(group)) return 16'hxxxx;
    return contents[group][(address[4:1] * 16) +: 16];
  endfunction

  function automatic bit halfword_written(longint address);
    longint group;
    group = address >>> 5;
    if (!written.exists(group)) return 0;
    return &written[group][(address[4:1] * 2) +: 2];
  endfunction

  function automatic bit legal_strobe(logic [31:0] strobe, logic [255:0] data);
    for (int halfwords = 1; halfwords <= 16; halfwords++) begin
      if (strobe == 32'hffffffff >> (32 - 2 * halfwords)) begin
        return halfwords == 16 || data[(halfwords - 1) * 16 +: 16] == 16'hffff;
      end
    end
    return 0;
  endfunction

  function automatic void store(logic [39:0] address, logic [255:0] data, logic [31:0] strobe);
    longint group;
    logic [255:0] old;
    logic [31:0] earlier;
    group = longint'(address) >>> 5;
    if (!frame_open) begin
      complain($sformatf("write to %h while no frame is open", address));
    end else if (longint'(address) < window_low || longint'(address) >= window_high) begin
      complain($sformatf("write to %h outside the heap %h to %h", address, window_low, window_high));
    end
    if (!legal_strobe(strobe, data)) begin
      complain($sformatf("write to %h with strobes %h: neither whole nor ending on the end marker", address, strobe));
    end
    earlier = written.exists(group) ? written[group] : 32'h0;
    if ((earlier & strobe) != 0) begin
      complain($sformatf("bytes %h of group %h written twice in a frame", earlier & strobe, address));
    end
    written[group] = earlier | strobe;
    old = contents.exists(group) ? contents[group] : 256'h0;
    for (int lane = 0; lane < 32; lane++) begin
      if (strobe[lane]) begin
        old[lane * 8 +: 8] = data[lane * 8 +: 8];
        frame_bytes++;
      end
    end
    contents[group] = old;
  endfunction

  function automatic logic [1:0] next_response();
    responses_given++;
    if (decerr_every != 0 && responses_given % decerr_every == 0) return 2'b11;
    if (slverr_every != 0 && responses_given % slverr_every == 0) return 2'b10;
    return 2'b00;
  endfunction

  // xorshift, so that a run repeats for its seed on every simulator
  int unsigned random_state;

  function automatic void seed_random(int unsigned seed);
    random_state = seed * 32'h9e3779b9 + 32'h6a09e667;
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit roll(int unsigned percent);
    return percent >= 100 || (next_random() % 100) < percent;
  endfunction

  initial begin
    random_state = 1;
    ready_percent = 100;
    response_percent = 100;
    hold_every = 0;
    hold_cycles = 0;
    slverr_every = 0;
    decerr_every = 0;
    frame_open = 0;
    window_low = 0;
    window_high = 0;
    beats = 0;
    frame_bytes = 0;
    responses_given = 0;
    errors_given = 0;
    outstanding = 0;
    outstanding_peak = 0;
    failures = 0;
    hold_left = 0;
    reset_cycles = 0;
    active_cycles = 0;
    b_taken = 0;
    aw_waiting = 0;
    w_waiting = 0;
    aw_seen = '0;
    aw_control_seen = '0;
    w_data_seen = '0;
    w_strobe_seen = '0;
    w_last_seen = 0;
    awready = 0;
    wready = 0;
    bvalid = 0;
    bresp = 2'b00;

    forever begin
      @(posedge clk);

      // ARESETn: queues and outstanding writes are forgotten
      if (!rst_n) begin
        address_queue.delete();
        data_queue.delete();
        strobe_queue.delete();
        response_queue.delete();
        outstanding = 0;
        aw_waiting = 0;
        w_waiting = 0;
        active_cycles = 0;
        reset_cycles++;
        if (reset_cycles >= 5 && (awvalid !== 1'b0 || wvalid !== 1'b0 || bready !== 1'b0)) begin
          complain($sformatf("awvalid %b wvalid %b bready %b while the core is in reset", awvalid, wvalid, bready));
        end
        @(negedge clk);
        awready = 0;
        wready = 0;
        bvalid = 0;
        continue;
      end
      reset_cycles = 0;
      active_cycles++;

      // handshake rules
      if (active_cycles > 5 && !bready) complain("bready low outside reset");
      if (aw_waiting && (!awvalid || awaddr != aw_seen || {awlen, awsize, awburst, 1'b0} != aw_control_seen)) begin
        complain("write address withdrawn or changed while waiting for awready");
      end
      if (w_waiting && (!wvalid || wdata != w_data_seen || wstrb != w_strobe_seen || wlast != w_last_seen)) begin
        complain("write data withdrawn or changed while waiting for wready");
      end
      if ((awvalid && !aw_waiting) != (wvalid && !w_waiting)) begin
        complain("write address and data not offered together");
      end

      if (awvalid && awready) begin
        if (awlen != 8'd0 || awsize != 3'd5 || awburst != 2'b01) begin
          complain($sformatf("awlen %0d awsize %0d awburst %0d", awlen, awsize, awburst));
        end
        if (awaddr[4:0] != 5'd0) complain($sformatf("awaddr %h not 32-byte aligned", awaddr));
        address_queue.push_back(awaddr);
        outstanding++;
        if (outstanding > outstanding_peak) outstanding_peak = outstanding;
        if (outstanding > 255) complain($sformatf("%0d writes outstanding", outstanding));
      end
      if (wvalid && wready) begin
        if (!wlast) complain("wlast low");
        data_queue.push_back(wdata);
        strobe_queue.push_back(wstrb);
        beats++;
      end
      b_taken = bvalid && bready;
      if (b_taken) begin
        void'(response_queue.pop_front());
        if (outstanding == 0) complain("response without a write");
        else outstanding--;
      end

      aw_waiting = awvalid && !awready;
      w_waiting = wvalid && !wready;
      aw_seen = awaddr;
      aw_control_seen = {awlen, awsize, awburst, 1'b0};
      w_data_seen = wdata;
      w_strobe_seen = wstrb;
      w_last_seen = wlast;

      while (address_queue.size() != 0 && data_queue.size() != 0) begin
        logic [1:0] response;
        store(address_queue.pop_front(), data_queue.pop_front(), strobe_queue.pop_front());
        response = next_response();
        if (response != 2'b00) errors_given++;
        response_queue.push_back(response);
      end

      @(negedge clk);
      awready = roll(ready_percent);
      wready = roll(ready_percent);
      if (hold_left != 0) hold_left--;
      else if (hold_every != 0 && (next_random() % hold_every) == 0) hold_left = hold_cycles;
      if (b_taken) bvalid = 0;
      if (!bvalid && response_queue.size() != 0 && hold_left == 0 && roll(response_percent)) begin
        bvalid = 1;
        bresp = response_queue[0];
      end
    end
  end

endmodule
