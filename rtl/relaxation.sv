module relaxation
  import dot_id_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,
  input  logic          result_valid,
  // slots, the second score and the low bits of the best score are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  score_result_t result_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          row_free_pulse,
  input  logic [15:0]   support_tolerance,
  input  logic [3:0]    confidence_min,
  output logic          lookup_valid,
  output logic [9:0]    lookup_id_first,
  output logic [9:0]    lookup_id_second,
  input  logic          owned_first,
  input  logic          owned_second,
  output logic          claim_valid,
  output logic [9:0]    claim_id,
  output logic          clear_pulse,
  output logic          writeback_valid,
  output writeback_t    writeback_data,
  input  logic          writeback_ready
);

  localparam int SLOTS = 3;
  localparam int QUEUE_DEPTH = 3;

  typedef struct packed {
    logic               valid;
    logic signed [15:0] disparity;
  } neighbour_t;

  typedef struct packed {
    logic               dot;
    logic               row_last;
    logic [4:0]         row;
    logic [4:0]         index;
    logic [1:0]         slot;
    logic [5:0]         column;
    logic               best_valid;
    logic [9:0]         best_id;
    logic signed [15:0] best_disparity;
    logic               second_valid;
    logic [9:0]         second_id;
    logic signed [15:0] second_disparity;
    logic [3:0]         base_confidence;
    neighbour_t         above_left;
    neighbour_t         above_right;
  } arrival_t;

  // support bits: above left, above right, left in the row
  typedef struct packed {
    logic               row_last;
    logic [4:0]         row;
    logic [4:0]         index;
    logic [1:0]         slot;
    logic [5:0]         column;
    logic               best_valid;
    logic [9:0]         best_id;
    logic signed [15:0] best_disparity;
    logic               second_valid;
    logic [9:0]         second_id;
    logic signed [15:0] second_disparity;
    logic [3:0]         base_confidence;
    logic [2:0]         best_support;
    logic [2:0]         second_support;
  } held_t;

  typedef struct packed {
    logic       row_last;
    logic [4:0] row;
    logic [4:0] index;
    logic [1:0] slot;
    logic [5:0] column;
    logic [9:0] best_id;
    logic [9:0] second_id;
    logic       second_supported;
    logic [3:0] base_confidence;
    logic [3:0] best_support;
  } finish_t;

  // confidence 0 stands for a best candidate that is invalid or below the minimum
  typedef struct packed {
    logic [5:0] column;
    logic [9:0] best_id;
    logic [9:0] second_id;
    logic       second_supported;
    logic [3:0] confidence;
  } window_entry_t;

  typedef struct packed {
    logic [4:0]    row;
    window_entry_t entry;
  } claim_t;

  // slots and queue entries both form rings of three
  function automatic logic [1:0] next_of_three(logic [1:0] position);
    return position == 2'd2 ? 2'd0 : position + 2'd1;
  endfunction

  // support test, |first - second| <= tolerance
  // both bounds are compared in parallel so no absolute value sits in the path
  function automatic logic within_tolerance(logic signed [15:0] first, logic signed [15:0] second, logic [15:0] tolerance);
    logic signed [17:0] difference;
    logic signed [17:0] limit;
    difference = 18'(first) - 18'(second);
    limit = signed'({2'b00, tolerance});
    return (difference <= limit) && (difference >= -limit);
  endfunction

  neighbour_t        best_bank [2][WINDOW_DOTS];
  neighbour_t        previous_left;
  neighbour_t        previous_right;
  logic [1:0]        input_slot;
  logic [3:0]        base_confidence;

  logic              arrival_clk;
  logic              arrival_valid;
  arrival_t          arrival;
  logic              arrival_dot;
  logic              arrival_empty;

  logic              held_valid;
  held_t             held;
  logic              held_clk;
  logic              held_leaves;
  logic              neighbour_pair;
  logic              best_close;
  logic              left_second_close;
  logic              right_second_close;
  logic [2:0]        arrival_best_support;
  logic [2:0]        arrival_second_support;
  logic              right_best;
  logic              right_second;

  logic              finish_valid;
  finish_t           finish;
  logic              finish_clk;
  logic [2:0]        support_count;
  logic [5:0]        support_sum;
  logic [3:0]        relaxed_confidence;
  window_entry_t     finish_entry;

  window_entry_t     window [SLOTS][WINDOW_DOTS];
  logic [SLOTS-1:0]  slot_ready;
  logic [5:0]        slot_count [SLOTS];
  logic [4:0]        slot_row [SLOTS];

  logic [1:0]        pass_slot;
  logic [5:0]        pass_index;
  logic              current_ready;
  logic [5:0]        current_count;
  logic [4:0]        current_row;
  window_entry_t     current_entry;
  logic [2:0]        in_flight;
  logic              room;
  logic              issue;
  logic              issue_dot;
  logic              issue_done;

  logic              lookup_clk;
  logic              lookup_busy;
  logic              lookup_done;
  logic              lookup_clear;
  claim_t            lookup;

  logic              decide_clk;
  logic              decide_busy;
  logic              decide_dot;
  logic              decide_done;
  logic              decide_clear;
  claim_t            decide;
  logic              take_best;
  logic              take_second;
  logic [3:0]        second_confidence;
  writeback_t        decided;

  writeback_t        queue [QUEUE_DEPTH];
  logic [1:0]        queue_head;
  logic [1:0]        queue_tail;
  logic [1:0]        queue_count;
  logic              queue_pop;

  // base confidence
  always_comb begin
    if (!result_data.best.valid) begin
      base_confidence = 4'd0;
    end else if (result_data.best.score >= 10'd224) begin
      base_confidence = 4'd1;
    end else begin
      base_confidence = 4'd15 - result_data.best.score[7:4];
    end
  end

  // best disparity bank
  // rows alternate between two banks by row[0], so the row above is always in
  // the other bank and is overwritten only by the row after this one
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar dot = 0; dot < WINDOW_DOTS; dot++) begin : g_dot
      logic       write_enable;
      logic       entry_clk;
      neighbour_t stored;

      assign write_enable = result_valid & result_data.tag.dot & (result_data.tag.row[0] == 1'(bank)) & (result_data.tag.index == 5'(dot));

      clock_gate u_gate (
        .clk(clk),
        .enable(write_enable),
        .test_enable(test_enable),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored.valid <= result_data.best.valid;
        stored.disparity <= result_data.best.disparity;
      end

      assign best_bank[bank][dot] = stored;
    end
  end

  // row above
  always_comb begin
    previous_left = best_bank[~result_data.tag.row[0]][result_data.tag.previous_left];
    previous_right = best_bank[~result_data.tag.row[0]][result_data.tag.previous_right];
    previous_left.valid = previous_left.valid & result_data.tag.previous_left_valid;
    previous_right.valid = previous_right.valid & result_data.tag.previous_right_valid;
  end

  // arrival register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
      input_slot <= 2'd0;
    end else begin
      arrival_valid <= result_valid;
      if (result_valid && result_data.tag.row_last) begin
        input_slot <= next_of_three(input_slot);
      end
    end
  end

  clock_gate u_arrival_gate (
    .clk(clk),
    .enable(result_valid),
    .test_enable(test_enable),
    .gated_clk(arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival.dot <= result_data.tag.dot;
    arrival.row_last <= result_data.tag.row_last;
    arrival.row <= result_data.tag.row;
    arrival.index <= result_data.tag.index;
    arrival.slot <= input_slot;
    arrival.column <= result_data.tag.column;
    arrival.best_valid <= result_data.best.valid;
    arrival.best_id <= result_data.best.id;
    arrival.best_disparity <= result_data.best.disparity;
    arrival.second_valid <= result_data.second.valid;
    arrival.second_id <= result_data.second.id;
    arrival.second_disparity <= result_data.second.disparity;
    arrival.base_confidence <= base_confidence;
    arrival.above_left <= previous_left;
    arrival.above_right <= previous_right;
  end

  assign arrival_dot = arrival_valid & arrival.dot;
  assign arrival_empty = arrival_valid & ~arrival.dot;

  // pass 1 support
  // the held dot is dot i - 1 while the arriving one is dot i of the same row,
  // so each pair is compared once and the result counts for both dots
  assign neighbour_pair = arrival_dot & held_valid & ~held.row_last;
  assign best_close = within_tolerance(held.best_disparity, arrival.best_disparity, support_tolerance);
  assign left_second_close = within_tolerance(held.best_disparity, arrival.second_disparity, support_tolerance);
  assign right_second_close = within_tolerance(arrival.best_disparity, held.second_disparity, support_tolerance);

  assign arrival_best_support[2] = arrival.above_left.valid & within_tolerance(arrival.above_left.disparity, arrival.best_disparity, support_tolerance);
  assign arrival_best_support[1] = arrival.above_right.valid & within_tolerance(arrival.above_right.disparity, arrival.best_disparity, support_tolerance);
  assign arrival_best_support[0] = neighbour_pair & held.best_valid & best_close;
  assign arrival_second_support[2] = arrival.above_left.valid & within_tolerance(arrival.above_left.disparity, arrival.second_disparity, support_tolerance);
  assign arrival_second_support[1] = arrival.above_right.valid & within_tolerance(arrival.above_right.disparity, arrival.second_disparity, support_tolerance);
  assign arrival_second_support[0] = neighbour_pair & held.best_valid & left_second_close;
  assign right_best = neighbour_pair & arrival.best_valid & best_close;
  assign right_second = neighbour_pair & arrival.best_valid & right_second_close;

  // held dot
  // the held dot waits for its right neighbour unless it is the last of its row
  assign held_leaves = held_valid & (held.row_last | arrival_dot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      finish_valid <= 1'b0;
    end else begin
      held_valid <= arrival_dot | (held_valid & ~held_leaves);
      finish_valid <= held_leaves;
      // invariants hold once the reset has a known level, which a four-state start lacks
      assert (rst_n !== 1'b1 || !(held_valid && !held.row_last && arrival_valid) || (arrival.dot && arrival.row == held.row && arrival.index == held.index + 5'd1));
      assert (rst_n !== 1'b1 || !arrival_empty || arrival.row_last);
    end
  end

  clock_gate u_held_gate (
    .clk(clk),
    .enable(arrival_dot),
    .test_enable(test_enable),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held.row_last <= arrival.row_last;
    held.row <= arrival.row;
    held.index <= arrival.index;
    held.slot <= arrival.slot;
    held.column <= arrival.column;
    held.best_valid <= arrival.best_valid;
    held.best_id <= arrival.best_id;
    held.best_disparity <= arrival.best_disparity;
    held.second_valid <= arrival.second_valid;
    held.second_id <= arrival.second_id;
    held.second_disparity <= arrival.second_disparity;
    held.base_confidence <= arrival.base_confidence;
    held.best_support <= arrival_best_support;
    held.second_support <= arrival_second_support;
  end

  clock_gate u_finish_gate (
    .clk(clk),
    .enable(held_leaves),
    .test_enable(test_enable),
    .gated_clk(finish_clk)
  );

  always_ff @(posedge finish_clk) begin
    finish.row_last <= held.row_last;
    finish.row <= held.row;
    finish.index <= held.index;
    finish.slot <= held.slot;
    finish.column <= held.column;
    finish.best_id <= held.best_id;
    finish.second_id <= held.second_id;
    finish.second_supported <= held.second_valid & ((|held.second_support) | right_second);
    finish.base_confidence <= held.base_confidence;
    finish.best_support <= {held.best_support, right_best};
  end

  // relaxed confidence
  // min(15, max(1, base + 2 * s1 - 3)) with the sum kept unsigned
  assign support_count = 3'(finish.best_support[3]) + 3'(finish.best_support[2]) + 3'(finish.best_support[1]) + 3'(finish.best_support[0]);
  assign support_sum = 6'(finish.base_confidence) + {2'b00, support_count, 1'b0};

  always_comb begin
    if (finish.base_confidence == 4'd0) begin
      relaxed_confidence = 4'd0;
    end else if (support_sum < 6'd4) begin
      relaxed_confidence = 4'd1;
    end else if (support_sum > 6'd18) begin
      relaxed_confidence = 4'd15;
    end else begin
      relaxed_confidence = 4'(support_sum - 6'd3);
    end
  end

  assign finish_entry.column = finish.column;
  assign finish_entry.best_id = finish.best_id;
  assign finish_entry.second_id = finish.second_id;
  assign finish_entry.second_supported = finish.second_supported;
  assign finish_entry.confidence = relaxed_confidence >= confidence_min ? relaxed_confidence : 4'd0;

  // row window
  // every entry loads once per row, so each has its own clock gate
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar dot = 0; dot < WINDOW_DOTS; dot++) begin : g_dot
      logic          write_enable;
      logic          entry_clk;
      window_entry_t stored;

      assign write_enable = finish_valid & (finish.slot == 2'(slot)) & (finish.index == 5'(dot));

      clock_gate u_gate (
        .clk(clk),
        .enable(write_enable),
        .test_enable(test_enable),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= finish_entry;
      end

      assign window[slot][dot] = stored;
    end

    // slot state
    // a row is ready for pass 2 once its last dot has left pass 1, or at once
    // when it has no dot
    logic empty_close;
    logic dot_close;

    assign empty_close = arrival_empty & (arrival.slot == 2'(slot));
    assign dot_close = finish_valid & finish.row_last & (finish.slot == 2'(slot));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_ready[slot] <= 1'b0;
      end else begin
        if (empty_close || dot_close) begin
          slot_ready[slot] <= 1'b1;
        end else if (issue_done && pass_slot == 2'(slot)) begin
          slot_ready[slot] <= 1'b0;
        end
        assert (rst_n !== 1'b1 || !(empty_close || dot_close) || !slot_ready[slot]);
      end
    end

    always_ff @(posedge clk) begin
      if (empty_close) begin
        slot_count[slot] <= 6'd0;
        slot_row[slot] <= arrival.row;
      end else if (dot_close) begin
        slot_count[slot] <= 6'(finish.index) + 6'd1;
        slot_row[slot] <= finish.row;
      end
    end
  end

  // pass 2 issue
  // a dot is issued only when the write-back queue has room for it and for
  // every dot still in the lookup and decide stages, so those never stall
  always_comb begin
    case (pass_slot)
      2'd1: begin
        current_ready = slot_ready[1];
        current_count = slot_count[1];
        current_row = slot_row[1];
        current_entry = window[1][pass_index[4:0]];
      end
      2'd2: begin
        current_ready = slot_ready[2];
        current_count = slot_count[2];
        current_row = slot_row[2];
        current_entry = window[2][pass_index[4:0]];
      end
      default: begin
        current_ready = slot_ready[0];
        current_count = slot_count[0];
        current_row = slot_row[0];
        current_entry = window[0][pass_index[4:0]];
      end
    endcase
  end

  assign queue_pop = writeback_valid & writeback_ready;
  assign in_flight = 3'(queue_count) + 3'(lookup_busy) + 3'(decide_busy) - 3'(queue_pop);
  assign room = in_flight < 3'(QUEUE_DEPTH);

  // the cycle after the last row of a frame is issued stays empty, so the
  // clear falls between the last claim of the old frame and the first lookup
  // of the new one
  assign issue = current_ready & room & ~lookup_clear;
  assign issue_dot = issue & (pass_index != current_count);
  assign issue_done = issue & (pass_index == current_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_slot <= 2'd0;
      pass_index <= 6'd0;
      row_free_pulse <= 1'b0;
      lookup_valid <= 1'b0;
      lookup_done <= 1'b0;
      lookup_clear <= 1'b0;
      decide_dot <= 1'b0;
      decide_done <= 1'b0;
      decide_clear <= 1'b0;
    end else begin
      if (issue_done) begin
        pass_slot <= next_of_three(pass_slot);
        pass_index <= 6'd0;
      end else if (issue_dot) begin
        pass_index <= pass_index + 6'd1;
      end
      row_free_pulse <= issue_done;
      lookup_valid <= issue_dot;
      lookup_done <= issue_done;
      lookup_clear <= issue_done & (current_row == 5'(ROWS - 1));
      decide_dot <= lookup_valid;
      decide_done <= lookup_done;
      decide_clear <= lookup_clear;
    end
  end

  assign lookup_busy = lookup_valid | lookup_done;
  assign decide_busy = decide_dot | decide_done;

  // lookup stage
  clock_gate u_lookup_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(test_enable),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup.row <= current_row;
    lookup.entry <= current_entry;
  end

  assign lookup_id_first = lookup.entry.best_id;
  assign lookup_id_second = lookup.entry.second_id;

  // decide stage
  clock_gate u_decide_gate (
    .clk(clk),
    .enable(lookup_busy),
    .test_enable(test_enable),
    .gated_clk(decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    decide <= lookup;
  end

  // claim rules
  assign take_best = decide_dot & (decide.entry.confidence != 4'd0) & ~owned_first;
  assign take_second = decide_dot & (decide.entry.confidence != 4'd0) & owned_first & decide.entry.second_supported & ~owned_second;
  assign claim_valid = take_best | take_second;
  assign claim_id = owned_first ? decide.entry.second_id : decide.entry.best_id;
  assign clear_pulse = decide_clear;
  assign second_confidence = decide.entry.confidence[3:1] == 3'd0 ? 4'd1 : {1'b0, decide.entry.confidence[3:1]};

  always_comb begin
    decided.row_done = decide_done;
    decided.row = decide.row;
    decided.column = decide_dot ? decide.entry.column : 6'd0;
    if (take_best) begin
      decided.label = decide.entry.best_id;
      decided.confidence = decide.entry.confidence;
    end else if (take_second) begin
      decided.label = decide.entry.second_id;
      decided.confidence = second_confidence;
    end else begin
      decided.label = 10'd0;
      decided.confidence = 4'd0;
    end
  end

  // write-back queue
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic       entry_clk;
    writeback_t stored;

    clock_gate u_gate (
      .clk(clk),
      .enable(decide_busy & (queue_tail == 2'(entry))),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= decided;
    end

    assign queue[entry] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (decide_busy) begin
        queue_tail <= next_of_three(queue_tail);
      end
      if (queue_pop) begin
        queue_head <= next_of_three(queue_head);
      end
      queue_count <= queue_count + 2'(decide_busy) - 2'(queue_pop);
      assert (rst_n !== 1'b1 || 3'(queue_count) + 3'(lookup_busy) + 3'(decide_busy) <= 3'(QUEUE_DEPTH));
      assert (rst_n !== 1'b1 || !clear_pulse || (!claim_valid && !lookup_valid));
    end
  end

  assign writeback_valid = queue_count != 2'd0;
  always_comb begin
    case (queue_head)
      2'd1: writeback_data = queue[1];
      2'd2: writeback_data = queue[2];
      default: writeback_data = queue[0];
    endcase
  end

endmodule
