// Broadcast value registers of the lane, on a clock that runs only with a broadcast word
module mpdtc_lane_broadcast (
  input  logic              clk,
  input  logic [4:0]        address,
  input  logic [17:0]       data,
  output logic [26:0][17:0] values
);

  always_ff @(posedge clk) begin
    for (int k = 0; k < 27; k++) begin
      if (address == 5'(k)) begin
        values[k] <= data;
      end
    end
  end

endmodule
