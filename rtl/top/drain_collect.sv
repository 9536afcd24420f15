module drain_collect (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              valid_rst_n,
  input  logic              scan_en,

  input  logic [30:0]       heap_base,

  input  logic [7:0]        dr_valid,
  input  logic [7:0][127:0] dr_data,
  input  logic [7:0][17:0]  dr_addr,
  input  logic [7:0][7:0]   dr_mask,
  input  logic [7:0]        dr_last,
  output logic [7:0]        dr_credit,

  output logic              axi_awvalid,
  input  logic              axi_awready,
  output logic [39:0]       axi_awaddr,
  output logic [7:0]        axi_awlen,
  output logic [2:0]        axi_awsize,
  output logic [1:0]        axi_awburst,
  output logic              axi_wvalid,
  input  logic              axi_wready,
  output logic [255:0]      axi_wdata,
  output logic [31:0]       axi_wstrb,
  output logic              axi_wlast,
  input  logic              axi_bvalid,
  output logic              axi_bready,
  input  logic [1:0]        axi_bresp,

  output logic              idle,
  output logic              axi_error,
  output logic [15:0]       axi_errors,
  output logic              error_event
);

  // the low chunk bits are added to the heap base as a flit arrives, and the carry picks the high bits later
  logic [16:0] base_high;
  logic [16:0] base_high_next;

  assign base_high = heap_base[30:14];
  assign base_high_next = base_high + 17'd1;

  // group buffers, two a slice
  logic [7:0][1:0]         slot_full;
  logic [7:0]              write_slot;
  logic [7:0]              read_slot;
  logic [7:0][255:0]       head_data;
  logic [7:0][15:0]        head_mask;
  logic [7:0][18:0]        head_addr;
  logic [7:0]              request;
  logic [7:0]              take;

  for (genvar s = 0; s < 8; s++) begin : g_slice
    logic [1:0][255:0] slot_data;
    logic [1:0][15:0]  slot_mask;
    logic [1:0][18:0]  slot_addr;

    for (genvar k = 0; k < 2; k++) begin : g_slot
      logic         low_write;
      logic         high_write;
      logic         low_clk;
      logic         high_clk;
      logic [127:0] low_data;
      logic [127:0] high_data;
      logic [7:0]   low_mask;
      logic [7:0]   high_mask;
      logic [18:0]  group_addr;

      assign low_write = dr_valid[s] & ~dr_last[s] & (write_slot[s] == 1'(k));
      assign high_write = dr_valid[s] & dr_last[s] & (write_slot[s] == 1'(k));

      clock_gate u_low_gate (
        .clk         (clk),
        .enable      (low_write),
        .test_enable (scan_en),
        .reset       (~rst_n),
        .gated_clk   (low_clk)
      );

      clock_gate u_high_gate (
        .clk         (clk),
        .enable      (high_write),
        .test_enable (scan_en),
        .reset       (~rst_n),
        .gated_clk   (high_clk)
      );

      always_ff @(posedge low_clk) begin
        low_data <= dr_data[s];
        low_mask <= dr_mask[s];
        group_addr <= {{1'b0, heap_base[13:0]} + {1'b0, dr_addr[s][17:4]}, dr_addr[s][3:0]};
      end

      always_ff @(posedge high_clk) begin
        high_data <= dr_data[s];
        high_mask <= dr_mask[s];
      end

      assign slot_data[k] = {high_data, low_data};
      assign slot_mask[k] = {high_mask, low_mask};
      assign slot_addr[k] = group_addr;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_full[s] <= 2'b00;
        write_slot[s] <= 1'b0;
        read_slot[s] <= 1'b0;
      end else begin
        for (int k = 0; k < 2; k++) begin
          if (dr_valid[s] & dr_last[s] & (write_slot[s] == 1'(k))) begin
            slot_full[s][k] <= 1'b1;
          end else if (take[s] & (read_slot[s] == 1'(k))) begin
            slot_full[s][k] <= 1'b0;
          end
        end
        if (dr_valid[s] & dr_last[s]) begin
          write_slot[s] <= ~write_slot[s];
        end
        if (take[s]) begin
          read_slot[s] <= ~read_slot[s];
        end
      end
    end

    assign request[s] = slot_full[s][read_slot[s]];
    assign head_data[s] = slot_data[read_slot[s]];
    assign head_mask[s] = slot_mask[read_slot[s]];
    assign head_addr[s] = slot_addr[read_slot[s]];
  end

  // round robin over complete groups
  logic [2:0] pointer;
  logic [2:0] granted_index;
  logic [7:0] grant;

  always_comb begin
    grant = 8'd0;
    granted_index = pointer;
    for (int step = 8; step >= 1; step--) begin
      logic [2:0] index;
      index = pointer + 3'(step);
      if (request[index]) begin
        grant = 8'd0;
        grant[index] = 1'b1;
        granted_index = index;
      end
    end
  end

  logic [255:0] beat_data;
  logic [15:0]  beat_mask;
  logic [18:0]  beat_addr;

  always_comb begin
    beat_data = '0;
    beat_mask = '0;
    beat_addr = '0;
    for (int s = 0; s < 8; s++) begin
      beat_data = beat_data | ({256{grant[s]}} & head_data[s]);
      beat_mask = beat_mask | ({16{grant[s]}} & head_mask[s]);
      beat_addr = beat_addr | ({19{grant[s]}} & head_addr[s]);
    end
  end

  // address and data channels
  logic       awvalid_q;
  logic       wvalid_q;
  logic [7:0] outstanding;
  logic       outstanding_full;
  logic       load;
  logic       beat_clk;
  logic       response;

  assign outstanding_full = outstanding == 8'd255;
  assign load = (|request) & (~awvalid_q | axi_awready) & (~wvalid_q | axi_wready) & ~outstanding_full;
  assign take = load ? grant : 8'd0;
  assign response = axi_bvalid & axi_bready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awvalid_q <= 1'b0;
      wvalid_q <= 1'b0;
      pointer <= 3'd0;
      outstanding <= 8'd0;
    end else begin
      awvalid_q <= load | (awvalid_q & ~axi_awready);
      wvalid_q <= load | (wvalid_q & ~axi_wready);
      if (load) begin
        pointer <= granted_index;
      end
      if (load & ~(response & (outstanding != 8'd0))) begin
        outstanding <= outstanding + 8'd1;
      end else if (~load & response & (outstanding != 8'd0)) begin
        outstanding <= outstanding - 8'd1;
      end
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .reset       (~rst_n),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    axi_awaddr <= {beat_addr[18] ? base_high_next : base_high, beat_addr[17:0], 5'd0};
    axi_wdata <= beat_data;
    for (int h = 0; h < 16; h++) begin
      axi_wstrb[2 * h] <= beat_mask[h];
      axi_wstrb[2 * h + 1] <= beat_mask[h];
    end
  end

  // the valids fall with the reset pin (ARESETn), the ready a cycle after the reset
  assign axi_awvalid = awvalid_q & valid_rst_n;
  assign axi_wvalid = wvalid_q & valid_rst_n;
  assign axi_bready = port_rst_n;
  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'd1;
  assign axi_wlast = 1'b1;

  // slot credits, two granted after reset
  logic [1:0] initial_grants;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initial_grants <= 2'd2;
      dr_credit <= 8'd0;
    end else begin
      if (initial_grants != 2'd0) begin
        initial_grants <= initial_grants - 2'd1;
      end
      dr_credit <= take | {8{initial_grants != 2'd0}};
    end
  end

  // write responses
  logic error_response;

  assign error_response = response & (axi_bresp != 2'b00);
  assign error_event = error_response;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_error <= 1'b0;
      axi_errors <= 16'd0;
    end else if (error_response) begin
      axi_error <= 1'b1;
      if (axi_errors != 16'hffff) begin
        axi_errors <= axi_errors + 16'd1;
      end
    end
  end

  assign idle = ~(|slot_full) & ~awvalid_q & ~wvalid_q & (outstanding == 8'd0);

endmodule
