// One-step predictor. Two multipliers run a fixed 26-step schedule from the measurement, the
// applied state and the band coefficients, and each result is captured in the cycle it appears
// (a multiplier result only lasts until the next sum on that multiplier reaches its third stage).
// The bounds, the neutral current and ib1/ic1 are sums of products as well, because a product
// with 1.0 (or 0.5) adds a value exactly and the multiplier saturates. This keeps 19-bit carry
// chains out of the unit. It is clock gated outside its schedule.
module mpdtc_predict (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  output logic         done,

  input  logic [5:0]   applied_state,
  input  logic [17:0]  psa,
  input  logic [17:0]  psb,
  input  logic [17:0]  pra,
  input  logic [17:0]  prb,
  input  logic [17:0]  ia,
  input  logic [17:0]  ib,
  input  logic [17:0]  ic,
  input  logic [17:0]  vn,
  input  logic [17:0]  vdc,
  input  logic [17:0]  tref,
  input  logic [17:0]  fref,
  input  logic [175:0] coefficients,
  input  logic [17:0]  half_torque,
  input  logic [17:0]  half_flux,
  input  logic [17:0]  half_neutral,

  output logic [17:0]  ba,
  output logic [17:0]  bb,
  output logic [17:0]  psa1,
  output logic [17:0]  psb1,
  output logic [17:0]  pra1,
  output logic [17:0]  prb1,
  output logic [17:0]  vn1,
  output logic [17:0]  ia1,
  output logic [17:0]  ib1,
  output logic [17:0]  ic1,
  output logic [17:0]  torque0,
  output logic [17:0]  flux0,
  output logic [17:0]  torque_low,
  output logic [17:0]  torque_high,
  output logic [17:0]  flux_low,
  output logic [17:0]  flux_high,
  output logic [17:0]  neutral_low,
  output logic [17:0]  neutral_high
);

  localparam logic [4:0] LAST_STEP = 5'd25;
  localparam logic [17:0] ONE = 18'h08000;
  localparam logic [17:0] HALF = 18'h04000;

  // Clock gate
  logic busy;
  logic gated_clk;

  mpdtc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(start | busy),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Sequencer
  logic [4:0] step;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 5'd0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 5'd0;
    end else if (busy) begin
      step <= step + 5'd1;
      if (step == LAST_STEP)
        busy <= 1'b0;
    end
  end

  assign done = busy & (step == LAST_STEP);

  // Coefficients in 18-bit form
  logic [17:0] a_ss;
  logic [17:0] a_sr;
  logic [17:0] a_rs;
  logic [17:0] a_rp;
  logic [17:0] a_rq;
  logic [17:0] g_s;
  logic [17:0] g_r;
  logic [17:0] h;
  logic [17:0] k_n;
  logic [17:0] b_alpha;
  logic [17:0] b_beta;

  assign a_ss = {coefficients[15], coefficients[15:0], 1'b0};
  assign a_sr = {coefficients[31], coefficients[31:16], 1'b0};
  assign a_rs = {coefficients[47], coefficients[47:32], 1'b0};
  assign a_rp = {coefficients[63], coefficients[63:48], 1'b0};
  assign a_rq = {coefficients[79], coefficients[79:64], 1'b0};
  assign g_s = {coefficients[95], coefficients[95:80], 1'b0};
  assign g_r = {coefficients[111], coefficients[111:96], 1'b0};
  assign h = {coefficients[127], coefficients[127:112], 1'b0};
  assign k_n = {coefficients[143], coefficients[143:128], 1'b0};
  assign b_alpha = {coefficients[159], coefficients[159:144], 1'b0};
  assign b_beta = {coefficients[175], coefficients[175:160], 1'b0};

  // Voltage vector of the applied state
  // Each phase level is -1, 0 or +1, so 2*ua - ub - uc lies in -4..4 and the vector over 4 is
  // that number times 8192.
  logic signed [3:0] level_a;
  logic signed [3:0] level_b;
  logic signed [3:0] level_c;
  logic signed [3:0] alpha_units;
  logic signed [3:0] beta_units;
  logic [17:0]       n_alpha;
  logic [17:0]       n_beta;

  assign level_a = {{3{applied_state[1]}}, applied_state[0]};
  assign level_b = {{3{applied_state[3]}}, applied_state[2]};
  assign level_c = {{3{applied_state[5]}}, applied_state[4]};
  assign alpha_units = level_a + level_a - level_b - level_c;
  assign beta_units = level_b - level_c;
  assign n_alpha = {alpha_units[3], alpha_units, 13'd0};
  assign n_beta = {beta_units[3], beta_units, 13'd0};

  // Phase currents of the phases at the middle level
  logic [17:0] neutral_a;
  logic [17:0] neutral_b;
  logic [17:0] neutral_c;

  assign neutral_a = (applied_state[1:0] == 2'b00) ? ia : 18'd0;
  assign neutral_b = (applied_state[3:2] == 2'b00) ? ib : 18'd0;
  assign neutral_c = (applied_state[5:4] == 2'b00) ? ic : 18'd0;

  // Intermediate results
  logic [17:0] neutral_current;
  logic [17:0] flux_low_root;
  logic [17:0] flux_high_root;
  logic [17:0] ibeta;
  logic [17:0] hb;

  assign neutral_high = half_neutral;

  // Multiplier 0 schedule
  logic        issue_0;
  logic        start_0;
  logic        subtract_0;
  logic [17:0] pre_0;
  logic [17:0] a_0;
  logic [17:0] b_0;
  logic [17:0] result_0;

  always_comb begin
    issue_0 = busy;
    start_0 = 1'b1;
    subtract_0 = 1'b0;
    pre_0 = 18'd0;
    a_0 = 18'd0;
    b_0 = 18'd0;
    case (step)
      5'd0: begin
        a_0 = b_alpha;
        b_0 = vdc;
      end
      5'd1: begin
        pre_0 = pra;
        a_0 = a_rs;
        b_0 = psa;
      end
      5'd2: begin
        start_0 = 1'b0;
        a_0 = a_rp;
        b_0 = pra;
      end
      5'd3: begin
        start_0 = 1'b0;
        subtract_0 = 1'b1;
        a_0 = a_rq;
        b_0 = prb;
      end
      5'd4: begin
        pre_0 = psa;
        a_0 = a_ss;
        b_0 = psa;
      end
      5'd5: begin
        start_0 = 1'b0;
        a_0 = a_sr;
        b_0 = pra;
      end
      5'd6: begin
        start_0 = 1'b0;
        a_0 = ba;
        b_0 = n_alpha;
      end
      5'd7: begin
        pre_0 = vn;
        a_0 = k_n;
        b_0 = neutral_current;
      end
      5'd8: begin
        subtract_0 = 1'b1;
        pre_0 = fref;
        a_0 = half_flux;
        b_0 = ONE;
      end
      5'd9: begin
        pre_0 = fref;
        a_0 = half_flux;
        b_0 = ONE;
      end
      5'd10: begin
        a_0 = g_s;
        b_0 = psa1;
      end
      5'd11: begin
        start_0 = 1'b0;
        subtract_0 = 1'b1;
        a_0 = g_r;
        b_0 = pra1;
      end
      5'd12: begin
        a_0 = flux_low_root;
        b_0 = flux_low_root;
      end
      5'd13: begin
        a_0 = flux_high_root;
        b_0 = flux_high_root;
      end
      5'd14: begin
        a_0 = psa1;
        b_0 = prb1;
      end
      5'd15: begin
        start_0 = 1'b0;
        subtract_0 = 1'b1;
        a_0 = psb1;
        b_0 = pra1;
      end
      5'd21: begin
        subtract_0 = 1'b1;
        pre_0 = hb;
        a_0 = ia1;
        b_0 = HALF;
      end
      default: issue_0 = 1'b0;
    endcase
  end

  // Multiplier 1 schedule
  logic        issue_1;
  logic        start_1;
  logic        subtract_1;
  logic [17:0] pre_1;
  logic [17:0] a_1;
  logic [17:0] b_1;
  logic [17:0] result_1;

  always_comb begin
    issue_1 = busy;
    start_1 = 1'b1;
    subtract_1 = 1'b0;
    pre_1 = 18'd0;
    a_1 = 18'd0;
    b_1 = 18'd0;
    case (step)
      5'd0: begin
        pre_1 = neutral_a;
        a_1 = neutral_b;
        b_1 = ONE;
      end
      5'd1: begin
        start_1 = 1'b0;
        a_1 = neutral_c;
        b_1 = ONE;
      end
      5'd2: begin
        a_1 = b_beta;
        b_1 = vdc;
      end
      5'd3: begin
        pre_1 = prb;
        a_1 = a_rs;
        b_1 = psb;
      end
      5'd4: begin
        start_1 = 1'b0;
        a_1 = a_rp;
        b_1 = prb;
      end
      5'd5: begin
        start_1 = 1'b0;
        a_1 = a_rq;
        b_1 = pra;
      end
      5'd6: begin
        pre_1 = psb;
        a_1 = a_ss;
        b_1 = psb;
      end
      5'd7: begin
        start_1 = 1'b0;
        a_1 = a_sr;
        b_1 = prb;
      end
      5'd8: begin
        start_1 = 1'b0;
        a_1 = bb;
        b_1 = n_beta;
      end
      5'd9: begin
        subtract_1 = 1'b1;
        pre_1 = tref;
        a_1 = half_torque;
        b_1 = ONE;
      end
      5'd10: begin
        pre_1 = tref;
        a_1 = half_torque;
        b_1 = ONE;
      end
      5'd11: begin
        subtract_1 = 1'b1;
        a_1 = half_neutral;
        b_1 = ONE;
      end
      5'd12: begin
        a_1 = g_s;
        b_1 = psb1;
      end
      5'd13: begin
        start_1 = 1'b0;
        subtract_1 = 1'b1;
        a_1 = g_r;
        b_1 = prb1;
      end
      5'd14: begin
        a_1 = psa1;
        b_1 = psa1;
      end
      5'd15: begin
        start_1 = 1'b0;
        a_1 = psb1;
        b_1 = psb1;
      end
      5'd17: begin
        a_1 = h;
        b_1 = ibeta;
      end
      5'd21: begin
        subtract_1 = 1'b1;
        a_1 = ia1;
        b_1 = HALF;
      end
      5'd22: begin
        start_1 = 1'b0;
        subtract_1 = 1'b1;
        a_1 = hb;
        b_1 = ONE;
      end
      default: issue_1 = 1'b0;
    endcase
  end

  mpdtc_mult u_mult_0 (
    .clk(gated_clk),
    .rst_n(rst_n),
    .issue(issue_0),
    .start(start_0),
    .subtract(subtract_0),
    .pre(pre_0),
    .a(a_0),
    .b(b_0),
    .result(result_0)
  );

  mpdtc_mult u_mult_1 (
    .clk(gated_clk),
    .rst_n(rst_n),
    .issue(issue_1),
    .start(start_1),
    .subtract(subtract_1),
    .pre(pre_1),
    .a(a_1),
    .b(b_1),
    .result(result_1)
  );

  // Result capture
  // A sum issued last in step s is valid in step s+3 only.
  always_ff @(posedge gated_clk) begin
    if (busy) begin
      case (step)
        5'd3: ba <= result_0;
        5'd6: pra1 <= result_0;
        5'd9: psa1 <= result_0;
        5'd10: vn1 <= result_0;
        5'd11: flux_low_root <= result_0[17] ? 18'd0 : result_0;
        5'd12: flux_high_root <= result_0[17] ? 18'd0 : result_0;
        5'd14: ia1 <= result_0;
        5'd15: flux_low <= result_0;
        5'd16: flux_high <= result_0;
        5'd18: torque0 <= result_0;
        5'd24: ib1 <= result_0;
        default: ;
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (busy) begin
      case (step)
        5'd4: neutral_current <= result_1;
        5'd5: bb <= result_1;
        5'd8: prb1 <= result_1;
        5'd11: psb1 <= result_1;
        5'd12: torque_low <= result_1;
        5'd13: torque_high <= result_1;
        5'd14: neutral_low <= result_1;
        5'd16: ibeta <= result_1;
        5'd18: flux0 <= result_1;
        5'd20: hb <= result_1;
        5'd25: ic1 <= result_1;
        default: ;
      endcase
    end
  end

endmodule
