`timescale 1ns/1ps

module nls_tb_monitor (
  input  logic        clk_core,
  input  logic        hclk_sample,
  input  logic        rst_n,
  input  logic        hresetn,
  input  logic        scan_mode,
  input  logic        armed,
  input  logic        clock_checks,
  input  logic        clk_d2_out,
  input  logic        clk_d4_out,
  input  logic [55:0] corr_word,
  input  logic        corr_valid,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  input  logic        ahb_irq,
  output int          failures,
  output int          corr_updates,
  output logic [55:0] corr_last
);

  task automatic fail(input string what);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, what);
  endtask

  // core edge bookkeeping
  longint core_edges;
  longint low_edges;
  realtime core_rise;
  realtime core_fall;

  initial begin
    failures = 0;
    corr_updates = 0;
    corr_last = '0;
    core_edges = 0;
    low_edges = 0;
    core_rise = 0.0;
    core_fall = 0.0;
  end

  always @(posedge clk_core) begin
    core_edges++;
    core_rise = $realtime;
    if (!rst_n) begin
      low_edges++;
    end else begin
      low_edges = 0;
    end
  end

  always @(negedge clk_core) begin
    core_fall = $realtime;
  end

  // forwarded clock edges, judged half a CORE cycle later to avoid races
  // with the CORE edge of the same time step
  logic    checking;
  bit      d2_rise_pending;
  bit      d4_rise_pending;
  bit      d2_fall_pending;
  bit      d4_fall_pending;
  realtime d2_rise;
  realtime d4_rise;
  realtime d2_fall;
  realtime d4_fall;
  bit      d2_seen;
  bit      d4_seen;
  longint  d2_edge;
  longint  d4_edge;
  bit      d2_reset_since;
  bit      d4_reset_since;
  longint  rise_edge;

  assign checking = armed && clock_checks && !scan_mode;

  initial begin
    d2_rise_pending = 0;
    d4_rise_pending = 0;
    d2_fall_pending = 0;
    d4_fall_pending = 0;
    d2_rise = 0.0;
    d4_rise = 0.0;
    d2_fall = 0.0;
    d4_fall = 0.0;
    d2_seen = 0;
    d4_seen = 0;
    d2_edge = 0;
    d4_edge = 0;
    d2_reset_since = 1;
    d4_reset_since = 1;
    rise_edge = 0;
  end

  always @(posedge clk_d2_out) begin
    d2_rise = $realtime;
    d2_rise_pending = 1;
  end

  always @(posedge clk_d4_out) begin
    d4_rise = $realtime;
    d4_rise_pending = 1;
  end

  always @(negedge clk_d2_out) begin
    d2_fall = $realtime;
    d2_fall_pending = 1;
  end

  always @(negedge clk_d4_out) begin
    d4_fall = $realtime;
    d4_fall_pending = 1;
  end

  always @(negedge rst_n) begin
    d2_reset_since = 1;
    d4_reset_since = 1;
  end

  // the dividers keep their rates through a reset and take their phase in
  // the first CORE cycle after the two-stage synchronizer releases, so the
  // edges up to CORE edge 2 after rst_n rises belong to the reset
  always @(posedge rst_n) begin
    rise_edge = core_edges;
  end

  always @(negedge clk_core) begin
    if (!checking) begin
      d2_seen = 0;
      d4_seen = 0;
    end

    if (d2_rise_pending) begin
      d2_rise_pending = 0;
      if (checking) begin
        if (d2_rise != core_rise) begin
          fail("clk_d2_out rose off a clk_core rising edge");
        end
        if (d2_seen && core_edges - d2_edge < 2) begin
          fail($sformatf("clk_d2_out rising edges %0d CORE periods apart", core_edges - d2_edge));
        end
        if (d2_seen && !d2_reset_since && core_edges - d2_edge != 2) begin
          fail($sformatf("clk_d2_out spacing %0d CORE periods out of reset", core_edges - d2_edge));
        end
        d2_seen = 1;
      end
      d2_edge = core_edges;
      d2_reset_since = !rst_n || core_edges <= rise_edge + 2;
    end

    if (d4_rise_pending) begin
      d4_rise_pending = 0;
      if (checking) begin
        if (d4_rise != core_rise) begin
          fail("clk_d4_out rose off a clk_core rising edge");
        end
        if (d4_rise != d2_rise) begin
          fail("clk_d4_out rose without a clk_d2_out rising edge");
        end
        if (d4_seen && core_edges - d4_edge < 4) begin
          fail($sformatf("clk_d4_out rising edges %0d CORE periods apart", core_edges - d4_edge));
        end
        if (d4_seen && !d4_reset_since && core_edges - d4_edge != 4) begin
          fail($sformatf("clk_d4_out spacing %0d CORE periods out of reset", core_edges - d4_edge));
        end
        d4_seen = 1;
      end
      d4_edge = core_edges;
      d4_reset_since = !rst_n || core_edges <= rise_edge + 2;
    end
  end

  // each divided clock is high for one CORE high phase
  always @(posedge clk_core) begin
    if (d2_fall_pending) begin
      d2_fall_pending = 0;
      if (checking && d2_fall != core_fall) begin
        fail("clk_d2_out fell off a clk_core falling edge");
      end
    end
    if (d4_fall_pending) begin
      d4_fall_pending = 0;
      if (checking && d4_fall != core_fall) begin
        fail("clk_d4_out fell off a clk_core falling edge");
      end
    end
  end

  // correction port, sampled once a D4 cycle between its edges
  logic        corr_valid_prev;
  logic [55:0] corr_word_prev;
  bit          corr_reset_since;

  initial begin
    corr_valid_prev = 0;
    corr_word_prev = '0;
    corr_reset_since = 1;
  end

  always @(negedge rst_n) begin
    corr_reset_since = 1;
  end

  always @(negedge clk_d4_out) begin
    if (armed && !scan_mode) begin
      if ($isunknown({corr_valid, corr_word})) begin
        fail("X on corr_valid or corr_word");
      end
      if (!corr_reset_since && corr_valid && corr_valid_prev) begin
        fail("corr_valid high for two D4 cycles");
      end
      if (!corr_reset_since && corr_word !== corr_word_prev && !corr_valid) begin
        fail($sformatf("corr_word changed from %h to %h without corr_valid", corr_word_prev, corr_word));
      end
      if (corr_valid === 1'b1) begin
        corr_updates++;
        corr_last = corr_word;
      end
    end
    corr_valid_prev = corr_valid;
    corr_word_prev = corr_word;
    corr_reset_since = !rst_n;
  end

  // correction port quiet from the 16th CORE edge that samples rst_n low
  always @(negedge clk_core) begin
    if (armed && !scan_mode && low_edges >= 16) begin
      if (corr_valid !== 1'b0 || corr_word !== '0) begin
        fail($sformatf("corr_valid %b corr_word %h at CORE edge %0d of rst_n low", corr_valid, corr_word, low_edges));
      end
    end
  end

  // AHB responses, sampled just before each HCLK edge
  logic ahb_on;

  assign ahb_on = armed && hresetn && !scan_mode;

  property ahb_known;
    @(posedge hclk_sample) disable iff (!ahb_on)
      !$isunknown({ahb_hreadyout, ahb_hresp, ahb_irq});
  endproperty

  property ahb_error_second_cycle;
    @(posedge hclk_sample) disable iff (!ahb_on)
      (ahb_hresp && !ahb_hreadyout) |=> (ahb_hresp && ahb_hreadyout);
  endproperty

  property ahb_error_first_cycle;
    @(posedge hclk_sample) disable iff (!ahb_on)
      (ahb_hresp && ahb_hreadyout) |-> $past(ahb_hresp && !ahb_hreadyout);
  endproperty

  assert property (ahb_known)
    else fail("X on ahb_hreadyout, ahb_hresp or ahb_irq");

  assert property (ahb_error_second_cycle)
    else fail("ERROR response without its second cycle");

  assert property (ahb_error_first_cycle)
    else fail("ERROR response without its first cycle");

endmodule
