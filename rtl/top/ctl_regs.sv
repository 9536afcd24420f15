module ctl_regs (
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        ctl_port_rst_n,
  input  logic        ctl_valid_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        ctl_awvalid,
  output logic        ctl_awready,
  input  logic [11:0] ctl_awaddr,
  input  logic        ctl_wvalid,
  output logic        ctl_wready,
  input  logic [31:0] ctl_wdata,
  input  logic [3:0]  ctl_wstrb,
  output logic        ctl_bvalid,
  input  logic        ctl_bready,
  output logic [1:0]  ctl_bresp,
  input  logic        ctl_arvalid,
  output logic        ctl_arready,
  input  logic [11:0] ctl_araddr,
  output logic        ctl_rvalid,
  input  logic        ctl_rready,
  output logic [31:0] ctl_rdata,
  output logic [1:0]  ctl_rresp,
  output logic        ctl_irq,

  output logic [30:0] heap_base,
  output logic [14:0] heap_chunks,
  output logic        flush_command,
  output logic        bist_command,
  output logic        heap_raise,

  input  logic        core_ready,
  input  logic [8:0]  status,
  input  logic [14:0] heap_next,
  input  logic [15:0] dropped,
  input  logic [31:0] prims,
  input  logic [15:0] axi_errors,
  input  logic [63:0] bist_fail,
  input  logic [3:0]  irq_events
);

  localparam logic [31:0] BLOCK_ID = 32'h424c5701;

  localparam logic [9:0] ID_INDEX = 10'h000;
  localparam logic [9:0] CTRL_INDEX = 10'h001;
  localparam logic [9:0] STATUS_INDEX = 10'h002;
  localparam logic [9:0] IRQ_STATUS_INDEX = 10'h003;
  localparam logic [9:0] IRQ_ENABLE_INDEX = 10'h004;
  localparam logic [9:0] HEAP_BASE_LO_INDEX = 10'h005;
  localparam logic [9:0] HEAP_BASE_HI_INDEX = 10'h006;
  localparam logic [9:0] HEAP_CHUNKS_INDEX = 10'h007;
  localparam logic [9:0] HEAP_NEXT_INDEX = 10'h008;
  localparam logic [9:0] DROPPED_INDEX = 10'h009;
  localparam logic [9:0] PRIMS_INDEX = 10'h00a;
  localparam logic [9:0] AXI_ERRORS_INDEX = 10'h00b;
  localparam logic [9:0] BIST_FAIL0_INDEX = 10'h00c;
  localparam logic [9:0] BIST_FAIL1_INDEX = 10'h00d;

  // core state seen in the control domain
  logic core_usable;
  logic [3:0] irq_event_q;
  logic [3:0] irq_event_q2;
  logic [3:0] irq_set;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      core_usable <= 1'b0;
    end else begin
      core_usable <= core_rst_n & core_ready;
    end
  end

  // events are held for two core cycles so that one control edge sees each
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      irq_event_q <= 4'd0;
      irq_event_q2 <= 4'd0;
    end else begin
      irq_event_q <= irq_events;
      irq_event_q2 <= irq_event_q;
    end
  end

  assign irq_set = irq_event_q | irq_event_q2;

  // write channel
  logic        port_ready;
  logic        have_address;
  logic        have_data;
  logic [9:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_now;
  logic        write_known;

  logic        bvalid_q;
  logic        rvalid_q;

  // AXI4-Lite valids fall with the reset pin (ARESETn)
  assign ctl_bvalid = bvalid_q & ctl_valid_rst_n;
  assign ctl_rvalid = rvalid_q & ctl_valid_rst_n;

  assign port_ready = ctl_port_rst_n & core_usable;
  assign ctl_awready = port_ready & ~have_address & ~bvalid_q;
  assign ctl_wready = port_ready & ~have_data & ~bvalid_q;
  assign ctl_arready = port_ready & ~rvalid_q;
  assign write_now = have_address & have_data;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      have_address <= 1'b0;
      have_data <= 1'b0;
      bvalid_q <= 1'b0;
      ctl_bresp <= 2'b00;
    end else begin
      if (ctl_awvalid & ctl_awready) begin
        have_address <= 1'b1;
      end else if (write_now) begin
        have_address <= 1'b0;
      end
      if (ctl_wvalid & ctl_wready) begin
        have_data <= 1'b1;
      end else if (write_now) begin
        have_data <= 1'b0;
      end
      if (write_now) begin
        bvalid_q <= 1'b1;
        ctl_bresp <= write_known ? 2'b00 : 2'b10;
      end else if (ctl_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_awvalid & ctl_awready) begin
      write_index <= ctl_awaddr[11:2];
    end
    if (ctl_wvalid & ctl_wready) begin
      write_data <= ctl_wdata;
      write_strobe <= ctl_wstrb;
    end
  end

  assign write_known = write_index <= BIST_FAIL1_INDEX;

  // registers
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [22:0] heap_base_low;
  logic [7:0]  heap_base_high;
  logic        flush_pulse;
  logic        bist_pulse;
  logic        chunks_pulse;
  logic        write_ctrl;
  logic        write_irq_status;

  assign write_ctrl = write_now & (write_index == CTRL_INDEX) & write_strobe[0];
  assign write_irq_status = write_now & (write_index == IRQ_STATUS_INDEX) & write_strobe[0];

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      irq_status <= 4'd0;
      irq_enable <= 4'd0;
      heap_base_low <= 23'd0;
      heap_base_high <= 8'd0;
      heap_chunks <= 15'd16384;
      flush_pulse <= 1'b0;
      bist_pulse <= 1'b0;
      chunks_pulse <= 1'b0;
    end else begin
      // an event in the cycle of a clear leaves its bit set
      for (int b = 0; b < 4; b++) begin
        if (irq_set[b]) begin
          irq_status[b] <= 1'b1;
        end else if (write_irq_status & write_data[b]) begin
          irq_status[b] <= 1'b0;
        end
      end

      flush_pulse <= write_ctrl & write_data[0];
      bist_pulse <= write_ctrl & write_data[1];
      chunks_pulse <= write_now & (write_index == HEAP_CHUNKS_INDEX) & (|write_strobe[1:0]);

      if (write_now & (write_index == IRQ_ENABLE_INDEX) & write_strobe[0]) begin
        irq_enable <= write_data[3:0];
      end
      if (write_now & (write_index == HEAP_BASE_LO_INDEX)) begin
        if (write_strobe[1]) begin
          heap_base_low[6:0] <= write_data[15:9];
        end
        if (write_strobe[2]) begin
          heap_base_low[14:7] <= write_data[23:16];
        end
        if (write_strobe[3]) begin
          heap_base_low[22:15] <= write_data[31:24];
        end
      end
      if (write_now & (write_index == HEAP_BASE_HI_INDEX) & write_strobe[0]) begin
        heap_base_high <= write_data[7:0];
      end
      if (write_now & (write_index == HEAP_CHUNKS_INDEX)) begin
        if (write_strobe[0]) begin
          heap_chunks[7:0] <= write_data[7:0];
        end
        if (write_strobe[1]) begin
          heap_chunks[14:8] <= write_data[14:8];
        end
      end
    end
  end

  assign heap_base = {heap_base_high, heap_base_low};
  assign ctl_irq = |(irq_status & irq_enable);

  // read channel
  logic [9:0]  read_index;
  logic [31:0] read_value;
  logic        read_known;

  assign read_index = ctl_araddr[11:2];

  always_comb begin
    read_value = 32'd0;
    read_known = 1'b1;
    case (read_index)
      ID_INDEX: read_value = BLOCK_ID;
      CTRL_INDEX: read_value = 32'd0;
      STATUS_INDEX: read_value = {23'd0, status};
      IRQ_STATUS_INDEX: read_value = {28'd0, irq_status};
      IRQ_ENABLE_INDEX: read_value = {28'd0, irq_enable};
      HEAP_BASE_LO_INDEX: read_value = {heap_base_low, 9'd0};
      HEAP_BASE_HI_INDEX: read_value = {24'd0, heap_base_high};
      HEAP_CHUNKS_INDEX: read_value = {17'd0, heap_chunks};
      HEAP_NEXT_INDEX: read_value = {17'd0, heap_next};
      DROPPED_INDEX: read_value = {16'd0, dropped};
      PRIMS_INDEX: read_value = prims;
      AXI_ERRORS_INDEX: read_value = {16'd0, axi_errors};
      BIST_FAIL0_INDEX: read_value = bist_fail[31:0];
      BIST_FAIL1_INDEX: read_value = bist_fail[63:32];
      default: read_known = 1'b0;
    endcase
  end

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      rvalid_q <= 1'b0;
      ctl_rresp <= 2'b00;
      ctl_rdata <= 32'd0;
    end else if (ctl_arvalid & ctl_arready) begin
      rvalid_q <= 1'b1;
      ctl_rresp <= read_known ? 2'b00 : 2'b10;
      ctl_rdata <= read_value;
    end else if (ctl_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  // command hand-over to the core, one core cycle for each control pulse
  logic flush_seen;
  logic bist_seen;
  logic chunks_seen;

  always_ff @(posedge core_clk) begin
    flush_seen <= flush_pulse;
    bist_seen <= bist_pulse;
    chunks_seen <= chunks_pulse;
  end

  assign flush_command = flush_pulse & ~flush_seen & core_rst_n;
  assign bist_command = bist_pulse & ~bist_seen & core_rst_n;
  assign heap_raise = chunks_pulse & ~chunks_seen & core_rst_n;

endmodule
