module bin_walker (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            head_valid,
  input  logic [23:0]     head_id,
  input  logic [2:0]      head_x0,
  input  logic [2:0]      head_x1,
  input  logic [3:0]      head_y0,
  input  logic [3:0]      head_y1,
  input  logic            head_empty,
  output logic            head_pop,
  input  logic            queue_empty,

  output logic [3:0]      candidate_lanes,
  output logic [3:0][4:0] candidate_addr,
  output logic            candidate_marker,
  input  logic [3:0]      issue_ok,
  output logic [3:0]      issue_valid,
  output logic [3:0][4:0] issue_addr,
  output logic [23:0]     update_id,
  output logic            update_marker,

  input  logic            lanes_idle,
  input  logic            drain_empty,

  input  logic            flush,
  output logic            flush_done,
  output logic            idle,
  input  logic            bist_start,
  output logic            bist_go,
  input  logic            bist_done,
  output logic            init_go,
  input  logic            init_done,
  output logic            grant,
  output logic            clear_levels,
  output logic            list_clear,
  input  logic            list_clear_done
);

  typedef enum logic [2:0] {
    WAIT_INIT,
    RUN,
    FLUSH_WALK,
    FLUSH_DRAIN,
    FLUSH_RESET,
    BIST
  } walker_state_t;

  walker_state_t  state;
  logic           flush_pending;
  logic [5:0]     flush_bin;
  logic           init_seen;

  // candidate quad-row and the walk that produced it
  logic        candidate_valid;
  logic        candidate_last;
  logic [23:0] candidate_id;
  logic [2:0]  walk_x;
  logic [3:0]  walk_y;
  logic [2:0]  walk_x0;
  logic [2:0]  walk_x1;
  logic [3:0]  walk_y1;

  logic            hold;
  logic            issue;
  logic            advance;
  logic            load_head;
  logic            load_marker;
  logic            next_in_row;
  logic            from_head;
  logic            next_last;
  logic [3:0]      next_x;
  logic [3:0]      next_y;
  logic [2:0]      next_x1;
  logic [3:0]      next_y1;
  logic [3:0]      next_lanes;
  logic [3:0][4:0] next_addr;

  // issue, read and update copies of the primitive ID
  logic        issue_any;
  logic        read_any;
  logic [23:0] issue_id;
  logic [23:0] read_id;
  logic        issue_marker;
  logic        read_marker;
  logic        read_clock;
  logic        update_clock;

  // a window of four adjacent columns covers each lane once
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [3:0] column;
      column = next_x + {2'd0, 2'(2'(l) - next_x[1:0])};
      next_lanes[l] = column <= {1'b0, next_x1};
      next_addr[l] = {next_y, column[2]};
    end
  end

  assign next_in_row = ({1'b0, walk_x} + 4'd4) <= {1'b0, walk_x1};

  assign from_head = !candidate_valid | candidate_last;

  always_comb begin
    if (!from_head) begin
      next_x = next_in_row ? {1'b0, walk_x} + 4'd4 : {1'b0, walk_x0};
      next_y = next_in_row ? walk_y : walk_y + 4'd1;
      next_x1 = walk_x1;
      next_y1 = walk_y1;
    end else begin
      next_x = {1'b0, head_x0};
      next_y = head_y0;
      next_x1 = head_x1;
      next_y1 = head_y1;
    end
  end

  assign next_last = !((next_x + 4'd4) <= {1'b0, next_x1}) & (next_y == next_y1);

  // holds come from registered state only
  assign hold = |(candidate_lanes & ~issue_ok);
  assign issue = candidate_valid & !hold;
  assign advance = !candidate_valid | issue;
  assign load_head = (state == RUN) & advance & (!candidate_valid | candidate_last) & head_valid;
  assign load_marker = (state == FLUSH_WALK) & advance & !flush_bin[5];
  assign head_pop = load_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_last <= 1'b0;
      candidate_lanes <= 4'd0;
      candidate_addr <= '0;
      candidate_marker <= 1'b0;
      candidate_id <= 24'd0;
      walk_x <= 3'd0;
      walk_y <= 4'd0;
      walk_x0 <= 3'd0;
      walk_x1 <= 3'd0;
      walk_y1 <= 4'd0;
    end else if (load_marker) begin
      candidate_valid <= 1'b1;
      candidate_last <= 1'b1;
      candidate_lanes <= 4'hf;
      candidate_addr <= {4{flush_bin[4:0]}};
      candidate_marker <= 1'b1;
    end else if (load_head) begin
      candidate_valid <= 1'b1;
      candidate_last <= head_empty | next_last;
      candidate_lanes <= head_empty ? 4'd0 : next_lanes;
      candidate_addr <= next_addr;
      candidate_marker <= 1'b0;
      candidate_id <= head_id;
      walk_x <= next_x[2:0];
      walk_y <= next_y;
      walk_x0 <= head_x0;
      walk_x1 <= next_x1;
      walk_y1 <= next_y1;
    end else if (issue && !candidate_last) begin
      candidate_last <= next_last;
      candidate_lanes <= next_lanes;
      candidate_addr <= next_addr;
      walk_x <= next_x[2:0];
      walk_y <= next_y;
    end else if (issue) begin
      candidate_valid <= 1'b0;
      candidate_lanes <= 4'd0;
      candidate_marker <= 1'b0;
    end
  end

  // issue stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 4'd0;
      issue_addr <= '0;
      issue_marker <= 1'b0;
      issue_any <= 1'b0;
      issue_id <= 24'd0;
    end else begin
      issue_valid <= issue ? candidate_lanes : 4'd0;
      issue_any <= issue & (candidate_lanes != 4'd0);
      if (issue) begin
        issue_addr <= candidate_addr;
        issue_marker <= candidate_marker;
        issue_id <= candidate_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_any <= 1'b0;
      read_marker <= 1'b0;
      update_marker <= 1'b0;
    end else begin
      read_any <= issue_any;
      read_marker <= issue_marker;
      update_marker <= read_marker;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue_any),
    .test_enable (scan_en),
    .reset       (!rst_n),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_id <= issue_id;
  end

  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (read_any),
    .test_enable (scan_en),
    .reset       (!rst_n),
    .gated_clk   (update_clock)
  );

  always_ff @(posedge update_clock) begin
    update_id <= read_id;
  end

  // sequence of reset, flush and memory test
  logic  pipeline_empty;

  assign pipeline_empty = queue_empty & !head_valid & !candidate_valid & lanes_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_INIT;
      flush_pending <= 1'b0;
      flush_bin <= 6'd0;
      init_seen <= 1'b0;
      flush_done <= 1'b0;
      grant <= 1'b0;
      bist_go <= 1'b0;
      init_go <= 1'b0;
      list_clear <= 1'b0;
      clear_levels <= 1'b0;
      idle <= 1'b0;
    end else begin
      flush_done <= 1'b0;
      grant <= 1'b0;
      bist_go <= 1'b0;
      init_go <= 1'b0;
      list_clear <= 1'b0;
      clear_levels <= 1'b0;
      if (flush && state == RUN) begin
        flush_pending <= 1'b1;
      end
      case (state)
        WAIT_INIT: begin
          if (init_done) begin
            state <= RUN;
            grant <= 1'b1;
          end
        end
        RUN: begin
          if (flush_pending && pipeline_empty) begin
            state <= FLUSH_WALK;
            flush_bin <= 6'd0;
          end else if (bist_start && pipeline_empty && drain_empty && !flush_pending && !flush) begin
            state <= BIST;
            bist_go <= 1'b1;
          end
        end
        FLUSH_WALK: begin
          if (load_marker) begin
            flush_bin <= flush_bin + 6'd1;
          end
          if (flush_bin[5] && !candidate_valid) begin
            state <= FLUSH_DRAIN;
          end
        end
        FLUSH_DRAIN: begin
          if (lanes_idle && drain_empty) begin
            state <= FLUSH_RESET;
            init_go <= 1'b1;
            list_clear <= 1'b1;
            clear_levels <= 1'b1;
            init_seen <= 1'b0;
          end
        end
        FLUSH_RESET: begin
          if (init_done) begin
            init_seen <= 1'b1;
          end
          if ((init_done || init_seen) && list_clear_done) begin
            state <= RUN;
            flush_pending <= 1'b0;
            flush_done <= 1'b1;
          end
        end
        BIST: begin
          if (bist_done) begin
            state <= RUN;
          end
        end
        default: begin
          state <= RUN;
        end
      endcase
      idle <= (state == RUN) & !flush_pending & !flush & pipeline_empty & drain_empty;
    end
  end

endmodule
