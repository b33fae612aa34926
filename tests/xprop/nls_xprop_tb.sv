`timescale 1ns/1ps

module nls_xprop_tb;

  logic         clk_core = 1'b0;
  logic         hclk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         clk_d2_out;
  logic         clk_d4_out;
  logic [55:0]  corr_word;
  logic         corr_valid;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic [15:0]  scan_out;
  int           errors = 0;

  always #0.370370 clk_core = ~clk_core;
  always #1.25 hclk = ~hclk;
  always #5 tck = ~tck;

  nls_top dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .clk_d2_out    (clk_d2_out),
    .ing_data      ('0),
    .ing_valid     ('0),
    .clk_d4_out    (clk_d4_out),
    .corr_word     (corr_word),
    .corr_valid    (corr_valid),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .tck           (tck),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // control outputs must be known once both resets have acted
  task automatic check_known(string when);
    if ($isunknown(corr_valid)) begin
      $display("XPROP FAIL %s: corr_valid is %b", when, corr_valid);
      errors++;
    end
    if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp) || $isunknown(ahb_irq)) begin
      $display("XPROP FAIL %s: ahb_hreadyout %b ahb_hresp %b ahb_irq %b", when, ahb_hreadyout, ahb_hresp, ahb_irq);
      errors++;
    end
    if ($isunknown(clk_d2_out) || $isunknown(clk_d4_out)) begin
      $display("XPROP FAIL %s: clk_d2_out %b clk_d4_out %b", when, clk_d2_out, clk_d4_out);
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(posedge hclk);
    hresetn <= 1'b1;

    // minimum reset of 32 core cycles, then settle
    repeat (40) @(posedge clk_core);
    rst_n <= 1'b1;
    repeat (80) @(posedge clk_core);

    // sample over two D4 periods at both clock phases
    repeat (16) begin
      @(posedge clk_core);
      #0.1;
      check_known("after reset");
      @(negedge clk_core);
      #0.1;
      check_known("after reset");
    end

    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $error("XPROP FAIL: %0d unknown control outputs", errors);
    end
    $finish;
  end

endmodule
