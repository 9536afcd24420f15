module prim_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  input  logic        prim_valid,
  input  logic [95:0] prim_data,
  output logic        prim_ready,

  input  logic        port_open,
  input  logic        frame_start,
  output logic        eof_accept,
  output logic        busy,
  output logic [31:0] prims,

  input  logic [7:0]  bc_credit,
  output logic [7:0]  bc_valid,
  output logic [43:0] bc_data_south,
  output logic [43:0] bc_data_north
);

  // skid buffer
  logic        ready_q;
  logic        accept;
  logic        main_valid;
  logic        skid_valid;
  logic [87:0] main_word;
  logic [87:0] skid_word;
  logic        main_open;
  logic        main_load;
  logic        skid_load;
  logic        skid_valid_next;
  logic        main_clk;
  logic        skid_clk;

  assign prim_ready = ready_q & port_rst_n;
  assign accept = prim_valid & prim_ready;
  assign eof_accept = accept & prim_data[88];

  assign main_load = main_open & (skid_valid | accept);
  assign skid_load = accept & ~main_open;
  assign skid_valid_next = skid_valid ? ~main_open : skid_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      // the port closes right after an end-of-frame word
      ready_q <= port_open & ~skid_valid_next & ~eof_accept;
      if (main_open) begin
        main_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
    end
  end

  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .reset       (~rst_n),
    .gated_clk   (main_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .reset       (~rst_n),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_word <= skid_valid ? skid_word : prim_data[87:0];
  end

  always_ff @(posedge skid_clk) begin
    skid_word <= prim_data[87:0];
  end

  // accepted words in this frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prims <= 32'd0;
    end else if (frame_start) begin
      prims <= 32'd0;
    end else if (accept) begin
      prims <= prims + 32'd1;
    end
  end

  // box test and clamp
  logic signed [15:0] x0;
  logic signed [15:0] y0;
  logic signed [15:0] x1;
  logic signed [15:0] y1;
  logic               drop;
  logic [4:0]         x0_clamped;
  logic [4:0]         y0_clamped;
  logic [4:0]         x1_clamped;
  logic [4:0]         y1_clamped;
  logic [4:0]         x_width;
  logic [3:0]         x_cover;
  logic [1:0]         y_cover;
  logic [7:0]         covered;

  function automatic logic [4:0] clamp(input logic signed [15:0] value);
    if (value < 16'sd0) begin
      return 5'd0;
    end else if (value > 16'sd31) begin
      return 5'd31;
    end else begin
      return value[4:0];
    end
  endfunction

  assign x0 = main_word[63:48];
  assign y0 = main_word[47:32];
  assign x1 = main_word[31:16];
  assign y1 = main_word[15:0];

  assign drop = (x1 < 16'sd0) | (x0 > 16'sd31) | (x0 > x1) | (y1 < 16'sd0) | (y0 > 16'sd31) | (y0 > y1);

  assign x0_clamped = clamp(x0);
  assign y0_clamped = clamp(y0);
  assign x1_clamped = clamp(x1);
  assign y1_clamped = clamp(y1);

  // slice coverage: column residue mod 4 and row parity
  assign x_width = x1_clamped - x0_clamped;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [1:0] offset;
      offset = 2'(r) - x0_clamped[1:0];
      x_cover[r] = (x_width >= 5'd3) | ({3'd0, offset} <= x_width);
    end
  end

  assign y_cover[0] = (y1_clamped != y0_clamped) | ~y0_clamped[0];
  assign y_cover[1] = (y1_clamped != y0_clamped) | y0_clamped[0];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      covered[s] = ~drop & x_cover[s % 4] & y_cover[s / 4];
    end
  end

  // box register
  logic        box_valid;
  logic [43:0] box_data;
  logic [7:0]  box_cover;
  logic        box_open;
  logic        box_load;
  logic        box_clk;
  logic        issue;

  assign box_open = ~box_valid | issue;
  assign main_open = ~main_valid | box_open;
  assign box_load = main_valid & box_open & (|covered);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      box_valid <= 1'b0;
    end else if (box_open) begin
      box_valid <= main_valid & (|covered);
    end
  end

  clock_gate u_box_gate (
    .clk         (clk),
    .enable      (box_load),
    .test_enable (scan_en),
    .reset       (~rst_n),
    .gated_clk   (box_clk)
  );

  always_ff @(posedge box_clk) begin
    box_data <= {main_word[87:64], x0_clamped, y0_clamped, x1_clamped, y1_clamped};
    box_cover <= covered;
  end

  // credits and broadcast
  logic [7:0][3:0] credits;
  logic [7:0]      credit_ok;
  logic [7:0]      spend;
  logic            south_clk;
  logic            north_clk;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      credit_ok[s] = credits[s] != 4'd0;
    end
  end

  assign issue = box_valid & (&(~box_cover | credit_ok));
  assign spend = issue ? box_cover : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
      bc_valid <= 8'd0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        credits[s] <= credits[s] + {3'd0, bc_credit[s]} - {3'd0, spend[s]};
      end
      bc_valid <= spend;
    end
  end

  clock_gate u_south_gate (
    .clk         (clk),
    .enable      (|spend[3:0]),
    .test_enable (scan_en),
    .reset       (~rst_n),
    .gated_clk   (south_clk)
  );

  clock_gate u_north_gate (
    .clk         (clk),
    .enable      (|spend[7:4]),
    .test_enable (scan_en),
    .reset       (~rst_n),
    .gated_clk   (north_clk)
  );

  always_ff @(posedge south_clk) begin
    bc_data_south <= box_data;
  end

  always_ff @(posedge north_clk) begin
    bc_data_north <= box_data;
  end

  assign busy = main_valid | skid_valid | box_valid | (|bc_valid);

endmodule
