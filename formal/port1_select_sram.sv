// Stands in for the pattern macro. Each port returns a free value at the edge it reads,
// and the proof top ties the values of the two copies together where the real macro
// would give both the same word.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  // left undriven, so that setundef gives a new value at every step
  logic [31:0] port0_word;
  logic [31:0] port1_word;

  // The model registers the inputs at the rising edge and reads at the falling edge, so
  // the word is also settled at the next rising edge, where the wrapper captures it.
  always_ff @(posedge clk0) begin
    if (!csb0 && web0) begin
      dout0 <= port0_word;
    end
  end

  always_ff @(posedge clk1) begin
    if (!csb1) begin
      dout1 <= port1_word;
    end
  end

endmodule
