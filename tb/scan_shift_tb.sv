module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 9;
  localparam real PERIOD = 40.0;
  localparam int MARGIN = 64;

  logic core_clk;
  logic reg_clk;
  logic [8:0] scan_in;
  logic [8:0] scan_out;
  logic dot_in_ready;
  logic dot_out_valid;
  logic [47:0] dot_out_data;
  logic dot_out_last;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  // shift mode: both resets inactive, every functional input low
  dot_id_decoder dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .dot_in_valid(1'b0),
    .dot_in_data(40'd0),
    .dot_in_last(1'b0),
    .dot_in_ready(dot_in_ready),
    .dot_out_valid(dot_out_valid),
    .dot_out_data(dot_out_data),
    .dot_out_last(dot_out_last),
    .dot_out_ready(1'b0),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(12'd0),
    .cfg_wdata(32'd0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;
  int pattern_length;
  int cycles;
  bit pattern [];
  logic [CHAINS-1:0] sample [];
  int failures;

  // 1100 1010, then a one walking through 31 zeros, then a maximal-length sequence
  function automatic void make_pattern();
    logic [15:0] state = 16'hACE1;
    pattern = new[pattern_length];
    for (int index = 0; index < pattern_length; index++) begin
      if (index < 8) begin
        pattern[index] = 8'b1100_1010 >> (7 - index);
      end else if (index < 40) begin
        pattern[index] = index == 8;
      end else begin
        pattern[index] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  endfunction

  function automatic bit returns_pattern(int chain, int delay);
    for (int index = 0; index < pattern_length; index++) begin
      if (sample[delay + index][chain] !== (pattern[index] ^ inverted[chain])) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Both clocks rise together. Outputs are sampled and inputs change at the falling edge, so
  // the sample before rising edge c holds the bit shifted in before edge c - length.
  initial begin
    core_clk = 1'b0;
    reg_clk = 1'b0;
    scan_in = '0;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flag;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      flag = 0;
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), flag));
      inverted[chain] = flag != 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    pattern_length = longest + MARGIN;
    cycles = pattern_length + longest + MARGIN;
    make_pattern();
    sample = new[cycles];
    $display("shifting %0d bits through chains of up to %0d flip-flops, %0d cycles of %0.1f ns",
             pattern_length, longest, cycles, PERIOD);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sample[cycle][chain] = scan_out[chain];
        scan_in[chain] = cycle < pattern_length ? pattern[cycle] : 1'b0;
      end
      #(PERIOD / 2.0);
      core_clk = 1'b1;
      reg_clk = 1'b1;
      #(PERIOD / 2.0);
      core_clk = 1'b0;
      reg_clk = 1'b0;
    end

    // delay at which each chain gives the pattern back
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int found = -1;
      for (int delay = 1; delay + pattern_length <= cycles; delay++) begin
        if (returns_pattern(chain, delay)) begin
          found = delay;
          break;
        end
      end
      if (found < 0) begin
        $display("FAIL: chain %0d never gives the pattern back on scan_out[%0d]", chain, chain);
        failures++;
      end else if (found != length[chain]) begin
        $display("FAIL: chain %0d gives the pattern back after %0d cycles, where %0d flip-flops were traced",
                 chain, found, length[chain]);
        failures++;
      end else begin
        $display("ok: chain %0d gives the pattern back after exactly %0d cycles", chain, found);
      end
    end

    if (failures) begin
      $display("SCAN FAIL");
      $error("%0d chains failed the shift", failures);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
