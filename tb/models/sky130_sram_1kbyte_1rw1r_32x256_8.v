module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [7:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [7:0]  addr1,
  output reg  [31:0] dout1
);

  reg [31:0] memory [0:255];

  // inputs registered at the rising edge
  reg        csb0_q;
  reg        web0_q;
  reg [3:0]  wmask0_q;
  reg [7:0]  addr0_q;
  reg [31:0] din0_q;
  reg        csb1_q;
  reg [7:0]  addr1_q;

  // The chip selects start inactive, so a falling edge before the first rising edge does nothing.
  initial begin
    csb0_q = 1'b1;
    csb1_q = 1'b1;
  end

  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
  end

  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
  end

  // port 0 write and read at the falling edge
  integer byte_index;

  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
        if (wmask0_q[byte_index]) begin
          memory[addr0_q][byte_index*8 +: 8] <= din0_q[byte_index*8 +: 8];
        end
      end
    end
    if (!csb0_q && web0_q) begin
      dout0 <= memory[addr0_q];
    end
  end

  // port 1 read at the falling edge
  always @(negedge clk1) begin
    if (!csb1_q) begin
      dout1 <= memory[addr1_q];
    end
  end

endmodule
