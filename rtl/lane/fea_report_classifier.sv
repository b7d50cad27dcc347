// ============================================================================
// fea_report_classifier.sv : inner-code failure class of a codeword
// ============================================================================

module fea_report_classifier (
  input  logic [1:0] outcome,
  input  logic [3:0] flags,
  output logic [1:0] failure_class
);

  localparam logic [1:0] OUTCOME_CLEAN         = 2'd0;
  localparam logic [1:0] OUTCOME_CORRECTED     = 2'd1;
  localparam logic [1:0] OUTCOME_UNCORRECTABLE = 2'd2;

  localparam logic [1:0] CLASS_NONE            = 2'd0;
  localparam logic [1:0] CLASS_MISCORRECTION   = 2'd1;
  localparam logic [1:0] CLASS_DETECTED        = 2'd2;
  localparam logic [1:0] CLASS_ERASURE_MISS    = 2'd3;

  logic flagged;

  assign flagged = flags != 4'd0;

  always_comb begin
    case (outcome)
      OUTCOME_CLEAN:         failure_class = flagged ? CLASS_ERASURE_MISS : CLASS_NONE;
      OUTCOME_CORRECTED:     failure_class = flagged ? CLASS_MISCORRECTION : CLASS_NONE;
      OUTCOME_UNCORRECTABLE: failure_class = CLASS_DETECTED;
      default:               failure_class = CLASS_NONE;
    endcase
  end

endmodule
