module dot_ingress
  import dot_id_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        dot_in_valid,
  // intensity in dot_in_data[39:32] is not used by the decoder
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0] dot_in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        dot_in_last,
  output logic        dot_in_ready,
  output logic        camera_valid,
  output camera_dot_t camera_data,
  input  logic        camera_ready,
  output logic        dot_taken_pulse,
  output logic        frame_taken_pulse
);

  localparam int DEPTH = 16;

  logic        port_valid;
  logic        port_fresh;
  camera_dot_t port_dot;
  logic        port_beat;

  camera_dot_t       fifo_entry [DEPTH];
  logic [DEPTH-1:0]  entry_write;
  logic [3:0]        write_pointer;
  logic [3:0]        read_pointer;
  logic [4:0]        fill;
  logic [4:0]        fill_next;
  logic [4:0]        fill_reserved;
  logic              fifo_read;
  logic              ready_next;

  // port register
  // the inputs load whenever dot_in_ready is high, and port_fresh marks the
  // cycle after, so no input passes more than a load-enable mux
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_fresh <= 1'b0;
    end else begin
      port_fresh <= dot_in_ready;
      if (dot_in_ready) begin
        port_valid <= dot_in_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dot_in_ready) begin
      port_dot.last <= dot_in_last;
      port_dot.y <= dot_in_data[31:16];
      port_dot.x <= dot_in_data[15:0];
    end
  end

  assign port_beat = port_valid & port_fresh;
  assign dot_taken_pulse = port_beat;
  assign frame_taken_pulse = port_beat & port_dot.last;

  // dot fifo
  // every entry loads once in 16 dots, so each has its own clock gate
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    camera_dot_t stored_dot;

    assign entry_write[entry] = port_beat & (write_pointer == 4'(entry));

    clock_gate u_gate (
      .clk(clk),
      .enable(entry_write[entry]),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_dot <= port_dot;
    end

    assign fifo_entry[entry] = stored_dot;
  end

  assign camera_data = fifo_entry[read_pointer];
  assign fifo_read = camera_valid & camera_ready;
  assign fill_next = fill + {4'd0, port_beat} - {4'd0, fifo_read};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      fill <= 5'd0;
      camera_valid <= 1'b0;
    end else begin
      if (port_beat) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (fifo_read) begin
        read_pointer <= read_pointer + 4'd1;
      end
      fill <= fill_next;
      camera_valid <= fill_next != 5'd0;
      // invariants hold once the reset has a known level, which a four-state start lacks
      assert (rst_n !== 1'b1 || !port_beat || fill < 5'(DEPTH));
    end
  end

  // input ready
  // a dot may sit in the port register and one more may arrive while ready
  // is high, so ready stays high only while both still fit
  assign fill_reserved = fill + {4'd0, port_beat} + {4'd0, dot_in_ready};
  assign ready_next = enable & (fifo_read ? fill_reserved <= 5'(DEPTH) : fill_reserved < 5'(DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dot_in_ready <= 1'b0;
    end else begin
      dot_in_ready <= ready_next;
    end
  end

endmodule
