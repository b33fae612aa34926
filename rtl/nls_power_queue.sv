module nls_power_queue #(
  parameter int WIDTH = 43,
  parameter int DEPTH = 16
) (
  input  logic             clk_core,
  input  logic             core_reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0] slots [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic full;
  logic push_taken;
  logic pop_taken;

  assign empty = count == '0;
  assign full = count == (POINTER_BITS + 1)'(DEPTH);
  assign head = slots[read_pointer];
  assign push_taken = push & ~full;
  assign pop_taken = pop & ~empty;

  always_ff @(posedge clk_core) begin
    if (push_taken) begin
      slots[write_pointer] <= push_data;
    end
  end

  // a push into a full queue is dropped
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push_taken) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop_taken) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push_taken) - (POINTER_BITS + 1)'(pop_taken);
    end
  end

endmodule
