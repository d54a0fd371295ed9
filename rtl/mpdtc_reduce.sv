// Reduction of the four lane results. The result wires are captured at the middle, behind only
// the hold multiplexer, and each result is held until the sample's last has arrived.
// Lanes 0/1 and 2/3 are compared in one cycle and the two winners in the next, each into a
// register, which puts cmd_valid four cycles after the last res_valid, against a bound of five.
module mpdtc_reduce (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         sample_start,
  input  logic [3:0]   res_valid,
  input  logic [139:0] res_data,
  input  logic         command_sent,

  output logic         winner_valid,
  output logic         winner_feasible,
  output logic [5:0]   winner_state,
  output logic [9:0]   winner_index,
  output logic [9:0]   winner_length
);

  // Carry vector of a 3:2 compressor, bit 13 drops out of the 14-bit sum
  function automatic logic [12:0] majority(input logic [13:0] x, input logic [13:0] y, input logic [13:0] z);
    majority = (x[12:0] & y[12:0]) | (x[12:0] & z[12:0]) | (y[12:0] & z[12:0]);
  endfunction

  // Sign and zero of a.t * b.L - b.t * a.L
  // The six shifted rows are reduced in a carry-save tree, and the +3 of the three negated
  // rows enters through the free low bits of the carry vectors, so only one 14-bit adder
  // remains. The zero test needs no carries: x + y is zero when every sum bit equals the
  // carry that x | y of the bit below would produce.
  function automatic logic [1:0] cost_order(input logic [2:0] t_a, input logic [9:0] length_a,
                                            input logic [2:0] t_b, input logic [9:0] length_b);
    logic [13:0] row_0;
    logic [13:0] row_1;
    logic [13:0] row_2;
    logic [13:0] row_3;
    logic [13:0] row_4;
    logic [13:0] row_5;
    logic [13:0] sum_0;
    logic [13:0] carry_0;
    logic [13:0] sum_1;
    logic [13:0] carry_1;
    logic [13:0] sum_2;
    logic [13:0] carry_2;
    logic [13:0] sum_3;
    logic [13:0] carry_3;
    logic [13:0] difference;
    logic [13:0] zero_bits;
    row_0 = t_a[0] ? {4'd0, length_b} : 14'd0;
    row_1 = t_a[1] ? {3'd0, length_b, 1'b0} : 14'd0;
    row_2 = t_a[2] ? {2'd0, length_b, 2'd0} : 14'd0;
    row_3 = ~(t_b[0] ? {4'd0, length_a} : 14'd0);
    row_4 = ~(t_b[1] ? {3'd0, length_a, 1'b0} : 14'd0);
    row_5 = ~(t_b[2] ? {2'd0, length_a, 2'd0} : 14'd0);
    sum_0 = row_0 ^ row_1 ^ row_2;
    carry_0 = {majority(row_0, row_1, row_2), 1'b1};
    sum_1 = row_3 ^ row_4 ^ row_5;
    carry_1 = {majority(row_3, row_4, row_5), 1'b1};
    sum_2 = sum_0 ^ carry_0 ^ sum_1;
    carry_2 = {majority(sum_0, carry_0, sum_1), 1'b1};
    sum_3 = sum_2 ^ carry_2 ^ carry_1;
    carry_3 = {majority(sum_2, carry_2, carry_1), 1'b0};
    difference = sum_3 + carry_3;
    zero_bits = (sum_3 ^ carry_3) ^ {(sum_3[12:0] | carry_3[12:0]), 1'b0};
    cost_order = {difference[13], zero_bits == 14'd0};
  endfunction

  // a better than b in the candidate order
  function automatic logic better(input logic [34:0] a, input logic [34:0] b);
    logic [1:0] cost;
    cost = cost_order(a[19:17], a[29:20], b[19:17], b[29:20]);
    if (a[0] != b[0])
      better = a[0];
    else if (a[0] & ~cost[0])
      better = cost[1];
    else if (a[0] & (a[29:20] != b[29:20]))
      better = a[29:20] > b[29:20];
    else if (~a[0] & (a[34:17] != b[34:17]))
      better = a[34:17] < b[34:17];
    else
      better = a[16:7] < b[16:7];
  endfunction

  // Result capture at the middle, held until the sample's results are complete
  logic [3:0]  held_valid;
  wire  [34:0] held [4];

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic        result_clk;
    logic [34:0] result_q;

    mpdtc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(res_valid[k]),
      .test_enable(scan_en),
      .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk)
      result_q <= res_data[35 * k +: 35];

    assign held[k] = result_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      held_valid <= 4'd0;
    else if (sample_start)
      held_valid <= 4'd0;
    else
      held_valid <= held_valid | res_valid;
  end

  // First level
  logic [1:0]  pair_valid;
  logic [34:0] pair_west;
  logic [34:0] pair_east;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pair_valid <= 2'd0;
    else if (sample_start)
      pair_valid <= 2'd0;
    else
      pair_valid <= {held_valid[2] & held_valid[3], held_valid[0] & held_valid[1]};
  end

  always_ff @(posedge clk) begin
    pair_west <= better(held[0], held[1]) ? held[0] : held[1];
    pair_east <= better(held[2], held[3]) ? held[2] : held[3];
  end

  // Second level
  logic        decided;
  logic        final_valid;
  logic [34:0] winner;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided <= 1'b0;
      final_valid <= 1'b0;
    end else if (sample_start) begin
      decided <= 1'b0;
      final_valid <= 1'b0;
    end else begin
      if (&pair_valid)
        decided <= 1'b1;
      final_valid <= &pair_valid & ~decided;
    end
  end

  always_ff @(posedge clk) begin
    winner <= better(pair_west, pair_east) ? pair_west : pair_east;
  end

  assign winner_valid = final_valid;
  assign winner_feasible = winner[0];
  assign winner_state = winner[6:1];
  assign winner_index = winner[16:7];
  assign winner_length = winner[29:20];

  // Result-to-command bound
  // We count cycles from the last res_valid of a sample at the lane pins until cmd_valid.
  logic [3:0] seen;
  logic       waiting;
  logic [2:0] age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= 4'd0;
      waiting <= 1'b0;
      age <= 3'd0;
    end else begin
      if (sample_start)
        seen <= 4'd0;
      else
        seen <= seen | res_valid;
      if ((res_valid != 4'd0) & ((seen | res_valid) == 4'hF)) begin
        waiting <= 1'b1;
        age <= 3'd1;
      end else if (command_sent) begin
        waiting <= 1'b0;
      end else if (waiting & (age != 3'd7)) begin
        age <= age + 3'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (waiting)
      assert (command_sent || (age < 3'd5)) else $error("cmd_valid later than five cycles after the last res_valid");
  end

endmodule
