// Feasibility, extrapolated length and worst violation of each candidate.
// The torque, flux and neutral-point values of both steps are read in one cycle and go
// through a short pipeline: distances to the bounds, then violations and the divider load,
// then feasibility and worst violation. Each candidate in flight has its own set of three
// dividers, so a divide may take two slots. Before the first candidate the same pipeline
// turns the broadcast point q0 into its violations, which the feasibility test compares with.
// Every register group runs on a clock gated by the cycles in which it loads.
module mpdtc_lane_extrap
  import mpdtc_lane_schedule_pkg::*;
#(
  parameter int MULTIPLIERS = 4
) (
  input  logic              clk,
  input  logic              free_clk,
  input  logic              active,
  input  logic              scan_en,
  input  logic              rst_n,
  input  logic              sample_clear,
  input  logic              running,
  input  logic              setup,
  input  logic [3:0]        phase,
  input  logic              slot_parity,
  input  logic [26:0][17:0] broadcast,
  input  logic [5:0][17:0]  quantities,
  input  logic              retire_valid,
  input  logic [25:0]       retire_candidate,
  output logic              result_valid,
  output logic              result_feasible,
  output logic              result_last,
  output logic [5:0]        result_u1,
  output logic [2:0]        result_t,
  output logic [9:0]        result_index,
  output logic [9:0]        result_length,
  output logic [17:0]       result_violation
);

  // Cycles after the candidate's launch, the quotient is valid eleven cycles after the load
  localparam int SLOT = slot_length(MULTIPLIERS);
  localparam int LOAD_CYCLE = extrapolation_cycle(MULTIPLIERS) + 1;
  localparam int FEASIBLE_CYCLE = LOAD_CYCLE + 1;
  localparam int LENGTH_CYCLE = LOAD_CYCLE + 11;
  localparam int RESULT_CYCLE = LENGTH_CYCLE + 1;

  // Broadcast addresses of q0 and of the bounds, torque, flux and neutral point
  localparam int Q0_T = 19;
  localparam int Q0_F = 20;
  localparam int Q0_V = 15;
  localparam int LOW_T = 21;

  // Divider set of the candidate at a given cycle after its launch
  function automatic logic set_at(input int cycle, input logic parity);
    return parity ^ 1'((cycle / SLOT) % 2);
  endfunction

  function automatic logic [17:0] violation(input logic signed [18:0] above, input logic signed [18:0] below);
    logic signed [18:0] larger;
    larger = (above >= below) ? above : below;
    return larger[18] ? 18'd0 : larger[17:0];
  endfunction

  wire divider_load = running && phase == 4'(LOAD_CYCLE % SLOT);
  wire feasible_load = running && phase == 4'(FEASIBLE_CYCLE % SLOT);
  wire length_load = running && phase == 4'(LENGTH_CYCLE % SLOT);
  wire load_set = set_at(LOAD_CYCLE, slot_parity);
  wire feasible_set = set_at(FEASIBLE_CYCLE, slot_parity);
  wire length_set = set_at(LENGTH_CYCLE, slot_parity);
  wire result_set = set_at(RESULT_CYCLE, slot_parity);

  logic setup_done;

  // Clocks
  // The distances are read only by a divider load and in the cycle after setup. While the slots run,
  // the cycle before a divider load has the phase before the load's. A start moves the phase to the
  // slot's last, where no load falls for any multiplier count.

  logic [1:0] divider_busy;
  logic       distance_clk;
  logic       load_clk;
  logic       q0_clk;
  logic       feasible_clk;
  logic [1:0] divider_clk;

  wire distance_load = setup || !running || phase == 4'((LOAD_CYCLE - 1) % SLOT);

  mpdtc_clock_gate u_distance_gate (
    .clk         (free_clk),
    .enable      (active && distance_load),
    .test_enable (scan_en),
    .gated_clk   (distance_clk)
  );

  mpdtc_clock_gate u_load_gate (
    .clk         (free_clk),
    .enable      (active && divider_load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  mpdtc_clock_gate u_q0_gate (
    .clk         (free_clk),
    .enable      (active && setup_done),
    .test_enable (scan_en),
    .gated_clk   (q0_clk)
  );

  mpdtc_clock_gate u_feasible_gate (
    .clk         (free_clk),
    .enable      (active && feasible_load),
    .test_enable (scan_en),
    .gated_clk   (feasible_clk)
  );

  genvar q, set;
  generate
    for (set = 0; set < 2; set++) begin : g_divider_gate
      mpdtc_clock_gate u_gate (
        .clk         (free_clk),
        .enable      (active && ((divider_load && load_set == 1'(set)) || divider_busy[set])),
        .test_enable (scan_en),
        .gated_clk   (divider_clk[set])
      );
    end
  endgenerate

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_done <= 1'b0;
    end else begin
      setup_done <= setup;
    end
  end

  logic [2:0][17:0] violation_q0;
  logic [2:0][17:0] violation_q1;
  logic [2:0][17:0] violation_q2;
  logic [1:0][2:0][9:0] quotients;
  logic [1:0][2:0]      quotient_busy;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      divider_busy[n] = |quotient_busy[n];
    end
  end

  generate
    for (q = 0; q < 3; q++) begin : g_quantity
      wire signed [17:0] low = broadcast[LOW_T+2*q];
      wire signed [17:0] high = broadcast[LOW_T+2*q+1];
      wire signed [17:0] q0 = (q == 0) ? broadcast[Q0_T] : (q == 1) ? broadcast[Q0_F] : broadcast[Q0_V];
      wire signed [17:0] q1 = setup ? q0 : quantities[q];
      wire signed [17:0] q2 = quantities[3+q];

      // Distances to the bounds and the slope
      logic signed [18:0] above1;
      logic signed [18:0] below1;
      logic signed [18:0] above2;
      logic signed [18:0] below2;
      logic signed [18:0] slope;

      always_ff @(posedge distance_clk) begin
        above1 <= 19'(q1) - 19'(high);
        below1 <= 19'(low) - 19'(q1);
        above2 <= 19'(q2) - 19'(high);
        below2 <= 19'(low) - 19'(q2);
        slope <= 19'(q2) - 19'(q1);
      end

      // Violations and divider operands
      // Rising: distance hi - q2 over the slope. Falling: q2 - lo over the negated slope.
      wire rising = !slope[18] && (slope != 19'sd0);
      wire signed [18:0] numerator = rising ? -above2 : -below2;
      wire [17:0] magnitude = slope[18] ? 18'(-slope) : slope[17:0];

      always_ff @(posedge load_clk) begin
        violation_q1[q] <= violation(above1, below1);
        violation_q2[q] <= violation(above2, below2);
      end

      always_ff @(posedge q0_clk) begin
        violation_q0[q] <= violation(above1, below1);
      end

      for (set = 0; set < 2; set++) begin : g_set
        mpdtc_divider u_divider (
          .clk         (divider_clk[set]),
          .rst_n       (rst_n),
          .load        (divider_load && load_set == 1'(set)),
          .numerator   (numerator),
          .denominator (magnitude),
          .quotient    (quotients[set][q]),
          .busy        (quotient_busy[set][q])
        );
      end
    end
  endgenerate

  // Feasibility and worst violation at step two
  logic [2:0] feasible_quantity;

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      feasible_quantity[n] = (violation_q1[n] == 18'd0 || violation_q1[n] < violation_q0[n])
                          && (violation_q2[n] == 18'd0 || violation_q2[n] < violation_q1[n]);
    end
  end

  wire [17:0] violation_t2 = violation_q2[0];
  wire [17:0] violation_f2 = violation_q2[1];
  wire [17:0] violation_v3 = violation_q2[2];
  wire [17:0] worst = (violation_t2 >= violation_f2 && violation_t2 >= violation_v3) ? violation_t2
                    : (violation_f2 >= violation_v3) ? violation_f2 : violation_v3;

  // Candidate of each divider set
  logic [1:0]       set_valid;
  logic [1:0]       set_last;
  logic [1:0][5:0]  set_u1;
  logic [1:0][2:0]  set_t;
  logic [1:0][9:0]  set_index;
  logic [1:0]       set_feasible;
  logic [1:0][17:0] set_violation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid <= '0;
    end else if (sample_clear) begin
      set_valid <= '0;
    end else if (divider_load) begin
      set_valid[load_set] <= retire_valid;
    end
  end

  always_ff @(posedge load_clk) begin
    set_last[load_set] <= retire_candidate[25];
    set_index[load_set] <= retire_candidate[24:15];
    set_t[load_set] <= retire_candidate[14:12];
    set_u1[load_set] <= retire_candidate[5:0];
  end

  always_ff @(posedge feasible_clk) begin
    set_feasible[feasible_set] <= &feasible_quantity;
    set_violation[feasible_set] <= worst;
  end

  // Length: two steps plus the fewest whole steps to a bound
  wire [2:0][9:0] steps = quotients[length_set];
  wire [9:0] fewest_steps = (steps[0] <= steps[1] && steps[0] <= steps[2]) ? steps[0]
                          : (steps[1] <= steps[2]) ? steps[1] : steps[2];
  logic [9:0] length;

  always_ff @(posedge clk) begin
    if (length_load) begin
      length <= (fewest_steps >= 10'd1021) ? 10'd1023 : fewest_steps + 10'd2;
    end
  end

  // Result of the candidate
  assign result_valid = running && phase == 4'(RESULT_CYCLE % SLOT) && set_valid[result_set];
  assign result_feasible = set_feasible[result_set];
  assign result_last = set_last[result_set];
  assign result_u1 = set_u1[result_set];
  assign result_t = set_t[result_set];
  assign result_index = set_index[result_set];
  assign result_length = length;
  assign result_violation = set_violation[result_set];

endmodule
