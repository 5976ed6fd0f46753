// A level is let go by forcing it high and not by a release, because a
// released net takes its driver's value in Verilator only when that changes.
module nio_reset_skew_forces;

  initial nio_tb.levels_wrapped = 1'b1;

  always @(nio_tb.levels_change) begin
    if (!nio_tb.levels_forced) begin
      release nio_tb.dut.u_slice0.core_rst_n;
      release nio_tb.dut.u_slice1.core_rst_n;
      release nio_tb.dut.u_slice2.core_rst_n;
      release nio_tb.dut.u_slice3.core_rst_n;
      release nio_tb.dut.u_io.core_rst_n;
      release nio_tb.dut.u_core_rst_sync.rst_n_in;
      release nio_tb.dut.u_ahb_core_rst_sync.rst_n_in;
    end else begin
      force nio_tb.dut.u_slice0.core_rst_n = !nio_tb.levels_held[0];
      force nio_tb.dut.u_slice1.core_rst_n = !nio_tb.levels_held[0];
      force nio_tb.dut.u_slice2.core_rst_n = !nio_tb.levels_held[0];
      force nio_tb.dut.u_slice3.core_rst_n = !nio_tb.levels_held[0];
      force nio_tb.dut.u_io.core_rst_n = !nio_tb.levels_held[1];
      force nio_tb.dut.u_core_rst_sync.rst_n_in = !nio_tb.levels_held[2];
      force nio_tb.dut.u_ahb_core_rst_sync.rst_n_in = !nio_tb.levels_held[2];
    end
  end

  // release cycle of each level, read at its own reset pins
  int cycle = 0;
  int released_at [3];
  logic [2:0] levels_seen = 3'b000;

  always @(posedge nio_tb.core_clk) begin
    logic [2:0] levels;
    cycle++;
    levels = {nio_tb.dut.u_core_rst_sync.rst_n_in && nio_tb.dut.u_ahb_core_rst_sync.rst_n_in,
              nio_tb.dut.u_io.core_rst_n,
              nio_tb.dut.u_slice0.core_rst_n && nio_tb.dut.u_slice1.core_rst_n &&
              nio_tb.dut.u_slice2.core_rst_n && nio_tb.dut.u_slice3.core_rst_n};
    for (int level = 0; level < 3; level++) begin
      if (levels[level] === 1'b1 && levels_seen[level] !== 1'b1) begin
        released_at[level] = cycle;
      end
    end
    if (levels === 3'b111 && levels_seen !== 3'b111) begin
      int first;
      first = released_at[0];
      for (int level = 1; level < 3; level++) begin
        if (released_at[level] < first) begin
          first = released_at[level];
        end
      end
      $display("RESET_SKEW release slices %0d u_io %0d top %0d", released_at[0] - first,
               released_at[1] - first, released_at[2] - first);
    end
    levels_seen = levels;
  end

endmodule

bind nio_tb nio_reset_skew_forces u_reset_skew ();
