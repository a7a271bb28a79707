module sram_256x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        test_mode,
  input  logic        port0_select,
  input  logic        port0_write,
  input  logic [3:0]  port0_byte_enable,
  input  logic [7:0]  port0_address,
  input  logic [31:0] port0_write_data,
  output logic [31:0] port0_read_data,
  input  logic        port1_select,
  input  logic [7:0]  port1_address,
  output logic [31:0] port1_read_data
);

  logic        port0_chip_select_n;
  logic        port1_chip_select_n;
  logic [31:0] port0_macro_data;
  logic [31:0] port1_macro_data;
  logic        port0_read_sampled;
  logic        port1_read_sampled;
  logic        port0_capture_clk;
  logic        port1_capture_clk;

  assign port0_chip_select_n = ~(port0_select & enable & ~test_mode);
  assign port1_chip_select_n = ~(port1_select & enable & ~test_mode);

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0(clk),
    .csb0(port0_chip_select_n),
    .web0(~port0_write),
    .wmask0(port0_byte_enable),
    .addr0(port0_address),
    .din0(port0_write_data),
    .dout0(port0_macro_data),
    .clk1(clk),
    .csb1(port1_chip_select_n),
    .addr1(port1_address),
    .dout1(port1_macro_data)
  );

  // reads the macro takes at this edge
  always_ff @(posedge clk) begin
    port0_read_sampled <= ~port0_chip_select_n & ~port0_write;
    port1_read_sampled <= ~port1_chip_select_n;
  end

  // read data capture
  // The wrapper has no scan_en, so test_mode opens the gates in test; it is high in shift
  // mode and low in functional mode, as scan_en is.
  clock_gate u_port0_capture_gate (
    .clk(clk),
    .enable(port0_read_sampled),
    .test_enable(test_mode),
    .gated_clk(port0_capture_clk)
  );

  clock_gate u_port1_capture_gate (
    .clk(clk),
    .enable(port1_read_sampled),
    .test_enable(test_mode),
    .gated_clk(port1_capture_clk)
  );

  always_ff @(posedge port0_capture_clk) begin
    port0_read_data <= port0_macro_data;
  end

  always_ff @(posedge port1_capture_clk) begin
    port1_read_data <= port1_macro_data;
  end

endmodule
