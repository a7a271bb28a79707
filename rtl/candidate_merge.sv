module candidate_merge
  import dot_id_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  candidate_t [SCORE_LANES-1:0] lane_candidate,
  input  logic                         batch_valid,
  input  logic                         batch_first,
  input  dot_tag_t                     batch_tag,
  input  logic [7:0]                   batch_stamp,
  input  logic [7:0]                   cycle_count,
  output logic                         result_valid,
  output score_result_t                result_data,
  output logic                         latency_valid_pulse,
  output logic [7:0]                   latency
);

  typedef struct packed {
    candidate_t best;
    candidate_t second;
  } candidate_pair_t;

  // cycles from the capture of a batch to its top two, then to the result
  localparam int MERGE_STAGES = (SCORE_LANES == 8) ? 2 : 1;
  localparam int BATCH_DELAY = 2 + MERGE_STAGES;
  localparam int RESULT_DELAY = BATCH_DELAY + SCORE_BATCHES;

  function automatic candidate_pair_t sort_two(candidate_t a, candidate_t b);
    candidate_pair_t pair;
    if (candidate_before(a, b)) begin
      pair.best = a;
      pair.second = b;
    end else begin
      pair.best = b;
      pair.second = a;
    end
    return pair;
  endfunction

  // all six orders at once, then pick the entries that beat three and two others
  function automatic candidate_pair_t top_of_four(candidate_t [3:0] entry);
    logic [3:0][3:0] ahead;
    logic [3:0][1:0] wins;
    candidate_pair_t pair;
    for (int i = 0; i < 4; i++) begin
      ahead[i][i] = 1'b0;
      for (int j = i + 1; j < 4; j++) begin
        ahead[i][j] = candidate_before(entry[i], entry[j]);
        ahead[j][i] = ~ahead[i][j];
      end
    end
    pair = '0;
    for (int i = 0; i < 4; i++) begin
      wins[i] = 2'(ahead[i][0]) + 2'(ahead[i][1]) + 2'(ahead[i][2]) + 2'(ahead[i][3]);
      pair.best = pair.best | ({$bits(candidate_t){wins[i] == 2'd3}} & entry[i]);
      pair.second = pair.second | ({$bits(candidate_t){wins[i] == 2'd2}} & entry[i]);
    end
    return pair;
  endfunction

  // three sorted pairs: the best is one of the three leaders, the second
  // is the best of the two other leaders and the winner's own second
  function automatic candidate_pair_t top_of_three_pairs(candidate_pair_t a, candidate_pair_t b, candidate_pair_t c);
    logic            a_b;
    logic            a_c;
    logic            b_c;
    logic            a_b2;
    logic            a_c2;
    logic            b_a2;
    logic            b_c2;
    logic            c_a2;
    logic            c_b2;
    logic [2:0]      best;
    logic [5:0]      second;
    candidate_pair_t pair;
    a_b = candidate_before(a.best, b.best);
    a_c = candidate_before(a.best, c.best);
    b_c = candidate_before(b.best, c.best);
    a_b2 = candidate_before(a.best, b.second);
    a_c2 = candidate_before(a.best, c.second);
    b_a2 = candidate_before(b.best, a.second);
    b_c2 = candidate_before(b.best, c.second);
    c_a2 = candidate_before(c.best, a.second);
    c_b2 = candidate_before(c.best, b.second);
    best[0] = a_b & a_c;
    best[1] = ~a_b & b_c;
    best[2] = ~a_c & ~b_c;
    second[0] = (best[1] & a_b2 & a_c) | (best[2] & a_c2 & a_b);
    second[1] = (best[0] & b_a2 & b_c) | (best[2] & b_c2 & ~a_b);
    second[2] = (best[0] & c_a2 & ~b_c) | (best[1] & c_b2 & ~a_c);
    second[3] = best[0] & ~b_a2 & ~c_a2;
    second[4] = best[1] & ~a_b2 & ~c_b2;
    second[5] = best[2] & ~a_c2 & ~b_c2;
    pair.best = ({$bits(candidate_t){best[0]}} & a.best)
              | ({$bits(candidate_t){best[1]}} & b.best)
              | ({$bits(candidate_t){best[2]}} & c.best);
    pair.second = ({$bits(candidate_t){second[0]}} & a.best)
                | ({$bits(candidate_t){second[1]}} & b.best)
                | ({$bits(candidate_t){second[2]}} & c.best)
                | ({$bits(candidate_t){second[3]}} & a.second)
                | ({$bits(candidate_t){second[4]}} & b.second)
                | ({$bits(candidate_t){second[5]}} & c.second);
    return pair;
  endfunction

  function automatic candidate_pair_t merge_pairs(candidate_pair_t a, candidate_pair_t b);
    candidate_pair_t pair;
    if (candidate_before(a.best, b.best)) begin
      pair.best = a.best;
      pair.second = candidate_before(a.second, b.best) ? a.second : b.best;
    end else begin
      pair.best = b.best;
      pair.second = candidate_before(a.best, b.second) ? a.best : b.second;
    end
    return pair;
  endfunction

  // beat control and tag, delayed to the result
  logic [RESULT_DELAY-1:1]      start_line;
  dot_tag_t [RESULT_DELAY-1:1]  tag_line;
  logic [RESULT_DELAY-1:1][7:0] stamp_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_line <= '0;
    end else begin
      start_line <= {start_line[RESULT_DELAY-2:1], batch_valid & batch_first};
    end
  end

  always_ff @(posedge clk) begin
    tag_line <= {tag_line[RESULT_DELAY-2:1], batch_tag};
    stamp_line <= {stamp_line[RESULT_DELAY-2:1], batch_stamp};
  end

  // top two of one batch
  candidate_pair_t batch_pair;

  if (SCORE_LANES == 8) begin : g_channels
    candidate_pair_t middle_pair;
    candidate_pair_t north_pair;
    candidate_pair_t south_pair;

    always_ff @(posedge clk) begin
      middle_pair <= top_of_four(lane_candidate[3:0]);
      north_pair <= sort_two(lane_candidate[4], lane_candidate[5]);
      south_pair <= sort_two(lane_candidate[6], lane_candidate[7]);
      batch_pair <= top_of_three_pairs(middle_pair, north_pair, south_pair);
    end
  end else begin : g_channel
    always_ff @(posedge clk) begin
      batch_pair <= top_of_four(lane_candidate[3:0]);
    end
  end

  // top two of the batches so far
  candidate_pair_t earlier_pair;
  candidate_pair_t merged_pair;

  assign merged_pair = merge_pairs(earlier_pair, batch_pair);

  if (SCORE_BATCHES == 2) begin : g_hold
    always_ff @(posedge clk) begin
      earlier_pair <= batch_pair;
    end
  end else begin : g_accumulate
    always_ff @(posedge clk) begin
      earlier_pair <= start_line[BATCH_DELAY] ? batch_pair : merged_pair;
    end
  end

  // result and latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      latency_valid_pulse <= 1'b0;
    end else begin
      result_valid <= start_line[RESULT_DELAY-1];
      latency_valid_pulse <= start_line[RESULT_DELAY-1] & tag_line[RESULT_DELAY-1].dot;
    end
  end

  // an empty-row beat leaves with both candidates cleared
  always_ff @(posedge clk) begin
    result_data.tag <= tag_line[RESULT_DELAY-1];
    result_data.best <= tag_line[RESULT_DELAY-1].dot ? merged_pair.best : '0;
    result_data.second <= tag_line[RESULT_DELAY-1].dot ? merged_pair.second : '0;
    latency <= cycle_count - stamp_line[RESULT_DELAY-1];
  end

endmodule
