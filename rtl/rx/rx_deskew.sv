// Lane deskew of the five pairs of a link.
// Every pair writes its decoded symbols into its own small FIFO. Between
// packets each pair discards what it receives until a start K-code (K27.7 or
// K29.7) reaches the head of its FIFO, where it waits. When all five wait on
// the same code, they are popped together and from then on symbol slots leave
// all five FIFOs in step until the deframer closes the packet.
module rx_deskew #(
  parameter int PAIRS = 5,
  parameter int DEPTH_BITS = 4,
  parameter int HOLD_LIMIT = 10     // cycles, the four symbols of skew that the specification allows
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic [PAIRS-1:0]       symbol_valid,
  input  logic [PAIRS-1:0][9:0]  symbol,        // {error, k, data}
  input  logic [PAIRS-1:0]       slip,

  output logic                   start,
  output logic                   start_eos,
  output logic                   slot_valid,
  output logic [PAIRS-1:0][9:0]  slot,
  output logic [PAIRS-1:0]       slot_flag,     // error or k
  input  logic                   take,
  input  logic                   close,

  output logic                   lost,
  output logic                   deskewed
);

  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;

  // pair FIFOs, start codes flagged on the way in
  localparam int DEPTH = 1 << DEPTH_BITS;

  logic [PAIRS-1:0][11:0]           head;
  logic [PAIRS-1:0]                 filled, full, pop, popping, overflow;
  logic [PAIRS-1:0][DEPTH_BITS-1:0] write_ptr, read_ptr;
  logic [PAIRS-1:0][DEPTH_BITS:0]   level;

  for (genvar p = 0; p < PAIRS; p++) begin : g_fifo
    logic [11:0]           mem [DEPTH];
    logic [11:0]           entry;
    logic                  start_code, write;
    logic [DEPTH_BITS:0]   level_next;
    logic [DEPTH_BITS-1:0] read_next;

    assign start_code = symbol[p][9:8] == 2'b01 && (symbol[p][7:0] == K27_7 || symbol[p][7:0] == K29_7);
    assign write      = symbol_valid[p] && !full[p];
    assign overflow[p] = symbol_valid[p] && full[p];
    assign level_next = level[p] + (DEPTH_BITS+1)'(write) - (DEPTH_BITS+1)'(popping[p]);
    assign entry      = {start_code, symbol[p][7:0] == K29_7, symbol[p]};
    assign read_next  = read_ptr[p] + DEPTH_BITS'(popping[p]);

    always_ff @(posedge clk)
      if (write) mem[write_ptr[p]] <= entry;

    // The head is a register read ahead from the next read address, with a
    // bypass for a symbol written there in the same cycle, so no RAM read sits
    // on the pop path. The bypass is decided from the fill level, not by an
    // address compare, because synthesis would otherwise fold the register
    // into the RAM read port and, for LUT RAM, move it to the address side.
    always_ff @(posedge clk)
      head[p] <= write && level[p] == (DEPTH_BITS+1)'(popping[p]) ? entry : mem[read_next];

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        write_ptr[p] <= '0;
        read_ptr[p]  <= '0;
        level[p]     <= '0;
        filled[p]    <= 1'b0;
        full[p]      <= 1'b0;
      end else begin
        if (write)      write_ptr[p] <= write_ptr[p] + 1'b1;
        if (popping[p]) read_ptr[p]  <= read_ptr[p] + 1'b1;
        level[p]  <= level_next;
        filled[p] <= level_next != '0;
        full[p]   <= level_next == (DEPTH_BITS+1)'(DEPTH);
      end
  end

  // start markers at the heads
  logic [PAIRS-1:0] marker, marker_eos;

  for (genvar p = 0; p < PAIRS; p++) begin : g_marker
    assign marker[p]     = filled[p] && head[p][11] && !popping[p];
    assign marker_eos[p] = head[p][10];
  end

  logic all_marked, mixed;

  assign all_marked = &marker;
  assign mixed      = !(&marker_eos || !(|marker_eos));

  // hunt and packet states
  logic                            in_packet;
  logic [$clog2(HOLD_LIMIT+1)-1:0] hold_time;
  logic                            hold_expired, begin_packet, fail_hunt, fail_packet, load;

  assign hold_expired = hold_time == HOLD_LIMIT[$bits(hold_time)-1:0];

  // Pops are registered and a pair's head is not looked at again until its
  // pop is done, which holds every pair to one symbol in two cycles against
  // one in 2.5 arriving. A slot is loaded only into an empty slot register,
  // so the deframer's take stays off the pop path too. A failure inside a
  // packet takes effect a cycle late through lost.
  // A packet may begin in the cycle after the close of the one before, while
  // the deframer still finishes that one, because the start code then costs
  // the same two cycles as a slot and back-to-back packets keep up.
  assign begin_packet = !in_packet && !lost && all_marked && !mixed;
  assign fail_hunt    = !in_packet && !lost && ((all_marked && mixed) || (!all_marked && hold_expired));
  assign fail_packet  = in_packet && (|overflow || |slip);
  assign load         = in_packet && !lost && &filled && !(|popping) && !slot_valid;

  always_comb
    for (int p = 0; p < PAIRS; p++)
      if (in_packet)         pop[p] = load;
      else if (begin_packet) pop[p] = 1'b1;
      else if (fail_hunt)    pop[p] = filled[p] && !popping[p];
      else                   pop[p] = filled[p] && !popping[p] && !marker[p];

  for (genvar p = 0; p < PAIRS; p++) begin : g_slot
    always_ff @(posedge clk)
      if (load) begin
        slot[p]      <= head[p][9:0];
        slot_flag[p] <= head[p][9] || head[p][8];
      end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_packet  <= 1'b0;
      popping    <= '0;
      hold_time  <= '0;
      slot_valid <= 1'b0;
      start      <= 1'b0;
      start_eos  <= 1'b0;
      lost       <= 1'b0;
      deskewed   <= 1'b0;
    end else begin
      popping <= pop;
      start   <= begin_packet;
      lost    <= fail_hunt || fail_packet;

      if (begin_packet) start_eos <= marker_eos[0];

      if (|marker && !all_marked && !hold_expired) hold_time <= hold_time + 1'b1;
      else                                         hold_time <= '0;

      if (begin_packet)       in_packet <= 1'b1;
      else if (lost || close) in_packet <= 1'b0;

      if (load)                                     slot_valid <= 1'b1;
      else if (take || !in_packet || close || lost) slot_valid <= 1'b0;

      if (begin_packet)                           deskewed <= 1'b1;
      else if (fail_hunt || fail_packet || |slip) deskewed <= 1'b0;
    end

endmodule
