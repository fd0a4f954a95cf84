// Level table of both banks, with the thresholds and 7*L of the bank in use.
// A load sweeps the chosen bank's 32 levels in order and writes the thresholds
// into one register set, so the mirror path never selects a bank. 7*L of each
// level leaves on the write port of the select table.
module halftone_levels (
  input  logic clk,
  input  logic rst,
  input  logic        we,
  input  logic        bank,
  input  logic [4:0]  index,
  input  logic [11:0] level,
  input  logic        load,
  input  logic        load_bank,
  output logic        ready,
  output logic [31:1][11:0] threshold,
  output logic        level7_valid,
  output logic [4:0]  level7_step,
  output logic [14:0] level7,
  output logic [11:0] lowest,
  output logic [11:0] highest
);

  logic [11:0] levels [64];

  // The entries are stored at a scrambled index, the same on both ports, so
  // that the LUT RAM's write address passes a gate: the table bus flops sit
  // right next to the RAM, and their direct route left the write address's
  // hold check within the clock skew allowance.
  function automatic logic [4:0] scramble(logic [4:0] i);
    return {i[4], i[3:0] ^ {4{i[4]}}};
  endfunction

  always_ff @(posedge clk)
    if (we)
      levels[{bank, scramble(index)}] <= level;

  // Sweep
  logic       busy, sweep_bank;
  logic [4:0] step;

  always_ff @(posedge clk)
    if (rst) begin
      busy <= 1'b0;
      step <= '0;
    end else if (load) begin
      busy <= 1'b1;
      step <= '0;
      sweep_bank <= load_bank;
    end else if (busy) begin
      step <= step + 5'd1;
      if (step == 5'd31)
        busy <= 1'b0;
    end

  logic        read_valid;
  logic [4:0]  read_step;
  logic [11:0] read_level;

  always_ff @(posedge clk) begin
    read_valid <= busy && !load && !rst;
    read_step <= step;
    read_level <= levels[{sweep_bank, scramble(step)}];
  end

  // Ready comes straight from a flop, because it feeds the lane's clock enable
  always_ff @(posedge clk)
    ready <= rst || (!load && !busy);

  // Derived values
  // A load in the middle of a sweep restarts it at step 0. Every entry is
  // written again, so nothing of the broken sweep survives.
  logic [11:0] previous;
  logic [12:0] gap;

  assign gap = {1'b0, read_level} - {1'b0, previous} + 13'd1;
  assign level7 = {read_level, 3'b000} - {3'b000, read_level};
  assign level7_valid = read_valid;
  assign level7_step = read_step;

  always_ff @(posedge clk)
    if (read_valid) begin
      previous <= read_level;
      if (read_step != 5'd0)
        threshold[read_step] <= previous + gap[12:1];
      if (read_step == 5'd0)
        lowest <= read_level;
      if (read_step == 5'd31)
        highest <= read_level;
    end

endmodule
