module dot_id_decoder_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SCRIPT_WORDS = 65536;
  localparam int ERROR_LIMIT = 10;

  // script opcodes
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_DOT = 8'h03;
  localparam logic [7:0] OP_EXPECT = 8'h04;
  localparam logic [7:0] OP_SYNC = 8'h05;
  localparam logic [7:0] OP_CORE_RESET = 8'h06;
  localparam logic [7:0] OP_REG_RESET = 8'h07;
  localparam logic [7:0] OP_WRITE_CORE_RESET = 8'h08;
  localparam logic [7:0] OP_WRITE_REG_RESET = 8'h09;
  localparam logic [7:0] OP_READ_EITHER = 8'h0A;
  localparam logic [7:0] OP_TEST_MODE = 8'h0B;
  localparam logic [7:0] OP_RESET_BYPASS = 8'h0C;
  localparam logic [7:0] OP_TRAFFIC = 8'h0D;
  localparam logic [7:0] OP_MEASURE = 8'h0E;
  localparam logic [7:0] OP_LATENCY = 8'h0F;
  localparam logic [7:0] OP_IDLE_WAIT = 8'h10;
  localparam logic [7:0] OP_COMMENT = 8'h11;
  localparam logic [7:0] OP_READ_CORE_RESET = 8'h12;
  localparam logic [7:0] OP_SOURCE = 8'h13;

  // waits and time-outs, in reg_clk cycles for the register port and core_clk cycles otherwise
  localparam int CFG_PHASE_TIMEOUT = 2000;
  localparam int BOUNDARY_TIMEOUT = 1000;
  localparam int DRAIN_TIMEOUT = 20000;
  localparam int SETTLE_CYCLES = 20;
  localparam int CORE_RESET_WINDOW = 8;
  localparam int READ_HOLD_CYCLES = 12;

  // reg_clk is started 17.3 ns in, so that its edges keep clear of core_clk edges
  localparam real REG_PERIOD = 50.0;
  localparam real REG_PHASE = 17.3;

  logic core_clk;
  logic core_rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic dot_in_valid;
  logic [39:0] dot_in_data;
  logic dot_in_last;
  logic dot_in_ready;
  logic dot_out_valid;
  logic [47:0] dot_out_data;
  logic dot_out_last;
  logic dot_out_ready;
  logic cfg_req;
  logic cfg_we;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  // the scan chains are not exercised in functional mode
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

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
    .dot_out_ready(dot_out_ready),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  real core_period = 12.5;
  string test_name;
  int unsigned seed = 1;
  longint unsigned watchdog_cycles = 64'd4000000;

  // script
  logic [63:0] script [0:SCRIPT_WORDS-1];
  logic [63:0] word;
  int word_index;

  // bench state
  int error_count;
  bit run_finished;
  bit core_started;
  bit reg_started;
  longint unsigned core_cycle;
  int unsigned traffic_state;
  int unsigned host_state;
  int unsigned valid_percent;
  int unsigned ready_percent;

  // dot driver
  // each dot keeps its number in the script, which an expected beat may name as its source
  typedef struct packed {
    logic [31:0] number;
    logic [40:0] beat;
  } queued_dot_t;
  queued_dot_t dot_queue [$];
  int unsigned dot_count;
  bit driver_hold;
  logic offer_valid;
  logic [40:0] offer_beat;
  logic [31:0] offer_number;
  logic in_ready_seen;
  longint unsigned dots_sent;
  longint unsigned accept_cycle [int unsigned];

  // monitor and scoreboard
  typedef struct packed {
    logic [31:0] index;
    logic sourced;
    logic [31:0] source;
    logic last;
    logic [47:0] data;
  } expected_beat_t;
  typedef struct packed {
    logic [63:0] cycle;
    logic last;
    logic [47:0] data;
  } taken_beat_t;
  expected_beat_t expect_queue [$];
  taken_beat_t taken_queue [$];
  longint unsigned taken_cycle [int unsigned];
  int unsigned expect_count;
  logic out_valid_seen;
  logic out_ready_driven;
  logic [47:0] out_data_seen;
  logic out_last_seen;
  longint unsigned beats_taken;
  longint unsigned last_progress;
  int reset_edges;

  // figures
  bit measure_set;
  int unsigned measure_first;
  int unsigned measure_last;
  bit source_pending;
  logic [31:0] source_number;
  int unsigned timed_dots;
  longint unsigned latency_min;
  longint unsigned latency_max;

  // register host
  bit enable_zero_known;
  bit enable_either;
  bit ready_since_reset;
  bit access_open;
  bit access_sets_enable;
  bit reset_meets_enable;
  bit reset_write_open;
  bit reset_write_either;
  logic [11:0] reset_write_address;
  realtime ack_low_time;
  logic [31:0] latest_read [logic [11:0]];

  // The bench drives every input with blocking assignments at falling edges, because Verilator
  // runs a nonblocking assignment in an initial block as a blocking one. Monitors read these
  // rising-edge copies instead of the inputs, so that no two bench processes race at one edge.
  logic core_rst_at_edge;
  logic reg_rst_at_edge;
  logic req_at_edge;
  logic we_at_edge;

  initial begin
    forever begin
      @(posedge core_clk);
      core_rst_at_edge = core_rst_n;
    end
  end

  initial begin
    forever begin
      @(posedge reg_clk);
      reg_rst_at_edge = reg_rst_n;
      req_at_edge = cfg_req;
      we_at_edge = cfg_we;
    end
  end

  // clocks
  // the half periods come from a plusarg, so the delays are not constants
  /* verilator lint_off ZERODLY */
  initial begin
    core_clk = 1'b0;
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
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
  /* verilator lint_on ZERODLY */

  // random numbers, xorshift so that every simulator draws the same sequence
  function automatic int unsigned xorshift(input int unsigned state);
    int unsigned next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int unsigned traffic_random();
    traffic_state = xorshift(traffic_state);
    return traffic_state;
  endfunction

  function automatic int unsigned host_random();
    host_state = xorshift(host_state);
    return host_state;
  endfunction

  function automatic logic chance(input int unsigned percent);
    if (percent >= 100) begin
      return 1'b1;
    end
    return (traffic_random() % 100) < percent;
  endfunction

  // reporting
  function automatic string beat_text(input logic last, input logic [47:0] data);
    return $sformatf("%h last %b (x %0d row %0d column %0d label %0d confidence %0d rank %0d frame %0d marker %b)",
                     data, last, data[12:0], data[17:13], data[23:18], data[33:24], data[37:34], data[42:38],
                     data[46:43], data[47]);
  endfunction

  // the caller stops here, so that nothing runs on behind $finish
  task automatic finish_run();
    run_finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in test %s", error_count, test_name);
    end
    $finish;
    forever #1000;
  endtask

  task automatic fail(input string message);
    if (run_finished) begin
      return;
    end
    error_count++;
    $display("ERROR at %0t, script word %0d: %s", $realtime, word_index, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("stopped after %0d errors", error_count);
      finish_run();
    end
  endtask

  task automatic time_out(input string message);
    if (run_finished) begin
      forever #1000;
    end
    error_count++;
    $display("ERROR at %0t, script word %0d: time-out, %s", $realtime, word_index, message);
    $display("queues: %0d dots unsent, %0d beats expected, %0d beats unmatched", dot_queue.size() + int'(offer_valid),
             expect_queue.size(), taken_queue.size());
    if (expect_queue.size() > 0) begin
      $display("next expected beat %0d: %s", expect_queue[0].index, beat_text(expect_queue[0].last, expect_queue[0].data));
    end
    finish_run();
  endtask

  // dot latency, from the edge that takes a dot at dot_in to the edge that takes its beat at dot_out
  task automatic time_dot(input expected_beat_t expected, input longint unsigned out_cycle);
    longint unsigned cycles;
    if (!accept_cycle.exists(expected.source)) begin
      fail($sformatf("beat %0d left before its dot %0d was taken", expected.index, expected.source));
      return;
    end
    cycles = out_cycle - accept_cycle[expected.source];
    if (timed_dots == 0 || cycles < latency_min) begin
      latency_min = cycles;
    end
    if (timed_dots == 0 || cycles > latency_max) begin
      latency_max = cycles;
    end
    timed_dots++;
  endtask

  // core side, once a cycle at the falling edge of core_clk
  task automatic core_step();
    logic in_reset;
    expected_beat_t expected;
    taken_beat_t taken;

    core_cycle++;
    if (core_cycle > watchdog_cycles) begin
      time_out($sformatf("run watchdog of %0d core cycles", watchdog_cycles));
    end
    in_reset = core_rst_at_edge !== 1'b1;
    reset_edges = in_reset ? reset_edges + 1 : 0;

    // input beat taken at the edge just passed
    if (offer_valid && in_ready_seen) begin
      offer_valid = 1'b0;
      accept_cycle[offer_number] = core_cycle;
      dots_sent++;
      last_progress = core_cycle;
    end
    if (in_reset) begin
      offer_valid = 1'b0;
    end

    // output beat taken at the edge just passed, or held under back-pressure
    if (core_started && !in_reset && out_valid_seen) begin
      if (out_ready_driven) begin
        taken.cycle = core_cycle;
        taken.last = out_last_seen;
        taken.data = out_data_seen;
        taken_queue.push_back(taken);
        beats_taken++;
        last_progress = core_cycle;
      end else if (dot_out_valid !== 1'b1) begin
        fail("dot_out_valid fell before its beat was taken");
      end else if (dot_out_data !== out_data_seen || dot_out_last !== out_last_seen) begin
        fail($sformatf("dot_out changed while stalled, from %s to %s", beat_text(out_last_seen, out_data_seen),
                       beat_text(dot_out_last, dot_out_data)));
      end
    end

    // scoreboard
    while (expect_queue.size() > 0 && taken_queue.size() > 0) begin
      expected = expect_queue.pop_front();
      taken = taken_queue.pop_front();
      taken_cycle[expected.index] = taken.cycle;
      if (taken.last !== expected.last || taken.data !== expected.data) begin
        fail($sformatf("beat %0d is %s, expected %s", expected.index, beat_text(taken.last, taken.data),
                       beat_text(expected.last, expected.data)));
      end
      if (expected.sourced) begin
        time_dot(expected, taken.cycle);
      end
    end

    // port rules
    if (in_reset && reset_edges >= 3) begin
      if (dot_in_ready !== 1'b0) begin
        fail("dot_in_ready is not low during a core reset");
      end
      if (dot_out_valid !== 1'b0) begin
        fail("dot_out_valid is not low during a core reset");
      end
    end
    if (core_started && !in_reset) begin
      if ($isunknown(dot_in_ready) || $isunknown(dot_out_valid)) begin
        fail("dot_in_ready or dot_out_valid unknown");
      end else if (dot_out_valid && $isunknown({dot_out_last, dot_out_data})) begin
        fail("dot_out_data or dot_out_last unknown while dot_out_valid is high");
      end
      if (enable_zero_known && dot_in_ready === 1'b1) begin
        fail("dot_in_ready is high while CONTROL.enable is 0");
      end
      if (dot_in_ready === 1'b1) begin
        ready_since_reset = 1'b1;
      end
    end

    // sample for the next edge
    in_ready_seen = dot_in_ready === 1'b1;
    out_valid_seen = dot_out_valid === 1'b1;
    out_data_seen = dot_out_data;
    out_last_seen = dot_out_last;

    // drive for the next edge
    if (!offer_valid && !in_reset && !driver_hold && dot_queue.size() > 0 && chance(valid_percent)) begin
      {offer_number, offer_beat} = dot_queue.pop_front();
      offer_valid = 1'b1;
    end
    dot_in_valid = offer_valid;
    if (offer_valid) begin
      {dot_in_last, dot_in_data} = offer_beat;
    end else if (valid_percent < 100) begin
      {dot_in_last, dot_in_data} = 41'({traffic_random(), traffic_random()});
    end
    out_ready_driven = chance(ready_percent);
    dot_out_ready = out_ready_driven;
  endtask

  initial begin
    forever begin
      @(negedge core_clk);
      core_step();
    end
  end

  // register port rules, once a reg_clk cycle at its falling edge
  initial begin
    logic ack_seen;
    logic request_open;
    logic read_open;
    logic [31:0] rdata_at_ack;
    int core_reset_window;
    int core_reset_cycles;

    ack_seen = 1'b0;
    request_open = 1'b0;
    read_open = 1'b0;
    rdata_at_ack = '0;
    core_reset_window = 0;
    core_reset_cycles = 0;
    forever begin
      @(negedge reg_clk);
      if (core_rst_n !== 1'b1) begin
        core_reset_window = CORE_RESET_WINDOW;
        core_reset_cycles++;
      end else begin
        core_reset_cycles = 0;
        if (core_reset_window > 0) begin
          core_reset_window--;
        end
      end
      if (req_at_edge === 1'b1 && !request_open && !ack_seen) begin
        request_open = 1'b1;
      end
      if (reg_rst_at_edge !== 1'b1) begin
        if (cfg_ack !== 1'b0) begin
          fail("cfg_ack is not low during a reg reset");
        end
        request_open = 1'b0;
        read_open = 1'b0;
        ack_seen = 1'b0;
      end else if (reg_started) begin
        if ($isunknown(cfg_ack)) begin
          fail("cfg_ack unknown");
        end else if (cfg_ack && !ack_seen) begin
          if (!request_open || req_at_edge !== 1'b1) begin
            fail("cfg_ack rose without a request");
          end
          if (core_reset_cycles >= 3) begin
            fail("cfg_ack rose during a core reset");
          end
          request_open = 1'b0;
          read_open = we_at_edge === 1'b0;
          rdata_at_ack = cfg_rdata;
          if (read_open && $isunknown(cfg_rdata)) begin
            fail("cfg_rdata unknown while cfg_ack is high");
          end
        end else if (cfg_ack && req_at_edge === 1'b1 && read_open && cfg_rdata !== rdata_at_ack) begin
          fail($sformatf("cfg_rdata changed from %h to %h while cfg_ack was high", rdata_at_ack, cfg_rdata));
        end else if (!cfg_ack && ack_seen && req_at_edge === 1'b1 && core_reset_window == 0) begin
          fail("cfg_ack fell before cfg_req fell");
        end
        ack_seen = cfg_ack === 1'b1;
        if (!ack_seen) begin
          read_open = 1'b0;
        end
      end
    end
  end

  // register host
  task automatic wait_ack_low();
    int cycles;
    if ($realtime != ack_low_time) begin
      cycles = 0;
      do begin
        @(negedge reg_clk);
        cycles++;
        if (cycles > CFG_PHASE_TIMEOUT) begin
          time_out("cfg_ack stayed high before a request");
        end
      end while (cfg_ack !== 1'b0);
    end
  endtask

  task automatic raise_request(input logic write, input logic [11:0] address, input logic [31:0] data);
    access_open = 1'b1;
    access_sets_enable = write && address == dot_id_pkg::ADDR_CONTROL && data[0];
    if (access_sets_enable) begin
      enable_zero_known = 1'b0;
    end
    if (write && address == dot_id_pkg::ADDR_CONTROL) begin
      enable_either = 1'b0;
    end
    if (write && reset_write_open && address == reset_write_address) begin
      reset_write_open = 1'b0;
    end
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
  endtask

  // after the acknowledge the host is free to change address and data
  task automatic drop_request();
    cfg_req = 1'b0;
    cfg_we = host_random() % 2 == 0;
    cfg_addr = 12'(host_random());
    cfg_wdata = host_random();
  endtask

  task automatic wait_ack_high(input logic write, input logic [11:0] address);
    int cycles;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > CFG_PHASE_TIMEOUT) begin
        time_out($sformatf("no cfg_ack for the %s of %h", write ? "write" : "read", address));
      end
    end while (cfg_ack !== 1'b1);
  endtask

  task automatic wait_release(input logic write, input logic [11:0] address);
    int cycles;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > CFG_PHASE_TIMEOUT) begin
        time_out($sformatf("cfg_ack stayed high after the %s of %h", write ? "write" : "read", address));
      end
    end while (cfg_ack !== 1'b0);
    ack_low_time = $realtime;
  endtask

  task automatic cfg_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    wait_ack_low();
    raise_request(write, address, data);
    wait_ack_high(write, address);
    read_data = cfg_rdata;
    access_open = 1'b0;
    if (write && address == dot_id_pkg::ADDR_CONTROL && !data[0]) begin
      enable_zero_known = 1'b1;
    end
    if (!write && address == dot_id_pkg::ADDR_CONTROL && enable_either) begin
      settle_enable(read_data[0]);
    end

    // a read holds the request one more cycle, so the rules see cfg_rdata held
    if (!write) begin
      @(negedge reg_clk);
    end
    drop_request();
    wait_release(write, address);
  endtask

  task automatic cfg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic cfg_read(input logic [11:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, '0, data);
  endtask

  // core reset helpers
  task automatic stop_driver();
    int cycles;
    driver_hold = 1'b1;
    cycles = 0;
    do begin
      @(negedge core_clk);
      cycles++;
    end while (offer_valid && cycles < BOUNDARY_TIMEOUT);
  endtask

  task automatic discard_queues();
    dot_queue.delete();
    expect_queue.delete();
    taken_queue.delete();
  endtask

  // The enable after a reset depends on the access in flight when the reset began. A write
  // of CONTROL.enable = 1 that the host had not yet seen acknowledged may still take effect.
  task automatic begin_core_reset();
    reset_meets_enable = access_open && access_sets_enable;
    reset_write_open = 1'b0;
    core_rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    ready_since_reset = 1'b0;
    if (!reset_meets_enable) begin
      enable_zero_known = 1'b1;
      enable_either = 1'b0;
    end
    driver_hold = 1'b0;
  endtask

  // an enable left open by a core reset is settled by the next read of CONTROL
  task automatic settle_enable(input logic enable);
    if (!enable && ready_since_reset) begin
      fail("CONTROL.enable reads 0, but dot_in_ready rose after the core reset");
    end
    enable_zero_known = !enable;
    enable_either = 1'b0;
  endtask

  task automatic core_reset(input int unsigned cycles);
    if (cycles < 4) begin
      fail($sformatf("CORE_RESET of %0d cycles is shorter than the 4 that the interface requires", cycles));
    end
    stop_driver();
    begin_core_reset();
    repeat (cycles) @(negedge core_clk);
    discard_queues();
    release_core_reset();
  endtask

  // An acknowledge by the third reg_clk cycle of the reset may come from the core's first pass,
  // so the write is then either cleared or done again. A later one follows the repeated access.
  task automatic write_core_reset(input int unsigned delay, input logic [11:0] address, input logic [31:0] data);
    bit acknowledged_before;
    bit early_ack;
    stop_driver();
    fork
      cfg_write(address, data);
      begin
        wait (cfg_req === 1'b1);
        repeat (delay > 0 ? delay : 1) @(negedge core_clk);
        acknowledged_before = !access_open;
        early_ack = cfg_ack === 1'b1;
        begin_core_reset();
        fork
          begin
            repeat (8) @(negedge core_clk);
            discard_queues();
            release_core_reset();
          end
          repeat (3) begin
            @(negedge reg_clk);
            early_ack |= cfg_ack === 1'b1;
          end
        join
        if (reset_meets_enable && early_ack) begin
          enable_either = 1'b1;
        end
        reset_write_open = 1'b1;
        reset_write_either = early_ack;
        reset_write_address = address;
      end
    join
    if (acknowledged_before) begin
      fail("WRITE_CORE_RESET was acknowledged before the core reset began, so the reset missed the access");
    end
  endtask

  // The host keeps the request of an acknowledged read up through a core reset, so the core
  // reads again after the reset while cfg_rdata must still hold the first value.
  task automatic read_core_reset(input logic [11:0] address, output logic [31:0] read_data);
    stop_driver();
    wait_ack_low();
    raise_request(1'b0, address, '0);
    wait_ack_high(1'b0, address);
    read_data = cfg_rdata;
    access_open = 1'b0;
    begin_core_reset();
    repeat (8) @(negedge core_clk);
    discard_queues();
    release_core_reset();
    repeat (READ_HOLD_CYCLES) @(negedge reg_clk);
    drop_request();
    wait_release(1'b0, address);
  endtask

  task automatic write_reg_reset(input int unsigned delay, input logic [11:0] address, input logic [31:0] data);
    wait_ack_low();
    if (delay > 0) begin
      raise_request(1'b1, address, data);
      repeat (delay) @(negedge reg_clk);
      if (cfg_ack === 1'b1 && address == dot_id_pkg::ADDR_CONTROL && !data[0]) begin
        enable_zero_known = 1'b1;
      end
    end else begin
      @(negedge reg_clk);
    end
    reg_rst_n = 1'b0;
    drop_request();
    access_open = 1'b0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    ack_low_time = $realtime;
  endtask

  task automatic reg_reset(input int unsigned cycles);
    if ($realtime != ack_low_time) begin
      @(negedge reg_clk);
    end
    reg_rst_n = 1'b0;
    repeat (cycles > 0 ? cycles : 1) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    ack_low_time = $realtime;
  endtask

  // with test_mode high the core reset acts at once, between two edges
  task automatic reset_bypass();
    if (test_mode !== 1'b1) begin
      fail("RESET_BYPASS without test_mode");
    end
    stop_driver();
    /* verilator lint_off ZERODLY */
    #(core_period / 8.0);
    begin_core_reset();
    #(core_period / 4.0);
    /* verilator lint_on ZERODLY */
    if (dot_in_ready !== 1'b0) begin
      fail("dot_in_ready is not low before the next edge of a bypassed core reset");
    end
    if (dot_out_valid !== 1'b0) begin
      fail("dot_out_valid is not low before the next edge of a bypassed core reset");
    end
    repeat (4) @(negedge core_clk);
    discard_queues();
    release_core_reset();
    repeat (4) @(negedge core_clk);
  endtask

  // waits
  function automatic bit stream_done();
    return dot_queue.size() == 0 && !offer_valid && expect_queue.size() == 0;
  endfunction

  task automatic check_unexpected();
    while (taken_queue.size() > 0) begin
      taken_beat_t taken;
      taken = taken_queue.pop_front();
      fail($sformatf("unexpected beat %s, taken at core cycle %0d", beat_text(taken.last, taken.data), taken.cycle));
    end
  endtask

  task automatic sync(input longint unsigned limit);
    longint unsigned start;
    start = core_cycle;
    @(negedge core_clk);
    while (!stream_done()) begin
      if (core_cycle - start > limit) begin
        time_out($sformatf("SYNC not reached in %0d core cycles", limit));
      end
      @(negedge core_clk);
    end
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    check_unexpected();
  endtask

  task automatic drain();
    longint unsigned start;
    start = core_cycle;
    @(negedge core_clk);
    while (!stream_done()) begin
      if (core_cycle - (last_progress > start ? last_progress : start) > longint'(DRAIN_TIMEOUT)) begin
        time_out($sformatf("no progress at END for %0d core cycles", DRAIN_TIMEOUT));
      end
      @(negedge core_clk);
    end
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    check_unexpected();
  endtask

  task automatic idle_wait(input longint unsigned limit);
    longint unsigned start;
    logic [31:0] status;
    start = core_cycle;
    do begin
      cfg_read(dot_id_pkg::ADDR_STATUS, status);
      if (status[2] !== 1'b1 && core_cycle - start > limit) begin
        time_out($sformatf("STATUS.idle not set in %0d core cycles, STATUS reads %h", limit, status));
      end
    end while (status[2] !== 1'b1);
  endtask

  // figures
  task automatic print_measure();
    longint unsigned first_cycle;
    longint unsigned last_cycle;
    if (!measure_set) begin
      return;
    end
    if (measure_last <= measure_first) begin
      fail($sformatf("MEASURE from beat %0d to beat %0d", measure_first, measure_last));
    end else if (!taken_cycle.exists(measure_first) || !taken_cycle.exists(measure_last)) begin
      fail($sformatf("MEASURE beats %0d and %0d were not both taken", measure_first, measure_last));
    end else begin
      first_cycle = taken_cycle[measure_first];
      last_cycle = taken_cycle[measure_last];
      $display("FIGURE score_cycles_per_dot %0.3f",
               real'(last_cycle - first_cycle) / real'(measure_last - measure_first));
    end
  endtask

  task automatic print_dot_latency();
    if (timed_dots == 0) begin
      return;
    end
    $display("%0d dots timed from dot_in to dot_out", timed_dots);
    $display("FIGURE dot_latency_min %0d", latency_min);
    $display("FIGURE dot_latency_max %0d", latency_max);
  endtask

  task automatic latency();
    logic [31:0] value;
    cfg_read(dot_id_pkg::ADDR_SCORE_LATENCY, value);
    $display("FIGURE score_latency %0d", value[15:8]);
    $display("FIGURE score_lanes %0d", dot_id_pkg::SCORE_LANES);
    if (value[15:8] == 8'd0) begin
      fail($sformatf("SCORE_LATENCY reads %h, no dot was scored", value));
    end
  endtask

  function automatic string comment_text(input logic [55:0] text);
    string result;
    result = "";
    for (int i = 6; i >= 0; i--) begin
      if (text[i * 8 +: 8] != 8'd0) begin
        result = $sformatf("%s%c", result, text[i * 8 +: 8]);
      end
    end
    return result;
  endfunction

  // script interpreter
  task automatic run_word(input logic [63:0] op);
    logic [31:0] data;
    logic [11:0] address;
    expected_beat_t expected;

    address = op[43:32];
    case (op[63:56])
      OP_END: begin
        drain();
        print_measure();
        print_dot_latency();
        $display("%0d dots sent, %0d beats taken, %0d core cycles", dots_sent, beats_taken, core_cycle);
        finish_run();
      end
      OP_WRITE: begin
        cfg_write(address, op[31:0]);
      end
      OP_READ: begin
        cfg_read(address, data);
        latest_read[address] = data;
        if (data !== op[31:0]) begin
          fail($sformatf("read of %h gave %h, expected %h", address, data, op[31:0]));
        end
      end
      OP_DOT: begin
        dot_queue.push_back({dot_count, op[40:0]});
        dot_count++;
      end
      OP_SOURCE: begin
        source_pending = 1'b1;
        source_number = op[31:0];
      end
      OP_EXPECT: begin
        expected.index = expect_count;
        expected.sourced = source_pending;
        expected.source = source_number;
        expected.last = op[48];
        expected.data = op[47:0];
        expect_queue.push_back(expected);
        expect_count++;
        source_pending = 1'b0;
      end
      OP_SYNC: begin
        sync(longint'(op[31:0]));
      end
      OP_CORE_RESET: begin
        core_reset(op[31:0]);
      end
      OP_REG_RESET: begin
        reg_reset(op[31:0]);
      end
      OP_WRITE_CORE_RESET: begin
        write_core_reset(int'(op[55:48]), address, op[31:0]);
      end
      OP_WRITE_REG_RESET: begin
        write_reg_reset(int'(op[55:48]), address, op[31:0]);
      end
      OP_READ_EITHER: begin
        cfg_read(address, data);
        if (reset_write_open && address == reset_write_address && !reset_write_either && data !== op[31:0]) begin
          fail($sformatf("read of %h gave %h, expected %h, because the write was acknowledged only after the core reset",
                         address, data, op[31:0]));
        end else if (data !== op[31:0] && !(latest_read.exists(address) && data === latest_read[address])) begin
          if (latest_read.exists(address)) begin
            fail($sformatf("read of %h gave %h, expected %h or %h", address, data, op[31:0], latest_read[address]));
          end else begin
            fail($sformatf("read of %h gave %h, expected %h", address, data, op[31:0]));
          end
        end
        latest_read[address] = data;
        if (address == reset_write_address) begin
          reset_write_open = 1'b0;
        end
      end
      OP_READ_CORE_RESET: begin
        read_core_reset(address, data);
        latest_read[address] = data;
        if (data !== op[31:0]) begin
          fail($sformatf("read of %h gave %h, expected %h", address, data, op[31:0]));
        end
      end
      OP_TEST_MODE: begin
        @(negedge core_clk);
        test_mode = op[0];
      end
      OP_RESET_BYPASS: begin
        reset_bypass();
      end
      OP_TRAFFIC: begin
        valid_percent = 32'(op[15:8]);
        ready_percent = 32'(op[7:0]);
      end
      OP_MEASURE: begin
        measure_set = 1'b1;
        measure_first = 32'(op[31:16]);
        measure_last = 32'(op[15:0]);
      end
      OP_LATENCY: begin
        latency();
      end
      OP_IDLE_WAIT: begin
        idle_wait(longint'(op[31:0]));
      end
      OP_COMMENT: begin
        $display("[%0t] %s", $realtime, comment_text(op[55:0]));
      end
      default: begin
        fail($sformatf("unknown opcode %h", op[63:56]));
        finish_run();
      end
    endcase
  endtask

  task automatic load_script();
    string path;
    int file;
    path = {"tests/cases/", test_name, ".mem"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    $fclose(file);
    foreach (script[i]) begin
      script[i] = {8'hFF, 56'd0};
    end
    $readmemh(path, script);
    $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);
  endtask

  // main sequence
  initial begin
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    dot_in_valid = 1'b0;
    dot_in_data = '0;
    dot_in_last = 1'b0;
    dot_out_ready = 1'b1;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    error_count = 0;
    run_finished = 1'b0;
    word_index = -1;
    core_started = 1'b0;
    reg_started = 1'b0;
    core_cycle = 0;
    driver_hold = 1'b0;
    offer_valid = 1'b0;
    offer_beat = '0;
    offer_number = '0;
    dot_count = 0;
    in_ready_seen = 1'b0;
    out_valid_seen = 1'b0;
    out_ready_driven = 1'b1;
    out_data_seen = '0;
    out_last_seen = 1'b0;
    dots_sent = 0;
    beats_taken = 0;
    last_progress = 0;
    reset_edges = 0;
    expect_count = 0;
    measure_set = 1'b0;
    measure_first = 0;
    measure_last = 0;
    source_pending = 1'b0;
    source_number = '0;
    timed_dots = 0;
    latency_min = 0;
    latency_max = 0;
    enable_zero_known = 1'b0;
    enable_either = 1'b0;
    ready_since_reset = 1'b0;
    access_open = 1'b0;
    access_sets_enable = 1'b0;
    reset_meets_enable = 1'b0;
    reset_write_open = 1'b0;
    reset_write_either = 1'b0;
    reset_write_address = '0;
    ack_low_time = -1.0;
    valid_percent = 100;
    ready_percent = 100;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      fail("no +test=<name>");
      finish_run();
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    traffic_state = seed * 32'h9E37_79B9 + 32'h1234_5679;
    host_state = seed * 32'h85EB_CA6B + 32'h2545_F491;
    $timeformat(-9, 3, " ns", 0);
    load_script();

    // power-on reset of both sides, asserted away from any clock edge
    // Each reset is pulsed twice. A simulation starts with the synchronized resets already
    // low, so only the second assertion reaches the asynchronous resets as a falling edge,
    // which the gated registers need because their clocks are stopped in reset.
    #1;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        repeat (8) @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (4) @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (8) @(negedge core_clk);
        core_rst_n = 1'b1;
        enable_zero_known = 1'b1;
        core_started = 1'b1;
      end
      begin
        repeat (4) @(negedge reg_clk);
        reg_rst_n = 1'b1;
        repeat (4) @(negedge reg_clk);
        reg_rst_n = 1'b0;
        repeat (4) @(negedge reg_clk);
        reg_rst_n = 1'b1;
        reg_started = 1'b1;
      end
    join

    for (word_index = 0; word_index < SCRIPT_WORDS; word_index++) begin
      word = script[word_index];
      if ($isunknown(word)) begin
        fail("script word unreadable");
        finish_run();
      end
      run_word(word);
    end
    fail("script has no END");
    finish_run();
  end

endmodule
