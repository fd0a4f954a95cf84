// 8b/10b decoder with running-disparity check.
// The 6b and 4b sub-blocks are looked up separately. A code error is a
// sub-block outside the code table or a pairing that no encoder sends, and a
// disparity error is a sub-block from the wrong disparity column. The running
// disparity is taken from the received symbol, so one bad symbol gives one
// error, and it is not checked on the first symbol after a restart.
module rx_dec8b10b (
  input  logic       clk,
  input  logic       rst,
  input  logic       restart,
  input  logic       in_valid,
  input  logic [9:0] in_symbol,     // bit a in bit 0
  output logic       out_valid,
  output logic [7:0] out_data,
  output logic       out_k,
  output logic       code_error,
  output logic       disparity_error
);

  // 5b/6b table, abcdei written from the left
  function automatic logic [5:0] decode6(input logic [5:0] code);
    case (code)
      6'b100111, 6'b011000: return {1'b1, 5'd0};
      6'b011101, 6'b100010: return {1'b1, 5'd1};
      6'b101101, 6'b010010: return {1'b1, 5'd2};
      6'b110001:            return {1'b1, 5'd3};
      6'b110101, 6'b001010: return {1'b1, 5'd4};
      6'b101001:            return {1'b1, 5'd5};
      6'b011001:            return {1'b1, 5'd6};
      6'b111000, 6'b000111: return {1'b1, 5'd7};
      6'b111001, 6'b000110: return {1'b1, 5'd8};
      6'b100101:            return {1'b1, 5'd9};
      6'b010101:            return {1'b1, 5'd10};
      6'b110100:            return {1'b1, 5'd11};
      6'b001101:            return {1'b1, 5'd12};
      6'b101100:            return {1'b1, 5'd13};
      6'b011100:            return {1'b1, 5'd14};
      6'b010111, 6'b101000: return {1'b1, 5'd15};
      6'b011011, 6'b100100: return {1'b1, 5'd16};
      6'b100011:            return {1'b1, 5'd17};
      6'b010011:            return {1'b1, 5'd18};
      6'b110010:            return {1'b1, 5'd19};
      6'b001011:            return {1'b1, 5'd20};
      6'b101010:            return {1'b1, 5'd21};
      6'b011010:            return {1'b1, 5'd22};
      6'b111010, 6'b000101: return {1'b1, 5'd23};
      6'b110011, 6'b001100: return {1'b1, 5'd24};
      6'b100110:            return {1'b1, 5'd25};
      6'b010110:            return {1'b1, 5'd26};
      6'b110110, 6'b001001: return {1'b1, 5'd27};
      6'b001110:            return {1'b1, 5'd28};
      6'b101110, 6'b010001: return {1'b1, 5'd29};
      6'b011110, 6'b100001: return {1'b1, 5'd30};
      6'b101011, 6'b010100: return {1'b1, 5'd31};
      6'b001111, 6'b110000: return {1'b1, 5'd28};
      default:              return {1'b0, 5'd0};
    endcase
  endfunction

  // 3b/4b table, fghj written from the left
  function automatic logic [3:0] decode4(input logic [3:0] code);
    case (code)
      4'b1011, 4'b0100:                   return {1'b1, 3'd0};
      4'b1001:                            return {1'b1, 3'd1};
      4'b0101:                            return {1'b1, 3'd2};
      4'b1100, 4'b0011:                   return {1'b1, 3'd3};
      4'b1101, 4'b0010:                   return {1'b1, 3'd4};
      4'b1010:                            return {1'b1, 3'd5};
      4'b0110:                            return {1'b1, 3'd6};
      4'b1110, 4'b0001, 4'b0111, 4'b1000: return {1'b1, 3'd7};
      default:                            return {1'b0, 3'd0};
    endcase
  endfunction

  // sub-blocks in table order
  logic [5:0] six;
  logic [3:0] four;

  assign six  = {in_symbol[0], in_symbol[1], in_symbol[2], in_symbol[3], in_symbol[4], in_symbol[5]};
  assign four = {in_symbol[6], in_symbol[7], in_symbol[8], in_symbol[9]};

  // code classes
  logic k28, k_other, ends_ones, ends_zeros, alt7;

  assign k28        = six == 6'b001111 || six == 6'b110000;
  assign k_other    = six == 6'b111010 || six == 6'b000101 || six == 6'b110110 || six == 6'b001001 ||
                      six == 6'b101110 || six == 6'b010001 || six == 6'b011110 || six == 6'b100001;
  assign ends_ones  = six == 6'b100011 || six == 6'b010011 || six == 6'b001011;
  assign ends_zeros = six == 6'b110100 || six == 6'b101100 || six == 6'b011100;
  assign alt7       = four == 4'b0111 || four == 4'b1000;

  // K28 in its RD+ form carries the complement of the usual 4b code
  logic [5:0] low;
  logic [3:0] high;
  logic       is_k, bad_pairing;

  assign low  = decode6(six);
  assign high = decode4(k28 && six == 6'b110000 ? ~four : four);
  assign is_k = k28 || (k_other && alt7);

  // A7 only after the six codes that need it, P7 never there or after K28
  assign bad_pairing = (four == 4'b0111 && !(ends_ones || k_other || k28)) ||
                       (four == 4'b1000 && !(ends_zeros || k_other || k28)) ||
                       (four == 4'b1110 && (ends_ones || k28)) ||
                       (four == 4'b0001 && (ends_zeros || k28));

  // running disparity, 1 for RD+
  logic [2:0] ones6;
  logic [2:0] ones4;
  logic       rd, rd_known, rd_middle, rd_next;
  logic       need6_neg, need6_pos, need4_neg, need4_pos;

  assign ones6 = 3'(six[0]) + 3'(six[1]) + 3'(six[2]) + 3'(six[3]) + 3'(six[4]) + 3'(six[5]);
  assign ones4 = 3'(four[0]) + 3'(four[1]) + 3'(four[2]) + 3'(four[3]);

  always_comb begin
    need6_neg = ones6 > 3'd3 || six == 6'b111000;
    need6_pos = ones6 < 3'd3 || six == 6'b000111;
    if (ones6 != 3'd3)   rd_middle = ones6 > 3'd3;
    else if (need6_neg)  rd_middle = 1'b0;
    else if (need6_pos)  rd_middle = 1'b1;
    else                 rd_middle = rd;

    need4_neg = ones4 > 3'd2 || four == 4'b1100;
    need4_pos = ones4 < 3'd2 || four == 4'b0011;
    if (ones4 != 3'd2)   rd_next = ones4 > 3'd2;
    else if (need4_neg)  rd_next = 1'b0;
    else if (need4_pos)  rd_next = 1'b1;
    else                 rd_next = rd_middle;
  end

  always_ff @(posedge clk) begin
    out_data <= {high[2:0], low[4:0]};
    out_k    <= is_k;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rd              <= 1'b0;
      rd_known        <= 1'b0;
      out_valid       <= 1'b0;
      code_error      <= 1'b0;
      disparity_error <= 1'b0;
    end else begin
      out_valid       <= in_valid;
      code_error      <= in_valid && (!low[5] || !high[3] || bad_pairing);
      disparity_error <= in_valid && rd_known &&
                         ((need6_neg && rd) || (need6_pos && !rd) ||
                          (need4_neg && rd_middle) || (need4_pos && !rd_middle));
      if (restart) begin
        rd_known <= 1'b0;
      end else if (in_valid) begin
        rd       <= rd_next;
        rd_known <= 1'b1;
      end
    end

endmodule
