// Single-port view of the 256x32 SRAM macro, port 1 unused
module mpdtc_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // The macro's clock pin draws power in every edge, selected or not, so it is clocked only when selected.
  logic macro_clk;

  mpdtc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // Port 1 pins are spread over three sides of the macro, so it is tied off.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (macro_clk),
    .csb0   (~enable),
    .web0   (~write),
    .wmask0 (4'hf),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (read_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'h00),
    .dout1  ()
  );

endmodule
