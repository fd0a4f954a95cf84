// Dual-clock FIFO with Gray-coded pointers.
// Each side is cleared synchronously (wr_clr, rd_clr) while its own domain's
// reset or the far domain's reset is asserted, so neither side leaves reset
// while the other still holds stale pointers, and every change of a side
// falls on its own clock edge. The pointer synchronizers have three stages,
// one more than a clear request's synchronizer, so a pointer that jumps as
// the far side is cleared reaches the flops past them no earlier than the
// clear.
// The reader sees a small ring of flops in front of the block RAM, so rd_en
// never reaches the RAM enable, and a pop only moves the ring's head pointer.
// With OUTREG the RAM is read through its output register in two cycles, and
// OUT_DEPTH 3 gives a word on three of every four cycles, 4 on every cycle.
// Without it the read takes one cycle, and OUT_DEPTH 2 gives a word on two of
// every three cycles, 3 on every cycle.
// With WR_STAGE the RAM is written from a register stage, so the writer's
// logic ends at flops that can sit far from the block RAM, and the pointer
// that the reader sees follows one cycle later, with the word already in the
// RAM. With FULL_REG the full flag comes from a flop: it is formed for the
// pointer after this cycle's write against the read pointer seen now, which
// can only have moved on since, so the flag may read full for one cycle more
// than needed but never reads not full too early. With EMPTY_REG the
// reader's view of the RAM's contents comes from a flop in the same way, so
// the block RAM's read enable is one gate away from flops; a word written
// into an empty RAM is then seen one cycle later.
module cdc_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDR_BITS = 9,
  parameter int OUT_DEPTH = 3,
  parameter bit OUTREG = 1,
  parameter bit WR_STAGE = 0,
  parameter bit FULL_REG = 0,
  parameter bit EMPTY_REG = 0,
  parameter int SYNC_STAGES = 3
) (
  input  logic             wr_clk,
  input  logic             wr_clr,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic [ADDR_BITS:0] wr_level,

  input  logic             rd_clk,
  input  logic             rd_clr,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty,
  output logic [ADDR_BITS:0] rd_level
);

  function automatic logic [ADDR_BITS:0] to_gray(logic [ADDR_BITS:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] from_gray(logic [ADDR_BITS:0] g);
    logic [ADDR_BITS:0] b;
    b[ADDR_BITS] = g[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  logic [ADDR_BITS:0] wr_bin, wr_gray, rd_gray_w;
  logic [ADDR_BITS:0] rd_bin, rd_gray, wr_gray_r;
  logic               ram_empty, fetch;

  // write side
  // wr_gray_own is the Gray copy of wr_bin for the full compare, and wr_gray
  // the one that crosses to the reader.
  logic [ADDR_BITS:0] wr_gray_own, wr_full_ptr;
  logic               accept;

  assign accept      = wr_en && !wr_full;
  assign wr_full_ptr = {~rd_gray_w[ADDR_BITS:ADDR_BITS-1], rd_gray_w[ADDR_BITS-2:0]};

  always_ff @(posedge wr_clk)
    if (wr_clr) begin
      wr_bin      <= '0;
      wr_gray_own <= '0;
    end else if (accept) begin
      wr_bin      <= wr_bin + 1'b1;
      wr_gray_own <= to_gray(wr_bin + 1'b1);
    end

  sync_bit #(.WIDTH(ADDR_BITS + 1), .STAGES(SYNC_STAGES)) u_rd_to_wr (
    .clk(wr_clk), .rst(1'b0), .d(rd_gray), .q(rd_gray_w)
  );

  if (FULL_REG) begin : g_full_reg
    // The Gray pointer after the next write is kept in flops, one write
    // ahead, and both compares run before accept picks one. The increment's
    // carry chain then stays off the path from the writer's enable, which
    // can sit far away.
    logic [ADDR_BITS:0] wr_gray_ahead;
    logic               full_q, full_ahead, full_own;

    always_ff @(posedge wr_clk)
      if (wr_clr)      wr_gray_ahead <= to_gray((ADDR_BITS + 1)'(1));
      else if (accept) wr_gray_ahead <= to_gray(wr_bin + (ADDR_BITS + 1)'(2));

    assign full_ahead = wr_gray_ahead == wr_full_ptr;
    assign full_own   = wr_gray_own == wr_full_ptr;

    always_ff @(posedge wr_clk)
      if (wr_clr) full_q <= 1'b0;
      else        full_q <= accept ? full_ahead : full_own;

    assign wr_full = full_q;
  end else begin : g_full_now
    assign wr_full = wr_gray_own == wr_full_ptr;
  end

  // RAM write port
  logic                 ram_we;
  logic [ADDR_BITS-1:0] ram_waddr;
  logic [WIDTH-1:0]     ram_wdata;

  if (WR_STAGE) begin : g_wr_stage
    always_ff @(posedge wr_clk)
      if (wr_clr) begin
        ram_we  <= 1'b0;
        wr_gray <= '0;
      end else begin
        ram_we  <= accept;
        wr_gray <= wr_gray_own;
      end

    always_ff @(posedge wr_clk) begin
      ram_waddr <= wr_bin[ADDR_BITS-1:0];
      ram_wdata <= wr_data;
    end
  end else begin : g_wr_direct
    assign ram_we    = accept;
    assign ram_waddr = wr_bin[ADDR_BITS-1:0];
    assign ram_wdata = wr_data;
    assign wr_gray   = wr_gray_own;
  end

  // Both levels come from flops and a registered decode of the other side's
  // pointer, so they lag by two cycles. The write level can then read one
  // word low, which the users' margins cover.
  logic [ADDR_BITS:0] rd_bin_w;

  always_ff @(posedge wr_clk)
    if (wr_clr) begin
      rd_bin_w <= '0;
      wr_level <= '0;
    end else begin
      rd_bin_w <= from_gray(rd_gray_w);
      wr_level <= wr_bin - rd_bin_w;
    end

  // read side
  sync_bit #(.WIDTH(ADDR_BITS + 1), .STAGES(SYNC_STAGES)) u_wr_to_rd (
    .clk(rd_clk), .rst(1'b0), .d(wr_gray), .q(wr_gray_r)
  );

  localparam int COUNT_BITS = $clog2(OUT_DEPTH + 1);
  localparam int INDEX_BITS = $clog2(OUT_DEPTH);

  logic [WIDTH-1:0]      ram_q;
  logic                  ram_read, ram_valid, pop;
  logic [WIDTH-1:0]      out_buffer [OUT_DEPTH];
  logic [COUNT_BITS-1:0] out_count;

  if (OUTREG) begin : g_outreg
    ebr_sdp #(.WIDTH(WIDTH), .ADDR_BITS(ADDR_BITS)) u_ram (
      .wr_clk, .wr_en(ram_we), .wr_addr(ram_waddr), .wr_data(ram_wdata),
      .rd_clk, .rd_ce(fetch), .rd_addr(rd_bin[ADDR_BITS-1:0]), .rd_data(ram_q)
    );
  end else begin : g_noreg
    logic [WIDTH-1:0] mem [1 << ADDR_BITS];

    always_ff @(posedge wr_clk)
      if (ram_we) mem[ram_waddr] <= ram_wdata;

    always_ff @(posedge rd_clk)
      if (fetch) ram_q <= mem[rd_bin[ADDR_BITS-1:0]];
  end

  // The RAM is read only when the buffer has room for the word, counting the
  // ones still inside the RAM.
  if (EMPTY_REG) begin : g_empty_reg
    // rd_gray_ahead is the Gray pointer after the next fetch, kept in flops
    // so that no adder sits in front of the compare
    logic holds_q;
    logic [ADDR_BITS:0] rd_gray_ahead;

    always_ff @(posedge rd_clk)
      if (rd_clr) begin
        holds_q       <= 1'b0;
        rd_gray_ahead <= to_gray((ADDR_BITS + 1)'(1));
      end else begin
        holds_q <= (fetch ? rd_gray_ahead : rd_gray) != wr_gray_r;
        if (fetch) rd_gray_ahead <= to_gray(rd_bin + (ADDR_BITS + 1)'(2));
      end

    assign ram_empty = !holds_q;
  end else begin : g_empty_now
    assign ram_empty = rd_gray == wr_gray_r;
  end
  assign fetch     = !ram_empty && 32'(out_count) + 32'(ram_read) + 32'(ram_valid) < OUT_DEPTH;
  assign pop       = rd_en && out_count != '0;

  // A word arriving from the RAM is written at the tail and stays in place
  // until it is read, so each entry's enable comes from flops alone.
  logic [INDEX_BITS-1:0] head, tail;

  always_ff @(posedge rd_clk)
    if (ram_valid) out_buffer[tail] <= ram_q;

  always_ff @(posedge rd_clk)
    if (rd_clr) begin
      rd_bin    <= '0;
      rd_gray   <= '0;
      ram_read  <= 1'b0;
      ram_valid <= 1'b0;
      out_count <= '0;
      head      <= '0;
      tail      <= '0;
    end else begin
      if (ram_valid) tail <= tail == INDEX_BITS'(OUT_DEPTH - 1) ? '0 : tail + 1'b1;
      if (pop)       head <= head == INDEX_BITS'(OUT_DEPTH - 1) ? '0 : head + 1'b1;
      if (fetch) begin
        rd_bin  <= rd_bin + 1'b1;
        rd_gray <= to_gray(rd_bin + 1'b1);
      end
      ram_read  <= OUTREG && fetch;
      ram_valid <= OUTREG ? ram_read : fetch;
      out_count <= out_count + COUNT_BITS'(ram_valid) - COUNT_BITS'(pop);
    end

  assign rd_data  = out_buffer[head];
  assign rd_empty = out_count == '0;
  logic [ADDR_BITS:0] wr_bin_r;

  always_ff @(posedge rd_clk)
    if (rd_clr) begin
      wr_bin_r <= '0;
      rd_level <= '0;
    end else begin
      wr_bin_r <= from_gray(wr_gray_r);
      rd_level <= wr_bin_r - rd_bin + (ADDR_BITS + 1)'(ram_read)
                  + (ADDR_BITS + 1)'(ram_valid) + (ADDR_BITS + 1)'(out_count);
    end

endmodule
