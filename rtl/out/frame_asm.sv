// Frame assembler for the two driver links. Link A frames lanes 0 to 3 and link B
// lanes 4 to 7, and both links step on one slot clock of two symbols in five cycles.
// DARK and ABORT requests go to both links, and an abort also kills any IMAGE frame in
// flight and flushes every lane up to the start of some other frame. A link that takes
// a CODE_BAD group raises the same ABORT for its frame, and each link holds the trailer
// of an IMAGE frame until both links have taken every group of it, so a bad frame is
// ended on both links and never gets a trailer.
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
  output logic [15:0]     data_aborts,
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
  // A data abort is one that a link raised for a CODE_BAD group. We send one ABORT
  // per frame. After any ABORT, further data aborts are ignored until a link starts
  // another IMAGE frame, because both links end the frame at the same step and a
  // CODE_BAD group taken before that step belongs to the killed frame. The
  // sequencer's own ABORT of a frame that a data abort has already ended is
  // dropped. The information registers still load on every sequencer ABORT, which
  // keeps the compare off their enables, and a dropped ABORT names the frame that
  // they already hold.
  logic        dark, abort, seq_abort, data_abort;
  logic        seq_pass, data_request, kill_hold, data_killed;
  frame_info_t request_info, kill_info, data_info, bad_info;
  logic [1:0]  link_bad, link_started;
  frame_info_t [1:0] link_frame;
  logic [1:0]  other_frame;

  assign bad_info     = link_bad[0] ? link_frame[0] : link_frame[1];
  assign data_request = |link_bad && !kill_hold;
  assign seq_pass     = abort_req && !(data_killed && abort_info.stripe == data_info.stripe &&
                                       abort_info.index == data_info.index);

  always_comb
    for (int i = 0; i < 2; i++)
      other_frame[i] = link_started[i] && (link_frame[i].stripe != data_info.stripe ||
                                           link_frame[i].index != data_info.index);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      dark         <= 1'b0;
      abort        <= 1'b0;
      seq_abort    <= 1'b0;
      data_abort   <= 1'b0;
      kill_hold    <= 1'b0;
      data_killed  <= 1'b0;
      request_info <= '0;
      kill_info    <= '0;
      data_info    <= '0;
    end else begin
      dark       <= dark_req || seq_pass || data_request;
      abort      <= seq_pass || data_request;
      seq_abort  <= abort_req;
      data_abort <= data_request;
      if (abort_req) begin
        request_info <= abort_info;
        kill_info    <= abort_info;
      end else if (data_request) begin
        request_info <= bad_info;
        kill_info    <= bad_info;
      end else if (dark_req) begin
        request_info <= dark_info;
      end

      if (|link_started) kill_hold <= 1'b0;
      if (seq_pass || data_request) kill_hold <= 1'b1;

      if (|other_frame) data_killed <= 1'b0;
      if (data_request) begin
        data_killed <= 1'b1;
        data_info   <= bad_info;
      end
    end

  // Lane heads
  // Each lane keeps its next two words in flops beside the framers, and asks its
  // code FIFO for more with a registered read enable, at most every other cycle,
  // so that the FIFO's empty flag has caught up with the last read. The framers'
  // pop logic then stays local, and only flop outputs cross to the FIFOs.
  logic [7:0]       head_empty, head_pop, link_pops, request;
  logic [7:0]       flush, flush_pop, flush_stop;
  logic [1:0]       head_count [8];
  logic [1:0]       count_next [8];
  code_kind_e       kind_next [8];
  code_word_t [7:0] lanes, head_next;

  // cf_data is copied whole first, because Icarus takes no member of an
  // unpacked array's element.
  always_comb
    for (int i = 0; i < 8; i++) begin
      code_word_t arriving;
      arriving      = cf_data[i];
      count_next[i] = head_count[i] + 2'(request[i]) - 2'(head_pop[i]);
      if (request[i] && head_count[i] - 2'(head_pop[i]) == 2'd0) kind_next[i] = arriving.kind;
      else if (head_pop[i])                                         kind_next[i] = head_next[i].kind;
      else                                                          kind_next[i] = lanes[i].kind;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      request <= '0;
      for (int i = 0; i < 8; i++) head_count[i] <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        request[i]    <= !request[i] && !cf_empty[i] && head_count[i] != 2'd2;
        head_count[i] <= count_next[i];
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

  // Lane status for the framers
  // These flops describe the head that each lane will hold after this cycle's pops
  // and reads, so a framer plans its next step from flops and not from the count.
  // A flush shows here one cycle late. That is safe because the links' plans are
  // held off by their pending DARK and ABORT flags in that cycle.
  logic [7:0] lane_sof, lane_group, lane_stray, lane_bad;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lane_sof   <= '0;
      lane_group <= '0;
      lane_stray <= '0;
      lane_bad   <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        lane_sof[i]   <= count_next[i] != 2'd0 && kind_next[i] == CODE_SOF && !flush[i];
        lane_group[i] <= count_next[i] != 2'd0 && !flush[i] &&
                         (kind_next[i] == CODE_GROUP || kind_next[i] == CODE_BAD);
        lane_stray[i] <= count_next[i] != 2'd0 && kind_next[i] != CODE_SOF && !flush[i];
        lane_bad[i]   <= count_next[i] != 2'd0 && kind_next[i] == CODE_BAD && !flush[i];
      end
    end

  // Lane flush
  // The stop compare is registered, so a decision waits until the head has stood
  // still for a cycle and the flush pops at most every third cycle. A flush also
  // takes no decision in its first cycle, in which a link can still pop a lane
  // from a plan made before the abort reached it.
  logic [7:0] flush_armed, head_moved, stop_seen;

  always_comb
    for (int i = 0; i < 8; i++)
      flush_stop[i] = lanes[i].kind == CODE_SOF && frame_info_t'(lanes[i].payload) != kill_info;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      flush       <= '0;
      flush_pop   <= '0;
      flush_armed <= '0;
      head_moved  <= '0;
      stop_seen   <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        flush_armed[i] <= flush[i];
        head_moved[i]  <= head_pop[i] || (request[i] && head_count[i] - 2'(head_pop[i]) == 2'd0);
        stop_seen[i]   <= flush_stop[i];

        flush_pop[i] <= 1'b0;
        if (abort)
          flush[i] <= 1'b1;
        else if (flush[i] && flush_armed[i] && !flush_pop[i] && !head_moved[i] && !head_empty[i]) begin
          if (stop_seen[i]) flush[i]     <= 1'b0;
          else              flush_pop[i] <= 1'b1;
        end
      end
    end

  // pragma translate_off
  always_ff @(posedge clk)
    if (!rst && |(flush & flush_armed & link_pops))
      $error("frame_asm: a link popped a lane that was flushing");
  // pragma translate_on

  // Trailer release
  // A link enters its EOF slot two or three cycles after the step that took its last
  // group, and an ABORT raised for that group is pending in both links two cycles after
  // that step, so the kill is always planned no later than the release. The frame
  // compare can be registered because a link loads its frame information only at a
  // frame start.
  logic [1:0] link_taken;
  logic       same_frame, trailer_release;

  always_ff @(posedge clk or posedge rst)
    if (rst) same_frame <= 1'b0;
    else     same_frame <= link_frame[0].stripe == link_frame[1].stripe &&
                           link_frame[0].index == link_frame[1].index;

  assign trailer_release = &link_taken && same_frame;

  // pragma translate_off
  always_ff @(posedge clk)
    if (!rst && &link_taken && !same_frame)
      $error("frame_asm: the links wait at the end of different frames");
  // pragma translate_on

  // Links
  logic [1:0]  link_image, link_dark, link_busy;
  frame_info_t link_info [2];
  logic [3:0]  link_pop [2];
  logic [3:0][3:0] link_bits [2];

  for (genvar link = 0; link < 2; link++) begin : g_link
    out_link #(.FRAME_ROWS(FRAME_ROWS), .LINK(8'(link))) u_link (
      .clk, .rst,
      .step, .encode, .capture, .load,
      .lane_data(lanes[4*link +: 4]),
      .lane_sof(lane_sof[4*link +: 4]),
      .lane_group(lane_group[4*link +: 4]),
      .lane_stray(lane_stray[4*link +: 4]),
      .lane_bad(lane_bad[4*link +: 4]),
      .lane_pop(link_pop[link]),
      .dark, .dark_info(request_info), .abort, .trailer_release,
      .bits(link_bits[link]),
      .image_done(link_image[link]),
      .dark_done(link_dark[link]),
      .bad_taken(link_bad[link]),
      .groups_taken(link_taken[link]),
      .image_started(link_started[link]),
      .frame_info(link_frame[link]),
      .done_info(link_info[link]),
      .busy(link_busy[link])
    );
  end

  assign txa_bits  = link_bits[0];
  assign txb_bits  = link_bits[1];
  assign link_pops = {link_pop[1], link_pop[0]};
  assign head_pop  = link_pops | flush_pop;

  // Status
  // Both links send the trailer of an IMAGE frame at the same step. A DARK frame can
  // go out before an IMAGE frame on one link and after it on the other, so it is done
  // when the later link has sent it, and the lead of one link is kept in a small signed
  // count. A finished pair is registered before it reaches the counters and last_info,
  // so their enables come from flops beside them. aborts counts the sequencer's ABORT
  // requests, also one that was dropped, and data_aborts the frames ended for a
  // CODE_BAD group.
  logic signed [3:0] dark_lead;
  logic              image_pair, dark_pair;
  frame_info_t       pair_info;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      image_done  <= '0;
      dark_done   <= '0;
      aborts      <= '0;
      data_aborts <= '0;
      last_info   <= '0;
      dark_lead   <= '0;
      image_pair  <= 1'b0;
      dark_pair   <= 1'b0;
      pair_info   <= '0;
    end else begin
      if (seq_abort)  aborts      <= aborts + 1'b1;
      if (data_abort) data_aborts <= data_aborts + 1'b1;

      dark_lead <= dark_lead + link_dark[0] - link_dark[1];

      image_pair <= &link_image;
      dark_pair  <= link_dark == 2'b11 || (link_dark[0] && dark_lead < 0) ||
                    (link_dark[1] && dark_lead > 0);
      pair_info  <= link_image[1] || link_dark[1] ? link_info[1] : link_info[0];

      if (image_pair) image_done <= image_done + 1'b1;
      if (dark_pair)  dark_done  <= dark_done + 1'b1;
      if (image_pair || dark_pair) last_info <= pair_info;
    end

  // busy holds until the counters and last_info show the last trailer
  assign busy = |link_busy || dark || abort || |link_image || |link_dark || image_pair || dark_pair;

endmodule
