// Stream interface: packet framing, measurement registers and the configuration staging buffer.
// The parser (IDLE, PACKET, DISCARD) runs on the port signals so that in_ready can follow the
// packet boundaries without a bubble, and only header fields enter its decision. Payload words
// are written one cycle later from an input register, so that in_data goes straight into a flop.
// All events leave as registered pulses in stream order.
module mpdtc_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [31:0] in_data,
  output logic        in_ready,

  input  logic        copy_busy,
  input  logic        staging_busy,
  input  logic        status_sent,

  output logic        boundary,
  output logic        measure_done,
  output logic        measure_drop,
  output logic        other_drop,
  output logic        config_done,
  output logic [8:0]  config_start,
  output logic [4:0]  config_count,

  output logic [5:0]  applied_state,
  output logic [4:0]  band,
  output logic [17:0] psa,
  output logic [17:0] psb,
  output logic [17:0] pra,
  output logic [17:0] prb,
  output logic [17:0] ia,
  output logic [17:0] ib,
  output logic [17:0] ic,
  output logic [17:0] vn,
  output logic [17:0] vdc,
  output logic [17:0] tref,
  output logic [17:0] fref,

  input  logic [3:0]  staging_index,
  output logic [31:0] staging_data
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] PACKET  = 2'd1;
  localparam logic [1:0] DISCARD = 2'd2;

  logic [1:0]  state;
  logic        kind_measure;
  logic        kind_config;
  logic [4:0]  remaining;
  logic [3:0]  index;
  logic [2:0]  outstanding;

  // Header fields
  logic       transfer;
  logic       header;
  logic       payload;
  logic       stray;
  logic       type_measure;
  logic       type_config;
  logic [4:0] header_count;
  logic       phases_valid;
  logic       measure_header_good;
  logic       config_header_good;

  assign transfer = in_valid & in_ready;
  assign header = transfer & in_first;
  assign payload = transfer & ~in_first & (state == PACKET);
  assign stray = transfer & ~in_first & (state == IDLE);

  assign type_measure = in_data[31:28] == 4'h1;
  assign type_config = in_data[31:28] == 4'h2;
  assign header_count = in_data[12:8];
  assign phases_valid = (in_data[1:0] != 2'b10) & (in_data[3:2] != 2'b10) & (in_data[5:4] != 2'b10);
  assign measure_header_good = type_measure & (header_count == 5'd12) & phases_valid & ~in_last;
  assign config_header_good = type_config & (header_count != 5'd0) & (header_count <= 5'd16) & ~in_last;

  // Region check from the registered header
  logic [9:0] region_end;
  logic       region_valid;

  assign region_end = {1'b0, config_start} + {5'd0, config_count};
  assign region_valid = config_start[8] ? (region_end <= 10'h103) : (region_end <= 10'h100);

  // Packet events
  logic payload_drop;
  logic open_drop;
  logic measure_open_drop_now;
  logic measure_header_drop_now;
  logic measure_done_now;
  logic config_done_now;
  logic other_drop_now;

  assign payload_drop = payload & ((in_last & (remaining != 5'd1)) | (remaining == 5'd0));
  assign open_drop = (header & (state == PACKET)) | payload_drop;
  assign measure_open_drop_now = open_drop & kind_measure;
  assign measure_header_drop_now = header & type_measure & ~measure_header_good;
  assign measure_done_now = payload & kind_measure & (remaining == 5'd1) & in_last;
  assign config_done_now = payload & kind_config & (remaining == 5'd1) & in_last & region_valid;
  assign other_drop_now = stray
                        | (open_drop & kind_config)
                        | (header & ~type_measure & ~config_header_good)
                        | (payload & kind_config & (remaining == 5'd1) & in_last & ~region_valid);

  // Parser state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      kind_measure <= 1'b0;
      kind_config <= 1'b0;
      remaining <= 5'd0;
      index <= 4'd0;
    end else if (header) begin
      kind_measure <= type_measure;
      kind_config <= type_config;
      remaining <= header_count;
      index <= 4'd0;
      if (in_last)
        state <= IDLE;
      else if (measure_header_good | config_header_good)
        state <= PACKET;
      else
        state <= DISCARD;
    end else if (payload) begin
      remaining <= remaining - 5'd1;
      index <= index + 4'd1;
      if (in_last)
        state <= IDLE;
      else if (remaining == 5'd0)
        state <= DISCARD;
    end else if (transfer & in_last & (state == DISCARD)) begin
      state <= IDLE;
    end
  end

  // Header capture
  always_ff @(posedge clk) begin
    if (header & type_measure)
      applied_state <= in_data[5:0];
    if (header) begin
      config_start <= in_data[24:16];
      config_count <= header_count;
    end
  end

  // Ready
  // Every accepted measurement header is counted until its status word has left, which holds
  // the stream between packets for the whole sample. A completing configuration packet is
  // covered for the cycle before the coefficient store reports its staged write as busy.
  logic       open_next;
  logic [2:0] outstanding_next;
  logic       hold_next;
  logic       config_done_q;

  assign open_next = transfer ? (~in_last & (in_first | (state != IDLE))) : (state != IDLE);
  assign outstanding_next = outstanding + {2'd0, header & type_measure} - {2'd0, status_sent};
  assign hold_next = (outstanding_next != 3'd0) | copy_busy | staging_busy | config_done_now | config_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      outstanding <= 3'd0;
    end else begin
      in_ready <= open_next | ~hold_next;
      outstanding <= outstanding_next;
    end
  end

  // Event pulses
  // A measurement header that is itself bad reports its drop one cycle after its boundary,
  // so that the drop status carries the commit flag of its own boundary.
  logic measure_open_drop_q;
  logic measure_header_drop_q;
  logic measure_header_drop_qq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary <= 1'b0;
      measure_done <= 1'b0;
      measure_open_drop_q <= 1'b0;
      measure_header_drop_q <= 1'b0;
      measure_header_drop_qq <= 1'b0;
      other_drop <= 1'b0;
      config_done_q <= 1'b0;
    end else begin
      boundary <= header & type_measure;
      measure_done <= measure_done_now;
      measure_open_drop_q <= measure_open_drop_now;
      measure_header_drop_q <= measure_header_drop_now;
      measure_header_drop_qq <= measure_header_drop_q;
      other_drop <= other_drop_now;
      config_done_q <= config_done_now;
    end
  end

  assign measure_drop = measure_open_drop_q | measure_header_drop_qq;
  assign config_done = config_done_q;

  // Payload write
  logic [31:0] data_q;
  logic        measure_write;
  logic        config_write;
  logic [3:0]  write_index;

  always_ff @(posedge clk) begin
    data_q <= in_data;
    write_index <= index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_write <= 1'b0;
      config_write <= 1'b0;
    end else begin
      measure_write <= payload & kind_measure & (remaining != 5'd0);
      config_write <= payload & kind_config & (remaining != 5'd0);
    end
  end

  // Measurement registers
  // Each 18-bit word has its own clock gate. The band, at word 9, is too narrow to pay for one.
  logic signed [6:0] band_sum;
  wire [17:0]        measurements [11];

  assign band_sum = {data_q[17], data_q[17:12]} + 7'sd16;

  always_ff @(posedge clk) begin
    if (measure_write & (write_index == 4'd9))
      band <= band_sum[6] ? 5'd0 : (band_sum[5] ? 5'd31 : band_sum[4:0]);
  end

  for (genvar w = 0; w < 11; w++) begin : g_measurement
    localparam logic [3:0] INDEX = 4'((w < 9) ? w : w + 1);

    logic        word_clk;
    logic [17:0] word_q;

    mpdtc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(measure_write & (write_index == INDEX)),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk)
      word_q <= data_q[17:0];

    assign measurements[w] = word_q;
  end

  assign psa = measurements[0];
  assign psb = measurements[1];
  assign pra = measurements[2];
  assign prb = measurements[3];
  assign ia = measurements[4];
  assign ib = measurements[5];
  assign ic = measurements[6];
  assign vn = measurements[7];
  assign vdc = measurements[8];
  assign tref = measurements[9];
  assign fref = measurements[10];

  // Staging buffer
  // Each word has its own clock gate, so the 512 flops need no load multiplexers.
  wire [31:0] staging_words [16];

  for (genvar w = 0; w < 16; w++) begin : g_staging
    logic        word_enable;
    logic        word_clk;
    logic [31:0] word_q;

    assign word_enable = config_write & (write_index == w);

    mpdtc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(word_enable),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk)
      word_q <= data_q;

    assign staging_words[w] = word_q;
  end

  assign staging_data = staging_words[staging_index];

endmodule
