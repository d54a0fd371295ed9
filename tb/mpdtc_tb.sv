`timescale 1ns / 1ps

// Self-checking top-level testbench of mpdtc, driven by tests/cases/NAME.stim and NAME.expect
module mpdtc_tb;

  localparam int FILE_WORDS = 65536;
  localparam int SAMPLE_SLOTS = 16;
  localparam longint PAYLOAD_WORDS = 12;
  localparam longint LATENCY_LIMIT = 1950;
  localparam longint POWER_ON_RESET_CYCLES = 6;
  localparam longint QUIET_CYCLES = 3000;
  localparam longint STALL_CYCLES = 10000;
  localparam longint LANE_CANDIDATES_HIGH = 86;
  localparam longint LANE_CANDIDATES_LOW = 32;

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

  // Case files
  string       test_name;
  logic [63:0] stim [0:FILE_WORDS-1];
  logic [63:0] expected [0:FILE_WORDS-1];
  int          stim_end;
  int          expect_end;
  longint      cycle_limit;

  // Run state
  longint cycle;
  bit     failed;
  bit     passed;

  // Stimulus state
  int          stim_index;
  bit          stim_done;
  longint      stim_done_cycle;
  bit          presenting;
  longint      present_cycle;
  longint      reference_cycle;
  bit          after_reset;
  bit          cadence_armed;
  longint      cadence_cycles;
  bit          wait_armed;
  longint      wait_count;
  longint      wait_start;
  int          mark_pending;
  bit          header_seen;
  longint      last_header_cycle;
  logic [31:0] noise;

  // Reset state
  bit     reset_low;
  longint reset_fall;
  longint reset_rise;
  longint reset_release;
  bit     release_bypassed;
  bit     accepted_since_release;

  // Packet and sample tracking
  bit         packet_open;
  bit         packet_measurement;
  int         packet_sample;
  int         packet_count;
  int         packet_words;
  int         first_sample;
  int         next_sample;
  longint     sample_header [0:SAMPLE_SLOTS-1];
  logic [5:0] sample_state [0:SAMPLE_SLOTS-1];
  int         sample_mark [0:SAMPLE_SLOTS-1];
  longint     sample_last [0:SAMPLE_SLOTS-1];
  longint     sample_command [0:SAMPLE_SLOTS-1];

  // Output tracking
  int     expect_index;
  longint status_count;
  longint last_output_cycle;
  bit     previous_cmd_valid;
  bit     previous_status_valid;
  logic   previous_parity;

  // Figures
  bit     latency_seen;
  longint worst_latency;
  bit     mark_used [1:2];
  bit     mark_done [1:2];
  longint mark_latency [1:2];

  function automatic int level(input logic [1:0] code);
    case (code)
      2'b01:   return 1;
      2'b11:   return -1;
      default: return 0;
    endcase
  endfunction

  function automatic string describe(input logic [3:0] kind, input logic [31:0] value);
    if (kind == 4'h2)
      return $sformatf("command 0x%02h", value[7:0]);
    return $sformatf("status 0x%08h", value);
  endfunction

  function automatic int slot(input int id);
    return id % SAMPLE_SLOTS;
  endfunction

  function automatic bit sample_open(input int id);
    return id >= first_sample && id < next_sample;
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
    string  stim_file;
    string  expect_file;
    logic [3:0] kind;

    for (int i = 0; i < FILE_WORDS; i++) begin
      stim[i] = {4'hE, 60'h0};
      expected[i] = {4'hE, 60'h0};
    end
    stim_file = {"tests/cases/", test_name, ".stim"};
    expect_file = {"tests/cases/", test_name, ".expect"};
    $readmemh(stim_file, stim);
    $readmemh(expect_file, expected);

    if (stim[0][63:60] == 4'hE)
      fail($sformatf("%s is missing or empty", stim_file));
    if (expected[0][63:60] == 4'hE)
      fail($sformatf("%s is missing or empty", expect_file));

    stim_end = -1;
    cycle_limit = 20000;
    for (int i = 0; i < FILE_WORDS && stim_end < 0 && !failed; i++) begin
      kind = stim[i][63:60];
      case (kind)
        4'h0: begin
          cycle_limit += longint'(stim[i][59:44]) + 1;
          if (stim[i][33] && stim[i][31:28] == 4'h1)
            cycle_limit += 4000;
          else if (stim[i][33])
            cycle_limit += 1000;
        end
        4'h1: cycle_limit += longint'(stim[i][59:44]) + longint'(stim[i][31:0]) + 8;
        4'h2: cycle_limit += longint'(stim[i][31:0]);
        4'h3: ;
        4'h4: begin
          if (stim[i][31:0] != 1 && stim[i][31:0] != 2)
            fail($sformatf("%s word %0d: unknown figure mark %0d", stim_file, i, stim[i][31:0]));
        end
        4'h5: begin
          if (stim[i][31:0] > 1)
            fail($sformatf("%s word %0d: test mode level %0d", stim_file, i, stim[i][31:0]));
        end
        4'hF: stim_end = i;
        default: fail($sformatf("%s word %0d: unreadable or unknown kind (0x%016h)", stim_file, i, stim[i]));
      endcase
    end
    if (stim_end < 0)
      fail($sformatf("%s has no end word", stim_file));

    expect_end = -1;
    for (int i = 0; i < FILE_WORDS && expect_end < 0 && !failed; i++) begin
      kind = expected[i][63:60];
      if (kind == 4'hF)
        expect_end = i;
      else if (kind != 4'h1 && kind != 4'h2)
        fail($sformatf("%s word %0d: unreadable or unknown kind (0x%016h)", expect_file, i, expected[i]));
    end
    if (expect_end < 0)
      fail($sformatf("%s has no end word", expect_file));
  endtask

  // Expectation list
  task automatic match_output(input logic [3:0] kind, input logic [31:0] value);
    logic [63:0] word;

    last_output_cycle = cycle;
    if (expect_index >= expect_end) begin
      fail($sformatf("unexpected %s, all %0d expected outputs were already seen", describe(kind, value), expect_end));
      return;
    end
    word = expected[expect_index];
    if (word[63:60] != kind)
      fail($sformatf("output %0d: expected %s, seen %s", expect_index, describe(word[63:60], word[31:0]), describe(kind, value)));
    else if (kind == 4'h2 && word[7:0] != value[7:0])
      fail($sformatf("output %0d: expected %s, seen %s", expect_index, describe(kind, word[31:0]), describe(kind, value)));
    else if (kind == 4'h1 && word[31:0] != value)
      fail($sformatf("output %0d: expected %s, seen %s", expect_index, describe(kind, word[31:0]), describe(kind, value)));
    expect_index++;
  endtask

  // Command port
  task automatic take_command();
    int     tail;
    int     applied;
    int     commanded;
    longint latency;

    if ($isunknown(cmd_data)) begin
      fail($sformatf("cmd_data is unknown (%b) while cmd_valid is high", cmd_data));
      return;
    end
    if (previous_cmd_valid)
      fail("cmd_valid high in two consecutive cycles");
    match_output(4'h2, {24'h0, cmd_data});
    if (failed)
      return;

    if (next_sample == first_sample) begin
      fail($sformatf("command 0x%02h with no measurement sample open", cmd_data));
      return;
    end
    tail = slot(next_sample - 1);
    if (sample_command[tail] >= 0)
      fail($sformatf("second command 0x%02h for the sample whose header was accepted in cycle %0d", cmd_data, sample_header[tail]));
    if (sample_last[tail] < 0)
      fail($sformatf("command 0x%02h before the last word of its measurement packet", cmd_data));

    // One level a phase from the applied state
    for (int phase = 0; phase < 3; phase++) begin
      if (cmd_data[2*phase +: 2] == 2'b10)
        fail($sformatf("command 0x%02h has the invalid code 2'b10 in phase %0d", cmd_data, phase));
      applied = level(sample_state[tail][2*phase +: 2]);
      commanded = level(cmd_data[2*phase +: 2]);
      if (commanded - applied > 1 || applied - commanded > 1)
        fail($sformatf("command 0x%02h moves phase %0d by two levels from the applied state 0x%02h", cmd_data, phase, sample_state[tail]));
    end

    // Latency from the header
    sample_command[tail] = cycle;
    latency = cycle - sample_header[tail];
    if (sample_last[tail] - sample_header[tail] == PAYLOAD_WORDS) begin
      if (!latency_seen || latency > worst_latency)
        worst_latency = latency;
      latency_seen = 1'b1;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("sample latency %0d cycles exceeds %0d (header accepted in cycle %0d)", latency, LATENCY_LIMIT, sample_header[tail]));
    end
    if (sample_mark[tail] != 0) begin
      if (sample_last[tail] - sample_header[tail] != PAYLOAD_WORDS)
        fail($sformatf("the sample of figure mark %0d has input bubbles", sample_mark[tail]));
      mark_done[sample_mark[tail]] = 1'b1;
      mark_latency[sample_mark[tail]] = latency;
    end
  endtask

  // Status port
  task automatic take_status();
    int   head;
    logic [2:0] outcome;

    if ($isunknown(status_data)) begin
      fail($sformatf("status_data is unknown (%b) while status_valid is high", status_data));
      return;
    end
    if (previous_status_valid && status_data[31] == previous_parity)
      fail("status_valid held high for two cycles with the same parity");
    previous_parity = status_data[31];
    match_output(4'h1, status_data);
    if (failed)
      return;

    if (next_sample == first_sample) begin
      fail($sformatf("status 0x%08h with no measurement sample open", status_data));
      return;
    end
    head = slot(first_sample);
    outcome = status_data[2:0];
    if (sample_command[head] >= 0) begin
      if (cycle - sample_command[head] > 1)
        fail($sformatf("status 0x%08h follows its command by %0d cycles", status_data, cycle - sample_command[head]));
      if (outcome > 3'd1)
        fail($sformatf("status 0x%08h has outcome %0d but a command was sent", status_data, outcome));
    end else begin
      if (outcome <= 3'd1)
        fail($sformatf("status 0x%08h has outcome %0d but no command was sent", status_data, outcome));
      if (sample_mark[head] != 0)
        fail($sformatf("the sample of figure mark %0d sent no command", sample_mark[head]));
    end
    first_sample++;
    status_count++;
  endtask

  // Port checks, once a cycle at the falling edge
  task automatic observe();
    bit reset_window;

    if (cycle == 0)
      return;

    // In test mode the synchronizer is bypassed, so the outputs are low only up to the release
    // and in_ready rises in cycle 1 in place of cycle 3.
    reset_window = reset_low ? (cycle > reset_fall) : (cycle <= reset_rise + (release_bypassed ? 0 : 2));
    if (reset_window) begin
      if (in_ready !== 1'b0 || cmd_valid !== 1'b0 || status_valid !== 1'b0)
        fail($sformatf("in reset: in_ready %b, cmd_valid %b, status_valid %b, all must be low", in_ready, cmd_valid, status_valid));
      previous_cmd_valid = 1'b0;
      previous_status_valid = 1'b0;
      return;
    end

    if ($isunknown(in_ready) || $isunknown(cmd_valid) || $isunknown(status_valid)) begin
      fail($sformatf("unknown control output: in_ready %b, cmd_valid %b, status_valid %b", in_ready, cmd_valid, status_valid));
      return;
    end

    // Back-pressure rules
    if (cycle == reset_rise + (release_bypassed ? 1 : 3) && !in_ready && !accepted_since_release)
      fail("in_ready is not high in the first cycle after the reset ends");
    if (packet_open && !in_ready)
      fail("in_ready low within a packet");
    if (next_sample != first_sample && sample_last[slot(next_sample - 1)] >= 0 && in_ready)
      fail("in_ready high while a sample is in progress");

    if (cmd_valid)
      take_command();
    if (status_valid)
      take_status();
    previous_cmd_valid = cmd_valid;
    previous_status_valid = status_valid;
  endtask

  // Reset
  task automatic start_reset(input longint hold);
    rst_n = 1'b0;
    reset_low = 1'b1;
    reset_fall = cycle;
    reset_release = cycle + (hold < 1 ? 1 : hold);
    packet_open = 1'b0;
    first_sample = next_sample;
    header_seen = 1'b0;
  endtask

  // Accepted stream word
  task automatic accept_word();
    int id;

    presenting = 1'b0;
    reference_cycle = cycle;
    accepted_since_release = 1'b1;
    if (in_first) begin
      packet_open = !in_last;
      packet_measurement = in_data[31:28] == 4'h1;
      packet_count = int'(in_data[12:8]);
      packet_words = 0;
      if (packet_measurement) begin
        if (next_sample - first_sample >= SAMPLE_SLOTS) begin
          fail("too many measurement samples open");
          return;
        end
        id = next_sample;
        next_sample++;
        sample_header[slot(id)] = cycle;
        sample_state[slot(id)] = in_data[5:0];
        sample_mark[slot(id)] = mark_pending;
        sample_last[slot(id)] = in_last ? cycle : -1;
        sample_command[slot(id)] = -1;
        if (mark_pending != 0) begin
          if (mark_used[mark_pending])
            fail($sformatf("figure mark %0d is used twice", mark_pending));
          mark_used[mark_pending] = 1'b1;
        end
        mark_pending = 0;
        packet_sample = id;
        header_seen = 1'b1;
        last_header_cycle = cycle;
      end
    end else if (packet_open) begin
      packet_words++;

      // Words past the over-long drop are discarded, so in_last there ends no sample.
      if (in_last) begin
        packet_open = 1'b0;
        if (packet_measurement && sample_open(packet_sample) && packet_words <= packet_count + 1)
          sample_last[slot(packet_sample)] = cycle;
      end
    end
  endtask

  // Stimulus, one decision a cycle
  task automatic advance_stimulus();
    logic [63:0] word;
    logic [3:0]  kind;

    while (!presenting && !reset_low && !failed) begin
      if (stim_index >= stim_end) begin
        if (!stim_done) begin
          stim_done = 1'b1;
          stim_done_cycle = cycle;
        end
        return;
      end
      word = stim[stim_index];
      kind = word[63:60];
      case (kind)
        4'h2: begin
          cadence_armed = 1'b1;
          cadence_cycles = longint'(word[31:0]);
          stim_index++;
        end
        4'h3: begin
          wait_armed = 1'b1;
          wait_count = longint'(word[31:0]);
          wait_start = cycle;
          stim_index++;
        end
        4'h4: begin
          mark_pending = int'(word[31:0]);
          stim_index++;
        end
        4'h5: begin
          test_mode = word[0];
          stim_index++;
        end
        default: begin
          if (wait_armed && status_count < wait_count) begin
            if (cycle - wait_start > STALL_CYCLES)
              fail($sformatf("stimulus word %0d: status word %0d not seen within %0d cycles", stim_index, wait_count, STALL_CYCLES));
            return;
          end
          if (cadence_armed && header_seen && cycle < last_header_cycle + cadence_cycles)
            return;
          if (kind == 4'h1) begin
            if (cycle < reference_cycle + 1 + longint'(word[59:44]))
              return;
            wait_armed = 1'b0;
            cadence_armed = 1'b0;
            stim_index++;
            start_reset(longint'(word[31:0]));
            return;
          end
          if (!after_reset && cycle < reference_cycle + 1 + longint'(word[59:44]))
            return;
          wait_armed = 1'b0;
          cadence_armed = 1'b0;
          after_reset = 1'b0;
          in_first = word[33];
          in_last = word[32];
          in_data = word[31:0];
          presenting = 1'b1;
          present_cycle = cycle;
          stim_index++;
          return;
        end
      endcase
    end
  endtask

  task automatic drive();
    if (reset_low && cycle >= reset_release) begin
      rst_n = 1'b1;
      reset_low = 1'b0;
      reset_rise = cycle;
      release_bypassed = test_mode;
      accepted_since_release = 1'b0;
      reference_cycle = cycle;
      after_reset = 1'b1;
    end

    advance_stimulus();

    if (presenting) begin
      in_valid = 1'b1;
      if (in_ready === 1'b1 && !reset_low && cycle > reset_rise + (release_bypassed ? 0 : 2))
        accept_word();
      else if (cycle - present_cycle > STALL_CYCLES)
        fail($sformatf("stimulus word %0d not accepted within %0d cycles", stim_index - 1, STALL_CYCLES));
    end else begin
      noise = noise ^ (noise << 13);
      noise = noise ^ (noise >> 17);
      noise = noise ^ (noise << 5);
      in_valid = 1'b0;
      in_data = noise;
      in_first = noise[7];
      in_last = noise[19];
    end
  endtask

  // Figures and verdict
  task automatic finish_run();
    longint difference;
    longint interval;

    if (mark_pending != 0)
      fail($sformatf("figure mark %0d has no measurement header", mark_pending));
    for (int mark = 1; mark <= 2; mark++)
      if (mark_used[mark] && !mark_done[mark])
        fail($sformatf("the sample of figure mark %0d has no latency", mark));
    if (mark_used[1] != mark_used[2])
      fail("the candidate interval needs both figure marks");
    if (failed)
      return;

    $display("FIGURE samples %0d", status_count);
    if (latency_seen)
      $display("FIGURE sample_latency_cycles %0d", worst_latency);
    if (mark_done[1] && mark_done[2]) begin
      difference = mark_latency[1] - mark_latency[2];
      if (difference > 0)
        interval = (difference + LANE_CANDIDATES_HIGH - LANE_CANDIDATES_LOW - 1) / (LANE_CANDIDATES_HIGH - LANE_CANDIDATES_LOW);
      else
        interval = -((-difference) / (LANE_CANDIDATES_HIGH - LANE_CANDIDATES_LOW));
      $display("latency of the 343-candidate sample %0d, of the 125-candidate sample %0d", mark_latency[1], mark_latency[2]);
      $display("FIGURE candidate_interval_cycles %0d", interval);
    end
    passed = 1'b1;
    $display("BENCH PASS");
    $finish(0);
  endtask

  task automatic check_end();
    longint quiet_since;

    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", cycle_limit));
      return;
    end
    if (!stim_done || presenting || reset_low)
      return;
    quiet_since = last_output_cycle > stim_done_cycle ? last_output_cycle : stim_done_cycle;
    if (expect_index >= expect_end) begin
      if (cycle - quiet_since >= QUIET_CYCLES)
        finish_run();
    end else if (cycle - quiet_since > STALL_CYCLES) begin
      fail($sformatf("output %0d missing: expected %s, nothing seen for %0d cycles", expect_index, describe(expected[expect_index][63:60], expected[expect_index][31:0]), STALL_CYCLES));
    end
  endtask

  // Main loop
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    // Every variable is set here, because gate-level runs fill uninitialised ones at random
    rst_n = 1'b1;
    test_mode = 1'b0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_data = 32'h0;
    failed = 1'b0;
    passed = 1'b0;
    cycle = 0;
    noise = 32'h2545F491;
    stim_index = 0;
    stim_done = 1'b0;
    stim_done_cycle = 0;
    presenting = 1'b0;
    present_cycle = 0;
    reference_cycle = 0;
    after_reset = 1'b0;
    cadence_armed = 1'b0;
    cadence_cycles = 0;
    wait_armed = 1'b0;
    wait_count = 0;
    wait_start = 0;
    mark_pending = 0;
    header_seen = 1'b0;
    last_header_cycle = 0;
    reset_low = 1'b0;
    reset_fall = 0;
    reset_rise = -100;
    reset_release = 0;
    release_bypassed = 1'b0;
    accepted_since_release = 1'b0;
    packet_open = 1'b0;
    packet_measurement = 1'b0;
    packet_sample = 0;
    packet_count = 0;
    packet_words = 0;
    first_sample = 0;
    next_sample = 0;
    expect_index = 0;
    status_count = 0;
    last_output_cycle = 0;
    previous_cmd_valid = 1'b0;
    previous_status_valid = 1'b0;
    previous_parity = 1'b0;
    latency_seen = 1'b0;
    worst_latency = 0;
    for (int mark = 1; mark <= 2; mark++) begin
      mark_used[mark] = 1'b0;
      mark_done[mark] = 1'b0;
      mark_latency[mark] = 0;
    end
    if (test_name == "")
      fail("no +test=NAME given");
    else
      load_cases();

    @(negedge clk);
    start_reset(POWER_ON_RESET_CYCLES);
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
