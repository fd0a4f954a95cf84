// Four-state smoke test: no unknown out_valid after reset, no unknown code
module tb_four_state;
  import slm_pkg::*;

  logic clk = 0, rst = 1, ce = 1, in_valid = 0, in_first_row = 0, in_bank = 0, tbl_we = 0;
  logic load = 0, load_bank = 0, ready;
  logic [11:0] in_dose = '0;
  logic [6:0] in_col = '0;
  table_write_t tbl;
  logic out_valid;
  logic [4:0] out_code;
  int codes = 0, unknown = 0;

  dose_halftone dut (.*);

  always #5 clk = ~clk;

  always @(posedge clk)
    if (!rst && (out_valid === 1'bx || (out_valid && ce && $isunknown(out_code))))
      unknown++;
    else if (!rst && out_valid && ce)
      codes++;

  task automatic write_table(table_e sel, int addr, int data);
    @(negedge clk);
    tbl_we = 1;
    tbl = {sel, 1'b0, 10'(addr), 16'(data)};
    @(negedge clk);
    tbl_we = 0;
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst = 0;
    for (int c = 0; c < 128; c++) begin
      write_table(TBL_GAIN, c, 16384);
      write_table(TBL_OFFSET, c, c - 64);
    end
    for (int q = 0; q < 32; q++)
      write_table(TBL_LEVEL, q, 10 + 130 * q);
    @(negedge clk);
    load = 1;
    @(negedge clk);
    load = 0;
    while (ready !== 1'b1) @(negedge clk);

    for (int r = 0; r < 3; r++)
      for (int j = 0; j < 128; j++) begin
        @(negedge clk);
        in_valid = 1;
        in_col = 7'(j);
        in_first_row = r == 0;
        in_dose = 12'((j * 37 + r * 501) % 4096);
        ce = (j % 9) != 4;
        if (!ce) begin
          @(negedge clk);
          ce = 1;
        end
      end
    @(negedge clk);
    in_valid = 0;
    repeat (40) @(negedge clk);

    if (unknown != 0 || codes != 384) begin
      $display("FAIL: %0d codes, %0d unknown", codes, unknown);
      $fatal(1);
    end
    $display("PASS: %0d codes, no unknown output after reset", codes);
    $finish;
  end
endmodule
