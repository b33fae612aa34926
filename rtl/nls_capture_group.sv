module nls_capture_group
  import nls_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_d2,
  input  logic        core_reset,
  input  logic        d2_strobe,
  input  logic        wr_valid,
  input  logic [10:0] wr_addr,
  input  logic [63:0] wr_data,
  input  logic        read_req,
  input  logic [7:0]  read_bank,
  input  logic [7:0]  read_row,
  output logic        read_done,
  output logic        capture_load,
  output logic [63:0] capture_data
);

  logic [BANKS-1:0]       write_hit;
  logic [BANKS-1:0]       read_hit;
  logic [BANKS-1:0]       bank_ce;
  logic [BANKS-1:0][7:0]  bank_addr;
  logic [BANKS-1:0][63:0] bank_rdata;
  logic [1:0][3:0]        channel_select;
  logic                   group_select;
  logic [1:0][63:0]       channel_data;
  logic [63:0]            group_data;
  logic                   read_conflict;

  // bank pins, write first
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      write_hit[bank] = wr_valid & (wr_addr[2:0] == 3'(bank));
      read_hit[bank] = read_req & read_bank[bank];
      bank_ce[bank] = write_hit[bank] | read_hit[bank];
      bank_addr[bank] = write_hit[bank] ? wr_addr[10:3] : read_row;
    end
  end

  assign read_conflict = |(write_hit & read_hit);
  assign read_done = d2_strobe & read_req & ~read_conflict;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    nls_sram_256x64 u_bank (
      .clk   (clk_d2),
      .ce    (bank_ce[bank]),
      .we    (write_hit[bank]),
      .addr  (bank_addr[bank]),
      .wdata (wr_data),
      .rdata (bank_rdata[bank])
    );
  end

  // selects, loaded at the serving edge
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      channel_select <= '0;
      group_select <= 1'b0;
      capture_load <= 1'b0;
    end else begin
      capture_load <= read_done;
      if (read_done) begin
        channel_select <= {read_bank[7:4], read_bank[3:0]};
        group_select <= |read_bank[7:4];
      end
    end
  end

  // channel and group select, a mux tree only
  // The bank data is launched on the D2 edge and must reach the capture
  // register by the next CORE edge, so nothing else sits on this path.
  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      channel_data[channel] = '0;
      for (int row = 0; row < 4; row++) begin
        channel_data[channel] |= {64{channel_select[channel][row]}} & bank_rdata[4*channel+row];
      end
    end
    group_data = group_select ? channel_data[1] : channel_data[0];
  end

  // capture register
  // It loads in every cycle, so no enable has to reach its 64 bits; the word
  // is used only in the cycle after capture_load.
  always_ff @(posedge clk_core) begin
    capture_data <= group_data;
  end

endmodule
