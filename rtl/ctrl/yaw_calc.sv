// Frame values of the stage yaw.
// DC = (YAW*COS) >> 24 and DS = (YAW*SIN) >> 24 are formed together by shift
// and add, one bit of YAW a cycle from the least significant end, so no
// multiplier is used. Two more cycles give COS_k, SIN_k, X0_k and YB_k, which
// hold until the next start. A start while busy begins again.
module yaw_calc (
  input  logic               clk,
  input  logic               rst,

  input  logic               start,
  input  logic signed [15:0] yaw,
  input  logic signed [31:0] cos_t,
  input  logic signed [31:0] sin_t,
  input  logic signed [39:0] x0,
  input  logic signed [39:0] ybase,

  output logic               busy,
  output logic               done,
  output logic signed [31:0] cos_k,
  output logic signed [31:0] sin_k,
  output logic signed [39:0] x0_k,
  output logic signed [39:0] yb_k
);

  // Widths follow the limits that the commit check enforces (COS within
  // 16,776,376..2^24, abs(SIN) <= 167,772, abs(YAW) <= 16,777). A bank outside
  // them is sent dark, so its frame values are never used.
  localparam int COS_BITS = 26;
  localparam int SIN_BITS = 19;

  logic        [15:0]          yaw_bits;
  logic signed [COS_BITS-1:0]  cos_q;
  logic signed [SIN_BITS-1:0]  sin_q;
  logic signed [39:0]          x0_q, ybase_q;
  logic signed [COS_BITS+1:0]  acc_cos;
  logic signed [SIN_BITS+1:0]  acc_sin;
  logic        [3:0]           step;
  logic        [1:0]           phase;

  localparam logic [1:0] IDLE = 2'd0, MULTIPLY = 2'd1, SUMS = 2'd2, FINISH = 2'd3;

  // One partial product
  // The right shift keeps the high part of the running product exact. The
  // sign bit of YAW has negative weight, so the last step subtracts, as an
  // inverted operand with a carry in.
  logic                        negate;
  logic signed [COS_BITS+1:0]  add_cos, sum_cos;
  logic signed [SIN_BITS+1:0]  add_sin, sum_sin;

  assign negate  = yaw_bits[0] && step == 4'd15;
  assign add_cos = yaw_bits[0] ? (COS_BITS+2)'(cos_q) ^ {(COS_BITS+2){negate}} : '0;
  assign add_sin = yaw_bits[0] ? (SIN_BITS+2)'(sin_q) ^ {(SIN_BITS+2){negate}} : '0;
  assign sum_cos = acc_cos + add_cos + (COS_BITS+2)'(negate);
  assign sum_sin = acc_sin + add_sin + (SIN_BITS+2)'(negate);

  // acc holds (YAW*M) >> 16 after the last step, so DC and DS are acc >> 8
  logic signed [COS_BITS-6:0]  dc;
  logic signed [SIN_BITS-6:0]  ds;

  assign dc = (COS_BITS-5)'(acc_cos >>> 8);
  assign ds = (SIN_BITS-5)'(acc_sin >>> 8);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase <= IDLE;
      busy  <= 1'b0;
      done  <= 1'b0;
      step  <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        phase <= MULTIPLY;
        busy  <= 1'b1;
        step  <= '0;
      end else
        case (phase)
          MULTIPLY: begin
            step <= step + 1'b1;
            if (step == 4'd15) phase <= SUMS;
          end
          SUMS: phase <= FINISH;
          FINISH: begin
            phase <= IDLE;
            busy  <= 1'b0;
            done  <= 1'b1;
          end
          default: ;
        endcase
    end

  // Sums
  // 512*DS + 128*DC and 128*DS - 512*DC have seven zero bits at the bottom,
  // so only the bits above them are added to X0 and YB.
  logic signed [22:0] shift_x, shift_y;

  always_ff @(posedge clk) begin
    if (start) begin
      yaw_bits <= yaw;
      cos_q    <= COS_BITS'(cos_t);
      sin_q    <= SIN_BITS'(sin_t);
      x0_q     <= x0;
      ybase_q  <= ybase;
      acc_cos  <= '0;
      acc_sin  <= '0;
    end else if (phase == MULTIPLY) begin
      yaw_bits <= yaw_bits >> 1;
      acc_cos  <= sum_cos >>> 1;
      acc_sin  <= sum_sin >>> 1;
    end

    if (phase == SUMS) begin
      cos_k   <= 32'(cos_q - COS_BITS'(ds));
      sin_k   <= 32'(SIN_BITS'(sin_q) + 21'(dc));
      shift_x <= (23'(ds) <<< 2) + 23'(dc);
      shift_y <= 23'(ds) - (23'(dc) <<< 2);
    end
    if (phase == FINISH) begin
      x0_k <= {x0_q[39:7] + 33'(shift_x), x0_q[6:0]};
      yb_k <= {ybase_q[39:7] + 33'(shift_y), ybase_q[6:0]};
    end
  end

endmodule
