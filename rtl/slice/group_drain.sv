module group_drain #(
  parameter int SLOTS = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       complete_valid,
  input  logic [3:0][4:0]  complete_bin,
  input  logic [3:0][17:0] complete_group,
  input  logic [3:0][3:0]  complete_end,
  input  logic [3:0]       group_write,
  input  logic [3:0][6:0]  group_write_addr,
  input  logic [3:0][3:0]  group_write_number,
  input  logic [3:0]       buffer_busy,
  output logic [3:0]       group_read,
  output logic [3:0][6:0]  group_read_addr,
  input  logic [3:0][63:0] group_read_data,
  output logic [3:0][2:0]  free_slots,
  output logic             empty,
  output logic             dr_valid,
  output logic [127:0]     dr_data,
  output logic [17:0]      dr_addr,
  output logic [7:0]       dr_mask,
  output logic             dr_last,
  input  logic             dr_credit
);

  // at most seven slots a lane: the slot count and the free count are three bits
  localparam int SLOT_BITS = (SLOTS > 1) ? $clog2(SLOTS) : 1;
  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(SLOTS - 1);

  // staging slots, a ring in each lane
  logic [3:0][SLOTS-1:0]            slot_valid;
  logic [3:0][SLOTS-1:0][4:0]       slot_bin;
  logic [3:0][SLOTS-1:0][17:0]      slot_group;
  logic [3:0][SLOTS-1:0][3:0]       slot_end;
  logic [3:0][SLOTS-1:0][3:0]       slot_issued;
  logic [3:0][SLOTS-1:0][3:0]       slot_landed;
  logic [3:0][SLOTS-1:0][3:0][63:0] slot_word;
  logic [3:0][SLOT_BITS-1:0]        alloc_pointer;
  logic [3:0][SLOT_BITS-1:0]        head_pointer;
  logic [3:0][2:0]                  slot_count;

  // group buffer reads in flight
  logic [3:0]                read_tag_valid;
  logic [3:0][SLOT_BITS-1:0] read_tag_slot;
  logic [3:0][1:0]           read_tag_word;

  logic [3:0]                urgent;
  logic [3:0][SLOT_BITS-1:0] urgent_slot;
  logic [3:0]                pending;
  logic [3:0][SLOT_BITS-1:0] pending_slot;
  logic [3:0][1:0]           pending_word;
  logic [3:0][SLOT_BITS-1:0] read_slot;
  logic [3:0][1:0]           read_word;

  // link
  logic [3:0]  head_ready;
  logic [3:0]  slot_free;
  logic [1:0]  arbiter_pointer;
  logic [1:0]  pick;
  logic        pick_valid;
  logic        start;
  logic        second;
  logic [1:0]  send_lane;
  logic [1:0]  flit_lane;
  logic [15:0] flit_mask;
  logic [2:0]  credits;
  logic        link_clock;

  function automatic logic [SLOT_BITS-1:0] ring_next(input logic [SLOT_BITS-1:0] pointer);
    return (pointer == LAST_SLOT) ? '0 : pointer + 1'b1;
  endfunction

  function automatic logic [SLOT_BITS-1:0] ring_add(input logic [SLOT_BITS-1:0] pointer, input int step);
    int sum;
    sum = int'(pointer) + step;
    if (sum >= SLOTS) begin
      sum = sum - SLOTS;
    end
    return SLOT_BITS'(sum);
  endfunction

  // read choice: a word about to be overwritten by a later group first, in the cycle of
  // that write, else the oldest word not yet read. a write of the slot's own group is the
  // late second word of a spanning entry, so the other reads wait while the lane's write
  // buffer holds a word.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      urgent[l] = 1'b0;
      urgent_slot[l] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (group_write[l] && slot_valid[l][s] && slot_bin[l][s] == group_write_addr[l][6:2] && slot_group[l][s][3:0] != group_write_number[l] && !slot_issued[l][s][group_write_addr[l][1:0]]) begin
          urgent[l] = 1'b1;
          urgent_slot[l] = SLOT_BITS'(s);
        end
      end

      pending[l] = 1'b0;
      pending_slot[l] = '0;
      pending_word[l] = 2'd0;
      for (int i = SLOTS - 1; i >= 0; i--) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (ring_add(head_pointer[l], i) == SLOT_BITS'(s) && slot_valid[l][s] && slot_issued[l][s] != 4'hf) begin
            pending[l] = 1'b1;
            pending_slot[l] = SLOT_BITS'(s);
            for (int k = 3; k >= 0; k--) begin
              if (!slot_issued[l][s][k]) begin
                pending_word[l] = 2'(k);
              end
            end
          end
        end
      end

      read_slot[l] = urgent[l] ? urgent_slot[l] : pending_slot[l];
      read_word[l] = urgent[l] ? group_write_addr[l][1:0] : pending_word[l];
      group_read[l] = urgent[l] | (pending[l] & !buffer_busy[l]);
      group_read_addr[l] = {5'd0, read_word[l]};
      for (int s = 0; s < SLOTS; s++) begin
        if (read_slot[l] == SLOT_BITS'(s)) begin
          group_read_addr[l][6:2] = slot_bin[l][s];
        end
      end
    end
  end

  // slot bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_bin <= '0;
      slot_group <= '0;
      slot_end <= '0;
      slot_issued <= '0;
      slot_landed <= '0;
      alloc_pointer <= '0;
      head_pointer <= '0;
      slot_count <= '0;
      read_tag_valid <= '0;
      read_tag_slot <= '0;
      read_tag_word <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        read_tag_valid[l] <= group_read[l];
        read_tag_slot[l] <= read_slot[l];
        read_tag_word[l] <= read_word[l];
        for (int s = 0; s < SLOTS; s++) begin
          if (group_read[l] && read_slot[l] == SLOT_BITS'(s)) begin
            slot_issued[l][s][read_word[l]] <= 1'b1;
          end
          if (read_tag_valid[l] && read_tag_slot[l] == SLOT_BITS'(s)) begin
            slot_landed[l][s][read_tag_word[l]] <= 1'b1;
          end
          if (slot_free[l] && head_pointer[l] == SLOT_BITS'(s)) begin
            slot_valid[l][s] <= 1'b0;
          end
          if (complete_valid[l] && alloc_pointer[l] == SLOT_BITS'(s)) begin
            slot_valid[l][s] <= 1'b1;
            slot_bin[l][s] <= complete_bin[l];
            slot_group[l][s] <= complete_group[l];
            slot_end[l][s] <= complete_end[l];
            for (int k = 0; k < 4; k++) begin
              slot_issued[l][s][k] <= 2'(k) > complete_end[l][3:2];
              slot_landed[l][s][k] <= 2'(k) > complete_end[l][3:2];
            end
          end
        end
        if (slot_free[l]) begin
          head_pointer[l] <= ring_next(head_pointer[l]);
        end
        if (complete_valid[l]) begin
          alloc_pointer[l] <= ring_next(alloc_pointer[l]);
        end
        slot_count[l] <= slot_count[l] + 3'(complete_valid[l]) - 3'(slot_free[l]);
      end
    end
  end

  // read data lands two cycles after the read
  for (genvar l = 0; l < 4; l++) begin : g_lane
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      for (genvar k = 0; k < 4; k++) begin : g_word
        logic        word_clock;
        logic [63:0] word;

        clock_gate u_word_gate (
          .clk         (clk),
          .enable      (read_tag_valid[l] && read_tag_slot[l] == SLOT_BITS'(s) && read_tag_word[l] == 2'(k)),
          .test_enable (scan_en),
          .reset       (!rst_n),
          .gated_clk   (word_clock)
        );

        always_ff @(posedge word_clock) begin
          word <= group_read_data[l];
        end

        assign slot_word[l][s][k] = word;
      end
    end

    // a slot that sends its second flit in this cycle is free before any request
    // issued now can complete
    assign free_slots[l] = 3'(SLOTS) - slot_count[l] + 3'(second && send_lane == 2'(l));
  end

  // oldest slot of each lane
  logic [3:0][17:0]      head_group;
  logic [3:0][3:0]       head_end;
  logic [3:0][3:0][63:0] head_word;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      head_ready[l] = 1'b0;
      head_group[l] = '0;
      head_end[l] = '0;
      head_word[l] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (head_pointer[l] == SLOT_BITS'(s)) begin
          // the first flit may go once words 0 to 2 have landed and word 3 lands in
          // this cycle, in time for the second flit
          head_ready[l] = slot_valid[l][s] & ((slot_landed[l][s] == 4'hf) |
                          ((slot_landed[l][s] == 4'h7) & read_tag_valid[l] & (read_tag_slot[l] == SLOT_BITS'(s)) & (read_tag_word[l] == 2'd3)));
          head_group[l] = slot_group[l][s];
          head_end[l] = slot_end[l][s];
          head_word[l] = slot_word[l][s];
        end
      end
    end
  end

  // round robin over the lanes whose oldest group is copied
  always_comb begin
    pick = 2'd0;
    pick_valid = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      if (head_ready[2'(arbiter_pointer + 2'(i))]) begin
        pick = 2'(arbiter_pointer + 2'(i));
        pick_valid = 1'b1;
      end
    end
  end

  assign start = !second & pick_valid & (credits != 3'd0);
  assign flit_lane = second ? send_lane : pick;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      flit_mask[i] = 4'(i) <= head_end[flit_lane];
    end
  end

  always_comb begin
    slot_free = 4'b0;
    slot_free[send_lane] = second;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second <= 1'b0;
      send_lane <= 2'd0;
      arbiter_pointer <= 2'd0;
      credits <= 3'd0;
      dr_valid <= 1'b0;
      dr_last <= 1'b0;
    end else begin
      second <= start;
      if (start) begin
        send_lane <= pick;
        arbiter_pointer <= pick + 2'd1;
      end
      credits <= credits + 3'(dr_credit) - 3'(start);
      dr_valid <= start | second;
      dr_last <= second;
    end
  end

  clock_gate u_link_gate (
    .clk         (clk),
    .enable      (start | second),
    .test_enable (scan_en),
    .reset       (!rst_n),
    .gated_clk   (link_clock)
  );

  // halfwords outside the mask go out as zero, since a partial group holds stale words
  logic [127:0] flit_words;
  logic [127:0] flit_data;
  logic [7:0]   flit_halfwords;

  assign flit_words = second ? {head_word[flit_lane][3], head_word[flit_lane][2]} : {head_word[flit_lane][1], head_word[flit_lane][0]};
  assign flit_halfwords = second ? flit_mask[15:8] : flit_mask[7:0];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      flit_data[16*i +: 16] = flit_halfwords[i] ? flit_words[16*i +: 16] : 16'd0;
    end
  end

  always_ff @(posedge link_clock) begin
    if (!rst_n) begin
      dr_data <= 128'd0;
      dr_addr <= 18'd0;
      dr_mask <= 8'd0;
    end else begin
      dr_data <= flit_data;
      dr_addr <= head_group[flit_lane];
      dr_mask <= flit_halfwords;
    end
  end

  assign empty = (slot_valid == '0) & !second & !dr_valid;

`ifndef SYNTHESIS
  initial begin
    if (SLOTS < 1 || SLOTS > 7) begin
      $fatal(1, "group_drain: SLOTS %0d outside 1 to 7", SLOTS);
    end
  end

  // the checks start at the first reset: before it the registers hold any value
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      checks_on <= 1'b1;
    end
  end

  // checks: a completion finds a free slot, a write of a later group never reaches a
  // word that is neither copied nor read in that cycle, and a late write of the slot's
  // own group never meets or follows the read of its word
  for (genvar l = 0; l < 4; l++) begin : g_check
    slot_room: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(complete_valid[l] && slot_count[l] == 3'(SLOTS)));

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic  same_word;
      logic  read_here;

      assign same_word = group_write[l] && slot_valid[l][s] && slot_bin[l][s] == group_write_addr[l][6:2];
      assign read_here = group_read[l] && read_slot[l] == SLOT_BITS'(s) && read_word[l] == group_write_addr[l][1:0];

      copied_before_write: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
        !(same_word && slot_group[l][s][3:0] != group_write_number[l] && !slot_issued[l][s][group_write_addr[l][1:0]] && !read_here));
      read_after_write: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
        !(same_word && slot_group[l][s][3:0] == group_write_number[l] && (slot_issued[l][s][group_write_addr[l][1:0]] || read_here)));
    end
  end
`endif

endmodule
