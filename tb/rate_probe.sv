module rate_probe;

  dot_id_decoder_tb bench ();

  longint unsigned cycle;

  initial begin
    cycle = 0;
  end

  // scoring, relaxation, builder and egress events, one line each
  always @(posedge bench.dut.core_clk) begin
    cycle <= cycle + 1;
    if (bench.dut.constellation_valid && bench.dut.constellation_ready) begin
      $display("PROBE %0d accept %0d %0d", cycle, bench.dut.constellation_data.tag.row,
               bench.dut.constellation_data.tag.dot);
    end
    if (bench.dut.constellation_valid && !bench.dut.u_issue.credit_ready) begin
      $display("PROBE %0d credit_wait %0d", cycle, bench.dut.constellation_data.tag.row);
    end
    if (bench.dut.row_free_pulse) begin
      $display("PROBE %0d credit", cycle);
    end
    if (bench.dut.writeback_valid && bench.dut.writeback_ready) begin
      $display("PROBE %0d writeback %0d", cycle, bench.dut.writeback_data.row);
    end
    if (bench.dut.writeback_valid && !bench.dut.writeback_ready) begin
      $display("PROBE %0d writeback_wait %0d", cycle, bench.dut.writeback_data.row);
    end
    if (bench.dut.binned_valid && bench.dut.binned_ready && bench.dut.binned_data.dot) begin
      $display("PROBE %0d take %0d", cycle, bench.dut.binned_data.row);
    end
    if (bench.dut.build_request && bench.dut.build_granted) begin
      $display("PROBE %0d load %0d", cycle, bench.dut.build_row);
    end
    if (bench.dut.u_store.placed_valid) begin
      $display("PROBE %0d store %0d %0d", cycle, bench.dut.u_store.placed_row, bench.dut.u_store.placed_macro);
    end
    if (bench.dut.dot_out_valid && bench.dut.dot_out_ready && !bench.dut.dot_out_data[47]) begin
      $display("PROBE %0d out %0d", cycle, bench.dut.dot_out_data[17:13]);
    end
  end

endmodule
