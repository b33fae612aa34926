module nls_power_list (
  input  logic clk_core,
  input  logic core_reset,
  input  logic clear,
  input  logic insert_valid,
  input  logic [30:0] insert_power,
  input  logic [12:0] insert_offset,
  input  logic [4:0] insert_hypothesis,
  output logic [7:0][30:0] entry_power,
  output logic [7:0][12:0] entry_offset,
  output logic [7:0][4:0] entry_hypothesis
);

  localparam int ENTRIES = 8;

  logic        candidate_valid;
  logic [30:0] candidate_power;
  logic [12:0] candidate_offset;
  logic [4:0]  candidate_hypothesis;
  logic [ENTRIES-1:0] candidate_mask;
  logic        candidate_beats_prior;
  logic [3:0]  prior_position;
  logic [ENTRIES-1:0] compare_mask;
  logic [ENTRIES-1:0] adjusted_mask;
  logic [3:0]  position;
  logic [ENTRIES-1:0] shifted_mask;
  logic [7:0][30:0] shifted_power;
  logic [7:0][12:0] shifted_offset;
  logic [7:0][4:0]  shifted_hypothesis;

  // compare against the list as it stands
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      compare_mask[k] = insert_power > entry_power[k];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset | clear) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= insert_valid & (insert_power != '0);
    end
  end

  // the entry being inserted in this cycle is not yet in the list
  always_ff @(posedge clk_core) begin
    candidate_power <= insert_power;
    candidate_offset <= insert_offset;
    candidate_hypothesis <= insert_hypothesis;
    candidate_mask <= compare_mask;
    candidate_beats_prior <= insert_power > candidate_power;
  end

  // correct the mask for the previous insertion
  // the list is sorted, so the mask is a thermometer code, and the previous
  // insertion pushed one entry in at prior_position
  assign shifted_mask = {candidate_mask[ENTRIES-2:0], 1'b0};

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (k < 32'(prior_position)) begin
        adjusted_mask[k] = candidate_mask[k];
      end else if (k == 32'(prior_position)) begin
        adjusted_mask[k] = candidate_beats_prior;
      end else begin
        adjusted_mask[k] = shifted_mask[k];
      end
    end
  end

  // first entry the candidate exceeds
  always_comb begin
    position = 4'(ENTRIES);
    if (candidate_valid) begin
      for (int k = ENTRIES - 1; k >= 0; k--) begin
        if (adjusted_mask[k]) begin
          position = 4'(k);
        end
      end
    end
  end

  // insert and shift down
  assign shifted_power = {entry_power[ENTRIES-2:0], 31'd0};
  assign shifted_offset = {entry_offset[ENTRIES-2:0], 13'd0};
  assign shifted_hypothesis = {entry_hypothesis[ENTRIES-2:0], 5'd0};

  always_ff @(posedge clk_core) begin
    if (core_reset | clear) begin
      entry_power <= '0;
      entry_offset <= '0;
      entry_hypothesis <= '0;
      prior_position <= 4'(ENTRIES);
    end else begin
      prior_position <= position;
      for (int k = 0; k < ENTRIES; k++) begin
        if (k == 32'(position)) begin
          entry_power[k] <= candidate_power;
          entry_offset[k] <= candidate_offset;
          entry_hypothesis[k] <= candidate_hypothesis;
        end else if (k > 32'(position)) begin
          entry_power[k] <= shifted_power[k];
          entry_offset[k] <= shifted_offset[k];
          entry_hypothesis[k] <= shifted_hypothesis[k];
        end
      end
    end
  end

endmodule
