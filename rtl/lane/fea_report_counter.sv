// ============================================================================
// fea_report_counter.sv : wrapping event counter with clear
// ============================================================================

module fea_report_counter #(
  parameter int WIDTH      = 48,
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  clear,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [WIDTH-1:0]      value
);

  // A clear keeps the step of its own cycle, so no event is lost
  always_ff @(posedge clk) begin
    if (reset) begin
      value <= '0;
    end else if (clear) begin
      value <= WIDTH'(step);
    end else begin
      value <= value + WIDTH'(step);
    end
  end

endmodule
