`timescale 1ns / 1ps

// Scan view of a lane for the top-level shift simulation, in place of the lane netlist
module mpdtc_lane (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [1:0]  scan_in,
  output wire [1:0]  scan_out,
  input  wire        bcast_valid,
  input  wire [4:0]  bcast_addr,
  input  wire [27:0] bcast_data,
  input  wire        cand_valid,
  input  wire [25:0] cand_data,
  output wire        res_valid,
  output wire [34:0] res_data
);

  localparam int DEPTH = 4096;

  // Each chain is a shift register as long as the lane netlist's (+lane_length0, +lane_length1).
  // It shifts only while the lane's clk, rst_n and scan_en pins are in shift condition, so those
  // connections are checked too.
  int length [2];
  logic [DEPTH-1:0] chain [2];

  initial begin
    int given;
    for (int j = 0; j < 2; j++) begin
      given = 0;
      if (!$value$plusargs($sformatf("lane_length%0d=%%d", j), given) || given < 1 || given > DEPTH) begin
        $display("FAIL %m: no usable +lane_length%0d", j);
        given = 1;
      end
      length[j] = given;
      chain[j] = 'x;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain[0] <= '0;
      chain[1] <= '0;
    end else if (scan_en === 1'b1) begin
      chain[0] <= {chain[0][DEPTH-2:0], scan_in[0]};
      chain[1] <= {chain[1][DEPTH-2:0], scan_in[1]};
    end else begin
      chain[0] <= 'x;
      chain[1] <= 'x;
    end
  end

  assign scan_out = {chain[1][length[1] - 1], chain[0][length[0] - 1]};
  assign res_valid = 1'b0;
  assign res_data = '0;

endmodule
