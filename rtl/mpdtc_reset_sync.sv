// Reset synchronizer, asynchronous assert and two-flop release
module mpdtc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // The tester drives reset directly in test mode
  assign rst_sync_n = test_mode ? rst_n : stages[1];

endmodule
