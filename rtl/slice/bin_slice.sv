module bin_slice #(
  parameter int PRIM_QUEUE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   cmd_slice,

  input  logic         bc_valid,
  input  logic [43:0]  bc_data,
  output logic         bc_credit,

  input  logic         fl_valid,
  input  logic [13:0]  fl_chunk,
  output logic         fl_credit,
  input  logic         fl_starve,

  output logic         dr_valid,
  output logic [127:0] dr_data,
  output logic [17:0]  dr_addr,
  output logic [7:0]   dr_mask,
  output logic         dr_last,
  input  logic         dr_credit,

  input  logic         cmd_flush,
  output logic         cmd_flush_done,
  output logic         cmd_idle,
  output logic [2:0]   cmd_dropped,

  input  logic         bist_start,
  output logic         bist_done,
  output logic [7:0]   bist_fail,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // six staging slots a lane: a burst of completions in one lane holds up to six
  // groups while their words are copied out of the lane's one read port, and the
  // rotations over several rows need all six to keep one primitive a cycle
  localparam int STAGING_SLOTS = 6;

  // port registers
  logic        refill_valid;
  logic [13:0] refill_chunk;
  logic        starve;
  logic        flush;
  logic        bist_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_valid <= 1'b0;
      refill_chunk <= 14'd0;
      starve <= 1'b0;
      flush <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      refill_valid <= fl_valid;
      refill_chunk <= fl_chunk;
      starve <= fl_starve;
      flush <= cmd_flush;
      bist_request <= bist_start;
    end
  end

  // scan chains are stitched by the flow
  assign scan_out = 4'd0;

  // primitive queue
  logic        head_valid;
  logic [23:0] head_id;
  logic [2:0]  head_x0;
  logic [2:0]  head_x1;
  logic [3:0]  head_y0;
  logic [3:0]  head_y1;
  logic        head_empty;
  logic        head_pop;
  logic        queue_empty;
  logic        grant;

  prim_queue #(
    .DEPTH (PRIM_QUEUE_DEPTH)
  ) u_prim_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .slice_index (cmd_slice),
    .bc_valid    (bc_valid),
    .bc_data     (bc_data),
    .bc_credit   (bc_credit),
    .grant       (grant),
    .head_valid  (head_valid),
    .head_id     (head_id),
    .head_x0     (head_x0),
    .head_x1     (head_x1),
    .head_y0     (head_y0),
    .head_y1     (head_y1),
    .head_empty  (head_empty),
    .pop         (head_pop),
    .empty       (queue_empty)
  );

  // walker
  logic [3:0]      candidate_lanes;
  logic [3:0][4:0] candidate_addr;
  logic            candidate_marker;
  logic [3:0]      issue_ok;
  logic [3:0]      issue_valid;
  logic [3:0][4:0] issue_addr;
  logic [23:0]     update_id;
  logic            update_marker;
  logic [3:0]      lane_idle;
  logic            drain_empty;
  logic            bist_go;
  logic            bist_finished;
  logic            init_go;
  logic            init_done;
  logic            clear_levels;
  logic            list_clear;
  logic            list_clear_done;

  bin_walker u_walker (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_id          (head_id),
    .head_x0          (head_x0),
    .head_x1          (head_x1),
    .head_y0          (head_y0),
    .head_y1          (head_y1),
    .head_empty       (head_empty),
    .head_pop         (head_pop),
    .queue_empty      (queue_empty),
    .candidate_lanes  (candidate_lanes),
    .candidate_addr   (candidate_addr),
    .candidate_marker (candidate_marker),
    .issue_ok         (issue_ok),
    .issue_valid      (issue_valid),
    .issue_addr       (issue_addr),
    .update_id        (update_id),
    .update_marker    (update_marker),
    .lanes_idle       (&lane_idle),
    .drain_empty      (drain_empty),
    .flush            (flush),
    .flush_done       (cmd_flush_done),
    .idle             (cmd_idle),
    .bist_start       (bist_request),
    .bist_go          (bist_go),
    .bist_done        (bist_finished),
    .init_go          (init_go),
    .init_done        (init_done),
    .grant            (grant),
    .clear_levels     (clear_levels),
    .list_clear       (list_clear),
    .list_clear_done  (list_clear_done)
  );

  // free list
  logic [3:0][13:0] spare_chunk;
  logic [3:0][1:0]  spare_count;
  logic [3:0]       spare_take;

  free_list u_free_list (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .fl_valid     (refill_valid),
    .fl_chunk     (refill_chunk),
    .fl_credit    (fl_credit),
    .grant        (grant),
    .clear        (list_clear),
    .clear_done   (list_clear_done),
    .release_list (cmd_flush_done),
    .spare_chunk  (spare_chunk),
    .spare_count  (spare_count),
    .spare_take   (spare_take)
  );

  // lane signals
  logic [3:0]       group_write;
  logic [3:0][6:0]  group_write_addr;
  logic [3:0][3:0]  group_write_number;
  logic [3:0]       buffer_busy;
  logic [3:0]       complete_valid;
  logic [3:0][4:0]  complete_bin;
  logic [3:0][17:0] complete_group;
  logic [3:0][3:0]  complete_end;
  logic [3:0]       group_read;
  logic [3:0][6:0]  group_read_addr;
  logic [3:0][63:0] group_read_data;
  logic [3:0][2:0]  free_slots;
  logic [3:0]       dropped;

  // memory test
  logic             test_select;
  logic             bist_state_read;
  logic [4:0]       bist_state_read_addr;
  logic             bist_state_write;
  logic [4:0]       bist_state_write_addr;
  logic [3:0][45:0] bist_state_write_data;
  logic [3:0][45:0] bist_state_read_data;
  logic             bist_group_read;
  logic [6:0]       bist_group_read_addr;
  logic             bist_group_write;
  logic [6:0]       bist_group_write_addr;
  logic [63:0]      bist_group_write_data;

  slice_bist u_bist (
    .clk              (clk),
    .rst_n            (rst_n),
    .slice_index      (cmd_slice),
    .bist_go          (bist_go),
    .init_go          (init_go),
    .test_select      (test_select),
    .init_done        (init_done),
    .bist_done        (bist_finished),
    .bist_fail        (bist_fail),
    .state_read       (bist_state_read),
    .state_read_addr  (bist_state_read_addr),
    .state_write      (bist_state_write),
    .state_write_addr (bist_state_write_addr),
    .state_write_data (bist_state_write_data),
    .state_read_data  (bist_state_read_data),
    .group_read       (bist_group_read),
    .group_read_addr  (bist_group_read_addr),
    .group_write      (bist_group_write),
    .group_write_addr (bist_group_write_addr),
    .group_write_data (bist_group_write_data),
    .group_read_data  (group_read_data)
  );

  assign bist_done = bist_finished;

  // lanes
  bin_lane #(
    .LANE (2'd0)
  ) u_lane0 (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .slice_index           (cmd_slice),
    .candidate_valid       (candidate_lanes[0]),
    .candidate_addr        (candidate_addr[0]),
    .candidate_marker      (candidate_marker),
    .free_slots            (free_slots[0]),
    .spare_count           (spare_count[0]),
    .starve                (starve),
    .issue_ok              (issue_ok[0]),
    .issue_valid           (issue_valid[0]),
    .issue_addr            (issue_addr[0]),
    .update_id             (update_id),
    .update_marker         (update_marker),
    .spare_chunk           (spare_chunk[0]),
    .spare_take            (spare_take[0]),
    .group_write           (group_write[0]),
    .group_write_addr      (group_write_addr[0]),
    .group_write_number    (group_write_number[0]),
    .buffer_busy           (buffer_busy[0]),
    .complete_valid        (complete_valid[0]),
    .complete_bin          (complete_bin[0]),
    .complete_group        (complete_group[0]),
    .complete_end          (complete_end[0]),
    .group_read            (group_read[0]),
    .group_read_addr       (group_read_addr[0]),
    .group_read_data       (group_read_data[0]),
    .dropped               (dropped[0]),
    .idle                  (lane_idle[0]),
    .clear_levels          (clear_levels),
    .bist_select           (test_select),
    .bist_state_read       (bist_state_read),
    .bist_state_read_addr  (bist_state_read_addr),
    .bist_state_write      (bist_state_write),
    .bist_state_write_addr (bist_state_write_addr),
    .bist_state_write_data (bist_state_write_data[0]),
    .bist_state_read_data  (bist_state_read_data[0]),
    .bist_group_read       (bist_group_read),
    .bist_group_read_addr  (bist_group_read_addr),
    .bist_group_write      (bist_group_write),
    .bist_group_write_addr (bist_group_write_addr),
    .bist_group_write_data (bist_group_write_data)
  );

  bin_lane #(
    .LANE (2'd1)
  ) u_lane1 (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .slice_index           (cmd_slice),
    .candidate_valid       (candidate_lanes[1]),
    .candidate_addr        (candidate_addr[1]),
    .candidate_marker      (candidate_marker),
    .free_slots            (free_slots[1]),
    .spare_count           (spare_count[1]),
    .starve                (starve),
    .issue_ok              (issue_ok[1]),
    .issue_valid           (issue_valid[1]),
    .issue_addr            (issue_addr[1]),
    .update_id             (update_id),
    .update_marker         (update_marker),
    .spare_chunk           (spare_chunk[1]),
    .spare_take            (spare_take[1]),
    .group_write           (group_write[1]),
    .group_write_addr      (group_write_addr[1]),
    .group_write_number    (group_write_number[1]),
    .buffer_busy           (buffer_busy[1]),
    .complete_valid        (complete_valid[1]),
    .complete_bin          (complete_bin[1]),
    .complete_group        (complete_group[1]),
    .complete_end          (complete_end[1]),
    .group_read            (group_read[1]),
    .group_read_addr       (group_read_addr[1]),
    .group_read_data       (group_read_data[1]),
    .dropped               (dropped[1]),
    .idle                  (lane_idle[1]),
    .clear_levels          (clear_levels),
    .bist_select           (test_select),
    .bist_state_read       (bist_state_read),
    .bist_state_read_addr  (bist_state_read_addr),
    .bist_state_write      (bist_state_write),
    .bist_state_write_addr (bist_state_write_addr),
    .bist_state_write_data (bist_state_write_data[1]),
    .bist_state_read_data  (bist_state_read_data[1]),
    .bist_group_read       (bist_group_read),
    .bist_group_read_addr  (bist_group_read_addr),
    .bist_group_write      (bist_group_write),
    .bist_group_write_addr (bist_group_write_addr),
    .bist_group_write_data (bist_group_write_data)
  );

  bin_lane #(
    .LANE (2'd2)
  ) u_lane2 (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .slice_index           (cmd_slice),
    .candidate_valid       (candidate_lanes[2]),
    .candidate_addr        (candidate_addr[2]),
    .candidate_marker      (candidate_marker),
    .free_slots            (free_slots[2]),
    .spare_count           (spare_count[2]),
    .starve                (starve),
    .issue_ok              (issue_ok[2]),
    .issue_valid           (issue_valid[2]),
    .issue_addr            (issue_addr[2]),
    .update_id             (update_id),
    .update_marker         (update_marker),
    .spare_chunk           (spare_chunk[2]),
    .spare_take            (spare_take[2]),
    .group_write           (group_write[2]),
    .group_write_addr      (group_write_addr[2]),
    .group_write_number    (group_write_number[2]),
    .buffer_busy           (buffer_busy[2]),
    .complete_valid        (complete_valid[2]),
    .complete_bin          (complete_bin[2]),
    .complete_group        (complete_group[2]),
    .complete_end          (complete_end[2]),
    .group_read            (group_read[2]),
    .group_read_addr       (group_read_addr[2]),
    .group_read_data       (group_read_data[2]),
    .dropped               (dropped[2]),
    .idle                  (lane_idle[2]),
    .clear_levels          (clear_levels),
    .bist_select           (test_select),
    .bist_state_read       (bist_state_read),
    .bist_state_read_addr  (bist_state_read_addr),
    .bist_state_write      (bist_state_write),
    .bist_state_write_addr (bist_state_write_addr),
    .bist_state_write_data (bist_state_write_data[2]),
    .bist_state_read_data  (bist_state_read_data[2]),
    .bist_group_read       (bist_group_read),
    .bist_group_read_addr  (bist_group_read_addr),
    .bist_group_write      (bist_group_write),
    .bist_group_write_addr (bist_group_write_addr),
    .bist_group_write_data (bist_group_write_data)
  );

  bin_lane #(
    .LANE (2'd3)
  ) u_lane3 (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .slice_index           (cmd_slice),
    .candidate_valid       (candidate_lanes[3]),
    .candidate_addr        (candidate_addr[3]),
    .candidate_marker      (candidate_marker),
    .free_slots            (free_slots[3]),
    .spare_count           (spare_count[3]),
    .starve                (starve),
    .issue_ok              (issue_ok[3]),
    .issue_valid           (issue_valid[3]),
    .issue_addr            (issue_addr[3]),
    .update_id             (update_id),
    .update_marker         (update_marker),
    .spare_chunk           (spare_chunk[3]),
    .spare_take            (spare_take[3]),
    .group_write           (group_write[3]),
    .group_write_addr      (group_write_addr[3]),
    .group_write_number    (group_write_number[3]),
    .buffer_busy           (buffer_busy[3]),
    .complete_valid        (complete_valid[3]),
    .complete_bin          (complete_bin[3]),
    .complete_group        (complete_group[3]),
    .complete_end          (complete_end[3]),
    .group_read            (group_read[3]),
    .group_read_addr       (group_read_addr[3]),
    .group_read_data       (group_read_data[3]),
    .dropped               (dropped[3]),
    .idle                  (lane_idle[3]),
    .clear_levels          (clear_levels),
    .bist_select           (test_select),
    .bist_state_read       (bist_state_read),
    .bist_state_read_addr  (bist_state_read_addr),
    .bist_state_write      (bist_state_write),
    .bist_state_write_addr (bist_state_write_addr),
    .bist_state_write_data (bist_state_write_data[3]),
    .bist_state_read_data  (bist_state_read_data[3]),
    .bist_group_read       (bist_group_read),
    .bist_group_read_addr  (bist_group_read_addr),
    .bist_group_write      (bist_group_write),
    .bist_group_write_addr (bist_group_write_addr),
    .bist_group_write_data (bist_group_write_data)
  );

  // staging and drain link
  group_drain #(
    .SLOTS (STAGING_SLOTS)
  ) u_drain (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .complete_valid     (complete_valid),
    .complete_bin       (complete_bin),
    .complete_group     (complete_group),
    .complete_end       (complete_end),
    .group_write        (group_write),
    .group_write_addr   (group_write_addr),
    .group_write_number (group_write_number),
    .buffer_busy        (buffer_busy),
    .group_read         (group_read),
    .group_read_addr    (group_read_addr),
    .group_read_data    (group_read_data),
    .free_slots         (free_slots),
    .empty              (drain_empty),
    .dr_valid           (dr_valid),
    .dr_data            (dr_data),
    .dr_addr            (dr_addr),
    .dr_mask            (dr_mask),
    .dr_last            (dr_last),
    .dr_credit          (dr_credit)
  );

  // appends dropped on ended lists
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_dropped <= 3'd0;
    end else begin
      cmd_dropped <= 3'(dropped[0]) + 3'(dropped[1]) + 3'(dropped[2]) + 3'(dropped[3]);
    end
  end

endmodule
