module bin_writer (
  input  logic         clk_core,
  input  logic         clk_ctl,
  input  logic         clk_test,
  input  logic         rst_core_n,
  input  logic         rst_ctl_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [33:0]  scan_in,
  output logic [33:0]  scan_out,

  input  logic         prim_valid,
  input  logic [95:0]  prim_data,
  output logic         prim_ready,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,

  input  logic         ctl_awvalid,
  output logic         ctl_awready,
  input  logic [11:0]  ctl_awaddr,
  input  logic         ctl_wvalid,
  output logic         ctl_wready,
  input  logic [31:0]  ctl_wdata,
  input  logic [3:0]   ctl_wstrb,
  output logic         ctl_bvalid,
  input  logic         ctl_bready,
  output logic [1:0]   ctl_bresp,
  input  logic         ctl_arvalid,
  output logic         ctl_arready,
  input  logic [11:0]  ctl_araddr,
  output logic         ctl_rvalid,
  input  logic         ctl_rready,
  output logic [31:0]  ctl_rdata,
  output logic [1:0]   ctl_rresp,
  output logic         ctl_irq
);

  // clock roots and resets
  logic test_select;
  logic core_clk;
  logic ctl_clk;
  logic core_rst_n;
  logic core_port_rst_n;
  logic core_valid_rst_n;
  logic ctl_rst_n;
  logic ctl_port_rst_n;
  logic ctl_valid_rst_n;

  assign test_select = test_mode & scan_en;

  clock_mux u_core_clock_mux (
    .functional_clk (clk_core),
    .test_clk       (clk_test),
    .test_select    (test_select),
    .clk            (core_clk)
  );

  clock_mux u_ctl_clock_mux (
    .functional_clk (clk_ctl),
    .test_clk       (clk_test),
    .test_select    (test_select),
    .clk            (ctl_clk)
  );

  // the slices take this same registered reset, so both levels leave reset together
  reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_pin_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n),
    .port_rst_n  (core_port_rst_n),
    .valid_rst_n (core_valid_rst_n)
  );

  reset_sync u_ctl_reset (
    .clk         (ctl_clk),
    .reset_pin_n (rst_ctl_n),
    .test_mode   (test_mode),
    .rst_n       (ctl_rst_n),
    .port_rst_n  (ctl_port_rst_n),
    .valid_rst_n (ctl_valid_rst_n)
  );

  // slice links
  logic [7:0]        bc_valid;
  logic [43:0]       bc_data_south;
  logic [43:0]       bc_data_north;
  logic [7:0]        bc_credit;
  logic [7:0]        fl_valid;
  logic [13:0]       fl_chunk_south;
  logic [13:0]       fl_chunk_north;
  logic [7:0]        fl_credit;
  logic              fl_starve;
  logic [7:0]        dr_valid;
  logic [7:0][127:0] dr_data;
  logic [7:0][17:0]  dr_addr;
  logic [7:0][7:0]   dr_mask;
  logic [7:0]        dr_last;
  logic [7:0]        dr_credit;
  logic [7:0]        cmd_flush;
  logic [7:0]        cmd_flush_done;
  logic [7:0]        cmd_idle;
  logic [7:0][2:0]   cmd_dropped;
  logic [7:0]        bist_start;
  logic [7:0]        bist_done;
  logic [7:0][7:0]   bist_fail;

  // core control and status
  logic        port_open;
  logic        frame_start;
  logic        frame_open;
  logic        flushing;
  logic        flush_done;
  logic        flush_event;
  logic        core_ready;
  logic        core_idle;
  logic        eof_accept;
  logic        pipeline_busy;
  logic [31:0] prims;
  logic [7:0]  refill_enable;
  logic [7:0]  refill_block;
  logic [30:0] heap_base_register;
  logic [30:0] heap_base;
  logic [14:0] heap_chunks;
  logic [14:0] heap_next;
  logic        heap_raise;
  logic        exhausted;
  logic        exhausted_event;
  logic [15:0] dropped;
  logic        drain_idle;
  logic        axi_error;
  logic [15:0] axi_errors;
  logic        axi_error_event;
  logic        flush_command;
  logic        bist_command;
  logic        bist_busy;
  logic        bist_done_flag;
  logic        bist_refused;
  logic        bist_event;
  logic [63:0] bist_result;
  logic [8:0]  status;
  logic [3:0]  irq_events;

  prim_input u_prim_input (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (core_port_rst_n),
    .scan_en       (scan_en),
    .prim_valid    (prim_valid),
    .prim_data     (prim_data),
    .prim_ready    (prim_ready),
    .port_open     (port_open),
    .frame_start   (frame_start),
    .eof_accept    (eof_accept),
    .busy          (pipeline_busy),
    .prims         (prims),
    .bc_credit     (bc_credit),
    .bc_valid      (bc_valid),
    .bc_data_south (bc_data_south),
    .bc_data_north (bc_data_north)
  );

  frame_ctrl u_frame_ctrl (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .prim_valid         (prim_valid),
    .prim_ready         (prim_ready),
    .eof_accept         (eof_accept),
    .pipeline_busy      (pipeline_busy),
    .flush_command      (flush_command),
    .bist_busy          (bist_busy),
    .drain_idle         (drain_idle),
    .heap_base_register (heap_base_register),
    .cmd_idle           (cmd_idle),
    .cmd_flush_done     (cmd_flush_done),
    .cmd_dropped        (cmd_dropped),
    .cmd_flush          (cmd_flush),
    .port_open          (port_open),
    .frame_start        (frame_start),
    .frame_open         (frame_open),
    .flushing           (flushing),
    .flush_done         (flush_done),
    .flush_event        (flush_event),
    .core_ready         (core_ready),
    .core_idle          (core_idle),
    .refill_enable      (refill_enable),
    .refill_block       (refill_block),
    .heap_base          (heap_base),
    .dropped            (dropped)
  );

  chunk_alloc u_chunk_alloc (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .frame_start     (frame_start),
    .frame_open      (frame_open),
    .flushing        (flushing),
    .heap_chunks     (heap_chunks),
    .heap_raise      (heap_raise),
    .refill_enable   (refill_enable),
    .refill_block    (refill_block),
    .fl_credit       (fl_credit),
    .fl_valid        (fl_valid),
    .fl_chunk_south  (fl_chunk_south),
    .fl_chunk_north  (fl_chunk_north),
    .fl_starve       (fl_starve),
    .heap_next       (heap_next),
    .exhausted       (exhausted),
    .exhausted_event (exhausted_event)
  );

  drain_collect u_drain_collect (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .port_rst_n  (core_port_rst_n),
    .valid_rst_n (core_valid_rst_n),
    .scan_en     (scan_en),
    .heap_base   (heap_base),
    .dr_valid    (dr_valid),
    .dr_data     (dr_data),
    .dr_addr     (dr_addr),
    .dr_mask     (dr_mask),
    .dr_last     (dr_last),
    .dr_credit   (dr_credit),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .idle        (drain_idle),
    .axi_error   (axi_error),
    .axi_errors  (axi_errors),
    .error_event (axi_error_event)
  );

  bist_ctrl u_bist_ctrl (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .bist_request (bist_command),
    .core_idle    (core_idle),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .busy         (bist_busy),
    .done         (bist_done_flag),
    .refused      (bist_refused),
    .done_event   (bist_event),
    .fail         (bist_result)
  );

  assign status = {core_ready, axi_error, bist_refused, bist_done_flag, bist_busy, exhausted, flushing, frame_open, flush_done};
  assign irq_events = {axi_error_event, bist_event, exhausted_event, flush_event};

  ctl_regs u_ctl_regs (
    .ctl_clk        (ctl_clk),
    .ctl_rst_n      (ctl_rst_n),
    .ctl_port_rst_n (ctl_port_rst_n),
    .ctl_valid_rst_n (ctl_valid_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ctl_awvalid    (ctl_awvalid),
    .ctl_awready    (ctl_awready),
    .ctl_awaddr     (ctl_awaddr),
    .ctl_wvalid     (ctl_wvalid),
    .ctl_wready     (ctl_wready),
    .ctl_wdata      (ctl_wdata),
    .ctl_wstrb      (ctl_wstrb),
    .ctl_bvalid     (ctl_bvalid),
    .ctl_bready     (ctl_bready),
    .ctl_bresp      (ctl_bresp),
    .ctl_arvalid    (ctl_arvalid),
    .ctl_arready    (ctl_arready),
    .ctl_araddr     (ctl_araddr),
    .ctl_rvalid     (ctl_rvalid),
    .ctl_rready     (ctl_rready),
    .ctl_rdata      (ctl_rdata),
    .ctl_rresp      (ctl_rresp),
    .ctl_irq        (ctl_irq),
    .heap_base      (heap_base_register),
    .heap_chunks    (heap_chunks),
    .flush_command  (flush_command),
    .bist_command   (bist_command),
    .heap_raise     (heap_raise),
    .core_ready     (core_ready),
    .status         (status),
    .heap_next      (heap_next),
    .dropped        (dropped),
    .prims          (prims),
    .axi_errors     (axi_errors),
    .bist_fail      (bist_result),
    .irq_events     (irq_events)
  );

  // slices, south row 0 to 3 and north row 4 to 7

  bin_slice u_slice0 (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .cmd_slice      (3'd0),
    .bc_valid       (bc_valid[0]),
    .bc_data        (bc_data_south),
    .bc_credit      (bc_credit[0]),
    .fl_valid       (fl_valid[0]),
    .fl_chunk       (fl_chunk_south),
    .fl_credit      (fl_credit[0]),
    .fl_starve      (fl_starve),
    .dr_valid       (dr_valid[0]),
    .dr_data        (dr_data[0]),
    .dr_addr        (dr_addr[0]),
    .dr_mask        (dr_mask[0]),
    .dr_last        (dr_last[0]),
    .dr_credit      (dr_credit[0]),
    .cmd_flush      (cmd_flush[0]),
    .cmd_flush_done (cmd_flush_done[0]),
    .cmd_idle       (cmd_idle[0]),
    .cmd_dropped    (cmd_dropped[0]),
    .bist_start     (bist_start[0]),
    .bist_done      (bist_done[0]),
    .bist_fail      (bist_fail[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  bin_slice u_slice1 (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .cmd_slice      (3'd1),
    .bc_valid       (bc_valid[1]),
    .bc_data        (bc_data_south),
    .bc_credit      (bc_credit[1]),
    .fl_valid       (fl_valid[1]),
    .fl_chunk       (fl_chunk_south),
    .fl_credit      (fl_credit[1]),
    .fl_starve      (fl_starve),
    .dr_valid       (dr_valid[1]),
    .dr_data        (dr_data[1]),
    .dr_addr        (dr_addr[1]),
    .dr_mask        (dr_mask[1]),
    .dr_last        (dr_last[1]),
    .dr_credit      (dr_credit[1]),
    .cmd_flush      (cmd_flush[1]),
    .cmd_flush_done (cmd_flush_done[1]),
    .cmd_idle       (cmd_idle[1]),
    .cmd_dropped    (cmd_dropped[1]),
    .bist_start     (bist_start[1]),
    .bist_done      (bist_done[1]),
    .bist_fail      (bist_fail[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  bin_slice u_slice2 (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .cmd_slice      (3'd2),
    .bc_valid       (bc_valid[2]),
    .bc_data        (bc_data_south),
    .bc_credit      (bc_credit[2]),
    .fl_valid       (fl_valid[2]),
    .fl_chunk       (fl_chunk_south),
    .fl_credit      (fl_credit[2]),
    .fl_starve      (fl_starve),
    .dr_valid       (dr_valid[2]),
    .dr_data        (dr_data[2]),
    .dr_addr        (dr_addr[2]),
    .dr_mask        (dr_mask[2]),
    .dr_last        (dr_last[2]),
    .dr_credit      (dr_credit[2]),
    .cmd_flush      (cmd_flush[2]),
    .cmd_flush_done (cmd_flush_done[2]),
    .cmd_idle       (cmd_idle[2]),
    .cmd_dropped    (cmd_dropped[2]),
    .bist_start     (bist_start[2]),
    .bist_done      (bist_done[2]),
    .bist_fail      (bist_fail[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  bin_slice u_slice3 (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .cmd_slice      (3'd3),
    .bc_valid       (bc_valid[3]),
    .bc_data        (bc_data_south),
    .bc_credit      (bc_credit[3]),
    .fl_valid       (fl_valid[3]),
    .fl_chunk       (fl_chunk_south),
    .fl_credit      (fl_credit[3]),
    .fl_starve      (fl_starve),
    .dr_valid       (dr_valid[3]),
    .dr_data        (dr_data[3]),
    .dr_addr        (dr_addr[3]),
    .dr_mask        (dr_mask[3]),
    .dr_last        (dr_last[3]),
    .dr_credit      (dr_credit[3]),
    .cmd_flush      (cmd_flush[3]),
    .cmd_flush_done (cmd_flush_done[3]),
    .cmd_idle       (cmd_idle[3]),
    .cmd_dropped    (cmd_dropped[3]),
    .bist_start     (bist_start[3]),
    .bist_done      (bist_done[3]),
    .bist_fail      (bist_fail[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  bin_slice u_slice4 (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .cmd_slice      (3'd4),
    .bc_valid       (bc_valid[4]),
    .bc_data        (bc_data_north),
    .bc_credit      (bc_credit[4]),
    .fl_valid       (fl_valid[4]),
    .fl_chunk       (fl_chunk_north),
    .fl_credit      (fl_credit[4]),
    .fl_starve      (fl_starve),
    .dr_valid       (dr_valid[4]),
    .dr_data        (dr_data[4]),
    .dr_addr        (dr_addr[4]),
    .dr_mask        (dr_mask[4]),
    .dr_last        (dr_last[4]),
    .dr_credit      (dr_credit[4]),
    .cmd_flush      (cmd_flush[4]),
    .cmd_flush_done (cmd_flush_done[4]),
    .cmd_idle       (cmd_idle[4]),
    .cmd_dropped    (cmd_dropped[4]),
    .bist_start     (bist_start[4]),
    .bist_done      (bist_done[4]),
    .bist_fail      (bist_fail[4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  bin_slice u_slice5 (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .cmd_slice      (3'd5),
    .bc_valid       (bc_valid[5]),
    .bc_data        (bc_data_north),
    .bc_credit      (bc_credit[5]),
    .fl_valid       (fl_valid[5]),
    .fl_chunk       (fl_chunk_north),
    .fl_credit      (fl_credit[5]),
    .fl_starve      (fl_starve),
    .dr_valid       (dr_valid[5]),
    .dr_data        (dr_data[5]),
    .dr_addr        (dr_addr[5]),
    .dr_mask        (dr_mask[5]),
    .dr_last        (dr_last[5]),
    .dr_credit      (dr_credit[5]),
    .cmd_flush      (cmd_flush[5]),
    .cmd_flush_done (cmd_flush_done[5]),
    .cmd_idle       (cmd_idle[5]),
    .cmd_dropped    (cmd_dropped[5]),
    .bist_start     (bist_start[5]),
    .bist_done      (bist_done[5]),
    .bist_fail      (bist_fail[5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );

  bin_slice u_slice6 (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .cmd_slice      (3'd6),
    .bc_valid       (bc_valid[6]),
    .bc_data        (bc_data_north),
    .bc_credit      (bc_credit[6]),
    .fl_valid       (fl_valid[6]),
    .fl_chunk       (fl_chunk_north),
    .fl_credit      (fl_credit[6]),
    .fl_starve      (fl_starve),
    .dr_valid       (dr_valid[6]),
    .dr_data        (dr_data[6]),
    .dr_addr        (dr_addr[6]),
    .dr_mask        (dr_mask[6]),
    .dr_last        (dr_last[6]),
    .dr_credit      (dr_credit[6]),
    .cmd_flush      (cmd_flush[6]),
    .cmd_flush_done (cmd_flush_done[6]),
    .cmd_idle       (cmd_idle[6]),
    .cmd_dropped    (cmd_dropped[6]),
    .bist_start     (bist_start[6]),
    .bist_done      (bist_done[6]),
    .bist_fail      (bist_fail[6]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24])
  );

  bin_slice u_slice7 (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .cmd_slice      (3'd7),
    .bc_valid       (bc_valid[7]),
    .bc_data        (bc_data_north),
    .bc_credit      (bc_credit[7]),
    .fl_valid       (fl_valid[7]),
    .fl_chunk       (fl_chunk_north),
    .fl_credit      (fl_credit[7]),
    .fl_starve      (fl_starve),
    .dr_valid       (dr_valid[7]),
    .dr_data        (dr_data[7]),
    .dr_addr        (dr_addr[7]),
    .dr_mask        (dr_mask[7]),
    .dr_last        (dr_last[7]),
    .dr_credit      (dr_credit[7]),
    .cmd_flush      (cmd_flush[7]),
    .cmd_flush_done (cmd_flush_done[7]),
    .cmd_idle       (cmd_idle[7]),
    .cmd_dropped    (cmd_dropped[7]),
    .bist_start     (bist_start[7]),
    .bist_done      (bist_done[7]),
    .bist_fail      (bist_fail[7]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28])
  );

  // the top's own chains are stitched by the flow
  assign scan_out[33:32] = 2'b00;

endmodule
