// Level table of both banks, with thresholds and 7*L kept as registers.
// 7*L is stored as 7*L[0] and the bits that flip from 7*L[q-1] to 7*L[q].
module halftone_levels (
  input  logic clk,
  input  logic rst,
  input  logic        we,
  input  logic        bank,
  input  logic [4:0]  index,
  input  logic [11:0] level,
  output logic [1:0][31:1][11:0] threshold,
  output logic [1:0][14:0] base,
  output logic [1:0][31:1][14:0] flips,
  output logic [1:0][11:0] lowest,
  output logic [1:0][11:0] highest
);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [11:0] levels [32];
    logic        busy, read_valid;
    logic [4:0]  step, read_step;
    logic [11:0] read_level, previous;
    logic [12:0] gap;
    logic [14:0] current7, previous7;
    logic [31:1][11:0] bank_threshold;
    logic [31:1][14:0] bank_flips;

    assign threshold[b] = bank_threshold;
    assign flips[b] = bank_flips;

    always_ff @(posedge clk)
      if (we && bank == b[0])
        levels[index] <= level;

    // Every write to this bank restarts the sweep, so the derived values are
    // settled 34 cycles after the last write whatever the write pattern.
    always_ff @(posedge clk)
      if (rst) begin
        busy <= 1'b0;
        step <= '0;
      end else if (we && bank == b[0]) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 5'd1;
        if (step == 5'd31)
          busy <= 1'b0;
      end

    always_ff @(posedge clk) begin
      read_valid <= busy && !rst;
      read_step <= step;
      read_level <= levels[step];
    end

    assign gap = {1'b0, read_level} - {1'b0, previous} + 13'd1;
    assign current7 = {read_level, 3'b000} - {3'b000, read_level};

    always_ff @(posedge clk)
      if (read_valid) begin
        previous <= read_level;
        previous7 <= current7;
        if (read_step != 5'd0) begin
          bank_threshold[read_step] <= previous + gap[12:1];
          bank_flips[read_step] <= current7 ^ previous7;
        end
        if (read_step == 5'd0) begin
          lowest[b] <= read_level;
          base[b] <= current7;
        end
        if (read_step == 5'd31)
          highest[b] <= read_level;
      end
  end

endmodule
