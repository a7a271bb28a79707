module port1_select_top
  import dot_id_pkg::*;
(
  // what the rest of the decoder drives is free in every cycle
  input  logic                         clk,
  input  logic                         core_rst_n,
  input  logic                         test_mode,
  input  logic                         constellation_valid,
  input  constellation_t               constellation_data,
  input  logic signed [15:0]           disparity_min,
  input  logic signed [15:0]           disparity_max,
  input  logic                         table_request,
  input  logic                         table_write,
  input  logic [9:0]                   table_entry,
  input  logic                         table_high,
  input  logic [31:0]                  table_write_data,
  input  logic [3:0][1:0][31:0]        port0_read_data,
  input  logic [31:0]                  low_port1_read_data,
  input  candidate_t [SCORE_LANES-1:0] lane_candidate,
  input  logic                         relax_row_free_pulse
);

  // functional mode only
  localparam bit TEST_MODE_FREE = 1'b0;

  logic scan_en;

  assign scan_en = 1'b0;

  always_comb begin
    if (!TEST_MODE_FREE) begin
      assume (!test_mode);
    end
  end

  // core reset and memory enable, as at the top level
  logic rst_n;
  logic memory_enable;

  reset_sync #(
    .SYNC_ASSERT(1)
  ) u_reset (
    .clk(clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_n),
    .memory_enable(memory_enable)
  );

  // issue, shared by both copies because nothing the mutant drives reaches it
  logic [3:0][1:0]              pattern_port0_select;
  logic [3:0]                   pattern_port0_write;
  logic [3:0][7:0]              pattern_port0_address;
  logic [31:0]                  pattern_port0_write_data;
  logic [3:0]                   pattern_port1_select;
  logic [3:0][7:0]              pattern_port1_address;
  logic [3:0][1:0][31:0]        issue_read_data;
  logic                         table_done_pulse;
  logic                         batch_valid;
  logic                         batch_first;
  logic [4:$clog2(SCORE_LANES)] batch_slot;
  logic [12:0]                  batch_x;
  logic [3:0][7:0]              batch_offset;
  dot_tag_t                     batch_tag;
  logic [7:0]                   batch_stamp;
  logic [7:0]                   cycle_count;

  /* verilator lint_off PINCONNECTEMPTY */
  score_issue u_issue (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .memory_enable(memory_enable),
    .constellation_valid(constellation_valid),
    .constellation_data(constellation_data),
    .constellation_ready(),
    .disparity_max(disparity_max),
    .table_request(table_request),
    .table_write(table_write),
    .table_entry(table_entry),
    .table_high(table_high),
    .table_write_data(table_write_data),
    .table_done_pulse(table_done_pulse),
    .table_read_data(),
    .pattern_port0_select(pattern_port0_select),
    .pattern_port0_write(pattern_port0_write),
    .pattern_port0_address(pattern_port0_address),
    .pattern_port0_write_data(pattern_port0_write_data),
    .pattern_port1_select(pattern_port1_select),
    .pattern_port1_address(pattern_port1_address),
    .pattern_port0_read_data(issue_read_data),
    .batch_valid(batch_valid),
    .batch_first(batch_first),
    .batch_slot(batch_slot),
    .batch_x(batch_x),
    .batch_offset(batch_offset),
    .batch_tag(batch_tag),
    .batch_stamp(batch_stamp),
    .cycle_count(cycle_count),
    .relax_row_free_pulse(relax_row_free_pulse)
  );

  // bank 0 high macro, as built and with the stuck select
  logic [31:0] original_port0_data;
  logic [31:0] original_port1_data;
  logic [31:0] stuck_port0_data;
  logic [31:0] stuck_port1_data;

  sram_256x32 u_original (
    .clk(clk),
    .enable(memory_enable),
    .test_mode(test_mode),
    .port0_select(pattern_port0_select[0][1]),
    .port0_write(pattern_port0_write[0]),
    .port0_byte_enable(4'b1111),
    .port0_address(pattern_port0_address[0]),
    .port0_write_data(pattern_port0_write_data),
    .port0_read_data(original_port0_data),
    .port1_select(pattern_port1_select[0]),
    .port1_address(pattern_port1_address[0]),
    .port1_read_data(original_port1_data)
  );

  sram_256x32_stuck u_stuck (
    .clk(clk),
    .enable(memory_enable),
    .test_mode(test_mode),
    .port0_select(pattern_port0_select[0][1]),
    .port0_write(pattern_port0_write[0]),
    .port0_byte_enable(4'b1111),
    .port0_address(pattern_port0_address[0]),
    .port0_write_data(pattern_port0_write_data),
    .port0_read_data(stuck_port0_data),
    .port1_select(pattern_port1_select[0]),
    .port1_address(pattern_port1_address[0]),
    .port1_read_data(stuck_port1_data)
  );

  // The table port of the issue unit reads bank 0 high through the original copy, and
  // port0_equal shows that the stuck copy gives the same word.
  always_comb begin
    issue_read_data = port0_read_data;
    issue_read_data[0][1] = original_port0_data;
  end

  // Both macros hold the same words, because port 0 writes the same in both. A read on a
  // port returns the same word in both copies, except a port 1 read of the word that port 0
  // writes at the same edge, which the macro leaves undefined.
  logic port1_collision;

  assign port1_collision = !u_original.u_sram.csb0 && !u_original.u_sram.web0
                           && u_original.u_sram.addr0 == u_original.u_sram.addr1;

  always_comb begin
    assume (u_original.u_sram.port0_word == u_stuck.u_sram.port0_word);
    if (!u_original.u_sram.csb1 && !u_stuck.u_sram.csb1 && !port1_collision) begin
      assume (u_original.u_sram.port1_word == u_stuck.u_sram.port1_word);
    end
  end

  // lane (bank 0, port 1) takes the high word from port 1 of bank 0
  candidate_t original_lane;
  candidate_t stuck_lane;

  score_lane #(
    .BANK(0),
    .PORT(1)
  ) u_original_lane (
    .clk(clk),
    .low_read_data(low_port1_read_data),
    .high_read_data(original_port1_data),
    .batch_slot(batch_slot),
    .batch_x(batch_x),
    .batch_offset(batch_offset),
    .disparity_min(disparity_min),
    .disparity_max(disparity_max),
    .candidate(original_lane)
  );

  score_lane #(
    .BANK(0),
    .PORT(1)
  ) u_stuck_lane (
    .clk(clk),
    .low_read_data(low_port1_read_data),
    .high_read_data(stuck_port1_data),
    .batch_slot(batch_slot),
    .batch_x(batch_x),
    .batch_offset(batch_offset),
    .disparity_min(disparity_min),
    .disparity_max(disparity_max),
    .candidate(stuck_lane)
  );

  // merge of each copy, the other seven lanes free and shared
  localparam int LANE = 4;

  candidate_t [SCORE_LANES-1:0] original_candidates;
  candidate_t [SCORE_LANES-1:0] stuck_candidates;
  logic                         original_result_valid;
  logic                         stuck_result_valid;
  score_result_t                original_result;
  score_result_t                stuck_result;
  logic                         original_latency_valid;
  logic                         stuck_latency_valid;
  logic [7:0]                   original_latency;
  logic [7:0]                   stuck_latency;

  always_comb begin
    original_candidates = lane_candidate;
    original_candidates[LANE] = original_lane;
    stuck_candidates = lane_candidate;
    stuck_candidates[LANE] = stuck_lane;
  end

  candidate_merge u_original_merge (
    .clk(clk),
    .rst_n(rst_n),
    .lane_candidate(original_candidates),
    .batch_valid(batch_valid),
    .batch_first(batch_first),
    .batch_tag(batch_tag),
    .batch_stamp(batch_stamp),
    .cycle_count(cycle_count),
    .result_valid(original_result_valid),
    .result_data(original_result),
    .latency_valid_pulse(original_latency_valid),
    .latency(original_latency)
  );

  candidate_merge u_stuck_merge (
    .clk(clk),
    .rst_n(rst_n),
    .lane_candidate(stuck_candidates),
    .batch_valid(batch_valid),
    .batch_first(batch_first),
    .batch_tag(batch_tag),
    .batch_stamp(batch_stamp),
    .cycle_count(cycle_count),
    .result_valid(stuck_result_valid),
    .result_data(stuck_result),
    .latency_valid_pulse(stuck_latency_valid),
    .latency(stuck_latency)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // every trace starts with the core in reset
  // Flops without a reset start free. Port 0 is the same logic with the same inputs in both
  // copies, so it starts alike, while port 1 starts apart.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
      assume (u_original.u_sram.dout0 == u_stuck.u_sram.dout0);
      assume (u_original.port0_read_sampled == u_stuck.port0_read_sampled);
      assume (original_port0_data == stuck_port0_data);
      // The test mode case starts port 1 alike as well, so that only the extra reads part
      // the copies.
      if (TEST_MODE_FREE) begin
        assume (u_original.u_sram.dout1 == u_stuck.u_sram.dout1);
        assume (u_original.port1_read_sampled == u_stuck.port1_read_sampled);
        assume (original_port1_data == stuck_port1_data);
      end
    end
  end

  // cycles in which a lane takes read data for a dot, and the two after it
  logic       taken;
  logic [2:1] taken_line;

  assign taken = batch_valid && batch_tag.dot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_line <= '0;
    end else begin
      taken_line <= {taken_line[1], taken};
    end
  end

  // Relaxation reads result_data only in a cycle with result_valid, and the counters read
  // latency only with latency_valid_pulse, so these are all that leaves the copies.
  always_comb begin
    result_valid_equal: assert (original_result_valid == stuck_result_valid);
    latency_valid_equal: assert (original_latency_valid == stuck_latency_valid);
    if (original_latency_valid) begin
      latency_equal: assert (original_latency == stuck_latency);
    end
    if (original_result_valid) begin
      result_equal: assert (original_result == stuck_result);
    end
    port0_equal: assert (original_port0_data == stuck_port0_data);
    if (taken) begin
      port1_taken_equal: assert (original_port1_data == stuck_port1_data);
    end
    if (taken_line[2]) begin
      lane_taken_equal: assert (original_lane == stuck_lane);
    end
  end

  // The cover task shows a result won by this lane after the stuck copy has read where the
  // original did not, so the assumptions leave that case open.
  logic extra_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extra_read <= 1'b0;
    end else if (u_stuck.port1_read_sampled && !u_original.port1_read_sampled) begin
      extra_read <= 1'b1;
    end
  end

  always_comb begin
    lane_wins_after_extra_read: cover (extra_read && original_result_valid && original_result.tag.dot
                                       && original_result.best.valid
                                       && original_result.best.slot[$clog2(SCORE_LANES)-1:0] == LANE);
  end

endmodule
