module frame_ctrl (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            prim_valid,
  input  logic            prim_ready,
  input  logic            eof_accept,
  input  logic            pipeline_busy,
  input  logic            flush_command,
  input  logic            bist_busy,
  input  logic            drain_idle,
  input  logic [30:0]     heap_base_register,

  input  logic [7:0]      cmd_idle,
  input  logic [7:0]      cmd_flush_done,
  input  logic [7:0][2:0] cmd_dropped,
  output logic [7:0]      cmd_flush,

  output logic            port_open,
  output logic            frame_start,
  output logic            frame_open,
  output logic            flushing,
  output logic            flush_done,
  output logic            flush_event,
  output logic            core_ready,
  output logic            core_idle,
  output logic [7:0]      refill_enable,
  output logic [7:0]      refill_block,
  output logic [30:0]     heap_base,
  output logic [15:0]     dropped
);

  typedef enum logic [1:0] {
    CLOSED,
    OPEN,
    DRAIN,
    FLUSH
  } frame_state_t;

  frame_state_t state;

  // bin-state initialization after reset
  logic [5:0] init_count;
  logic [7:0] idle_q;
  logic       prim_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= 6'd0;
      idle_q <= 8'd0;
      core_ready <= 1'b0;
      prim_valid_q <= 1'b0;
    end else begin
      if (init_count != 6'd32) begin
        init_count <= init_count + 6'd1;
      end
      idle_q <= cmd_idle;
      if ((init_count == 6'd32) & (&idle_q)) begin
        core_ready <= 1'b1;
      end
      prim_valid_q <= prim_valid;
    end
  end

  // frame and flush sequence
  logic [7:0] done_seen;
  logic       pipeline_empty;
  logic       flush_complete;

  assign frame_start = (state == CLOSED) & core_ready & ~bist_busy & (prim_valid_q | flush_command);
  assign pipeline_empty = ~prim_ready & ~pipeline_busy;
  assign flush_complete = (state == FLUSH) & (&done_seen) & drain_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLOSED;
      cmd_flush <= 8'd0;
      done_seen <= 8'd0;
      flush_done <= 1'b0;
    end else begin
      cmd_flush <= 8'd0;
      case (state)
        CLOSED: begin
          if (frame_start) begin
            state <= flush_command ? DRAIN : OPEN;
            flush_done <= 1'b0;
            done_seen <= 8'd0;
          end
        end
        OPEN: begin
          if (eof_accept | flush_command) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (pipeline_empty) begin
            state <= FLUSH;
            cmd_flush <= 8'hff;
          end
        end
        default: begin
          done_seen <= done_seen | cmd_flush_done;
          if (flush_complete) begin
            state <= CLOSED;
            flush_done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign port_open = state == OPEN;
  assign frame_open = state != CLOSED;
  assign flushing = (state == DRAIN) | (state == FLUSH);
  assign flush_event = flush_complete;

  // a slice takes no chunk after its flush is done, since its free list is cleared
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      refill_enable[s] = frame_open & ~done_seen[s];
      refill_block[s] = (state == FLUSH) & cmd_flush_done[s];
    end
  end

  assign core_idle = (state == CLOSED) & core_ready & (&idle_q) & ~pipeline_busy & drain_idle & ~prim_valid_q & ~flush_command;

  // heap base copy
  logic base_clk;

  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .reset       (~rst_n),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (!rst_n) begin
      heap_base <= 31'd0;
    end else begin
      heap_base <= heap_base_register;
    end
  end

  // dropped appends
  logic [7:0][2:0] dropped_q;
  logic [5:0]      dropped_sum;
  logic [5:0]      dropped_sum_q;
  logic [16:0]     dropped_total;

  always_comb begin
    dropped_sum = 6'd0;
    for (int s = 0; s < 8; s++) begin
      dropped_sum = dropped_sum + {3'd0, dropped_q[s]};
    end
  end

  assign dropped_total = {1'b0, dropped} + {11'd0, dropped_sum_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_q <= '0;
      dropped_sum_q <= 6'd0;
      dropped <= 16'd0;
    end else begin
      dropped_q <= cmd_dropped;
      dropped_sum_q <= dropped_sum;
      if (frame_start) begin
        dropped <= 16'd0;
      end else if (dropped_total[16]) begin
        dropped <= 16'hffff;
      end else begin
        dropped <= dropped_total[15:0];
      end
    end
  end

endmodule
