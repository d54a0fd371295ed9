// Signed 18x18 multiply-accumulate in three registered stages.
// Stage 1 registers the operands. Stage 2 forms nine radix-4 Booth partial products and
// reduces them, together with the preload of a new sum, to a sum and a carry vector.
// Stage 3 adds both vectors to the accumulator (or to zero when a sum starts), so the
// result of a sum of k products issued in consecutive cycles is ready three cycles after
// the last issue.
module mpdtc_mult (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               issue,
  input  logic               start,
  input  logic               subtract,
  input  logic signed [17:0] pre,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [17:0] result
);

  // 38 bits hold the preload and at least seven full-scale products
  localparam int WIDTH = 38;
  localparam int ROWS = 11;
  localparam int LEVELS = 5;
  localparam int PREFIX_LEVELS = 6;

  // Stage 1: operand registers
  logic               issue_1;
  logic               start_1;
  logic               subtract_1;
  logic signed [17:0] a_1;
  logic signed [17:0] b_1;
  logic signed [17:0] pre_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_1 <= 1'b0;
      start_1 <= 1'b0;
      subtract_1 <= 1'b0;
    end else begin
      issue_1 <= issue;
      start_1 <= issue & start;
      subtract_1 <= subtract;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      a_1 <= a;
      b_1 <= b;
      pre_1 <= pre;
    end
  end

  // Stage 2: Booth radix-4 partial products
  // Subtraction negates every Booth digit, which negates the product at no extra depth.
  // Each row carries the sign-extension constant in its upper bits and the +1 of the
  // previous row's negation in its two free low bits.
  wire [17:0] b_low = b_1;
  wire [18:0] a_single = {a_1[17], a_1};
  wire [18:0] a_double = {a_1, 1'b0};
  wire [8:0]  digit_negative;
  wire [WIDTH-1:0] rows [ROWS];

  genvar i, j, k;
  generate
    for (i = 0; i < 9; i++) begin : g_booth
      wire bit_high = b_low[2*i+1];
      wire bit_mid = b_low[2*i];
      wire bit_low;
      if (i == 0) begin : g_first
        assign bit_low = 1'b0;
      end else begin : g_next
        assign bit_low = b_low[2*i-1];
      end
      wire select_single = bit_mid ^ bit_low;
      wire select_double = (bit_high & ~bit_mid & ~bit_low) | (~bit_high & bit_mid & bit_low);
      wire [18:0] magnitude = ({19{select_single}} & a_single) | ({19{select_double}} & a_double);
      wire [18:0] partial = magnitude ^ {19{digit_negative[i]}};
      assign digit_negative[i] = bit_high ^ subtract_1;

      wire [WIDTH-1:0] row;
      if (i == 0) begin : g_row_first
        assign row = {{(WIDTH-21){1'b0}}, ~partial[18], partial[18], partial[18], partial[17:0]};
      end else if (i == 8) begin : g_row_last
        assign row = {3'b111, ~partial[18], partial[17:0], 1'b0, digit_negative[i-1], {(2*i-2){1'b0}}};
      end else begin : g_row_middle
        assign row = {{(WIDTH-2*i-20){1'b0}}, 1'b1, ~partial[18], partial[17:0], 1'b0,
                      digit_negative[i-1], {(2*i-2){1'b0}}};
      end
      assign rows[i] = row;
    end
  endgenerate

  // Last negation bit and the preload (pre << 15) + 16384 of a new sum
  assign rows[9] = {{(WIDTH-17){1'b0}}, digit_negative[8], 16'b0};
  assign rows[10] = start_1 ? {{(WIDTH-33){pre_1[17]}}, pre_1, 1'b1, 14'b0} : '0;

  // Stage 2: carry-save tree, eleven rows to two in five levels of 3:2 compressors
  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int n = 0; n < level; n++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  generate
    for (k = 0; k < LEVELS; k++) begin : g_level
      localparam int IN_ROWS = rows_at(k);
      localparam int GROUPS = IN_ROWS / 3;
      wire [WIDTH-1:0] in_rows [ROWS];
      wire [WIDTH-1:0] out_rows [ROWS];
      for (j = 0; j < ROWS; j++) begin : g_input
        if (k == 0) begin : g_booth_rows
          assign in_rows[j] = rows[j];
        end else begin : g_previous
          assign in_rows[j] = g_level[k-1].out_rows[j];
        end
      end
      for (j = 0; j < GROUPS; j++) begin : g_compress
        wire [WIDTH-1:0] x = in_rows[3*j];
        wire [WIDTH-1:0] y = in_rows[3*j+1];
        wire [WIDTH-1:0] z = in_rows[3*j+2];
        wire [WIDTH-2:0] majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
        assign out_rows[2*j] = x ^ y ^ z;
        assign out_rows[2*j+1] = {majority, 1'b0};
      end
      for (j = 3 * GROUPS; j < IN_ROWS; j++) begin : g_pass
        assign out_rows[2*GROUPS+j-3*GROUPS] = in_rows[j];
      end
      for (j = rows_at(k+1); j < ROWS; j++) begin : g_unused
        assign out_rows[j] = '0;
      end
    end
  endgenerate

  logic             issue_2;
  logic             start_2;
  logic [WIDTH-1:0] sum_2;
  logic [WIDTH-1:0] carry_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_2 <= 1'b0;
      start_2 <= 1'b0;
    end else begin
      issue_2 <= issue_1;
      start_2 <= start_1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_1) begin
      sum_2 <= g_level[LEVELS-1].out_rows[0];
      carry_2 <= g_level[LEVELS-1].out_rows[1];
    end
  end

  // Stage 3: accumulate, one 3:2 level then a Sklansky prefix adder
  logic [WIDTH-1:0] accumulator;

  wire [WIDTH-1:0] base = start_2 ? '0 : accumulator;
  wire [WIDTH-1:0] half_sum = base ^ sum_2 ^ carry_2;
  wire [WIDTH-2:0] half_majority = (base[WIDTH-2:0] & sum_2[WIDTH-2:0]) | (base[WIDTH-2:0] & carry_2[WIDTH-2:0]) | (sum_2[WIDTH-2:0] & carry_2[WIDTH-2:0]);
  wire [WIDTH-1:0] addend = {half_majority, 1'b0};
  wire [WIDTH-1:0] propagate = half_sum ^ addend;

  // Sklansky prefix tree
  // At level k every bit whose index has bit k set combines with the last bit of the lower
  // half of its block. The masks are constants, so the spread below is plain wiring.
  function automatic logic [WIDTH-1:0] upper_half(input int level);
    logic [WIDTH-1:0] mask;
    for (int position = 0; position < WIDTH; position++) begin
      mask[position] = (position >> level) % 2 == 1;
    end
    return mask;
  endfunction

  function automatic logic [WIDTH-1:0] lower_last(input int level);
    logic [WIDTH-1:0] mask;
    for (int position = 0; position < WIDTH; position++) begin
      mask[position] = position % (2 << level) == (1 << level) - 1;
    end
    return mask;
  endfunction

  // Copies every set bit into the 2^level bits above it
  function automatic logic [WIDTH-1:0] spread(input logic [WIDTH-1:0] value, input int level);
    logic [WIDTH-1:0] spread_value;
    spread_value = value << 1;
    for (int step = 0; step < PREFIX_LEVELS; step++) begin
      if (step < level) begin
        spread_value = spread_value | (spread_value << (1 << step));
      end
    end
    return spread_value;
  endfunction

  generate
    for (k = 0; k <= PREFIX_LEVELS; k++) begin : g_prefix
      wire [WIDTH-1:0] group_generate;
      wire [WIDTH-1:0] group_propagate;
      if (k == 0) begin : g_bits
        assign group_generate = half_sum & addend;
        assign group_propagate = propagate;
      end else begin : g_combine
        localparam logic [WIDTH-1:0] UPPER = upper_half(k - 1);
        localparam logic [WIDTH-1:0] LAST = lower_last(k - 1);
        wire [WIDTH-1:0] generate_in = g_prefix[k-1].group_generate;
        wire [WIDTH-1:0] propagate_in = g_prefix[k-1].group_propagate;
        wire [WIDTH-1:0] generate_lower = spread(generate_in & LAST, k - 1) & UPPER;
        wire [WIDTH-1:0] propagate_lower = spread(propagate_in & LAST, k - 1) & UPPER;
        assign group_generate = generate_in | (propagate_in & generate_lower);
        assign group_propagate = propagate_in & (propagate_lower | ~UPPER);
      end
    end
  endgenerate

  wire [WIDTH-1:0] carries = {g_prefix[PREFIX_LEVELS].group_generate[WIDTH-2:0], 1'b0};
  wire unused_prefix = ^{g_prefix[PREFIX_LEVELS].group_propagate, g_prefix[PREFIX_LEVELS].group_generate[WIDTH-1]};
  wire [WIDTH-1:0] total = propagate ^ carries;

  always_ff @(posedge clk) begin
    if (issue_2) begin
      accumulator <= total;
    end
  end

  // Rounded and saturated result
  wire overflow = (accumulator[WIDTH-1:32] != {(WIDTH-32){accumulator[WIDTH-1]}});

  assign result = !overflow ? accumulator[32:15] : accumulator[WIDTH-1] ? 18'sh20000 : 18'sh1ffff;

endmodule
