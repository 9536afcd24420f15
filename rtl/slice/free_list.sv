module free_list (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             fl_valid,
  input  logic [13:0]      fl_chunk,
  output logic             fl_credit,
  input  logic             grant,
  input  logic             clear,
  output logic             clear_done,
  input  logic             release_list,
  output logic [3:0][13:0] spare_chunk,
  output logic [3:0][1:0]  spare_count,
  input  logic [3:0]       spare_take
);

  localparam int DEPTH = 16;

  logic [13:0] entry [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;
  logic        fifo_pop;
  logic [13:0] fifo_head;

  logic       clearing;
  logic [2:0] release_count;
  logic       push;
  logic [4:0] credit_owed;
  logic       credit_event;
  logic       credit_out;

  logic [3:0][13:0] spare_second;
  logic [3:0]       deal;
  logic [1:0]       deal_pointer;
  logic             dealing;

  // chunks from the top
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clock;
    logic [13:0] stored;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 4'(i)),
      .test_enable (scan_en),
      .reset       (!rst_n),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= fl_chunk;
    end

    assign entry[i] = stored;
  end

  assign fifo_head = entry[read_pointer];

  // deal the head chunk to a lane short of spares, empty lanes first
  always_comb begin
    deal = 4'b0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 4; i++) begin
        if (deal == 4'b0 && spare_count[2'(deal_pointer + 2'(i))] <= 2'(pass)) begin
          deal[2'(deal_pointer + 2'(i))] = 1'b1;
        end
      end
    end
  end

  assign push = fl_valid & !clearing;
  assign dealing = (count != 5'd0) & !clearing & (deal != 4'b0);
  assign fifo_pop = dealing | (clearing & (count != 5'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
      deal_pointer <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (fifo_pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      if (dealing) begin
        deal_pointer <= deal_pointer + 2'd1;
      end
      count <= count + 5'(push) - 5'(fifo_pop);
    end
  end

  // lane spares, two a lane, the first one is taken
  for (genvar l = 0; l < 4; l++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!rst_n || clearing) begin
        spare_count[l] <= 2'd0;
      end else begin
        spare_count[l] <= spare_count[l] + 2'(dealing & deal[l]) - 2'(spare_take[l]);
      end
    end

    always_ff @(posedge clk) begin
      if (spare_take[l]) begin
        spare_chunk[l] <= spare_second[l];
      end
      if (dealing && deal[l] && (spare_count[l] == 2'd0 || (spare_count[l] == 2'd1 && spare_take[l]))) begin
        spare_chunk[l] <= fifo_head;
      end
      if (dealing && deal[l] && spare_count[l] != 2'd0 && !(spare_count[l] == 2'd1 && spare_take[l])) begin
        spare_second[l] <= fifo_head;
      end
    end
  end

  // flush: the list and the spares are emptied, and chunks still arriving are
  // dropped until four cycles after the flush is reported done. their credits
  // are held back until then, so that the top cannot refill into that window.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      release_count <= 3'd0;
    end else if (clear) begin
      clearing <= 1'b1;
      release_count <= 3'd0;
    end else if (release_list) begin
      release_count <= 3'd4;
    end else if (release_count != 3'd0) begin
      release_count <= release_count - 3'd1;
      if (release_count == 3'd1) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_done = clearing & (count == 5'd0);

  assign credit_event = fifo_pop | (fl_valid & clearing);
  assign credit_out = !clearing & ((credit_owed != 5'd0) | credit_event);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed <= 5'd0;
      fl_credit <= 1'b0;
    end else begin
      credit_owed <= credit_owed + 5'(fifo_pop) + 5'(fl_valid & clearing) - 5'(credit_out) + (grant ? 5'd16 : 5'd0);
      fl_credit <= credit_out;
    end
  end

`ifndef SYNTHESIS
  // checks, from the first reset on: before it the registers hold any value
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      checks_on <= 1'b1;
    end
  end

  list_room: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(push && count == 5'd16));
`endif

endmodule
