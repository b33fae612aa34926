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

  localparam int RELEASE_DELAY = 16;

  logic       rst_sync_n;
  logic       reset_seen;
  logic [RELEASE_DELAY-1:0] reset_pipe;
  logic       phase_start;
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
  // The dividers keep their rates through a reset, so the D2 and D4 reset
  // synchronizers and registers clear on running clocks, and no register
  // can stop them. The phase is set in the first cycle after the
  // synchronized release: that cycle's enables are held low and the counter
  // goes on from 1, so the phase against the release is the same after
  // every reset and no divided period is shortened. The CORE reset is the
  // reset ORed with its value RELEASE_DELAY cycles earlier.
  assign reset_seen = ~rst_sync_n & ~scan_mode;

  always_ff @(posedge clk_core_root) begin
    reset_pipe <= {reset_pipe[RELEASE_DELAY-2:0], reset_seen};
  end

  assign phase_start = ~reset_seen & reset_pipe[0];

  // phase counter
  always_ff @(posedge clk_core_root) begin
    if (phase_start) begin
      phase <= 2'd1;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // a divided edge follows every cycle whose enable is high
  assign d2_enable = phase[0] & ~phase_start;
  assign d4_enable = (phase == 2'd3) & ~phase_start;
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
