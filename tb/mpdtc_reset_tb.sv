`timescale 1ns / 1ps

// Four-state reset testbench of mpdtc, with unknown inputs wherever the interface allows them
module mpdtc_reset_tb;

  localparam real PERIOD_NS = 12.5;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 200;
  localparam int EVALUATION_CYCLES = 150;
  localparam int ABORT_CYCLES = 600;
  localparam int TIMEOUT_CYCLES = 4000;
  localparam int MESSAGE_LIMIT = 5;

  // Outputs of the sample below, from the reference model
  localparam logic [7:0]  EXPECTED_COMMAND = 8'h14;
  localparam logic [31:0] EXPECTED_STATUS = 32'h0620_7ca0;

  // Clock
  logic clk;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // Design under test
  // Every input but the mode pins starts unknown and stays so until it matters.
  logic        rst_n;
  logic        in_valid;
  logic        in_first;
  logic        in_last;
  logic [31:0] in_data;
  logic        scan_en;
  logic        test_mode;
  logic [9:0]  scan_in;
  logic        in_ready;
  logic        status_valid;
  logic [31:0] status_data;
  logic        cmd_valid;
  logic [7:0]  cmd_data;
  logic [9:0]  scan_out;

  mpdtc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_first     (in_first),
    .in_last      (in_last),
    .in_data      (in_data),
    .in_ready     (in_ready),
    .status_valid (status_valid),
    .status_data  (status_data),
    .cmd_valid    (cmd_valid),
    .cmd_data     (cmd_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Sample words: bounds, band 18, then a measurement from (+,+,+), as {in_first, in_last, in_data}
  localparam int CONFIG_WORDS = 13;
  localparam int SAMPLE_WORDS = 26;

  function automatic logic [33:0] sample_word(input int n);
    case (n)
      0:  return {2'b10, 32'h2100_0300};
      1:  return {2'b00, 32'h0000_0148};
      2:  return {2'b00, 32'h0000_028f};
      3:  return {2'b01, 32'h0000_028f};
      4:  return {2'b10, 32'h2090_0800};
      5:  return {2'b00, 32'h0005_fffb};
      6:  return {2'b00, 32'hfffb_0004};
      7:  return {2'b00, 32'h7d9e_0028};
      8:  return {2'b00, 32'h376d_77fa};
      9:  return {2'b00, 32'h0056_fff5};
      10: return {2'b00, 32'h2265_0095};
      11: return {2'b00, 32'hd8f1_91b7};
      12: return {2'b01, 32'hc386_cd61};
      13: return {2'b10, 32'h1000_0c15};
      14: return {2'b00, 32'h0003_f731};
      15: return {2'b00, 32'h0000_7fb2};
      16: return {2'b00, 32'h0000_0e43};
      17: return {2'b00, 32'h0000_764a};
      18: return {2'b00, 32'h0003_d3fb};
      19: return {2'b00, 32'h0000_2f0b};
      20: return {2'b00, 32'h0003_fcff};
      21: return {2'b00, 32'h0000_0000};
      22: return {2'b00, 32'h0000_f70a};
      23: return {2'b00, 32'h0000_2800};
      24: return {2'b00, 32'h0003_e6b2};
      default: return {2'b01, 32'h0000_8000};
    endcase
  endfunction

  // Results
  int    passed;
  int    failed;
  string test_name;
  int    test_errors;

  task automatic error(input string text);
    test_errors++;
    if (test_errors <= MESSAGE_LIMIT)
      $display("  %0.2f ns: %s", $realtime, text);
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    test_errors = 0;
  endtask

  task automatic end_test();
    if (test_errors == 0) begin
      passed++;
      $display("PASS %s", test_name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", test_name, test_errors);
    end
  endtask

  // Port checks, once a cycle at the falling edge
  // since_release numbers the cycles from the one in which rst_n rose (0), so the synchronizer
  // holds the engine in reset up to cycle 2 and in_ready must rise in cycle 3.
  int          since_release;
  int          cycles;
  int          status_count;
  int          command_count;
  int          last_status_cycle;
  int          last_command_cycle;
  logic [31:0] last_status;
  logic [7:0]  last_command;

  task automatic tick();
    @(negedge clk);
    cycles++;
    if (rst_n === 1'b1)
      since_release++;
    if (rst_n !== 1'b1 || since_release <= 2) begin
      if (in_ready !== 1'b0 || status_valid !== 1'b0 || cmd_valid !== 1'b0)
        error($sformatf("in reset: in_ready %b, status_valid %b, cmd_valid %b, all must be low",
                        in_ready, status_valid, cmd_valid));
    end else if ($isunknown(in_ready) || $isunknown(status_valid) || $isunknown(cmd_valid)) begin
      error($sformatf("unknown control output: in_ready %b, status_valid %b, cmd_valid %b",
                      in_ready, status_valid, cmd_valid));
    end else begin
      if (since_release == 3 && in_ready !== 1'b1)
        error("in_ready is not high in the first cycle after the synchronizer");
      if (status_valid) begin
        if ($isunknown(status_data))
          error($sformatf("status_data unknown (%h) with status_valid", status_data));
        status_count++;
        last_status = status_data;
        last_status_cycle = cycles;
      end
      if (cmd_valid) begin
        if ($isunknown(cmd_data))
          error($sformatf("cmd_data unknown (%h) with cmd_valid", cmd_data));
        command_count++;
        last_command = cmd_data;
        last_command_cycle = cycles;
      end
    end
    if ($isunknown(scan_out))
      error($sformatf("scan_out unknown (%b)", scan_out));
  endtask

  // Reset
  // The assertion falls between clock edges, as an outside reset would.
  task automatic assert_reset();
    @(posedge clk);
    #(PERIOD_NS / 4.0);
    rst_n = 1'b0;
    since_release = 0;
    in_valid = 1'bx;
    in_first = 1'bx;
    in_last = 1'bx;
    in_data = 'x;
  endtask

  task automatic release_reset();
    repeat (RESET_CYCLES)
      tick();
    rst_n = 1'b1;
    repeat (3)
      tick();
    in_valid = 1'b0;
    repeat (2)
      tick();
  endtask

  // Stream
  task automatic send_words(input int first, input int last);
    int waited;
    for (int n = first; n <= last; n++) begin
      {in_first, in_last, in_data} = sample_word(n);
      in_valid = 1'b1;
      waited = 0;
      while (in_ready !== 1'b1 && waited < TIMEOUT_CYCLES) begin
        tick();
        waited++;
      end
      if (waited >= TIMEOUT_CYCLES) begin
        error($sformatf("word %0d not accepted within %0d cycles", n, TIMEOUT_CYCLES));
        break;
      end
      tick();
    end
    in_valid = 1'b0;
    in_first = 1'bx;
    in_last = 1'bx;
    in_data = 'x;
  endtask

  task automatic wait_status(input int count);
    int waited;
    waited = 0;
    while (status_count < count && waited < TIMEOUT_CYCLES) begin
      tick();
      waited++;
    end
    if (status_count < count)
      error($sformatf("no status word within %0d cycles", TIMEOUT_CYCLES));
  endtask

  task automatic run_sample();
    status_count = 0;
    command_count = 0;
    send_words(0, SAMPLE_WORDS - 1);
    wait_status(1);
    repeat (20)
      tick();
    if (status_count != 1 || command_count != 1) begin
      error($sformatf("%0d status words and %0d commands, expected one of each", status_count, command_count));
      return;
    end
    if (last_status !== EXPECTED_STATUS)
      error($sformatf("status 0x%08h, expected 0x%08h", last_status, EXPECTED_STATUS));
    if (last_command !== EXPECTED_COMMAND)
      error($sformatf("command 0x%02h, expected 0x%02h", last_command, EXPECTED_COMMAND));
    if (last_status_cycle - last_command_cycle > 1 || last_status_cycle < last_command_cycle)
      error("command and status word more than one cycle apart");
  endtask

  // Sequence
  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    passed = 0;
    failed = 0;
    cycles = 0;
    since_release = 0;
    status_count = 0;
    command_count = 0;
    last_status_cycle = 0;
    last_command_cycle = 0;

    begin_test("power-on reset with unknown inputs, outputs low and in_ready after three cycles");
    release_reset();
    end_test();

    begin_test("idle after reset, control outputs known");
    repeat (IDLE_CYCLES)
      tick();
    if (status_count != 0 || command_count != 0)
      error("output word while idle");
    end_test();

    begin_test("configuration and one sample, outputs known and status word arrives");
    run_sample();
    end_test();

    begin_test("reset asserted during lane evaluation");
    send_words(CONFIG_WORDS, SAMPLE_WORDS - 1);
    repeat (EVALUATION_CYCLES)
      tick();
    if (status_count != 1)
      error("status word before the reset, so the reset did not meet the sample in progress");
    assert_reset();
    release_reset();
    end_test();

    begin_test("aborted sample sends nothing, control outputs known");
    repeat (ABORT_CYCLES)
      tick();
    if (status_count != 1 || command_count != 1)
      error("output word of the aborted sample");
    end_test();

    begin_test("configuration and one sample after the reset during lane evaluation");
    run_sample();
    end_test();

    // The measurement header has swapped the tables, so the copy runs under the payload words.
    begin_test("reset asserted in mid-packet during the background copy");
    status_count = 0;
    command_count = 0;
    send_words(0, CONFIG_WORDS + 5);
    assert_reset();
    release_reset();
    repeat (ABORT_CYCLES)
      tick();
    if (status_count != 0 || command_count != 0)
      error("output word of the aborted packet");
    end_test();

    begin_test("configuration and one sample after the mid-packet reset");
    run_sample();
    end_test();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
