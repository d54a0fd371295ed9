`timescale 1ns / 1ps

// Self-checking testbench of the lane partition at its own ports, driven by tests/lane_cases/NAME.stim and NAME.expect
module mpdtc_lane_tb;

  localparam int FILE_WORDS = 32768;
  localparam longint QUIET_CYCLES = 200;
  localparam longint WATCHDOG_CYCLES = 2000;

  // Clock
  real period_ns;
  logic clk;

  initial begin
    clk = 1'b0;
    period_ns = 12.5;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Design under test
  logic        rst_n;
  logic        bcast_valid;
  logic [4:0]  bcast_addr;
  logic [27:0] bcast_data;
  logic        cand_valid;
  logic [25:0] cand_data;
  logic        res_valid;
  logic [34:0] res_data;
  logic [1:0]  scan_out;

  mpdtc_lane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .scan_in     (2'b00),
    .scan_out    (scan_out),
    .bcast_valid (bcast_valid),
    .bcast_addr  (bcast_addr),
    .bcast_data  (bcast_data),
    .cand_valid  (cand_valid),
    .cand_data   (cand_data),
    .res_valid   (res_valid),
    .res_data    (res_data)
  );

  // Case files
  string       test_name;
  string       case_folder;
  logic [63:0] stim [0:FILE_WORDS-1];
  logic [63:0] expected [0:FILE_WORDS-1];
  int          stim_end;
  int          expect_end;
  longint      last_listed_cycle;

  // Run state
  longint      cycle;
  bit          failed;
  bit          passed;
  int          stim_index;
  int          expect_index;
  bit          reset_seen;
  bit          reset_low;
  longint      reset_release;
  logic [34:0] held_data;
  longint      results_seen;
  logic [63:0] noise;

  function automatic longint cycle_of(input logic [63:0] word);
    return longint'(word[59:40]);
  endfunction

  task automatic fail(input string reason);
    if (!failed && !passed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (run %s, cycle %0d)", reason, test_name, cycle);
      $error("%s", reason);
      $finish;
    end
  endtask

  // Case loading
  task automatic load_cases();
    string       stim_file;
    string       expect_file;
    logic [3:0]  kind;
    longint      previous;

    for (int i = 0; i < FILE_WORDS; i++) begin
      stim[i] = {4'hE, 60'h0};
      expected[i] = {4'hE, 60'h0};
    end
    stim_file = {case_folder, "/", test_name, ".stim"};
    expect_file = {case_folder, "/", test_name, ".expect"};
    $readmemh(stim_file, stim);
    $readmemh(expect_file, expected);
    if (stim[0][63:60] == 4'hE)
      fail($sformatf("%s is missing or empty", stim_file));
    if (expected[0][63:60] == 4'hE)
      fail($sformatf("%s is missing or empty", expect_file));

    stim_end = -1;
    previous = 0;
    last_listed_cycle = 0;
    for (int i = 0; i < FILE_WORDS && stim_end < 0 && !failed; i++) begin
      kind = stim[i][63:60];
      if (kind == 4'hF) begin
        stim_end = i;
      end else if (kind > 4'h2) begin
        fail($sformatf("%s word %0d: unreadable or unknown kind (0x%016h)", stim_file, i, stim[i]));
      end else if (cycle_of(stim[i]) < previous || cycle_of(stim[i]) == 0) begin
        fail($sformatf("%s word %0d: cycle %0d out of order", stim_file, i, cycle_of(stim[i])));
      end else begin
        previous = cycle_of(stim[i]);
        last_listed_cycle = previous + (kind == 4'h2 ? longint'(stim[i][31:0]) : 0);
      end
    end
    if (stim_end < 0)
      fail($sformatf("%s has no end word", stim_file));
    if (!failed && stim[0][63:60] != 4'h2)
      fail($sformatf("%s does not begin with a reset", stim_file));

    expect_end = -1;
    previous = 0;
    for (int i = 0; i < FILE_WORDS && expect_end < 0 && !failed; i++) begin
      kind = expected[i][63:60];
      if (kind == 4'hF) begin
        expect_end = i;
      end else if (kind != 4'h1) begin
        fail($sformatf("%s word %0d: unreadable or unknown kind (0x%016h)", expect_file, i, expected[i]));
      end else if (cycle_of(expected[i]) <= previous) begin
        fail($sformatf("%s word %0d: cycle %0d out of order", expect_file, i, cycle_of(expected[i])));
      end else begin
        previous = cycle_of(expected[i]);
        if (previous > last_listed_cycle)
          last_listed_cycle = previous;
      end
    end
    if (expect_end < 0)
      fail($sformatf("%s has no end word", expect_file));
  endtask

  // Result port, once a cycle at the falling edge
  task automatic observe();
    logic [63:0] word;

    if (!reset_seen)
      return;
    if (reset_low) begin
      if (res_valid !== 1'b0 || res_data !== 35'd0)
        fail($sformatf("in reset: res_valid %b, res_data 0x%09h, both must be 0", res_valid, res_data));
      return;
    end
    if ($isunknown(res_valid) || $isunknown(res_data)) begin
      fail($sformatf("unknown result pins: res_valid %b, res_data %b", res_valid, res_data));
      return;
    end

    if (res_valid) begin
      if (expect_index >= expect_end) begin
        fail($sformatf("unexpected result 0x%09h, all %0d expected results were already seen", res_data, expect_end));
        return;
      end
      word = expected[expect_index];
      if (cycle_of(word) != cycle)
        fail($sformatf("result %0d: res_valid in cycle %0d, expected in cycle %0d", expect_index, cycle, cycle_of(word)));
      else if (res_data !== word[34:0])
        fail($sformatf("result %0d: res_data 0x%09h, expected 0x%09h", expect_index, res_data, word[34:0]));
      held_data = res_data;
      expect_index++;
      results_seen++;
    end else begin
      if (res_data !== held_data)
        fail($sformatf("res_data changed from 0x%09h to 0x%09h without res_valid", held_data, res_data));
      if (expect_index < expect_end && cycle_of(expected[expect_index]) <= cycle)
        fail($sformatf("result %0d: no res_valid in cycle %0d (expected 0x%09h)", expect_index, cycle_of(expected[expect_index]), expected[expect_index][34:0]));
    end
  endtask

  // Stimulus, one cycle at a time
  task automatic drive();
    logic [63:0] word;
    bit          broadcast_given;
    bit          candidate_given;

    if (reset_low && cycle >= reset_release) begin
      rst_n = 1'b1;
      reset_low = 1'b0;
    end

    // Idle inputs carry noise, which the lane must ignore without its valid
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 7);
    noise = noise ^ (noise << 17);
    bcast_valid = 1'b0;
    bcast_addr = noise[4:0];
    bcast_data = noise[32:5];
    cand_valid = 1'b0;
    cand_data = noise[63:38];
    broadcast_given = 1'b0;
    candidate_given = 1'b0;

    while (stim_index < stim_end && cycle_of(stim[stim_index]) == cycle && !failed) begin
      word = stim[stim_index];
      case (word[63:60])
        4'h0: begin
          if (broadcast_given || reset_low)
            fail($sformatf("stimulus word %0d: broadcast word in a busy or reset cycle", stim_index));
          broadcast_given = 1'b1;
          bcast_valid = 1'b1;
          bcast_addr = word[36:32];
          bcast_data = word[27:0];
        end
        4'h1: begin
          if (candidate_given || reset_low)
            fail($sformatf("stimulus word %0d: candidate in a busy or reset cycle", stim_index));
          candidate_given = 1'b1;
          cand_valid = 1'b1;
          cand_data = word[25:0];
        end
        default: begin
          if (broadcast_given || candidate_given || word[31:0] == 0)
            fail($sformatf("stimulus word %0d: reset with a transfer or without length", stim_index));
          rst_n = 1'b0;
          reset_low = 1'b1;
          reset_seen = 1'b1;
          reset_release = cycle + longint'(word[31:0]);
          held_data = '0;
          bcast_valid = 1'b0;
          cand_valid = 1'b0;
        end
      endcase
      stim_index++;
    end
  endtask

  task automatic check_end();
    if (cycle > last_listed_cycle + WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", last_listed_cycle + WATCHDOG_CYCLES));
      return;
    end
    if (stim_index < stim_end || expect_index < expect_end || reset_low)
      return;
    if (cycle >= last_listed_cycle + QUIET_CYCLES) begin
      $display("%0d results checked in %0d cycles", results_seen, cycle);
      passed = 1'b1;
      $display("BENCH PASS");
      $finish(0);
    end
  endtask

  // Main loop
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/lane_cases";
    // Every variable is set here, because gate-level runs fill uninitialised ones at random
    rst_n = 1'b1;
    bcast_valid = 1'b0;
    bcast_addr = 5'd0;
    bcast_data = 28'd0;
    cand_valid = 1'b0;
    cand_data = 26'd0;
    failed = 1'b0;
    passed = 1'b0;
    cycle = 0;
    stim_index = 0;
    expect_index = 0;
    reset_seen = 1'b0;
    reset_low = 1'b0;
    reset_release = 0;
    held_data = '0;
    results_seen = 0;
    noise = 64'h9E37_79B9_7F4A_7C15;
    if (test_name == "")
      fail("no +test=NAME given");
    else
      load_cases();

    @(negedge clk);
    while (!failed && !passed) begin
      @(negedge clk);
      cycle++;
      observe();
      if (!failed)
        drive();
      if (!failed)
        check_end();
    end
  end

endmodule
