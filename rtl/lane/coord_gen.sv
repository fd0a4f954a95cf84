// Mirror to stripe coordinates for the 128 columns of one lane.
// Each mirror row starts at X0 + c0*COS - r*SIN plus the grid offset of the
// lane's first column, and each column then adds COS plus the distortion step
// of its grid cell, so a mirror costs one 40-bit add on each axis. While a row
// is issued, a small engine interpolates the lane's five grid columns down to
// the next row and prepares its start values and steps. Both forms give
// exactly the integers of the direct formula.
module coord_gen import slm_pkg::*; #(
  parameter int LANE = 0,
  parameter int FRAME_ROWS = 256
) (
  input  logic clk,
  input  logic rst,
  input  logic ce,
  input  logic start,
  input  logic stop,
  input  frame_params_t fp,

  input  logic tbl_we,
  input  table_write_t tbl,

  output logic out_valid,
  output logic signed [15:0] out_xi,
  output logic signed [15:0] out_yi,
  output logic [7:0] out_fx,
  output logic [7:0] out_fy,
  output logic [6:0] out_col,
  output logic out_first_row,
  output logic out_row_end,
  output logic out_frame_end
);

  localparam int GRID_FIRST = 4 * LANE;
  localparam int ROW_BITS = $clog2(FRAME_ROWS + 1);

  // 128*LANE*v by shifts, to keep the constant product out of the multipliers
  function automatic logic signed [39:0] lane_offset(logic signed [31:0] v);
    logic signed [39:0] sum;
    sum = '0;
    for (int b = 0; b < 3; b++)
      if (LANE[b]) sum = sum + (40'(v) <<< (7 + b));
    return sum;
  endfunction

  // grid node index to {row, column}
  function automatic logic [9:0] grid_place(logic [8:0] node);
    logic [9:0] place;
    place = {4'd0, 6'(node)};
    for (int k = 1; k < 9; k++)
      if (node >= 9'(33 * k)) place = {4'(k), 6'(node - 9'(33 * k))};
    return place;
  endfunction

  // Grid table writes

  logic        wr_valid, wr_bank, wr_comp;
  logic [8:0]  wr_node;
  logic [15:0] wr_data;
  logic        placed_valid, placed_bank, placed_comp;
  logic [3:0]  placed_row;
  logic [5:0]  placed_col;
  logic [15:0] placed_data;
  logic        placed_ours;

  always_ff @(posedge clk) begin
    wr_valid <= tbl_we && tbl.sel == TBL_GRID && !rst;
    wr_bank  <= tbl.bank;
    wr_comp  <= tbl.addr[0];
    wr_node  <= tbl.addr[9:1];
    wr_data  <= tbl.data;

    placed_valid <= wr_valid;
    placed_bank  <= wr_bank;
    placed_comp  <= wr_comp;
    {placed_row, placed_col} <= grid_place(wr_node);
    placed_data  <= wr_data;
  end

  logic [5:0] placed_offset;

  assign placed_offset = placed_col - 6'(GRID_FIRST);
  assign placed_ours   = placed_valid && placed_offset <= 6'd4;

  // Grid RAM, address {bank, grid row, component, column in lane}

  logic [15:0] grid_mem [512];
  logic [8:0]  grid_raddr;
  logic signed [15:0] grid_q;

  always_ff @(posedge clk)
    if (placed_ours) grid_mem[{placed_bank, placed_row, placed_comp, placed_offset[2:0]}] <= placed_data;

  // One more register behind the RAM, whose clock-to-output alone takes half
  // the cycle
  logic signed [15:0] grid_data;

  always_ff @(posedge clk) begin
    grid_q    <= grid_mem[grid_raddr];
    grid_data <= grid_q;
  end

  // Row engine

  typedef enum logic [2:0] {ENGINE_IDLE, ENGINE_LANE, ENGINE_BASE, ENGINE_READ, ENGINE_FINISH} engine_state_e;

  engine_state_e engine_state;
  logic [ROW_BITS-1:0] engine_row;
  logic [4:0]  rd_step;
  logic        issuing;
  logic signed [39:0] lane_x, lane_y;
  logic signed [39:0] base_x, base_y;

  logic [3:0]  step_value;
  logic        step_comp;
  logic [2:0]  step_col;
  logic [3:0]  step_grid_row;

  assign step_value    = rd_step[4:1];
  assign step_comp     = step_value >= 4'd5;
  assign step_col      = step_comp ? 3'(step_value - 4'd5) : step_value[2:0];
  assign step_grid_row = 4'(engine_row >> 5) + 4'(rd_step[0]);
  assign grid_raddr    = {fp.bank, step_grid_row, step_comp, step_col};

  // read tags follow the RAM latency
  logic        tag0_valid, tag0_lower, tag0_last;
  logic [3:0]  tag0_value;
  logic        tag1_valid, tag1_lower, tag1_last;
  logic [3:0]  tag1_value;
  logic        tag2_valid, tag2_last;
  logic [3:0]  tag2_value;
  logic        tag3_valid, tag3_last;
  logic [3:0]  tag3_value;
  logic signed [15:0] upper_node;
  logic signed [16:0] node_diff;
  logic signed [15:0] node_base2, node_base3;
  logic signed [22:0] node_product;
  logic signed [20:0] column_value [10];
  logic        values_done;

  always_ff @(posedge clk) begin
    if (rst || stop) begin
      tag0_valid  <= 1'b0;
      tag1_valid  <= 1'b0;
      tag2_valid  <= 1'b0;
      tag3_valid  <= 1'b0;
      values_done <= 1'b0;
    end else begin
      tag0_valid  <= engine_state == ENGINE_READ && issuing;
      tag1_valid  <= tag0_valid;
      tag2_valid  <= tag1_valid && tag1_lower;
      tag3_valid  <= tag2_valid;
      values_done <= tag3_valid && tag3_last;
    end

    tag0_lower <= rd_step[0];
    tag0_last  <= rd_step == 5'd19;
    tag0_value <= step_value;
    tag1_lower <= tag0_lower;
    tag1_last  <= tag0_last;
    tag1_value <= tag0_value;
    if (tag1_valid && !tag1_lower) upper_node <= grid_data;

    tag2_last  <= tag1_last;
    tag2_value <= tag1_value;
    node_diff  <= 17'(grid_data) - 17'(upper_node);
    node_base2 <= upper_node;

    tag3_last    <= tag2_last;
    tag3_value   <= tag2_value;
    node_product <= node_diff * $signed({1'b0, engine_row[4:0]});
    node_base3   <= node_base2;

    if (tag3_valid) column_value[tag3_value] <= (21'(node_base3) <<< 5) + 21'(node_product);
  end

  // Next row set, handed to the issue side

  logic        next_ready;
  logic [ROW_BITS-1:0] next_row;
  logic signed [39:0] next_x, next_y;
  logic signed [33:0] next_step_x [4], next_step_y [4];
  logic        take_next;

  always_ff @(posedge clk) begin
    lane_x <= fp.x0 + lane_offset(fp.cos_t);
    lane_y <= fp.ybase + lane_offset(fp.sin_t);

    if (rst || stop) begin
      engine_state  <= ENGINE_IDLE;
      next_ready <= 1'b0;
    end else begin
      if (take_next) next_ready <= 1'b0;

      case (engine_state)
        ENGINE_IDLE:
          if (start) engine_state <= ENGINE_LANE;

        // lane_x and lane_y settle one cycle after fp changes, and fp
        // changes one cycle before start
        ENGINE_LANE:
          engine_state <= ENGINE_BASE;

        ENGINE_BASE: begin
          base_x    <= lane_x;
          base_y    <= lane_y;
          engine_row   <= '0;
          rd_step   <= '0;
          issuing   <= 1'b1;
          next_ready <= 1'b0;
          engine_state <= ENGINE_READ;
        end

        ENGINE_READ:
          if (issuing) begin
            rd_step <= rd_step + 5'd1;
            if (rd_step == 5'd19) issuing <= 1'b0;
          end else if (values_done) begin
            engine_state <= ENGINE_FINISH;
          end

        ENGINE_FINISH:
          if (!next_ready || take_next) begin
            next_ready <= 1'b1;
            next_row   <= engine_row;
            next_x     <= base_x + (40'(column_value[0]) <<< 7);
            next_y     <= base_y + (40'(column_value[5]) <<< 7);
            for (int i = 0; i < 4; i++) begin
              next_step_x[i] <= 34'(fp.cos_t) + (34'(column_value[i + 1] - column_value[i]) <<< 2);
              next_step_y[i] <= 34'(fp.sin_t) + (34'(column_value[i + 6] - column_value[i + 5]) <<< 2);
            end
            base_x  <= base_x - 40'(fp.sin_t);
            base_y  <= base_y + 40'(fp.cos_t);
            engine_row <= engine_row + 1'b1;
            rd_step <= '0;
            issuing <= 1'b1;
            engine_state <= engine_state_e'((engine_row == ROW_BITS'(FRAME_ROWS - 1)) ? ENGINE_IDLE : ENGINE_READ);
          end

        default:
          engine_state <= ENGINE_IDLE;
      endcase
    end
  end

  // Mirror issue

  logic signed [39:0] x_acc, y_acc;
  logic signed [33:0] step_x [4], step_y [4];
  logic [ROW_BITS-1:0] row;

  // out_row_end is a flop that follows out_col == 127, so the enables that
  // it feeds start at a register.
  assign take_next = ce && next_ready && (!out_valid || out_row_end);

  always_ff @(posedge clk) begin
    if (rst || stop || start) begin
      out_valid <= 1'b0;
    end else if (ce) begin
      if (out_valid && !out_row_end) begin
        x_acc       <= x_acc + 40'(step_x[out_col[6:5]]);
        y_acc       <= y_acc + 40'(step_y[out_col[6:5]]);
        out_col     <= out_col + 7'd1;
        out_row_end <= out_col == 7'd126;
      end else if (next_ready) begin
        x_acc     <= next_x;
        y_acc     <= next_y;
        foreach (step_x[i]) step_x[i] <= next_step_x[i];
        foreach (step_y[i]) step_y[i] <= next_step_y[i];
        row       <= next_row;
        out_col     <= '0;
        out_row_end <= 1'b0;
        out_valid   <= 1'b1;
      end else begin
        out_valid <= 1'b0;
      end
    end
  end

  assign out_xi        = x_acc[39:24];
  assign out_fx        = x_acc[23:16];
  assign out_yi        = y_acc[39:24];
  assign out_fy        = y_acc[23:16];
  assign out_first_row = row == '0;
  assign out_frame_end = out_row_end && row == ROW_BITS'(FRAME_ROWS - 1);

endmodule
