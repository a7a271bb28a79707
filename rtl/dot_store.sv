module dot_store
  import dot_id_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             binned_valid,
  input  binned_dot_t      binned_data,
  output logic             binned_ready,
  input  logic             build_request,
  input  logic [4:0]       build_row,
  output logic             build_granted,
  output logic             build_valid,
  output row_beat_t        build_data,
  input  logic             build_ready,
  input  logic             egress_request,
  input  logic [4:0]       egress_row,
  output logic             egress_granted,
  output logic             egress_valid,
  output row_beat_t        egress_data,
  input  logic             egress_ready,
  input  logic             writeback_valid,
  input  writeback_t       writeback_data,
  output logic             writeback_ready,
  output logic [1:0]       memory_port0_select,
  output logic [1:0]       memory_port0_write,
  output logic [1:0][3:0]  memory_port0_byte_enable,
  output logic [1:0][7:0]  memory_port0_address,
  output logic [1:0][31:0] memory_port0_write_data,
  input  logic [1:0][31:0] memory_port0_read_data,
  output logic [1:0]       memory_port1_select,
  output logic [1:0][7:0]  memory_port1_address,
  input  logic [1:0][31:0] memory_port1_read_data,
  output logic             count_late_pulse,
  output logic             count_full_pulse
);

  // stream 0 feeds the builder, stream 1 feeds egress
  localparam int STREAMS = 2;
  localparam int DEPTH = 4;
  localparam int READ_STAGES = 3;

  logic [5:0] band_end;

  // frame state
  logic                              frame_ended;
  logic                              max_valid;
  logic [4:0]                        max_row;
  logic [5:0]                        relaxed_count;
  logic [5:0]                        retired_count;
  logic [BAND_ROWS-1:0][COLUMNS-1:0] occupancy;

  // ingest hold
  logic        hold_valid;
  logic        hold_dot;
  logic        hold_frame_end;
  logic [4:0]  hold_row;
  logic [5:0]  hold_column;
  logic [12:0] hold_x;
  logic        hold_slot_free;
  logic        hold_leave;
  logic        take;
  logic        late;

  // placement
  logic [COLUMNS+3:0] padded_occupancy;
  logic [COLUMNS+3:0] padded_decode;
  logic [4:0]         window_free;
  logic [4:0]         choice;
  logic               place;
  logic               place_macro;
  logic [5:0]         place_column;
  logic [COLUMNS-1:0] place_set;

  // placed write, one cycle after placement
  logic        placed_valid;
  logic        placed_macro;
  logic [7:0]  placed_address;
  logic [4:0]  placed_row;
  logic [12:0] placed_x;

  // write-back hold
  logic       writeback_held;
  writeback_t writeback_hold;
  logic       writeback_macro;
  logic       writeback_write;
  logic       writeback_leave;

  // read streams
  logic [STREAMS-1:0][4:0]                  stream_request_row;
  logic [STREAMS-1:0]                       stream_grant;
  logic [STREAMS-1:0]                       stream_pop;
  logic [STREAMS-1:0]                       stream_active;
  logic [STREAMS-1:0][4:0]                  stream_row;
  logic [STREAMS-1:0][COLUMNS-1:0]          stream_mask;
  logic [STREAMS-1:0][COLUMNS-1:0]          stream_first;
  logic [STREAMS-1:0][5:0]                  stream_first_column;
  logic [STREAMS-1:0]                       stream_refill;
  logic [STREAMS-1:0]                       stream_cell_valid;
  logic [STREAMS-1:0]                       stream_cell_last;
  logic [STREAMS-1:0][5:0]                  stream_column;
  logic [STREAMS-1:0]                       stream_macro;
  logic [STREAMS-1:0]                       stream_want;
  logic [STREAMS-1:0]                       stream_issue;
  logic [STREAMS-1:0]                       stream_on_port1;
  logic [COLUMNS-1:0]                       snapshot;
  logic [STREAMS-1:0][2:0]                  stream_used;
  logic [STREAMS-1:0][1:0]                  stream_write_slot;
  logic [STREAMS-1:0][1:0]                  stream_read_slot;
  logic                                     favour_egress;
  logic [1:0]                               port0_full_word;
  logic [1:0]                               port0_free;

  // stream buffers, filled in slot order and read in slot order
  logic [STREAMS-1:0][DEPTH-1:0]            slot_filled;
  logic [STREAMS-1:0][DEPTH-1:0]            slot_dot;
  logic [STREAMS-1:0][DEPTH-1:0]            slot_last;
  logic [STREAMS-1:0][DEPTH-1:0][5:0]       slot_column;
  logic [STREAMS-1:0][DEPTH-1:0][12:0]      slot_x;
  logic [DEPTH-1:0][9:0]                    egress_label;
  logic [DEPTH-1:0][3:0]                    egress_confidence;

  // reads in flight, stage 2 holds a read whose data is at the wrapper output
  logic [STREAMS-1:0][READ_STAGES-1:0]      flight_valid;
  logic [STREAMS-1:0][READ_STAGES-1:0][1:0] flight_slot;
  logic [STREAMS-1:0][READ_STAGES-1:0]      flight_port1;
  logic [STREAMS-1:0][READ_STAGES-1:0]      flight_macro;
  logic [STREAMS-1:0][31:0]                 flight_data;

  // row windows
  // a row is in the band when it is not retired and its slot is not held by an older row
  assign band_end = retired_count + 6'd8;

  // ingest
  // max_row moves when a dot is taken into the hold, before it waits for its slot,
  // so the rows below it can close and retire while it waits
  assign hold_slot_free = {1'b0, hold_row} < band_end;
  assign hold_leave = hold_valid && (!hold_dot || hold_slot_free);
  assign binned_ready = (!hold_valid || (hold_leave && !hold_frame_end))
                        && !(frame_ended && retired_count != 6'd32);
  assign take = binned_valid && binned_ready;
  assign late = binned_data.dot && !frame_ended && max_valid
                && ({1'b0, binned_data.row} + 6'd3 <= {1'b0, max_row});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      max_valid <= 1'b0;
      max_row <= '0;
      frame_ended <= 1'b0;
      count_late_pulse <= 1'b0;
    end else begin
      count_late_pulse <= take && late;
      if (take) begin
        hold_valid <= (binned_data.dot && !late) || binned_data.frame_end;
      end else if (hold_leave) begin
        hold_valid <= 1'b0;
      end
      if (take && frame_ended) begin
        frame_ended <= 1'b0;
        max_valid <= binned_data.dot;
        max_row <= binned_data.row;
      end else begin
        if (hold_leave && hold_frame_end) begin
          frame_ended <= 1'b1;
        end
        if (take && binned_data.dot && !late && (!max_valid || binned_data.row > max_row)) begin
          max_valid <= 1'b1;
          max_row <= binned_data.row;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      hold_dot <= binned_data.dot && !late;
      hold_frame_end <= binned_data.frame_end;
      hold_row <= binned_data.row;
      hold_column <= binned_data.column;
      hold_x <= binned_data.x;
    end
  end

  // collision placement
  // cells outside the row read as occupied, window bit k is column c + k - 2
  assign padded_occupancy = {2'b11, occupancy[hold_row[2:0]], 2'b11};
  assign window_free = ~padded_occupancy[{1'b0, hold_column} +: 5];
  assign padded_decode = {2'b00, COLUMNS'(1) << hold_column, 2'b00};

  always_comb begin
    choice = '0;
    if (window_free[2]) begin
      choice[2] = 1'b1;
    end else if (hold_x[6]) begin
      if (window_free[3]) begin
        choice[3] = 1'b1;
      end else if (window_free[4]) begin
        choice[4] = 1'b1;
      end else if (window_free[1]) begin
        choice[1] = 1'b1;
      end else begin
        choice[0] = window_free[0];
      end
    end else begin
      if (window_free[1]) begin
        choice[1] = 1'b1;
      end else if (window_free[0]) begin
        choice[0] = 1'b1;
      end else if (window_free[3]) begin
        choice[3] = 1'b1;
      end else begin
        choice[4] = window_free[4];
      end
    end
  end

  always_comb begin
    place_column = '0;
    for (int k = 0; k < 5; k++) begin
      if (choice[k]) begin
        place_column = place_column | (hold_column + 6'(k) - 6'd2);
      end
    end
    for (int column = 0; column < COLUMNS; column++) begin
      place_set[column] = |(choice & {padded_decode[column], padded_decode[column + 1],
                                      padded_decode[column + 2], padded_decode[column + 3],
                                      padded_decode[column + 4]});
    end
  end

  assign place = hold_valid && hold_dot && hold_slot_free && (window_free != '0);
  assign place_macro = hold_column[0] ^ hold_row[1] ^ (choice[1] | choice[3]);

  // the occupancy bit is set at placement, so the next dot sees it; the macro write
  // follows a cycle later, still two cycles before a read of the row can reach the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_full_pulse <= 1'b0;
      placed_valid <= 1'b0;
    end else begin
      count_full_pulse <= hold_valid && hold_dot && hold_slot_free && (window_free == '0);
      placed_valid <= place;
    end
  end

  always_ff @(posedge clk) begin
    if (place) begin
      placed_macro <= place_macro;
      placed_address <= {hold_row[2:0], place_column[5:1]};
      placed_row <= hold_row;
      placed_x <= hold_x;
    end
  end

  // write-back
  // a row_done beat follows the row's writes and writes nothing itself; ingest wins
  // port 0, and a write-back waits a cycle when both meet on one macro
  assign writeback_macro = writeback_hold.column[0] ^ writeback_hold.row[1];
  assign writeback_write = writeback_held && !writeback_hold.row_done;
  assign writeback_leave = writeback_held
                           && (writeback_hold.row_done || !(placed_valid && placed_macro == writeback_macro));
  assign writeback_ready = !writeback_held || writeback_leave;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_held <= 1'b0;
    end else if (writeback_valid && writeback_ready) begin
      writeback_held <= 1'b1;
    end else if (writeback_leave) begin
      writeback_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_valid && writeback_ready) begin
      writeback_hold <= writeback_data;
    end
  end

  // row grants
  assign stream_request_row = {egress_row, build_row};
  assign stream_pop = {egress_valid && egress_ready, build_valid && build_ready};

  // one grant per cycle, so both streams share one row select
  assign snapshot = occupancy[egress_granted ? egress_row[2:0] : build_row[2:0]];

  assign build_granted = !egress_granted && build_request && !stream_active[0] && stream_used[0] == '0
                         && (frame_ended || (max_valid && {1'b0, build_row} + 6'd3 <= {1'b0, max_row}))
                         && {1'b0, build_row} >= retired_count && {1'b0, build_row} < band_end;
  assign egress_granted = egress_request && !stream_active[1] && stream_used[1] == '0
                          && {1'b0, egress_row} < relaxed_count && {1'b0, egress_row} >= retired_count;
  assign stream_grant = {egress_granted, build_granted};

  // next cell of each stream
  // lowest set bit, searched in groups of eight that run side by side
  function automatic logic [COLUMNS-1:0] lowest_set(input logic [COLUMNS-1:0] bits);
    logic [7:0] group_any;
    logic [7:0] group_first;
    for (int group = 0; group < 8; group++) begin
      group_any[group] = |bits[group*8 +: 8];
    end
    for (int group = 0; group < 8; group++) begin
      group_first[group] = group_any[group] && !(|(group_any & ((8'd1 << group) - 8'd1)));
    end
    for (int group = 0; group < 8; group++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        lowest_set[group*8 + bit_index] = group_first[group] && bits[group*8 + bit_index]
                                          && !(|(bits[group*8 +: 8] & ((8'd1 << bit_index) - 8'd1)));
      end
    end
  endfunction

  // the next cell of each stream is found a cycle ahead, so arbitration sees registers only
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      stream_first[s] = lowest_set(stream_mask[s]);
      stream_first_column[s] = '0;
      for (int column = 0; column < COLUMNS; column++) begin
        if (stream_first[s][column]) begin
          stream_first_column[s] = stream_first_column[s] | 6'(column);
        end
      end
      stream_refill[s] = stream_active[s] && (!stream_cell_valid[s] || stream_issue[s]);
      stream_want[s] = stream_cell_valid[s] && (stream_used[s] != 3'(DEPTH) || stream_pop[s]);
    end
  end

  // port arbitration
  // port 1 takes the reads; port 0 adds a read only when no write can use it,
  // and two streams on one macro take turns for port 1
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      port0_free[m] = !(placed_valid && placed_macro == 1'(m)) && !(writeback_write && writeback_macro == 1'(m));
    end
    stream_issue = stream_want;
    stream_on_port1 = '1;
    if (stream_want == '1 && stream_macro[0] == stream_macro[1]) begin
      stream_on_port1[!favour_egress] = 1'b0;
      stream_issue[!favour_egress] = port0_free[stream_macro[0]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      favour_egress <= 1'b0;
    end else if (stream_want == '1 && stream_macro[0] == stream_macro[1] && !port0_free[stream_macro[0]]) begin
      favour_egress <= !favour_egress;
    end
  end

  // memory ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_port0_select <= '0;
      memory_port0_write <= '0;
      memory_port1_select <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        memory_port0_write[m] <= (placed_valid && placed_macro == 1'(m))
                                 || (writeback_write && writeback_macro == 1'(m));
        memory_port0_select[m] <= (placed_valid && placed_macro == 1'(m))
                                  || (writeback_write && writeback_macro == 1'(m));
        memory_port1_select[m] <= 1'b0;
        for (int s = 0; s < STREAMS; s++) begin
          if (stream_issue[s] && stream_macro[s] == 1'(m)) begin
            if (stream_on_port1[s]) begin
              memory_port1_select[m] <= 1'b1;
            end else begin
              memory_port0_select[m] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (stream_issue[s] && stream_macro[s] == 1'(m)) begin
          if (stream_on_port1[s]) begin
            memory_port1_address[m] <= {stream_row[s][2:0], stream_column[s][5:1]};
          end else begin
            memory_port0_address[m] <= {stream_row[s][2:0], stream_column[s][5:1]};
          end
        end
      end
      if (placed_valid && placed_macro == 1'(m)) begin
        memory_port0_address[m] <= placed_address;
        memory_port0_write_data[m] <= {10'd0, 4'd0, placed_row, placed_x};
        port0_full_word[m] <= 1'b1;
      end else if (writeback_write && writeback_macro == 1'(m)) begin
        memory_port0_address[m] <= {writeback_hold.row[2:0], writeback_hold.column[5:1]};
        memory_port0_write_data[m] <= {writeback_hold.label, writeback_hold.confidence,
                                       writeback_hold.row[4:3], 16'd0};
        port0_full_word[m] <= 1'b0;
      end
    end
  end

  // write-back writes bytes 2 and 3 only
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      memory_port0_byte_enable[m] = {2'b11, {2{port0_full_word[m]}}};
    end
  end

  // stream control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_active <= '0;
      stream_cell_valid <= '0;
      stream_used <= '0;
      stream_write_slot <= '0;
      stream_read_slot <= '0;
      slot_filled <= '0;
      flight_valid <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        stream_used[s] <= stream_used[s] + 3'(stream_issue[s] || (stream_grant[s] && snapshot == '0))
                          - 3'(stream_pop[s]);
        if (stream_grant[s]) begin
          stream_active[s] <= snapshot != '0;
        end else if (stream_issue[s] && stream_cell_last[s]) begin
          stream_active[s] <= 1'b0;
        end
        if (stream_refill[s]) begin
          stream_cell_valid[s] <= stream_mask[s] != '0;
        end
        if (stream_issue[s] || (stream_grant[s] && snapshot == '0)) begin
          stream_write_slot[s] <= stream_write_slot[s] + 2'd1;
        end
        if (stream_pop[s]) begin
          stream_read_slot[s] <= stream_read_slot[s] + 2'd1;
          slot_filled[s][stream_read_slot[s]] <= 1'b0;
        end
        if (stream_grant[s] && snapshot == '0) begin
          slot_filled[s][stream_write_slot[s]] <= 1'b1;
        end
        if (flight_valid[s][READ_STAGES-1]) begin
          slot_filled[s][flight_slot[s][READ_STAGES-1]] <= 1'b1;
        end
        flight_valid[s] <= {flight_valid[s][READ_STAGES-2:0], stream_issue[s]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (stream_grant[s]) begin
        stream_row[s] <= stream_request_row[s];
        stream_mask[s] <= snapshot;
      end else if (stream_refill[s]) begin
        stream_mask[s] <= stream_mask[s] & ~stream_first[s];
      end
      if (stream_refill[s]) begin
        stream_column[s] <= stream_first_column[s];
        stream_macro[s] <= stream_first_column[s][0] ^ stream_row[s][1];
        stream_cell_last[s] <= (stream_mask[s] & ~stream_first[s]) == '0;
      end
      if (stream_issue[s]) begin
        slot_dot[s][stream_write_slot[s]] <= 1'b1;
        slot_last[s][stream_write_slot[s]] <= stream_cell_last[s];
        slot_column[s][stream_write_slot[s]] <= stream_column[s];
      end else if (stream_grant[s]) begin
        slot_dot[s][stream_write_slot[s]] <= 1'b0;
        slot_last[s][stream_write_slot[s]] <= 1'b1;
        slot_column[s][stream_write_slot[s]] <= '0;
      end
      flight_slot[s] <= {flight_slot[s][READ_STAGES-2:0], stream_write_slot[s]};
      flight_port1[s] <= {flight_port1[s][READ_STAGES-2:0], stream_on_port1[s]};
      flight_macro[s] <= {flight_macro[s][READ_STAGES-2:0], stream_macro[s]};
      if (flight_valid[s][READ_STAGES-1]) begin
        slot_x[s][flight_slot[s][READ_STAGES-1]] <= flight_data[s][12:0];
      end
    end
    if (flight_valid[1][READ_STAGES-1]) begin
      egress_confidence[flight_slot[1][READ_STAGES-1]] <= flight_data[1][21:18];
      egress_label[flight_slot[1][READ_STAGES-1]] <= flight_data[1][31:22];
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      if (flight_port1[s][READ_STAGES-1]) begin
        flight_data[s] = memory_port1_read_data[flight_macro[s][READ_STAGES-1]];
      end else begin
        flight_data[s] = memory_port0_read_data[flight_macro[s][READ_STAGES-1]];
      end
    end
  end

  // stream outputs
  // the builder reads rows before their write-back, so label and confidence are still
  // zero there and the row is the one requested; neither is kept in its buffer
  assign build_valid = slot_filled[0][stream_read_slot[0]];
  assign build_data.dot = slot_dot[0][stream_read_slot[0]];
  assign build_data.row_last = slot_last[0][stream_read_slot[0]];
  assign build_data.column = slot_column[0][stream_read_slot[0]];
  assign build_data.entry.label = '0;
  assign build_data.entry.confidence = '0;
  assign build_data.entry.row = stream_row[0];
  assign build_data.entry.x = build_data.dot ? slot_x[0][stream_read_slot[0]] : '0;

  assign egress_valid = slot_filled[1][stream_read_slot[1]];
  assign egress_data.dot = slot_dot[1][stream_read_slot[1]];
  assign egress_data.row_last = slot_last[1][stream_read_slot[1]];
  assign egress_data.column = slot_column[1][stream_read_slot[1]];
  assign egress_data.entry.label = egress_data.dot ? egress_label[stream_read_slot[1]] : '0;
  assign egress_data.entry.confidence = egress_data.dot ? egress_confidence[stream_read_slot[1]] : '0;
  assign egress_data.entry.row = stream_row[1];
  assign egress_data.entry.x = egress_data.dot ? slot_x[1][stream_read_slot[1]] : '0;

  // row states and occupancy
  // a row retires when egress takes its last beat, which frees its slot for row + 8
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      relaxed_count <= '0;
      retired_count <= '0;
      occupancy <= '0;
    end else begin
      if (take && frame_ended) begin
        relaxed_count <= '0;
        retired_count <= '0;
      end else begin
        if (writeback_leave && writeback_hold.row_done) begin
          relaxed_count <= relaxed_count + 6'd1;
        end
        if (stream_pop[1] && egress_data.row_last) begin
          retired_count <= retired_count + 6'd1;
        end
      end
      // a slot never retires and takes a dot in one cycle, so set and keep are independent
      for (int slot = 0; slot < BAND_ROWS; slot++) begin
        occupancy[slot] <= ({COLUMNS{place && hold_row[2:0] == 3'(slot)}} & place_set)
                           | ({COLUMNS{!(stream_pop[1] && egress_data.row_last && stream_row[1][2:0] == 3'(slot))}}
                              & occupancy[slot]);
      end

      // row states keep reads and writes apart
      // invariants hold once the reset has a known level, which a four-state start lacks
      assert (rst_n !== 1'b1 || !(writeback_leave && writeback_hold.row_done) || {1'b0, writeback_hold.row} == relaxed_count);
      assert (rst_n !== 1'b1 || !(place && stream_pop[1] && egress_data.row_last && stream_row[1][2:0] == hold_row[2:0]));
      for (int m = 0; m < 2; m++) begin
        assert (rst_n !== 1'b1 || !(memory_port0_select[m] && memory_port0_write[m] && memory_port1_select[m]
                  && memory_port0_address[m] == memory_port1_address[m]));
      end
    end
  end

endmodule
