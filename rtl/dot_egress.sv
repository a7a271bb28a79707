module dot_egress
  import dot_id_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        egress_request,
  output logic [4:0]  egress_row,
  input  logic        egress_granted,
  input  logic        egress_valid,
  input  row_beat_t   egress_data,
  output logic        egress_ready,
  output logic        dot_out_valid,
  output logic [47:0] dot_out_data,
  output logic        dot_out_last,
  input  logic        dot_out_ready,
  output logic        count_dot_pulse,
  output logic        count_frame_pulse,
  output logic        frame_sent_pulse
);

  localparam int DEPTH = 4;

  typedef enum logic [1:0] {
    REQUEST,
    STREAM,
    FLUSH
  } walk_state_t;

  walk_state_t state;
  logic [3:0]  frame;
  logic [4:0]  rank;
  logic        take;

  logic        held_valid;
  logic [42:0] held_word;
  logic [42:0] beat_word;

  logic        push;
  logic [47:0] push_word;
  logic        push_last;

  logic [DEPTH-1:0]        entry_valid;
  logic [DEPTH-1:0][47:0]  entry_word;
  logic [DEPTH-1:0]        entry_last;
  logic [DEPTH-1:0]        free_slot;
  logic [DEPTH-1:0]        last_slot;
  logic                    pop;
  logic                    sent_last;

  // row walk
  // each row is requested once its predecessor has ended, and the frame
  // closes with a flush step after row 31
  assign egress_request = state == REQUEST;
  assign egress_ready = state == STREAM && !entry_valid[DEPTH-1];
  assign take = egress_valid && egress_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= REQUEST;
      egress_row <= 5'd0;
      frame <= 4'd0;
      rank <= 5'd0;
    end else begin
      case (state)
        REQUEST: begin
          if (egress_granted) begin
            state <= STREAM;
          end
        end
        STREAM: begin
          if (take && egress_data.dot && rank != 5'd31) begin
            rank <= rank + 5'd1;
          end
          if (take && egress_data.row_last) begin
            rank <= 5'd0;
            egress_row <= egress_row + 5'd1;
            state <= egress_row == 5'd31 ? FLUSH : REQUEST;
          end
        end
        FLUSH: begin
          if (push) begin
            frame <= frame + 4'd1;
            state <= REQUEST;
          end
        end
        default: begin
          state <= REQUEST;
        end
      endcase
    end
  end

  // held dot
  // the latest dot waits here until the next one, so the last dot of the
  // frame can still be given dot_out_last
  assign beat_word = {rank, egress_data.entry.confidence, egress_data.entry.label, egress_data.column,
                      egress_data.entry.row, egress_data.entry.x};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (take && egress_data.dot) begin
      held_valid <= 1'b1;
    end else if (state == FLUSH && push) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take && egress_data.dot) begin
      held_word <= beat_word;
    end
  end

  // a frame without a dot ends with a marker beat
  assign push = !entry_valid[DEPTH-1] && (state == FLUSH || (take && egress_data.dot && held_valid));
  assign push_last = state == FLUSH;
  assign push_word = held_valid ? {1'b0, frame, held_word} : {1'b1, frame, 43'd0};

  // output fifo
  // entry 0 drives the port, and every entry shifts down when the port takes
  // a beat, so dot_out_ready only selects between two prepared values
  assign free_slot = ~entry_valid & {entry_valid[DEPTH-2:0], 1'b1};
  assign last_slot = entry_valid & ~{1'b0, entry_valid[DEPTH-1:1]};

  assign pop = entry_valid[0] && dot_out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_last <= '0;
    end else begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (pop) begin
          if (push && last_slot[slot]) begin
            entry_valid[slot] <= 1'b1;
            entry_last[slot] <= push_last;
          end else if (slot < DEPTH - 1) begin
            entry_valid[slot] <= entry_valid[slot + 1];
            entry_last[slot] <= entry_last[slot + 1];
          end else begin
            entry_valid[slot] <= 1'b0;
            entry_last[slot] <= 1'b0;
          end
        end else if (push && free_slot[slot]) begin
          entry_valid[slot] <= 1'b1;
          entry_last[slot] <= push_last;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (pop) begin
        if (push && last_slot[slot]) begin
          entry_word[slot] <= push_word;
        end else if (slot < DEPTH - 1) begin
          entry_word[slot] <= entry_word[slot + 1];
        end
      end else if (push && free_slot[slot]) begin
        entry_word[slot] <= push_word;
      end
    end
  end

  assign dot_out_valid = entry_valid[0];
  assign dot_out_data = entry_word[0];
  assign dot_out_last = entry_last[0];

  // port counters
  assign sent_last = pop && entry_last[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_dot_pulse <= 1'b0;
      frame_sent_pulse <= 1'b0;
    end else begin
      count_dot_pulse <= pop && !entry_word[0][47];
      frame_sent_pulse <= sent_last;
    end
  end

  assign count_frame_pulse = frame_sent_pulse;

endmodule
