// The counters load on latch-gated clocks. Turning the gate into a load enable would
// assume the very latch timing the gate provides, so the proof keeps the latch and runs
// with multiclock, stepping both phases of clk.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  // transparent while clk is low
  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_enable;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule
