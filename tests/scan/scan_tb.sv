module scan_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;
  localparam realtime PERIOD = 10ns;

  logic              clock;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];
  integer            observed;

`ifdef SCAN_TOP_LEVEL
  bin_writer dut (
    .clk_core    (1'b0),
    .clk_ctl     (1'b0),
    .clk_test    (clock),
    .rst_core_n  (1'b1),
    .rst_ctl_n   (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .prim_valid  (1'b0),
    .prim_data   (96'd0),
    .axi_awready (1'b0),
    .axi_wready  (1'b0),
    .axi_bvalid  (1'b0),
    .axi_bresp   (2'd0),
    .ctl_awvalid (1'b0),
    .ctl_awaddr  (12'd0),
    .ctl_wvalid  (1'b0),
    .ctl_wdata   (32'd0),
    .ctl_wstrb   (4'd0),
    .ctl_bready  (1'b0),
    .ctl_arvalid (1'b0),
    .ctl_araddr  (12'd0),
    .ctl_rready  (1'b0)
  );
`else
  bin_slice dut (
    .clk        (clock),
    .rst_n      (1'b1),
    .cmd_slice  (3'd0),
    .bc_valid   (1'b0),
    .bc_data    (44'd0),
    .fl_valid   (1'b0),
    .fl_chunk   (14'd0),
    .fl_starve  (1'b0),
    .dr_credit  (1'b0),
    .cmd_flush  (1'b0),
    .bist_start (1'b0),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // inputs change and outputs are sampled in the low phase of the test clock
  initial begin
    clock = 1'b0;
    $readmemb(`SCAN_STIMULUS, stimulus);
    observed = $fopen(`SCAN_OBSERVED, "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #(PERIOD / 4);
      $fwrite(observed, "%b\n", scan_out);
      #(PERIOD / 4);
      clock = 1'b1;
      #(PERIOD / 2);
      clock = 1'b0;
    end
    $fclose(observed);
    $display("scan_tb: %0d cycles shifted", CYCLES);
    $finish;
  end

endmodule
