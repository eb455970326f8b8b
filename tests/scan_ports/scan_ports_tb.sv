// Scan ports of asu_top, with partitions that pass each scan input straight to its scan output

module scan_ports_tb;
  logic        scan_en;
  logic        test_mode;
  logic [23:0] scan_in;
  logic [23:0] scan_out;
  int          checks;
  int          errors;

  // Every other input is left open: the scan path from the partitions to the ports has no register
  asu_top dut (
    .clk      (1'b0),
    .rst_n    (1'b0),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Chains 0 to 15 reach the ports in test mode only; chains 16 to 23 are stitched in the flow
  function automatic logic [23:0] expected_out(logic mode, logic [23:0] chain_in);
    return {8'd0, mode ? chain_in[15:0] : 16'd0};
  endfunction

  task automatic apply(logic [23:0] pattern);
    scan_in = pattern;
    #1;
    checks++;
    if (scan_out !== expected_out(test_mode, pattern)) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR test_mode=%b scan_en=%b scan_in=%h: scan_out=%h, expected %h", test_mode,
                 scan_en, pattern, scan_out, expected_out(test_mode, pattern));
      end
    end
  endtask

  initial begin
    checks = 0;
    errors = 0;
    for (int mode = 0; mode < 4; mode++) begin
      test_mode = mode[1];
      scan_en   = mode[0];
      apply(24'h000000);
      apply(24'hffffff);
      for (int bit_index = 0; bit_index < 24; bit_index++) begin
        apply(24'd1 << bit_index);
        apply(~(24'd1 << bit_index));
      end
      for (int trial = 0; trial < 64; trial++) begin
        apply(24'($urandom));
      end
    end
    $display("scan_ports: %0d checks, %0d failed", checks, errors);
    $display("%s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end
endmodule
