module nls_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_mode,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        ahb_irq,
  output logic        request,
  output logic [15:2] request_addr,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_rdata,
  input  logic        acknowledge_error,
  input  logic        core_reset,
  input  logic        core_search_busy,
  input  logic        core_track_busy,
  input  logic [2:0]  core_irq_cause
);

  localparam logic [31:0] ID_VALUE = 32'h4E4C_5301;

  logic        h_reset;
  logic        core_in_reset;
  logic        search_busy;
  logic        track_busy;
  logic [2:0]  irq_status;
  logic        ack_seen;
  logic        take;
  logic        local_page;
  logic        local_mapped;
  logic        local_writable;
  logic        bad_transfer;
  logic        ready;
  logic        error;
  logic        ready_next;
  logic        error_next;
  logic        request_next;
  logic        request_load;
  logic [15:2] data_addr;
  logic        data_write;
  logic        enable_write;
  logic [2:0]  irq_enable;
  logic [4:0]  read_select;
  logic [4:0]  read_select_next;
  logic [2:0]  status;
  logic        unused_htrans_bit;

  assign h_reset = ~hresetn & ~scan_mode;

  // levels from the CORE group
  nls_sync u_core_reset_sync (
    .clk (hclk),
    .d   (core_reset),
    .q   (core_in_reset)
  );

  nls_sync u_search_busy_sync (
    .clk (hclk),
    .d   (core_search_busy),
    .q   (search_busy)
  );

  nls_sync u_track_busy_sync (
    .clk (hclk),
    .d   (core_track_busy),
    .q   (track_busy)
  );

  nls_sync u_ack_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (ack_seen)
  );

  for (genvar cause = 0; cause < 3; cause++) begin : g_irq_sync
    nls_sync u_sync (
      .clk (hclk),
      .d   (core_irq_cause[cause]),
      .q   (irq_status[cause])
    );
  end

  assign status = {track_busy, search_busy, core_in_reset};

  // address phase decode
  // NONSEQ and SEQ are taken alike, IDLE and BUSY get the idle OKAY
  assign unused_htrans_bit = ahb_htrans[0];
  assign take = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign local_page = ahb_haddr[15:8] == 8'h00;
  assign local_mapped = ahb_haddr[7:4] == 4'h0;
  assign local_writable = ahb_haddr[3:2] == 2'd2;

  always_comb begin
    bad_transfer = 1'b0;
    if (ahb_hsize != 3'd2) begin
      bad_transfer = 1'b1;
    end
    if (ahb_haddr[1:0] != 2'd0) begin
      bad_transfer = 1'b1;
    end
    if (local_page & ~local_mapped) begin
      bad_transfer = 1'b1;
    end
    if (local_page & ahb_hwrite & ~local_writable) begin
      bad_transfer = 1'b1;
    end
  end

  // response sequencing
  // ready and error together encode the data phase: 1/0 idle or done,
  // 0/1 first ERROR cycle, 1/1 second ERROR cycle, 0/0 CORE access
  always_comb begin
    ready_next = ready;
    error_next = error;
    request_next = request;
    request_load = 1'b0;
    read_select_next = '0;

    if (!ready && error) begin
      ready_next = 1'b1;
    end else if (!ready && !request) begin
      if (core_in_reset) begin
        error_next = 1'b1;
      end else if (!ack_seen) begin
        request_next = 1'b1;
        request_load = 1'b1;
      end
    end else if (!ready) begin
      if (ack_seen) begin
        request_next = 1'b0;
        ready_next = ~acknowledge_error;
        error_next = acknowledge_error;
        read_select_next[4] = ~acknowledge_error & ~request_write;
      end else if (core_in_reset) begin
        request_next = 1'b0;
        error_next = 1'b1;
      end
    end else begin
      error_next = 1'b0;
      if (take && bad_transfer) begin
        ready_next = 1'b0;
        error_next = 1'b1;
      end else if (take && local_page) begin
        if (!ahb_hwrite) begin
          read_select_next[{1'b0, ahb_haddr[3:2]}] = 1'b1;
        end
      end else if (take) begin
        ready_next = 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (h_reset) begin
      ready <= 1'b1;
      error <= 1'b0;
      request <= 1'b0;
      read_select <= '0;
    end else begin
      ready <= ready_next;
      error <= error_next;
      request <= request_next;
      read_select <= read_select_next;
    end
  end

  // data phase address
  always_ff @(posedge hclk) begin
    if (ready && take) begin
      data_addr <= ahb_haddr[15:2];
      data_write <= ahb_hwrite;
    end
  end

  // held request, loaded only as the request rises
  always_ff @(posedge hclk) begin
    if (request_load) begin
      request_addr <= data_addr;
      request_write <= data_write;
      request_wdata <= ahb_hwdata;
    end
  end

  // irq enable
  always_ff @(posedge hclk) begin
    if (h_reset) begin
      enable_write <= 1'b0;
    end else begin
      enable_write <= ready & take & ~bad_transfer & local_page & ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (h_reset) begin
      irq_enable <= '0;
    end else if (enable_write) begin
      irq_enable <= ahb_hwdata[2:0];
    end
  end

  always_ff @(posedge hclk) begin
    if (h_reset) begin
      ahb_irq <= 1'b0;
    end else begin
      ahb_irq <= |(irq_status & irq_enable);
    end
  end

  // read data
  // CORE read data are held by the CORE side while the acknowledge is up,
  // which lasts past the cycle in which they are driven here
  always_comb begin
    ahb_hrdata = '0;
    if (read_select[0]) begin
      ahb_hrdata = ahb_hrdata | ID_VALUE;
    end
    if (read_select[1]) begin
      ahb_hrdata = ahb_hrdata | {29'd0, status};
    end
    if (read_select[2]) begin
      ahb_hrdata = ahb_hrdata | {29'd0, irq_enable};
    end
    if (read_select[3]) begin
      ahb_hrdata = ahb_hrdata | {29'd0, irq_status};
    end
    if (read_select[4]) begin
      ahb_hrdata = ahb_hrdata | acknowledge_rdata;
    end
  end

  assign ahb_hreadyout = ready;
  assign ahb_hresp = error;

endmodule
