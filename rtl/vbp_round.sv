module vbp_round (
  input  logic [39:0] value,
  input  logic [4:0]  shift,
  output logic [15:0] result
);

  logic [40:0] shifted;
  logic [39:0] quotient;
  logic        guard;
  logic [29:0] below_guard;
  logic        sticky;
  logic        round_up;
  logic        in_range;
  logic        overflow;
  logic [15:0] incremented;
  logic [15:0] rounded;

  // arithmetic shift with one fraction bit kept as the guard
  assign shifted = $signed({value, 1'b0}) >>> shift;
  assign quotient = shifted[40:1];
  assign guard = shifted[0];

  // sticky over the bits below the guard
  always_comb begin
    for (int i = 0; i < 30; i++) begin
      below_guard[i] = value[i] & (5'(i + 1) < shift);
    end
  end

  assign sticky = |below_guard;
  assign round_up = guard & (sticky | quotient[0]);

  // saturate to 16 bits
  assign in_range = quotient[39:15] == {25{quotient[15]}};
  // the increment runs beside the sticky OR and is selected at the end
  assign overflow = (quotient[15:0] == 16'h7fff) & round_up;
  assign incremented = quotient[15:0] + 16'd1;
  assign rounded = round_up ? incremented : quotient[15:0];

  always_comb begin
    if (!in_range) begin
      result = quotient[39] ? 16'h8000 : 16'h7fff;
    end else if (overflow) begin
      result = 16'h7fff;
    end else begin
      result = rounded;
    end
  end

endmodule
