module dot_id_decoder
  import dot_id_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        dot_in_valid,
  input  logic [39:0] dot_in_data,
  input  logic        dot_in_last,
  output logic        dot_in_ready,
  output logic        dot_out_valid,
  output logic [47:0] dot_out_data,
  output logic        dot_out_last,
  input  logic        dot_out_ready,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  // the chains are stitched into the netlist by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  assign scan_out = '0;

  // resets
  logic core_reset_n;
  logic memory_enable;
  logic reg_reset_n;

  reset_sync #(
    .SYNC_ASSERT(1)
  ) u_core_reset (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_n),
    .memory_enable(memory_enable)
  );

  // the reg domain has no SRAM, so its memory enable is left open
  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync #(
    .SYNC_ASSERT(0)
  ) u_reg_reset (
    .clk(reg_clk),
    .rst_in_n(reg_rst_n),
    .test_mode(test_mode),
    .rst_out_n(reg_reset_n),
    .memory_enable()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // register port
  logic        request_level;
  logic        acknowledge_synced;
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_write_data;
  logic        access_done_pulse;
  logic [31:0] access_read_data;
  logic [31:0] hold_read_data;

  cfg_port u_cfg_port (
    .clk(reg_clk),
    .rst_n(reg_reset_n),
    .test_enable(scan_en),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .request_level(request_level),
    .hold_write(access_write),
    .hold_address(access_address),
    .hold_write_data(access_write_data),
    .acknowledge_synced(acknowledge_synced),
    .hold_read_data(hold_read_data)
  );

  cfg_bridge u_cfg_bridge (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_reset_n),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .test_enable(scan_en),
    .request_level(request_level),
    .acknowledge_synced(acknowledge_synced),
    .hold_read_data(hold_read_data),
    .access_write(access_write),
    .access_valid(access_valid),
    .access_done_pulse(access_done_pulse),
    .access_read_data(access_read_data)
  );

  // registers
  logic               enable;
  logic signed [17:0] coef_a;
  logic signed [17:0] coef_b;
  logic signed [17:0] coef_d;
  logic signed [17:0] coef_e;
  logic signed [19:0] coef_c;
  logic signed [19:0] coef_f;
  logic signed [15:0] disparity_min;
  logic signed [15:0] disparity_max;
  logic [15:0]        support_tolerance;
  logic [3:0]         confidence_min;
  logic               commit_pending;
  logic               commit_apply_pulse;
  logic               table_request;
  logic               table_write;
  logic [9:0]         table_entry;
  logic               table_high;
  logic [31:0]        table_write_data;
  logic               table_done_pulse;
  logic [31:0]        table_read_data;
  logic               count_range_pulse;
  logic               count_late_pulse;
  logic               count_full_pulse;
  logic               count_unscored_pulse;
  logic               count_dot_pulse;
  logic               count_frame_pulse;
  logic               latency_valid_pulse;
  logic [7:0]         latency;
  logic               dot_taken_pulse;
  logic               frame_taken_pulse;
  logic               frame_sent_pulse;

  cfg_regs u_cfg_regs (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_enable(scan_en),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done_pulse(access_done_pulse),
    .access_read_data(access_read_data),
    .enable(enable),
    .coef_a(coef_a),
    .coef_b(coef_b),
    .coef_d(coef_d),
    .coef_e(coef_e),
    .coef_c(coef_c),
    .coef_f(coef_f),
    .disparity_min(disparity_min),
    .disparity_max(disparity_max),
    .support_tolerance(support_tolerance),
    .confidence_min(confidence_min),
    .commit_pending(commit_pending),
    .commit_apply_pulse(commit_apply_pulse),
    .table_request(table_request),
    .table_write(table_write),
    .table_entry(table_entry),
    .table_high(table_high),
    .table_write_data(table_write_data),
    .table_done_pulse(table_done_pulse),
    .table_read_data(table_read_data),
    .count_range_pulse(count_range_pulse),
    .count_late_pulse(count_late_pulse),
    .count_full_pulse(count_full_pulse),
    .count_unscored_pulse(count_unscored_pulse),
    .count_dot_pulse(count_dot_pulse),
    .count_frame_pulse(count_frame_pulse),
    .latency_valid_pulse(latency_valid_pulse),
    .latency(latency),
    .dot_taken_pulse(dot_taken_pulse),
    .frame_taken_pulse(frame_taken_pulse),
    .frame_sent_pulse(frame_sent_pulse)
  );

  // front end
  logic           camera_valid;
  camera_dot_t    camera_data;
  logic           camera_ready;
  logic           rectified_valid;
  rectified_dot_t rectified_data;
  logic           rectified_ready;
  logic           binned_valid;
  binned_dot_t    binned_data;
  logic           binned_ready;

  dot_ingress u_ingress (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_enable(scan_en),
    .enable(enable),
    .dot_in_valid(dot_in_valid),
    .dot_in_data(dot_in_data),
    .dot_in_last(dot_in_last),
    .dot_in_ready(dot_in_ready),
    .camera_valid(camera_valid),
    .camera_data(camera_data),
    .camera_ready(camera_ready),
    .dot_taken_pulse(dot_taken_pulse),
    .frame_taken_pulse(frame_taken_pulse)
  );

  rectifier u_rectifier (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .camera_valid(camera_valid),
    .camera_data(camera_data),
    .camera_ready(camera_ready),
    .rectified_valid(rectified_valid),
    .rectified_data(rectified_data),
    .rectified_ready(rectified_ready),
    .coef_a(coef_a),
    .coef_b(coef_b),
    .coef_d(coef_d),
    .coef_e(coef_e),
    .coef_c(coef_c),
    .coef_f(coef_f),
    .commit_pending(commit_pending),
    .commit_apply_pulse(commit_apply_pulse),
    .frame_sent_pulse(frame_sent_pulse)
  );

  row_binner u_binner (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .rectified_valid(rectified_valid),
    .rectified_data(rectified_data),
    .rectified_ready(rectified_ready),
    .binned_valid(binned_valid),
    .binned_data(binned_data),
    .binned_ready(binned_ready),
    .count_range_pulse(count_range_pulse)
  );

  // store and builder
  logic                build_request;
  logic [4:0]          build_row;
  logic                build_granted;
  logic                build_valid;
  row_beat_t           build_data;
  logic                build_ready;
  logic                egress_request;
  logic [4:0]          egress_row;
  logic                egress_granted;
  logic                egress_valid;
  row_beat_t           egress_data;
  logic                egress_ready;
  logic                writeback_valid;
  writeback_t          writeback_data;
  logic                writeback_ready;
  logic [1:0]          store_port0_select;
  logic [1:0]          store_port0_write;
  logic [1:0][3:0]     store_port0_byte_enable;
  logic [1:0][7:0]     store_port0_address;
  logic [1:0][31:0]    store_port0_write_data;
  logic [1:0][31:0]    store_port0_read_data;
  logic [1:0]          store_port1_select;
  logic [1:0][7:0]     store_port1_address;
  logic [1:0][31:0]    store_port1_read_data;
  logic                constellation_valid;
  constellation_t      constellation_data;
  logic                constellation_ready;

  dot_store u_store (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .binned_valid(binned_valid),
    .binned_data(binned_data),
    .binned_ready(binned_ready),
    .build_request(build_request),
    .build_row(build_row),
    .build_granted(build_granted),
    .build_valid(build_valid),
    .build_data(build_data),
    .build_ready(build_ready),
    .egress_request(egress_request),
    .egress_row(egress_row),
    .egress_granted(egress_granted),
    .egress_valid(egress_valid),
    .egress_data(egress_data),
    .egress_ready(egress_ready),
    .writeback_valid(writeback_valid),
    .writeback_data(writeback_data),
    .writeback_ready(writeback_ready),
    .memory_port0_select(store_port0_select),
    .memory_port0_write(store_port0_write),
    .memory_port0_byte_enable(store_port0_byte_enable),
    .memory_port0_address(store_port0_address),
    .memory_port0_write_data(store_port0_write_data),
    .memory_port0_read_data(store_port0_read_data),
    .memory_port1_select(store_port1_select),
    .memory_port1_address(store_port1_address),
    .memory_port1_read_data(store_port1_read_data),
    .count_late_pulse(count_late_pulse),
    .count_full_pulse(count_full_pulse)
  );

  constellation_builder u_builder (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .build_request(build_request),
    .build_row(build_row),
    .build_granted(build_granted),
    .build_valid(build_valid),
    .build_data(build_data),
    .build_ready(build_ready),
    .constellation_valid(constellation_valid),
    .constellation_data(constellation_data),
    .constellation_ready(constellation_ready),
    .count_unscored_pulse(count_unscored_pulse)
  );

  // scoring
  // Pattern read data is indexed [port][bank][half], half 0 being the low macro.
  logic [3:0][1:0]              pattern_port0_select;
  logic [3:0]                   pattern_port0_write;
  logic [3:0][7:0]              pattern_port0_address;
  logic [31:0]                  pattern_port0_write_data;
  logic [3:0]                   pattern_port1_select;
  logic [3:0][7:0]              pattern_port1_address;
  logic [1:0][3:0][1:0][31:0]   pattern_read_data;
  logic                         batch_valid;
  logic                         batch_first;
  logic [4:$clog2(SCORE_LANES)] batch_slot;
  logic [12:0]                  batch_x;
  logic [3:0][7:0]              batch_offset;
  dot_tag_t                     batch_tag;
  logic [7:0]                   batch_stamp;
  logic [7:0]                   cycle_count;
  logic                         row_free_pulse;
  candidate_t [SCORE_LANES-1:0] lane_candidate;
  logic                         result_valid;
  score_result_t                result_data;

  score_issue u_issue (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_enable(scan_en),
    .memory_enable(memory_enable),
    .constellation_valid(constellation_valid),
    .constellation_data(constellation_data),
    .constellation_ready(constellation_ready),
    .disparity_max(disparity_max),
    .table_request(table_request),
    .table_write(table_write),
    .table_entry(table_entry),
    .table_high(table_high),
    .table_write_data(table_write_data),
    .table_done_pulse(table_done_pulse),
    .table_read_data(table_read_data),
    .pattern_port0_select(pattern_port0_select),
    .pattern_port0_write(pattern_port0_write),
    .pattern_port0_address(pattern_port0_address),
    .pattern_port0_write_data(pattern_port0_write_data),
    .pattern_port1_select(pattern_port1_select),
    .pattern_port1_address(pattern_port1_address),
    .pattern_port0_read_data(pattern_read_data[0]),
    .batch_valid(batch_valid),
    .batch_first(batch_first),
    .batch_slot(batch_slot),
    .batch_x(batch_x),
    .batch_offset(batch_offset),
    .batch_tag(batch_tag),
    .batch_stamp(batch_stamp),
    .cycle_count(cycle_count),
    .relax_row_free_pulse(row_free_pulse)
  );

  // lane k reads bank k % 4 on port k / 4
  for (genvar k = 0; k < SCORE_LANES; k++) begin : g_lane
    score_lane #(
      .BANK(k % 4),
      .PORT(k / 4)
    ) u_lane (
      .clk(core_clk),
      .low_read_data(pattern_read_data[k / 4][k % 4][0]),
      .high_read_data(pattern_read_data[k / 4][k % 4][1]),
      .batch_slot(batch_slot),
      .batch_x(batch_x),
      .batch_offset(batch_offset),
      .disparity_min(disparity_min),
      .disparity_max(disparity_max),
      .candidate(lane_candidate[k])
    );
  end

  candidate_merge u_merge (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .lane_candidate(lane_candidate),
    .batch_valid(batch_valid),
    .batch_first(batch_first),
    .batch_tag(batch_tag),
    .batch_stamp(batch_stamp),
    .cycle_count(cycle_count),
    .result_valid(result_valid),
    .result_data(result_data),
    .latency_valid_pulse(latency_valid_pulse),
    .latency(latency)
  );

  // relaxation
  logic       lookup_valid;
  logic [9:0] lookup_id_first;
  logic [9:0] lookup_id_second;
  logic       owned_first;
  logic       owned_second;
  logic       claim_valid;
  logic [9:0] claim_id;
  logic       clear_pulse;

  relaxation u_relaxation (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_enable(scan_en),
    .result_valid(result_valid),
    .result_data(result_data),
    .row_free_pulse(row_free_pulse),
    .support_tolerance(support_tolerance),
    .confidence_min(confidence_min),
    .lookup_valid(lookup_valid),
    .lookup_id_first(lookup_id_first),
    .lookup_id_second(lookup_id_second),
    .owned_first(owned_first),
    .owned_second(owned_second),
    .claim_valid(claim_valid),
    .claim_id(claim_id),
    .clear_pulse(clear_pulse),
    .writeback_valid(writeback_valid),
    .writeback_data(writeback_data),
    .writeback_ready(writeback_ready)
  );

  claim_bitmap u_claims (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .lookup_valid(lookup_valid),
    .lookup_id_first(lookup_id_first),
    .lookup_id_second(lookup_id_second),
    .owned_first(owned_first),
    .owned_second(owned_second),
    .claim_valid(claim_valid),
    .claim_id(claim_id),
    .clear_pulse(clear_pulse)
  );

  // output
  dot_egress u_egress (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .egress_request(egress_request),
    .egress_row(egress_row),
    .egress_granted(egress_granted),
    .egress_valid(egress_valid),
    .egress_data(egress_data),
    .egress_ready(egress_ready),
    .dot_out_valid(dot_out_valid),
    .dot_out_data(dot_out_data),
    .dot_out_last(dot_out_last),
    .dot_out_ready(dot_out_ready),
    .count_dot_pulse(count_dot_pulse),
    .count_frame_pulse(count_frame_pulse),
    .frame_sent_pulse(frame_sent_pulse)
  );

  // pattern table macros
  sram_256x32 u_pattern_b0_lo (
    .clk(core_clk),
    .enable(memory_enable),
    .test_mode(test_mode),
    .port0_select(pattern_port0_select[0][0]),
    .port0_write(pattern_port0_write[0]),
    .port0_byte_enable(4'b1111),
    .port0_address(pattern_port0_address[0]),
    .port0_write_data(pattern_port0_write_data),
    .port0_read_data(pattern_read_data[0][0][0]),
    .port1_select(pattern_port1_select[0]),
    .port1_address(pattern_port1_address[0]),
    .port1_read_data(pattern_read_data[1][0][0])
  );

  sram_256x32 u_pattern_b0_hi (
    .clk(core_clk),
    .enable(memory_enable),
    .test_mode(test_mode),
    .port0_select(pattern_port0_select[0][1]),
    .port0_write(pattern_port0_write[0]),
    .port0_byte_enable(4'b1111),
    .port0_address(pattern_port0_address[0]),
    .port0_write_data(pattern_port0_write_data),
    .port0_read_data(pattern_read_data[0][0][1]),
    .port1_select(pattern_port1_select[0]),
    .port1_address(pattern_port1_address[0]),
    .port1_read_data(pattern_read_data[1][0][1])
  );

  sram_256x32 u_pattern_b1_lo (
    .clk(core_clk),
    .enable(memory_enable),
    .test_mode(test_mode),
    .port0_select(pattern_port0_select[1][0]),
    .port0_write(pattern_port0_write[1]),
    .port0_byte_enable(4'b1111),
    .port0_address(pattern_port0_address[1]),
    .port0_write_data(pattern_port0_write_data),
    .port0_read_data(pattern_read_data[0][1][0]),
    .port1_select(pattern_port1_select[1]),
    .port1_address(pattern_port1_address[1]),
    .port1_read_data(pattern_read_data[1][1][0])
  );

  sram_256x32 u_pattern_b1_hi (
    .clk(core_clk),
    .enable(memory_enable),
    .test_mode(test_mode),
    .port0_select(pattern_port0_select[1][1]),
    .port0_write(pattern_port0_write[1]),
    .port0_byte_enable(4'b1111),
    .port0_address(pattern_port0_address[1]),
    .port0_write_data(pattern_port0_write_data),
    .port0_read_data(pattern_read_data[0][1][1]),
    .port1_select(pattern_port1_select[1]),
    .port1_address(pattern_port1_address[1]),
    .port1_read_data(pattern_read_data[1][1][1])
  );

  sram_256x32 u_pattern_b2_lo (
    .clk(core_clk),
    .enable(memory_enable),
    .test_mode(test_mode),
    .port0_select(pattern_port0_select[2][0]),
    .port0_write(pattern_port0_write[2]),
    .port0_byte_enable(4'b1111),
    .port0_address(pattern_port0_address[2]),
    .port0_write_data(pattern_port0_write_data),
    .port0_read_data(pattern_read_data[0][2][0]),
    .port1_select(pattern_port1_select[2]),
    .port1_address(pattern_port1_address[2]),
    .port1_read_data(pattern_read_data[1][2][0])
  );

  sram_256x32 u_pattern_b2_hi (
    .clk(core_clk),
    .enable(memory_enable),
    .test_mode(test_mode),
    .port0_select(pattern_port0_select[2][1]),
    .port0_write(pattern_port0_write[2]),
    .port0_byte_enable(4'b1111),
    .port0_address(pattern_port0_address[2]),
    .port0_write_data(pattern_port0_write_data),
    .port0_read_data(pattern_read_data[0][2][1]),
    .port1_select(pattern_port1_select[2]),
    .port1_address(pattern_port1_address[2]),
    .port1_read_data(pattern_read_data[1][2][1])
  );

  sram_256x32 u_pattern_b3_lo (
    .clk(core_clk),
    .enable(memory_enable),
    .test_mode(test_mode),
    .port0_select(pattern_port0_select[3][0]),
    .port0_write(pattern_port0_write[3]),
    .port0_byte_enable(4'b1111),
    .port0_address(pattern_port0_address[3]),
    .port0_write_data(pattern_port0_write_data),
    .port0_read_data(pattern_read_data[0][3][0]),
    .port1_select(pattern_port1_select[3]),
    .port1_address(pattern_port1_address[3]),
    .port1_read_data(pattern_read_data[1][3][0])
  );

  sram_256x32 u_pattern_b3_hi (
    .clk(core_clk),
    .enable(memory_enable),
    .test_mode(test_mode),
    .port0_select(pattern_port0_select[3][1]),
    .port0_write(pattern_port0_write[3]),
    .port0_byte_enable(4'b1111),
    .port0_address(pattern_port0_address[3]),
    .port0_write_data(pattern_port0_write_data),
    .port0_read_data(pattern_read_data[0][3][1]),
    .port1_select(pattern_port1_select[3]),
    .port1_address(pattern_port1_address[3]),
    .port1_read_data(pattern_read_data[1][3][1])
  );

  // dot store macros
  sram_256x32 u_store_0 (
    .clk(core_clk),
    .enable(memory_enable),
    .test_mode(test_mode),
    .port0_select(store_port0_select[0]),
    .port0_write(store_port0_write[0]),
    .port0_byte_enable(store_port0_byte_enable[0]),
    .port0_address(store_port0_address[0]),
    .port0_write_data(store_port0_write_data[0]),
    .port0_read_data(store_port0_read_data[0]),
    .port1_select(store_port1_select[0]),
    .port1_address(store_port1_address[0]),
    .port1_read_data(store_port1_read_data[0])
  );

  sram_256x32 u_store_1 (
    .clk(core_clk),
    .enable(memory_enable),
    .test_mode(test_mode),
    .port0_select(store_port0_select[1]),
    .port0_write(store_port0_write[1]),
    .port0_byte_enable(store_port0_byte_enable[1]),
    .port0_address(store_port0_address[1]),
    .port0_write_data(store_port0_write_data[1]),
    .port0_read_data(store_port0_read_data[1]),
    .port1_select(store_port1_select[1]),
    .port1_address(store_port1_address[1]),
    .port1_read_data(store_port1_read_data[1])
  );
endmodule
