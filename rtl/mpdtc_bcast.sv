// Broadcast sequencer. A sample starts with the clear word, then sends addresses 0 to 8 once the
// band coefficients are loaded, 9 to 26 once the predictor is done, and finally the start word.
module mpdtc_bcast (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sample_start,
  input  logic         coef_loaded,
  input  logic         predict_done,

  input  logic [143:0] coefficients,
  input  logic [9:0]   extrap_ceiling,
  input  logic [17:0]  ba,
  input  logic [17:0]  bb,
  input  logic [17:0]  psa1,
  input  logic [17:0]  psb1,
  input  logic [17:0]  pra1,
  input  logic [17:0]  prb1,
  input  logic [17:0]  vn1,
  input  logic [17:0]  ia1,
  input  logic [17:0]  ib1,
  input  logic [17:0]  ic1,
  input  logic [17:0]  torque0,
  input  logic [17:0]  flux0,
  input  logic [17:0]  torque_low,
  input  logic [17:0]  torque_high,
  input  logic [17:0]  flux_low,
  input  logic [17:0]  flux_high,
  input  logic [17:0]  neutral_low,
  input  logic [17:0]  neutral_high,

  output logic         bcast_valid,
  output logic [4:0]   bcast_addr,
  output logic [27:0]  bcast_data
);

  localparam logic [4:0] LAST_VALUE = 5'd26;
  localparam logic [4:0] CLEAR = 5'd30;
  localparam logic [4:0] START = 5'd31;

  logic       sending;
  logic [4:0] address;
  logic       coef_ready;
  logic       predict_ready;
  logic       value_ready;

  assign value_ready = (address <= 5'd8) ? coef_ready : predict_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      address <= 5'd0;
      coef_ready <= 1'b0;
      predict_ready <= 1'b0;
    end else if (sample_start) begin
      sending <= 1'b1;
      address <= 5'd0;
      coef_ready <= 1'b0;
      predict_ready <= 1'b0;
    end else begin
      if (coef_loaded)
        coef_ready <= 1'b1;
      if (predict_done)
        predict_ready <= 1'b1;
      if (sending & value_ready) begin
        address <= address + 5'd1;
        if (address == LAST_VALUE)
          sending <= 1'b0;
      end
    end
  end

  // Value of the current address
  logic [17:0] value;

  always_comb begin
    case (address)
      5'd0: value = {coefficients[15], coefficients[15:0], 1'b0};
      5'd1: value = {coefficients[31], coefficients[31:16], 1'b0};
      5'd2: value = {coefficients[47], coefficients[47:32], 1'b0};
      5'd3: value = {coefficients[63], coefficients[63:48], 1'b0};
      5'd4: value = {coefficients[79], coefficients[79:64], 1'b0};
      5'd5: value = {coefficients[95], coefficients[95:80], 1'b0};
      5'd6: value = {coefficients[111], coefficients[111:96], 1'b0};
      5'd7: value = {coefficients[127], coefficients[127:112], 1'b0};
      5'd8: value = {coefficients[143], coefficients[143:128], 1'b0};
      5'd9: value = ba;
      5'd10: value = bb;
      5'd11: value = psa1;
      5'd12: value = psb1;
      5'd13: value = pra1;
      5'd14: value = prb1;
      5'd15: value = vn1;
      5'd16: value = ia1;
      5'd17: value = ib1;
      5'd18: value = ic1;
      5'd19: value = torque0;
      5'd20: value = flux0;
      5'd21: value = torque_low;
      5'd22: value = torque_high;
      5'd23: value = flux_low;
      5'd24: value = flux_high;
      5'd25: value = neutral_low;
      default: value = neutral_high;
    endcase
  end

  // Bus registers
  // The start word follows the last value in the next cycle.
  logic send_start;
  logic send_start_q;

  assign send_start = sending & value_ready & (address == LAST_VALUE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bcast_valid <= 1'b0;
    else
      bcast_valid <= sample_start | (sending & value_ready) | send_start_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      send_start_q <= 1'b0;
    else
      send_start_q <= send_start;
  end

  always_ff @(posedge clk) begin
    if (sample_start) begin
      bcast_addr <= CLEAR;
      bcast_data <= 28'd0;
    end else if (send_start_q) begin
      bcast_addr <= START;
      bcast_data <= 28'd0;
    end else begin
      bcast_addr <= address;
      bcast_data <= {(address == LAST_VALUE) ? extrap_ceiling : 10'd0, value};
    end
  end

endmodule
