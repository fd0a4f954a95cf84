// Stripe buffer controller for the three SRAMs that act as one 2M x 108
// memory. sbuf_rx queues the fill stripe's data words and sbuf_rows walks the
// exposure half row by row, each with the STRIPE_WORDS of its own stripe.
// Each cycle we give the shared bus to a read or a write, and read data coming
// back is matched with a delayed copy of its command, checked against its
// row's signature by sbuf_check, and written to the row broadcast FIFO once
// the check has its result.
module sbuf_ctrl import slm_pkg::*, sbuf_pkg::*; #(
  parameter int READ_LATENCY = 5,
  parameter int WRITE_DELAY  = 2,
  parameter int BC_DEPTH     = 512
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [6:0]           stripe_words,        // exposure stripe
  input  logic [6:0]           fill_stripe_words,   // fill stripe

  input  logic [1:0]           wf_empty,
  input  rx_word_t             wf_data [2],
  output logic [1:0]           wf_rd_en,
  input  logic [9:0]           wf_level [2],

  input  logic                 fill_start,
  input  logic                 fill_half,
  input  logic                 fill_open,
  input  logic [15:0]          fill_min_stripe,

  input  logic                 expo_start,
  input  stripe_params_t       expo_params,
  input  logic                 expo_half,
  input  logic                 expo_stop,
  input  logic                 expo_stop_half,
  input  logic [23:0]          released,
  input  logic                 check_ack,

  output logic                 bc_wr_en,
  output row_word_t            bc_wr_data,
  input  logic                 bc_full,
  input  logic [9:0]           bc_level,

  output logic [20:0]          sram_addr,
  output logic                 sram_ce_n,
  output logic                 sram_we_n,
  output logic                 sram_adv_n,
  output logic                 sram_oe_n,
  output logic [WORD_BITS-1:0] dq_out,
  output logic [2:0]           dq_oe,
  input  logic [WORD_BITS-1:0] dq_in,

  output sbuf_status_t         status
);

  // cycles from a captured word to its row's check result
  localparam int CHECK_LATENCY = 5;

  initial begin
    assert (WRITE_DELAY >= 1 && READ_LATENCY >= 1)
      else $fatal(1, "sbuf_ctrl: WRITE_DELAY and READ_LATENCY must be at least 1");
    assert (BC_DEPTH > READ_LATENCY + CHECK_LATENCY + 8 && BC_DEPTH < 1024)
      else $fatal(1, "sbuf_ctrl: BC_DEPTH out of range");
  end

  // write side

  logic                  queue_push, write_pending, urgent;
  logic [WRITE_QUEUE_SLICES-1:0][3:0] queue_wr;
  logic [20+WORD_BITS:0] queue_entry;
  logic [4:0]            queue_count;
  sbuf_fill_status_t     fill_status;
  logic                  acc_push, acc_half, acc_busy;
  logic [14:0]           acc_row;
  logic [5:0]            acc_column;
  logic [WORD_BITS-1:0]  acc_data;
  logic [1:0]            store_busy;

  sbuf_rx u_rx (
    .clk, .rst, .stripe_words(fill_stripe_words),
    .wf_empty, .wf_data, .wf_rd_en, .wf_level,
    .fill_start, .fill_half, .fill_open, .fill_min_stripe,
    .queue_push, .queue_wr, .queue_entry, .queue_count,
    .write_pending, .urgent,
    .acc_push, .acc_half, .acc_row, .acc_column, .acc_data, .acc_busy, .store_busy,
    .status(fill_status)
  );

  // write queue

  // The read pointer, count and wq_valid sit here with the arbiter, so the
  // loop from wq_valid through issue_write back to the pointer stays local.
  // sbuf_rx pushes through a register, and a new entry is seen one cycle
  // after it was written.
  // The queue is kept in QUEUE_SLICES LUT RAMs side by side, each written and
  // read with its own copies of the pointers, so that no pointer flop drives
  // the address of every RAM cell across the controller.
  localparam int QUEUE_BITS   = 21 + WORD_BITS;
  localparam int QUEUE_SLICES = WRITE_QUEUE_SLICES;
  localparam int SLICE_BITS   = (QUEUE_BITS + QUEUE_SLICES - 1) / QUEUE_SLICES;

  logic [QUEUE_SLICES*SLICE_BITS-1:0] queue_padded, queue_head;
  logic [QUEUE_SLICES-1:0][3:0]       queue_rd;
  logic                  wq_valid, writes_waiting;
  logic [20:0]           wq_addr;
  logic [WORD_BITS-1:0]  wq_data;
  logic                  issue_write;

  assign queue_padded = (QUEUE_SLICES*SLICE_BITS)'(queue_entry);

  for (genvar q = 0; q < QUEUE_SLICES; q++) begin : g_queue
    logic [SLICE_BITS-1:0] slice [WRITE_QUEUE_DEPTH];

    // free slot, written every cycle
    always_ff @(posedge clk)
      slice[queue_wr[q]] <= queue_padded[q*SLICE_BITS +: SLICE_BITS];

    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst)              queue_rd[q] <= '0;
      else if (issue_write) queue_rd[q] <= queue_rd[q] + 1'b1;

    assign queue_head[q*SLICE_BITS +: SLICE_BITS] = slice[queue_rd[q]];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_count <= '0;
      wq_valid    <= 1'b0;
    end else begin
      case ({queue_push, issue_write})
        2'b10: begin
          queue_count <= queue_count + 1'b1;
          wq_valid    <= 1'b1;
        end
        2'b01: begin
          queue_count <= queue_count - 1'b1;
          wq_valid    <= queue_count != 5'd1;
        end
        default: ;
      endcase
    end

  assign {wq_addr, wq_data} = queue_head[QUEUE_BITS-1:0];
  assign writes_waiting     = wq_valid || write_pending;

  // read side

  logic       rq_valid, rq_pop, rows_busy;
  read_item_t rq_head;

  sbuf_rows u_rows (
    .clk, .rst, .stripe_words,
    .expo_start, .expo_params, .expo_half, .expo_stop, .released,
    .rq_pop, .rq_valid, .rq_head,
    .busy(rows_busy)
  );

  // broadcast FIFO room

  // Leave room for every word that can be in flight between this flag and
  // the FIFO's level: the tag pipeline, the output register, the check
  // delay, four cycles of level and flag registers, and one word that the
  // level can read low.
  localparam int BC_LIMIT = BC_DEPTH - READ_LATENCY - CHECK_LATENCY - 8;

  logic [9:0] bc_level_q;
  logic       bc_room;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bc_level_q <= '0;
      bc_room    <= 1'b0;
    end else begin
      bc_level_q <= bc_level;
      bc_room    <= bc_level_q < 10'(BC_LIMIT);
    end

  // arbiter

  // The bus idles one cycle at every change of direction, so a read slot and
  // a write slot are never adjacent on DQ and the SRAMs and the FPGA never
  // drive it together. Rows outside the stripe take read slots with the SRAM
  // deselected, which keeps them in order with the rows around them.
  logic       issue_read;
  logic       write_first, write_turn, turn_start, turn_end;
  logic       last_read, last_write;
  logic [6:0] turn_left;

  assign issue_read  = rq_valid && bc_room && !write_first && !last_write;
  assign issue_write = wq_valid && !last_read && (write_first || !(rq_valid && bc_room));
  assign rq_pop      = issue_read;

  // A write turn starts after a read row whenever writes wait, and lasts
  // until they are done or for one row's worth of cycles.
  assign turn_start = issue_read && rq_head.last && writes_waiting;
  assign turn_end   = !writes_waiting || turn_left == '0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_turn  <= 1'b0;
      write_first <= 1'b0;
      turn_left   <= '0;
      last_read   <= 1'b0;
      last_write  <= 1'b0;
    end else begin
      last_read  <= issue_read;
      last_write <= issue_write;
      if (write_turn) begin
        turn_left <= turn_left - 1'b1;
        if (turn_end) write_turn <= 1'b0;
      end else if (turn_start) begin
        write_turn <= 1'b1;
        turn_left  <= stripe_words - 1'b1;
      end
      write_first <= (write_turn ? !turn_end : turn_start) || urgent;
    end

  // SRAM command

  // The command flops sit next to the address pins, away from most of the
  // controller, so they take their reset from a copy of their own. It is
  // released one cycle after rst, when the arbiter can't yet issue anything.
  logic rst_cmd;

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) rst_cmd <= 1'b1;
    else     rst_cmd <= 1'b0;

  always_ff @(posedge clk or posedge rst_cmd)
    if (rst_cmd) begin
      sram_ce_n  <= 1'b1;
      sram_we_n  <= 1'b1;
      sram_adv_n <= 1'b0;
    end else begin
      sram_ce_n  <= !((issue_read && !rq_head.zero) || issue_write);
      sram_we_n  <= !issue_write;
      sram_adv_n <= 1'b0;
    end

  // The address holds between commands, so that the pins never carry the unwritten
  // read queue after reset
  always_ff @(posedge clk or posedge rst_cmd)
    if (rst_cmd)
      sram_addr <= '0;
    else if (issue_write || issue_read)
      sram_addr <= issue_write ? wq_addr : rq_head.addr;

  // write data and drive enables

  logic [WORD_BITS-1:0] write_data [WRITE_DELAY+1];
  logic [2:0]           write_slot [WRITE_DELAY+1];
  logic                 oe_next;

  always_ff @(posedge clk) begin
    write_data[0] <= wq_data;
    for (int stage = 1; stage <= WRITE_DELAY; stage++) write_data[stage] <= write_data[stage-1];
  end

  // A reset clears the first drive slot together with the command register,
  // from the same rst_cmd, and leaves the later slots running. Their commands
  // are already in slm_top's pad stages, which have no reset and still reach
  // the SRAMs, so those writes must get their data.
  always_ff @(posedge clk or posedge rst_cmd)
    if (rst_cmd) write_slot[0] <= '0;
    else         write_slot[0] <= {3{issue_write}};

  always_ff @(posedge clk)
    for (int stage = 1; stage <= WRITE_DELAY; stage++) write_slot[stage] <= write_slot[stage-1];

  assign dq_out = write_data[WRITE_DELAY];
  assign dq_oe  = write_slot[WRITE_DELAY];

  // The SRAM outputs are disabled for a write slot and for the slot before
  // it, so they have a whole cycle to release DQ before the FPGA drives it.
  generate
    if (WRITE_DELAY >= 2) begin : g_oe_early
      assign oe_next = write_slot[WRITE_DELAY-2][0];
    end else begin : g_oe_now
      assign oe_next = issue_write;
    end
  endgenerate

  always_ff @(posedge clk or posedge rst)
    if (rst) sram_oe_n <= 1'b1;
    else     sram_oe_n <= write_slot[WRITE_DELAY-1][0] || oe_next;

  // read tags

  typedef struct packed {
    logic       zero;
    logic       first;
    logic       last;
    logic [7:0] frame;
    logic [9:0] row;
    logic [5:0] word;
    logic [14:0] stripe_row;
  } tag_t;

  tag_t                tags [READ_LATENCY+1];
  logic [READ_LATENCY:0] tag_valid;
  logic                flush;

  assign flush = expo_start || expo_stop;

  always_ff @(posedge clk or posedge rst)
    if (rst) tag_valid <= '0;
    else     tag_valid <= {tag_valid[READ_LATENCY-1:0], issue_read} & {(READ_LATENCY+1){!flush}};

  tag_t issued;

  always_comb begin
    issued.zero  = rq_head.zero;
    issued.first = rq_head.first;
    issued.last  = rq_head.last;
    issued.frame = rq_head.frame;
    issued.row   = rq_head.row;
    issued.word  = rq_head.word;
    issued.stripe_row = rq_head.stripe_row;
  end

  always_ff @(posedge clk) begin
    tags[0] <= issued;
    for (int stage = 1; stage <= READ_LATENCY; stage++) tags[stage] <= tags[stage-1];
  end

  // broadcast

  tag_t returned;
  logic bc_write;

  assign returned = tags[READ_LATENCY];

  // The zero tag clears 108 data bits, so it comes in four copies that each
  // clear a quarter, taken from the stage before returned.
  localparam int ZERO_COPIES = 4;
  localparam int ZERO_PART   = WORD_BITS / ZERO_COPIES;
  logic [ZERO_COPIES-1:0] zero_copy;

  logic [WORD_BITS-1:0]   returned_data;
  tag_t                   returning;

  assign returning = tags[READ_LATENCY-1];

  for (genvar part = 0; part < ZERO_COPIES; part++) begin : g_zero
    (* keep *) always_ff @(posedge clk) zero_copy[part] <= returning.zero;
    assign returned_data[part*ZERO_PART +: ZERO_PART] = zero_copy[part] ? '0 : dq_in[part*ZERO_PART +: ZERO_PART];
  end

  // The words already in the output register and the check delay are
  // dropped too when a flush arrives, so nothing of the old exposure reaches
  // the FIFO after it.
  row_word_t   captured;
  logic        captured_zero;
  logic [14:0] captured_row;

  always_ff @(posedge clk or posedge rst)
    if (rst) bc_write <= 1'b0;
    else     bc_write <= tag_valid[READ_LATENCY] && !flush;

  always_ff @(posedge clk) begin
    captured.first <= returned.first;
    captured.last  <= returned.last;
    captured.bad   <= 1'b0;
    captured.frame <= returned.frame;
    captured.row   <= returned.row;
    captured.word  <= returned.word;
    captured.data  <= returned_data;
    captured_zero  <= returned.zero;
    captured_row   <= returned.stripe_row;
  end

  // row check

  logic               row_bad, expo_busy;
  sbuf_check_status_t check_status;

  sbuf_check u_check (
    .clk, .rst,
    .acc_push, .acc_half, .acc_row, .acc_column, .acc_data, .acc_busy, .store_busy,
    .fill_start, .fill_half, .expo_start, .expo_half, .expo_stop, .expo_stop_half,
    .expo_busy,
    .read_row(returned.stripe_row), .word_valid(bc_write), .word_zero(captured_zero), .word_last(captured.last),
    .word_row(captured_row), .word_column(captured.word), .word_data(captured.data),
    .flush, .bad(row_bad),
    .check_ack, .status(check_status)
  );

  // check delay

  row_word_t                  delayed [1:CHECK_LATENCY];
  logic [CHECK_LATENCY:1]     delayed_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) delayed_valid <= '0;
    else     delayed_valid <= {delayed_valid[CHECK_LATENCY-1:1], bc_write} & {CHECK_LATENCY{!flush}};

  always_ff @(posedge clk) begin
    delayed[1] <= captured;
    for (int stage = 2; stage <= CHECK_LATENCY; stage++) delayed[stage] <= delayed[stage-1];
  end

  assign bc_wr_en = delayed_valid[CHECK_LATENCY] && !flush;

  always_comb begin
    bc_wr_data     = delayed[CHECK_LATENCY];
    bc_wr_data.bad = row_bad;
  end

  // exposure status

  logic [23:0] rows_sent;
  logic [7:0]  expo_frame;
  logic        bc_overflow;
  logic        in_flight;

  assign in_flight = bc_write || tag_valid != '0 || delayed_valid != '0;
  assign expo_busy = rows_busy || in_flight;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rows_sent   <= '0;
      expo_frame  <= '0;
      bc_overflow <= 1'b0;
    end else if (expo_start) begin
      rows_sent   <= '0;
      expo_frame  <= '0;
      bc_overflow <= 1'b0;
    end else begin
      if (issue_read) expo_frame <= rq_head.frame;
      if (bc_wr_en && bc_wr_data.last) rows_sent <= rows_sent + 1'b1;
      if (bc_wr_en && bc_full) bc_overflow <= 1'b1;
    end

  always_comb begin
    status.fill             = fill_status;
    status.expo.busy        = expo_busy;
    status.expo.frame       = expo_frame;
    status.expo.rows_sent   = rows_sent;
    status.expo.bc_overflow = bc_overflow;
    status.check            = check_status;
  end

endmodule
