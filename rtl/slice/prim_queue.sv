module prim_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  slice_index,
  input  logic        bc_valid,
  input  logic [43:0] bc_data,
  output logic        bc_credit,
  input  logic        grant,
  output logic        head_valid,
  output logic [23:0] head_id,
  output logic [2:0]  head_x0,
  output logic [2:0]  head_x1,
  output logic [3:0]  head_y0,
  output logic [3:0]  head_y1,
  output logic        head_empty,
  input  logic        pop,
  output logic        empty
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int ENTRY_BITS = 39;
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(DEPTH);
  localparam logic [4:0] GRANT_COUNT = 5'(DEPTH + 1);

  logic        input_valid;
  logic [43:0] input_data;
  logic        input_clock;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    full;
  logic                    push;
  logic [ENTRY_BITS-1:0]   entry_in;
  logic [ENTRY_BITS-1:0]   entry [DEPTH];
  logic [ENTRY_BITS-1:0]   head;

  logic [4:0] credit_owed;
  logic       credit_out;

  // input register, one credit slot of its own
  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (bc_valid),
    .test_enable (scan_en),
    .reset       (!rst_n),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_data <= bc_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= bc_valid | (input_valid & !push);
    end
  end

  // local box
  logic [1:0] slice_x;
  logic       slice_y;
  logic [4:0] box_x0;
  logic [4:0] box_y0;
  logic [4:0] box_x1;
  logic [4:0] box_y1;
  logic [5:0] local_x0;
  logic [5:0] local_x1;
  logic [5:0] local_y0;
  logic [5:0] local_y1;
  logic       local_empty;

  assign slice_x = slice_index[1:0];
  assign slice_y = slice_index[2];
  assign box_x0 = input_data[19:15];
  assign box_y0 = input_data[14:10];
  assign box_x1 = input_data[9:5];
  assign box_y1 = input_data[4:0];

  assign local_x0 = ({1'b0, box_x0} + 6'd3 - {4'b0, slice_x}) >> 2;
  assign local_x1 = ({1'b0, box_x1} - {4'b0, slice_x}) >> 2;
  assign local_y0 = ({1'b0, box_y0} + 6'd1 - {5'b0, slice_y}) >> 1;
  assign local_y1 = ({1'b0, box_y1} - {5'b0, slice_y}) >> 1;

  assign local_empty = (box_x1 < {3'b0, slice_x}) | (box_y1 < {4'b0, slice_y}) | (local_x0 > local_x1) | (local_y0 > local_y1);

  assign entry_in = {input_data[43:20], local_x0[2:0], local_x1[2:0], local_y0[3:0], local_y1[3:0], local_empty};

  // queue
  assign full = count == FULL_COUNT;
  assign push = input_valid & !full;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_clock;
    logic [ENTRY_BITS-1:0] stored;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(i)),
      .test_enable (scan_en),
      .reset       (!rst_n),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= entry_in;
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  assign head = entry[read_pointer];
  assign head_valid = count != '0;
  assign head_id = head[38:15];
  assign head_x0 = head[14:12];
  assign head_x1 = head[11:9];
  assign head_y0 = head[8:5];
  assign head_y1 = head[4:1];
  assign head_empty = head[0];
  assign empty = !input_valid & (count == '0);

  // credits: the grant after initialization, then one for every primitive taken
  assign credit_out = (credit_owed != 5'd0) | pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed <= 5'd0;
      bc_credit <= 1'b0;
    end else begin
      credit_owed <= credit_owed + 5'(pop) - 5'(credit_out) + (grant ? GRANT_COUNT : 5'd0);
      bc_credit <= credit_out;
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

  input_room: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(bc_valid && input_valid && !push));
`endif

endmodule
