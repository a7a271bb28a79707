module saturation_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 12.5;
  localparam real REG_PERIOD = 50.0;
  localparam real REG_PHASE = 17.3;
  localparam int RESET_CYCLES = 16;
  localparam int DRAIN_CYCLES = 40;
  localparam int ACK_TIMEOUT = 2000;
  localparam int READY_TIMEOUT = 1000;
  localparam longint unsigned WATCHDOG_CYCLES = 200000;

  // event counts of the run
  // The first read comes just short of full, so a counter that stops early fails it, and
  // the total passes 65,536 by 64, which a wrapping counter reads as 0x0040.
  localparam int NEAR_FULL_EVENTS = 65500;
  localparam int TOTAL_EVENTS = 65600;
  localparam int FRESH_EVENTS = 1000;

  // C at its most negative puts every rectified x below 0, so each dot is out of range
  localparam logic [31:0] OFFSET_C = 32'h0008_0000;

  logic core_clk;
  logic core_rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic dot_in_valid;
  logic [39:0] dot_in_data;
  logic dot_in_last;
  logic dot_in_ready;
  logic cfg_req;
  logic cfg_we;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  // only the register port is checked
  /* verilator lint_off UNUSEDSIGNAL */
  logic dot_out_valid;
  logic [47:0] dot_out_data;
  logic dot_out_last;
  logic [8:0] scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // functional mode, the sink always ready
  dot_id_decoder dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .dot_in_valid(dot_in_valid),
    .dot_in_data(dot_in_data),
    .dot_in_last(dot_in_last),
    .dot_in_ready(dot_in_ready),
    .dot_out_valid(dot_out_valid),
    .dot_out_data(dot_out_data),
    .dot_out_last(dot_out_last),
    .dot_out_ready(1'b1),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  int failures;
  int unsigned dots_taken;
  longint unsigned core_cycle;

  // clocks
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
      reg_clk = ~reg_clk;
      #(REG_PERIOD / 2.0);
    end
  end

  // watchdog
  initial begin
    core_cycle = 0;
    forever begin
      @(posedge core_clk);
      core_cycle++;
      if (core_cycle > WATCHDOG_CYCLES) begin
        $display("FAIL: no verdict after %0d core cycles", WATCHDOG_CYCLES);
        $display("SATURATION FAIL");
        $finish;
      end
    end
  end

  task automatic check(input bit condition, input string message);
    if (condition) begin
      $display("ok: %s", message);
    end else begin
      $display("FAIL: %s", message);
      failures++;
    end
  endtask

  // register port
  // Inputs change at falling edges, and cfg_ack and cfg_rdata are read there, clear of the
  // rising edge at which they change.
  task automatic wait_ack(input logic level);
    int cycles;
    cycles = 0;
    while (cfg_ack !== level) begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > ACK_TIMEOUT) begin
        $display("FAIL: cfg_ack not %0b after %0d reg_clk cycles", level, ACK_TIMEOUT);
        $display("SATURATION FAIL");
        $finish;
      end
    end
  endtask

  task automatic cfg_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(negedge reg_clk);
    wait_ack(1'b0);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    @(negedge reg_clk);
    wait_ack(1'b1);
    read_data = cfg_rdata;
    cfg_req = 1'b0;
    @(negedge reg_clk);
    wait_ack(1'b0);
  endtask

  task automatic cfg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic read_count(input int unsigned expected, input string when);
    logic [31:0] value;
    cfg_access(1'b0, dot_id_pkg::ADDR_COUNT_RANGE, '0, value);
    check(value === expected, $sformatf("COUNT_RANGE reads 0x%08h %s, expected 0x%08h", value, when, expected));
  endtask

  // dot stream
  // dot_in_ready is read at the falling edge, where it already holds the level that the
  // next rising edge sees.
  task automatic send_dots(input int unsigned count);
    int unsigned sent;
    int cycles;
    sent = 0;
    cycles = 0;
    while (sent < count) begin
      @(negedge core_clk);
      dot_in_valid = 1'b1;
      dot_in_data = {8'(dots_taken), 16'(dots_taken * 16'd37), 16'(dots_taken * 16'd101)};
      if (dot_in_ready === 1'b1) begin
        sent++;
        dots_taken++;
        cycles = 0;
      end else if (++cycles > READY_TIMEOUT) begin
        $display("FAIL: dot_in_ready low for %0d core cycles after %0d dots", READY_TIMEOUT, dots_taken);
        $display("SATURATION FAIL");
        $finish;
      end
    end
    @(negedge core_clk);
    dot_in_valid = 1'b0;
    repeat (DRAIN_CYCLES) @(negedge core_clk);
  endtask

  initial begin
    failures = 0;
    dots_taken = 0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    dot_in_valid = 1'b0;
    dot_in_data = '0;
    dot_in_last = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;

    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge core_clk);

    // out-of-range transform, committed at the first frame boundary
    cfg_write(dot_id_pkg::ADDR_COEF_C, OFFSET_C);
    cfg_write(dot_id_pkg::ADDR_CONTROL, 32'h3);

    // count up to full and past it
    send_dots(NEAR_FULL_EVENTS);
    read_count(NEAR_FULL_EVENTS, $sformatf("after %0d events", dots_taken));
    send_dots(TOTAL_EVENTS - NEAR_FULL_EVENTS);
    read_count(32'hFFFF, $sformatf("after %0d events", dots_taken));

    // clear and count again
    cfg_write(dot_id_pkg::ADDR_COUNT_RANGE, 32'h0);
    read_count(0, "after the clear");
    send_dots(FRESH_EVENTS);
    read_count(FRESH_EVENTS, $sformatf("after %0d more events", FRESH_EVENTS));

    $display("EVENTS %0d CYCLES %0d", dots_taken, core_cycle);
    $display("SATURATION %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
