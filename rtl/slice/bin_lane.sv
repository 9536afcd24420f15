module bin_lane #(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  slice_index,

  input  logic        candidate_valid,
  input  logic [4:0]  candidate_addr,
  input  logic        candidate_marker,
  input  logic [2:0]  free_slots,
  input  logic [1:0]  spare_count,
  input  logic        starve,
  output logic        issue_ok,

  input  logic        issue_valid,
  input  logic [4:0]  issue_addr,
  input  logic [23:0] update_id,
  input  logic        update_marker,

  input  logic [13:0] spare_chunk,
  output logic        spare_take,

  output logic        group_write,
  output logic [6:0]  group_write_addr,
  output logic [3:0]  group_write_number,
  output logic        buffer_busy,
  output logic        complete_valid,
  output logic [4:0]  complete_bin,
  output logic [17:0] complete_group,
  output logic [3:0]  complete_end,
  input  logic        group_read,
  input  logic [6:0]  group_read_addr,
  output logic [63:0] group_read_data,

  output logic        dropped,
  output logic        idle,
  input  logic        clear_levels,

  input  logic        bist_select,
  input  logic        bist_state_read,
  input  logic [4:0]  bist_state_read_addr,
  input  logic        bist_state_write,
  input  logic [4:0]  bist_state_write_addr,
  input  logic [45:0] bist_state_write_data,
  output logic [45:0] bist_state_read_data,
  input  logic        bist_group_read,
  input  logic [6:0]  bist_group_read_addr,
  input  logic        bist_group_write,
  input  logic [6:0]  bist_group_write_addr,
  input  logic [63:0] bist_group_write_data
);

  localparam logic [2:0] LEVEL_FAR = 3'd7;

  // read stage
  logic        read_valid;
  logic [4:0]  read_addr;
  logic        read_fix_write;
  logic        read_fix_previous;
  logic [45:0] state_read_data;

  // update stage
  logic        update_valid;
  logic [4:0]  update_addr;
  logic        update_bypass;
  logic [45:0] update_state;
  logic        update_clock;

  // write stage
  logic        write_valid;
  logic [4:0]  write_addr;
  logic        write_group;
  logic        write_span;
  logic        write_complete;
  logic        write_drop;
  logic [45:0] write_state;
  logic [1:0]  write_word;
  logic [3:0]  write_number;
  logic [63:0] write_data;
  logic [3:0]  write_mask;
  logic [1:0]  write_span_word;
  logic [3:0]  write_span_number;
  logic [31:0] write_span_data;
  logic        write_span_two;
  logic [17:0] write_complete_group;
  logic [3:0]  write_complete_end;
  logic        write_clock;

  // state written in the cycle before
  logic [45:0] previous_state;
  logic        previous_clock;

  // bin state loop
  logic [45:0] current;
  logic [13:0] tail;
  logic [7:0]  position;
  logic [23:0] last_id;
  logic [9:0]  own_bin;
  logic        first_entry;
  logic [23:0] delta;
  logic [23:0] delta_write;
  logic [23:0] delta_read;
  logic        first_write;
  logic        first_read;
  logic        use_delta;
  logic        ended;
  logic        append;
  logic        marker;
  logic        handoff;
  logic        pad;
  logic        have_spare;
  logic        starved;
  logic        span_word;
  logic        span_chunk;
  logic        second_half;
  logic        complete;
  logic        drop;
  logic [15:0] entry_high;
  logic [15:0] entry_low;
  logic [15:0] first_half;
  logic [15:0] link_low;
  logic [15:0] link_high;
  logic [7:0]  next_position;
  logic [5:0]  span_word_index;
  logic [13:0] next_tail;
  logic [23:0] next_last;
  logic [63:0] next_data;
  logic [3:0]  next_mask;

  // group write buffer for the second word of a spanning entry
  logic [3:0][6:0]  buffer_addr;
  logic [3:0][3:0]  buffer_number;
  logic [3:0][31:0] buffer_data;
  logic [3:0]       buffer_two;
  logic [1:0]       buffer_head;
  logic [1:0]       buffer_tail;
  logic [2:0]       buffer_count;
  logic             buffer_push;
  logic             buffer_pop;

  // per bin distance to the next group completion
  logic [31:0][2:0] level;
  logic [31:0]      last_group;

  // the macro read of a request misses the states written in its read cycle and in
  // the cycle before, so the read register takes those from the write stage or its copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_addr <= 5'd0;
      read_fix_write <= 1'b0;
      read_fix_previous <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      read_addr <= issue_addr;
      read_fix_write <= issue_valid & update_valid & (issue_addr == update_addr);
      read_fix_previous <= issue_valid & write_valid & (issue_addr == write_addr);
    end
  end

  // read stage, and the match for the bypass of the update before
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_addr <= 5'd0;
      update_bypass <= 1'b0;
    end else begin
      update_valid <= read_valid;
      update_addr <= read_addr;
      update_bypass <= read_valid & update_valid & (read_addr == update_addr);
    end
  end

  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .reset       (!rst_n),
    .gated_clk   (update_clock)
  );

  always_ff @(posedge update_clock) begin
    if (read_fix_write) begin
      update_state <= write_state;
    end else if (read_fix_previous) begin
      update_state <= previous_state;
    end else begin
      update_state <= state_read_data;
    end
  end

  // update stage, the one-cycle bin state loop
  assign current = update_bypass ? write_state : update_state;
  assign tail = current[45:32];
  assign position = current[31:24];
  assign last_id = current[23:0];

  // the delta and the first-entry test are formed on both sources ahead of the bypass
  // select, which keeps the select off the subtractor inputs in the loop
  assign own_bin = {update_addr[4:1], slice_index[2], update_addr[0], LANE, slice_index[1:0]};
  assign delta_write = update_id - write_state[23:0];
  assign delta_read = update_id - update_state[23:0];
  assign first_write = (write_state[45:24] == {4'd0, own_bin, 8'd0});
  assign first_read = (update_state[45:24] == {4'd0, own_bin, 8'd0});
  assign delta = update_bypass ? delta_write : delta_read;
  assign first_entry = update_bypass ? first_write : first_read;
  assign use_delta = !first_entry & (delta[23:15] == 9'd0) & (delta[14:0] != 15'd0);
  assign ended = position == 8'd254;

  assign append = update_valid & !update_marker & !ended;
  assign marker = update_valid & update_marker & !ended;
  assign handoff = append & ((position == 8'd253) | (!use_delta & (position == 8'd252)));
  assign pad = append & !use_delta & (position == 8'd253);
  assign have_spare = spare_count != 2'd0;
  assign starved = !have_spare;
  assign span_word = append & !use_delta & (position[1:0] == 2'd3);
  assign span_chunk = pad & have_spare;
  assign second_half = append & !use_delta & !pad & (position[1:0] != 2'd3);
  assign drop = update_valid & !update_marker & (ended | (pad & starved));
  assign complete = marker | (append & ((position[3:0] == 4'd15) | (!use_delta & (position[3:0] == 4'd14)) | handoff));

  assign entry_high = {8'h80, update_id[23:16]};
  assign entry_low = update_id[15:0];
  assign link_low = starved ? 16'hffff : {spare_chunk[6:0], 9'd0};
  assign link_high = starved ? 16'hffff : {9'd0, spare_chunk[13:7]};

  always_comb begin
    if (marker) begin
      first_half = 16'hffff;
    end else if (pad) begin
      first_half = 16'h0000;
    end else if (use_delta) begin
      first_half = delta[15:0];
    end else begin
      first_half = entry_high;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (handoff && i >= 2) begin
        next_mask[i] = 1'b1;
        next_data[16*i +: 16] = (i == 2) ? link_low : link_high;
      end else if (position[1:0] == 2'(i)) begin
        next_mask[i] = 1'b1;
        next_data[16*i +: 16] = first_half;
      end else begin
        next_mask[i] = second_half & (position[1:0] + 2'd1 == 2'(i));
        next_data[16*i +: 16] = entry_low;
      end
    end
  end

  always_comb begin
    if (!append) begin
      next_position = position;
    end else if (handoff && starved) begin
      next_position = 8'd254;
    end else if (pad) begin
      next_position = 8'd2;
    end else if (handoff) begin
      next_position = 8'd0;
    end else if (use_delta) begin
      next_position = position + 8'd1;
    end else begin
      next_position = position + 8'd2;
    end
  end

  assign span_word_index = position[7:2] + 6'd1;
  assign next_tail = (handoff & have_spare) ? spare_chunk : tail;
  assign next_last = (append & !(pad & starved)) ? update_id : last_id;
  assign spare_take = handoff & have_spare;

  // write stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_addr <= 5'd0;
      write_group <= 1'b0;
      write_span <= 1'b0;
      write_complete <= 1'b0;
      write_drop <= 1'b0;
    end else begin
      write_valid <= update_valid;
      write_addr <= update_addr;
      write_group <= append | marker;
      write_span <= span_word | span_chunk;
      write_complete <= complete;
      write_drop <= drop;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (update_valid),
    .test_enable (scan_en),
    .reset       (!rst_n),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_state <= {next_tail, next_position, next_last};
    write_word <= position[3:2];
    write_number <= position[7:4];
    write_data <= next_data;
    write_mask <= next_mask;
    write_span_word <= span_chunk ? 2'd0 : span_word_index[1:0];
    write_span_number <= span_chunk ? 4'd0 : span_word_index[5:2];
    write_span_data <= span_chunk ? {entry_low, entry_high} : {16'd0, entry_low};
    write_span_two <= span_chunk;
    write_complete_group <= {tail, position[7:4]};
    write_complete_end <= marker ? position[3:0] : 4'd15;
  end

  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .reset       (!rst_n),
    .gated_clk   (previous_clock)
  );

  always_ff @(posedge previous_clock) begin
    previous_state <= write_state;
  end

  assign complete_valid = write_complete;
  assign complete_bin = write_addr;
  assign complete_group = write_complete_group;
  assign complete_end = write_complete_end;
  assign dropped = write_drop;

  // write buffer, emptied in cycles without a group write
  assign buffer_push = write_span;
  assign buffer_pop = !write_group & (buffer_count != 3'd0);

  for (genvar i = 0; i < 4; i++) begin : g_buffer
    logic        buffer_clock;
    logic [6:0]  stored_addr;
    logic [3:0]  stored_number;
    logic [31:0] stored_data;
    logic        stored_two;

    clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (buffer_push && buffer_tail == 2'(i)),
      .test_enable (scan_en),
      .reset       (!rst_n),
      .gated_clk   (buffer_clock)
    );

    always_ff @(posedge buffer_clock) begin
      stored_addr <= {write_addr, write_span_word};
      stored_number <= write_span_number;
      stored_data <= write_span_data;
      stored_two <= write_span_two;
    end

    assign buffer_addr[i] = stored_addr;
    assign buffer_number[i] = stored_number;
    assign buffer_data[i] = stored_data;
    assign buffer_two[i] = stored_two;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_head <= 2'd0;
      buffer_tail <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      if (buffer_push) begin
        buffer_tail <= buffer_tail + 2'd1;
      end
      if (buffer_pop) begin
        buffer_head <= buffer_head + 2'd1;
      end
      buffer_count <= buffer_count + 3'(buffer_push) - 3'(buffer_pop);
    end
  end

  assign buffer_busy = (buffer_count != 3'd0) | write_span;
  assign group_write = write_group | buffer_pop;
  assign group_write_addr = write_group ? {write_addr, write_word} : buffer_addr[buffer_head];
  assign group_write_number = write_group ? write_number : buffer_number[buffer_head];

  // completion distance of each bin: the halfwords left in its group, halved and rounded
  // up, which is the least number of appends that can complete the group
  logic [4:0] remaining;
  logic [3:0] half_remaining;
  logic [7:0] written_position;

  assign written_position = write_state[31:24];

  always_comb begin
    if (written_position[7:4] == 4'hf) begin
      remaining = 5'(8'd254 - written_position);
    end else begin
      remaining = 5'd16 - {1'b0, written_position[3:0]};
    end
  end

  assign half_remaining = remaining[4:1] + {3'd0, remaining[0]};

  always_ff @(posedge clk) begin
    if (!rst_n || clear_levels) begin
      level <= {32{LEVEL_FAR}};
      last_group <= 32'd0;
    end else if (write_valid) begin
      if (written_position >= 8'd254) begin
        level[write_addr] <= LEVEL_FAR;
        last_group[write_addr] <= 1'b0;
      end else begin
        level[write_addr] <= (half_remaining > 4'd7) ? LEVEL_FAR : half_remaining[2:0];
        last_group[write_addr] <= written_position[7:4] == 4'hf;
      end
    end
  end

  // hold check over the candidate and the requests in flight: a bin can complete at most
  // one group among them, and only when its distance is within its number of requests
  logic [4:0]      member_valid;
  logic [4:0][4:0] member_addr;
  logic [2:0]      possible_completions;
  logic [2:0]      possible_handoffs;
  logic [2:0]      members;
  logic [3:0]      buffer_need;

  assign member_valid = {candidate_valid, issue_valid, read_valid, update_valid, write_valid};
  assign member_addr = {candidate_addr, issue_addr, read_addr, update_addr, write_addr};

  always_comb begin
    possible_completions = 3'd0;
    possible_handoffs = 3'd0;
    members = 3'd0;
    for (int j = 0; j < 5; j++) begin
      logic [2:0] same_bin;
      logic       seen;
      logic       possible;
      same_bin = 3'd0;
      seen = 1'b0;
      for (int k = 0; k < 5; k++) begin
        if (member_valid[k] && member_addr[k] == member_addr[j]) begin
          same_bin = same_bin + 3'd1;
          if (k < j) begin
            seen = 1'b1;
          end
        end
      end
      // a request in the write stage alone in its bin completes exactly when it says so
      if (j == 0 && same_bin == 3'd1) begin
        possible = write_valid & write_complete;
      end else begin
        possible = member_valid[j] & !seen & (level[member_addr[j]] <= same_bin);
      end
      possible_completions = possible_completions + 3'(possible);
      possible_handoffs = possible_handoffs + 3'(possible & last_group[member_addr[j]]);
      members = members + 3'(member_valid[j]);
    end
  end

  // every request in flight may leave a word in the write buffer
  assign buffer_need = {1'b0, buffer_count} + 4'(write_span) + 4'(update_valid) + 4'(read_valid) + 4'(issue_valid);

  // every flush marker may complete a group, and none hands off
  always_comb begin
    if (candidate_marker) begin
      issue_ok = ({1'b0, members} <= {1'b0, free_slots}) & (buffer_need <= 4'd3);
    end else begin
      issue_ok = ({1'b0, possible_completions} <= {1'b0, free_slots}) & (starve | ({1'b0, possible_handoffs} <= {2'b0, spare_count})) & (buffer_need <= 4'd3);
    end
  end

  assign idle = !issue_valid & !read_valid & !update_valid & !write_valid & (buffer_count == 3'd0);

  // memories
  bin_state_ram u_state_ram (
    .clk               (clk),
    .read_enable       (issue_valid),
    .read_addr         (issue_addr),
    .read_data         (state_read_data),
    .write_enable      (write_valid),
    .write_addr        (write_addr),
    .write_data        (write_state),
    .bist_select       (bist_select),
    .bist_read_enable  (bist_state_read),
    .bist_read_addr    (bist_state_read_addr),
    .bist_write_enable (bist_state_write),
    .bist_write_addr   (bist_state_write_addr),
    .bist_write_data   (bist_state_write_data)
  );

  assign bist_state_read_data = state_read_data;

  group_ram u_group_ram (
    .clk               (clk),
    .read_enable       (group_read),
    .read_addr         (group_read_addr),
    .read_data         (group_read_data),
    .write_enable      (group_write),
    .write_addr        (group_write_addr),
    .write_data        (write_group ? write_data : {32'd0, buffer_data[buffer_head]}),
    .write_halfwords   (write_group ? write_mask : {2'b00, buffer_two[buffer_head], 1'b1}),
    .bist_select       (bist_select),
    .bist_read_enable  (bist_group_read),
    .bist_read_addr    (bist_group_read_addr),
    .bist_write_enable (bist_group_write),
    .bist_write_addr   (bist_group_write_addr),
    .bist_write_data   (bist_group_write_data)
  );

`ifndef SYNTHESIS
  // checks, from the first reset on: before it the registers hold any value
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      checks_on <= 1'b1;
    end
  end

  buffer_room: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(buffer_push && !buffer_pop && buffer_count == 3'd4));
  spare_reserved: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(handoff && starved && !starve));
`endif

endmodule
