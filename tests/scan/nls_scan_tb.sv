`timescale 1ns / 1ps

module nls_scan_tb;
  import nls_scan_chains_pkg::*;

  localparam int PATTERN_BITS = 96;
  localparam real HALF_PERIOD = 5.0;

  logic tck = 1'b0;
  logic [15:0] scan_in = 'x;
  wire [15:0] scan_out;
  wire [55:0] corr_word;
  wire [31:0] ahb_hrdata;
  wire corr_valid;
  wire clk_d2_out;
  wire clk_d4_out;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire ahb_irq;

  // shift mode, with every register on tck and the resets held off by scan_mode
  nls_top dut (
    .clk_core(1'b0),
    .rst_n(1'b1),
    .clk_d2_out(clk_d2_out),
    .ing_data(128'b0),
    .ing_valid(4'b0),
    .clk_d4_out(clk_d4_out),
    .corr_word(corr_word),
    .corr_valid(corr_valid),
    .hclk(1'b0),
    .hresetn(1'b1),
    .ahb_hsel(1'b0),
    .ahb_haddr(16'b0),
    .ahb_htrans(2'b0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b0),
    .ahb_hwdata(32'b0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .tck(tck),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(HALF_PERIOD) tck = ~tck;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) begin
      result = (LENGTH[chain] > result) ? LENGTH[chain] : result;
    end
    return result;
  endfunction

  // one pseudo-random bit stream a chain
  logic pattern [CHAINS][];
  int early_known [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    int cycles;
    int failed;
    int unsigned state;
    cycles = longest() + PATTERN_BITS;
    foreach (pattern[chain]) begin
      pattern[chain] = new[cycles];
      state = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][bit_index] = state[0];
      end
      early_known[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // bit n goes in before rising edge n and leaves after the edge n + length - 1
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge tck);
      if (cycle > 0) begin
        foreach (pattern[chain]) begin
          logic seen;
          int sent;
          seen = scan_out[SCAN_OUT[chain]];
          sent = cycle - LENGTH[chain];
          if (sent < 0) begin
            if (seen !== 1'bx) begin
              early_known[chain]++;
            end
          end else if (seen !== (pattern[chain][sent] ^ INVERTED[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end
      foreach (pattern[chain]) begin
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    failed = 0;
    $display("chain  scan_out  length  polarity  early  mismatches");
    foreach (pattern[chain]) begin
      $display("%5d  %8d  %6d  %8s  %5d  %10d", chain, SCAN_OUT[chain], LENGTH[chain],
               INVERTED[chain] ? "inverted" : "same", early_known[chain], mismatches[chain]);
      if (early_known[chain] != 0 || mismatches[chain] != 0) begin
        failed++;
        $display("FAIL  chain %0d: %0d outputs known before its length, %0d of %0d bits wrong from cycle %0d",
                 chain, early_known[chain], mismatches[chain], cycles - LENGTH[chain], first_mismatch[chain]);
      end
    end
    if (failed != 0) begin
      $error("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS %0d chains shifted through, %0d cycles", CHAINS, cycles);
    end
    $finish;
  end
endmodule
