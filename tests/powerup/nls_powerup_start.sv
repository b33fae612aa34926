`timescale 1ns/1ps

// Start states for the power-up run that its random draws cannot reach in a
// practical number of draws, a second top beside the bench, which itself
// never reaches inside the design. +start_history=N sets both stages of the
// CORE reset synchronizer to "in reset" and the low N bits of the reset
// history to 1 at time 0; the other registers keep their drawn values. The
// synchronizer's stages are kit cells, so their outputs are forced until the
// first CORE edge has loaded the same values into them. A build with
// NLS_TB_DIVIDER_FLAG also sets the D4 flag of a divider that has one
// (+start_flag=V).
module nls_powerup_start;

  int history;
  int bits;
`ifdef NLS_TB_DIVIDER_FLAG
  int flag;
`endif

  initial begin
    if ($value$plusargs("start_history=%d", history)) begin
      bits = $bits(nls_tb.dut.u_clkrst.reset_pipe);
      force nls_tb.dut.u_clkrst.u_core_reset_sync.stage1_n = 1'b1;
      force nls_tb.dut.u_clkrst.rst_sync_n = 1'b0;
      for (int b = 0; b < history && b < bits; b++) begin
        nls_tb.dut.u_clkrst.reset_pipe[b] = 1'b1;
      end
      $display("start state: CORE reset synchronizer in reset, reset history bits %0d:0 of %0d at 1",
               (history < bits ? history : bits) - 1, bits);
`ifdef NLS_TB_DIVIDER_FLAG
      if ($value$plusargs("start_flag=%d", flag)) begin
        nls_tb.dut.u_clkrst.domains_cleared = flag[0];
        $display("start state: D4 flag at %0d", flag[0]);
      end
`endif
      @(posedge nls_tb.clk_core);
      #(0.05);
      release nls_tb.dut.u_clkrst.u_core_reset_sync.stage1_n;
      release nls_tb.dut.u_clkrst.rst_sync_n;
    end
  end

endmodule
