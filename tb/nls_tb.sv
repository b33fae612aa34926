`timescale 1ns/1ps

module nls_tb;

  // fabric registers
  localparam logic [15:0] ID             = 16'h000;
  localparam logic [15:0] STATUS         = 16'h004;
  localparam logic [15:0] IRQ_ENABLE     = 16'h008;
  localparam logic [15:0] IRQ_STATUS     = 16'h00C;

  // core registers
  localparam logic [15:0] CTRL           = 16'h100;
  localparam logic [15:0] IRQ_CAUSE      = 16'h104;
  localparam logic [15:0] CAPTURE        = 16'h108;
  localparam logic [15:0] SEARCH         = 16'h10C;
  localparam logic [15:0] SEARCH_COUNT   = 16'h110;
  localparam logic [15:0] BIN_STEP       = 16'h114;
  localparam logic [15:0] REF            = 16'h118;
  localparam logic [15:0] TRACK_ENABLE   = 16'h11C;
  localparam logic [15:0] TRACK_CFG      = 16'h120;
  localparam logic [15:0] LOOP_CTRL      = 16'h140;
  localparam logic [15:0] GAIN_T         = 16'h144;
  localparam logic [15:0] GAIN_F         = 16'h148;
  localparam logic [15:0] GAIN_D         = 16'h14C;
  localparam logic [15:0] GAIN_TF        = 16'h150;
  localparam logic [15:0] PHASE_REF      = 16'h154;
  localparam logic [15:0] CORE_STATUS    = 16'h180;
  localparam logic [15:0] TIME_BASE      = 16'h184;
  localparam logic [15:0] STREAM_STAMP   = 16'h188;
  localparam logic [15:0] STREAM_STATUS  = 16'h198;
  localparam logic [15:0] STREAM_POINTER = 16'h1A0;
  localparam logic [15:0] EPOCH_STAMP    = 16'h1B0;
  localparam logic [15:0] FREQ_ERR       = 16'h1B4;
  localparam logic [15:0] STATE_T        = 16'h1B8;
  localparam logic [15:0] STATE_F        = 16'h1BC;
  localparam logic [15:0] STATE_D        = 16'h1C0;
  localparam logic [15:0] TRACK_STATE    = 16'h1C4;
  localparam logic [15:0] REF_DATA_LO    = 16'h200;
  localparam logic [15:0] REF_DATA_HI    = 16'h204;
  localparam logic [15:0] REF_WRITE      = 16'h208;
  localparam logic [15:0] RESULT         = 16'h1000;

  localparam logic [31:0] ID_VALUE = 32'h4E4C5301;

  // readable fields of the configuration words 0 to 19 of params.hex
  localparam logic [31:0] CONFIG_MASK [20] = '{
    32'h003F0F1F, 32'h00011FFF, 32'h0001FFFF, 32'h000003FF, 32'h00000001, 32'h000000FF,
    32'h00731FFF, 32'h00731FFF, 32'h00731FFF, 32'h00731FFF,
    32'h00731FFF, 32'h00731FFF, 32'h00731FFF, 32'h00731FFF,
    32'h00000001, 32'h0000FFFF, 32'h0000FFFF, 32'h0000FFFF, 32'h0000FFFF, 32'h0000FFFF
  };

  localparam logic [2:0] BAD_SIZES [4] = '{3'd0, 3'd1, 3'd3, 3'd4};
  localparam logic [15:0] UNALIGNED [5] = '{16'h001, 16'h002, 16'h003, 16'h106, 16'h3001};
  localparam logic [15:0] UNMAPPED [13] = '{
    16'h010, 16'h0F0, 16'h0FC, 16'h158, 16'h17C, 16'h19C, 16'h1E4,
    16'h1FC, 16'h20C, 16'h0FFC, 16'h5000, 16'h8000, 16'hFFFC
  };

  localparam int MAX_LINES = 1 << 17;
  localparam int MAX_ROUNDS = 16;
  localparam int ROUND_WORDS = 30;
  localparam int SEARCH_PASS_CYCLES = 30 * 128;

  // run options
  string  test;
  string  cases;
  int     seed;
  int     lanes;
  real    period_ns;
  real    core_half;
  longint hclk_offset_ps;
  real    watchdog_ns;

  // dut ports
  logic         clk_core;
  logic         rst_n;
  logic         clk_d2_out;
  logic [127:0] ing_data;
  logic [3:0]   ing_valid;
  logic         clk_d4_out;
  logic [55:0]  corr_word;
  logic         corr_valid;
  logic         hclk;
  logic         hclk_sample;
  bit           hclk_high = 0;
  logic         hresetn;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic         tck;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  nls_top dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .clk_d2_out    (clk_d2_out),
    .ing_data      (ing_data),
    .ing_valid     (ing_valid),
    .clk_d4_out    (clk_d4_out),
    .corr_word     (corr_word),
    .corr_valid    (corr_valid),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .tck           (tck),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // port checks
  logic        armed;
  logic        clock_checks;
  int          monitor_failures;
  int          corr_updates;
  logic [55:0] corr_last;

  nls_tb_monitor monitor (
    .clk_core      (clk_core),
    .hclk_sample   (hclk_sample),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .scan_mode     (scan_mode),
    .armed         (armed),
    .clock_checks  (clock_checks),
    .clk_d2_out    (clk_d2_out),
    .clk_d4_out    (clk_d4_out),
    .corr_word     (corr_word),
    .corr_valid    (corr_valid),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .failures      (monitor_failures),
    .corr_updates  (corr_updates),
    .corr_last     (corr_last)
  );

  // results
  int failures;

  // lane count that CORE_STATUS reports in every read
  logic [31:0] lanes_field;

  task automatic finish_run();
    int total;
    total = failures + monitor_failures;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed in test %s", total, test);
    end
    $finish;
  endtask

  task automatic fail(input string what);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, what);
  endtask

  // a run with many failures ends early
  always @(failures or monitor_failures) begin
    if (failures + monitor_failures > 40) begin
      finish_run();
    end
  end

  task automatic check_value(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      fail($sformatf("%s is %h, expected %h", what, seen, expected));
    end
  endtask

  // core edge count
  longint core_count;

  initial begin
    core_count = 0;
  end

  always @(posedge clk_core) begin
    core_count++;
  end

  function automatic longint core_index(input realtime t);
    return longint'((t / core_half + 1.0) / 2.0);
  endfunction

  // edge logs for the clock checks
  bit      logging;
  realtime d2_log[$];
  realtime d4_log[$];
  realtime tck_log[$];

  initial begin
    logging = 0;
  end

  always @(posedge clk_d2_out) begin
    if (logging) begin
      d2_log.push_back($realtime);
    end
  end

  always @(posedge clk_d4_out) begin
    if (logging) begin
      d4_log.push_back($realtime);
    end
  end

  always @(posedge tck) begin
    if (logging) begin
      tck_log.push_back($realtime);
    end
  end

  // interrupt must stay low while set
  bit irq_forbidden;
  int irq_violations;

  initial begin
    irq_forbidden = 0;
    irq_violations = 0;
  end

  always @(posedge hclk_sample) begin
    if (irq_forbidden && hresetn && ahb_irq !== 1'b0) begin
      irq_violations++;
      if (irq_violations == 1) begin
        fail("ahb_irq rose without a command");
      end
    end
  end

  // ingress driver: launched after each clk_d2_out rising edge
  int           ing_mode;
  int           ing_line;
  int           ing_lines;
  bit           ing_done;
  logic [131:0] ing_mem [MAX_LINES];

  function automatic logic [31:0] noise_sample();
    logic [15:0] i_part;
    logic [15:0] q_part;
    i_part = 16'($urandom_range(4095)) - 16'd2048;
    q_part = 16'($urandom_range(4095)) - 16'd2048;
    return {q_part, i_part};
  endfunction

  initial begin
    ing_mode = 0;
    ing_line = 0;
    ing_lines = 0;
    ing_done = 0;
    ing_valid = '0;
    ing_data = '0;
    forever begin
      @(posedge clk_d2_out);
      #(0.1);
      case (ing_mode)
        1: begin
          if (ing_line < ing_lines) begin
            {ing_valid, ing_data} = ing_mem[ing_line];
            ing_line++;
          end else begin
            ing_valid = '0;
            ing_done = 1;
            ing_mode = 0;
          end
        end
        2: begin
          ing_valid = 4'hF;
          ing_data = {noise_sample(), noise_sample(), noise_sample(), noise_sample()};
        end
        default: begin
          ing_valid = '0;
        end
      endcase
    end
  end

  // AHB master: inputs change 200 ps after a rising HCLK edge and outputs are
  // sampled 200 ps before the next one, away from every clock edge, because
  // sampling on an edge raced with the design's own updates in Verilator
  longint  accept_core;
  int      address_waits;
  int      transfer_cycles;

  task automatic ahb_idle();
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
  endtask

  task automatic ahb_slot();
    longint now_ps;
    now_ps = longint'($realtime * 1000.0);
    if (now_ps < hclk_offset_ps + 200 || (now_ps - hclk_offset_ps - 200) % 2500 != 0) begin
      @(posedge hclk);
      #(0.2);
    end
  endtask

  // one process serves every AHB transfer
  // The tasks below only post a request and wait for it, so that the
  // transfer's body is built once and not at every call.
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic [2:0]  request_size;
  logic [31:0] result_rdata;
  logic        result_error;
  bit          result_done;
  int          request_count = 0;
  int          served_count = 0;

  initial begin : driver
    logic ready;
    logic resp;
    logic bus_reset_n;
    int   waits;
    forever begin
      wait (request_count != served_count);
      begin : serve
        result_rdata = '0;
        result_error = 0;
        result_done = 0;
        address_waits = 0;
        transfer_cycles = 0;
        ahb_slot();
        if (hresetn !== 1'b1) begin
          disable serve;
        end

        // address phase
        ahb_hsel = 1;
        ahb_haddr = request_addr;
        ahb_htrans = 2'b10;
        ahb_hwrite = request_write;
        ahb_hsize = request_size;
        forever begin
          @(posedge hclk_sample);
          ready = ahb_hreadyout;
          bus_reset_n = hresetn;
          @(posedge hclk);
          transfer_cycles++;
          if (bus_reset_n !== 1'b1) begin
            #(0.2);
            ahb_idle();
            disable serve;
          end
          if (ready === 1'b1) begin
            break;
          end
          address_waits++;
          if (address_waits > 200) begin
            fail($sformatf("address phase to %h never accepted", request_addr));
            #(0.2);
            ahb_idle();
            disable serve;
          end
        end
        accept_core = core_count;

        // data phase
        #(0.2);
        ahb_idle();
        ahb_hwdata = request_write ? request_wdata : '0;
        waits = 0;
        forever begin
          @(posedge hclk_sample);
          ready = ahb_hreadyout;
          resp = ahb_hresp;
          result_rdata = ahb_hrdata;
          bus_reset_n = hresetn;
          @(posedge hclk);
          transfer_cycles++;
          if (bus_reset_n !== 1'b1) begin
            #(0.2);
            ahb_hwdata = '0;
            disable serve;
          end
          if (ready === 1'b1) begin
            break;
          end
          waits++;
          if (waits > 400) begin
            fail($sformatf("no response from %h", request_addr));
            #(0.2);
            ahb_hwdata = '0;
            disable serve;
          end
        end
        #(0.2);
        ahb_hwdata = '0;
        result_error = resp;
        result_done = 1;
        if (!request_write && !result_error && $isunknown(result_rdata)) begin
          fail($sformatf("read of %h returned %h", request_addr, result_rdata));
        end
      end
      served_count = request_count;
    end
  end

  task automatic ahb_transfer(
    input  logic        write,
    input  logic [15:0] addr,
    input  logic [31:0] wdata,
    input  logic [2:0]  size,
    output logic [31:0] rdata,
    output logic        error,
    output bit          done
  );
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_size = size;
    request_count++;
    wait (served_count == request_count);
    rdata = result_rdata;
    error = result_error;
    done = result_done;
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    bit          done;
    ahb_transfer(1, addr, data, 3'd2, rdata, error, done);
    if (!done) begin
      fail($sformatf("write of %h to %h not completed", data, addr));
    end else if (error) begin
      fail($sformatf("write of %h to %h got ERROR", data, addr));
    end
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data);
    logic error;
    bit   done;
    ahb_transfer(0, addr, '0, 3'd2, data, error, done);
    if (!done) begin
      fail($sformatf("read of %h not completed", addr));
    end else if (error) begin
      fail($sformatf("read of %h got ERROR", addr));
    end
  endtask

  task automatic check_read(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s (%h) reads %h, expected %h", what, addr, data, expected));
    end
  endtask

  task automatic expect_error(input logic write, input logic [15:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                             input string what);
    logic [31:0] rdata;
    logic        error;
    bit          done;
    ahb_transfer(write, addr, wdata, size, rdata, error, done);
    if (!done) begin
      fail($sformatf("%s: transfer to %h not completed", what, addr));
    end else if (!error) begin
      fail($sformatf("%s: transfer to %h got OKAY, expected ERROR", what, addr));
    end
  endtask

  // IDLE and BUSY: zero-wait OKAY, no effect
  task automatic check_idle(input logic [1:0] trans, input logic [15:0] addr, input logic write);
    logic first_ready;
    logic ready;
    logic resp;
    ahb_slot();
    ahb_hsel = 1;
    ahb_haddr = addr;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(posedge hclk_sample);
    first_ready = ahb_hreadyout;
    @(posedge hclk);
    #(0.2);
    ahb_idle();
    ahb_hwdata = 32'hFFFF_FFFF;
    @(posedge hclk_sample);
    ready = ahb_hreadyout;
    resp = ahb_hresp;
    @(posedge hclk);
    #(0.2);
    ahb_hwdata = '0;
    if (first_ready !== 1'b1 || ready !== 1'b1 || resp !== 1'b0) begin
      fail($sformatf("htrans %b to %h: hreadyout %b then %b, hresp %b", trans, addr, first_ready, ready, resp));
    end
  endtask

  task automatic wait_status(input int position, input logic value, input int limit, output bit seen);
    logic [31:0] data;
    seen = 0;
    for (int i = 0; i < limit; i++) begin
      ahb_read(STATUS, data);
      if (data[position] === value) begin
        seen = 1;
        return;
      end
    end
  endtask

  task automatic wait_core_ready(input string what);
    bit seen;
    wait_status(0, 1'b0, 200, seen);
    if (!seen) begin
      fail($sformatf("%s: STATUS bit 0 never cleared", what));
    end
  endtask

  task automatic wait_irq(input longint core_cycles, input string what, output bit seen);
    longint limit;
    limit = longint'(real'(core_cycles) * 2.0 * core_half / 2.5) + 16;
    seen = 0;
    for (longint i = 0; i < limit; i++) begin
      @(posedge hclk_sample);
      if (ahb_irq === 1'b1) begin
        seen = 1;
        return;
      end
    end
    fail($sformatf("%s: no interrupt within %0d CORE cycles", what, core_cycles));
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_d2_cycles(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk_d2_out);
    end
  endtask

  // reset sequences
  task automatic bring_up(input int core_low, input int bus_low);
    logic [31:0] data;
    armed = 0;
    rst_n = 0;
    hresetn = 0;
    fork
      begin
        repeat (core_low) @(posedge clk_core);
        #(0.1);
        rst_n = 1;
      end
      begin
        repeat (bus_low) @(posedge hclk);
        #(0.2);
        hresetn = 1;
      end
    join
    wait_core_ready("bring-up");
    ahb_read(CORE_STATUS, data);
    lanes_field = data & 32'h0000_1F00;
    if (data[12:8] < 12 || data[12:8] > 28) begin
      fail($sformatf("CORE_STATUS gives %0d lanes", data[12:8]));
    end
    armed = 1;
  endtask

  // registers that every CORE group reset clears
  task automatic check_core_cleared(input string what);
    logic [31:0] first;
    logic [31:0] second;
    check_read(CTRL, 0, {what, ": CTRL"});
    check_read(IRQ_CAUSE, 0, {what, ": IRQ_CAUSE"});
    for (int i = 0; i < 20; i++) begin
      check_read(CAPTURE + 16'(4 * i), 0, $sformatf("%s: configuration word %0d", what, i));
    end
    check_read(CORE_STATUS, lanes_field, {what, ": CORE_STATUS"});
    for (int s = 0; s < 4; s++) begin
      check_read(STREAM_STAMP + 16'(4 * s), 0, $sformatf("%s: STREAM_STAMP %0d", what, s));
      check_read(STREAM_POINTER + 16'(4 * s), 0, $sformatf("%s: STREAM_POINTER %0d", what, s));
    end
    check_read(STREAM_STATUS, 0, {what, ": STREAM_STATUS"});
    check_read(EPOCH_STAMP, 0, {what, ": EPOCH_STAMP"});
    check_read(FREQ_ERR, 0, {what, ": FREQ_ERR"});
    check_read(STATE_T, 0, {what, ": STATE_T"});
    check_read(STATE_F, 0, {what, ": STATE_F"});
    check_read(STATE_D, 0, {what, ": STATE_D"});
    for (int t = 0; t < 8; t++) begin
      check_read(TRACK_STATE + 16'(4 * t), 0, $sformatf("%s: TRACK_STATE %0d", what, t));
    end
    check_read(REF_DATA_LO, 0, {what, ": REF_DATA_LO"});
    check_read(REF_DATA_HI, 0, {what, ": REF_DATA_HI"});
    for (int e = 0; e < 16; e++) begin
      check_read(RESULT + 16'(4 * (2048 + e)), 0, $sformatf("%s: peak list word %0d", what, e));
    end
    ahb_read(TIME_BASE, first);
    ahb_read(TIME_BASE, second);
    if (second === first) begin
      fail($sformatf("%s: TIME_BASE stands at %h", what, first));
    end
  endtask

  // rst_n alone, with the fabric side watching
  task automatic core_reset_event(input int cycles, input bit poke, input string what);
    bit          seen;
    logic [31:0] enable;
    ahb_read(IRQ_ENABLE, enable);
    check_read(IRQ_STATUS, 0, {what, ": IRQ_STATUS before the reset"});
    irq_forbidden = 1;
    fork
      begin
        @(posedge clk_core);
        #(0.1);
        rst_n = 0;
        repeat (cycles) @(posedge clk_core);
        #(0.1);
        rst_n = 1;
      end
      begin
        wait_status(0, 1'b1, 30, seen);
        if (!seen) begin
          fail($sformatf("%s: STATUS bit 0 never set", what));
        end
        if (poke) begin
          expect_error(1, SEARCH, 32'hFFFF_FFFF, 3'd2, {what, ": write in reset"});
          expect_error(0, CAPTURE, 32'hFFFF_FFFF, 3'd2, {what, ": read in reset"});
          expect_error(0, RESULT + 16'(4 * 2048), 32'hFFFF_FFFF, 3'd2, {what, ": result read in reset"});
          check_read(ID, ID_VALUE, {what, ": ID in reset"});
          if (rst_n !== 1'b0) begin
            fail($sformatf("%s: reset ended before the accesses", what));
          end
        end
      end
    join

    // first access after the fabric side sees the reset end
    wait_core_ready(what);
    check_read(SEARCH, 0, {what, ": first access after the reset"});
    check_core_cleared(what);
    check_read(IRQ_ENABLE, enable, {what, ": IRQ_ENABLE"});
    check_read(IRQ_STATUS, 0, {what, ": IRQ_STATUS"});
    irq_forbidden = 0;
  endtask

  // hresetn alone; the first transfer goes in the first cycle after release
  task automatic bus_reset_event(input int cycles, input string what);
    logic [31:0] data;
    logic        error;
    bit          done;
    ahb_slot();
    hresetn = 0;
    repeat (cycles) @(posedge hclk);
    #(0.2);
    hresetn = 1;
    ahb_transfer(0, IRQ_ENABLE, '0, 3'd2, data, error, done);
    if (!done || error || address_waits != 0) begin
      fail($sformatf("%s: transfer in the first cycle after hresetn: done %b error %b address waits %0d",
                     what, done, error, address_waits));
    end
    check_value({what, ": IRQ_ENABLE after hresetn"}, data, 0);
  endtask

  // test case files
  logic [31:0] params [24];
  logic [63:0] ref0_mem [128];
  logic [63:0] ref1_mem [128];
  logic [31:0] exp_peaks [16];
  logic [31:0] exp_rounds [MAX_ROUNDS * ROUND_WORDS];
  logic [31:0] exp_power [2048];
  logic [31:0] exp_power_previous [2048];
  bit          has_previous;
  int          restart_line;
  logic [31:0] restart_word [1];
  logic [31:0] exp_status [4];
  bit          has_status;
  int          first_valid [4];
  int          valid_count [4];

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 0;
    end
    $fclose(fd);
    return 1;
  endfunction

  task automatic read_case_file(input string path, output bit ok);
    ok = file_exists(path);
    if (!ok) begin
      fail($sformatf("missing test case file %s", path));
    end
  endtask

  task automatic load_case(input string name, output bit ok);
    string dir;
    bit    present;
    ok = 1;
    dir = {cases, "/", name, "/"};

    read_case_file({dir, "params.hex"}, present);
    ok &= present;
    read_case_file({dir, "ing.hex"}, present);
    ok &= present;
    read_case_file({dir, "ref0.hex"}, present);
    ok &= present;
    read_case_file({dir, "ref1.hex"}, present);
    ok &= present;
    if (!ok) begin
      return;
    end
    $readmemh({dir, "params.hex"}, params);
    $readmemh({dir, "ref0.hex"}, ref0_mem);
    $readmemh({dir, "ref1.hex"}, ref1_mem);

    if (params[23][0]) begin
      read_case_file({dir, "expect_peaks.hex"}, present);
      ok &= present;
      if (present) begin
        $readmemh({dir, "expect_peaks.hex"}, exp_peaks);
      end
    end
    if (params[23][1]) begin
      if (params[22] == 0 || params[22] > MAX_ROUNDS) begin
        fail($sformatf("params.hex gives %0d tracking rounds", params[22]));
        ok = 0;
      end
      read_case_file({dir, "expect_rounds.hex"}, present);
      ok &= present;
      if (present) begin
        $readmemh({dir, "expect_rounds.hex"}, exp_rounds);
      end
      read_case_file({dir, "expect_power.hex"}, present);
      ok &= present;
      if (present) begin
        $readmemh({dir, "expect_power.hex"}, exp_power);
      end
    end
    has_previous = file_exists({dir, "expect_power_previous.hex"});
    if (has_previous) begin
      $readmemh({dir, "expect_power_previous.hex"}, exp_power_previous);
    end
    restart_line = 0;
    if (file_exists({dir, "restart.hex"})) begin
      $readmemh({dir, "restart.hex"}, restart_word);
      restart_line = int'(restart_word[0]);
    end
    has_status = file_exists({dir, "expect_status.hex"});
    if (has_status) begin
      $readmemh({dir, "expect_status.hex"}, exp_status);
    end

    // ingress lines, with a filler to catch a short file
    ing_lines = int'(params[20]);
    if (ing_lines <= 0 || ing_lines >= MAX_LINES) begin
      fail($sformatf("params.hex gives %0d ingress lines", ing_lines));
      ok = 0;
      return;
    end
    for (int i = 0; i < MAX_LINES; i++) begin
      ing_mem[i] = '1;
    end
    $readmemh({dir, "ing.hex"}, ing_mem);
    if (ing_mem[ing_lines - 1] === '1 || ing_mem[ing_lines] !== '1) begin
      fail($sformatf("ing.hex does not hold the %0d lines that params.hex gives", ing_lines));
      ok = 0;
    end
    if (restart_line < 0 || restart_line >= ing_lines) begin
      fail($sformatf("restart.hex gives line %0d of %0d", restart_line, ing_lines));
      ok = 0;
    end
    for (int s = 0; s < 4; s++) begin
      first_valid[s] = -1;
      valid_count[s] = 0;
    end
    // a restart starts the streams anew
    for (int i = restart_line; i < ing_lines; i++) begin
      for (int s = 0; s < 4; s++) begin
        if (ing_mem[i][128 + s]) begin
          if (first_valid[s] < 0) begin
            first_valid[s] = i;
          end
          valid_count[s]++;
        end
      end
    end
  endtask

  task automatic write_config();
    for (int i = 0; i < 20; i++) begin
      ahb_write(CAPTURE + 16'(4 * i), params[i]);
    end
    for (int i = 0; i < 20; i++) begin
      check_read(CAPTURE + 16'(4 * i), params[i] & CONFIG_MASK[i], $sformatf("configuration word %0d", i));
    end
  endtask

  task automatic write_references();
    logic [63:0] word;
    logic [31:0] low;
    logic [31:0] high;
    bit          first;
    first = 1;
    low = '0;
    high = '0;
    for (int m = 0; m < 2; m++) begin
      for (int w = 0; w < 128; w++) begin
        word = m == 0 ? ref0_mem[w] : ref1_mem[w];
        if (first || word[31:0] != low) begin
          ahb_write(REF_DATA_LO, word[31:0]);
        end
        if (first || word[63:32] != high) begin
          ahb_write(REF_DATA_HI, word[63:32]);
        end
        first = 0;
        low = word[31:0];
        high = word[63:32];
        ahb_write(REF_WRITE, 32'(m * 128 + w));
      end
    end
  endtask

  task automatic drive_lines(input int first, input int last);
    int limit;
    ing_line = first;
    ing_lines = last;
    ing_done = 0;
    ing_mode = 1;
    limit = last - first + 64;
    while (!ing_done && limit > 0) begin
      @(posedge clk_d2_out);
      limit--;
    end
    if (!ing_done) begin
      fail("ingress lines not all driven");
    end
    wait_d2_cycles(32);
  endtask

  task automatic drive_ingress();
    int last;
    last = ing_lines;
    if (restart_line > 0) begin
      drive_lines(0, restart_line);
      ahb_write(CAPTURE, params[0] & ~32'hF);
      check_read(STREAM_STATUS, 0, "STREAM_STATUS with the captures disabled");
      ahb_write(CAPTURE, params[0]);
    end
    drive_lines(restart_line, last);
  endtask

  // stream state after the ingress lines
  task automatic check_streams(input bit need_offset, input bit need_wrap);
    logic [31:0] data;
    logic [31:0] stamp [4];
    logic [3:0]  running;
    int          pairs;
    bit          wrapped;
    pairs = 0;
    wrapped = 0;
    for (int s = 0; s < 4; s++) begin
      running[s] = params[0][s] && first_valid[s] >= 0;
      ahb_read(STREAM_STAMP + 16'(4 * s), stamp[s]);
      ahb_read(STREAM_POINTER + 16'(4 * s), data);
      if (running[s]) begin
        check_value($sformatf("STREAM_POINTER %0d write pointer", s), 64'(data[12:0]), 64'((valid_count[s] / 8) % 8192));
        if (valid_count[s] / 8 > 8192) begin
          wrapped = 1;
        end
      end
      if (has_status) begin
        check_value($sformatf("STREAM_POINTER %0d", s), 64'(data), 64'(exp_status[s]));
      end
    end
    check_read(STREAM_STATUS, 32'(running), "STREAM_STATUS");

    // stream stamps: the NR streams against the LTE ones
    for (int s = 2; s < 4; s++) begin
      if (running[s] && running[s - 2]) begin
        check_value($sformatf("STREAM_STAMP %0d - STREAM_STAMP %0d", s, s - 2),
                    64'(stamp[s] - stamp[s - 2]), 64'(32'(first_valid[s] - first_valid[s - 2])));
        pairs++;
      end
    end
    if (need_offset && pairs == 0) begin
      fail("no NR stream starts against an LTE stream, so the stamp offset is unchecked");
    end
    if (need_wrap && !wrapped) begin
      fail("no stream captures more than 8,192 decimated samples");
    end
  endtask

  function automatic longint search_cycles(input int count, input int lane_count);
    return longint'((count + lane_count - 1) / lane_count) * SEARCH_PASS_CYCLES;
  endfunction

  task automatic case_search(input string name, input bit figures);
    longint      start;
    longint      cycles;
    longint      least;
    int          count;
    bit          seen;
    count = int'(params[2][16:0]);
    ahb_write(IRQ_CAUSE, 32'h7);
    ahb_write(IRQ_ENABLE, 32'h1);
    ahb_write(CTRL, 32'h1);
    start = accept_core;
    wait_irq(2 * search_cycles(count, 12) + 20000, {name, " search"}, seen);
    cycles = core_count - start;
    check_read(IRQ_CAUSE, 32'h1, {name, ": IRQ_CAUSE after the search"});
    for (int i = 0; i < 16; i++) begin
      check_read(RESULT + 16'(4 * (2048 + i)), exp_peaks[i], $sformatf("%s: peak list word %0d", name, i));
    end
    ahb_write(IRQ_CAUSE, 32'h1);
    check_read(IRQ_CAUSE, 0, {name, ": IRQ_CAUSE after clearing"});

    if (figures) begin
      $display("FIGURE search_block_cycles %0d", cycles);
      $display("FIGURE lanes %0d", lanes);
    end

    // no pass overhead at all is the floor; 20% over it is far more than the
    // throughput goal allows, and what a different lane count would give
    least = search_cycles(count, lanes);
    if (!seen || cycles < least || cycles * 5 > least * 6) begin
      fail($sformatf("%s: search of %0d offsets took %0d CORE cycles, %0d without overhead at %0d lanes",
                     name, count, cycles, least, lanes));
    end
  endtask

  // power memory words read while the last round sums into them must hold
  // the old or the new sum
  task automatic read_during_round(input string name, input logic [7:0] enabled);
    logic [31:0] data;
    int          reads;
    int          word_index;
    int          peak;
    reads = 0;
    peak = 0;
    while (ahb_irq !== 1'b1 && reads < 2000) begin
      while (!enabled[peak]) begin
        peak = (peak + 1) % 8;
      end
      word_index = 256 * peak + 64 * (reads % 4) + (reads * 7) % 64;
      ahb_read(RESULT + 16'(4 * word_index), data);
      if (data !== exp_power_previous[word_index] && data !== exp_power[word_index]) begin
        fail($sformatf("%s: power memory %0d word %0d reads %h during the round, expected %h or %h", name, peak,
                       word_index % 256, data, exp_power_previous[word_index], exp_power[word_index]));
      end
      reads++;
      peak = (peak + 1) % 8;
    end
    $display("%s: %0d power memory reads during the last round", name, reads);
    if (reads < 16) begin
      fail($sformatf("%s: only %0d power memory reads during the round", name, reads));
    end
  endtask

  task automatic case_tracking(input string name);
    logic [31:0] data;
    logic [55:0] expected_word;
    int          rounds;
    int          base;
    int          updates;
    int          limit;
    bit          loop_on;
    bit          seen;
    logic [7:0]  enabled;
    int          peaks;
    int          word_index;
    rounds = int'(params[22]);
    loop_on = params[14][0];
    enabled = params[5][7:0];
    peaks = $countones(enabled);
    ahb_write(IRQ_CAUSE, 32'h7);
    ahb_write(IRQ_ENABLE, 32'h2);
    ahb_write(CTRL, 32'h0C);

    for (int r = 0; r < rounds; r++) begin
      base = r * ROUND_WORDS;
      updates = corr_updates;
      ahb_write(CTRL, 32'h2);
      if (has_previous && r == rounds - 1) begin
        read_during_round(name, enabled);
      end
      wait_irq(2 * longint'(peaks) * 4 * 6 * 128 + 20000, $sformatf("%s tracking round %0d", name, r), seen);
      ahb_read(IRQ_CAUSE, data);
      if (data[1] !== 1'b1) begin
        fail($sformatf("%s round %0d: IRQ_CAUSE %h without round done", name, r, data));
      end

      // loop update
      limit = 4000;
      if (loop_on) begin
        while (corr_updates == updates && limit > 0) begin
          @(posedge clk_core);
          limit--;
        end
        if (corr_updates != updates + 1) begin
          fail($sformatf("%s round %0d: %0d loop updates on corr_valid", name, r, corr_updates - updates));
        end
      end else begin
        wait_core_cycles(400);
        if (corr_updates != updates) begin
          fail($sformatf("%s round %0d: corr_valid with the loop disabled", name, r));
        end
      end

      // observations, loop states, correction word, tracked peaks
      for (int i = 0; i < 16; i++) begin
        check_read(RESULT + 16'(4 * (3072 + i)), exp_rounds[base + i], $sformatf("%s round %0d observation word %0d", name, r, i));
      end
      check_read(FREQ_ERR, exp_rounds[base + 16], $sformatf("%s round %0d FREQ_ERR", name, r));
      check_read(STATE_T, exp_rounds[base + 17], $sformatf("%s round %0d STATE_T", name, r));
      check_read(STATE_F, exp_rounds[base + 18], $sformatf("%s round %0d STATE_F", name, r));
      check_read(STATE_D, exp_rounds[base + 19], $sformatf("%s round %0d STATE_D", name, r));
      expected_word = {exp_rounds[base + 20][23:0], exp_rounds[base + 21]};
      if (loop_on) begin
        check_value($sformatf("%s round %0d corr_word at corr_valid", name, r), 64'(corr_last), 64'(expected_word));
      end else begin
        check_value($sformatf("%s round %0d corr_word", name, r), 64'(corr_word), 64'(expected_word));
      end
      for (int t = 0; t < 8; t++) begin
        check_read(TRACK_STATE + 16'(4 * t), exp_rounds[base + 22 + t], $sformatf("%s round %0d TRACK_STATE %0d", name, r, t));
      end
      check_read(IRQ_CAUSE, loop_on ? 32'h6 : 32'h2, $sformatf("%s round %0d IRQ_CAUSE", name, r));
      ahb_write(IRQ_CAUSE, 32'h7);
      check_read(IRQ_CAUSE, 0, $sformatf("%s round %0d IRQ_CAUSE after clearing", name, r));
      if (corr_updates != updates + int'(loop_on)) begin
        fail($sformatf("%s round %0d: corr_valid again after the update", name, r));
      end
    end

    // every cell of the tracked peaks' power memories
    for (int t = 0; t < 8; t++) begin
      if (enabled[t]) begin
        for (int word = 0; word < 256; word++) begin
          word_index = 256 * t + word;
          check_read(RESULT + 16'(4 * word_index), exp_power[word_index], $sformatf("%s: power memory %0d word %0d", name, t, word));
        end
      end
    end
  endtask


  task automatic run_case(input string name, input bit figures);
    bit ok;
    load_case(name, ok);
    if (!ok) begin
      return;
    end
    bring_up(64, 4);
    if (int'(params[21]) != lanes || int'(lanes_field >> 8) != lanes) begin
      fail($sformatf("case %s assumes %0d lanes, CORE_STATUS gives %0d, the bench %0d",
                     name, params[21], lanes_field >> 8, lanes));
    end
    ahb_write(IRQ_ENABLE, 32'h7);
    write_config();
    write_references();
    drive_ingress();
    check_streams(name == "track", name == "wrap");
    if (params[23][1:0] == 2'b00) begin
      fail("the case has no command");
    end
    if (params[23][0]) begin
      case_search(name, figures);
    end
    if (params[23][1]) begin
      case_tracking(name);
    end
  endtask

  // forwarded clocks around rst_n pulses of a given length
  task automatic clock_pulse(input int length, input int gap, input int lead);
    longint fall;
    longint freed;
    longint previous;
    longint first_d2;
    longint first_d4;
    longint index;
    repeat (lead) @(posedge clk_core);
    #(0.1);
    previous = d4_log.size() > 0 ? core_index(d4_log[d4_log.size() - 1]) : -1;
    d2_log.delete();
    d4_log.delete();
    rst_n = 0;
    fall = core_count;
    repeat (length) @(posedge clk_core);
    #(0.1);
    rst_n = 1;
    freed = core_count;
    if (length >= 32 && (clk_d2_out !== 1'b0 || clk_d4_out !== 1'b0)) begin
      fail($sformatf("forwarded clocks not stopped low at the end of a %0d-cycle reset", length));
    end
    repeat (gap) @(posedge clk_core);
    #(0.1);
    if (gap < 12) begin
      return;
    end

    first_d2 = -1;
    first_d4 = -1;
    foreach (d2_log[i]) begin
      index = core_index(d2_log[i]);
      if (length >= 32 && index > fall + 28 && index <= freed + 3) begin
        fail($sformatf("clk_d2_out rose at CORE edge %0d of a %0d-cycle reset", index - fall, length));
      end
      if (index > freed && first_d2 < 0) begin
        first_d2 = index;
      end
    end
    foreach (d4_log[i]) begin
      index = core_index(d4_log[i]);
      if (length >= 32 && index > fall + 28 && index <= freed + 3) begin
        fail($sformatf("clk_d4_out rose at CORE edge %0d of a %0d-cycle reset", index - fall, length));
      end
      if (index > freed && first_d4 < 0) begin
        first_d4 = index;
      end
    end

    // two-stage synchronizer, then 2 and 4 CORE cycles to the first edges
    if (length >= 32) begin
      if (first_d2 != freed + 4 || first_d4 != freed + 6) begin
        fail($sformatf("after a %0d-cycle reset the first clk_d2_out edge is %0d and clk_d4_out edge %0d CORE edges after release, expected 4 and 6",
                       length, first_d2 - freed, first_d4 - freed));
      end
    end

    // a short pulse leaves the dividers running in phase
    if (length <= 16 && previous >= 0) begin
      if (first_d4 < 0 || (first_d4 - previous) % 4 != 0) begin
        fail($sformatf("clk_d4_out changed phase over a %0d-cycle reset", length));
      end
    end
  endtask

  task automatic test_clocks();
    bit error_seen;
    bit matched;
    bring_up(64, 4);
    logging = 1;
    wait_core_cycles(40);

    // minimum length at each divider phase, longer pulses, back-to-back pulses
    clock_pulse(32, 20, 3);
    clock_pulse(32, 20, 4);
    clock_pulse(32, 20, 5);
    clock_pulse(32, 20, 6);
    clock_pulse(33, 20, 3);
    clock_pulse(35, 20, 3);
    clock_pulse(40, 20, 3);
    clock_pulse(64, 20, 3);
    clock_pulse(200, 20, 3);
    clock_pulse(32, 1, 3);
    clock_pulse(32, 20, 0);
    clock_pulse(32, 3, 3);
    clock_pulse(32, 20, 0);
    clock_pulse(32, 6, 3);
    clock_pulse(32, 20, 0);
    clock_pulse(4, 20, 3);
    clock_pulse(16, 20, 5);
    clock_pulse(10, 20, 2);

    // shift mode: the forwarded clocks follow tck, and rst_n is held off
    clock_checks = 0;
    @(negedge tck);
    @(negedge clk_core);
    #(0.05);
    scan_mode = 1;
    repeat (3) @(posedge tck);
    #(1.0);
    d2_log.delete();
    d4_log.delete();
    tck_log.delete();
    for (int i = 0; i < 24; i++) begin
      if (i == 8) begin
        rst_n = 0;
      end
      @(posedge tck);
      #(2.5);
      if (clk_d2_out !== 1'b1 || clk_d4_out !== 1'b1) begin
        fail($sformatf("shift mode: forwarded clocks %b %b while tck is high", clk_d2_out, clk_d4_out));
      end
      @(negedge tck);
      #(2.5);
      if (clk_d2_out !== 1'b0 || clk_d4_out !== 1'b0) begin
        fail($sformatf("shift mode: forwarded clocks %b %b while tck is low", clk_d2_out, clk_d4_out));
      end
    end
    matched = tck_log.size() == 24 && d2_log.size() == 24 && d4_log.size() == 24;
    if (matched) begin
      foreach (tck_log[i]) begin
        if (d2_log[i] != tck_log[i] || d4_log[i] != tck_log[i]) begin
          matched = 0;
        end
      end
    end
    if (!matched) begin
      fail($sformatf("shift mode: %0d tck edges, %0d clk_d2_out and %0d clk_d4_out edges, not all together",
                     tck_log.size(), d2_log.size(), d4_log.size()));
    end
    rst_n = 1;

    // shift mode: the fabric interface runs on tck, also with hclk held high
    // An unmapped read must get its two-cycle ERROR on tck edges.
    hclk_high = 1;
    @(negedge tck);
    ahb_hsel = 1;
    ahb_haddr = 16'h00F0;
    ahb_htrans = 2'b10;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    error_seen = 0;
    @(posedge tck);
    #(1.0);
    ahb_idle();
    if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1) begin
      error_seen = 1;
    end
    repeat (2) begin
      @(posedge tck);
      #(1.0);
      if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1) begin
        error_seen = 1;
      end
    end
    if (!error_seen) begin
      fail("shift mode: the fabric interface gave no ERROR on tck with hclk held high");
    end
    hclk_high = 0;

    // back to functional clocks through a reset
    @(negedge tck);
    @(negedge clk_core);
    #(0.05);
    scan_mode = 0;
    wait_core_cycles(8);
    clock_pulse(64, 20, 0);
    clock_checks = 1;
    wait_core_cycles(40);
    clock_pulse(32, 20, 3);
    wait_core_cycles(40);
    logging = 0;
    check_read(ID, ID_VALUE, "ID after the clock checks");
  endtask

  // synthetic traffic: references, configuration and random samples
  localparam logic [31:0] TRACK_CENTRE_CFG = 32'h0020_0040;

  task automatic write_synthetic_references();
    for (int w = 0; w < 128; w++) begin
      if (w % 8 == 0) begin
        ahb_write(REF_DATA_LO, 32'h1D2C_3B4A ^ 32'(w * 32'h0107_0503));
        ahb_write(REF_DATA_HI, 32'hE5F4_0312 ^ 32'(w * 32'h0301_0709));
      end
      ahb_write(REF_WRITE, 32'(w));
    end
  endtask

  task automatic configure_synthetic();
    ahb_write(CAPTURE, 32'h0000_040F);
    ahb_write(SEARCH, 32'h0000_0000);
    ahb_write(SEARCH_COUNT, 32'h1);
    ahb_write(BIN_STEP, 32'h010);
    ahb_write(REF, 32'h0);
    ahb_write(TRACK_ENABLE, 32'h01);
    ahb_write(TRACK_CFG, TRACK_CENTRE_CFG);
    for (int t = 1; t < 8; t++) begin
      ahb_write(TRACK_CFG + 16'(4 * t), 0);
    end
    ahb_write(LOOP_CTRL, 32'h1);
    ahb_write(GAIN_T, 32'h0100);
    ahb_write(GAIN_F, 32'h0040);
    ahb_write(GAIN_D, 32'h0010);
    ahb_write(GAIN_TF, 32'h0100);
    ahb_write(PHASE_REF, 32'h0);
  endtask

  // 300 decimated samples cover the search and two tracking windows
  task automatic fill_buffers();
    ing_mode = 2;
    wait_d2_cycles(2400);
  endtask

  // peak list of a synthetic search: sorted, in range, distinct
  task automatic check_peak_list(input int n0, input int count, input string what, output logic [31:0] words [16]);
    int span;
    int offset;
    for (int i = 0; i < 16; i++) begin
      ahb_read(RESULT + 16'(4 * (2048 + i)), words[i]);
    end
    span = int'(search_cycles(count, lanes) / SEARCH_PASS_CYCLES) * lanes;
    if (words[0] == 0) begin
      fail($sformatf("%s: empty peak list", what));
    end
    for (int e = 0; e < 8; e++) begin
      offset = (int'(words[2 * e + 1][12:0]) - n0 + 8192) % 8192;
      if (words[2 * e][31] !== 1'b0) begin
        fail($sformatf("%s: entry %0d power %h wider than 31 bits", what, e, words[2 * e]));
      end
      if (e < 7 && words[2 * e] < words[2 * e + 2]) begin
        fail($sformatf("%s: entry %0d power %h below entry %0d", what, e, words[2 * e], e + 1));
      end
      if (words[2 * e] == 0 && words[2 * e + 1] != 0) begin
        fail($sformatf("%s: empty entry %0d holds %h", what, e, words[2 * e + 1]));
      end
      if (words[2 * e] != 0) begin
        if ((words[2 * e + 1] & 32'hFFE0_E000) != 0 || words[2 * e + 1][20:16] > 29 || offset >= span) begin
          fail($sformatf("%s: entry %0d offset and hypothesis word %h", what, e, words[2 * e + 1]));
        end
        for (int k = 0; k < e; k++) begin
          if (words[2 * k + 1] == words[2 * e + 1]) begin
            fail($sformatf("%s: entries %0d and %0d hold the same result", what, k, e));
          end
        end
      end
    end
  endtask

  task automatic run_search(input string what, output logic [31:0] words [16], output longint cycles);
    bit     seen;
    longint start;
    ahb_write(IRQ_CAUSE, 32'h7);
    ahb_write(IRQ_ENABLE, 32'h1);
    ahb_write(CTRL, 32'h1);
    start = accept_core;
    wait_irq(2 * search_cycles(1, 12) + 20000, what, seen);
    cycles = core_count - start;
    check_read(IRQ_CAUSE, 32'h1, {what, ": IRQ_CAUSE"});
    ahb_write(IRQ_CAUSE, 32'h1);
    check_peak_list(0, 1, what, words);
  endtask

  task automatic run_round(input string what);
    bit          seen;
    int          updates;
    int          limit;
    logic [31:0] state [3];
    updates = corr_updates;
    ahb_write(IRQ_CAUSE, 32'h7);
    ahb_write(IRQ_ENABLE, 32'h4);
    ahb_write(CTRL, 32'h2);
    wait_irq(2 * 4 * 6 * 128 + 20000, what, seen);
    limit = 200;
    while (corr_updates == updates && limit > 0) begin
      @(posedge clk_core);
      limit--;
    end
    if (corr_updates != updates + 1) begin
      fail($sformatf("%s: %0d loop updates on corr_valid", what, corr_updates - updates));
    end
    check_read(IRQ_CAUSE, 32'h6, {what, ": IRQ_CAUSE"});
    ahb_read(STATE_T, state[0]);
    ahb_read(STATE_F, state[1]);
    ahb_read(STATE_D, state[2]);
    check_value({what, ": corr_word against the loop states"}, 64'(corr_last),
                64'({state[0][31:8], state[1][31:12], state[2][31:20]}));
    ahb_write(IRQ_CAUSE, 32'h7);
  endtask

  task automatic test_resets();
    logic [31:0] words [16];
    logic [31:0] data;
    logic        error;
    bit          done;
    bit          seen;
    longint      cycles;
    bring_up(64, 4);
    ahb_write(IRQ_ENABLE, 32'h7);
    write_synthetic_references();
    configure_synthetic();
    fill_buffers();

    // rst_n during captures
    check_read(STREAM_STATUS, 32'hF, "captures running");
    core_reset_event(100, 1, "rst_n during captures");

    // rst_n during a search
    configure_synthetic();
    fill_buffers();
    ahb_write(IRQ_CAUSE, 32'h7);
    ahb_write(CTRL, 32'h1);
    wait_core_cycles(800);
    check_read(CORE_STATUS, lanes_field | 32'h1, "search busy");
    core_reset_event(32, 0, "rst_n during a search");

    // a whole search after it
    configure_synthetic();
    fill_buffers();
    run_search("search after a reset", words, cycles);

    // rst_n during a tracking round, after a complete one
    ahb_write(CTRL, 32'h0C);
    run_round("tracking round");
    ahb_write(IRQ_ENABLE, 32'h7);
    ahb_write(CTRL, 32'h2);
    wait_core_cycles(500);
    check_read(CORE_STATUS, lanes_field | 32'h6, "tracking round busy with AGC held");
    core_reset_event(120, 1, "rst_n during a tracking round");

    // rst_n during an AHB read
    ahb_write(SEARCH, 32'h0001_0ABC);
    irq_forbidden = 1;
    fork
      begin
        ahb_transfer(0, SEARCH, '0, 3'd2, data, error, done);
      end
      begin
        repeat (3) @(posedge hclk);
        #(0.2);
        rst_n = 0;
        wait_core_cycles(40);
        #(0.1);
        rst_n = 1;
      end
    join
    if (!done) begin
      fail("read during rst_n not completed");
    end else if (!error) begin
      check_value("read completed before rst_n", 64'(data), 64'h0001_0ABC);
    end
    wait_core_ready("rst_n during an AHB read");
    check_read(SEARCH, 0, "first access after rst_n during an AHB read");
    check_core_cleared("rst_n during an AHB read");
    irq_forbidden = 0;

    // hresetn during captures and a search
    configure_synthetic();
    fill_buffers();
    ahb_write(IRQ_CAUSE, 32'h7);
    ahb_write(CTRL, 32'h1);
    wait_core_cycles(500);
    bus_reset_event(3, "hresetn during a search");
    wait_core_ready("hresetn during a search");
    check_read(SEARCH, 0, "SEARCH after hresetn");
    check_read(CAPTURE, 32'h0000_040F, "CAPTURE after hresetn");
    check_read(TRACK_CFG, TRACK_CENTRE_CFG, "TRACK_CFG 0 after hresetn");
    check_read(STREAM_STATUS, 32'hF, "captures after hresetn");
    ahb_write(IRQ_ENABLE, 32'h1);
    wait_irq(2 * search_cycles(1, 12) + 20000, "search across hresetn", seen);
    check_read(IRQ_CAUSE, 32'h1, "IRQ_CAUSE after a search across hresetn");
    check_peak_list(0, 1, "search across hresetn", words);
    ahb_write(IRQ_CAUSE, 32'h7);

    // hresetn during a tracking round
    ahb_write(IRQ_ENABLE, 32'h0);
    ahb_write(CTRL, 32'h0C);
    ahb_write(CTRL, 32'h2);
    wait_core_cycles(400);
    bus_reset_event(2, "hresetn during a tracking round");
    wait_core_ready("hresetn during a tracking round");
    check_read(TRACK_ENABLE, 32'h1, "TRACK_ENABLE after hresetn");
    ahb_write(IRQ_ENABLE, 32'h4);
    wait_irq(2 * 4 * 6 * 128 + 20000, "tracking round across hresetn", seen);
    check_read(IRQ_CAUSE, 32'h6, "IRQ_CAUSE after a round across hresetn");
    ahb_write(IRQ_CAUSE, 32'h7);

    // hresetn during an AHB write
    ahb_write(SEARCH, 32'h0000_0123);
    ahb_write(IRQ_ENABLE, 32'h7);
    check_read(IRQ_STATUS, 0, "IRQ_STATUS previous hresetn");
    fork
      begin
        ahb_transfer(1, SEARCH, 32'h0001_0456, 3'd2, data, error, done);
      end
      begin
        repeat (3) @(posedge hclk);
        #(0.2);
        bus_reset_event(2, "hresetn during an AHB write");
      end
    join
    wait_core_ready("hresetn during an AHB write");
    ahb_read(SEARCH, data);
    if (data !== 32'h0000_0123 && data !== 32'h0001_0456) begin
      fail($sformatf("SEARCH after hresetn during its write reads %h", data));
    end
    check_read(SEARCH, data, "SEARCH read again");
    ahb_write(IRQ_ENABLE, 32'h7);
    irq_forbidden = 1;
    check_read(IRQ_STATUS, 0, "IRQ_STATUS after hresetn");
    wait_core_cycles(64);
    irq_forbidden = 0;
  endtask

  // resets of minimum length swept over the cycles of one transfer
  typedef enum int {CORE_RESET, BUS_RESET, BOTH_RESETS} reset_kind_t;
  typedef enum int {CONFIG_WRITE, REFERENCE_WRITE, RESULT_READ} transfer_kind_t;

  localparam logic [31:0] OLD_SEARCH = 32'h0000_0123;
  localparam logic [31:0] NEW_SEARCH = 32'h0001_0456;
  localparam logic [31:0] REF_LOW = 32'h1357_9BDF;
  localparam logic [31:0] REF_HIGH = 32'h2468_ACE0;

  task automatic sweep_transfer(input transfer_kind_t kind, output logic [31:0] data, output logic error, output bit done);
    case (kind)
      CONFIG_WRITE: ahb_transfer(1, SEARCH, NEW_SEARCH, 3'd2, data, error, done);
      REFERENCE_WRITE: ahb_transfer(1, REF_WRITE, 32'h0000_0085, 3'd2, data, error, done);
      default: ahb_transfer(0, RESULT + 16'(4 * 2048), '0, 3'd2, data, error, done);
    endcase
  endtask

  task automatic sweep_case(input reset_kind_t reset_kind, input transfer_kind_t kind, input int offset);
    string       what;
    logic [31:0] data;
    logic        error;
    bit          done;
    realtime     end_time;
    realtime     fall_time;
    logic [31:0] first_data;
    logic        first_error;
    bit          first_done;
    int          first_waits;
    what = $sformatf("%s during %s, HCLK cycle %0d", reset_kind.name(), kind.name(), offset);

    ahb_write(SEARCH, OLD_SEARCH);
    if (kind == REFERENCE_WRITE) begin
      ahb_write(REF_DATA_LO, REF_LOW);
      ahb_write(REF_DATA_HI, REF_HIGH);
    end
    ahb_write(IRQ_ENABLE, 32'h7);
    done = 0;
    error = 0;
    end_time = 0.0;
    fall_time = 0.0;
    first_done = 0;
    first_error = 0;
    first_waits = 0;

    fork
      begin
        repeat (6) @(posedge hclk);
        #(0.2);
        sweep_transfer(kind, data, error, done);
        end_time = $realtime;
      end
      begin
        repeat (6 + offset) @(posedge hclk);
        #(0.2);
        fall_time = $realtime;
        case (reset_kind)
          CORE_RESET: begin
            rst_n = 0;
            #(64.0 * core_half);
            rst_n = 1;
          end
          BUS_RESET: begin
            hresetn = 0;
            repeat (2) @(posedge hclk);
            #(0.2);
            hresetn = 1;
            ahb_transfer(0, IRQ_ENABLE, '0, 3'd2, first_data, first_error, first_done);
            first_waits = address_waits;
          end
          default: begin
            fork
              begin
                rst_n = 0;
                #(64.0 * core_half);
                rst_n = 1;
              end
              begin
                hresetn = 0;
                repeat (2) @(posedge hclk);
                #(0.2);
                hresetn = 1;
                ahb_transfer(0, SEARCH, '0, 3'd2, first_data, first_error, first_done);
                first_waits = address_waits;
              end
            join
          end
        endcase
      end
    join

    case (reset_kind)
      CORE_RESET: begin
        if (!done) begin
          fail({what, ": transfer not completed"});
        end else if (offset <= -5 && !error) begin
          fail({what, ": transfer into a CORE group in reset got OKAY"});
        end else if (end_time < fall_time && error) begin
          fail({what, ": transfer completed previous the reset got ERROR"});
        end else if (kind == RESULT_READ && !error) begin
          check_value({what, ": result word"}, 64'(data), 0);
        end
        wait_core_ready(what);
        check_read(SEARCH, 0, {what, ": SEARCH"});
        check_read(IRQ_ENABLE, 32'h7, {what, ": IRQ_ENABLE"});
        if (kind == REFERENCE_WRITE) begin
          check_read(REF_DATA_LO, 0, {what, ": REF_DATA_LO"});
          check_read(REF_DATA_HI, 0, {what, ": REF_DATA_HI"});
        end
      end
      BUS_RESET: begin
        if (end_time < fall_time && end_time > 0.0 && (!done || error)) begin
          fail({what, ": transfer completed previous hresetn failed"});
        end
        if (!first_done || first_error || first_waits != 0) begin
          fail($sformatf("%s: transfer in the first cycle after hresetn: done %b error %b address waits %0d",
                         what, first_done, first_error, first_waits));
        end
        check_value({what, ": IRQ_ENABLE after hresetn"}, 64'(first_data), 0);
        wait_core_ready(what);
        ahb_read(SEARCH, data);
        if (data !== OLD_SEARCH && !(kind == CONFIG_WRITE && data === NEW_SEARCH)) begin
          fail($sformatf("%s: SEARCH reads %h", what, data));
        end
        check_read(SEARCH, data, {what, ": SEARCH again"});
        if (kind == REFERENCE_WRITE) begin
          check_read(REF_DATA_LO, REF_LOW, {what, ": REF_DATA_LO"});
          check_read(REF_DATA_HI, REF_HIGH, {what, ": REF_DATA_HI"});
        end
      end
      default: begin
        if (!first_done || !first_error || first_waits != 0) begin
          fail($sformatf("%s: CORE read in the first cycle after hresetn: done %b error %b address waits %0d",
                         what, first_done, first_error, first_waits));
        end
        wait_core_ready(what);
        check_read(SEARCH, 0, {what, ": SEARCH"});
        check_read(IRQ_ENABLE, 0, {what, ": IRQ_ENABLE"});
        if (kind == REFERENCE_WRITE) begin
          check_read(REF_DATA_LO, 0, {what, ": REF_DATA_LO"});
        end
      end
    endcase
  endtask

  task automatic test_handshake();
    logic [31:0] data;
    logic        error;
    bit          done;
    int          length [3];
    int          first;

    // minimum lengths from the start state
    bring_up(32, 2);
    irq_forbidden = 1;
    ahb_write(IRQ_ENABLE, 32'h7);
    ahb_write(REF_DATA_LO, REF_LOW);
    ahb_write(REF_DATA_HI, REF_HIGH);

    // transfer lengths without a reset
    for (int k = 0; k < 3; k++) begin
      sweep_transfer(transfer_kind_t'(k), data, error, done);
      length[k] = transfer_cycles;
      if (!done || error) begin
        fail($sformatf("%s without a reset: done %b error %b", transfer_kind_t'(k), done, error));
      end
    end
    $display("transfer cycles: configuration write %0d, reference write %0d, result read %0d",
             length[0], length[1], length[2]);

    for (int r = 0; r < 3; r++) begin
      for (int k = 0; k < 3; k++) begin
        first = r == CORE_RESET ? -6 : -1;
        for (int offset = first; offset <= length[k] + 8; offset++) begin
          sweep_case(reset_kind_t'(r), transfer_kind_t'(k), offset);
        end
      end
    end

    check_read(IRQ_STATUS, 0, "IRQ_STATUS after the sweep");
    check_read(IRQ_CAUSE, 0, "IRQ_CAUSE after the sweep");
    irq_forbidden = 0;
  endtask

  // fabric errors, register fields and interrupts
  task automatic test_ahb();
    logic [31:0] list_a [16];
    logic [31:0] list_b [16];
    logic [31:0] list_c [16];
    logic [31:0] data;
    logic [31:0] observation;
    logic [31:0] error_word;
    logic [31:0] expected_f;
    logic [31:0] state;
    longint      cycles_b;
    longint      cycles_c;
    longint      start;
    bit          seen;
    int          updates;
    logic [31:0] time_first;
    logic [31:0] time_second;
    logic [31:0] power_words [4];
    bring_up(64, 4);

    // the time base counts D2 cycles
    // Each read samples it somewhere inside its handshake, so the difference
    // may differ from the wait by the spread of that sampling point.
    // Waits of both parities make a count that alternates show.
    ahb_read(TIME_BASE, time_first);
    for (int wait_cycles = 200; wait_cycles < 204; wait_cycles++) begin
      wait_d2_cycles(wait_cycles);
      ahb_read(TIME_BASE, time_second);
      if (time_second - time_first < wait_cycles - 10 || time_second - time_first > wait_cycles + 30) begin
        fail($sformatf("TIME_BASE moved by %0d over about %0d D2 cycles", time_second - time_first, wait_cycles));
      end
      time_first = time_second;
    end

    // fabric registers
    check_read(ID, ID_VALUE, "ID");
    check_read(STATUS, 0, "STATUS");
    check_read(IRQ_ENABLE, 0, "IRQ_ENABLE reset value");
    check_read(IRQ_STATUS, 0, "IRQ_STATUS reset value");
    ahb_write(IRQ_ENABLE, 32'hFFFF_FFF8);
    check_read(IRQ_ENABLE, 0, "IRQ_ENABLE unnamed bits");
    ahb_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    check_read(IRQ_ENABLE, 32'h7, "IRQ_ENABLE");
    ahb_write(IRQ_ENABLE, 32'h0);
    check_core_cleared("CORE registers after bring-up");

    // read and write fields of the CORE registers
    ahb_write(CAPTURE, 32'hFFC0_F0E0 | 32'h003F_0810);
    check_read(CAPTURE, 32'h003F_0810, "CAPTURE fields");
    ahb_write(SEARCH, 32'hFFFF_FFFF);
    check_read(SEARCH, 32'h0001_1FFF, "SEARCH fields");
    ahb_write(SEARCH_COUNT, 32'hFFFF_FFFF);
    check_read(SEARCH_COUNT, 32'h0001_FFFF, "SEARCH_COUNT fields");
    ahb_write(BIN_STEP, 32'hFFFF_FFFF);
    check_read(BIN_STEP, 32'h0000_03FF, "BIN_STEP fields");
    ahb_write(REF, 32'hFFFF_FFFE);
    check_read(REF, 0, "REF unnamed bits");
    ahb_write(REF, 32'hFFFF_FFFF);
    check_read(REF, 1, "REF fields");
    ahb_write(TRACK_ENABLE, 32'hFFFF_FFFF);
    check_read(TRACK_ENABLE, 32'hFF, "TRACK_ENABLE fields");
    for (int t = 0; t < 8; t++) begin
      data = 32'(t * 32'h0111 + 32'h0A05) | 32'((t % 4) << 16) | 32'((t % 5) << 20);
      ahb_write(TRACK_CFG + 16'(4 * t), data | 32'hFF8C_E000);
      check_read(TRACK_CFG + 16'(4 * t), data & 32'h0073_1FFF, $sformatf("TRACK_CFG %0d fields", t));
    end
    ahb_write(LOOP_CTRL, 32'hFFFF_FFFF);
    check_read(LOOP_CTRL, 1, "LOOP_CTRL fields");
    for (int g = 0; g < 5; g++) begin
      ahb_write(GAIN_T + 16'(4 * g), 32'hABCD_0000 | 32'(16'h1234 + 16'(g * 16'h1111)));
      check_read(GAIN_T + 16'(4 * g), 32'(16'h1234 + 16'(g * 16'h1111)), $sformatf("gain or phase word %0d fields", g));
    end
    ahb_write(REF_DATA_LO, 32'hA5A5_5A5A);
    check_read(REF_DATA_LO, 32'hA5A5_5A5A, "REF_DATA_LO");
    ahb_write(REF_DATA_HI, 32'h0F1E_2D3C);
    check_read(REF_DATA_HI, 32'h0F1E_2D3C, "REF_DATA_HI");
    check_read(CTRL, 0, "CTRL reads 0");
    check_read(REF_WRITE, 0, "REF_WRITE reads 0");
    check_read(RESULT + 16'(4 * 2064), 0, "result word 2064");
    check_read(RESULT + 16'(4 * 3071), 0, "result word 3071");
    check_read(RESULT + 16'(4 * 3088), 0, "result word 3088");
    check_read(RESULT + 16'(4 * 4095), 0, "result word 4095");
    ahb_write(REF, 0);

    // sizes other than a word
    ahb_write(IRQ_ENABLE, 32'h5);
    ahb_write(SEARCH, 32'h0000_0321);
    foreach (BAD_SIZES[i]) begin
      expect_error(0, ID, 32'hFFFF_FFFF, BAD_SIZES[i], $sformatf("ID read of size %0d", BAD_SIZES[i]));
      expect_error(1, IRQ_ENABLE, 32'hFFFF_FFFF, BAD_SIZES[i], $sformatf("IRQ_ENABLE write of size %0d", BAD_SIZES[i]));
      expect_error(0, SEARCH, 32'hFFFF_FFFF, BAD_SIZES[i], $sformatf("SEARCH read of size %0d", BAD_SIZES[i]));
      expect_error(1, SEARCH, 32'hFFFF_FFFF, BAD_SIZES[i], $sformatf("SEARCH write of size %0d", BAD_SIZES[i]));
    end

    // unaligned and unmapped addresses
    foreach (UNALIGNED[i]) begin
      expect_error(0, UNALIGNED[i], 32'hFFFF_FFFF, 3'd2, $sformatf("unaligned read of %h", UNALIGNED[i]));
    end
    expect_error(1, IRQ_ENABLE + 16'h2, 32'hFFFF_FFFF, 3'd2, "unaligned write to IRQ_ENABLE");
    expect_error(1, SEARCH + 16'h1, 32'hFFFF_FFFF, 3'd2, "unaligned write to SEARCH");
    foreach (UNMAPPED[i]) begin
      expect_error(0, UNMAPPED[i], 32'hFFFF_FFFF, 3'd2, $sformatf("read of unmapped %h", UNMAPPED[i]));
    end
    expect_error(1, 16'h010, 32'hFFFF_FFFF, 3'd2, "write to unmapped 010");
    expect_error(1, 16'h158, 32'hFFFF_FFFF, 3'd2, "write to unmapped 158");
    expect_error(1, 16'h20C, 32'hFFFF_FFFF, 3'd2, "write to unmapped 20C");

    // IDLE and BUSY
    check_idle(2'b00, IRQ_ENABLE, 1);
    check_idle(2'b01, IRQ_ENABLE, 1);
    check_idle(2'b00, SEARCH, 1);
    check_idle(2'b01, SEARCH, 0);
    check_idle(2'b00, 16'h158, 0);
    check_read(IRQ_ENABLE, 32'h5, "IRQ_ENABLE after refused writes");
    check_read(SEARCH, 32'h0000_0321, "SEARCH after refused writes");

    // stable buffers for three searches
    ahb_write(IRQ_ENABLE, 32'h0);
    write_synthetic_references();
    configure_synthetic();
    fill_buffers();
    ing_mode = 0;
    wait_d2_cycles(16);

    // search A: busy flags, refused reference write, ignored round start,
    // cause and enable
    ahb_write(IRQ_CAUSE, 32'h7);
    ahb_write(CTRL, 32'h1);
    check_read(CORE_STATUS, lanes_field | 32'h1, "CORE_STATUS during a search");
    wait_status(1, 1'b1, 8, seen);
    if (!seen) begin
      fail("STATUS bit 1 not set during a search");
    end
    ahb_write(REF_DATA_LO, 32'hDEAD_BEEF);
    ahb_write(REF_DATA_HI, 32'h8BAD_F00D);
    expect_error(1, REF_WRITE, 32'h0000_0005, 3'd2, "reference write to the active memory during a search");
    ahb_write(REF_WRITE, 32'h0000_0085);
    ahb_write(CTRL, 32'h2);
    check_read(CORE_STATUS, lanes_field | 32'h1, "CORE_STATUS after a round start during a search");
    for (int i = 0; i < 4000; i++) begin
      ahb_read(IRQ_STATUS, data);
      if (data[0] === 1'b1) begin
        seen = 1;
        break;
      end
      seen = 0;
    end
    if (!seen) begin
      fail("IRQ_STATUS bit 0 never set by search A");
    end
    if (ahb_irq !== 1'b0) begin
      fail("ahb_irq high with every cause disabled");
    end
    check_read(IRQ_CAUSE, 32'h1, "IRQ_CAUSE after search A");
    check_read(CORE_STATUS, lanes_field, "CORE_STATUS after search A");
    ahb_write(IRQ_ENABLE, 32'h6);
    repeat (8) @(posedge hclk_sample);
    if (ahb_irq !== 1'b0) begin
      fail("ahb_irq high for a disabled cause");
    end
    ahb_write(IRQ_ENABLE, 32'h1);
    repeat (4) @(posedge hclk_sample);
    if (ahb_irq !== 1'b1) begin
      fail("ahb_irq low with search done enabled");
    end
    ahb_write(IRQ_CAUSE, 32'h6);
    check_read(IRQ_CAUSE, 32'h1, "IRQ_CAUSE after clearing other bits");
    if (ahb_irq !== 1'b1) begin
      fail("ahb_irq fell when other causes were cleared");
    end
    ahb_write(IRQ_CAUSE, 32'h1);
    check_read(IRQ_CAUSE, 0, "IRQ_CAUSE after clearing");
    wait_status(1, 1'b0, 8, seen);
    check_read(IRQ_STATUS, 0, "IRQ_STATUS after clearing");
    repeat (2) @(posedge hclk_sample);
    if (ahb_irq !== 1'b0) begin
      fail("ahb_irq high after its cause was cleared");
    end
    check_peak_list(0, 1, "search A", list_a);

    // search B with a second start while it runs, then search C alone
    ahb_write(IRQ_ENABLE, 32'h1);
    ahb_write(CTRL, 32'h1);
    start = accept_core;
    wait_core_cycles(1000);
    ahb_write(CTRL, 32'h1);
    wait_irq(2 * search_cycles(1, 12) + 20000, "search B", seen);
    cycles_b = core_count - start;
    ahb_write(IRQ_CAUSE, 32'h1);
    check_peak_list(0, 1, "search B", list_b);
    run_search("search C", list_c, cycles_c);
    for (int i = 0; i < 16; i++) begin
      check_value($sformatf("search B peak word %0d against search A", i), 64'(list_b[i]), 64'(list_a[i]));
      check_value($sformatf("search C peak word %0d against search A", i), 64'(list_c[i]), 64'(list_a[i]));
    end
    if (cycles_b > cycles_c + 64 || cycles_c > cycles_b + 64) begin
      fail($sformatf("search with a repeated start took %0d CORE cycles, alone %0d", cycles_b, cycles_c));
    end

    // track load, then a round with a search start inside it
    ahb_write(CTRL, 32'h04);
    wait_core_cycles(32);
    check_read(TRACK_STATE, TRACK_CENTRE_CFG, "TRACK_STATE 0 after track load");
    for (int t = 1; t < 8; t++) begin
      check_read(TRACK_STATE + 16'(4 * t), 0, $sformatf("TRACK_STATE %0d after track load", t));
    end
    updates = corr_updates;
    ahb_write(IRQ_CAUSE, 32'h7);
    ahb_write(IRQ_ENABLE, 32'h4);
    ahb_write(CTRL, 32'h08);
    ahb_write(CTRL, 32'h02);
    check_read(CORE_STATUS, lanes_field | 32'h2, "CORE_STATUS during a round");
    ahb_write(CTRL, 32'h01);
    check_read(CORE_STATUS, lanes_field | 32'h2, "CORE_STATUS after a search start during a round");
    wait_irq(2 * 4 * 6 * 128 + 20000, "round with the loop enabled", seen);
    check_read(IRQ_CAUSE, 32'h6, "IRQ_CAUSE after the round");
    if (corr_updates != updates + 1) begin
      fail($sformatf("%0d updates on corr_valid for one round", corr_updates - updates));
    end

    // loop states against the observation and the frequency error
    ahb_read(RESULT + 16'(4 * 3072), observation);
    ahb_read(FREQ_ERR, error_word);
    ahb_read(STATE_F, state);
    expected_f = 32'($signed(error_word[15:0])) * 32'h0040;
    check_value("STATE_F after one update", 64'(state), 64'(expected_f));
    check_read(STATE_D, 0, "STATE_D without NR peak");
    check_read(TRACK_STATE, 32'h0020_0000 | 32'(13'((observation[20:0] + 21'd128) >> 8)),
               "TRACK_STATE 0 after the update");
    check_read(CORE_STATUS, lanes_field | 32'h4, "CORE_STATUS with AGC held");
    ahb_read(EPOCH_STAMP, data);
    if (data == 0) begin
      fail("EPOCH_STAMP not latched at the update");
    end
    ahb_read(STATE_T, data);
    check_value("corr_word against the loop states", 64'(corr_last),
                64'({data[31:8], state[31:12], 12'h000}));

    // causes cleared one at a time
    ahb_write(IRQ_CAUSE, 32'h2);
    check_read(IRQ_CAUSE, 32'h4, "IRQ_CAUSE after clearing round done");
    repeat (4) @(posedge hclk_sample);
    if (ahb_irq !== 1'b1) begin
      fail("ahb_irq low with loop update still set");
    end
    ahb_write(IRQ_CAUSE, 32'h4);
    check_read(IRQ_CAUSE, 0, "IRQ_CAUSE after clearing loop update");
    repeat (6) @(posedge hclk_sample);
    if (ahb_irq !== 1'b0) begin
      fail("ahb_irq high after every cause was cleared");
    end

    // loop reset
    ahb_write(CTRL, 32'h10);
    wait_core_cycles(32);
    check_read(STATE_T, 0, "STATE_T after loop reset");
    check_read(STATE_F, 0, "STATE_F after loop reset");
    check_read(STATE_D, 0, "STATE_D after loop reset");
    check_read(CORE_STATUS, lanes_field, "CORE_STATUS after loop reset");

    // a round without peaks and a search without offsets issue no pass
    for (int i = 0; i < 4; i++) begin
      ahb_read(RESULT + 16'(4 * (64 * i + 32)), power_words[i]);
    end
    ahb_write(TRACK_ENABLE, 32'h0);
    ahb_write(IRQ_CAUSE, 32'h7);
    ahb_write(IRQ_ENABLE, 32'h2);
    updates = corr_updates;
    ahb_write(CTRL, 32'h2);
    start = accept_core;
    wait_irq(2000, "round without peaks", seen);
    if (core_count - start > 100) begin
      fail($sformatf("round without peaks took %0d CORE cycles", core_count - start));
    end
    check_read(IRQ_CAUSE, 32'h2, "IRQ_CAUSE after a round without peaks");
    for (int i = 0; i < 4; i++) begin
      check_read(RESULT + 16'(4 * (64 * i + 32)), power_words[i], $sformatf("power memory 0 word %0d after a round without peaks", 64 * i + 32));
    end
    if (corr_updates != updates) begin
      fail("corr_valid after a round without peaks");
    end
    ahb_write(IRQ_CAUSE, 32'h7);
    ahb_write(SEARCH_COUNT, 32'h0);
    ahb_write(IRQ_ENABLE, 32'h1);
    ahb_write(CTRL, 32'h1);
    start = accept_core;
    wait_irq(2000, "search without offsets", seen);
    if (core_count - start > 100) begin
      fail($sformatf("search without offsets took %0d CORE cycles", core_count - start));
    end
    check_read(IRQ_CAUSE, 32'h1, "IRQ_CAUSE after a search without offsets");
    for (int i = 0; i < 16; i++) begin
      check_read(RESULT + 16'(4 * (2048 + i)), 0, $sformatf("peak list word %0d after a search without offsets", i));
    end
    ahb_write(IRQ_CAUSE, 32'h7);
  endtask


  // run
  initial begin
    clk_core = 0;
    hclk = 0;
    hclk_sample = 0;
    tck = 0;
    rst_n = 0;
    hresetn = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    ahb_idle();
    ahb_hwdata = '0;
    armed = 0;
    clock_checks = 1;
    failures = 0;
    accept_core = 0;
    address_waits = 0;
    transfer_cycles = 0;
    has_status = 0;
    has_previous = 0;
    lanes_field = '0;

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("lanes=%d", lanes)) begin
      lanes = 24;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.740741;
    end

    // whole picoseconds keep the CORE edges on a known grid; hclk and tck
    // edges end in 3 and 7 ps, so they never meet a CORE edge
    core_half = real'(longint'(period_ns * 500.0)) / 1000.0;
    hclk_offset_ps = 113 + 100 * longint'(seed % 23);
    case (test)
      "workload": watchdog_ns = 3.0e5;
      "track": watchdog_ns = 8.0e5;
      "wrap": watchdog_ns = 6.0e5;
      "clocks": watchdog_ns = 2.0e4;
      default: watchdog_ns = 2.0e5;
    endcase
    $display("test %s, CORE period %0.3f ns, seed %0d, lanes %0d", test, 2.0 * core_half, seed, lanes);

    fork
      forever begin
        #(core_half);
        clk_core = ~clk_core;
      end
      begin
        #(real'(hclk_offset_ps) / 1000.0);
        forever begin
          hclk = 1;
          #(1.25);
          hclk = hclk_high;
          #(1.05);
          hclk_sample = 1;
          #(0.1);
          hclk_sample = 0;
          #(0.1);
        end
      end
      begin
        #(0.247);
        forever begin
          tck = 1;
          #(5.0);
          tck = 0;
          #(5.0);
        end
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none

    case (test)
      "workload": run_case("workload", 1);
      "track": begin
        run_case("track", 0);
        run_case("track_carry", 0);
        run_case("track_left", 0);
      end
      "wrap": begin
        run_case("wrap", 0);
        run_case("search_tail", 0);
        run_case("flat", 0);
        run_case("restart", 0);
      end
      "clocks": test_clocks();
      "resets": test_resets();
      "handshake": test_handshake();
      "ahb": test_ahb();
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_core_cycles(16);
    finish_run();
  end

endmodule
