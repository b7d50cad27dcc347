// ============================================================================
// fea_merge_node.sv : two-input entry merge node
// ============================================================================

module fea_merge_node #(
  parameter int IN_SLOTS  = 2,
  parameter int OUT_SLOTS = 4,
  parameter int WIDTH     = 51
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [IN_SLOTS*WIDTH-1:0]  a_data,
  input  logic [2:0]                 a_count,
  input  logic [IN_SLOTS*WIDTH-1:0]  b_data,
  input  logic [2:0]                 b_count,
  output logic [OUT_SLOTS*WIDTH-1:0] out_data,
  output logic [2:0]                 out_count
);

  logic [OUT_SLOTS*WIDTH-1:0] merged;

  // input b packed behind input a
  // Slots past the count carry whatever their source holds. The grant keeps
  // a_count + b_count within OUT_SLOTS.
  always_comb begin
    for (int slot = 0; slot < OUT_SLOTS; slot++) begin
      merged[slot*WIDTH +: WIDTH] = b_data[(IN_SLOTS - 1)*WIDTH +: WIDTH];
      for (int index = 0; index < IN_SLOTS; index++) begin
        if (int'(a_count) + index == slot) begin
          merged[slot*WIDTH +: WIDTH] = b_data[index*WIDTH +: WIDTH];
        end
      end
      if ((slot < IN_SLOTS) && (slot < int'(a_count))) begin
        merged[slot*WIDTH +: WIDTH] = a_data[(slot % IN_SLOTS)*WIDTH +: WIDTH];
      end
    end
  end

  // node register
  always_ff @(posedge clk) begin
    out_data <= merged;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= 3'd0;
    end else begin
      out_count <= a_count + b_count;
    end
  end

endmodule
