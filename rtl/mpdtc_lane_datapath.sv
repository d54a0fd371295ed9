// Machine model of the lane: both switching steps of one candidate on the multipliers.
// A candidate enters stage 0 at a slot boundary and moves one stage every slot of S cycles,
// so two candidates share the multipliers. The generated schedule package says, for every
// multiplier and phase of the slot, which sum is issued and where each operand comes from:
// a broadcast value, a field of the candidate, a multiplier result still in its accumulator,
// or a value register that caught a result before it was overwritten. The candidate stages and
// each load phase's value registers run on clocks gated by their load condition.
module mpdtc_lane_datapath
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
  input  logic [3:0]        phase,
  input  logic              boundary,
  input  logic              launch,
  input  logic [25:0]       candidate,
  input  logic [26:0][17:0] broadcast,
  output logic [5:0][17:0]  quantities,
  output logic              retire_valid,
  output logic [25:0]       retire_candidate
);

  localparam int SLOT = slot_length(MULTIPLIERS);
  localparam int EXTRAPOLATION = extrapolation_cycle(MULTIPLIERS);
  localparam int RETIRE_STAGE = (EXTRAPOLATION + 1) / SLOT;
  localparam int STAGES = (RETIRE_STAGE + 1 > CANDIDATE_STAGES) ? RETIRE_STAGE + 1 : CANDIDATE_STAGES;

  localparam int BROADCAST_IA1 = 16;
  localparam int BROADCAST_IB1 = 17;
  localparam int BROADCAST_IC1 = 18;

  function automatic logic signed [17:0] saturate(input logic signed [19:0] value);
    if (value[19:17] == 3'b000 || value[19:17] == 3'b111) begin
      return value[17:0];
    end else if (value[19]) begin
      return 18'sh20000;
    end else begin
      return 18'sh1ffff;
    end
  endfunction

  // Level of one phase, +1, 0 or -1
  function automatic logic signed [2:0] level(input logic [1:0] code);
    if (!code[0]) begin
      return 3'sd0;
    end else if (code[1]) begin
      return -3'sd1;
    end else begin
      return 3'sd1;
    end
  endfunction

  // Voltage vector over four, in units of 8192
  function automatic logic signed [17:0] vector_alpha(input logic [5:0] state);
    logic signed [4:0] sum;
    sum = 5'(2 * level(state[1:0])) - 5'(level(state[3:2])) - 5'(level(state[5:4]));
    return {sum, 13'd0};
  endfunction

  function automatic logic signed [17:0] vector_beta(input logic [3:0] phases_bc);
    logic signed [4:0] sum;
    sum = 5'(level(phases_bc[1:0])) - 5'(level(phases_bc[3:2]));
    return {sum, 13'd0};
  endfunction

  // Neutral current, the sum of the currents of the phases at the middle level
  // The phases at the middle level have a clear low bit.
  function automatic logic signed [17:0] neutral_current(input logic [2:0] switching,
                                                         input logic signed [17:0] current_a,
                                                         input logic signed [17:0] current_b,
                                                         input logic signed [17:0] current_c);
    logic signed [19:0] term_a;
    logic signed [19:0] term_b;
    logic signed [19:0] term_c;
    term_a = switching[0] ? 20'sd0 : 20'(current_a);
    term_b = switching[1] ? 20'sd0 : 20'(current_b);
    term_c = switching[2] ? 20'sd0 : 20'(current_c);
    return saturate(term_a + term_b + term_c);
  endfunction

  // OR of the selected sources, at most one is selected in a phase
  function automatic logic [17:0] combine(input logic [SOURCE_COUNT-1:0][17:0] terms);
    logic [17:0] value;
    value = '0;
    for (int n = 0; n < SOURCE_COUNT; n++) begin
      value = value | terms[n];
    end
    return value;
  endfunction

  // Candidate stages
  logic [STAGES-1:0]       stage_valid;
  logic [STAGES-1:0][25:0] stage_candidate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (sample_clear) begin
      stage_valid <= '0;
    end else if (boundary) begin
      stage_valid <= {stage_valid[STAGES-2:0], launch};
    end
  end

  logic stage_clk;

  mpdtc_clock_gate u_stage_gate (
    .clk         (free_clk),
    .enable      (active && boundary),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_candidate <= {stage_candidate[STAGES-2:0], candidate};
  end

  assign retire_valid = stage_valid[RETIRE_STAGE];
  assign retire_candidate = stage_candidate[RETIRE_STAGE];

  // Operand sources
  wire [SOURCE_COUNT-1:0][17:0] sources;
  wire [MULTIPLIERS-1:0][17:0]  results;
  logic [17:0] in1_next;
  logic [17:0] ia2_next;
  logic [17:0] ib2_next;
  logic [17:0] ic2_next;
  logic [17:0] in2_next;

  assign sources[SOURCE_ZERO] = '0;

  genvar k, m, port, s;
  generate
    for (k = 0; k < SOURCE_CANDIDATE_BASE - SOURCE_BROADCAST_BASE; k++) begin : g_broadcast
      assign sources[SOURCE_BROADCAST_BASE+k] = broadcast[k];
    end

    for (k = 0; k < CANDIDATE_STAGES; k++) begin : g_candidate
      assign sources[SOURCE_NA1_STAGE0+k] = vector_alpha(stage_candidate[k][5:0]);
      assign sources[SOURCE_NB1_STAGE0+k] = vector_beta(stage_candidate[k][5:2]);
      assign sources[SOURCE_NA2_STAGE0+k] = vector_alpha(stage_candidate[k][11:6]);
      assign sources[SOURCE_NB2_STAGE0+k] = vector_beta(stage_candidate[k][11:8]);
    end

    for (k = 0; k < 6; k++) begin : g_result
      if (k < MULTIPLIERS) begin : g_present
        assign sources[SOURCE_RESULT_BASE+k] = results[k];
      end else begin : g_absent
        assign sources[SOURCE_RESULT_BASE+k] = '0;
      end
    end
  endgenerate

  // Value registers
  // A value that is read after its accumulator was reused is caught at the last cycle it is
  // still there. A second copy holds it for a further slot when the reads span two slots.
  function automatic bit loads_in_phase(input int load_phase);
    for (int value = 0; value < VALUE_COUNT; value++) begin
      if (value_copies(MULTIPLIERS, value) > 0 && value_load_cycle(MULTIPLIERS, value) % SLOT == load_phase) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  wire [SLOT-1:0] value_clk;

  generate
    for (k = 0; k < SLOT; k++) begin : g_value_gate
      if (loads_in_phase(k)) begin : g_used
        mpdtc_clock_gate u_gate (
          .clk         (free_clk),
          .enable      (active && phase == 4'(k)),
          .test_enable (scan_en),
          .gated_clk   (value_clk[k])
        );
      end else begin : g_unused
        assign value_clk[k] = 1'b0;
      end
    end
  endgenerate

  generate
    for (k = 0; k < VALUE_COUNT; k++) begin : g_value
      localparam int COPIES = value_copies(MULTIPLIERS, k);
      localparam int LOAD_PHASE = value_load_cycle(MULTIPLIERS, k) % SLOT;
      localparam int PRODUCER = value_producer(MULTIPLIERS, k);
      if (COPIES > 0) begin : g_first
        logic [17:0] copy0;
        wire  [17:0] load_value;
        if (PRODUCER >= 0) begin : g_result
          assign load_value = results[PRODUCER];
        end else if (k == VALUE_IN1) begin : g_in1
          assign load_value = in1_next;
        end else if (k == VALUE_IA2) begin : g_ia2
          assign load_value = ia2_next;
        end else if (k == VALUE_IB2) begin : g_ib2
          assign load_value = ib2_next;
        end else if (k == VALUE_IC2) begin : g_ic2
          assign load_value = ic2_next;
        end else begin : g_in2
          assign load_value = in2_next;
        end
        always_ff @(posedge value_clk[LOAD_PHASE]) begin
          copy0 <= load_value;
        end
        assign sources[SOURCE_VALUE_BASE+2*k] = copy0;
      end else begin : g_no_first
        assign sources[SOURCE_VALUE_BASE+2*k] = '0;
      end
      if (COPIES > 1) begin : g_second
        logic [17:0] copy1;
        always_ff @(posedge value_clk[LOAD_PHASE]) begin
          copy1 <= g_first.copy0;
        end
        assign sources[SOURCE_VALUE_BASE+2*k+1] = copy1;
      end else begin : g_no_second
        assign sources[SOURCE_VALUE_BASE+2*k+1] = '0;
      end
    end
  endgenerate

  // Neutral current of step one
  localparam int IN1_CYCLE = adder_cycle(MULTIPLIERS, ADDER_IN1);

  wire [2:0] switching_u1 = {stage_candidate[IN1_CYCLE/SLOT][4], stage_candidate[IN1_CYCLE/SLOT][2],
                             stage_candidate[IN1_CYCLE/SLOT][0]};

  assign in1_next = neutral_current(switching_u1,
                                    broadcast[BROADCAST_IA1], broadcast[BROADCAST_IB1], broadcast[BROADCAST_IC1]);

  // Phase currents after step one
  localparam int IALPHA2_SOURCE = adder_source(MULTIPLIERS, ADDER_CURRENTS2, 0);
  localparam int HB2_SOURCE = adder_source(MULTIPLIERS, ADDER_CURRENTS2, 1);

  wire signed [17:0] ialpha2 = sources[IALPHA2_SOURCE];
  wire signed [17:0] hb2 = sources[HB2_SOURCE];
  wire signed [19:0] half_ialpha2 = 20'(ialpha2 >>> 1);

  assign ia2_next = ialpha2;
  assign ib2_next = saturate(20'(hb2) - half_ialpha2);
  assign ic2_next = saturate(-half_ialpha2 - 20'(hb2));

  // Neutral current of step two
  localparam int IN2_CYCLE = adder_cycle(MULTIPLIERS, ADDER_IN2);

  wire [2:0] switching_u2 = {stage_candidate[IN2_CYCLE/SLOT][10], stage_candidate[IN2_CYCLE/SLOT][8],
                             stage_candidate[IN2_CYCLE/SLOT][6]};

  assign in2_next = neutral_current(switching_u2,
                                    sources[adder_source(MULTIPLIERS, ADDER_IN2, 0)],
                                    sources[adder_source(MULTIPLIERS, ADDER_IN2, 1)],
                                    sources[adder_source(MULTIPLIERS, ADDER_IN2, 2)]);

  // Multipliers with their operand selects
  generate
    for (m = 0; m < MULTIPLIERS; m++) begin : g_mult
      localparam logic [MAX_SLOT-1:0] ISSUE = issue_phases(MULTIPLIERS, m);
      localparam logic [MAX_SLOT-1:0] START = start_phases(MULTIPLIERS, m);
      localparam logic [MAX_SLOT-1:0] SUBTRACT = subtract_phases(MULTIPLIERS, m);
      wire [2:0][17:0] operands;

      for (port = 0; port < 3; port++) begin : g_port
        wire [SOURCE_COUNT-1:0][17:0] terms;
        for (s = 0; s < SOURCE_COUNT; s++) begin : g_source
          localparam logic [MAX_SLOT-1:0] PHASES = operand_phases(MULTIPLIERS, m, port, s);
          if (PHASES != '0) begin : g_used
            assign terms[s] = PHASES[phase] ? sources[s] : '0;
          end else begin : g_unused
            assign terms[s] = '0;
          end
        end

        assign operands[port] = combine(terms);
      end

      mpdtc_mult u_mult (
        .clk      (clk),
        .rst_n    (rst_n),
        .issue    (running && ISSUE[phase]),
        .start    (START[phase]),
        .subtract (SUBTRACT[phase]),
        .pre      (operands[PORT_PRE]),
        .a        (operands[PORT_A]),
        .b        (operands[PORT_B]),
        .result   (results[m])
      );
    end
  endgenerate

  // Quantities at both steps, read by the extrapolation in one cycle
  generate
    for (k = 0; k < 6; k++) begin : g_quantity
      assign quantities[k] = sources[extrapolation_source(MULTIPLIERS, k)];
    end
  endgenerate

endmodule
