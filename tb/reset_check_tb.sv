module reset_check_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 12.5;
  localparam real REG_PERIOD = 50.0;
  localparam real REG_PHASE = 17.3;
  localparam int RESET_CORE_CYCLES = 16;
  localparam int SETTLE_CORE_CYCLES = 40;

  logic core_clk;
  logic core_rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic dot_in_ready;
  logic dot_out_valid;
  logic [47:0] dot_out_data;
  logic dot_out_last;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [8:0] scan_out;

  // functional mode with idle streams, the sink ready and no register request
  dot_id_decoder dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .dot_in_valid(1'b0),
    .dot_in_data(40'd0),
    .dot_in_last(1'b0),
    .dot_in_ready(dot_in_ready),
    .dot_out_valid(dot_out_valid),
    .dot_out_data(dot_out_data),
    .dot_out_last(dot_out_last),
    .dot_out_ready(1'b1),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(12'd0),
    .cfg_wdata(32'd0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  int failures;

  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_PHASE);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  task automatic expect_value(string name, logic [63:0] value, int width, logic [63:0] wanted);
    logic [63:0] mask = width == 64 ? '1 : (64'd1 << width) - 1;
    if ((value & mask) !== (wanted & mask)) begin
      $display("FAIL: %s is %0h at %0.1f ns, where its reset value is %0h", name, value & mask, $realtime,
               wanted & mask);
      failures++;
    end
  endtask

  // data registers without a reset are reported, not failed
  task automatic report_unknown(string name, logic [63:0] value, int width);
    int unknown = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      unknown += $isunknown(value[bit_index]);
    end
    if (unknown) begin
      $display("note: %s has %0d of %0d bits unknown, and no reset value to hold", name, unknown, width);
    end else begin
      $display("ok: %s known (%0h)", name, value);
    end
  endtask

  task automatic check_controls();
    expect_value("dot_in_ready", dot_in_ready, 1, 0);
    expect_value("dot_out_valid", dot_out_valid, 1, 0);
    expect_value("dot_out_last", dot_out_last, 1, 0);
    expect_value("cfg_ack", cfg_ack, 1, 0);
  endtask

  initial begin
    failures = 0;

    // both resets asserted from the start, the reg reset at once and the core reset
    // through its synchronizer, then released at a falling edge of their clocks
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    // the core reset takes effect at the third rising edge
    repeat (3) @(posedge core_clk);
    for (int cycle = 3; cycle < RESET_CORE_CYCLES; cycle++) begin
      @(negedge core_clk);
      check_controls();
    end
    if (!failures) begin
      $display("ok: control outputs low from the third core_clk edge of the reset to its release");
    end

    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // every core_clk cycle after the release until the check point
    for (int cycle = 0; cycle < SETTLE_CORE_CYCLES; cycle++) begin
      @(negedge core_clk);
      check_controls();
    end
    expect_value("cfg_rdata", cfg_rdata, 32, 0);
    if (!failures) begin
      $display("ok: dot_in_ready, dot_out_valid, dot_out_last and cfg_ack 0 for %0d core_clk cycles after the release, cfg_rdata 0",
               SETTLE_CORE_CYCLES);
    end
    report_unknown("dot_out_data", dot_out_data, 48);
    report_unknown("scan_out", scan_out, 9);

    if (failures) begin
      $display("RESET FAIL");
      $error("%0d checks failed after reset", failures);
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
