module nls_capture
  import nls_pkg::*;
(
  input  logic clk_core,
  input  logic clk_d2,
  input  logic core_reset,
  input  logic d2_strobe,
  input  logic [3:0] wr_valid,
  input  logic [3:0][10:0] wr_addr,
  input  logic [3:0][63:0] wr_data,
  input  logic rd_req,
  input  logic [1:0] rd_stream,
  input  logic [10:0] rd_addr,
  output logic rd_busy,
  output logic rd_valid,
  output logic [63:0] rd_data
);

  logic                         request_pending;
  logic [STREAMS-1:0]           request_group;
  logic [BANKS-1:0]             request_bank;
  logic [7:0]                   request_row;
  logic [STREAMS-1:0]           group_done;
  logic [STREAMS-1:0]           group_load;
  logic [STREAMS-1:0][63:0]     group_data;
  logic [STREAMS-1:0]           data_select;
  logic                         served;

  // read request
  assign rd_busy = request_pending;
  assign served = |group_done;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      request_pending <= 1'b0;
      request_group <= '0;
    end else if (rd_req & ~request_pending) begin
      request_pending <= 1'b1;
      request_group <= STREAMS'(1) << rd_stream;
    end else if (served) begin
      request_pending <= 1'b0;
      request_group <= '0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rd_req & ~request_pending) begin
      request_bank <= BANKS'(1) << rd_addr[2:0];
      request_row <= rd_addr[10:3];
    end
  end

  for (genvar group = 0; group < STREAMS; group++) begin : g_group
    nls_capture_group u_group (
      .clk_core      (clk_core),
      .clk_d2        (clk_d2),
      .core_reset    (core_reset),
      .d2_strobe     (d2_strobe),
      .wr_valid      (wr_valid[group]),
      .wr_addr       (wr_addr[group]),
      .wr_data       (wr_data[group]),
      .read_req      (request_group[group]),
      .read_bank     (request_bank),
      .read_row      (request_row),
      .read_done     (group_done[group]),
      .capture_load  (group_load[group]),
      .capture_data  (group_data[group])
    );
  end

  // returned word
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      rd_valid <= 1'b0;
      data_select <= '0;
    end else begin
      rd_valid <= |group_load;
      data_select <= group_load;
    end
  end

  always_comb begin
    rd_data = '0;
    for (int group = 0; group < STREAMS; group++) begin
      rd_data |= {64{data_select[group]}} & group_data[group];
    end
  end

endmodule
