`timescale 1ns / 1ps

// Scan shift through every chain of a lane or top-level netlist
module mpdtc_scan_tb;

  parameter bit TOP = 1'b0;
  localparam int CHAINS = TOP ? 10 : 2;
  localparam int DEPTH = 8192;
  localparam real PERIOD_NS = 50.0;

  // Clock
  logic clk = 1'b0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Design under test
  logic              rst_n;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  wire  [7:0]        lane_scan_in;
  wire  [7:0]        lane_scan_out;

  if (TOP) begin : g_top
    mpdtc dut (
      .clk          (clk),
      .rst_n        (rst_n),
      .in_valid     (1'b0),
      .in_first     (1'b0),
      .in_last      (1'b0),
      .in_data      (32'h0),
      .in_ready     (),
      .status_valid (),
      .status_data  (),
      .cmd_valid    (),
      .cmd_data     (),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .scan_in      (scan_in),
      .scan_out     (scan_out)
    );

    // Lane scan pins, lane k holding chains 2k and 2k + 1
    assign lane_scan_in = {dut.u_lane3.scan_in, dut.u_lane2.scan_in, dut.u_lane1.scan_in, dut.u_lane0.scan_in};
    assign lane_scan_out = {dut.u_lane3.scan_out, dut.u_lane2.scan_out, dut.u_lane1.scan_out, dut.u_lane0.scan_out};
  end else begin : g_lane
    mpdtc_lane dut (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .scan_in     (scan_in),
      .scan_out    (scan_out),
      .bcast_valid (1'b0),
      .bcast_addr  (5'd0),
      .bcast_data  (28'd0),
      .cand_valid  (1'b0),
      .cand_data   (26'd0),
      .res_valid   (),
      .res_data    ()
    );

    assign lane_scan_in = 8'd0;
    assign lane_scan_out = 8'd0;
  end

  // Patterns and observations
  int              expected [CHAINS];
  logic [DEPTH-1:0] pattern [CHAINS];
  logic [DEPTH-1:0] observed [CHAINS];
  logic [31:0]     state [CHAINS];
  int              cycles;
  int              errors;
  int              pin_errors [8];
  int              pin_first [8];

  function automatic int measured_length(input int chain);
    bit match;
    for (int d = 1; d <= cycles - 64; d++) begin
      match = 1'b1;
      for (int t = 0; t + d < cycles && match; t++)
        match = observed[chain][t + d] === pattern[chain][t];
      if (match)
        return d;
    end
    return -1;
  endfunction

  // Port-to-pin checks at the top, once a cycle
  // Chains 0 to 7 have no flop of the top's own, so a lane's scan pins must follow the ports in the same cycle.
  task automatic check_lane_pins();
    for (int c = 0; c < 8; c++) begin
      if (lane_scan_in[c] !== scan_in[c] || scan_out[c] !== lane_scan_out[c]) begin
        if (pin_errors[c] == 0)
          pin_first[c] = cycles;
        pin_errors[c]++;
      end
    end
  endtask

  initial begin
    int longest;
    int length;
    int given;

    // Expected lengths from the chain order
    longest = 0;
    errors = 0;
    for (int c = 0; c < CHAINS; c++) begin
      given = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), given)) begin
        $display("FAIL chain %0d: no expected length given", c);
        errors++;
      end
      expected[c] = given;
      if (expected[c] > longest)
        longest = expected[c];
      state[c] = 32'h1234_5678 ^ (32'h9E37_79B9 * (c + 1));
      pin_errors[c % 8] = 0;
      pin_first[c % 8] = -1;
    end
    cycles = 2 * longest + 200;
    if (cycles > DEPTH) begin
      $display("FAIL chains longer than the bench holds (%0d cycles of %0d)", cycles, DEPTH);
      $finish;
    end

    // Reset, then shift
    rst_n = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // One bit a cycle on every chain, driven and sampled at the falling edge
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      if (TOP)
        check_lane_pins();
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][t] = scan_out[c];
        state[c] = state[c] ^ (state[c] << 13);
        state[c] = state[c] ^ (state[c] >> 17);
        state[c] = state[c] ^ (state[c] << 5);
        pattern[c][t] = state[c][0];
        scan_in[c] = state[c][0];
      end
    end

    // Lengths
    for (int c = 0; c < CHAINS; c++) begin
      length = measured_length(c);
      if (length < 0) begin
        $display("FAIL chain %0d: the pattern never came out whole (expected after %0d cycles)", c, expected[c]);
        errors++;
      end else if (length != expected[c]) begin
        $display("FAIL chain %0d: the pattern came out after %0d cycles, the chain order has %0d flops", c, length, expected[c]);
        errors++;
      end else begin
        $display("PASS chain %0d: the pattern came out after %0d cycles, the chain order has %0d flops", c, length, expected[c]);
      end
    end

    if (TOP) begin
      for (int c = 0; c < 8; c++) begin
        if (pin_errors[c] != 0) begin
          $display("FAIL chain %0d: u_lane%0d scan pin %0d does not follow scan_in/scan_out[%0d] (%0d cycles, first at %0d)",
                   c, c / 2, c % 2, c, pin_errors[c], pin_first[c]);
          errors++;
        end else begin
          $display("PASS chain %0d: scan_in[%0d] reaches u_lane%0d.scan_in[%0d] and u_lane%0d.scan_out[%0d] reaches scan_out[%0d]",
                   c, c, c / 2, c % 2, c / 2, c % 2, c);
        end
      end
    end

    if (errors == 0)
      $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    else
      $display("SCAN FAIL %0d errors", errors);
    $finish;
  end

endmodule
