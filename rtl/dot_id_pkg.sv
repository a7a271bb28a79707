package dot_id_pkg;

  // sizing
  localparam int SCORE_LANES = 4;
  localparam int SCORE_BATCHES = 16 / SCORE_LANES;
  localparam int BANKS = 4;

  // frame geometry
  localparam int ROWS = 32;
  localparam int COLUMNS = 64;
  localparam int BAND_ROWS = 8;
  localparam int WINDOW_DOTS = 32;

  // register map
  localparam logic [11:0] ADDR_VERSION = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_COEF_A = 12'h004;
  localparam logic [11:0] ADDR_COEF_B = 12'h005;
  localparam logic [11:0] ADDR_COEF_C = 12'h006;
  localparam logic [11:0] ADDR_COEF_D = 12'h007;
  localparam logic [11:0] ADDR_COEF_E = 12'h008;
  localparam logic [11:0] ADDR_COEF_F = 12'h009;
  localparam logic [11:0] ADDR_DISP_MIN = 12'h00A;
  localparam logic [11:0] ADDR_DISP_MAX = 12'h00B;
  localparam logic [11:0] ADDR_SUPPORT_TOL = 12'h00C;
  localparam logic [11:0] ADDR_CONF_MIN = 12'h00D;
  localparam logic [11:0] ADDR_COUNT_RANGE = 12'h010;
  localparam logic [11:0] ADDR_COUNT_LATE = 12'h011;
  localparam logic [11:0] ADDR_COUNT_FULL = 12'h012;
  localparam logic [11:0] ADDR_COUNT_UNSCORED = 12'h013;
  localparam logic [11:0] ADDR_COUNT_DOTS_OUT = 12'h014;
  localparam logic [11:0] ADDR_COUNT_FRAMES = 12'h015;
  localparam logic [11:0] ADDR_SCORE_LATENCY = 12'h016;
  localparam logic [31:0] VERSION = 32'h0D1D_0100;

  // ingress to rectifier
  typedef struct packed {
    logic        last;
    logic [15:0] y;
    logic [15:0] x;
  } camera_dot_t;

  // rectifier to binner
  typedef struct packed {
    logic               last;
    logic signed [20:0] yr;
    logic signed [20:0] xr;
  } rectified_dot_t;

  // binner to store
  typedef struct packed {
    logic        dot;
    logic        frame_end;
    logic [4:0]  row;
    logic [5:0]  column;
    logic [12:0] x;
  } binned_dot_t;

  // store entry, as held in the macros
  typedef struct packed {
    logic [9:0]  label;
    logic [3:0]  confidence;
    logic [4:0]  row;
    logic [12:0] x;
  } store_entry_t;

  // store read stream, to the builder and to egress
  typedef struct packed {
    logic         dot;
    logic         row_last;
    logic [5:0]   column;
    store_entry_t entry;
  } row_beat_t;

  // relaxation write-back to the store
  typedef struct packed {
    logic       row_done;
    logic [4:0] row;
    logic [5:0] column;
    logic [9:0] label;
    logic [3:0] confidence;
  } writeback_t;

  // what travels with a dot from the builder to relaxation
  typedef struct packed {
    logic       dot;
    logic       row_last;
    logic [4:0] row;
    logic [4:0] index;
    logic [5:0] column;
    logic       previous_left_valid;
    logic [4:0] previous_left;
    logic       previous_right_valid;
    logic [4:0] previous_right;
  } dot_tag_t;

  // builder to score_issue; offset order: left r-1, right r-1, left r+1, right r+1
  typedef struct packed {
    dot_tag_t        tag;
    logic [12:0]     x;
    logic [3:0][7:0] offset;
  } constellation_t;

  // one scored candidate
  typedef struct packed {
    logic               valid;
    logic [9:0]         id;
    logic [9:0]         score;
    logic signed [15:0] disparity;
    logic [4:0]         slot;
  } candidate_t;

  // scoring result to relaxation
  typedef struct packed {
    dot_tag_t   tag;
    candidate_t best;
    candidate_t second;
  } score_result_t;

  // strict order of candidates: valid first, then lower score, then lower slot
  function automatic logic candidate_before(candidate_t a, candidate_t b);
    if (a.valid != b.valid) begin
      return a.valid;
    end
    if (a.score != b.score) begin
      return a.score < b.score;
    end
    return a.slot < b.slot;
  endfunction

endpackage
