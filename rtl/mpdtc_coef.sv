// Coefficient store: two coefficient tables with active and shadow roles, the valid masks and
// the hysteresis bound registers. Staged configuration packets write the shadow copies, a
// measurement header swaps the roles when a commit is armed, and the new active table is then
// copied into the new shadow table in the background. The band read of a sample has priority
// over the copy's reads on the active table's port.
module mpdtc_coef (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         boundary,
  input  logic         measure_done,
  input  logic [4:0]   band,

  input  logic         config_done,
  input  logic [8:0]   config_start,
  input  logic [4:0]   config_count,
  output logic [3:0]   staging_index,
  input  logic [31:0]  staging_data,

  output logic         sample_start,
  output logic         sample_unconfigured,
  output logic         bounds_missing,
  output logic         coef_loaded,
  output logic [175:0] coefficients,
  output logic [17:0]  half_torque,
  output logic [17:0]  half_flux,
  output logic [17:0]  half_neutral,
  output logic [9:0]   extrap_ceiling,
  output logic         commit_applied,
  output logic         copy_busy,
  output logic         staging_busy
);

  // Table roles and masks
  logic        active_is_b;
  logic        commit_armed;
  logic [31:0] active_bands;
  logic [31:0] shadow_bands;
  logic        active_bounds_valid;
  logic        shadow_bounds_valid;

  // Shadow bound registers
  logic [17:0] shadow_half_torque;
  logic [17:0] shadow_half_flux;
  logic [17:0] shadow_half_neutral;
  logic [9:0]  shadow_ceiling;

  // Band read and copy
  logic       band_reading;
  logic [2:0] band_word;
  logic [4:0] band_q;
  logic [7:0] copy_address;
  logic       copy_reads_done;

  // Staged write
  logic       staged_pending;
  logic       staged_writing;
  logic [3:0] staged_offset;
  logic [8:0] staged_address;
  logic       staged_last;

  assign staged_last = {1'b0, staged_offset} == (config_count - 5'd1);
  assign staging_index = staged_offset;
  assign staging_busy = staged_pending | staged_writing;

  // Read pipeline tags
  // Stage 0 goes with the request on the macro pins, stage 2 with the captured read data.
  logic       tag0_valid;
  logic       tag0_band;
  logic       tag0_from_b;
  logic [7:0] tag0_address;
  logic       tag1_valid;
  logic       tag1_band;
  logic       tag1_from_b;
  logic [7:0] tag1_address;
  logic       tag2_valid;
  logic       tag2_band;
  logic       tag2_from_b;
  logic [7:0] tag2_address;

  // Macro interface
  logic        table_a_enable;
  logic        table_a_write;
  logic [7:0]  table_a_address;
  logic [31:0] table_a_write_data;
  logic [31:0] table_a_read_data;
  logic [31:0] table_a_read_q;
  logic        table_b_enable;
  logic        table_b_write;
  logic [7:0]  table_b_address;
  logic [31:0] table_b_write_data;
  logic [31:0] table_b_read_data;
  logic [31:0] table_b_read_q;

  mpdtc_sram u_table_a (
    .clk(clk),
    .scan_en(scan_en),
    .enable(table_a_enable),
    .write(table_a_write),
    .address(table_a_address),
    .write_data(table_a_write_data),
    .read_data(table_a_read_data)
  );

  mpdtc_sram u_table_b (
    .clk(clk),
    .scan_en(scan_en),
    .enable(table_b_enable),
    .write(table_b_write),
    .address(table_b_address),
    .write_data(table_b_write_data),
    .read_data(table_b_read_data)
  );

  // Read data capture, no logic in front
  // Each macro is clocked only in the cycles it is selected, and its read data then holds until
  // its next selected cycle, so these registers see the same word in every cycle that uses it.
  always_ff @(posedge clk) begin
    table_a_read_q <= table_a_read_data;
    table_b_read_q <= table_b_read_data;
  end

  logic [31:0] read_word;

  assign read_word = tag2_from_b ? table_b_read_q : table_a_read_q;

  // Requests of this cycle
  logic        read_band;
  logic        read_copy;
  logic        read_request;
  logic [7:0]  read_address;
  logic        write_copy;
  logic        write_staged;
  logic        write_request;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  assign read_band = band_reading;
  assign read_copy = ~band_reading & copy_busy & ~copy_reads_done;
  assign read_request = read_band | read_copy;
  assign read_address = read_band ? {band_q, band_word} : copy_address;

  assign write_copy = tag2_valid & ~tag2_band;
  assign write_staged = staged_writing & ~staged_address[8];
  assign write_request = write_copy | write_staged;
  assign write_address = write_copy ? tag2_address : staged_address[7:0];
  assign write_data = write_copy ? read_word : staging_data;

  // Macro request registers
  // The active table only ever reads and the shadow table only ever writes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_a_enable <= 1'b0;
      table_a_write <= 1'b0;
      table_b_enable <= 1'b0;
      table_b_write <= 1'b0;
    end else begin
      table_a_enable <= active_is_b ? write_request : read_request;
      table_a_write <= active_is_b & write_request;
      table_b_enable <= active_is_b ? read_request : write_request;
      table_b_write <= ~active_is_b & write_request;
    end
  end

  always_ff @(posedge clk) begin
    table_a_address <= active_is_b ? write_address : read_address;
    table_a_write_data <= write_data;
    table_b_address <= active_is_b ? read_address : write_address;
    table_b_write_data <= write_data;
  end

  // Read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag0_valid <= 1'b0;
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else begin
      tag0_valid <= read_request;
      tag1_valid <= tag0_valid;
      tag2_valid <= tag1_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag0_band <= read_band;
    tag0_from_b <= active_is_b;
    tag0_address <= read_address;
    tag1_band <= tag0_band;
    tag1_from_b <= tag0_from_b;
    tag1_address <= tag0_address;
    tag2_band <= tag1_band;
    tag2_from_b <= tag1_from_b;
    tag2_address <= tag1_address;
  end

  // Sample check and band read
  // Words 6 and 7 of a band hold only reserved coefficients, so the band read stops at word 5.
  logic band_load;
  logic band_load_last;

  assign band_load = tag2_valid & tag2_band;
  assign band_load_last = band_load & (tag2_address[2:0] == 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_start <= 1'b0;
      sample_unconfigured <= 1'b0;
      bounds_missing <= 1'b0;
      band_reading <= 1'b0;
      band_word <= 3'd0;
      band_q <= 5'd0;
      coef_loaded <= 1'b0;
    end else begin
      sample_start <= measure_done & active_bounds_valid & active_bands[band];
      sample_unconfigured <= measure_done & ~(active_bounds_valid & active_bands[band]);
      bounds_missing <= ~active_bounds_valid;
      coef_loaded <= band_load_last;
      if (measure_done & active_bounds_valid & active_bands[band]) begin
        band_reading <= 1'b1;
        band_word <= 3'd0;
        band_q <= band;
      end else if (band_reading) begin
        band_word <= band_word + 3'd1;
        if (band_word == 3'd5)
          band_reading <= 1'b0;
      end
    end
  end

  // Band coefficient registers
  // Each band word has its own clock gate, so the 176 flops need no load multiplexers.
  for (genvar w = 0; w < 6; w++) begin : g_band_word
    localparam int BASE = 32 * w;
    localparam int WIDTH = (w == 5) ? 16 : 32;

    logic             word_enable;
    logic             word_clk;
    logic [WIDTH-1:0] word_q;

    assign word_enable = band_load & (tag2_address[2:0] == w);

    mpdtc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(word_enable),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk)
      word_q <= read_word[WIDTH-1:0];

    assign coefficients[BASE +: WIDTH] = word_q;
  end

  // Background copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_busy <= 1'b0;
      copy_address <= 8'd0;
      copy_reads_done <= 1'b0;
    end else if (boundary & commit_armed) begin
      copy_busy <= 1'b1;
      copy_address <= 8'd0;
      copy_reads_done <= 1'b0;
    end else begin
      if (read_copy) begin
        copy_address <= copy_address + 8'd1;
        if (copy_address == 8'd255)
          copy_reads_done <= 1'b1;
      end
      if (write_copy & (tag2_address == 8'd255))
        copy_busy <= 1'b0;
    end
  end

  // Staged write
  // It waits for the end of the copy, because both would write the shadow table.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_pending <= 1'b0;
      staged_writing <= 1'b0;
      staged_offset <= 4'd0;
    end else if (config_done) begin
      staged_pending <= 1'b1;
      staged_offset <= 4'd0;
    end else if (staged_pending & ~copy_busy) begin
      staged_pending <= 1'b0;
      staged_writing <= 1'b1;
    end else if (staged_writing) begin
      staged_offset <= staged_offset + 4'd1;
      if (staged_last)
        staged_writing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (config_done)
      staged_address <= config_start;
    else if (staged_writing)
      staged_address <= staged_address + 9'd1;
  end

  // Shadow bounds, one clock gate per bound word
  logic bound_write;
  logic torque_clk;
  logic flux_clk;
  logic neutral_clk;

  assign bound_write = staged_writing & staged_address[8];

  mpdtc_clock_gate u_torque_gate (
    .clk(clk),
    .enable(bound_write & (staged_address[1:0] == 2'd0)),
    .test_enable(scan_en),
    .gated_clk(torque_clk)
  );

  mpdtc_clock_gate u_flux_gate (
    .clk(clk),
    .enable(bound_write & (staged_address[1:0] == 2'd1)),
    .test_enable(scan_en),
    .gated_clk(flux_clk)
  );

  mpdtc_clock_gate u_neutral_gate (
    .clk(clk),
    .enable(bound_write & staged_address[1]),
    .test_enable(scan_en),
    .gated_clk(neutral_clk)
  );

  always_ff @(posedge torque_clk)
    shadow_half_torque <= staging_data[17:0];

  always_ff @(posedge flux_clk)
    shadow_half_flux <= staging_data[17:0];

  always_ff @(posedge neutral_clk) begin
    shadow_half_neutral <= staging_data[17:0];
    shadow_ceiling <= staging_data[27:18];
  end

  // Masks, commit and swap
  // A band becomes valid when one packet writes its word 7 having also written its word 0,
  // and the bounds when one packet writes 0x102 having also written 0x100.
  logic band_complete;
  logic commit;
  logic band_mask_clk;
  logic commit_clk;

  assign band_complete = staged_writing & ~staged_address[8] & (staged_address[2:0] == 3'd7) & (staged_offset >= 4'd7);
  assign commit = boundary & commit_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_armed <= 1'b0;
      commit_applied <= 1'b0;
      shadow_bounds_valid <= 1'b0;
    end else begin
      if (bound_write & (staged_address[1:0] == 2'd2) & (staged_offset >= 4'd2))
        shadow_bounds_valid <= 1'b1;
      if (staged_writing & staged_last)
        commit_armed <= 1'b1;
      if (boundary)
        commit_applied <= commit_armed;
      if (commit)
        commit_armed <= 1'b0;
    end
  end

  mpdtc_clock_gate u_band_mask_gate (
    .clk(clk),
    .enable(band_complete),
    .test_enable(scan_en),
    .gated_clk(band_mask_clk)
  );

  always_ff @(posedge band_mask_clk or negedge rst_n) begin
    if (!rst_n)
      shadow_bands <= 32'd0;
    else
      shadow_bands[staged_address[7:3]] <= 1'b1;
  end

  mpdtc_clock_gate u_commit_gate (
    .clk(clk),
    .enable(commit),
    .test_enable(scan_en),
    .gated_clk(commit_clk)
  );

  always_ff @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_is_b <= 1'b0;
      active_bands <= 32'd0;
      active_bounds_valid <= 1'b0;
    end else begin
      active_is_b <= ~active_is_b;
      active_bands <= shadow_bands;
      active_bounds_valid <= shadow_bounds_valid;
    end
  end

  always_ff @(posedge commit_clk) begin
    half_torque <= shadow_half_torque;
    half_flux <= shadow_half_flux;
    half_neutral <= shadow_half_neutral;
    extrap_ceiling <= shadow_ceiling;
  end

endmodule
