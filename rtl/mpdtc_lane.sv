// Lane partition: candidate bank, machine model, extrapolation and selection.
// Broadcast address 30 opens a sample and clears the bank; the dealer then writes the lane's
// candidates while the broadcast words arrive. Address 31 starts the slot counter, and from
// then on one candidate leaves the prefetch register at every slot boundary. The lane sends
// its best result once the candidate flagged last has been compared. Its datapath runs on a
// clock gated from the clear to that result, and each register group that loads less often has
// a gate of its own with the group's load condition.
module mpdtc_lane
  import mpdtc_lane_schedule_pkg::*;
#(
  parameter int MULTIPLIERS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic        bcast_valid,
  input  logic [4:0]  bcast_addr,
  input  logic [27:0] bcast_data,
  input  logic        cand_valid,
  input  logic [25:0] cand_data,
  output logic        res_valid,
  output logic [34:0] res_data
);

  localparam int SLOT = slot_length(MULTIPLIERS);
  localparam logic [4:0] ADDRESS_CLEAR = 5'd30;
  localparam logic [4:0] ADDRESS_START = 5'd31;

  // Scan chains are stitched by the flow
  assign scan_out = 2'b00;

  wire clear = bcast_valid && bcast_addr == ADDRESS_CLEAR;
  wire start = bcast_valid && bcast_addr == ADDRESS_START;

  // Sample control
  logic       active;
  logic       sample_clear;
  logic       running;
  logic       setup;
  logic [3:0] phase;
  logic       slot_parity;
  logic       launch_done;
  logic       finish;
  logic       prefetch_valid;
  logic [25:0] prefetch;

  wire boundary = running && phase == 4'(SLOT - 1);
  wire launch = boundary && prefetch_valid && !launch_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      sample_clear <= 1'b0;
      running <= 1'b0;
      setup <= 1'b0;
      phase <= 4'd0;
      slot_parity <= 1'b0;
      launch_done <= 1'b0;
    end else begin
      sample_clear <= clear;
      setup <= start;
      if (clear) begin
        active <= 1'b1;
      end else if (finish) begin
        active <= 1'b0;
      end
      if (clear || finish) begin
        running <= 1'b0;
      end else if (start) begin
        running <= 1'b1;
      end
      if (start) begin
        phase <= 4'(SLOT - 1);
      end else if (running) begin
        phase <= boundary ? 4'd0 : phase + 4'd1;
      end
      if (clear) begin
        slot_parity <= 1'b0;
      end else if (boundary) begin
        slot_parity <= !slot_parity;
      end
      if (clear) begin
        launch_done <= 1'b0;
      end else if (launch && prefetch[25]) begin
        launch_done <= 1'b1;
      end
    end
  end

  // Clocks
  logic datapath_clk;
  logic broadcast_clk;

  mpdtc_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  mpdtc_clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (bcast_valid),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  // Candidate bank
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [31:0] sram_write_data;
  logic [31:0] sram_read_data;

  mpdtc_sram u_bank (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  mpdtc_lane_bank u_bank_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .clear           (clear),
    .write           (cand_valid),
    .write_candidate (cand_data),
    .consume         (launch),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_address    (sram_address),
    .sram_write_data (sram_write_data),
    .sram_read_data  (sram_read_data),
    .prefetch_valid  (prefetch_valid),
    .prefetch        (prefetch)
  );

  // Broadcast values
  logic [26:0][17:0] broadcast;

  mpdtc_lane_broadcast u_broadcast (
    .clk     (broadcast_clk),
    .address (bcast_addr),
    .data    (bcast_data[17:0]),
    .values  (broadcast)
  );

  // Machine model
  logic [5:0][17:0] quantities;
  logic             retire_valid;
  logic [25:0]      retire_candidate;

  mpdtc_lane_datapath #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_datapath (
    .clk              (datapath_clk),
    .free_clk         (clk),
    .active           (active),
    .scan_en          (scan_en),
    .rst_n            (rst_n),
    .sample_clear     (sample_clear),
    .running          (running),
    .phase            (phase),
    .boundary         (boundary),
    .launch           (launch),
    .candidate        (prefetch),
    .broadcast        (broadcast),
    .quantities       (quantities),
    .retire_valid     (retire_valid),
    .retire_candidate (retire_candidate)
  );

  // Extrapolation
  logic        result_valid;
  logic        result_feasible;
  logic        result_last;
  logic [5:0]  result_u1;
  logic [2:0]  result_t;
  logic [9:0]  result_index;
  logic [9:0]  result_length;
  logic [17:0] result_violation;

  mpdtc_lane_extrap #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_extrap (
    .clk              (datapath_clk),
    .free_clk         (clk),
    .active           (active),
    .scan_en          (scan_en),
    .rst_n            (rst_n),
    .sample_clear     (sample_clear),
    .running          (running),
    .setup            (setup),
    .phase            (phase),
    .slot_parity      (slot_parity),
    .broadcast        (broadcast),
    .quantities       (quantities),
    .retire_valid     (retire_valid),
    .retire_candidate (retire_candidate),
    .result_valid     (result_valid),
    .result_feasible  (result_feasible),
    .result_last      (result_last),
    .result_u1        (result_u1),
    .result_t         (result_t),
    .result_index     (result_index),
    .result_length    (result_length),
    .result_violation (result_violation)
  );

  // Selection
  logic [34:0] best_word;

  mpdtc_lane_select u_select (
    .clk              (datapath_clk),
    .free_clk         (clk),
    .active           (active),
    .scan_en          (scan_en),
    .rst_n            (rst_n),
    .sample_clear     (sample_clear),
    .result_valid     (result_valid),
    .result_feasible  (result_feasible),
    .result_last      (result_last),
    .result_u1        (result_u1),
    .result_t         (result_t),
    .result_index     (result_index),
    .result_length    (result_length),
    .result_violation (result_violation),
    .finish           (finish),
    .best_word        (best_word)
  );

  // Result registers at the pins
  logic result_clk;

  mpdtc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= finish;
    end
  end

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= '0;
    end else begin
      res_data <= best_word;
    end
  end

endmodule
