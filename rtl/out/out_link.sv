// One output link: framing of four lanes, CRC-32, 8b/10b and gearing to the serializers.
// The framer takes one step per symbol slot and loads four bytes or one control code
// into the slot register. Row bytes are cut from the lanes' 40-bit groups, and a group
// that has not arrived yet is covered by a K28.5 fill slot. What each step does, and
// which lane heads it pops, is decided and registered in the cycle before the step, so
// an ABORT or DARK request acts from the step after the one that first sees it.
// A CODE_BAD group is framed like any other group, and the link reports the step
// that took it so that the frame assembler can abort the frame. An IMAGE frame
// sends K28.5 at its EOF slot until the frame assembler releases the trailer.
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

  input  code_word_t [3:0] lane_data,
  // lane head status from flops of the frame assembler, flushing lanes excluded
  input  logic [3:0]  lane_sof,
  input  logic [3:0]  lane_group,
  input  logic [3:0]  lane_stray,
  input  logic [3:0]  lane_bad,
  output logic [3:0]  lane_pop,

  input  logic        dark,
  input  frame_info_t dark_info,
  input  logic        abort,
  input  logic        trailer_release,

  output logic [3:0][3:0] bits,

  output logic        image_done,
  output logic        dark_done,
  output logic        bad_taken,
  output logic        groups_taken,
  output logic        image_started,
  output frame_info_t frame_info,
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
  logic [3:0]  want;
  logic [31:0] residue;

  logic        dark_pending, abort_pending;
  frame_info_t dark_pending_info;

  logic        slot_k, slot_crc;
  logic [31:0] slot_data, slot_next;
  logic [31:0] crc;

  // Lane heads, one cycle late
  // Steps are at least two cycles apart, so a pop or a lane change made at one step
  // is seen in these registers by the next step.
  logic [39:0] head;
  frame_info_t head_info;

  always_ff @(posedge clk) begin
    head      <= lane_data[lane].payload;
    head_info <= frame_info_t'(lane_data[0].payload);
  end

  // Requests
  logic planned_abort, planned_start, planned_image;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      dark_pending      <= 1'b0;
      dark_pending_info <= '0;
      abort_pending     <= 1'b0;
    end else begin
      if (dark) begin
        dark_pending      <= 1'b1;
        dark_pending_info <= dark_info;
      end else if (step && planned_start && !planned_image) begin
        dark_pending <= 1'b0;
      end

      if (abort)     abort_pending <= 1'b1;
      else if (step && planned_abort) abort_pending <= 1'b0;
    end

  // Row byte unpacking
  // Five slots take four groups: held counts the bytes left over from the last group.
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

  // Step plan
  // The plan for a step is made in the cycle before it and registered: the pops and
  // one flag per kind of step. Steps are at least two cycles apart, so that cycle
  // sees the framer state and the lane status that the previous step left. Only the
  // link's own request flops enter the plan, so a request registered by the frame
  // assembler acts at a step two or more cycles later. want marks the lane whose
  // group the next row slot takes, so the row pops need no decode of lane and held.
  logic       idle, all_sof;
  logic       planned_kill, planned_row, planned_eof, planned_finish, planned_bad;
  logic [3:0] pops, pop_plan;

  assign idle    = state == IDLE;
  assign all_sof = &lane_sof;

  always_comb begin
    pops = abort_pending ? '0 : want & lane_group;
    if (idle && !dark_pending) pops = all_sof ? 4'b1111 : lane_stray;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pop_plan       <= '0;
      planned_kill   <= 1'b0;
      planned_abort  <= 1'b0;
      planned_start  <= 1'b0;
      planned_image  <= 1'b0;
      planned_row    <= 1'b0;
      planned_eof    <= 1'b0;
      planned_finish <= 1'b0;
      planned_bad    <= 1'b0;
    end else begin
      pop_plan       <= pops;
      planned_kill   <= abort_pending && image && !idle;
      planned_abort  <= abort_pending;
      planned_start  <= idle && (dark_pending || all_sof);
      planned_image  <= !dark_pending;
      planned_row    <= !abort_pending && state == ROW && (held == 3'd4 || |(want & lane_group));
      planned_eof    <= state == END && (!image || trailer_release);
      planned_finish <= !(abort_pending && image) && state == TAIL1;
      planned_bad    <= !abort_pending && |(want & lane_bad);
    end

  assign lane_pop = step ? pop_plan : '0;

  // pragma translate_off
  always_ff @(posedge clk)
    if (!rst && want != (state == ROW && held != 3'd4 ? 4'b0001 << lane : 4'b0000))
      $error("out_link: want does not match lane and held");
  // pragma translate_on

  // Framer
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state         <= IDLE;
      image         <= 1'b0;
      frame_count   <= '0;
      row           <= '0;
      lane          <= '0;
      lane_slot     <= '0;
      held          <= '0;
      want          <= '0;
      slot_k        <= 1'b1;
      slot_crc      <= 1'b0;
      image_done    <= 1'b0;
      dark_done     <= 1'b0;
      bad_taken     <= 1'b0;
      image_started <= 1'b0;
    end else begin
      slot_crc      <= 1'b0;
      image_done    <= 1'b0;
      dark_done     <= 1'b0;
      bad_taken     <= step && planned_bad;
      image_started <= step && planned_start && planned_image;

      if (step) begin
        slot_k <= 1'b1;

        if (planned_kill) begin
          state       <= IDLE;
          want        <= '0;
          frame_count <= frame_count + 1'b1;
        end else begin
          case (state)
            IDLE:
              if (planned_start) begin
                image <= planned_image;
                state <= HEAD0;
              end

            HEAD0: begin
              slot_k   <= 1'b0;
              slot_crc <= 1'b1;
              state    <= HEAD1;
            end

            HEAD1: begin
              slot_k   <= 1'b0;
              slot_crc <= 1'b1;
              row      <= '0;
              if (image) state <= ROW_START;
              else       state <= END;
            end

            ROW_START: begin
              lane      <= '0;
              lane_slot <= '0;
              held      <= '0;
              want      <= 4'b0001;
              state     <= ROW;
            end

            // The row waits on a missing group with fill slots
            ROW:
              if (planned_row) begin
                slot_k    <= 1'b0;
                slot_crc  <= 1'b1;
                held      <= held == 3'd4 ? 3'd0 : held + 1'b1;
                lane_slot <= lane_slot + 1'b1;
                if (held == 3'd3) want <= '0;
                if (held == 3'd4) want <= 4'b0001 << lane;
                if (lane_slot == 5'd19) begin
                  lane_slot <= '0;
                  lane      <= lane + 1'b1;
                  want      <= 4'b0001 << (lane + 1'b1);
                  if (lane == 2'd3) begin
                    want <= '0;
                    row  <= row + 1'b1;
                    if (row == ROW_BITS'(FRAME_ROWS - 1)) state <= END;
                    else                                   state <= ROW_START;
                  end
                end
              end

            // An IMAGE frame waits here with fill slots
            END: if (planned_eof) state <= TAIL0;

            TAIL0: begin
              slot_k <= 1'b0;
              state  <= TAIL1;
            end

            TAIL1: begin
              slot_k      <= 1'b0;
              frame_count <= frame_count + 1'b1;
              image_done  <= image;
              dark_done   <= !image;
              state       <= IDLE;
            end

            default: state <= IDLE;
          endcase
        end
      end
    end

  // Slot contents and frame information
  always_comb begin
    slot_next = {4{K28_5}};
    if (planned_kill)
      slot_next = {4{K30_7}};
    else
      case (state)
        IDLE:      if (planned_start) slot_next = {4{K27_7}};
        HEAD0:     slot_next = {frame_count, LINK, image ? 8'h01 : 8'h02};
        HEAD1:     slot_next = {8'h00, info.index, info.stripe};
        ROW_START: slot_next = {4{K28_0}};
        ROW:       if (planned_row) slot_next = row_bytes;
        END:       if (planned_eof) slot_next = {4{K29_7}};
        TAIL0:     slot_next = {16'h0000, frame_count};
        TAIL1:     slot_next = crc32_final(crc);
        default: ;
      endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot_data <= {4{K28_5}};
      residue   <= '0;
      info      <= '0;
      done_info <= '0;
    end else if (step) begin
      slot_data <= slot_next;
      if (planned_row)    residue   <= row_residue;
      if (planned_start)  info      <= planned_image ? head_info : dark_pending_info;
      if (planned_finish) done_info <= info;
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

  assign groups_taken = state == END && image;

  assign frame_info = info;

  // pragma translate_off
  // The abort of a frame with a CODE_BAD group must reach the plan before the
  // frame's EOF slot.
  logic took_bad;

  always_ff @(posedge clk or posedge rst)
    if (rst) took_bad <= 1'b0;
    else if (step && planned_start) took_bad <= 1'b0;
    else if (step && planned_bad) took_bad <= 1'b1;

  always_ff @(posedge clk)
    if (!rst && step && image && took_bad && !planned_kill &&
        ((state == END && planned_eof) || state == TAIL0 || state == TAIL1))
      $error("out_link %0d: EOF or trailer of a frame that took a CODE_BAD group", LINK);
  // pragma translate_on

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
