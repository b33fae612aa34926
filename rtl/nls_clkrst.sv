module nls_clkrst (
  input  logic clk_core,
  input  logic tck,
  input  logic rst_n,
  input  logic scan_mode,
  output logic clk_core_root,
  output logic clk_d2,
  output logic clk_d4,
  output logic core_reset,
  output logic d2_reset,
  output logic d4_reset,
  output logic d2_strobe,
  output logic d4_strobe
);

  localparam int STOP_DELAY = 24;
  localparam int RELEASE_DELAY = 16;

  logic       rst_sync_n;
  logic       reset_seen;
  logic [STOP_DELAY-1:0] reset_pipe;
  logic       divider_hold;
  logic [1:0] phase;
  logic       d2_enable;
  logic       d4_enable;
  logic       core_reset_n;
  logic       d2_reset_n;
  logic       d4_reset_n;

  // core clock root
  nls_clock_mux u_core_mux (
    .clk_func    (clk_core),
    .clk_test    (tck),
    .select_test (scan_mode),
    .clk_out     (clk_core_root)
  );

  // reset synchronizer, both edges on CORE
  nls_reset_sync u_core_reset_sync (
    .clk         (clk_core_root),
    .reset_n_in  (rst_n),
    .reset_n_out (rst_sync_n)
  );

  // reset sequence
  // The dividers keep their rates for STOP_DELAY cycles into a reset, so
  // that D2 and D4 registers clear, then stop with both gates closed. They
  // restart from phase 0 when the reset is released, and the CORE group
  // stays in reset for RELEASE_DELAY more cycles so that the D2 and D4
  // synchronizers see the reset on running clocks.
  assign reset_seen = ~rst_sync_n & ~scan_mode;

  always_ff @(posedge clk_core_root) begin
    reset_pipe <= {reset_pipe[STOP_DELAY-2:0], reset_seen};
  end

  assign divider_hold = reset_seen & reset_pipe[STOP_DELAY-1];

  // phase counter
  always_ff @(posedge clk_core_root) begin
    if (divider_hold) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // a divided edge follows every cycle whose enable is high
  assign d2_enable = phase[0];
  assign d4_enable = phase == 2'd3;
  assign d2_strobe = d2_enable;
  assign d4_strobe = d4_enable;

  nls_clock_gate u_d2_gate (
    .clk         (clk_core_root),
    .enable      (d2_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_d2)
  );

  nls_clock_gate u_d4_gate (
    .clk         (clk_core_root),
    .enable      (d4_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_d4)
  );

  // domain resets
  always_ff @(posedge clk_core_root) begin
    core_reset <= reset_seen | reset_pipe[RELEASE_DELAY-1];
  end

  assign core_reset_n = ~core_reset;

  nls_reset_sync u_d2_reset_sync (
    .clk         (clk_d2),
    .reset_n_in  (core_reset_n),
    .reset_n_out (d2_reset_n)
  );

  nls_reset_sync u_d4_reset_sync (
    .clk         (clk_d4),
    .reset_n_in  (core_reset_n),
    .reset_n_out (d4_reset_n)
  );

  assign d2_reset = ~d2_reset_n & ~scan_mode;
  assign d4_reset = ~d4_reset_n & ~scan_mode;

endmodule
