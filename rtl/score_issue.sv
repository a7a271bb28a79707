module score_issue
  import dot_id_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,
  input  logic                         memory_enable,
  input  logic                         constellation_valid,
  input  constellation_t               constellation_data,
  output logic                         constellation_ready,
  input  logic signed [15:0]           disparity_max,
  input  logic                         table_request,
  input  logic                         table_write,
  input  logic [9:0]                   table_entry,
  input  logic                         table_high,
  input  logic [31:0]                  table_write_data,
  output logic                         table_done_pulse,
  output logic [31:0]                  table_read_data,
  output logic [3:0][1:0]              pattern_port0_select,
  output logic [3:0]                   pattern_port0_write,
  output logic [3:0][7:0]              pattern_port0_address,
  output logic [31:0]                  pattern_port0_write_data,
  output logic [3:0]                   pattern_port1_select,
  output logic [3:0][7:0]              pattern_port1_address,
  input  logic [3:0][1:0][31:0]        pattern_port0_read_data,
  output logic                         batch_valid,
  output logic                         batch_first,
  output logic [4:$clog2(SCORE_LANES)] batch_slot,
  output logic [12:0]                  batch_x,
  output logic [3:0][7:0]              batch_offset,
  output dot_tag_t                     batch_tag,
  output logic [7:0]                   batch_stamp,
  output logic [7:0]                   cycle_count,
  input  logic                         relax_row_free_pulse
);

  localparam int LANE_BITS = $clog2(SCORE_LANES);
  localparam int INDEX_BITS = (SCORE_BATCHES > 2) ? 2 : 1;
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(SCORE_BATCHES - 1);

  // window fences, written with the low half of slots 7 and 15
  logic [31:0][1:0]       fence_enable;
  logic [31:0][1:0]       fence_clock;
  logic [31:0][1:0][15:0] fence;
  logic [15:0]            fence_value;
  logic                   table_cycle;
  logic                   fence_write;

  assign fence_value = table_write_data[26] ? table_write_data[15:0] : 16'hFFFF;
  // a fence loads only with the macro write, which memory_enable blocks in test mode and at reset entry
  assign fence_write = memory_enable & table_cycle & table_write & ~table_high & ~table_entry[4] & (table_entry[2:0] == 3'd7);

  for (genvar row = 0; row < 32; row++) begin : g_fence_row
    for (genvar half = 0; half < 2; half++) begin : g_fence
      assign fence_enable[row][half] = fence_write & (table_entry[9:5] == 5'(row)) & (table_entry[3] == 1'(half));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (fence_enable[row][half]),
        .test_enable (test_enable),
        .gated_clk   (fence_clock[row][half])
      );

      logic [15:0] value;

      always_ff @(posedge fence_clock[row][half]) begin
        value <= fence_value;
      end

      assign fence[row][half] = value;
    end
  end

  // window start of the presented dot
  logic signed [17:0] window_lower;
  logic [15:0]        fence_low;
  logic [15:0]        fence_high;
  logic               above_low;
  logic               above_high;

  assign fence_low = fence[constellation_data.tag.row][0];
  assign fence_high = fence[constellation_data.tag.row][1];
  assign window_lower = $signed({2'b00, constellation_data.x, 3'b000}) - 18'(disparity_max);
  assign above_low = window_lower > $signed({2'b00, fence_low});
  assign above_high = window_lower > $signed({2'b00, fence_high});

  // issue control
  logic                  issue_busy;
  logic                  issue_last;
  logic [INDEX_BITS-1:0] issue_index;
  logic [4:LANE_BITS]    window_group;
  logic [4:LANE_BITS]    issue_group;
  logic [4:LANE_BITS]    next_group;
  logic [2:0]            window_address;
  logic [2:0]            next_address;
  logic                  issue_free;
  logic                  issue_continue;
  logic                  table_start;
  logic                  table_served;
  logic                  row_start;
  logic [1:0]            credits;
  logic                  credit_ready;
  logic                  accept;

  assign issue_free = ~issue_busy | issue_last;
  assign issue_continue = issue_busy & ~issue_last;
  assign table_start = issue_free & table_request & ~table_served;
  assign credit_ready = ~row_start | (credits != 2'd0);
  assign constellation_ready = issue_free & ~table_start & credit_ready;
  assign accept = constellation_valid & constellation_ready;
  assign next_group = issue_group + 1'b1;

  // slot of the batch's first lane, and its macro address below the row
  if (SCORE_LANES == 8) begin : g_eight_lanes
    assign window_group = {above_high, above_low & ~above_high};
    assign window_address = {window_group, 1'b0};
    assign next_address = {next_group, 1'b0};
  end else begin : g_four_lanes
    assign window_group = {above_high, above_low & ~above_high, 1'b0};
    assign window_address = window_group;
    assign next_address = next_group;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_busy <= 1'b0;
      issue_last <= 1'b0;
    end else if (accept) begin
      issue_busy <= 1'b1;
      issue_last <= ~constellation_data.tag.dot;
    end else if (issue_continue) begin
      issue_last <= (issue_index + 1'b1) == LAST_INDEX;
    end else begin
      issue_busy <= 1'b0;
      issue_last <= 1'b0;
    end
  end

  // dot under issue
  dot_tag_t        dot_tag;
  logic [12:0]     dot_x;
  logic [3:0][7:0] dot_offset;
  logic [7:0]      dot_stamp;

  always_ff @(posedge clk) begin
    if (accept) begin
      dot_tag <= constellation_data.tag;
      dot_x <= constellation_data.x;
      dot_offset <= constellation_data.offset;
      dot_stamp <= cycle_count;
      issue_index <= '0;
      issue_group <= window_group;
    end else if (issue_continue) begin
      issue_index <= issue_index + 1'b1;
      issue_group <= next_group;
    end
  end

  // row credits of relaxation, three slots at most
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_start <= 1'b1;
      credits <= 2'd3;
    end else begin
      if (accept) begin
        row_start <= constellation_data.tag.row_last;
      end
      credits <= credits - 2'(accept & row_start) + 2'(relax_row_free_pulse);
      // invariants hold once the reset has a known level, which a four-state start lacks
      assert (rst_n !== 1'b1 || !(relax_row_free_pulse && credits == 2'd3 && !(accept && row_start)));
      assert (rst_n !== 1'b1 || !(accept && row_start && credits == 2'd0));
    end
  end

  // table access sequence
  logic table_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_served <= 1'b0;
      table_cycle <= 1'b0;
      table_wait <= 1'b0;
      table_done_pulse <= 1'b0;
    end else begin
      table_served <= table_request & (table_served | table_start);
      table_cycle <= table_start;
      table_wait <= table_cycle;
      table_done_pulse <= table_wait;
    end
  end

  assign table_read_data = pattern_port0_read_data[table_entry[1:0]][table_high];
  assign pattern_port0_write_data = table_write_data;

  // macro port 0, registered next to the issue state
  logic [3:0][1:0] port0_select;
  logic            port0_write;
  logic [7:0]      port0_address;
  logic [3:0][1:0] table_select;

  for (genvar bank = 0; bank < 4; bank++) begin : g_table_select
    for (genvar half = 0; half < 2; half++) begin : g_half
      assign table_select[bank][half] = table_start & (table_entry[1:0] == 2'(bank)) & (table_high == 1'(half));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port0_select <= '0;
      port0_write <= 1'b0;
    end else if (accept) begin
      port0_select <= {8{constellation_data.tag.dot}};
      port0_write <= 1'b0;
    end else if (issue_continue) begin
      port0_select <= '1;
      port0_write <= 1'b0;
    end else begin
      port0_select <= table_select;
      port0_write <= table_start & table_write;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      port0_address <= {constellation_data.tag.row, window_address};
    end else if (issue_continue) begin
      port0_address <= {dot_tag.row, next_address};
    end else if (table_start) begin
      port0_address <= {table_entry[9:5], table_entry[4:2]};
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_port0
    assign pattern_port0_select[bank] = port0_select[bank];
    assign pattern_port0_write[bank] = port0_write;
    assign pattern_port0_address[bank] = port0_address;
  end

  // macro port 1 reads the next four slots of the batch, one address above port 0
  if (SCORE_LANES == 8) begin : g_port1
    logic port1_select;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port1_select <= 1'b0;
      end else begin
        port1_select <= (accept & constellation_data.tag.dot) | issue_continue;
      end
    end

    assign pattern_port1_select = {4{port1_select}};
    assign pattern_port1_address = {4{port0_address[7:1], 1'b1}};
  end else begin : g_no_port1
    assign pattern_port1_select = '0;
    assign pattern_port1_address = '0;
  end

  // lane control, two cycles behind the address
  logic               delay_valid;
  logic               delay_first;
  logic [4:LANE_BITS] delay_group;
  dot_tag_t           delay_tag;
  logic [7:0]         delay_stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= 1'b0;
      batch_valid <= 1'b0;
    end else begin
      delay_valid <= issue_busy;
      batch_valid <= delay_valid;
    end
  end

  always_ff @(posedge clk) begin
    delay_first <= issue_index == '0;
    delay_group <= issue_group;
    delay_tag <= dot_tag;
    delay_stamp <= dot_stamp;
    batch_first <= delay_first;
    batch_slot <= delay_group;
    batch_tag <= delay_tag;
    batch_stamp <= delay_stamp;
  end

  // a dot stays under issue for a second cycle, so the lane copy is taken then
  always_ff @(posedge clk) begin
    if (delay_valid & delay_first) begin
      batch_x <= dot_x;
      batch_offset <= dot_offset;
    end
  end

  // free-running cycle count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 8'd0;
    end else begin
      cycle_count <= cycle_count + 8'd1;
    end
  end

endmodule
