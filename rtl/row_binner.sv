module row_binner
  import dot_id_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           rectified_valid,
  input  rectified_dot_t rectified_data,
  output logic           rectified_ready,
  output logic           binned_valid,
  output binned_dot_t    binned_data,
  input  logic           binned_ready,
  output logic           count_range_pulse
);

  // the column is x[12:7] of the stored x, so only x is registered
  typedef struct packed {
    logic        dot;
    logic        frame_end;
    logic [4:0]  row;
    logic [12:0] x;
  } binned_beat_t;

  logic         in_range;
  logic         take;
  logic         keep;
  binned_beat_t beat;

  logic         spare_valid;
  binned_beat_t spare_data;
  binned_beat_t output_data;
  logic         output_load;

  // range check and fields
  // a dropped last dot leaves a beat with only frame_end set
  assign in_range = rectified_data.xr[20:16] == 5'd0 && rectified_data.yr[20:16] == 5'd0;
  assign take = rectified_valid && rectified_ready;
  assign keep = in_range || rectified_data.last;

  always_comb begin
    beat.dot = in_range;
    beat.frame_end = rectified_data.last;
    beat.row = in_range ? rectified_data.yr[15:11] : 5'd0;
    beat.x = in_range ? rectified_data.xr[15:3] : 13'd0;
  end

  // skid buffer
  // ready comes from the spare register, so the store ready never reaches
  // the rectifier in the same cycle
  assign rectified_ready = !spare_valid;
  assign output_load = !binned_valid || binned_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      binned_valid <= 1'b0;
      spare_valid <= 1'b0;
      count_range_pulse <= 1'b0;
    end else begin
      if (output_load) begin
        binned_valid <= spare_valid || (take && keep);
        spare_valid <= 1'b0;
      end else if (take && keep) begin
        spare_valid <= 1'b1;
      end
      count_range_pulse <= take && !in_range;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load && (spare_valid || take)) begin
      output_data <= spare_valid ? spare_data : beat;
    end
    if (!output_load && take) begin
      spare_data <= beat;
    end
  end

  assign binned_data.dot = output_data.dot;
  assign binned_data.frame_end = output_data.frame_end;
  assign binned_data.row = output_data.row;
  assign binned_data.column = output_data.x[12:7];
  assign binned_data.x = output_data.x;

endmodule
