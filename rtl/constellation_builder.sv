module constellation_builder
  import dot_id_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  output logic           build_request,
  output logic [4:0]     build_row,
  input  logic           build_granted,
  input  logic           build_valid,
  input  row_beat_t      build_data,
  output logic           build_ready,
  output logic           constellation_valid,
  output constellation_t constellation_data,
  input  logic           constellation_ready,
  output logic           count_unscored_pulse
);

  // row buffers
  // rows move down the chain load -> next -> current -> previous as emission advances,
  // so every search reads fixed registers; the previous row needs no columns
  logic [WINDOW_DOTS-1:0][12:0] load_x;
  logic [WINDOW_DOTS-1:0][5:0]  load_column;
  logic [5:0]                   load_count;
  logic                         loading;
  logic                         load_done;

  logic [WINDOW_DOTS-1:0][12:0] next_x;
  logic [WINDOW_DOTS-1:0][5:0]  next_column;
  logic [5:0]                   next_count;
  logic                         next_done;

  logic [WINDOW_DOTS-1:0][12:0] current_x;
  logic [WINDOW_DOTS-1:0][5:0]  current_column;
  logic [5:0]                   current_count;

  logic [WINDOW_DOTS-1:0][12:0] previous_x;
  logic [5:0]                   previous_count;

  // loading
  // beats are registered before the insertion, so the store's buffer select and the
  // 32-entry compare fall in different cycles
  logic                         take;
  logic                         beat_valid;
  logic                         beat_dot;
  logic                         beat_last;
  logic [5:0]                   beat_column;
  logic [12:0]                  beat_x;
  logic                         insert;
  logic [WINDOW_DOTS-1:0]       load_below;
  logic [WINDOW_DOTS-1:0]       load_new;
  logic [WINDOW_DOTS-1:0][12:0] load_x_up;
  logic [WINDOW_DOTS-1:0][5:0]  load_column_up;

  assign build_request = !loading && !beat_valid && !load_done;
  assign build_ready = loading;
  assign take = build_valid && loading;
  assign insert = beat_valid && beat_dot && load_count != 6'(WINDOW_DOTS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      beat_dot <= build_data.dot;
      beat_last <= build_data.row_last;
      beat_column <= build_data.column;
      beat_x <= build_data.entry.x;
    end
  end

  // entries up to an equal x stay, the new dot goes after them and the rest move up one place
  always_comb begin
    for (int entry = 0; entry < WINDOW_DOTS; entry++) begin
      load_below[entry] = 6'(entry) < load_count && load_x[entry] <= beat_x;
    end
  end

  assign load_new = ~load_below & {load_below[WINDOW_DOTS-2:0], 1'b1};
  assign load_x_up = {load_x[WINDOW_DOTS-2:0], 13'd0};
  assign load_column_up = {load_column[WINDOW_DOTS-2:0], 6'd0};

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < WINDOW_DOTS; entry++) begin
      if (insert && load_new[entry]) begin
        load_x[entry] <= beat_x;
        load_column[entry] <= beat_column;
      end else if (insert && !load_below[entry]) begin
        load_x[entry] <= load_x_up[entry];
        load_column[entry] <= load_column_up[entry];
      end
    end
  end

  // emission control
  logic                         stall;
  logic                         phase;
  logic                         advance;
  logic                         advance_ready;
  logic                         row_done;
  logic [4:0]                   emit_row;
  logic [5:0]                   emit_index;
  logic                         next_move;

  // the pipeline holds whenever the output holds a beat that is not taken
  assign stall = constellation_valid && !constellation_ready;

  // row r is emitted once row r + 1 is loaded, row 31 once it is loaded itself
  assign advance_ready = next_done && (load_done || emit_row == 5'd30);
  assign advance = !stall && phase && row_done && advance_ready;
  assign next_move = load_done && (advance || !next_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_done <= 1'b0;
      load_count <= '0;
      build_row <= '0;
      count_unscored_pulse <= 1'b0;
      next_done <= 1'b0;
      next_count <= '0;
      current_count <= '0;
      previous_count <= '0;
      phase <= 1'b0;
      row_done <= 1'b1;
      emit_row <= 5'd31;
      emit_index <= '0;
    end else begin
      count_unscored_pulse <= beat_valid && beat_dot && load_count == 6'(WINDOW_DOTS);
      if (build_request && build_granted) begin
        loading <= 1'b1;
        load_count <= '0;
        build_row <= build_row + 5'd1;
      end else if (insert) begin
        load_count <= load_count + 6'd1;
      end
      if (take && build_data.row_last) begin
        loading <= 1'b0;
      end
      if (beat_valid && beat_last) begin
        load_done <= 1'b1;
      end else if (next_move) begin
        load_done <= 1'b0;
      end
      if (next_move) begin
        next_done <= 1'b1;
        next_count <= load_count;
      end else if (advance) begin
        next_done <= 1'b0;
      end
      if (!stall) begin
        phase <= !phase;
      end
      if (advance) begin
        emit_row <= emit_row + 5'd1;
        emit_index <= 6'd1;
        row_done <= (next_count <= 6'd1);
        current_count <= next_count;
        previous_count <= current_count;
      end else if (!stall && phase && !row_done) begin
        emit_index <= emit_index + 6'd1;
        row_done <= (emit_index + 6'd1 == current_count);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_move) begin
      next_x <= load_x;
      next_column <= load_column;
    end
    if (advance) begin
      current_x <= next_x;
      current_column <= next_column;
      previous_x <= current_x;
    end
  end

  // query, the dot under search
  // a new dot enters at the end of phase 1; the first dot of a row comes from the next
  // buffer because the current one moves at that same edge
  logic                         query_valid;
  logic                         query_dot;
  logic                         query_last;
  logic [4:0]                   query_row;
  logic [4:0]                   query_index;
  logic [5:0]                   query_column;
  logic [12:0]                  query_x;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      query_valid <= 1'b0;
    end else if (!stall && phase) begin
      query_valid <= advance || !row_done;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      query_dot <= next_count != '0;
      query_last <= (next_count <= 6'd1);
      query_row <= emit_row + 5'd1;
      query_index <= '0;
      query_column <= next_count != '0 ? next_column[0] : '0;
      query_x <= next_count != '0 ? next_x[0] : '0;
    end else if (!stall && phase && !row_done) begin
      query_dot <= 1'b1;
      query_last <= (emit_index + 6'd1 == current_count);
      query_index <= emit_index[4:0];
      query_column <= current_column[emit_index[4:0]];
      query_x <= current_x[emit_index[4:0]];
    end
  end

  // neighbour search
  // one search unit serves row r - 1 in phase 0 and row r + 1 in phase 1;
  // rows -1 and 32 and the empty-row beat search an empty row
  logic [WINDOW_DOTS-1:0][12:0] search_x;
  logic [5:0]                   search_count;
  logic [WINDOW_DOTS:0]         search_below;
  logic [WINDOW_DOTS-1:0]       search_below_up;
  logic [WINDOW_DOTS-1:0]       left_hot;
  logic [WINDOW_DOTS-1:0]       right_hot;
  logic [12:0]                  left_x;
  logic [12:0]                  right_x;
  logic [4:0]                   left_index;
  logic [4:0]                   right_index;

  always_comb begin
    if (!phase) begin
      search_x = previous_x;
      search_count = query_row == 5'd0 || !query_dot ? '0 : previous_count;
    end else begin
      search_x = next_x;
      search_count = query_row == 5'd31 || !query_dot ? '0 : next_count;
    end
    search_below[WINDOW_DOTS] = 1'b0;
    for (int entry = 0; entry < WINDOW_DOTS; entry++) begin
      search_below[entry] = 6'(entry) < search_count && search_x[entry] <= query_x;
    end
    search_below_up = {search_below[WINDOW_DOTS-2:0], 1'b1};
    left_x = '0;
    right_x = '0;
    left_index = '0;
    right_index = '0;
    for (int entry = 0; entry < WINDOW_DOTS; entry++) begin
      left_hot[entry] = search_below[entry] && !search_below[entry + 1];
      right_hot[entry] = 6'(entry) < search_count && !search_below[entry] && search_below_up[entry];
      left_x = left_x | (left_hot[entry] ? search_x[entry] : '0);
      right_x = right_x | (right_hot[entry] ? search_x[entry] : '0);
      left_index = left_index | (left_hot[entry] ? 5'(entry) : '0);
      right_index = right_index | (right_hot[entry] ? 5'(entry) : '0);
    end
  end

  logic                         found_left;
  logic                         found_right;
  logic [12:0]                  found_left_x;
  logic [12:0]                  found_right_x;
  logic [4:0]                   found_left_index;
  logic [4:0]                   found_right_index;

  always_ff @(posedge clk) begin
    if (!stall) begin
      found_left <= search_below[0];
      found_right <= right_hot != '0;
      found_left_x <= left_x;
      found_right_x <= right_x;
      found_left_index <= left_index;
      found_right_index <= right_index;
    end
  end

  // pending dot, with its row r - 1 results, waiting for the row r + 1 results
  logic                         pending_valid;
  logic                         pending_dot;
  logic                         pending_last;
  logic [4:0]                   pending_row;
  logic [4:0]                   pending_index;
  logic [5:0]                   pending_column;
  logic [12:0]                  pending_x;
  logic [7:0]                   pending_offset_left;
  logic [7:0]                   pending_offset_right;
  logic                         pending_left_valid;
  logic                         pending_right_valid;
  logic [4:0]                   pending_left;
  logic [4:0]                   pending_right;

  // offsets
  // phase 1 finishes row r - 1 of the dot under search, phase 0 row r + 1 of the pending dot;
  // each offset drops the lowest bit of its distance
  function automatic logic [7:0] saturated(input logic [11:0] half_distance);
    return half_distance[11:8] != '0 ? 8'd255 : half_distance[7:0];
  endfunction

  logic [12:0]                  offset_x;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0]                  distance_left;
  logic [12:0]                  distance_right;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]                   offset_left;
  logic [7:0]                   offset_right;

  assign offset_x = phase ? query_x : pending_x;
  assign distance_left = offset_x - found_left_x;
  assign distance_right = found_right_x - offset_x;
  assign offset_left = found_left ? saturated(distance_left[12:1]) : 8'd255;
  assign offset_right = found_right ? saturated(distance_right[12:1]) : 8'd255;

  // pending stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (!stall && phase) begin
      pending_valid <= query_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && phase) begin
      pending_dot <= query_dot;
      pending_last <= query_last;
      pending_row <= query_row;
      pending_index <= query_index;
      pending_column <= query_column;
      pending_x <= query_x;
      pending_offset_left <= offset_left;
      pending_offset_right <= offset_right;
      pending_left_valid <= found_left;
      pending_right_valid <= found_right;
      pending_left <= found_left_index;
      pending_right <= found_right_index;
    end
  end

  // output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      constellation_valid <= 1'b0;
    end else if (!stall && !phase && pending_valid) begin
      constellation_valid <= 1'b1;
    end else if (constellation_ready) begin
      constellation_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && !phase && pending_valid) begin
      constellation_data.tag.dot <= pending_dot;
      constellation_data.tag.row_last <= pending_last;
      constellation_data.tag.row <= pending_row;
      constellation_data.tag.index <= pending_index;
      constellation_data.tag.column <= pending_column;
      constellation_data.tag.previous_left_valid <= pending_left_valid;
      constellation_data.tag.previous_left <= pending_left;
      constellation_data.tag.previous_right_valid <= pending_right_valid;
      constellation_data.tag.previous_right <= pending_right;
      constellation_data.x <= pending_x;
      constellation_data.offset <= {offset_right, offset_left, pending_offset_right, pending_offset_left};
    end
  end

endmodule
