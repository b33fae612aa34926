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
  localparam logic [15:0] SYMBOL_GAP     = 16'h158;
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
    32'h003F0F1F, 32'h00011FFF, 32'h0001FFFF, 32'h000003FF, 32'h00000001, 32'h0000FFFF,
    32'h00731FFF, 32'h00731FFF, 32'h00731FFF, 32'h00731FFF,
    32'h00731FFF, 32'h00731FFF, 32'h00731FFF, 32'h00731FFF,
    32'h00000001, 32'h0000FFFF, 32'h0000FFFF, 32'h0000FFFF, 32'h0000FFFF, 32'h0000FFFF
  };

  localparam logic [2:0] BAD_SIZES [4] = '{3'd0, 3'd1, 3'd3, 3'd4};
  localparam logic [15:0] UNALIGNED [5] = '{16'h001, 16'h002, 16'h003, 16'h106, 16'h3001};
  localparam logic [15:0] UNMAPPED [13] = '{
    16'h010, 16'h0F0, 16'h0FC, 16'h15C, 16'h17C, 16'h19C, 16'h1E4,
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

  // one slave on the bus, and another that only the pipelined master selects
  logic other_active;
  logic other_ready;

  assign ahb_hready = other_active ? other_ready : ahb_hreadyout;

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

  // pipelined AHB master
  // Each address phase is driven in the data phase of the transfer before it
  // and held through that transfer's wait states. HWDATA carries a filler
  // outside write data phases, so that write data taken from the wrong phase
  // shows in a read-back.
  localparam logic [31:0] HWDATA_FILLER = 32'hC3C3_3C3C;

  typedef enum int {LOCAL_OKAY, CORE_OKAY, IDLE_OKAY, ERROR_RESPONSE, CANCELLED, OTHER_SLAVE} pipe_outcome_t;

  typedef struct {
    logic [1:0]    trans;
    logic          write;
    logic [15:0]   addr;
    logic [31:0]   wdata;
    logic [2:0]    size;
    bit            cancel;
    pipe_outcome_t outcome;
    logic [31:0]   rdata;
    int            other_waits;
  } pipe_transfer_t;

  typedef struct {
    bit          issued;
    bit          done;
    logic        error;
    logic [31:0] rdata;
    int          waits;
    int          error_waits;
    int          slave_busy;
  } pipe_result_t;

  pipe_transfer_t pipe_batch [$];
  pipe_result_t   pipe_results [$];
  int             pipe_posted = 0;
  int             pipe_served = 0;
  int             pipe_core_waits_min;
  int             pipe_core_waits_max;

  task automatic pipe_address(input int index);
    if (index < 0) begin
      ahb_idle();
    end else begin
      ahb_hsel = pipe_batch[index].outcome != OTHER_SLAVE;
      ahb_haddr = pipe_batch[index].addr;
      ahb_htrans = pipe_batch[index].trans;
      ahb_hwrite = pipe_batch[index].write;
      ahb_hsize = pipe_batch[index].size;
    end
  endtask

  // A transfer marked to cancel gives way to IDLE in the second cycle of an
  // ERROR response to the transfer before it, as AHB-Lite lets a master do
  // once it has seen the first cycle, and is never issued. A transfer to
  // another slave drives HREADY from the bench for its data phase, in which
  // the block must stay ready with OKAY.
  initial begin : pipe_driver
    int          address;
    int          data;
    int          next;
    logic        ready;
    logic        resp;
    logic [31:0] rdata;
    logic        bus_reset_n;
    forever begin
      wait (pipe_posted != pipe_served);
      begin : serve
        pipe_results.delete();
        foreach (pipe_batch[i]) begin
          pipe_results.push_back('{issued: 0, done: 0, error: 0, rdata: '0, waits: 0, error_waits: 0, slave_busy: 0});
        end
        ahb_slot();
        if (hresetn !== 1'b1 || pipe_batch.size() == 0) begin
          disable serve;
        end
        address = 0;
        data = -1;
        next = 1;
        pipe_address(address);
        ahb_hwdata = HWDATA_FILLER;
        forever begin
          @(posedge hclk_sample);
          ready = ahb_hready;
          resp = ahb_hresp;
          rdata = ahb_hrdata;
          bus_reset_n = hresetn;
          if (data >= 0 && pipe_batch[data].outcome == OTHER_SLAVE && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
            pipe_results[data].slave_busy++;
          end
          @(posedge hclk);
          if (bus_reset_n !== 1'b1) begin
            #(0.2);
            ahb_idle();
            ahb_hwdata = '0;
            other_active = 0;
            disable serve;
          end

          // wait state
          if (ready !== 1'b1) begin
            if (data < 0) begin
              fail($sformatf("hreadyout %b with no transfer in its data phase", ready));
              #(0.2);
              ahb_idle();
              ahb_hwdata = '0;
              disable serve;
            end
            pipe_results[data].waits++;
            if (pipe_results[data].waits > 400) begin
              fail($sformatf("no response from %h in a pipelined batch", pipe_batch[data].addr));
              #(0.2);
              ahb_idle();
              ahb_hwdata = '0;
              other_active = 0;
              disable serve;
            end
            #(0.2);
            if (pipe_batch[data].outcome == OTHER_SLAVE) begin
              other_ready = pipe_results[data].waits >= pipe_batch[data].other_waits;
            end else if (resp === 1'b1) begin
              pipe_results[data].error_waits++;
              if (address >= 0 && pipe_batch[address].cancel) begin
                ahb_idle();
                address = -1;
              end
            end
            continue;
          end

          // the data phase ends and the address phase moves into it
          if (data >= 0) begin
            pipe_results[data].done = 1;
            pipe_results[data].error = resp;
            pipe_results[data].rdata = rdata;
          end
          data = address;
          if (data >= 0) begin
            pipe_results[data].issued = 1;
          end
          address = next < pipe_batch.size() ? next : -1;
          next++;
          #(0.2);
          pipe_address(address);
          ahb_hwdata = data >= 0 && pipe_batch[data].write ? pipe_batch[data].wdata : HWDATA_FILLER;
          other_active = data >= 0 && pipe_batch[data].outcome == OTHER_SLAVE;
          other_ready = !other_active || pipe_batch[data].other_waits == 0;
          if (data < 0 && address < 0) begin
            break;
          end
        end
        ahb_hwdata = '0;
        other_active = 0;
      end
      pipe_served = pipe_posted;
    end
  end

  // batch entries, with the outcome that the interface specification gives
  function automatic pipe_outcome_t register_outcome(input logic [15:0] addr);
    return addr < CTRL ? LOCAL_OKAY : CORE_OKAY;
  endfunction

  function automatic void pipe_add(input logic [1:0] trans, input logic write, input logic [15:0] addr,
                                   input logic [31:0] wdata, input logic [2:0] size, input bit cancel,
                                   input pipe_outcome_t outcome, input logic [31:0] rdata);
    pipe_batch.push_back('{trans: trans, write: write, addr: addr, wdata: wdata, size: size, cancel: cancel,
                           outcome: outcome, rdata: rdata, other_waits: 0});
  endfunction

  function automatic void pipe_write(input logic [15:0] addr, input logic [31:0] wdata);
    pipe_add(2'b10, 1, addr, wdata, 3'd2, 0, register_outcome(addr), '0);
  endfunction

  function automatic void pipe_read(input logic [15:0] addr, input logic [31:0] expected);
    pipe_add(2'b10, 0, addr, '0, 3'd2, 0, register_outcome(addr), expected);
  endfunction

  function automatic void pipe_error(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                                     input logic [2:0] size);
    pipe_add(2'b10, write, addr, wdata, size, 0, ERROR_RESPONSE, '0);
  endfunction

  function automatic void pipe_cancelled(input logic write, input logic [15:0] addr, input logic [31:0] wdata);
    pipe_add(2'b10, write, addr, wdata, 3'd2, 1, CANCELLED, '0);
  endfunction

  function automatic void pipe_idle(input logic [1:0] trans, input logic write, input logic [15:0] addr);
    pipe_add(trans, write, addr, 32'hFFFF_FFFF, 3'd2, 0, IDLE_OKAY, '0);
  endfunction

  // a transfer to another slave, at an address that the block decodes
  function automatic void pipe_other(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                                     input int waits);
    pipe_add(2'b10, write, addr, wdata, 3'd2, 0, OTHER_SLAVE, '0);
    pipe_batch[pipe_batch.size() - 1].other_waits = waits;
  endfunction

  // the last entry continues an incrementing burst
  function automatic void pipe_sequential();
    pipe_batch[pipe_batch.size() - 1].trans = 2'b11;
  endfunction

  // CORE transfers wait for the handshake, about 8 to 12 HCLK cycles, and
  // one that follows another also waits for the acknowledge to fall
  localparam int PIPE_CORE_WAITS = 24;
  localparam int PIPE_REF_WRITE_WAITS = 76;

  task automatic pipe_run(input string what);
    pipe_transfer_t transfer;
    pipe_result_t   result;
    string          name;
    int             limit;
    pipe_posted++;
    wait (pipe_served == pipe_posted);
    foreach (pipe_batch[i]) begin
      transfer = pipe_batch[i];
      result = pipe_results[i];
      if (transfer.write) begin
        name = $sformatf("%s, transfer %0d (write %h)", what, i, transfer.addr);
      end else begin
        name = $sformatf("%s, transfer %0d (read %h)", what, i, transfer.addr);
      end
      if (transfer.outcome == CANCELLED) begin
        if (result.issued) begin
          fail({name, ": issued after the ERROR that cancels it"});
        end
        continue;
      end
      if (!result.done) begin
        fail({name, ": not completed"});
        continue;
      end
      case (transfer.outcome)
        ERROR_RESPONSE: begin
          if (result.error !== 1'b1 || result.error_waits != 1) begin
            fail($sformatf("%s: hresp %b with %0d of %0d wait cycles high, expected ERROR", name, result.error,
                           result.error_waits, result.waits));
          end
        end
        OTHER_SLAVE: begin
          if (result.waits != transfer.other_waits || result.slave_busy != 0) begin
            fail($sformatf("%s: %0d wait cycles of another slave, %0d with hreadyout low or hresp high", name,
                           result.waits, result.slave_busy));
          end
        end
        CORE_OKAY: begin
          // a reference write waits for the passes that still read its memory
          limit = transfer.write && transfer.addr == REF_WRITE ? PIPE_REF_WRITE_WAITS : PIPE_CORE_WAITS;
          if (result.error !== 1'b0 || result.error_waits != 0 || result.waits < 1 || result.waits > limit) begin
            fail($sformatf("%s: hresp %b after %0d wait cycles, expected OKAY after 1 to %0d", name, result.error,
                           result.waits, limit));
          end
          pipe_core_waits_min = result.waits < pipe_core_waits_min ? result.waits : pipe_core_waits_min;
          pipe_core_waits_max = result.waits > pipe_core_waits_max ? result.waits : pipe_core_waits_max;
        end
        default: begin
          if (result.error !== 1'b0 || result.waits != 0) begin
            fail($sformatf("%s: hresp %b after %0d wait cycles, expected a zero-wait OKAY", name, result.error,
                           result.waits));
          end
        end
      endcase
      if (!transfer.write && (transfer.outcome == LOCAL_OKAY || transfer.outcome == CORE_OKAY)
          && result.rdata !== transfer.rdata) begin
        fail($sformatf("%s: reads %h, expected %h", name, result.rdata, transfer.rdata));
      end
    end
    pipe_batch.delete();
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

  // forwarded clocks around rst_n pulses of a given length: the dividers
  // keep their rates through the reset, and take the same phase after every
  // release
  task automatic clock_pulse(input int length, input int gap, input int lead);
    longint fall;
    longint freed;
    longint first_d2;
    longint first_d4;
    longint index;
    longint earlier;
    longint last_d2;
    longint last_d4;
    repeat (lead) @(posedge clk_core);
    #(0.1);
    d2_log.delete();
    d4_log.delete();
    rst_n = 0;
    fall = core_count;
    repeat (length) @(posedge clk_core);
    #(0.1);
    rst_n = 1;
    freed = core_count;
    repeat (gap) @(posedge clk_core);
    #(0.1);
    if (gap < 12) begin
      return;
    end

    first_d2 = -1;
    first_d4 = -1;
    last_d2 = -1;
    last_d4 = -1;
    foreach (d2_log[i]) begin
      index = core_index(d2_log[i]);
      if (index <= freed + 2) begin
        last_d2 = index;
      end
      if (i > 0 && index <= freed + 2) begin
        earlier = core_index(d2_log[i - 1]);
        if (index - earlier != 2) begin
          fail($sformatf("clk_d2_out spacing %0d CORE periods at CORE edge %0d of a %0d-cycle reset, expected 2",
                         index - earlier, index - fall, length));
        end
      end
      if (index > freed + 2 && first_d2 < 0) begin
        first_d2 = index;
      end
    end
    foreach (d4_log[i]) begin
      index = core_index(d4_log[i]);
      if (index <= freed + 2) begin
        last_d4 = index;
      end
      if (i > 0 && index <= freed + 2) begin
        earlier = core_index(d4_log[i - 1]);
        if (index - earlier != 4) begin
          fail($sformatf("clk_d4_out spacing %0d CORE periods at CORE edge %0d of a %0d-cycle reset, expected 4",
                         index - earlier, index - fall, length));
        end
      end
      if (index > freed + 2 && first_d4 < 0) begin
        first_d4 = index;
      end
    end
    if (last_d2 < freed + 1 || last_d4 < freed - 1) begin
      fail($sformatf("forwarded clocks stopped in a %0d-cycle reset: clk_d2_out last rose %0d and clk_d4_out %0d CORE edges before the release",
                     length, freed - last_d2, freed - last_d4));
    end

    // two-stage synchronizer, a cycle that sets the phase, then 2 and 4 CORE
    // cycles to the first edges
    if (first_d2 != freed + 4 || first_d4 != freed + 6) begin
      fail($sformatf("after a %0d-cycle reset the first clk_d2_out edge is %0d and clk_d4_out edge %0d CORE edges after release, expected 4 and 6",
                     length, first_d2 - freed, first_d4 - freed));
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

  // power-up: both resets low from the start, every register at its start value
  localparam int POWERUP_CORE_LOW = 100;
  localparam int POWERUP_BUS_LOW = 8;

  // correction port quiet from CORE edge 16 of the power-up reset onwards
  bit          quiet_watch = 0;
  bit          quiet_due = 0;
  int          quiet_reset_faults;
  int          quiet_run_faults;
  int          quiet_captures;
  longint      quiet_first;
  longint      quiet_last;
  logic        quiet_valid;
  logic [55:0] quiet_word;
  logic        corr_valid_held;

  always @(negedge clk_core) begin
    quiet_due = quiet_watch && core_count >= 16;
    corr_valid_held = corr_valid;
    if (quiet_due && (corr_valid !== 1'b0 || corr_word !== '0)) begin
      if (quiet_reset_faults + quiet_run_faults == 0) begin
        quiet_first = core_count;
        quiet_valid = corr_valid;
        quiet_word = corr_word;
      end
      quiet_last = core_count;
      if (rst_n === 1'b0) begin
        quiet_reset_faults++;
      end else begin
        quiet_run_faults++;
      end
    end
  end

  // what the timing controller takes at each rising edge of clk_d4_out
  always @(posedge clk_d4_out) begin
    if (quiet_due && corr_valid_held !== 1'b0) begin
      quiet_captures++;
    end
  end

  // forwarded clocks of the power-up reset: never faster than CORE / 2 and
  // CORE / 4, at those rates through the reset from CORE edge 2, and from
  // the release with the phase that every reset gives
  task automatic check_powerup_clocks(input longint freed, input longint last);
    realtime period;
    longint  index;
    longint  first_d2;
    longint  first_d4;
    longint  last_d2;
    longint  last_d4;
    longint  previous;
    period = 2.0 * core_half;
    first_d2 = -1;
    first_d4 = -1;
    last_d2 = -1;
    last_d4 = -1;
    previous = -1;
    foreach (d2_log[i]) begin
      index = core_index(d2_log[i]);
      if (i > 0 && d2_log[i] - d2_log[i - 1] < 2.0 * period - 0.01) begin
        fail($sformatf("power-up: clk_d2_out rising edges %0.3f ns apart at CORE edge %0d, expected at least %0.3f",
                       d2_log[i] - d2_log[i - 1], index, 2.0 * period));
      end
      if (index <= freed + 2) begin
        if (previous >= 2 && index - previous != 2) begin
          fail($sformatf("power-up: clk_d2_out spacing %0d CORE periods at CORE edge %0d of the reset, expected 2",
                         index - previous, index));
        end
        last_d2 = index;
      end else if (first_d2 < 0) begin
        first_d2 = index;
      end else if (index - previous != 2) begin
        fail($sformatf("power-up: clk_d2_out spacing %0d CORE periods at CORE edge %0d after the release, expected 2",
                       index - previous, index - freed));
      end
      previous = index;
    end
    previous = -1;
    foreach (d4_log[i]) begin
      index = core_index(d4_log[i]);
      if (i > 0 && d4_log[i] - d4_log[i - 1] < 4.0 * period - 0.01) begin
        fail($sformatf("power-up: clk_d4_out rising edges %0.3f ns apart at CORE edge %0d, expected at least %0.3f",
                       d4_log[i] - d4_log[i - 1], index, 4.0 * period));
      end
      if (index <= freed + 2) begin
        if (previous >= 2 && index - previous != 4) begin
          fail($sformatf("power-up: clk_d4_out spacing %0d CORE periods at CORE edge %0d of the reset, expected 4",
                         index - previous, index));
        end
        last_d4 = index;
      end else if (first_d4 < 0) begin
        first_d4 = index;
      end else if (index - previous != 4) begin
        fail($sformatf("power-up: clk_d4_out spacing %0d CORE periods at CORE edge %0d after the release, expected 4",
                       index - previous, index - freed));
      end
      previous = index;
    end
    if (last_d2 < freed + 1 || last_d4 < freed - 1) begin
      fail($sformatf("power-up: forwarded clocks stopped in the reset: clk_d2_out last rose at CORE edge %0d and clk_d4_out at %0d, the release at %0d",
                     last_d2, last_d4, freed));
    end
    if (first_d2 != freed + 4 || first_d4 != freed + 6) begin
      fail($sformatf("power-up: first clk_d2_out edge %0d and clk_d4_out edge %0d CORE edges after the release, expected 4 and 6",
                     first_d2 < 0 ? -1 : first_d2 - freed, first_d4 < 0 ? -1 : first_d4 - freed));
    end
    if (first_d4 >= 0 && previous < last - 4) begin
      fail($sformatf("power-up: last clk_d4_out edge %0d CORE edges after the release, expected one every 4 up to %0d",
                     previous - freed, last - freed));
    end
  endtask

  task automatic test_powerup();
    longint freed;
    longint last;
    bit     seen;
    quiet_reset_faults = 0;
    quiet_run_faults = 0;
    quiet_captures = 0;
    quiet_watch = 1;
    armed = 0;

    // the edge logs start after the bench's own settings of time 0
    #(0.1);
    logging = 1;

    // both resets held from time 0; the fabric side watches the CORE reset
    fork
      begin
        repeat (POWERUP_CORE_LOW) @(posedge clk_core);
        #(0.1);
        rst_n = 1;
        freed = core_count;
      end
      begin
        repeat (POWERUP_BUS_LOW) @(posedge hclk);
        #(0.2);
        hresetn = 1;
        wait_status(0, 1'b1, 4, seen);
        if (!seen) begin
          fail("power-up: STATUS bit 0 not set while rst_n is low");
        end
        expect_error(0, CAPTURE, 32'hFFFF_FFFF, 3'd2, "power-up: CORE read in reset");
        if (rst_n !== 1'b0) begin
          fail("power-up: reset ended before the accesses");
        end
      end
    join
    if (quiet_reset_faults > 0 || quiet_captures > 0) begin
      fail($sformatf("power-up: corr_valid %b corr_word %h from CORE edge %0d of rst_n low, not 0 at %0d of %0d CORE edges from 16 to %0d, corr_valid 1 at %0d clk_d4_out rising edges, expected corr_valid 0 and corr_word 0",
                     quiet_valid, quiet_word, quiet_first, quiet_reset_faults, freed - 16, freed - 1, quiet_captures));
    end

    // bring-up
    wait_core_ready("power-up");
    ahb_read(CORE_STATUS, lanes_field);
    lanes_field &= 32'h0000_1F00;
    if (int'(lanes_field >> 8) != lanes) begin
      fail($sformatf("power-up: CORE_STATUS gives %0d lanes, the bench %0d", lanes_field >> 8, lanes));
    end
    check_core_cleared("power-up");
    check_read(IRQ_ENABLE, 0, "power-up: IRQ_ENABLE");
    check_read(IRQ_STATUS, 0, "power-up: IRQ_STATUS");
    if (ahb_irq !== 1'b0) begin
      fail($sformatf("power-up: ahb_irq %b with no cause enabled", ahb_irq));
    end
    armed = 1;
    wait_core_cycles(64);
    last = core_count;
    logging = 0;
    check_powerup_clocks(freed, last);

    // no word sent after the release without a loop update
    quiet_watch = 0;
    if (quiet_run_faults > 0) begin
      fail($sformatf("power-up: corr_valid or corr_word not 0 at %0d CORE edges after the release, last at edge %0d, expected both 0 with no loop update",
                     quiet_run_faults, quiet_last));
    end
  endtask

  // several commands in one CTRL write
  localparam logic [31:0] TRACK_MIDDLE_BIN = 32'h0020_0000;
  localparam int NOISE_SAMPLES = 900;

  function automatic string position_text(input logic [31:0] observation);
    return $sformatf("%0.1f samples (%h)", real'(observation[20:0]) / 256.0, observation);
  endfunction

  // a round at centre c observes from (c - 31) to (c + 30) samples, half a sample either side
  task automatic check_window(input string what, input logic [31:0] observation, input int centre);
    int position;
    position = int'(observation[20:0]);
    if (position < (centre - 31) * 256 - 128 || position > (centre + 30) * 256 + 128) begin
      fail($sformatf("%s: observation 0 at %s, expected in the window of centre %0d, %0d to %0d samples",
                     what, position_text(observation), centre, centre - 32, centre + 31));
    end
  endtask

  task automatic order_round(input string what, input logic [31:0] command, input bit loop_on,
                             output logic [31:0] observation);
    bit seen;
    int updates;
    int limit;
    updates = corr_updates;
    ahb_write(IRQ_CAUSE, 32'h7);
    ahb_write(IRQ_ENABLE, loop_on ? 32'h4 : 32'h2);
    ahb_write(CTRL, command);
    wait_irq(2 * 4 * 6 * 128 + 20000, what, seen);
    limit = 400;
    while (loop_on && corr_updates == updates && limit > 0) begin
      @(posedge clk_core);
      limit--;
    end
    if (corr_updates != updates + int'(loop_on)) begin
      fail($sformatf("%s: %0d loop updates on corr_valid, expected %0d", what, corr_updates - updates, int'(loop_on)));
    end
    check_read(IRQ_CAUSE, loop_on ? 32'h6 : 32'h2, {what, ": IRQ_CAUSE"});
    ahb_read(RESULT + 16'(4 * 3072), observation);
    ahb_write(IRQ_CAUSE, 32'h7);
  endtask

  task automatic read_power_memory(output logic [31:0] words [256]);
    for (int w = 0; w < 256; w++) begin
      ahb_read(RESULT + 16'(4 * w), words[w]);
    end
  endtask

  task automatic compare_power_memory(input string what, input logic [31:0] seen [256], input logic [31:0] expected [256]);
    int differ;
    int first;
    differ = 0;
    first = -1;
    for (int w = 0; w < 256; w++) begin
      if (seen[w] !== expected[w]) begin
        differ++;
        if (first < 0) begin
          first = w;
        end
      end
    end
    if (differ > 0) begin
      fail($sformatf("%s: %0d of 256 power memory 0 cells differ, cell %0d reads %h, expected %h",
                     what, differ, first, seen[first], expected[first]));
    end
  endtask

  // loop states after an update from the given states, with tracked peak 0 alone
  task automatic check_update(input string what, input logic [31:0] observation, input int centre,
                              input logic [31:0] state_t, input logic [31:0] state_f, input logic [31:0] state_d);
    logic [31:0] gain_t;
    logic [31:0] gain_f;
    logic [31:0] gain_tf;
    logic [31:0] error_word;
    logic [31:0] expected_t;
    logic [31:0] expected_f;
    logic [31:0] data;
    logic [20:0] error_t;
    logic [47:0] drift;
    int          moved;
    ahb_read(GAIN_T, gain_t);
    ahb_read(GAIN_F, gain_f);
    ahb_read(GAIN_TF, gain_tf);
    ahb_read(FREQ_ERR, error_word);
    error_t = observation[20:0] - 21'(256 * centre);
    expected_f = state_f + 32'($signed(error_word[15:0])) * gain_f;
    drift = 48'($signed(expected_f)) * 48'(gain_tf);
    expected_t = state_t + 32'($signed(error_t)) * gain_t + 32'($signed(drift) >>> 16);
    check_read(STATE_F, expected_f, {what, ": STATE_F"});
    check_read(STATE_T, expected_t, $sformatf("%s: STATE_T with e_t %0d from observation 0 at %s and centre %0d",
                                              what, $signed(error_t), position_text(observation), centre));
    check_read(STATE_D, state_d, {what, ": STATE_D"});
    check_value({what, ": corr_word at corr_valid"}, 64'(corr_last),
                64'({expected_t[31:8], expected_f[31:12], state_d[31:20]}));

    // the centre moves to the observation, inside the window it came from
    ahb_read(TRACK_STATE, data);
    moved = int'((observation[20:0] + 21'd128) >> 8);
    if (data !== (TRACK_MIDDLE_BIN | 32'(moved)) || moved < centre - 32 || moved > centre + 31) begin
      fail($sformatf("%s: TRACK_STATE 0 reads %h after the update from observation 0 at %s, expected centre %0d inside %0d to %0d",
                     what, data, position_text(observation), moved, centre - 32, centre + 31));
    end
  endtask

  task automatic test_command_order();
    logic [31:0] observation;
    logic [31:0] reference_observation;
    logic [31:0] words [256];
    logic [31:0] reference_words [256];
    logic [31:0] data;
    logic [31:0] state [3];
    bit          seen;
    bring_up(64, 4);

    // streams 0 and 1, reference memory 0, 900 decimated samples of noise
    ahb_write(CAPTURE, 32'h0000_0403);
    write_synthetic_references();
    ahb_write(REF, 0);
    ahb_write(TRACK_ENABLE, 32'h01);
    ahb_write(LOOP_CTRL, 0);
    ahb_write(GAIN_T, 32'h0100);
    ahb_write(GAIN_F, 32'h0040);
    ahb_write(GAIN_D, 32'h0010);
    ahb_write(GAIN_TF, 32'h0100);
    ing_mode = 2;
    wait_d2_cycles(8 * NOISE_SAMPLES + 64);
    ing_mode = 0;
    wait_d2_cycles(32);
    check_read(STREAM_STATUS, 32'h3, "command order: STREAM_STATUS");
    for (int s = 0; s < 2; s++) begin
      ahb_read(STREAM_POINTER + 16'(4 * s), data);
      if (data[12:0] < NOISE_SAMPLES) begin
        fail($sformatf("command order: stream %0d holds %0d decimated samples, expected at least %0d",
                       s, data[12:0], NOISE_SAMPLES));
      end
    end

    // first track load after the reset, written with the round start
    ahb_write(TRACK_CFG, TRACK_MIDDLE_BIN | 32'd300);
    order_round("track load with round start after reset", 32'h0E, 0, observation);
    check_window("track load with round start after reset", observation, 300);
    check_read(TRACK_STATE, TRACK_MIDDLE_BIN | 32'd300, "track load with round start after reset: TRACK_STATE 0");
    ahb_write(CTRL, 32'h08);
    order_round("round after a power clear", 32'h02, 0, reference_observation);
    check_value("track load with round start after reset: observation 0 against a later round", 64'(observation),
                64'(reference_observation));

    // a new centre loaded with the round start
    ahb_write(TRACK_CFG, TRACK_MIDDLE_BIN | 32'd560);
    order_round("track load with round start", 32'h0E, 0, observation);
    check_window("track load with round start", observation, 560);
    check_read(TRACK_STATE, TRACK_MIDDLE_BIN | 32'd560, "track load with round start: TRACK_STATE 0");
    read_power_memory(words);

    // the same window in a round of its own, after a power clear of its own
    ahb_write(CTRL, 32'h08);
    order_round("round at the loaded centre", 32'h02, 0, reference_observation);
    check_value("track load with round start: observation 0 against a later round", 64'(observation),
                64'(reference_observation));
    read_power_memory(reference_words);
    compare_power_memory("track load and power clear with round start", words, reference_words);

    // power clear with round start: the round writes instead of adding
    order_round("power clear with round start", 32'h0A, 0, observation);
    check_value("power clear with round start: observation 0", 64'(observation), 64'(reference_observation));
    read_power_memory(words);
    compare_power_memory("power clear with round start", words, reference_words);

    // search start with round start: the search runs and the round start is ignored
    ahb_write(SEARCH, 32'h0000_0000);
    ahb_write(SEARCH_COUNT, 32'h1);
    ahb_write(BIN_STEP, 32'h010);
    ahb_write(IRQ_CAUSE, 32'h7);
    ahb_write(IRQ_ENABLE, 32'h1);
    ahb_write(CTRL, 32'h03);
    check_read(CORE_STATUS, lanes_field | 32'h1, "search start with round start: CORE_STATUS");
    wait_irq(2 * search_cycles(1, 12) + 20000, "search start with round start", seen);
    wait_core_cycles(400);
    check_read(IRQ_CAUSE, 32'h1, "search start with round start: IRQ_CAUSE");
    ahb_write(IRQ_CAUSE, 32'h7);

    // loop enabled: a first update, then a track load with the round start
    ahb_write(LOOP_CTRL, 1);
    order_round("round with the loop enabled", 32'h02, 1, observation);
    ahb_read(STATE_T, state[0]);
    ahb_read(STATE_F, state[1]);
    ahb_read(STATE_D, state[2]);
    ahb_write(TRACK_CFG, TRACK_MIDDLE_BIN | 32'd700);
    order_round("track load with round start, loop enabled", 32'h0E, 1, observation);
    check_window("track load with round start, loop enabled", observation, 700);
    check_update("track load with round start, loop enabled", observation, 700, state[0], state[1], state[2]);

    // loop reset with round start: the update starts from cleared states
    ahb_write(TRACK_CFG, TRACK_MIDDLE_BIN | 32'd300);
    order_round("loop reset and track load with round start", 32'h1E, 1, observation);
    check_window("loop reset and track load with round start", observation, 300);
    check_update("loop reset and track load with round start", observation, 300, 0, 0, 0);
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
    check_read(TRACK_ENABLE, 32'hFFFF, "TRACK_ENABLE fields");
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
    expect_error(1, 16'h15C, 32'hFFFF_FFFF, 3'd2, "write to unmapped 15C");
    expect_error(1, 16'h20C, 32'hFFFF_FFFF, 3'd2, "write to unmapped 20C");

    // IDLE and BUSY
    check_idle(2'b00, IRQ_ENABLE, 1);
    check_idle(2'b01, IRQ_ENABLE, 1);
    check_idle(2'b00, SEARCH, 1);
    check_idle(2'b01, SEARCH, 0);
    check_idle(2'b00, 16'h15C, 0);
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

  // pipelined transfers: back to back, after wait states and after ERROR
  task automatic test_pipeline();
    bit seen;
    bring_up(64, 4);
    pipe_core_waits_min = 1000;
    pipe_core_waits_max = 0;

    // fabric registers
    pipe_read(ID, ID_VALUE);
    pipe_read(STATUS, 0);
    pipe_write(IRQ_ENABLE, 32'h5);
    pipe_read(IRQ_ENABLE, 32'h5);
    pipe_write(IRQ_ENABLE, 32'h2);
    pipe_write(IRQ_ENABLE, 32'hFFFF_FFF9);
    pipe_read(IRQ_ENABLE, 32'h1);
    pipe_read(IRQ_STATUS, 0);
    pipe_write(IRQ_ENABLE, 32'h6);
    pipe_read(ID, ID_VALUE);
    pipe_read(IRQ_ENABLE, 32'h6);
    pipe_write(IRQ_ENABLE, 32'h0);
    pipe_run("fabric registers");

    // CORE registers
    pipe_write(SEARCH, 32'h0001_0ABC);
    pipe_write(SEARCH_COUNT, 32'h0000_1234);
    pipe_read(SEARCH, 32'h0001_0ABC);
    pipe_read(SEARCH_COUNT, 32'h0000_1234);
    pipe_write(BIN_STEP, 32'hFFFF_F155);
    pipe_read(BIN_STEP, 32'h0000_0155);
    pipe_write(GAIN_T, 32'h0000_1111);
    pipe_write(GAIN_T, 32'h0000_2222);
    pipe_read(GAIN_T, 32'h0000_2222);
    pipe_write(GAIN_F, 32'h0000_3333);
    pipe_read(GAIN_T, 32'h0000_2222);
    pipe_read(GAIN_F, 32'h0000_3333);
    pipe_read(CORE_STATUS, lanes_field);
    pipe_read(TRACK_CFG + 16'hC, 0);
    pipe_write(TRACK_CFG + 16'hC, 32'hFF8E_EA5A);
    pipe_read(TRACK_CFG + 16'hC, 32'h0002_0A5A);
    pipe_read(IRQ_CAUSE, 0);
    pipe_read(CTRL, 0);
    pipe_run("CORE registers");

    // fabric and CORE registers mixed, each after the other's wait states
    pipe_write(PHASE_REF, 32'h0000_BEEF);
    pipe_read(ID, ID_VALUE);
    pipe_write(IRQ_ENABLE, 32'h3);
    pipe_read(PHASE_REF, 32'h0000_BEEF);
    pipe_read(IRQ_ENABLE, 32'h3);
    pipe_write(CAPTURE, 32'hFFC3_F510);
    pipe_read(STATUS, 0);
    pipe_read(CAPTURE, 32'h0003_0510);
    pipe_write(IRQ_ENABLE, 32'h4);
    pipe_write(TRACK_ENABLE, 32'h0000_00A6);
    pipe_read(IRQ_ENABLE, 32'h4);
    pipe_read(TRACK_ENABLE, 32'h0000_00A6);
    pipe_write(IRQ_ENABLE, 32'h0);
    pipe_read(SEARCH, 32'h0001_0ABC);
    pipe_read(IRQ_ENABLE, 32'h0);
    pipe_run("fabric and CORE registers mixed");

    // an incrementing burst of writes, then of reads, with IDLE and BUSY
    // address phases held through CORE wait states
    pipe_write(GAIN_T, 32'h0000_A001);
    pipe_write(GAIN_F, 32'h0000_A002);
    pipe_sequential();
    pipe_write(GAIN_D, 32'h0000_A003);
    pipe_sequential();
    pipe_write(GAIN_TF, 32'h0000_A004);
    pipe_sequential();
    pipe_idle(2'b00, 1, GAIN_T);
    pipe_read(GAIN_T, 32'h0000_A001);
    pipe_read(GAIN_F, 32'h0000_A002);
    pipe_sequential();
    pipe_idle(2'b01, 1, GAIN_D);
    pipe_read(GAIN_D, 32'h0000_A003);
    pipe_sequential();
    pipe_read(GAIN_TF, 32'h0000_A004);
    pipe_sequential();
    pipe_run("bursts");

    // address phases held through another slave's wait states, and that
    // slave's transfers to addresses that the block decodes
    pipe_other(1, SEARCH, 32'h0000_0FFF, 3);
    pipe_write(SEARCH, 32'h0000_0555);
    pipe_other(0, IRQ_ENABLE, '0, 2);
    pipe_write(IRQ_ENABLE, 32'h2);
    pipe_other(1, IRQ_ENABLE, 32'h5, 4);
    pipe_read(IRQ_ENABLE, 32'h2);
    pipe_other(1, SEARCH, 32'h0000_0AAA, 0);
    pipe_read(SEARCH, 32'h0000_0555);
    pipe_other(0, 16'h0010, '0, 1);
    pipe_error(0, 16'h0010, '0, 3'd2);
    pipe_other(1, IRQ_ENABLE, 32'h7, 2);
    pipe_read(ID, ID_VALUE);
    pipe_other(1, GAIN_T, 32'h0000_DEAD, 5);
    pipe_read(GAIN_T, 32'h0000_A001);
    pipe_read(IRQ_ENABLE, 32'h2);
    pipe_write(IRQ_ENABLE, 32'h0);
    pipe_run("another slave's wait states");

    // reference load registers, reference writes and result reads
    pipe_write(REF_DATA_LO, 32'h1357_9BDF);
    pipe_write(REF_DATA_HI, 32'h2468_ACE0);
    pipe_read(REF_DATA_LO, 32'h1357_9BDF);
    pipe_read(REF_DATA_HI, 32'h2468_ACE0);
    pipe_write(REF_WRITE, 32'h0000_0085);
    pipe_read(REF_WRITE, 0);
    pipe_write(REF_DATA_LO, 32'h0F0F_F0F0);
    pipe_write(REF_WRITE, 32'h0000_0006);
    pipe_write(REF_WRITE, 32'h0000_0007);
    pipe_read(REF_DATA_LO, 32'h0F0F_F0F0);
    pipe_read(REF_DATA_HI, 32'h2468_ACE0);
    pipe_read(RESULT + 16'(4 * 2048), 0);
    pipe_write(REF_DATA_HI, 32'h8765_4321);
    pipe_read(RESULT + 16'(4 * 3088), 0);
    pipe_read(REF_DATA_HI, 32'h8765_4321);
    pipe_read(ID, ID_VALUE);
    pipe_read(RESULT + 16'(4 * 2049), 0);
    pipe_read(REF_DATA_LO, 32'h0F0F_F0F0);
    pipe_run("reference load registers");

    // the next address phase held through both ERROR cycles
    pipe_error(0, 16'h0010, '0, 3'd2);
    pipe_read(ID, ID_VALUE);
    pipe_error(1, IRQ_ENABLE, 32'h7, 3'd0);
    pipe_write(IRQ_ENABLE, 32'h5);
    pipe_read(IRQ_ENABLE, 32'h5);
    pipe_error(0, 16'h015C, '0, 3'd2);
    pipe_write(SEARCH, 32'h0000_0777);
    pipe_error(1, SEARCH + 16'h2, 32'h0001_0FFF, 3'd2);
    pipe_read(SEARCH, 32'h0000_0777);
    pipe_error(0, 16'h01E4, '0, 3'd2);
    pipe_error(1, 16'h020C, 32'hFFFF_FFFF, 3'd2);
    pipe_error(0, ID, '0, 3'd1);
    pipe_write(GAIN_D, 32'h0000_4444);
    pipe_error(1, 16'h8000, 32'hFFFF_FFFF, 3'd2);
    pipe_read(GAIN_D, 32'h0000_4444);
    pipe_error(0, 16'h3001, '0, 3'd2);
    pipe_read(RESULT + 16'(4 * 2050), 0);
    pipe_error(1, GAIN_D, 32'h0000_5555, 3'd4);
    pipe_read(IRQ_ENABLE, 32'h5);
    pipe_error(0, 16'h017C, '0, 3'd2);
    pipe_read(GAIN_D, 32'h0000_4444);
    pipe_run("transfers held through ERROR");

    // the next transfer cancelled to IDLE after the first ERROR cycle
    pipe_error(0, 16'h00F0, '0, 3'd2);
    pipe_cancelled(1, IRQ_ENABLE, 32'h2);
    pipe_read(IRQ_ENABLE, 32'h5);
    pipe_error(1, SEARCH, 32'h0001_0001, 3'd0);
    pipe_cancelled(1, SEARCH, 32'h0001_0001);
    pipe_read(SEARCH, 32'h0000_0777);
    pipe_error(0, 16'h017C, '0, 3'd2);
    pipe_cancelled(1, GAIN_D, 32'h0000_5555);
    pipe_read(GAIN_D, 32'h0000_4444);
    pipe_error(1, 16'h020C, 32'hFFFF_FFFF, 3'd2);
    pipe_cancelled(0, SEARCH, '0);
    pipe_add(2'b10, 1, GAIN_TF, 32'h0000_6666, 3'd2, 1, CORE_OKAY, '0);
    pipe_error(0, 16'h0001, '0, 3'd2);
    pipe_cancelled(1, GAIN_TF, 32'h0000_7777);
    pipe_error(0, 16'h5000, '0, 3'd2);
    pipe_cancelled(0, ID, '0);
    pipe_read(GAIN_TF, 32'h0000_6666);
    pipe_run("transfers cancelled after ERROR");

    // CORE group in reset: ERROR from the handshake, held and cancelled
    fork
      begin
        @(posedge clk_core);
        #(0.1);
        rst_n = 0;
        wait_core_cycles(400);
        #(0.1);
        rst_n = 1;
      end
      begin
        wait_status(0, 1'b1, 30, seen);
        if (!seen) begin
          fail("pipelined batch in reset: STATUS bit 0 never set");
        end
        pipe_error(0, SEARCH, '0, 3'd2);
        pipe_read(ID, ID_VALUE);
        pipe_error(1, SEARCH, 32'h0000_0999, 3'd2);
        pipe_write(IRQ_ENABLE, 32'h1);
        pipe_error(0, CAPTURE, '0, 3'd2);
        pipe_cancelled(1, IRQ_ENABLE, 32'h7);
        pipe_read(IRQ_ENABLE, 32'h1);
        pipe_error(1, GAIN_T, 32'h0000_0BAD, 3'd2);
        pipe_error(0, RESULT + 16'(4 * 2048), '0, 3'd2);
        pipe_read(STATUS, 32'h1);
        pipe_run("CORE group in reset");
        if (rst_n !== 1'b0) begin
          fail("pipelined batch in reset: the reset ended before the batch");
        end
      end
    join
    wait_core_ready("pipelined batch in reset");
    check_read(SEARCH, 0, "SEARCH after the batch in reset");
    check_read(GAIN_T, 0, "GAIN_T after the batch in reset");
    check_read(IRQ_ENABLE, 32'h1, "IRQ_ENABLE after the batch in reset");

    // reference writes to the active memory during a search get ERROR
    ahb_write(SEARCH_COUNT, 32'h1);
    ahb_write(IRQ_ENABLE, 32'h1);
    ahb_write(CTRL, 32'h1);
    pipe_read(CORE_STATUS, lanes_field | 32'h1);
    pipe_write(REF_DATA_LO, 32'h2222_1111);
    pipe_error(1, REF_WRITE, 32'h0000_0005, 3'd2);
    pipe_read(CORE_STATUS, lanes_field | 32'h1);
    pipe_error(1, REF_WRITE, 32'h0000_0006, 3'd2);
    pipe_cancelled(1, REF_DATA_LO, 32'h4444_3333);
    pipe_read(REF_DATA_LO, 32'h2222_1111);
    pipe_write(REF_WRITE, 32'h0000_0085);
    pipe_error(1, REF_WRITE, 32'h0000_0007, 3'd2);
    pipe_write(REF_WRITE, 32'h0000_0086);
    pipe_read(IRQ_CAUSE, 0);
    pipe_run("reference writes during a search");
    wait_irq(2 * search_cycles(1, 12) + 20000, "search of the pipelined test", seen);

    // a cause cleared and read back at once
    pipe_read(IRQ_STATUS, 32'h1);
    pipe_read(IRQ_CAUSE, 32'h1);
    pipe_write(IRQ_CAUSE, 32'h1);
    pipe_read(IRQ_CAUSE, 0);
    pipe_write(IRQ_ENABLE, 32'h0);
    pipe_read(CORE_STATUS, lanes_field);
    pipe_run("cause cleared");
    check_read(IRQ_STATUS, 0, "IRQ_STATUS after the clear");

    $display("pipelined CORE transfers: %0d to %0d wait cycles", pipe_core_waits_min, pipe_core_waits_max);
  endtask

  // reference write to the inactive memory after a REF change in a round
  localparam int PINGPONG_WORDS [6] = '{31, 127, 30, 126, 29, 125};
  localparam int PINGPONG_DELAYS = 8;
  localparam int PINGPONG_CELLS = 1024;

  logic [31:0] pattern_state;
  logic [63:0] pingpong_memory [2][128];
  logic [63:0] pingpong_new [6];

  // xorshift, so that every simulator draws the same stimulus
  function automatic logic [31:0] pattern_next();
    pattern_state ^= pattern_state << 13;
    pattern_state ^= pattern_state >> 17;
    pattern_state ^= pattern_state << 5;
    return pattern_state;
  endfunction

  task automatic write_reference_word(input int memory, input int word, input logic [63:0] value);
    ahb_write(REF_DATA_LO, value[31:0]);
    ahb_write(REF_DATA_HI, value[63:32]);
    ahb_write(REF_WRITE, 32'(memory * 128 + word));
  endtask

  function automatic longint pingpong_round_cycles();
    int lane_count;
    lane_count = int'(lanes_field >> 8);
    return longint'(4 * 4 * ((64 + lane_count - 1) / lane_count) * 128);
  endfunction

  task automatic pingpong_start();
    ahb_write(IRQ_CAUSE, 32'h7);
    ahb_write(CTRL, 32'h0C);
    ahb_write(CTRL, 32'h02);
  endtask

  task automatic pingpong_finish(input string what, output logic [31:0] cells [PINGPONG_CELLS]);
    bit seen;
    wait_irq(2 * pingpong_round_cycles() + 20000, what, seen);
    check_read(IRQ_CAUSE, 32'h2, {what, ": IRQ_CAUSE after the round"});
    ahb_write(IRQ_CAUSE, 32'h7);
    for (int i = 0; i < PINGPONG_CELLS; i++) begin
      ahb_read(RESULT + 16'(4 * i), cells[i]);
    end
  endtask

  task automatic pingpong_round(input string what, output logic [31:0] cells [PINGPONG_CELLS]);
    pingpong_start();
    pingpong_finish(what, cells);
  endtask

  // A pass covers LANES consecutive window indices of one slot, so each such
  // group of cells must come whole from the run on memory 0 or on memory 1.
  task automatic pingpong_judge(input string what, input logic [31:0] cells [PINGPONG_CELLS],
                                input logic [31:0] memory0 [PINGPONG_CELLS], input logic [31:0] memory1 [PINGPONG_CELLS]);
    int    lane_count;
    int    position;
    int    index;
    int    passes0;
    int    passes1;
    bit    same0;
    bit    same1;
    string pass_name;
    lane_count = int'(lanes_field >> 8);
    passes0 = 0;
    passes1 = 0;
    for (int t = 0; t < 4; t++) begin
      for (int s = 0; s < 4; s++) begin
        for (int w0 = 0; w0 < 64; w0 += lane_count) begin
          pass_name = $sformatf("%s: peak %0d slot %0d pass %0d (window %0d to %0d)", what, t, s, w0 / lane_count, w0,
                                w0 + lane_count > 64 ? 63 : w0 + lane_count - 1);
          same0 = 1;
          same1 = 1;
          index = -1;
          for (int w = w0; w < w0 + lane_count && w < 64; w++) begin
            position = 256 * t + 64 * s + w;
            same0 &= cells[position] === memory0[position];
            same1 &= cells[position] === memory1[position];
            if (index < 0 && cells[position] !== memory0[position] && cells[position] !== memory1[position]) begin
              index = position;
            end
          end
          if (same0) begin
            passes0++;
            if (passes1 > 0) begin
              fail({pass_name, " reads memory 0 after an earlier pass read memory 1"});
            end
          end else if (same1) begin
            passes1++;
          end else if (index >= 0) begin
            fail($sformatf("%s matches neither memory: cell %0d reads %0d, memory 0 gives %0d and memory 1 gives %0d",
                           pass_name, index % 256, cells[index], memory0[index], memory1[index]));
          end else begin
            fail({pass_name, " mixes cells of memory 0 and memory 1"});
          end
        end
      end
    end
    $display("%s: %0d passes on memory 0, %0d on memory 1", what, passes0, passes1);
    if (passes0 == 0 || passes1 == 0) begin
      fail($sformatf("%s: the REF change missed the round (%0d passes on memory 0, %0d on memory 1)", what, passes0,
                     passes1));
    end
  endtask

  task automatic test_ref_pingpong();
    logic [31:0] on_memory0 [PINGPONG_CELLS];
    logic [31:0] on_memory1 [PINGPONG_CELLS];
    logic [31:0] disturbed [PINGPONG_CELLS];
    logic [31:0] after_writes [PINGPONG_CELLS];
    logic [31:0] on_new_words [PINGPONG_CELLS];
    logic [31:0] rdata;
    logic        error;
    bit          done;
    longint      start;
    longint      delay;
    int          lane_count;
    int          longest;
    int          differ;
    int          changed;
    string       what;
    bring_up(64, 4);
    lane_count = int'(lanes_field >> 8);

    // two distinct memories, and six new words for memory 0
    pattern_state = 32'h2545_F491;
    for (int m = 0; m < 2; m++) begin
      for (int w = 0; w < 128; w++) begin
        pingpong_memory[m][w] = {pattern_next(), pattern_next()};
        write_reference_word(m, w, pingpong_memory[m][w]);
      end
    end
    foreach (pingpong_new[i]) begin
      pingpong_new[i] = {pattern_next(), pattern_next()};
    end

    // four LTE peaks on root 0 in several bins, loop disabled
    ahb_write(CAPTURE, 32'h0000_040F);
    ahb_write(BIN_STEP, 32'h010);
    ahb_write(REF, 32'h0);
    ahb_write(TRACK_ENABLE, 32'h0F);
    ahb_write(TRACK_CFG, 32'h0020_0030);
    ahb_write(TRACK_CFG + 16'h4, 32'h0010_0040);
    ahb_write(TRACK_CFG + 16'h8, 32'h0030_0050);
    ahb_write(TRACK_CFG + 16'hC, 32'h0000_0060);
    ahb_write(LOOP_CTRL, 32'h0);
    ahb_write(IRQ_ENABLE, 32'h2);
    fill_buffers();
    ing_mode = 0;
    wait_d2_cycles(16);

    // the cells of each memory alone
    pingpong_round("round on memory 0", on_memory0);
    ahb_write(REF, 32'h1);
    pingpong_round("round on memory 1", on_memory1);
    ahb_write(REF, 32'h0);
    for (int t = 0; t < 4; t++) begin
      for (int s = 0; s < 4; s++) begin
        for (int w0 = 0; w0 < 64; w0 += lane_count) begin
          differ = 0;
          for (int w = w0; w < w0 + lane_count && w < 64; w++) begin
            if (on_memory0[256 * t + 64 * s + w] !== on_memory1[256 * t + 64 * s + w]) begin
              differ++;
            end
          end
          if (differ == 0) begin
            fail($sformatf("peak %0d slot %0d pass %0d gives the same cells on both memories", t, s, w0 / lane_count));
          end
        end
      end
    end

    // REF change and writes to memory 0 at eight points of a round
    // Each point falls at another phase of a 128-cycle pass. The first word's
    // data goes in ahead of the REF change, so that its write follows the
    // change by one transfer, while the pass that was running still reads.
    for (int d = 0; d < PINGPONG_DELAYS; d++) begin
      delay = pingpong_round_cycles() * (d + 1) / 10 / 128 * 128 + 16 * d;
      what = $sformatf("REF change %0d CORE cycles into the round", delay);
      ahb_write(REF_DATA_LO, pingpong_new[0][31:0]);
      ahb_write(REF_DATA_HI, pingpong_new[0][63:32]);
      pingpong_start();
      start = accept_core;
      while (core_count < start + delay) begin
        @(posedge clk_core);
      end
      ahb_write(REF, 32'h1);
      longest = 0;
      foreach (PINGPONG_WORDS[i]) begin
        if (i > 0) begin
          ahb_write(REF_DATA_LO, pingpong_new[i][31:0]);
          ahb_write(REF_DATA_HI, pingpong_new[i][63:32]);
        end
        ahb_transfer(1, REF_WRITE, 32'(PINGPONG_WORDS[i]), 3'd2, rdata, error, done);
        longest = transfer_cycles > longest ? transfer_cycles : longest;
        if (!done || error) begin
          fail($sformatf("%s: REF_WRITE of word %0d of memory 0 got %s, expected OKAY", what, PINGPONG_WORDS[i],
                         done ? "ERROR" : "no response"));
        end
      end
      $display("%s: reference writes of up to %0d HCLK cycles", what, longest);
      pingpong_finish(what, disturbed);
      pingpong_judge(what, disturbed, on_memory0, on_memory1);

      // memory 0 back to its old words for the next point
      if (d < PINGPONG_DELAYS - 1) begin
        foreach (PINGPONG_WORDS[i]) begin
          write_reference_word(0, PINGPONG_WORDS[i], pingpong_memory[0][PINGPONG_WORDS[i]]);
        end
        ahb_write(REF, 32'h0);
      end
    end

    // memory 0 holds the new words: memory 1 loaded with the same contents
    // gives the same cells
    ahb_write(REF, 32'h0);
    for (int w = 0; w < 128; w++) begin
      pingpong_memory[1][w] = pingpong_memory[0][w];
    end
    foreach (PINGPONG_WORDS[i]) begin
      pingpong_memory[1][PINGPONG_WORDS[i]] = pingpong_new[i];
    end
    for (int w = 0; w < 128; w++) begin
      write_reference_word(1, w, pingpong_memory[1][w]);
    end
    pingpong_round("round on memory 0 after the writes", after_writes);
    ahb_write(REF, 32'h1);
    pingpong_round("round on memory 1 with the new contents", on_new_words);
    differ = 0;
    changed = 0;
    for (int i = 0; i < PINGPONG_CELLS; i++) begin
      if (after_writes[i] !== on_new_words[i]) begin
        differ++;
        if (differ <= 4) begin
          fail($sformatf("memory 0 after the writes: peak %0d cell %0d reads %0d, memory 1 with the new words gives %0d",
                         i / 256, i % 256, after_writes[i], on_new_words[i]));
        end
      end
      if (on_new_words[i] !== on_memory0[i]) begin
        changed++;
      end
    end
    if (differ > 4) begin
      fail($sformatf("memory 0 after the writes: %0d cells differ from those of the new contents", differ));
    end
    if (changed == 0) begin
      fail("the new words change no cell, so the writes are unseen");
    end
  endtask

  // frequency estimate between PSS and SSS
  localparam int  STEP_SAMPLES = 1040;
  localparam int  STEP_PSS = 300;
  localparam int  STEP_GAP = 274;
  localparam int  STEP_TAPS = 128;
  localparam real STEP_AMPLITUDE = 0.65;
  localparam real STEP_TURN = 6.283185307179586;

  // The SSS taps are the PSS taps turned by quarter turns, so both symbols
  // weigh their taps alike and the frequency rotation inside a symbol turns
  // both correlations by the same angle. The tolerance, in 1/65536 of a turn,
  // covers what is rounded: the 8-bit samples under a noise floor of 2, the
  // coherent values and the start vector cut to whole units, and the sixteen
  // rounded CORDIC angles with the residue of the last step. Together these
  // come to about 10 units for this stimulus.
  localparam int  STEP_TOLERANCE = 48;

  // third-order CIC response to one input, two inputs late through the
  // integrators' pipeline
  localparam int CIC_RESPONSE [22] = '{1, 3, 6, 10, 15, 21, 28, 36, 42, 46, 48, 48, 46, 42, 36, 28, 21, 15, 10, 6, 3, 1};

  // eight inputs in these proportions add 3584 times their scale to their own
  // decimated sample and nothing to the two samples after it
  localparam int BLOCK_PATTERN [8] = '{189, 57, -35, -87, -99, -71, -3, 105};

  int step_pss_i [STEP_TAPS];
  int step_pss_q [STEP_TAPS];
  int step_sss_i [STEP_TAPS];
  int step_sss_q [STEP_TAPS];
  int step_target_i [STEP_SAMPLES];
  int step_target_q [STEP_SAMPLES];
  int step_input [8 * STEP_SAMPLES];

  function automatic int pattern_draw(input int low, input int high);
    return low + int'(pattern_next() % 32'(high - low + 1));
  endfunction

  function automatic int rounded_divide(input int numerator, input int denominator);
    if (numerator >= 0) begin
      return (numerator + denominator / 2) / denominator;
    end
    return -((denominator / 2 - numerator) / denominator);
  endfunction

  // decimator inputs that give exactly the target samples: each block of
  // eight inputs aims at its own sample after taking out what the two blocks
  // before it left there
  function automatic void step_decimator_input(input bit quadrature);
    int leak;
    int total;
    for (int n = 0; n < STEP_SAMPLES; n++) begin
      leak = 0;
      for (int j = 8; j < 24; j++) begin
        if (8 * n + 7 - j >= 0) begin
          leak += CIC_RESPONSE[j - 2] * step_input[8 * n + 7 - j];
        end
      end
      total = 512 * (quadrature ? step_target_q[n] : step_target_i[n]) + 256 - leak;
      for (int p = 0; p < 8; p++) begin
        step_input[8 * n + p] = rounded_divide(total * BLOCK_PATTERN[p], 3584);
      end
    end
  endfunction

  function automatic int saturate_sample(input int value);
    return value > 127 ? 127 : value < -128 ? -128 : value;
  endfunction

  // PSS at STEP_PSS and SSS one gap later on every stream, under a frequency
  // offset that turns the phase by step radians over the gap
  function automatic void step_lines(input real step);
    real angle;
    real tap_i;
    real tap_q;
    int  k;
    for (int s = 0; s < 4; s++) begin
      for (int n = 0; n < STEP_SAMPLES; n++) begin
        angle = 0.9 * real'(s) + 0.4 + step * real'(n) / real'(STEP_GAP);
        tap_i = 0.0;
        tap_q = 0.0;
        k = n - STEP_PSS;
        if (k >= 0 && k < STEP_TAPS) begin
          tap_i = real'(step_pss_i[k]);
          tap_q = real'(step_pss_q[k]);
        end
        k = n - STEP_PSS - STEP_GAP;
        if (k >= 0 && k < STEP_TAPS) begin
          tap_i = real'(step_sss_i[k]);
          tap_q = real'(step_sss_q[k]);
        end
        step_target_i[n] = saturate_sample(int'(STEP_AMPLITUDE * (tap_i * $cos(angle) - tap_q * $sin(angle)))
                                           + pattern_draw(-2, 2));
        step_target_q[n] = saturate_sample(int'(STEP_AMPLITUDE * (tap_i * $sin(angle) + tap_q * $cos(angle)))
                                           + pattern_draw(-2, 2));
      end
      step_decimator_input(0);
      for (int line = 0; line < 8 * STEP_SAMPLES; line++) begin
        ing_mem[line][128 + s] = 1'b1;
        ing_mem[line][32 * s +: 16] = 16'(step_input[line]);
      end
      step_decimator_input(1);
      for (int line = 0; line < 8 * STEP_SAMPLES; line++) begin
        ing_mem[line][32 * s + 16 +: 16] = 16'(step_input[line]);
      end
    end
  endfunction

  // streams started anew, so that decimated sample n lies at offset n
  task automatic step_capture(input real step);
    step_lines(step);
    ahb_write(CAPTURE, 32'h0);
    ahb_write(CAPTURE, 32'hF);
    drive_lines(0, 8 * STEP_SAMPLES);
    for (int s = 0; s < 4; s++) begin
      check_read(STREAM_POINTER + 16'(4 * s), STEP_SAMPLES, $sformatf("STREAM_POINTER %0d after the symbols", s));
    end
  endtask

  task automatic step_round(input string what, input logic [15:0] enable, input logic [31:0] gap);
    bit seen;
    ahb_write(SYMBOL_GAP, gap);
    ahb_write(TRACK_ENABLE, 32'(enable));
    ahb_write(IRQ_CAUSE, 32'h7);
    ahb_write(IRQ_ENABLE, 32'h4);
    ahb_write(CTRL, 32'h1C);
    ahb_write(CTRL, 32'h02);
    wait_irq(2 * 8 * 4 * 6 * 128 + 20000, what, seen);
    check_read(IRQ_CAUSE, 32'h6, {what, ": IRQ_CAUSE after the round"});
    ahb_write(IRQ_CAUSE, 32'h7);
  endtask

  // the slot's correlation peak at window index 32, four times every other cell
  task automatic step_slot_peak(input string what, input int peak, input int slot, input int offset);
    logic [31:0] cells [64];
    int          top;
    for (int w = 0; w < 64; w++) begin
      ahb_read(RESULT + 16'(4 * (256 * peak + 64 * slot + w)), cells[w]);
    end
    top = -1;
    for (int w = 0; w < 64; w++) begin
      if (w != 32 && 4 * longint'(cells[w]) > longint'(cells[32]) && (top < 0 || cells[w] > cells[top])) begin
        top = w;
      end
    end
    if (top >= 0) begin
      fail($sformatf("%s: peak %0d slot %0d has power %0d at window index %0d and %0d at 32, expected index 32 (offset %0d) above four times every other",
                     what, peak, slot, cells[top], top, cells[32], offset));
    end
  endtask

  task automatic step_check(input string what, input real step);
    logic [31:0] data;
    int          expected;
    int          error;
    expected = int'(step * 65536.0 / STEP_TURN);
    ahb_read(FREQ_ERR, data);
    error = int'($signed(data[15:0]));
    $display("%s: FREQ_ERR %0d, phase step %0d", what, error, expected);
    if (data[31:16] != 0 || error < expected - STEP_TOLERANCE || error > expected + STEP_TOLERANCE) begin
      fail($sformatf("%s: FREQ_ERR reads %0d (%h), expected the phase step %0d within %0d", what, error, data, expected,
                     STEP_TOLERANCE));
    end
  endtask

  task automatic test_freq_step();
    logic [63:0] word;
    int          turn;
    bring_up(64, 4);
    check_read(SYMBOL_GAP, 0, "SYMBOL_GAP after the CORE group reset");
    ahb_write(SYMBOL_GAP, 32'hFFFF_FFFF);
    check_read(SYMBOL_GAP, 32'h1FFF_1FFF, "SYMBOL_GAP fields");

    // PSS as reference 0 and SSS as reference 3 of memory 0
    pattern_state = 32'h6C8E_9CF5;
    for (int k = 0; k < STEP_TAPS; k++) begin
      step_pss_i[k] = pattern_draw(-127, 127);
      step_pss_q[k] = pattern_draw(-127, 127);
      turn = pattern_draw(0, 3);
      step_sss_i[k] = turn == 0 ? step_pss_i[k] : turn == 1 ? -step_pss_q[k] : turn == 2 ? -step_pss_i[k] : step_pss_q[k];
      step_sss_q[k] = turn == 0 ? step_pss_q[k] : turn == 1 ? step_pss_i[k] : turn == 2 ? -step_pss_q[k] : -step_pss_i[k];
    end
    for (int w = 0; w < 32; w++) begin
      for (int k = 0; k < 4; k++) begin
        word[16 * k +: 16] = {8'(step_pss_q[4 * w + k]), 8'(step_pss_i[4 * w + k])};
      end
      write_reference_word(0, w, word);
      for (int k = 0; k < 4; k++) begin
        word[16 * k +: 16] = {8'(step_sss_q[4 * w + k]), 8'(step_sss_i[4 * w + k])};
      end
      write_reference_word(0, 96 + w, word);
    end

    // eight peaks on the PSS, root 0, bin 2
    ahb_write(REF, 32'h0);
    for (int t = 0; t < 8; t++) begin
      ahb_write(TRACK_CFG + 16'(4 * t), 32'h0020_0000 | 32'(STEP_PSS));
    end
    ahb_write(PHASE_REF, 32'h0);
    ahb_write(LOOP_CTRL, 32'h1);

    // both phase steps, with the gap in both fields
    step_capture(-0.9);
    step_round("phase step -0.9 rad", 8'hFF, 32'(STEP_GAP << 16 | STEP_GAP));
    step_check("phase step -0.9 rad", -0.9);
    for (int slot = 0; slot < 4; slot++) begin
      step_slot_peak("phase step -0.9 rad", 0, slot, slot % 2 == 0 ? STEP_PSS : STEP_PSS + STEP_GAP);
      step_slot_peak("phase step -0.9 rad", 4, slot, slot % 2 == 0 ? STEP_PSS : STEP_PSS + STEP_GAP);
    end
    step_capture(0.6);
    step_round("phase step +0.6 rad", 8'hFF, 32'(STEP_GAP << 16 | STEP_GAP));
    step_check("phase step +0.6 rad", 0.6);

    // LTE peaks on a wrong gap, left out of the estimate
    step_round("LTE peaks left out", 16'h0FFF, 32'(STEP_GAP << 16 | 100));
    step_check("LTE peaks left out", 0.6);

    // each field alone: a peak centred on the SSS finds it with a gap of 0
    ahb_write(TRACK_CFG + 16'h10, 32'h0020_0000 | 32'(STEP_PSS + STEP_GAP));
    step_round("LTE gap alone", 8'h11, 32'(STEP_GAP));
    step_slot_peak("LTE gap alone", 0, 1, STEP_PSS + STEP_GAP);
    step_slot_peak("LTE gap alone", 4, 1, STEP_PSS + STEP_GAP);
    ahb_write(TRACK_CFG, 32'h0020_0000 | 32'(STEP_PSS + STEP_GAP));
    ahb_write(TRACK_CFG + 16'h10, 32'h0020_0000 | 32'(STEP_PSS));
    step_round("NR gap alone", 8'h11, 32'(STEP_GAP << 16));
    step_slot_peak("NR gap alone", 0, 3, STEP_PSS + STEP_GAP);
    step_slot_peak("NR gap alone", 4, 3, STEP_PSS + STEP_GAP);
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
    other_active = 0;
    other_ready = 1;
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
      "powerup": watchdog_ns = 2.0e4;
      "command_order": watchdog_ns = 1.5e5;
      "ref_pingpong": watchdog_ns = 8.0e5;
      "rounds": watchdog_ns = 1.2e6;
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
      "powerup": test_powerup();
      "command_order": test_command_order();
      "ref_pingpong": test_ref_pingpong();
      "freq_step": test_freq_step();
      "rounds": begin
        test_command_order();
        test_ref_pingpong();
        test_freq_step();
      end
      "handshake": test_handshake();
      "ahb": test_ahb();
      "pipeline": test_pipeline();
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_core_cycles(16);
    finish_run();
  end

endmodule
