// One output link: framing of four lanes, CRC-32, 8b/10b and gearing to the serializers.
// The framer takes one step per symbol slot and loads four bytes or one control code
// into the slot register. Row bytes are cut from the lanes' 40-bit groups, and a group
// that has not arrived yet is covered by a K28.5 fill slot. A pending abort turns the
// next slot of an IMAGE frame into K30.7, and the requested DARK frame follows at once.
module out_link import slm_pkg::*, crc32_pkg::*; #(
  parameter int FRAME_ROWS = 256,
  parameter logic [7:0] LINK = 8'd0
) (
  input  logic        clk,
  input  logic        rst,

  // slot timing, two slots in five cycles
  input  logic        step,
  input  logic        encode,
  input  logic        capture,
  input  logic        load,

  input  logic [3:0]  lane_empty,
  input  code_word_t [3:0] lane_data,
  input  logic [3:0]  lane_flush,
  output logic [3:0]  lane_pop,

  input  logic        dark,
  input  frame_info_t dark_info,
  input  logic        abort,

  output logic [3:0][3:0] bits,

  output logic        image_done,
  output logic        dark_done,
  output frame_info_t done_info,
  output logic        busy
);

  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K28_0 = 8'h1C;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;
  localparam logic [7:0] K30_7 = 8'hFE;

  localparam int ROW_BITS = $clog2(FRAME_ROWS + 1);

  // The slot's four bytes meet the CRC register bit for bit, so one set of masks
  // over crc ^ data does for both.
  localparam logic [32*32-1:0] CRC_MASKS = crc32_state_masks(4);

  typedef enum logic [2:0] {
    IDLE, HEAD0, HEAD1, ROW_START, ROW, END, TAIL0, TAIL1
  } state_e;

  state_e      state;
  logic        image;
  frame_info_t info;
  logic [15:0] frame_count;
  logic [ROW_BITS-1:0] row;
  logic [1:0]  lane;
  logic [4:0]  lane_slot;
  logic [2:0]  held;
  logic [31:0] residue;

  logic        dark_pending, abort_pending;
  frame_info_t dark_pending_info;

  logic        slot_k, slot_crc;
  logic [31:0] slot_data;
  logic [31:0] crc;

  // Lane heads, one cycle late
  // Steps are at least two cycles apart, so a pop or a lane change made at one step
  // is seen in these registers by the next step.
  logic [39:0] head;
  logic        head_ready, frame_ready;
  logic [3:0]  stray, lane_sof, lane_group;
  frame_info_t head_info;

  always_comb
    for (int i = 0; i < 4; i++) begin
      lane_sof[i]   = !lane_empty[i] && !lane_flush[i] && lane_data[i].kind == CODE_SOF;
      lane_group[i] = !lane_empty[i] && !lane_flush[i] && lane_data[i].kind == CODE_GROUP;
    end

  always_ff @(posedge clk) begin
    head      <= lane_data[lane].payload;
    head_info <= frame_info_t'(lane_data[0].payload);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_ready  <= 1'b0;
      frame_ready <= 1'b0;
      stray       <= '0;
    end else begin
      head_ready  <= lane_group[lane];
      frame_ready <= &lane_sof;
      stray       <= ~lane_sof & ~lane_empty & ~lane_flush;
    end

  // Requests
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      dark_pending      <= 1'b0;
      dark_pending_info <= '0;
      abort_pending     <= 1'b0;
    end else begin
      if (dark) begin
        dark_pending      <= 1'b1;
        dark_pending_info <= dark_info;
      end else if (step && state == IDLE && dark_pending) begin
        dark_pending <= 1'b0;
      end

      if (abort)     abort_pending <= 1'b1;
      else if (step) abort_pending <= 1'b0;
    end

  // Row byte unpacking
  // Five slots take four groups: held counts the bytes left over from the last group.
  logic        row_slot_ready;
  logic [31:0] row_bytes, row_residue;

  always_comb begin
    row_bytes   = residue;
    row_residue = '0;
    case (held)
      3'd0: begin row_bytes = head[31:0];                   row_residue = {24'b0, head[39:32]}; end
      3'd1: begin row_bytes = {head[23:0], residue[7:0]};   row_residue = {16'b0, head[39:24]}; end
      3'd2: begin row_bytes = {head[15:0], residue[15:0]};  row_residue = {8'b0, head[39:16]}; end
      3'd3: begin row_bytes = {head[7:0], residue[23:0]};   row_residue = head[39:8]; end
      default: ;
    endcase
  end

  assign row_slot_ready = held == 3'd4 || head_ready;

  // Pops
  // The pops of a step are planned in the cycle before it and registered, so the
  // lane heads see them through one gate. Steps are at least two cycles apart,
  // so the plan sees the lane status and the requests that the step will see.
  logic       killing, abort_next, dark_next;
  logic [3:0] plan, pop_plan;

  assign killing    = abort_pending && image && state != IDLE;
  assign abort_next = abort || abort_pending;
  assign dark_next  = dark || dark_pending;

  always_comb begin
    plan = '0;
    if (!(abort_next && image && state != IDLE))
      case (state)
        IDLE:
          if (!dark_next) begin
            if (&lane_sof) plan = 4'b1111;
            else           plan = ~lane_sof & ~lane_empty & ~lane_flush;
          end
        ROW:
          if (held != 3'd4 && lane_group[lane]) plan[lane] = 1'b1;
        default: ;
      endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) pop_plan <= '0;
    else     pop_plan <= plan;

  assign lane_pop = step ? pop_plan : '0;

  // Framer
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state       <= IDLE;
      image       <= 1'b0;
      info        <= '0;
      frame_count <= '0;
      row         <= '0;
      lane        <= '0;
      lane_slot   <= '0;
      held        <= '0;
      residue     <= '0;
      slot_k      <= 1'b1;
      slot_data   <= {4{K28_5}};
      slot_crc    <= 1'b0;
      image_done  <= 1'b0;
      dark_done   <= 1'b0;
      done_info   <= '0;
    end else begin
      slot_crc   <= 1'b0;
      image_done <= 1'b0;
      dark_done  <= 1'b0;

      if (step) begin
        slot_k    <= 1'b1;
        slot_data <= {4{K28_5}};

        if (killing) begin
          slot_data   <= {4{K30_7}};
          state       <= IDLE;
          frame_count <= frame_count + 1'b1;
        end else begin
          case (state)
            IDLE:
              if (dark_pending) begin
                slot_data <= {4{K27_7}};
                image     <= 1'b0;
                info      <= dark_pending_info;
                state     <= HEAD0;
              end else if (frame_ready) begin
                slot_data <= {4{K27_7}};
                image     <= 1'b1;
                info      <= head_info;
                state     <= HEAD0;
              end

            HEAD0: begin
              slot_k    <= 1'b0;
              slot_data <= {frame_count, LINK, image ? 8'h01 : 8'h02};
              slot_crc  <= 1'b1;
              state     <= HEAD1;
            end

            HEAD1: begin
              slot_k    <= 1'b0;
              slot_data <= {8'h00, info.index, info.stripe};
              slot_crc  <= 1'b1;
              row       <= '0;
              if (image) state <= ROW_START;
              else       state <= END;
            end

            ROW_START: begin
              slot_data <= {4{K28_0}};
              lane      <= '0;
              lane_slot <= '0;
              held      <= '0;
              state     <= ROW;
            end

            // The row waits on a missing group with fill slots
            ROW:
              if (row_slot_ready) begin
                slot_k    <= 1'b0;
                slot_data <= row_bytes;
                slot_crc  <= 1'b1;
                residue   <= row_residue;
                held      <= held == 3'd4 ? 3'd0 : held + 1'b1;
                lane_slot <= lane_slot + 1'b1;
                if (lane_slot == 5'd19) begin
                  lane_slot <= '0;
                  lane      <= lane + 1'b1;
                  if (lane == 2'd3) begin
                    row <= row + 1'b1;
                    if (row == ROW_BITS'(FRAME_ROWS - 1)) state <= END;
                    else                                   state <= ROW_START;
                  end
                end
              end

            END: begin
              slot_data <= {4{K29_7}};
              state     <= TAIL0;
            end

            TAIL0: begin
              slot_k    <= 1'b0;
              slot_data <= {16'h0000, frame_count};
              state     <= TAIL1;
            end

            TAIL1: begin
              slot_k      <= 1'b0;
              slot_data   <= crc32_final(crc);
              frame_count <= frame_count + 1'b1;
              image_done  <= image;
              dark_done   <= !image;
              done_info   <= info;
              state       <= IDLE;
            end

            default: state <= IDLE;
          endcase
        end
      end
    end

  // CRC over header and row bytes, one slot behind the framer
  logic [31:0] crc_next;

  for (genvar i = 0; i < 32; i++) begin : g_crc
    assign crc_next[i] = ^(CRC_MASKS[32*i +: 32] & (crc ^ slot_data));
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)                        crc <= CRC32_INIT;
    else if (step && state == IDLE) crc <= CRC32_INIT;
    else if (slot_crc)              crc <= crc_next;

  assign busy = state != IDLE || dark_pending || abort_pending;

  // Encoders and gearboxes
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic [9:0] symbol;

    out_enc8b10b u_enc (
      .clk, .rst, .enable(encode), .k(slot_k), .data(slot_data[8*pair +: 8]), .symbol
    );

    out_gearbox u_gear (
      .clk, .rst, .capture, .load, .symbol, .bits(bits[pair])
    );
  end

endmodule
