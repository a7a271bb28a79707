module lookup_clear_top
  import dot_id_pkg::*;
(
  // what the rest of the decoder drives is free in every cycle
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         binned_valid,
  input  binned_dot_t                  binned_data,
  input  logic [1:0][31:0]             store_port0_read_data,
  input  logic [1:0][31:0]             store_port1_read_data,
  input  logic                         memory_enable,
  input  logic signed [15:0]           disparity_max,
  input  logic                         table_request,
  input  logic                         table_write,
  input  logic [9:0]                   table_entry,
  input  logic                         table_high,
  input  logic [31:0]                  table_write_data,
  input  logic [3:0][1:0][31:0]        pattern_read_data,
  input  candidate_t [SCORE_LANES-1:0] lane_candidate,
  input  logic [15:0]                  support_tolerance,
  input  logic [3:0]                   confidence_min,
  input  logic                         owned_first,
  input  logic                         owned_second,
  input  logic                         dot_out_ready
);

  // scan_en is low in functional mode
  logic               scan_en;

  assign scan_en = 1'b0;

  // store and builder
  logic               build_request;
  logic [4:0]         build_row;
  logic               build_granted;
  logic               build_valid;
  row_beat_t          build_data;
  logic               build_ready;
  logic               egress_request;
  logic [4:0]         egress_row;
  logic               egress_granted;
  logic               egress_valid;
  row_beat_t          egress_data;
  logic               egress_ready;
  logic               writeback_valid;
  writeback_t         writeback_data;
  logic               writeback_ready;
  logic               constellation_valid;
  constellation_t     constellation_data;
  logic               constellation_ready;

  /* verilator lint_off PINCONNECTEMPTY */
  dot_store u_store (
    .clk(clk),
    .rst_n(rst_n),
    .binned_valid(binned_valid),
    .binned_data(binned_data),
    .binned_ready(),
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
    .memory_port0_select(),
    .memory_port0_write(),
    .memory_port0_byte_enable(),
    .memory_port0_address(),
    .memory_port0_write_data(),
    .memory_port0_read_data(store_port0_read_data),
    .memory_port1_select(),
    .memory_port1_address(),
    .memory_port1_read_data(store_port1_read_data),
    .count_late_pulse(),
    .count_full_pulse()
  );

  constellation_builder u_builder (
    .clk(clk),
    .rst_n(rst_n),
    .build_request(build_request),
    .build_row(build_row),
    .build_granted(build_granted),
    .build_valid(build_valid),
    .build_data(build_data),
    .build_ready(build_ready),
    .constellation_valid(constellation_valid),
    .constellation_data(constellation_data),
    .constellation_ready(constellation_ready),
    .count_unscored_pulse()
  );

  // scoring
  logic                         batch_valid;
  logic                         batch_first;
  logic [4:$clog2(SCORE_LANES)] batch_slot;
  logic [12:0]                  batch_x;
  logic [3:0][7:0]              batch_offset;
  dot_tag_t                     batch_tag;
  logic [7:0]                   batch_stamp;
  logic [7:0]                   cycle_count;
  logic                         row_free_pulse;
  logic                         result_valid;
  score_result_t                result_data;

  score_issue u_issue (
    .clk(clk),
    .rst_n(rst_n),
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
    .table_done_pulse(),
    .table_read_data(),
    .pattern_port0_select(),
    .pattern_port0_write(),
    .pattern_port0_address(),
    .pattern_port0_write_data(),
    .pattern_port1_select(),
    .pattern_port1_address(),
    .pattern_port0_read_data(pattern_read_data),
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

  candidate_merge u_merge (
    .clk(clk),
    .rst_n(rst_n),
    .lane_candidate(lane_candidate),
    .batch_valid(batch_valid),
    .batch_first(batch_first),
    .batch_tag(batch_tag),
    .batch_stamp(batch_stamp),
    .cycle_count(cycle_count),
    .result_valid(result_valid),
    .result_data(result_data),
    .latency_valid_pulse(),
    .latency()
  );

  // relaxation
  relaxation u_relaxation (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .result_valid(result_valid),
    .result_data(result_data),
    .row_free_pulse(row_free_pulse),
    .support_tolerance(support_tolerance),
    .confidence_min(confidence_min),
    .lookup_valid(),
    .lookup_id_first(),
    .lookup_id_second(),
    .owned_first(owned_first),
    .owned_second(owned_second),
    .claim_valid(),
    .claim_id(),
    .clear_pulse(),
    .writeback_valid(writeback_valid),
    .writeback_data(writeback_data),
    .writeback_ready(writeback_ready)
  );

  // output
  dot_egress u_egress (
    .clk(clk),
    .rst_n(rst_n),
    .egress_request(egress_request),
    .egress_row(egress_row),
    .egress_granted(egress_granted),
    .egress_valid(egress_valid),
    .egress_data(egress_data),
    .egress_ready(egress_ready),
    .dot_out_valid(),
    .dot_out_data(),
    .dot_out_last(),
    .dot_out_ready(dot_out_ready),
    .count_dot_pulse(),
    .count_frame_pulse(),
    .frame_sent_pulse()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // every trace starts in reset
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end


  // Rows are counted from the start of the store's frame at the boundary of each unit, and
  // the assertions tie the counts to the units' registers. They are proved together, each
  // one assumed in the steps before the one where it is checked.
  localparam int LINE = 6;

  // row counts of the store's frame, cleared when the store starts the next frame
  logic       restart;
  logic       grant;
  logic       emit;
  logic       arrive;
  logic       issued;
  logic [7:0] granted_rows;
  logic [7:0] emitted_rows;
  logic [7:0] arrived_rows;
  logic [7:0] issued_rows;

  assign restart = u_store.take && u_store.frame_ended;
  assign grant = build_request && build_granted;
  assign emit = u_issue.accept && constellation_data.tag.row_last;
  assign arrive = result_valid && result_data.tag.row_last;
  assign issued = u_relaxation.issue_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted_rows <= '0;
      emitted_rows <= '0;
      arrived_rows <= '0;
      issued_rows <= '0;
    end else if (restart) begin
      granted_rows <= '0;
      emitted_rows <= '0;
      arrived_rows <= '0;
      issued_rows <= '0;
    end else begin
      granted_rows <= granted_rows + 8'(grant);
      emitted_rows <= emitted_rows + 8'(emit);
      arrived_rows <= arrived_rows + 8'(arrive);
      issued_rows <= issued_rows + 8'(issued);
    end
  end

  // builder: closing beats in its output, pending and query registers
  logic       out_close;
  logic       pending_close;
  logic       query_close;
  logic       row_open;
  logic       load_busy;
  logic [7:0] builder_rows;

  assign out_close = constellation_valid && constellation_data.tag.row_last;
  assign pending_close = u_builder.pending_valid && u_builder.pending_last && !u_builder.phase;
  assign query_close = u_builder.query_valid && u_builder.query_last;
  assign row_open = !u_builder.row_done;
  assign load_busy = u_builder.loading || u_builder.beat_valid || u_builder.load_done;
  assign builder_rows = 8'(out_close) + 8'(pending_close) + 8'(query_close) + 8'(row_open)
                        + 8'(u_builder.next_done) + 8'(load_busy);

  // scoring: closing beats from acceptance to relaxation, oldest first
  logic [LINE+3:0] stage_close;
  logic [LINE+3:0][4:0] stage_row;
  logic [LINE+3:0] stage_empty_open;

  always_comb begin
    stage_close[0] = result_valid && result_data.tag.row_last;
    stage_row[0] = result_data.tag.row;
    stage_empty_open[0] = result_valid && !result_data.tag.dot && !result_data.tag.row_last;
    for (int j = 1; j <= LINE; j++) begin
      stage_close[j] = u_merge.start_line[LINE + 1 - j] && u_merge.tag_line[LINE + 1 - j].row_last;
      stage_row[j] = u_merge.tag_line[LINE + 1 - j].row;
      stage_empty_open[j] = u_merge.start_line[LINE + 1 - j] && !u_merge.tag_line[LINE + 1 - j].dot
                            && !u_merge.tag_line[LINE + 1 - j].row_last;
    end
    stage_close[LINE + 1] = batch_valid && batch_first && batch_tag.row_last;
    stage_row[LINE + 1] = batch_tag.row;
    stage_empty_open[LINE + 1] = batch_valid && batch_first && !batch_tag.dot && !batch_tag.row_last;
    stage_close[LINE + 2] = u_issue.delay_valid && u_issue.delay_first && u_issue.delay_tag.row_last;
    stage_row[LINE + 2] = u_issue.delay_tag.row;
    stage_empty_open[LINE + 2] = u_issue.delay_valid && u_issue.delay_first && !u_issue.delay_tag.dot
                                 && !u_issue.delay_tag.row_last;
    stage_close[LINE + 3] = u_issue.issue_busy && u_issue.issue_index == '0 && u_issue.dot_tag.row_last;
    stage_row[LINE + 3] = u_issue.dot_tag.row;
    stage_empty_open[LINE + 3] = u_issue.issue_busy && u_issue.issue_index == '0 && !u_issue.dot_tag.dot
                                 && !u_issue.dot_tag.row_last;
  end

  logic [7:0] scoring_rows;
  logic       scoring_order;

  always_comb begin
    logic [7:0] position;
    position = arrived_rows;
    scoring_order = 1'b1;
    for (int j = 0; j <= LINE + 3; j++) begin
      if (stage_close[j]) begin
        scoring_order = scoring_order && stage_row[j] == position[4:0];
        position = position + 8'd1;
      end
    end
    scoring_rows = position - arrived_rows;
  end

  // relaxation: rows taken and not yet issued fill the slots from pass_slot on
  logic [7:0] ring_rows;
  logic [2:0] in_ring;
  logic [2:0][1:0] ring_position;
  logic [2:0] arrival_at;
  logic [2:0] held_at;
  logic [2:0] finish_at;
  logic       arrival_close;
  logic       held_close;
  logic       finish_close;

  assign ring_rows = arrived_rows - issued_rows;
  assign arrival_close = u_relaxation.arrival_valid && u_relaxation.arrival.row_last;
  assign held_close = u_relaxation.held_valid && u_relaxation.held.row_last;
  assign finish_close = u_relaxation.finish_valid && u_relaxation.finish.row_last;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      ring_position[k] = 2'((k + 3 - int'(u_relaxation.pass_slot)) % 3);
      in_ring[k] = 8'(ring_position[k]) < ring_rows;
      arrival_at[k] = arrival_close && u_relaxation.arrival.slot == 2'(k);
      held_at[k] = held_close && u_relaxation.held.slot == 2'(k);
      finish_at[k] = finish_close && u_relaxation.finish.slot == 2'(k);
    end
  end

  // write-back: row_done beats between issue and the store
  logic [7:0] done_rows;

  always_comb begin
    done_rows = 8'(u_relaxation.lookup_done) + 8'(u_relaxation.decide_done)
                + 8'(u_store.writeback_held && u_store.writeback_hold.row_done);
    for (int j = 0; j < 3; j++) begin
      if (j < int'(u_relaxation.queue_count)) begin
        done_rows = done_rows + 8'(u_relaxation.queue[(int'(u_relaxation.queue_head) + j) % 3].row_done);
      end
    end
  end

  always_comb begin
    if (rst_n) begin
      // the survivor: pass 2 never issues in the cycle kept for the clear
      no_issue_at_clear: assert (!(u_relaxation.lookup_clear && u_relaxation.current_ready && u_relaxation.room));

      // counts
      grants_bounded: assert (granted_rows <= 8'd32);
      grants_band: assert (granted_rows <= 8'(u_store.retired_count) + 8'd8);
      build_row_count: assert (build_row == granted_rows[4:0]);
      builder_count: assert (granted_rows == emitted_rows + builder_rows);
      scoring_count: assert (emitted_rows == arrived_rows + scoring_rows);
      ring_count: assert (issued_rows <= arrived_rows && ring_rows <= 8'd3);
      done_count: assert (issued_rows == 8'(u_store.relaxed_count) + done_rows);
      retired_below: assert (u_store.retired_count <= u_store.relaxed_count);
      egress_open: assert (u_egress.state != 2'd1 || u_store.retired_count < u_store.relaxed_count);
      restart_alone: assert (!(restart && (grant || emit || arrive || issued)));
      credits_count: assert (8'(u_issue.credits) + (emitted_rows - issued_rows) + 8'(!u_issue.row_start)
                             + 8'(row_free_pulse) == 8'd3);
      row_start_open: assert (u_issue.row_start || out_close || pending_close || query_close || row_open);
      free_pulse: assert (row_free_pulse == u_relaxation.lookup_done);

      // builder rows and registers
      emit_row_count: assert (u_builder.emit_row == 5'(emitted_rows + 8'(out_close) + 8'(pending_close)
                                                      + 8'(query_close) - 8'(u_builder.row_done)));
      out_row: assert (!out_close || constellation_data.tag.row == emitted_rows[4:0]);
      pending_row: assert (!pending_close || u_builder.pending_row == 5'(emitted_rows + 8'(out_close)));
      query_row: assert (!query_close || u_builder.query_row == 5'(emitted_rows + 8'(out_close) + 8'(pending_close)));
      query_current: assert (!(u_builder.query_valid || row_open) || u_builder.query_row == u_builder.emit_row);
      query_closes_row: assert (!query_close || u_builder.row_done);
      query_open: assert (!u_builder.query_valid || u_builder.query_last || row_open);
      pending_open: assert (!u_builder.pending_valid || u_builder.pending_last || u_builder.phase || query_close || row_open);
      out_open: assert (!constellation_valid || constellation_data.tag.row_last || query_close || row_open);
      out_phase: assert (!constellation_valid || u_builder.phase);
      load_single: assert (!(u_builder.load_done && (u_builder.loading || u_builder.beat_valid)));
      out_empty_closes: assert (!constellation_valid || constellation_data.tag.dot || constellation_data.tag.row_last);
      pending_empty_closes: assert (!u_builder.pending_valid || u_builder.pending_dot || u_builder.pending_last);
      query_empty_closes: assert (!u_builder.query_valid || u_builder.query_dot || u_builder.query_last);

      // scoring registers
      scoring_rows_in_order: assert (scoring_order);
      scoring_empty_closes: assert (stage_empty_open == '0);
      issue_steps: assert (!u_issue.issue_busy
                           || (u_issue.issue_last == (!u_issue.dot_tag.dot || u_issue.issue_index == 2'd3)
                               && (u_issue.dot_tag.dot || u_issue.issue_index == 2'd0)));

      // relaxation slots
      slots_valid: assert (u_relaxation.pass_slot != 2'd3 && u_relaxation.input_slot != 2'd3);
      ring_slots: assert (8'(u_relaxation.input_slot) == (8'(u_relaxation.pass_slot) + ring_rows) % 8'd3);
      arrival_empty_closes: assert (!u_relaxation.arrival_valid || u_relaxation.arrival.dot || u_relaxation.arrival.row_last);
      for (int k = 0; k < 3; k++) begin
        assert (in_ring[k] == (u_relaxation.slot_ready[k] || arrival_at[k] || held_at[k] || finish_at[k]));
        assert (int'(u_relaxation.slot_ready[k]) + int'(arrival_at[k]) + int'(held_at[k]) + int'(finish_at[k]) <= 1);
        assert (!u_relaxation.slot_ready[k] || u_relaxation.slot_row[k] == 5'(issued_rows + 8'(ring_position[k])));
        assert (!arrival_at[k] || u_relaxation.arrival.row == 5'(issued_rows + 8'(ring_position[k])));
        assert (!held_at[k] || u_relaxation.held.row == 5'(issued_rows + 8'(ring_position[k])));
        assert (!finish_at[k] || u_relaxation.finish.row == 5'(issued_rows + 8'(ring_position[k])));
      end

      // write-back queue
      queue_valid: assert (u_relaxation.queue_head != 2'd3 && u_relaxation.queue_tail != 2'd3
                           && 8'(u_relaxation.queue_tail) == (8'(u_relaxation.queue_head) + 8'(u_relaxation.queue_count)) % 8'd3);
      queue_room: assert (3'(u_relaxation.queue_count) + 3'(u_relaxation.lookup_busy) + 3'(u_relaxation.decide_busy) <= 3'd3);
      lookup_single: assert (!(u_relaxation.lookup_valid && u_relaxation.lookup_done));
      decide_single: assert (!(u_relaxation.decide_dot && u_relaxation.decide_done));
      clear_last: assert (!u_relaxation.lookup_clear || (u_relaxation.lookup_done && issued_rows == 8'd32));
    end
  end

endmodule
