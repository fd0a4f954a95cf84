// Multi-flop synchronizer
module sync_bit #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* async_reg = "true" *) logic [WIDTH-1:0] meta [STAGES-1];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int stage = 0; stage < STAGES - 1; stage++) meta[stage] <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      meta[0] <= d;
      for (int stage = 1; stage < STAGES - 1; stage++) meta[stage] <= meta[stage-1];
      q <= meta[STAGES-2];
    end

endmodule
