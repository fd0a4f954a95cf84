// Exhaustive check of the 8b/10b decoder against the testbench encoder
module tb_rx_dec8b10b;
  import rx_tb_pkg::*;

  logic       clk, rst = 1'b1;
  logic       restart = 1'b0, in_valid = 1'b0;
  logic [9:0] in_symbol = '0;
  logic       out_valid, out_k, code_error, disparity_error;
  logic [7:0] out_data;

  rx_dec8b10b dut (.*);

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  int errors = 0;

  // what the encoder sends from each disparity: bit 9 valid, bit 8 k, data
  logic [9:0] sent [2][1024];

  task automatic apply(logic [9:0] symbol);
    in_valid  = 1'b1;
    in_symbol = symbol;
    @(negedge clk);
    in_valid  = 1'b0;
  endtask

  task automatic forget_disparity();
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
  endtask

  initial begin
    bit rd;
    logic [9:0] symbol;
    int accepted;

    accepted = 0;
    foreach (sent[d, s]) sent[d][s] = '0;
    for (int k = 0; k < 2; k++)
      for (int value = 0; value < 256; value++) begin
        if (k == 1 && !is_k_code(8'(value))) continue;
        for (int d = 0; d < 2; d++) begin
          rd = d[0];
          symbol = encode(8'(value), k[0], rd);
          if (sent[d][symbol][9]) begin
            errors++;
            $display("ERROR encoder sends %h for two values", symbol);
          end
          sent[d][symbol] = {1'b1, k[0], 8'(value)};
        end
      end

    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    // set the disparity with a comma, then decode every 10-bit pattern
    for (int d = 0; d < 2; d++)
      for (int s = 0; s < 1024; s++) begin
        rd = 1'b0;
        forget_disparity();
        apply(encode(K28_5, 1'b1, rd));
        if (d == 0) apply(encode(K28_5, 1'b1, rd));
        apply(10'(s));
        if (sent[d][s][9]) begin
          accepted++;
          if (code_error || disparity_error || out_k != sent[d][s][8] || out_data != sent[d][s][7:0]) begin
            errors++;
            $display("ERROR rd%0d symbol %h: got k %0d data %h code %0d disp %0d, sent k %0d data %h",
                     d, s, out_k, out_data, code_error, disparity_error, sent[d][s][8], sent[d][s][7:0]);
          end
        end else if (!code_error && !disparity_error) begin
          errors++;
          $display("ERROR rd%0d symbol %h accepted as k %0d data %h", d, s, out_k, out_data);
        end
      end

    $display("%0d symbols accepted over both disparities", accepted);
    if (errors == 0) $display("PASS tb_rx_dec8b10b");
    else             $display("FAIL tb_rx_dec8b10b with %0d errors", errors);
    $finish;
  end

endmodule
