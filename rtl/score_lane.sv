module score_lane
  import dot_id_pkg::*;
#(
  parameter int BANK = 0,
  parameter int PORT = 0
) (
  input  logic                         clk,
  // bits 31:27 of the low half are kept for the host and not scored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                  low_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                  high_read_data,
  input  logic [4:$clog2(SCORE_LANES)] batch_slot,
  input  logic [12:0]                  batch_x,
  input  logic [3:0][7:0]              batch_offset,
  input  logic signed [15:0]           disparity_min,
  input  logic signed [15:0]           disparity_max,
  output candidate_t                   candidate
);

  localparam int LANE_BITS = $clog2(SCORE_LANES);
  localparam logic [LANE_BITS-1:0] LANE = LANE_BITS'(PORT * 4 + BANK);

  // stage 1: differences and disparity
  logic [3:0][7:0]    difference;
  logic signed [16:0] disparity;
  logic [9:0]         entry_id;
  logic               entry_valid;
  logic [4:LANE_BITS] entry_group;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (batch_offset[i] > high_read_data[8*i +: 8]) begin
        difference[i] <= batch_offset[i] - high_read_data[8*i +: 8];
      end else begin
        difference[i] <= high_read_data[8*i +: 8] - batch_offset[i];
      end
    end
    disparity <= $signed({1'b0, batch_x, 3'b000}) - $signed({1'b0, low_read_data[15:0]});
    entry_id <= low_read_data[25:16];
    entry_valid <= low_read_data[26];
    entry_group <= batch_slot;
  end

  // stage 2: score and disparity window
  logic [1:0][8:0] pair_sum;
  logic [9:0]      score;
  logic            in_window;

  assign pair_sum[0] = 9'(difference[0]) + 9'(difference[1]);
  assign pair_sum[1] = 9'(difference[2]) + 9'(difference[3]);
  assign score = 10'(pair_sum[0]) + 10'(pair_sum[1]);
  assign in_window = (disparity >= 17'(disparity_min)) && (disparity <= 17'(disparity_max));

  // candidate register
  logic               candidate_valid;
  logic [9:0]         candidate_id;
  logic [9:0]         candidate_score;
  logic [15:0]        candidate_disparity;
  logic [4:LANE_BITS] candidate_group;

  always_ff @(posedge clk) begin
    candidate_valid <= entry_valid & in_window;
    candidate_id <= entry_id;
    candidate_score <= score;
    candidate_disparity <= disparity[15:0];
    candidate_group <= entry_group;
  end

  // the lane number gives the low slot bits
  assign candidate.valid = candidate_valid;
  assign candidate.id = candidate_id;
  assign candidate.score = candidate_score;
  assign candidate.disparity = candidate_disparity;
  assign candidate.slot = {candidate_group, LANE};

endmodule
