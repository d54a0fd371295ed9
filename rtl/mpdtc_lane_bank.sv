// Candidate bank control and the one-candidate prefetch register.
// Writes from the dealer always get the port. In any other cycle we read the next candidate
// when the prefetch register is empty or being emptied, and only from an address written in
// an earlier cycle. The macro delivers read data after the falling edge, so the prefetch
// register takes it directly on a clock gated by the returning read.
module mpdtc_lane_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        write,
  input  logic [25:0] write_candidate,
  input  logic        consume,
  output logic        sram_enable,
  output logic        sram_write,
  output logic [7:0]  sram_address,
  output logic [31:0] sram_write_data,
  input  logic [31:0] sram_read_data,
  output logic        prefetch_valid,
  output logic [25:0] prefetch
);

  logic [7:0] write_address;
  logic [7:0] read_address;
  logic       read_returning;

  wire read = !write && !read_returning && (!prefetch_valid || consume) && (read_address != write_address);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= 8'd0;
      read_address <= 8'd0;
      read_returning <= 1'b0;
      prefetch_valid <= 1'b0;
    end else if (clear) begin
      write_address <= 8'd0;
      read_address <= 8'd0;
      read_returning <= 1'b0;
      prefetch_valid <= 1'b0;
    end else begin
      if (write) begin
        write_address <= write_address + 8'd1;
      end
      if (read) begin
        read_address <= read_address + 8'd1;
      end
      read_returning <= read;
      if (read_returning) begin
        prefetch_valid <= 1'b1;
      end else if (consume) begin
        prefetch_valid <= 1'b0;
      end
    end
  end

  // Bank port
  assign sram_enable = write || read;
  assign sram_write = write;
  assign sram_address = write ? write_address : read_address;
  assign sram_write_data = {6'd0, write_candidate};

  // Prefetch register
  logic prefetch_clk;

  mpdtc_clock_gate u_prefetch_gate (
    .clk         (clk),
    .enable      (read_returning),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    prefetch <= sram_read_data[25:0];
  end

endmodule
