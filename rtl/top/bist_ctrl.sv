module bist_ctrl (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            bist_request,
  input  logic            core_idle,

  output logic [7:0]      bist_start,
  input  logic [7:0]      bist_done,
  input  logic [7:0][7:0] bist_fail,

  output logic            busy,
  output logic            done,
  output logic            refused,
  output logic            done_event,
  output logic [63:0]     fail
);

  logic       accept;
  logic [7:0] done_seen;
  logic       complete;

  assign accept = bist_request & core_idle & ~busy;
  assign complete = busy & (&done_seen);
  assign done_event = complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= 8'd0;
      busy <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
      done_seen <= 8'd0;
    end else begin
      bist_start <= accept ? 8'hff : 8'd0;
      if (accept) begin
        busy <= 1'b1;
        done <= 1'b0;
        refused <= 1'b0;
        done_seen <= 8'd0;
      end else if (complete) begin
        busy <= 1'b0;
        done <= 1'b1;
      end else if (busy) begin
        done_seen <= done_seen | bist_done;
      end
      if (bist_request & ~accept) begin
        refused <= 1'b1;
      end
    end
  end

  // results of each slice, held until the next start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 64'd0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (accept) begin
          fail[8 * s +: 8] <= 8'd0;
        end else if (busy & bist_done[s]) begin
          fail[8 * s +: 8] <= bist_fail[s];
        end
      end
    end
  end

endmodule
