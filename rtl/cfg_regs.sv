module cfg_regs
  import dot_id_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               access_valid,
  input  logic               access_write,
  input  logic [11:0]        access_address,
  input  logic [31:0]        access_write_data,
  output logic               access_done_pulse,
  output logic [31:0]        access_read_data,
  output logic               enable,
  output logic signed [17:0] coef_a,
  output logic signed [17:0] coef_b,
  output logic signed [17:0] coef_d,
  output logic signed [17:0] coef_e,
  output logic signed [19:0] coef_c,
  output logic signed [19:0] coef_f,
  output logic signed [15:0] disparity_min,
  output logic signed [15:0] disparity_max,
  output logic [15:0]        support_tolerance,
  output logic [3:0]         confidence_min,
  output logic               commit_pending,
  input  logic               commit_apply_pulse,
  output logic               table_request,
  output logic               table_write,
  output logic [9:0]         table_entry,
  output logic               table_high,
  output logic [31:0]        table_write_data,
  input  logic               table_done_pulse,
  input  logic [31:0]        table_read_data,
  input  logic               count_range_pulse,
  input  logic               count_late_pulse,
  input  logic               count_full_pulse,
  input  logic               count_unscored_pulse,
  input  logic               count_dot_pulse,
  input  logic               count_frame_pulse,
  input  logic               latency_valid_pulse,
  input  logic [7:0]         latency,
  input  logic               dot_taken_pulse,
  input  logic               frame_taken_pulse,
  input  logic               frame_sent_pulse
);

  localparam int COUNTERS = 6;

  logic        table_access;
  logic        register_done;
  logic        register_access;
  logic        write_strobe;
  logic        table_done;
  logic [31:0] register_read_data;

  // register accesses
  // Every access is held until done. A register access acts in its first cycle and reports
  // done from a flop in the next, a table access waits for the pattern table port.
  assign table_access = access_address[11];
  assign register_access = access_valid & ~table_access & ~register_done;
  assign write_strobe = register_access & access_write;
  assign table_done = table_request & table_done_pulse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_done <= 1'b0;
    end else begin
      register_done <= register_access;
    end
  end

  assign access_done_pulse = table_access ? table_done : register_done;
  assign access_read_data = table_access ? table_read_data : register_read_data;

  // write decode
  logic write_control;
  logic write_status;
  logic write_coef_a;
  logic write_coef_b;
  logic write_coef_c;
  logic write_coef_d;
  logic write_coef_e;
  logic write_coef_f;
  logic write_disparity_min;
  logic write_disparity_max;
  logic write_support_tolerance;
  logic write_confidence_min;
  logic write_latency;
  logic shadow_write;
  logic [COUNTERS-1:0] write_counter;

  assign write_control = write_strobe & (access_address == ADDR_CONTROL);
  assign write_status = write_strobe & (access_address == ADDR_STATUS);
  assign write_coef_a = write_strobe & (access_address == ADDR_COEF_A);
  assign write_coef_b = write_strobe & (access_address == ADDR_COEF_B);
  assign write_coef_c = write_strobe & (access_address == ADDR_COEF_C);
  assign write_coef_d = write_strobe & (access_address == ADDR_COEF_D);
  assign write_coef_e = write_strobe & (access_address == ADDR_COEF_E);
  assign write_coef_f = write_strobe & (access_address == ADDR_COEF_F);
  assign write_disparity_min = write_strobe & (access_address == ADDR_DISP_MIN);
  assign write_disparity_max = write_strobe & (access_address == ADDR_DISP_MAX);
  assign write_support_tolerance = write_strobe & (access_address == ADDR_SUPPORT_TOL);
  assign write_confidence_min = write_strobe & (access_address == ADDR_CONF_MIN);
  assign write_counter[0] = write_strobe & (access_address == ADDR_COUNT_RANGE);
  assign write_counter[1] = write_strobe & (access_address == ADDR_COUNT_LATE);
  assign write_counter[2] = write_strobe & (access_address == ADDR_COUNT_FULL);
  assign write_counter[3] = write_strobe & (access_address == ADDR_COUNT_UNSCORED);
  assign write_counter[4] = write_strobe & (access_address == ADDR_COUNT_DOTS_OUT);
  assign write_counter[5] = write_strobe & (access_address == ADDR_COUNT_FRAMES);
  assign write_latency = write_strobe & (access_address == ADDR_SCORE_LATENCY);

  assign shadow_write = write_coef_a
                      | write_coef_b
                      | write_coef_c
                      | write_coef_d
                      | write_coef_e
                      | write_coef_f
                      | write_disparity_min
                      | write_disparity_max
                      | write_support_tolerance
                      | write_confidence_min;

  // control and commit
  // A shadow write in the cycle of the apply wins, so a partly written set never takes
  // effect. An apply while nothing is pending copies nothing.
  logic apply;
  logic table_write_live;

  assign apply = commit_apply_pulse & commit_pending & ~shadow_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      commit_pending <= 1'b0;
      table_write_live <= 1'b0;
    end else begin
      if (write_control) begin
        enable <= access_write_data[0];
      end
      if (write_control & access_write_data[1]) begin
        commit_pending <= 1'b1;
      end else if (shadow_write | apply) begin
        commit_pending <= 1'b0;
      end
      if (table_done & table_write & enable) begin
        table_write_live <= 1'b1;
      end else if (write_status & access_write_data[0]) begin
        table_write_live <= 1'b0;
      end
    end
  end

  // shadow registers
  logic [17:0] shadow_coef_a;
  logic [17:0] shadow_coef_b;
  logic [19:0] shadow_coef_c;
  logic [17:0] shadow_coef_d;
  logic [17:0] shadow_coef_e;
  logic [19:0] shadow_coef_f;
  logic [15:0] shadow_disparity_min;
  logic [15:0] shadow_disparity_max;
  logic [15:0] shadow_support_tolerance;
  logic [3:0]  shadow_confidence_min;
  logic [9:0]  shadow_clk;

  clock_gate u_coef_a_gate (
    .clk(clk),
    .enable(write_coef_a),
    .test_enable(test_enable),
    .gated_clk(shadow_clk[0])
  );

  clock_gate u_coef_b_gate (
    .clk(clk),
    .enable(write_coef_b),
    .test_enable(test_enable),
    .gated_clk(shadow_clk[1])
  );

  clock_gate u_coef_c_gate (
    .clk(clk),
    .enable(write_coef_c),
    .test_enable(test_enable),
    .gated_clk(shadow_clk[2])
  );

  clock_gate u_coef_d_gate (
    .clk(clk),
    .enable(write_coef_d),
    .test_enable(test_enable),
    .gated_clk(shadow_clk[3])
  );

  clock_gate u_coef_e_gate (
    .clk(clk),
    .enable(write_coef_e),
    .test_enable(test_enable),
    .gated_clk(shadow_clk[4])
  );

  clock_gate u_coef_f_gate (
    .clk(clk),
    .enable(write_coef_f),
    .test_enable(test_enable),
    .gated_clk(shadow_clk[5])
  );

  clock_gate u_disparity_min_gate (
    .clk(clk),
    .enable(write_disparity_min),
    .test_enable(test_enable),
    .gated_clk(shadow_clk[6])
  );

  clock_gate u_disparity_max_gate (
    .clk(clk),
    .enable(write_disparity_max),
    .test_enable(test_enable),
    .gated_clk(shadow_clk[7])
  );

  clock_gate u_support_tolerance_gate (
    .clk(clk),
    .enable(write_support_tolerance),
    .test_enable(test_enable),
    .gated_clk(shadow_clk[8])
  );

  clock_gate u_confidence_min_gate (
    .clk(clk),
    .enable(write_confidence_min),
    .test_enable(test_enable),
    .gated_clk(shadow_clk[9])
  );

  always_ff @(posedge shadow_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_coef_a <= 18'h10000;
    end else begin
      shadow_coef_a <= access_write_data[17:0];
    end
  end

  always_ff @(posedge shadow_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_coef_b <= 18'h00000;
    end else begin
      shadow_coef_b <= access_write_data[17:0];
    end
  end

  always_ff @(posedge shadow_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_coef_c <= 20'h00000;
    end else begin
      shadow_coef_c <= access_write_data[19:0];
    end
  end

  always_ff @(posedge shadow_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_coef_d <= 18'h00000;
    end else begin
      shadow_coef_d <= access_write_data[17:0];
    end
  end

  always_ff @(posedge shadow_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_coef_e <= 18'h10000;
    end else begin
      shadow_coef_e <= access_write_data[17:0];
    end
  end

  always_ff @(posedge shadow_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_coef_f <= 20'h00000;
    end else begin
      shadow_coef_f <= access_write_data[19:0];
    end
  end

  always_ff @(posedge shadow_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_disparity_min <= 16'h0000;
    end else begin
      shadow_disparity_min <= access_write_data[15:0];
    end
  end

  always_ff @(posedge shadow_clk[7] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_disparity_max <= 16'h7FFF;
    end else begin
      shadow_disparity_max <= access_write_data[15:0];
    end
  end

  always_ff @(posedge shadow_clk[8] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_support_tolerance <= 16'h0040;
    end else begin
      shadow_support_tolerance <= access_write_data[15:0];
    end
  end

  always_ff @(posedge shadow_clk[9] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_confidence_min <= 4'h0;
    end else begin
      shadow_confidence_min <= access_write_data[3:0];
    end
  end

  // active copies
  logic active_clk;

  clock_gate u_active_gate (
    .clk(clk),
    .enable(apply),
    .test_enable(test_enable),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_a <= 18'sh10000;
      coef_b <= 18'sh00000;
      coef_c <= 20'sh00000;
      coef_d <= 18'sh00000;
      coef_e <= 18'sh10000;
      coef_f <= 20'sh00000;
      disparity_min <= 16'sh0000;
      disparity_max <= 16'sh7FFF;
      support_tolerance <= 16'h0040;
      confidence_min <= 4'h0;
    end else begin
      coef_a <= shadow_coef_a;
      coef_b <= shadow_coef_b;
      coef_c <= shadow_coef_c;
      coef_d <= shadow_coef_d;
      coef_e <= shadow_coef_e;
      coef_f <= shadow_coef_f;
      disparity_min <= shadow_disparity_min;
      disparity_max <= shadow_disparity_max;
      support_tolerance <= shadow_support_tolerance;
      confidence_min <= shadow_confidence_min;
    end
  end

  // event counters
  // A write clears a counter. An event in the same cycle as the clear is not counted.
  logic [COUNTERS-1:0]       count_pulse;
  logic [COUNTERS-1:0][15:0] counter;
  logic [COUNTERS-1:0]       counter_clk;

  assign count_pulse = {count_frame_pulse,
                        count_dot_pulse,
                        count_unscored_pulse,
                        count_full_pulse,
                        count_late_pulse,
                        count_range_pulse};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    clock_gate u_gate (
      .clk(clk),
      .enable(count_pulse[index] | write_counter[index]),
      .test_enable(test_enable),
      .gated_clk(counter_clk[index])
    );

    always_ff @(posedge counter_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        counter[index] <= 16'd0;
      end else if (write_counter[index]) begin
        counter[index] <= 16'd0;
      end else begin
        counter[index] <= counter[index] + 16'd1;
      end
    end
  end

  // scoring latency, last and largest
  logic [7:0] latency_last;
  logic [7:0] latency_max;
  logic       latency_clk;

  clock_gate u_latency_gate (
    .clk(clk),
    .enable(latency_valid_pulse | write_latency),
    .test_enable(test_enable),
    .gated_clk(latency_clk)
  );

  always_ff @(posedge latency_clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_last <= 8'd0;
      latency_max <= 8'd0;
    end else if (write_latency) begin
      latency_last <= 8'd0;
      latency_max <= 8'd0;
    end else begin
      latency_last <= latency;
      if (latency > latency_max) begin
        latency_max <= latency;
      end
    end
  end

  // idle tracking
  // At most a few dozen frame ends can be inside the decoder at once, so six bits never wrap
  // onto zero.
  logic       frame_open;
  logic [5:0] frames_in_flight;
  logic       idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      frames_in_flight <= 6'd0;
    end else begin
      if (frame_taken_pulse) begin
        frame_open <= 1'b0;
      end else if (dot_taken_pulse) begin
        frame_open <= 1'b1;
      end
      if (frame_taken_pulse & ~frame_sent_pulse) begin
        frames_in_flight <= frames_in_flight + 6'd1;
      end else if (frame_sent_pulse & ~frame_taken_pulse) begin
        frames_in_flight <= frames_in_flight - 6'd1;
      end
    end
  end

  assign idle = ~frame_open & (frames_in_flight == 6'd0);

  // read mux
  always_comb begin
    case (access_address)
      ADDR_VERSION: register_read_data = VERSION;
      ADDR_CONTROL: register_read_data = {30'd0, commit_pending, enable};
      ADDR_STATUS: register_read_data = {29'd0, idle, commit_pending, table_write_live};
      ADDR_COEF_A: register_read_data = {14'd0, shadow_coef_a};
      ADDR_COEF_B: register_read_data = {14'd0, shadow_coef_b};
      ADDR_COEF_C: register_read_data = {12'd0, shadow_coef_c};
      ADDR_COEF_D: register_read_data = {14'd0, shadow_coef_d};
      ADDR_COEF_E: register_read_data = {14'd0, shadow_coef_e};
      ADDR_COEF_F: register_read_data = {12'd0, shadow_coef_f};
      ADDR_DISP_MIN: register_read_data = {16'd0, shadow_disparity_min};
      ADDR_DISP_MAX: register_read_data = {16'd0, shadow_disparity_max};
      ADDR_SUPPORT_TOL: register_read_data = {16'd0, shadow_support_tolerance};
      ADDR_CONF_MIN: register_read_data = {28'd0, shadow_confidence_min};
      ADDR_COUNT_RANGE: register_read_data = {16'd0, counter[0]};
      ADDR_COUNT_LATE: register_read_data = {16'd0, counter[1]};
      ADDR_COUNT_FULL: register_read_data = {16'd0, counter[2]};
      ADDR_COUNT_UNSCORED: register_read_data = {16'd0, counter[3]};
      ADDR_COUNT_DOTS_OUT: register_read_data = {16'd0, counter[4]};
      ADDR_COUNT_FRAMES: register_read_data = {16'd0, counter[5]};
      ADDR_SCORE_LATENCY: register_read_data = {16'd0, latency_max, latency_last};
      default: register_read_data = 32'd0;
    endcase
  end

  // pattern table port
  // Entry and half come straight from the held word address (0x800 + 2e + half).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_request <= 1'b0;
    end else begin
      if (table_request) begin
        table_request <= ~table_done_pulse;
      end else begin
        table_request <= access_valid & table_access;
      end
      // invariants hold once the reset has a known level, which a four-state start lacks
      assert (rst_n !== 1'b1 || !table_done_pulse || table_request);
    end
  end

  assign table_write = access_write;
  assign table_entry = access_address[10:1];
  assign table_high = access_address[0];
  assign table_write_data = access_write_data;

endmodule
