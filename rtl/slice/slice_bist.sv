module slice_bist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [2:0]       slice_index,
  input  logic             bist_go,
  input  logic             init_go,
  output logic             test_select,
  output logic             init_done,
  output logic             bist_done,
  output logic [7:0]       bist_fail,

  output logic             state_read,
  output logic [4:0]       state_read_addr,
  output logic             state_write,
  output logic [4:0]       state_write_addr,
  output logic [3:0][45:0] state_write_data,
  input  logic [3:0][45:0] state_read_data,
  output logic             group_read,
  output logic [6:0]       group_read_addr,
  output logic             group_write,
  output logic [6:0]       group_write_addr,
  output logic [63:0]      group_write_data,
  input  logic [3:0][63:0] group_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    INIT
  } bist_state_t;

  bist_state_t  state;
  logic [2:0]   element;
  logic [6:0]   counter;
  logic         running_bist;

  // march C-: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
  logic       descending;
  logic [6:0] address;
  logic       element_reads;
  logic       element_writes;
  logic       read_expect;
  logic       write_value;
  logic       state_active;

  logic  check_valid;
  logic  check_expect;
  logic  check_state;

  assign descending = (element == 3'd3) | (element == 3'd4);
  assign address = descending ? ~counter : counter;
  assign element_reads = element != 3'd0;
  assign element_writes = element != 3'd5;
  assign read_expect = (element == 3'd2) | (element == 3'd4);
  assign write_value = (element == 3'd1) | (element == 3'd3);

  // the bin-state macros hold the low 32 addresses
  assign state_active = address[6:5] == 2'd0;

  assign test_select = state != IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= INIT;
      element <= 3'd0;
      counter <= 7'd0;
      running_bist <= 1'b0;
      init_done <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      init_done <= 1'b0;
      bist_done <= 1'b0;
      case (state)
        IDLE: begin
          if (bist_go) begin
            state <= MARCH;
            element <= 3'd0;
            counter <= 7'd0;
            running_bist <= 1'b1;
          end else if (init_go) begin
            state <= INIT;
            counter <= 7'd0;
          end
        end
        MARCH: begin
          counter <= counter + 7'd1;
          if (counter == 7'd127) begin
            element <= element + 3'd1;
            if (element == 3'd5) begin
              state <= INIT;
            end
          end
        end
        INIT: begin
          counter <= counter + 7'd1;
          if (counter == 7'd31) begin
            state <= IDLE;
            counter <= 7'd0;
            running_bist <= 1'b0;
            init_done <= 1'b1;
            bist_done <= running_bist;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // macro access
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      if (state == INIT) begin
        state_write_data[l] = {4'd0, counter[4:1], slice_index[2], counter[0], 2'(l), slice_index[1:0], 32'd0};
      end else begin
        state_write_data[l] = {46{write_value}};
      end
    end
  end

  assign state_read = (state == MARCH) & element_reads & state_active;
  assign state_read_addr = address[4:0];
  assign state_write = ((state == MARCH) & element_writes & state_active) | (state == INIT);
  assign state_write_addr = (state == INIT) ? counter[4:0] : address[4:0];
  assign group_read = (state == MARCH) & element_reads;
  assign group_read_addr = address;
  assign group_write = (state == MARCH) & element_writes;
  assign group_write_addr = address;
  assign group_write_data = {64{write_value}};

  // compare in the cycle after the read, where the macro output is valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_expect <= 1'b0;
      check_state <= 1'b0;
    end else begin
      check_valid <= group_read;
      check_expect <= read_expect;
      check_state <= state_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_go) begin
      bist_fail <= 8'd0;
    end else if (check_valid) begin
      for (int l = 0; l < 4; l++) begin
        if (check_state && (check_expect ? !(&state_read_data[l]) : (|state_read_data[l]))) begin
          bist_fail[l] <= 1'b1;
        end
        if (check_expect ? !(&group_read_data[l]) : (|group_read_data[l])) begin
          bist_fail[4 + l] <= 1'b1;
        end
      end
    end
  end

endmodule
