// ============================================================================
// tb_secded.sv : smoke test of the (72,64) SECDED pair
// ============================================================================

module tb_secded;

  logic [63:0] data, data_in, data_out;
  logic [7:0]  check, check_in;
  logic        corrected, failed;
  int          errors = 0;

  uci_secded_encode u_encode (.data(data), .check(check));
  uci_secded_decode u_decode (.data(data_in), .check(check_in), .data_out(data_out),
                              .corrected(corrected), .failed(failed));

  task automatic expect_result(input string name, input logic want_corrected,
                               input logic want_failed, input logic want_data);
    #1;
    if (corrected !== want_corrected || failed !== want_failed ||
        (want_data && data_out !== data)) begin
      if (errors < 10)
        $display("FAIL %s data %h check %h -> %h c%b f%b", name, data_in, check_in,
                 data_out, corrected, failed);
      errors++;
    end
  endtask

  initial begin
    for (int trial = 0; trial < 2000; trial++) begin
      data = {$urandom, $urandom};
      if (trial == 0) data = '0;
      if (trial == 1) data = '1;
      #1;

      // Clean word
      {data_in, check_in} = {data, check};
      expect_result("clean", 1'b0, 1'b0, 1'b1);

      // Every single-bit error
      for (int bit_index = 0; bit_index < 72; bit_index++) begin
        {check_in, data_in} = {check, data} ^ (72'd1 << bit_index);
        expect_result("single", 1'b1, 1'b0, 1'b1);
      end

      // Random double-bit errors
      for (int pair = 0; pair < 20; pair++) begin
        int first, second;
        first  = $urandom_range(71);
        second = (first + 1 + $urandom_range(70)) % 72;
        {check_in, data_in} = {check, data} ^ (72'd1 << first) ^ (72'd1 << second);
        expect_result("double", 1'b0, 1'b1, 1'b0);
      end
    end

    if (errors == 0) $display("PASS tb_secded");
    else             $display("FAIL tb_secded: %0d errors", errors);
    $finish;
  end

endmodule
