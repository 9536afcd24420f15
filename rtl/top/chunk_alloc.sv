module chunk_alloc (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frame_start,
  input  logic        frame_open,
  input  logic        flushing,
  input  logic [14:0] heap_chunks,
  input  logic        heap_raise,
  input  logic [7:0]  refill_enable,
  input  logic [7:0]  refill_block,

  input  logic [7:0]  fl_credit,
  output logic [7:0]  fl_valid,
  output logic [13:0] fl_chunk_south,
  output logic [13:0] fl_chunk_north,
  output logic        fl_starve,

  output logic [14:0] heap_next,
  output logic        exhausted,
  output logic        exhausted_event
);

  // register value as the allocator reads it
  logic [14:0] requested_limit;

  always_comb begin
    if (heap_chunks > 15'd16384) begin
      requested_limit = 15'd16384;
    end else if (heap_chunks < 15'd1024) begin
      requested_limit = 15'd1024;
    end else begin
      requested_limit = heap_chunks;
    end
  end

  // heap copy and bump pointer
  logic [14:0] limit;
  logic [14:0] limit_next;
  logic        chunk_left;
  logic        exhausted_q;
  logic        grant_any;

  always_comb begin
    limit_next = limit;
    if (frame_start) begin
      limit_next = requested_limit;
    end else if (heap_raise & frame_open & (requested_limit > limit)) begin
      limit_next = requested_limit;
    end
  end

  // chunk_left holds heap_next < limit in a register, away from the arbiter, and changes only while a
  // frame is open, so the status stays readable after the flush until the next frame starts. The
  // event is the rise of exhausted since the last frame start: exhausted_q is cleared at a frame
  // start, so a frame that starts with no chunk to hand out raises the event even when the previous
  // frame ended exhausted.
  assign exhausted = ~chunk_left;
  assign exhausted_event = exhausted & ~exhausted_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit <= 15'd16384;
      heap_next <= 15'd1024;
      chunk_left <= 1'b1;
      exhausted_q <= 1'b0;
      fl_starve <= 1'b0;
    end else begin
      limit <= limit_next;
      if (frame_start) begin
        heap_next <= 15'd1024;
        chunk_left <= requested_limit > 15'd1024;
      end else if (grant_any) begin
        heap_next <= heap_next + 15'd1;
        chunk_left <= (heap_next + 15'd1) < limit_next;
      end else begin
        chunk_left <= heap_next < limit_next;
      end
      exhausted_q <= exhausted & ~frame_start;
      fl_starve <= flushing & exhausted;
    end
  end

  // refill credits
  logic [7:0][4:0] credits;
  logic [7:0]      candidate;
  logic [7:0]      grant;
  logic [7:0]      sent;
  logic [2:0]      pointer;
  logic [2:0]      granted_index;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      candidate[s] = refill_enable[s] & (credits[s] != 5'd0) & chunk_left;
    end
  end

  // round robin from the slice after the last one served
  always_comb begin
    grant = 8'd0;
    granted_index = pointer;
    for (int step = 8; step >= 1; step--) begin
      logic [2:0] index;
      index = pointer + 3'(step);
      if (candidate[index]) begin
        grant = 8'd0;
        grant[index] = 1'b1;
        granted_index = index;
      end
    end
  end

  assign grant_any = |grant;

  // a chunk granted in the cycle of a slice's flush done is not sent, and its number is skipped
  assign sent = grant & ~refill_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
      fl_valid <= 8'd0;
      pointer <= 3'd0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        credits[s] <= credits[s] + {4'd0, fl_credit[s]} - {4'd0, sent[s]};
      end
      fl_valid <= sent;
      pointer <= granted_index;
    end
  end

  always_ff @(posedge clk) begin
    if (|grant[3:0]) begin
      fl_chunk_south <= heap_next[13:0];
    end
    if (|grant[7:4]) begin
      fl_chunk_north <= heap_next[13:0];
    end
  end

endmodule
