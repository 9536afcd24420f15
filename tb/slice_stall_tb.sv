module slice_stall_tb;

  // the rotation cases with the drain held back in bursts: the staging slots
  // fill, the holds at issue bind, and a slot counted wrong overwrites a
  // group that the lists then miss
  slice_rate_tb rate ();

  int unsigned stall_period;
  int unsigned stall_cycles;
  int          owed;
  int          most_owed;
  logic        credit;

  initial begin
    stall_period = 160;
    stall_cycles = 60;
    void'($value$plusargs("stall_period=%d", stall_period));
    void'($value$plusargs("stall_cycles=%d", stall_cycles));
    $display("drain credits held for %0d of every %0d cycles", stall_cycles, stall_period);
  end

  // credits that the top returns are passed on outside the stalls, one a cycle
  always @(posedge rate.clk) begin
    if (!rate.rst_n) begin
      owed <= 0;
      most_owed <= 0;
      credit <= 1'b0;
    end else begin
      automatic int pending = owed + int'(rate.dr_credit === 1'b1);
      automatic bit stalled = (rate.cycle % stall_period) < stall_cycles;

      credit <= 1'b0;
      if (!stalled && pending > 0) begin
        credit <= 1'b1;
        pending--;
      end
      owed <= pending;
      if (pending > most_owed) most_owed <= pending;
    end
  end

  initial force rate.dut.dr_credit = credit;

  final $display("drain credits held back: at most %0d at once", most_owed);

endmodule
