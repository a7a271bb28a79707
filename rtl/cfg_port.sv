module cfg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        request_level,
  output logic        hold_write,
  output logic [11:0] hold_address,
  output logic [31:0] hold_write_data,
  input  logic        acknowledge_synced,
  input  logic [31:0] hold_read_data
);

  logic       request_seen;
  logic [2:0] idle_count;
  logic       drained;
  logic       take_request;
  logic       finish_request;
  logic       drop_request;
  logic       release_ack;
  logic       load_read_data;
  logic       hold_clk;
  logic       read_data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= cfg_req;
    end
  end

  // settle after a reset
  // The core can still finish an access that it took before this side was reset, and so
  // short an acknowledge can pass between two samples. Seven idle cycles in a row (350 ns)
  // are required before a new request is taken, several times the longest core access.
  assign drained = idle_count == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= 3'd0;
    end else if (!drained) begin
      idle_count <= acknowledge_synced ? 3'd0 : idle_count + 3'd1;
    end
  end

  // four-phase handshake
  // The request level stays up until the host has dropped cfg_req and the core still
  // acknowledges. A core reset that clears the acknowledge first leaves the request up,
  // so the core carries the access out again after the reset and acknowledges it anew.
  assign take_request = drained & request_seen & ~request_level & ~cfg_ack & ~acknowledge_synced;
  assign finish_request = request_level & ~cfg_ack & acknowledge_synced;
  assign drop_request = request_level & cfg_ack & ~request_seen & acknowledge_synced;
  assign release_ack = ~request_level & cfg_ack & ~acknowledge_synced;
  assign load_read_data = finish_request & ~hold_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_level <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      if (take_request) begin
        request_level <= 1'b1;
      end else if (drop_request) begin
        request_level <= 1'b0;
      end
      if (finish_request) begin
        cfg_ack <= 1'b1;
      end else if (release_ack) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // holding registers
  // They have no reset, so a reg reset never changes what the core side may be using.
  clock_gate u_hold_gate (
    .clk(clk),
    .enable(take_request),
    .test_enable(test_enable),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= cfg_we;
    hold_address <= cfg_addr;
    hold_write_data <= cfg_wdata;
  end

  // read data
  clock_gate u_read_data_gate (
    .clk(clk),
    .enable(load_read_data),
    .test_enable(test_enable),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= 32'd0;
    end else begin
      cfg_rdata <= hold_read_data;
    end
  end

endmodule
