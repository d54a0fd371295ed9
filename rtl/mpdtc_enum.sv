// Candidate enumerator and dealer. Three pair counters (phase c fastest) walk the admissible
// (first level, second level) pairs of each phase from the applied state, one candidate per
// cycle in index order, and candidate n is dealt to lane n mod 4.
module mpdtc_enum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [5:0]  applied_state,
  output logic [3:0]  cand_valid,
  output logic [25:0] cand_data
);

  // Pair table of one phase: {first-step code, second-step code, transitions}
  function automatic logic [6:0] phase_pair(input logic [1:0] level0, input logic [2:0] position);
    case (level0)
      2'b01: begin
        case (position)
          3'd0: phase_pair = {2'b00, 2'b11, 3'd2};
          3'd1: phase_pair = {2'b00, 2'b00, 3'd1};
          3'd2: phase_pair = {2'b00, 2'b01, 3'd2};
          3'd3: phase_pair = {2'b01, 2'b00, 3'd1};
          default: phase_pair = {2'b01, 2'b01, 3'd0};
        endcase
      end
      2'b11: begin
        case (position)
          3'd0: phase_pair = {2'b11, 2'b11, 3'd0};
          3'd1: phase_pair = {2'b11, 2'b00, 3'd1};
          3'd2: phase_pair = {2'b00, 2'b11, 3'd2};
          3'd3: phase_pair = {2'b00, 2'b00, 3'd1};
          default: phase_pair = {2'b00, 2'b01, 3'd2};
        endcase
      end
      default: begin
        case (position)
          3'd0: phase_pair = {2'b11, 2'b11, 3'd1};
          3'd1: phase_pair = {2'b11, 2'b00, 3'd2};
          3'd2: phase_pair = {2'b00, 2'b11, 3'd1};
          3'd3: phase_pair = {2'b00, 2'b00, 3'd0};
          3'd4: phase_pair = {2'b00, 2'b01, 3'd1};
          3'd5: phase_pair = {2'b01, 2'b00, 3'd2};
          default: phase_pair = {2'b01, 2'b01, 3'd1};
        endcase
      end
    endcase
  endfunction

  logic       dealing;
  logic [5:0] state0;
  logic [2:0] position_a;
  logic [2:0] position_b;
  logic [2:0] position_c;
  logic [9:0] index;
  logic [9:0] remaining;

  // Last pair position per phase, 6 from the middle level and 4 from either rail
  // Phase a needs none, because dealing ends with its last position.
  logic [2:0] last_b;
  logic [2:0] last_c;

  assign last_b = (state0[3:2] == 2'b00) ? 3'd6 : 3'd4;
  assign last_c = (state0[5:4] == 2'b00) ? 3'd6 : 3'd4;

  // Candidate count 125, 175, 245 or 343 by the number of phases at the middle level
  logic [1:0] middle_phases;
  logic [9:0] candidate_count;

  assign middle_phases = {1'b0, applied_state[1:0] == 2'b00} + {1'b0, applied_state[3:2] == 2'b00}
                       + {1'b0, applied_state[5:4] == 2'b00};

  always_comb begin
    case (middle_phases)
      2'd0: candidate_count = 10'd125;
      2'd1: candidate_count = 10'd175;
      2'd2: candidate_count = 10'd245;
      default: candidate_count = 10'd343;
    endcase
  end

  // Counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dealing <= 1'b0;
      position_a <= 3'd0;
      position_b <= 3'd0;
      position_c <= 3'd0;
      index <= 10'd0;
      remaining <= 10'd0;
    end else if (start) begin
      dealing <= 1'b1;
      position_a <= 3'd0;
      position_b <= 3'd0;
      position_c <= 3'd0;
      index <= 10'd0;
      remaining <= candidate_count;
    end else if (dealing) begin
      index <= index + 10'd1;
      remaining <= remaining - 10'd1;
      if (remaining == 10'd1)
        dealing <= 1'b0;
      if (position_c != last_c) begin
        position_c <= position_c + 3'd1;
      end else begin
        position_c <= 3'd0;
        if (position_b != last_b) begin
          position_b <= position_b + 3'd1;
        end else begin
          position_b <= 3'd0;
          position_a <= position_a + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      state0 <= applied_state;
  end

  // Candidate word
  logic [6:0] pair_a;
  logic [6:0] pair_b;
  logic [6:0] pair_c;

  assign pair_a = phase_pair(state0[1:0], position_a);
  assign pair_b = phase_pair(state0[3:2], position_b);
  assign pair_c = phase_pair(state0[5:4], position_c);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 4'd0;
    end else begin
      cand_valid[0] <= dealing & (index[1:0] == 2'd0);
      cand_valid[1] <= dealing & (index[1:0] == 2'd1);
      cand_valid[2] <= dealing & (index[1:0] == 2'd2);
      cand_valid[3] <= dealing & (index[1:0] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    cand_data[5:0] <= {pair_c[6:5], pair_b[6:5], pair_a[6:5]};
    cand_data[11:6] <= {pair_c[4:3], pair_b[4:3], pair_a[4:3]};
    cand_data[14:12] <= pair_a[2:0] + pair_b[2:0] + pair_c[2:0];
    cand_data[24:15] <= index;
    cand_data[25] <= (remaining <= 10'd4);
  end

endmodule
