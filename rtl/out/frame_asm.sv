// Frame assembler for the two driver links. Link A frames lanes 0 to 3 and link B
// lanes 4 to 7, and both links step on one slot clock of two symbols in five cycles.
// A DARK request goes to both links. An abort also kills any IMAGE frame in flight
// and flushes every lane up to the start of some other frame.
module frame_asm import slm_pkg::*; #(
  parameter int FRAME_ROWS = 256
) (
  input  logic            clk,
  input  logic            rst,

  input  logic [7:0]      cf_empty,
  input  code_word_t      cf_data [8],
  output logic [7:0]      cf_rd_en,

  input  logic            dark_req,
  input  frame_info_t     dark_info,
  input  logic            abort_req,
  input  frame_info_t     abort_info,

  output logic [3:0][3:0] txa_bits,
  output logic [3:0][3:0] txb_bits,

  output logic [15:0]     image_done,
  output logic [15:0]     dark_done,
  output logic [15:0]     aborts,
  output frame_info_t     last_info,
  output logic            busy
);

  // Slot phases
  // The framer steps in phases 4 and 1, the encoders take the slot in phases 0 and 2,
  // and the gearboxes collect the symbols in phases 1 and 3.
  logic [4:0] phase;
  logic       step, encode, capture, load;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase   <= 5'b00001;
      step    <= 1'b0;
      encode  <= 1'b0;
      capture <= 1'b0;
      load    <= 1'b0;
    end else begin
      phase   <= {phase[3:0], phase[4]};
      step    <= phase[3] || phase[0];
      encode  <= phase[4] || phase[1];
      capture <= phase[0];
      load    <= phase[2];
    end

  // Requests
  logic        dark, abort;
  frame_info_t request_info, kill_info;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      dark         <= 1'b0;
      abort        <= 1'b0;
      request_info <= '0;
      kill_info    <= '0;
    end else begin
      dark  <= dark_req || abort_req;
      abort <= abort_req;
      if (abort_req) begin
        request_info <= abort_info;
        kill_info    <= abort_info;
      end else if (dark_req) begin
        request_info <= dark_info;
      end
    end

  // Lane heads
  // Each lane keeps its next two words in flops beside the framers, and asks its
  // code FIFO for more with a registered read enable, at most every other cycle,
  // so that the FIFO's empty flag has caught up with the last read. The framers'
  // pop logic then stays local, and only flop outputs cross to the FIFOs.
  logic [7:0]       head_empty, head_pop, request;
  logic [1:0]       head_count [8];
  code_word_t [7:0] lanes, head_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      request <= '0;
      for (int i = 0; i < 8; i++) head_count[i] <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        request[i]    <= !request[i] && !cf_empty[i] && head_count[i] != 2'd2;
        head_count[i] <= head_count[i] + 2'(request[i]) - 2'(head_pop[i]);
      end
    end

  always_ff @(posedge clk)
    for (int i = 0; i < 8; i++) begin
      if (head_pop[i]) lanes[i] <= head_next[i];
      if (request[i]) begin
        if (head_count[i] - 2'(head_pop[i]) == 2'd0) lanes[i] <= cf_data[i];
        else                                      head_next[i] <= cf_data[i];
      end
    end

  always_comb
    for (int i = 0; i < 8; i++) head_empty[i] = head_count[i] == 2'd0;

  assign cf_rd_en = request;

  // pragma translate_off
  always_ff @(posedge clk)
    if (!rst && |(head_pop & head_empty)) $error("frame_asm: pop of an empty lane head");
  // pragma translate_on

  // Lane flush
  // Pops go out every other cycle, so the decision is taken from a head that no pop
  // is about to change.
  logic [7:0] flush, flush_pop, flush_stop;

  always_comb
    for (int i = 0; i < 8; i++)
      flush_stop[i] = lanes[i].kind == CODE_SOF && frame_info_t'(lanes[i].payload) != kill_info;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      flush     <= '0;
      flush_pop <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        flush_pop[i] <= 1'b0;
        if (abort)
          flush[i] <= 1'b1;
        else if (flush[i] && !flush_pop[i] && !head_empty[i]) begin
          if (flush_stop[i]) flush[i]     <= 1'b0;
          else               flush_pop[i] <= 1'b1;
        end
      end
    end

  // Links
  logic [1:0]  link_image, link_dark, link_busy;
  frame_info_t link_info [2];
  logic [3:0]  link_pop [2];
  logic [3:0][3:0] link_bits [2];

  for (genvar link = 0; link < 2; link++) begin : g_link
    out_link #(.FRAME_ROWS(FRAME_ROWS), .LINK(8'(link))) u_link (
      .clk, .rst,
      .step, .encode, .capture, .load,
      .lane_empty(head_empty[4*link +: 4]),
      .lane_data(lanes[4*link +: 4]),
      .lane_flush(flush[4*link +: 4]),
      .lane_pop(link_pop[link]),
      .dark, .dark_info(request_info), .abort,
      .bits(link_bits[link]),
      .image_done(link_image[link]),
      .dark_done(link_dark[link]),
      .done_info(link_info[link]),
      .busy(link_busy[link])
    );
  end

  assign txa_bits = link_bits[0];
  assign txb_bits = link_bits[1];
  assign head_pop = {link_pop[1], link_pop[0]} | flush_pop;

  // Status
  // A frame is done when the later of the two links has sent its trailer. The lead of
  // one link over the other is kept in a small signed count per frame type.
  logic signed [3:0] image_lead, dark_lead;
  logic              image_both, dark_both;
  frame_info_t       finish_info;

  assign image_both  = link_image == 2'b11 || (link_image[0] && image_lead < 0) ||
                       (link_image[1] && image_lead > 0);
  assign dark_both   = link_dark == 2'b11 || (link_dark[0] && dark_lead < 0) ||
                       (link_dark[1] && dark_lead > 0);
  assign finish_info = link_image[1] || link_dark[1] ? link_info[1] : link_info[0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      image_done <= '0;
      dark_done  <= '0;
      aborts     <= '0;
      last_info  <= '0;
      image_lead <= '0;
      dark_lead  <= '0;
    end else begin
      if (abort) aborts <= aborts + 1'b1;

      // An abort drops a frame that only one link has finished
      if (abort) image_lead <= '0;
      else       image_lead <= image_lead + link_image[0] - link_image[1];
      if (image_both && !abort) image_done <= image_done + 1'b1;

      dark_lead <= dark_lead + link_dark[0] - link_dark[1];
      if (dark_both) dark_done <= dark_done + 1'b1;

      if ((image_both && !abort) || dark_both) last_info <= finish_info;
    end

  assign busy = |link_busy || dark || abort;

endmodule
