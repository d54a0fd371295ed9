// Best candidate of the lane.
// A result is registered together with the two cross products of its transitions and the
// best length, then compared with the best result in the next cycle. The comparison is a
// total order (feasibility, cost t/L, length, index for feasible results, worst violation
// and index otherwise), so the best result does not depend on the order of the bank. The
// candidate and best registers run on clocks gated by their load conditions.
module mpdtc_lane_select (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        active,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        sample_clear,
  input  logic        result_valid,
  input  logic        result_feasible,
  input  logic        result_last,
  input  logic [5:0]  result_u1,
  input  logic [2:0]  result_t,
  input  logic [9:0]  result_index,
  input  logic [9:0]  result_length,
  input  logic [17:0] result_violation,
  output logic        finish,
  output logic [34:0] best_word
);

  // Best result
  logic        best_valid;
  logic        best_feasible;
  logic [5:0]  best_u1;
  logic [2:0]  best_t;
  logic [9:0]  best_index;
  logic [9:0]  best_length;
  logic [17:0] best_violation;

  // Transitions times length, by shift and add
  function automatic logic [12:0] cost(input logic [2:0] transitions, input logic [9:0] length);
    logic [12:0] single;
    logic [12:0] double;
    logic [12:0] quadruple;
    single = transitions[0] ? 13'(length) : 13'd0;
    double = transitions[1] ? 13'(length) << 1 : 13'd0;
    quadruple = transitions[2] ? 13'(length) << 2 : 13'd0;
    return single + double + quadruple;
  endfunction

  // Candidate stage
  logic        candidate_valid;
  logic        candidate_feasible;
  logic        candidate_last;
  logic [5:0]  candidate_u1;
  logic [2:0]  candidate_t;
  logic [9:0]  candidate_index;
  logic [9:0]  candidate_length;
  logic [17:0] candidate_violation;
  logic [12:0] candidate_cost;
  logic [12:0] best_cost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= result_valid;
    end
  end

  logic candidate_clk;

  mpdtc_clock_gate u_candidate_gate (
    .clk         (free_clk),
    .enable      (active && result_valid),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_feasible <= result_feasible;
    candidate_last <= result_last;
    candidate_u1 <= result_u1;
    candidate_t <= result_t;
    candidate_index <= result_index;
    candidate_length <= result_length;
    candidate_violation <= result_violation;
    candidate_cost <= cost(result_t, best_length);
    best_cost <= cost(best_t, result_length);
  end

  // Order
  logic better;

  always_comb begin
    if (candidate_feasible != best_feasible) begin
      better = candidate_feasible;
    end else if (candidate_feasible) begin
      if (candidate_cost != best_cost) begin
        better = candidate_cost < best_cost;
      end else if (candidate_length != best_length) begin
        better = candidate_length > best_length;
      end else begin
        better = candidate_index < best_index;
      end
    end else if (candidate_violation != best_violation) begin
      better = candidate_violation < best_violation;
    end else begin
      better = candidate_index < best_index;
    end
  end

  wire replace = candidate_valid && (!best_valid || better);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      finish <= 1'b0;
    end else begin
      if (sample_clear) begin
        best_valid <= 1'b0;
      end else if (candidate_valid) begin
        best_valid <= 1'b1;
      end
      finish <= candidate_valid && candidate_last;
    end
  end

  logic best_clk;

  mpdtc_clock_gate u_best_gate (
    .clk         (free_clk),
    .enable      (active && replace),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_feasible <= candidate_feasible;
    best_u1 <= candidate_u1;
    best_t <= candidate_t;
    best_index <= candidate_index;
    best_length <= candidate_length;
    best_violation <= candidate_violation;
  end

  // Lane result word
  always_comb begin
    best_word[0] = best_feasible;
    best_word[6:1] = best_u1;
    best_word[16:7] = best_index;
    if (best_feasible) begin
      best_word[34:17] = {5'd0, best_length, best_t};
    end else begin
      best_word[34:17] = best_violation;
    end
  end

endmodule
