// Saturating 10-bit quotient of an 18-bit numerator and denominator.
// On load we decide the saturated cases (zero denominator, numerator not positive, quotient
// above 1023) and keep the numerator's top eight bits as the partial remainder. Ten restoring
// steps then shift in the remaining numerator bits, one quotient bit each, so the quotient is
// valid eleven cycles after the load cycle and holds until the next load.
module mpdtc_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic signed [18:0] numerator,
  input  logic        [17:0] denominator,
  output logic        [9:0]  quotient,
  output logic               busy
);

  logic [3:0]  steps_left;
  logic        saturate_high;
  logic        saturate_low;
  logic [17:0] divisor;
  logic [17:0] remainder;
  logic [9:0]  shift;

  // Load: saturation cases
  wire numerator_positive = !numerator[18] && (numerator[17:0] != 18'd0);
  wire quotient_overflow = (denominator[17:8] == 10'd0) && (numerator[17:10] >= denominator[7:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left <= 4'd0;
      saturate_high <= 1'b0;
      saturate_low <= 1'b0;
    end else if (load) begin
      steps_left <= 4'd10;
      saturate_high <= (denominator == 18'd0) || (numerator_positive && quotient_overflow);
      saturate_low <= (denominator != 18'd0) && !numerator_positive;
    end else if (steps_left != 4'd0) begin
      steps_left <= steps_left - 4'd1;
    end
  end

  assign busy = steps_left != 4'd0;

  // Restoring steps
  // The partial remainder stays below the divisor, so a partial of 2^18 or more always
  // exceeds it and the sign of a 19-bit difference decides the rest.
  wire [18:0] partial = {remainder, shift[9]};
  wire [18:0] difference = partial - {1'b0, divisor};
  wire        quotient_bit = partial[18] || !difference[18];

  always_ff @(posedge clk) begin
    if (load) begin
      divisor <= denominator;
      remainder <= {10'd0, numerator[17:10]};
      shift <= numerator[9:0];
    end else if (steps_left != 4'd0) begin
      remainder <= quotient_bit ? difference[17:0] : partial[17:0];
      shift <= {shift[8:0], quotient_bit};
    end
  end

  always_comb begin
    if (saturate_high) begin
      quotient = 10'd1023;
    end else if (saturate_low) begin
      quotient = 10'd0;
    end else begin
      quotient = shift;
    end
  end

endmodule
