module counter_hold_top
  import dot_id_pkg::*;
(
  // every input is free at every step, clk included
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [11:0] access_address,
  input  logic [31:0] access_write_data,
  input  logic        commit_apply_pulse,
  input  logic        table_done_pulse,
  input  logic [31:0] table_read_data,
  input  logic        count_range_pulse,
  input  logic        count_late_pulse,
  input  logic        count_full_pulse,
  input  logic        count_unscored_pulse,
  input  logic        count_dot_pulse,
  input  logic        count_frame_pulse,
  input  logic        latency_valid_pulse,
  input  logic [7:0]  latency,
  input  logic        dot_taken_pulse,
  input  logic        frame_taken_pulse,
  input  logic        frame_sent_pulse
);

  localparam int COUNTERS = 6;

  /* verilator lint_off PINCONNECTEMPTY */
  cfg_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done_pulse(),
    .access_read_data(),
    .enable(),
    .coef_a(),
    .coef_b(),
    .coef_d(),
    .coef_e(),
    .coef_c(),
    .coef_f(),
    .disparity_min(),
    .disparity_max(),
    .support_tolerance(),
    .confidence_min(),
    .commit_pending(),
    .commit_apply_pulse(commit_apply_pulse),
    .table_request(),
    .table_write(),
    .table_entry(),
    .table_high(),
    .table_write_data(),
    .table_done_pulse(table_done_pulse),
    .table_read_data(table_read_data),
    .count_range_pulse(count_range_pulse),
    .count_late_pulse(count_late_pulse),
    .count_full_pulse(count_full_pulse),
    .count_unscored_pulse(count_unscored_pulse),
    .count_dot_pulse(count_dot_pulse),
    .count_frame_pulse(count_frame_pulse),
    .latency_valid_pulse(latency_valid_pulse),
    .latency(latency),
    .dot_taken_pulse(dot_taken_pulse),
    .frame_taken_pulse(frame_taken_pulse),
    .frame_sent_pulse(frame_sent_pulse)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // reset until the first edge of clk, then never again
  // A later reset only returns the counters to 0, a state already reachable, so it
  // adds no state to check.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (started) begin
      assume (rst_n);
    end else begin
      assume (!rst_n);
    end
  end

  // the table port answers only a request
  always_comb begin
    assume (!table_done_pulse || u_regs.table_request);
  end

  // events and clears by address
  logic [COUNTERS-1:0][11:0] counter_address;
  logic [COUNTERS-1:0]       event_pulse;
  logic [COUNTERS-1:0]       clear;
  logic [COUNTERS-1:0][15:0] count;

  assign counter_address = {ADDR_COUNT_FRAMES, ADDR_COUNT_DOTS_OUT, ADDR_COUNT_UNSCORED,
                            ADDR_COUNT_FULL, ADDR_COUNT_LATE, ADDR_COUNT_RANGE};
  assign event_pulse = {count_frame_pulse, count_dot_pulse, count_unscored_pulse,
                        count_full_pulse, count_late_pulse, count_range_pulse};

  // A held access acts only in its first cycle, which register_done marks.
  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      clear[i] = access_valid && access_write && !u_regs.register_done
                 && access_address == counter_address[i];
      count[i] = u_regs.counter[i];
    end
  end

  // values at the last edge of clk
  logic                      sampled;
  logic [COUNTERS-1:0]       last_event;
  logic [COUNTERS-1:0]       last_clear;
  logic [COUNTERS-1:0][15:0] last_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled <= 1'b0;
    end else begin
      sampled <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    last_event <= event_pulse;
    last_clear <= clear;
    last_count <= count;
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_check
    always_comb begin
      if (rst_n && sampled) begin
        if (last_clear[i]) begin
          clear_zero: assert (count[i] == 16'd0);
        end else if (last_count[i] == 16'hFFFF) begin
          full_hold: assert (count[i] == 16'hFFFF);
        end else if (last_event[i]) begin
          event_step: assert (count[i] == last_count[i] + 16'd1);
        end else begin
          idle_hold: assert (count[i] == last_count[i]);
        end

        // the cover task shows counting and a clear that meets an event
        counted: cover (!last_clear[i] && count[i] == 16'd2);
        cleared: cover (last_clear[i] && last_event[i] && last_count[i] != 16'd0);
      end
    end
  end

endmodule
