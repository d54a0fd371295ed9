`timescale 1ns / 1ps

// Cycles from the last lane result of a sample to its command, over one run of the bench cases
// (+test=NAME, and +cases=FOLDER, tests/cases by default)
module mpdtc_bound_tb;

  localparam int FILE_WORDS = 65536;
  localparam longint QUIET_CYCLES = 3000;
  localparam longint STALL_CYCLES = 10000;
  localparam longint LATE_CYCLES = 64;

  // Clock
  logic clk = 1'b0;
  always #6.25 clk = ~clk;

  // Design under test
  logic        rst_n;
  logic        test_mode;
  logic        in_valid;
  logic        in_first;
  logic        in_last;
  logic [31:0] in_data;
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
    .scan_en      (1'b0),
    .test_mode    (test_mode),
    .scan_in      (10'd0),
    .scan_out     (scan_out)
  );

  // The lane result pins inside the top
  wire [3:0] res_valid = dut.res_valid;

  // Case files
  string       test_name;
  string       case_folder;
  int          bound;
  logic [63:0] stim [0:FILE_WORDS-1];
  logic [63:0] expected [0:FILE_WORDS-1];
  int          stim_end;
  int          expect_end;
  int          commands_expected;

  // Run state
  longint cycle;
  longint cycle_limit;
  bit     failed;
  int     stim_index;
  bit     stim_done;
  longint stim_done_cycle;
  bit     presenting;
  longint present_cycle;
  longint reference_cycle;
  bit     after_reset;
  bit     cadence_armed;
  longint cadence_cycles;
  bit     header_seen;
  longint last_header_cycle;
  bit     wait_armed;
  longint wait_count;
  bit     reset_low;
  longint reset_release;
  longint release_cycle;

  // Measurement
  logic [3:0] seen;
  longint     last_result;
  int         expect_index;
  int         commands;
  int         statuses;
  longint     last_output_cycle;
  longint     worst;
  int         measured;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("FAIL %s (run %s, cycle %0d)", reason, test_name, cycle);
    end
  endtask

  task automatic load_cases();
    logic [3:0] kind;

    for (int i = 0; i < FILE_WORDS; i++) begin
      stim[i] = {4'hE, 60'h0};
      expected[i] = {4'hE, 60'h0};
    end
    $readmemh({case_folder, "/", test_name, ".stim"}, stim);
    $readmemh({case_folder, "/", test_name, ".expect"}, expected);

    stim_end = -1;
    cycle_limit = 20000;
    for (int i = 0; i < FILE_WORDS && stim_end < 0; i++) begin
      kind = stim[i][63:60];
      case (kind)
        4'h0: cycle_limit += longint'(stim[i][59:44]) + 4000;
        4'h1: cycle_limit += longint'(stim[i][59:44]) + longint'(stim[i][31:0]) + 8;
        4'h2: cycle_limit += longint'(stim[i][31:0]);
        4'h3, 4'h4, 4'h5: ;
        4'hF: stim_end = i;
        default: begin
          fail($sformatf("%s/%s.stim word %0d is unreadable or of unknown kind", case_folder, test_name, i));
          return;
        end
      endcase
    end
    if (stim_end < 0)
      fail($sformatf("%s/%s.stim has no end word", case_folder, test_name));

    expect_end = -1;
    commands_expected = 0;
    for (int i = 0; i < FILE_WORDS && expect_end < 0; i++) begin
      kind = expected[i][63:60];
      if (kind == 4'hF)
        expect_end = i;
      else if (kind == 4'h2)
        commands_expected++;
      else if (kind != 4'h1) begin
        fail($sformatf("%s/%s.expect word %0d is unreadable or of unknown kind", case_folder, test_name, i));
        return;
      end
    end
    if (expect_end < 0)
      fail($sformatf("%s/%s.expect has no end word", case_folder, test_name));
  endtask

  // Next expected word of one kind, so that each command is matched to its sample
  function automatic int next_expected(input logic [3:0] kind, input int from);
    for (int i = from; i < expect_end; i++)
      if (expected[i][63:60] == kind)
        return i;
    return -1;
  endfunction

  // Bound measurement, once a cycle at the falling edge
  // A sample's four lane results may come in any order and any cycles. The count starts at the
  // cycle in which the last of them is high and ends at the cycle in which cmd_valid is high.
  task automatic measure();
    int  index;
    longint distance;

    if (!rst_n) begin
      seen = 4'd0;
      return;
    end

    if (res_valid != 4'd0) begin
      if (seen == 4'hF)
        fail("lane results of a new sample before the command of the previous one");
      if ((seen & res_valid) != 4'd0)
        fail($sformatf("a lane result twice in one sample (res_valid %b, seen %b)", res_valid, seen));
      seen = seen | res_valid;
      if (seen == 4'hF)
        last_result = cycle;
    end

    if (seen == 4'hF && !cmd_valid && cycle - last_result > LATE_CYCLES)
      fail($sformatf("no command within %0d cycles of the last lane result", LATE_CYCLES));

    if (cmd_valid) begin
      last_output_cycle = cycle;
      if (seen != 4'hF) begin
        fail($sformatf("command 0x%02h without the four lane results (seen %b)", cmd_data, seen));
        return;
      end
      distance = cycle - last_result;
      if (measured == 0 || distance > worst)
        worst = distance;
      measured++;
      seen = 4'd0;

      // The command must be the expected one, so that every figure belongs to a real sample.
      index = next_expected(4'h2, expect_index);
      if (index < 0)
        fail($sformatf("command 0x%02h beyond the %0d expected", cmd_data, commands_expected));
      else if (expected[index][7:0] !== cmd_data)
        fail($sformatf("command %0d is 0x%02h, expected 0x%02h", commands, cmd_data, expected[index][7:0]));
      else
        expect_index = index + 1;
      commands++;
    end

    if (status_valid) begin
      last_output_cycle = cycle;
      statuses++;
    end
  endtask

  // Stream driver after the testbench's case format, one decision a cycle
  task automatic drive();
    logic [63:0] word;
    logic [3:0]  kind;

    if (reset_low && cycle >= reset_release) begin
      rst_n = 1'b1;
      reset_low = 1'b0;
      release_cycle = cycle;
      reference_cycle = cycle;
      after_reset = 1'b1;
    end

    while (!presenting && !reset_low && !failed) begin
      if (stim_index >= stim_end) begin
        if (!stim_done) begin
          stim_done = 1'b1;
          stim_done_cycle = cycle;
        end
        break;
      end
      word = stim[stim_index];
      kind = word[63:60];
      if (kind == 4'h2) begin
        cadence_armed = 1'b1;
        cadence_cycles = longint'(word[31:0]);
        stim_index++;
      end else if (kind == 4'h3) begin
        wait_armed = 1'b1;
        wait_count = longint'(word[31:0]);
        stim_index++;
      end else if (kind == 4'h4) begin
        stim_index++;
      end else if (kind == 4'h5) begin
        test_mode = word[0];
        stim_index++;
      end else if (wait_armed && statuses < wait_count) begin
        break;
      end else if (cadence_armed && header_seen && cycle < last_header_cycle + cadence_cycles) begin
        break;
      end else if (kind == 4'h1) begin
        if (cycle < reference_cycle + 1 + longint'(word[59:44]))
          break;
        wait_armed = 1'b0;
        cadence_armed = 1'b0;
        stim_index++;
        rst_n = 1'b0;
        reset_low = 1'b1;
        header_seen = 1'b0;
        reset_release = cycle + (word[31:0] < 1 ? 1 : longint'(word[31:0]));
        break;
      end else begin
        if (!after_reset && cycle < reference_cycle + 1 + longint'(word[59:44]))
          break;
        wait_armed = 1'b0;
        cadence_armed = 1'b0;
        after_reset = 1'b0;
        in_first = word[33];
        in_last = word[32];
        in_data = word[31:0];
        presenting = 1'b1;
        present_cycle = cycle;
        stim_index++;
      end
    end

    // The synchronizer holds in_ready low for two cycles after the release unless test_mode bypasses it.
    if (presenting) begin
      in_valid = 1'b1;
      if (in_ready === 1'b1 && !reset_low) begin
        presenting = 1'b0;
        reference_cycle = cycle;
        if (in_first && in_data[31:28] == 4'h1) begin
          header_seen = 1'b1;
          last_header_cycle = cycle;
        end
      end else if (cycle - present_cycle > STALL_CYCLES) begin
        fail($sformatf("stimulus word %0d not accepted within %0d cycles", stim_index - 1, STALL_CYCLES));
      end
    end else begin
      in_valid = 1'b0;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    if (!$value$plusargs("bound=%d", bound))
      bound = 5;
    rst_n = 1'b1;
    test_mode = 1'b0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_data = 32'h0;
    failed = 1'b0;
    cycle = 0;
    stim_index = 0;
    stim_done = 1'b0;
    stim_done_cycle = 0;
    presenting = 1'b0;
    present_cycle = 0;
    reference_cycle = 0;
    after_reset = 1'b0;
    cadence_armed = 1'b0;
    cadence_cycles = 0;
    header_seen = 1'b0;
    last_header_cycle = 0;
    wait_armed = 1'b0;
    wait_count = 0;
    seen = 4'd0;
    last_result = 0;
    expect_index = 0;
    commands = 0;
    statuses = 0;
    last_output_cycle = 0;
    worst = 0;
    measured = 0;
    if (test_name == "")
      fail("no +test=NAME given");
    else
      load_cases();

    // Power-on reset, as in the testbench
    @(negedge clk);
    rst_n = 1'b0;
    reset_low = 1'b1;
    reset_release = 6;

    while (!failed) begin
      @(negedge clk);
      cycle++;
      measure();
      if (!failed)
        drive();
      if (failed)
        break;
      if (cycle > cycle_limit) begin
        fail($sformatf("the run did not end within %0d cycles", cycle_limit));
        break;
      end
      if (stim_done && !presenting && !reset_low && commands >= commands_expected
          && cycle - (last_output_cycle > stim_done_cycle ? last_output_cycle : stim_done_cycle) >= QUIET_CYCLES)
        break;
    end

    if (!failed && commands != commands_expected)
      fail($sformatf("%0d commands seen, %0d expected", commands, commands_expected));
    if (!failed && measured == 0)
      fail("no sample reached a command");
    if (!failed) begin
      $display("RUN %s commands %0d result_to_command_cycles %0d", test_name, measured, worst);
      if (worst > bound)
        fail($sformatf("result_to_command_cycles %0d exceeds the bound of %0d", worst, bound));
    end
    if (failed)
      $display("BOUND FAIL");
    else
      $display("BOUND PASS");
    $finish;
  end

endmodule
