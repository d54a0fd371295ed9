// Command and status registers. Every sample ends here with one status word, sent together with
// the command when there is a winner. The unit also keeps the sample parity, the last command
// sent since reset and the sticky flag of dropped packets other than measurements.
module mpdtc_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        measure_drop,
  input  logic        sample_unconfigured,
  input  logic        bounds_missing,
  input  logic        winner_valid,
  input  logic        winner_feasible,
  input  logic [5:0]  winner_state,
  input  logic [9:0]  winner_index,
  input  logic [9:0]  winner_length,
  input  logic        other_drop,
  input  logic        commit_applied,
  input  logic [4:0]  band,
  input  logic [5:0]  applied_state,

  output logic        status_valid,
  output logic [31:0] status_data,
  output logic        cmd_valid,
  output logic [7:0]  cmd_data
);

  logic       parity;
  logic       other_dropped;
  logic       command_sent_before;
  logic [5:0] last_command;
  logic       mismatch;
  logic       status_now;
  logic       command_now;
  logic [2:0] outcome;

  assign mismatch = command_sent_before & (applied_state != last_command);
  assign status_now = measure_drop | sample_unconfigured | winner_valid;
  assign command_now = ~measure_drop & ~sample_unconfigured & winner_valid;

  always_comb begin
    if (measure_drop)
      outcome = 3'd2;
    else if (sample_unconfigured)
      outcome = bounds_missing ? 3'd3 : 3'd4;
    else
      outcome = winner_feasible ? 3'd0 : 3'd1;
  end

  // Sample state
  // A drop reported in the same cycle as a status word belongs to a later packet in stream
  // order, so it stays set for the next status word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      other_dropped <= 1'b0;
    end else begin
      if (status_now)
        other_dropped <= other_drop;
      else if (other_drop)
        other_dropped <= 1'b1;
    end
  end

  // Port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_valid <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      status_valid <= status_now;
      cmd_valid <= command_now;
    end
  end

  // Registers of a status word
  // A command goes out only with a status word, so its registers share the status word's gate.
  logic status_clk;

  mpdtc_clock_gate u_status_gate (
    .clk(clk),
    .enable(status_now),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
      command_sent_before <= 1'b0;
      last_command <= 6'd0;
      status_data <= 32'd0;
      cmd_data <= 8'd0;
    end else begin
      parity <= ~parity;
      status_data[2:0] <= outcome;
      status_data[3] <= ~measure_drop & mismatch;
      status_data[4] <= other_dropped;
      status_data[5] <= commit_applied;
      status_data[10:6] <= measure_drop ? 5'd0 : band;
      status_data[20:11] <= (~measure_drop & ~sample_unconfigured & winner_feasible) ? winner_length : 10'd0;
      status_data[30:21] <= (~measure_drop & ~sample_unconfigured) ? winner_index : 10'd0;
      status_data[31] <= parity;
      if (command_now) begin
        command_sent_before <= 1'b1;
        last_command <= winner_state;
        cmd_data <= {~winner_feasible, parity, winner_state};
      end
    end
  end

endmodule
