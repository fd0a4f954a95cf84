// 8b/10b encoder for one pair, one symbol per enable
module out_enc8b10b (
  input  logic       clk,
  input  logic       rst,
  input  logic       enable,
  input  logic       k,
  input  logic [7:0] data,
  output logic [9:0] symbol     // bit 0 is a, sent first
);

  // {disparity after, symbol} from starting disparity rd (1 positive)
  function automatic logic [10:0] encode(logic control, logic [7:0] value, logic rd);
    logic [4:0] x;
    logic [2:0] y;
    logic       k28, rd_six, unbalanced_six, unbalanced_four, alternate;
    logic [5:0] six;
    logic [3:0] four;

    x   = value[4:0];
    y   = value[7:5];
    k28 = control && x == 5'd28;

    // 5b/6b, abcdei with a in bit 5, negative disparity column
    case (x)
      5'd0:  six = 6'b100111;
      5'd1:  six = 6'b011101;
      5'd2:  six = 6'b101101;
      5'd3:  six = 6'b110001;
      5'd4:  six = 6'b110101;
      5'd5:  six = 6'b101001;
      5'd6:  six = 6'b011001;
      5'd7:  six = 6'b111000;
      5'd8:  six = 6'b111001;
      5'd9:  six = 6'b100101;
      5'd10: six = 6'b010101;
      5'd11: six = 6'b110100;
      5'd12: six = 6'b001101;
      5'd13: six = 6'b101100;
      5'd14: six = 6'b011100;
      5'd15: six = 6'b010111;
      5'd16: six = 6'b011011;
      5'd17: six = 6'b100011;
      5'd18: six = 6'b010011;
      5'd19: six = 6'b110010;
      5'd20: six = 6'b001011;
      5'd21: six = 6'b101010;
      5'd22: six = 6'b011010;
      5'd23: six = 6'b111010;
      5'd24: six = 6'b110011;
      5'd25: six = 6'b100110;
      5'd26: six = 6'b010110;
      5'd27: six = 6'b110110;
      5'd28: six = control ? 6'b001111 : 6'b001110;
      5'd29: six = 6'b101110;
      5'd30: six = 6'b011110;
      default: six = 6'b101011;
    endcase

    unbalanced_six = $countones(six) != 3;
    rd_six         = rd ^ unbalanced_six;
    if (rd && (unbalanced_six || x == 5'd7)) six = ~six;

    // 3b/4b, fghj with f in bit 3, negative column
    alternate = y == 3'd7 &&
                (control || (!rd_six && (x == 5'd17 || x == 5'd18 || x == 5'd20)) ||
                      ( rd_six && (x == 5'd11 || x == 5'd13 || x == 5'd14)));

    case (y)
      3'd0: four = 4'b1011;
      3'd1: four = 4'b1001;
      3'd2: four = 4'b0101;
      3'd3: four = 4'b1100;
      3'd4: four = 4'b1101;
      3'd5: four = 4'b1010;
      3'd6: four = 4'b0110;
      default: four = alternate ? 4'b0111 : 4'b1110;
    endcase

    unbalanced_four = y == 3'd0 || y == 3'd4 || y == 3'd7;
    if (rd_six && (unbalanced_four || y == 3'd3)) four = ~four;

    // K28 also inverts the balanced 4b codes after a 110000 block, which keeps the
    // comma of K28.1, K28.5 and K28.7 at both disparities.
    else if (k28 && !rd_six && !(unbalanced_four || y == 3'd3)) four = ~four;

    return {rd_six ^ unbalanced_four,
            four[0], four[1], four[2], four[3],
            six[0], six[1], six[2], six[3], six[4], six[5]};
  endfunction

  // Both disparities are encoded ahead, so only a 2:1 choice follows the disparity flop
  logic [10:0] from_negative, from_positive;
  logic        rd;

  assign from_negative = encode(k, data, 1'b0);
  assign from_positive = encode(k, data, 1'b1);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rd     <= 1'b0;
      symbol <= 10'b0;
    end else if (enable) begin
      {rd, symbol} <= rd ? from_positive : from_negative;
    end

endmodule
