// Sign-error LMS step

module bgcal_lane_lms (
  input  logic [31:0] acc,
  input  logic [31:0] increment,
  input  logic        freeze,
  input  logic        neg,
  output logic [31:0] acc_next
);

  logic [31:0] addend;
  logic [32:0] total;

  // add for a negative error, subtract otherwise
  assign addend = neg ? increment : ~increment;
  assign total = {acc[31], acc} + {addend[31], addend} + {32'h0, ~neg};

  // saturate, and hold a frozen coefficient
  always_comb begin
    if (freeze) begin
      acc_next = acc;
    end else if (total[32] != total[31]) begin
      acc_next = total[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end else begin
      acc_next = total[31:0];
    end
  end

endmodule
