module cfg_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_enable,
  input  logic        request_level,
  output logic        acknowledge_synced,
  output logic [31:0] hold_read_data,
  input  logic        access_write,
  output logic        access_valid,
  input  logic        access_done_pulse,
  input  logic [31:0] access_read_data
);

  logic request_synced;
  logic acknowledge_level;
  logic load_read_data;
  logic read_data_clk;

  sync_2ff u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .data_in(request_level),
    .data_out(request_synced)
  );

  sync_2ff u_acknowledge_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .data_in(acknowledge_level),
    .data_out(acknowledge_synced)
  );

  // core side handshake
  // A request level that is still high after a core reset starts the access again.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_valid <= 1'b0;
      acknowledge_level <= 1'b0;
    end else begin
      if (access_valid) begin
        access_valid <= ~access_done_pulse;
      end else begin
        access_valid <= request_synced & ~acknowledge_level;
      end
      if (acknowledge_level) begin
        acknowledge_level <= request_synced;
      end else begin
        acknowledge_level <= access_valid & access_done_pulse;
      end
      // invariants hold once the reset has a known level, which a four-state start lacks
      assert (core_rst_n !== 1'b1 || !(access_valid && acknowledge_level));
    end
  end

  // read data holding register
  // It has no reset, so a core reset never changes data that the reg side may be sampling.
  assign load_read_data = access_valid & access_done_pulse & ~access_write;

  clock_gate u_read_data_gate (
    .clk(core_clk),
    .enable(load_read_data),
    .test_enable(test_enable),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    hold_read_data <= access_read_data;
  end

endmodule
