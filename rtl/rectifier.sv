module rectifier
  import dot_id_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                camera_valid,
  input  camera_dot_t         camera_data,
  output logic                camera_ready,
  output logic                rectified_valid,
  output rectified_dot_t      rectified_data,
  input  logic                rectified_ready,
  input  logic signed [17:0]  coef_a,
  input  logic signed [17:0]  coef_b,
  input  logic signed [17:0]  coef_d,
  input  logic signed [17:0]  coef_e,
  input  logic signed [19:0]  coef_c,
  input  logic signed [19:0]  coef_f,
  input  logic                commit_pending,
  output logic                commit_apply_pulse,
  input  logic                frame_sent_pulse
);

  // one byte of the camera coordinate times a coefficient
  function automatic logic signed [25:0] partial_product(logic signed [17:0] coefficient, logic [7:0] part);
    return 26'(coefficient) * 26'($signed({1'b0, part}));
  endfunction

  // sum of two products from their byte partial products, bits 34:16
  function automatic logic signed [18:0] product_sum(logic signed [25:0] first_low, logic signed [25:0] first_high,
                                                     logic signed [25:0] second_low, logic signed [25:0] second_high);
    logic signed [34:0] total;
    total = 35'(first_low) + 35'($signed({first_high, 8'd0})) + 35'(second_low) + 35'($signed({second_high, 8'd0}));
    return 19'(total >>> 16);
  endfunction

  logic advance;
  logic hold;
  logic take;

  logic        stage0_valid;
  logic        stage0_last;
  logic [15:0] stage0_x;
  logic [15:0] stage0_y;

  logic               stage1_valid;
  logic               stage1_last;
  logic signed [25:0] ax_low;
  logic signed [25:0] ax_high;
  logic signed [25:0] by_low;
  logic signed [25:0] by_high;
  logic signed [25:0] dx_low;
  logic signed [25:0] dx_high;
  logic signed [25:0] ey_low;
  logic signed [25:0] ey_high;

  logic               stage2_valid;
  logic               stage2_last;
  logic signed [18:0] x_sum;
  logic signed [18:0] y_sum;

  logic       at_boundary;
  logic [4:0] frames_open;

  // pipeline control
  // all stages move together and only stop while the output is held
  assign advance = !rectified_valid || rectified_ready;
  assign hold = at_boundary && commit_pending;
  assign camera_ready = advance && !hold;
  assign take = camera_valid && camera_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      rectified_valid <= 1'b0;
    end else if (advance) begin
      stage0_valid <= take;
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
      rectified_valid <= stage2_valid;
    end
  end

  // input register
  always_ff @(posedge clk) begin
    if (take) begin
      stage0_last <= camera_data.last;
      stage0_x <= camera_data.x;
      stage0_y <= camera_data.y;
    end
  end

  // partial products
  always_ff @(posedge clk) begin
    if (advance && stage0_valid) begin
      stage1_last <= stage0_last;
      ax_low <= partial_product(coef_a, stage0_x[7:0]);
      ax_high <= partial_product(coef_a, stage0_x[15:8]);
      by_low <= partial_product(coef_b, stage0_y[7:0]);
      by_high <= partial_product(coef_b, stage0_y[15:8]);
      dx_low <= partial_product(coef_d, stage0_x[7:0]);
      dx_high <= partial_product(coef_d, stage0_x[15:8]);
      ey_low <= partial_product(coef_e, stage0_y[7:0]);
      ey_high <= partial_product(coef_e, stage0_y[15:8]);
    end
  end

  // product sums and shift
  // the low 16 bits of each sum only feed the carry into bit 16, so they
  // are not kept
  always_ff @(posedge clk) begin
    if (advance && stage1_valid) begin
      stage2_last <= stage1_last;
      x_sum <= product_sum(ax_low, ax_high, by_low, by_high);
      y_sum <= product_sum(dx_low, dx_high, ey_low, ey_high);
    end
  end

  // offsets
  always_ff @(posedge clk) begin
    if (advance && stage2_valid) begin
      rectified_data.last <= stage2_last;
      rectified_data.xr <= 21'(x_sum) + 21'(coef_c);
      rectified_data.yr <= 21'(y_sum) + 21'(coef_f);
    end
  end

  // frame boundary commit
  // frames_open counts frames taken here and not yet sent at dot_out, so at
  // zero no dot of an earlier frame can meet the new values
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_boundary <= 1'b1;
      frames_open <= 5'd0;
      commit_apply_pulse <= 1'b0;
    end else begin
      if (take) begin
        at_boundary <= camera_data.last;
      end
      frames_open <= frames_open + {4'd0, take && camera_data.last} - {4'd0, frame_sent_pulse};
      commit_apply_pulse <= hold && frames_open == 5'd0 && !commit_apply_pulse;
      // invariants hold once the reset has a known level, which a four-state start lacks
      assert (rst_n !== 1'b1 || !frame_sent_pulse || frames_open != 5'd0);
      assert (rst_n !== 1'b1 || !(take && camera_data.last) || frame_sent_pulse || frames_open != 5'd31);
    end
  end

endmodule
