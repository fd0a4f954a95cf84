  // Row stream order and the ABORT schedule, included in tb_system

  // Row stream
  // Every item that the arbiter takes from the row sequencer must follow the
  // one before it: words in order within a row, rows in order within a frame,
  // and frame k+1 row 0 after the last window row of frame k. The order starts
  // again at every exposure start and after an sram reset. The netlist has no
  // row sequencer to watch, so the gate-level build leaves this out.
  int              row_items;

`ifndef GATE_LEVEL
  bit              row_item_seen;
  sbuf_pkg::read_item_t row_item_last;

  always @(posedge dut.u_core.u_sbuf.u_rows.clk) begin
    sbuf_pkg::read_item_t item;
    int words, rows;
    item  = dut.u_core.u_sbuf.u_rows.rq_head;
    words = dut.u_core.u_sbuf.u_rows.words;
    rows  = dut.u_core.u_sbuf.u_rows.row_count;

    if (dut.u_core.u_sbuf.u_rows.rst || dut.u_core.u_sbuf.u_rows.expo_start ||
        dut.u_core.u_sbuf.u_rows.expo_stop) begin
      row_item_seen = 0;
    end else if (dut.u_core.u_sbuf.u_rows.rq_pop) begin
      bit ok;
      if (!row_item_seen) begin
        ok = item.frame == 0 && item.row == 0 && item.word == 0;
      end else if (!row_item_last.last) begin
        ok = item.frame == row_item_last.frame && item.row == row_item_last.row &&
             item.word == row_item_last.word + 1 && item.zero == row_item_last.zero &&
             item.addr == {row_item_last.addr[20], row_item_last.addr[19:0] + 20'd1};
      end else begin
        ok = item.word == 0 &&
             ((item.frame == row_item_last.frame && item.row == row_item_last.row + 1) ||
              (item.frame == row_item_last.frame + 1 && item.row == 0 && row_item_last.row == rows - 1));
      end
      if (item.first != (item.row == 0 && item.word == 0) || item.last != (item.word == words - 1))
        ok = 0;
      if (!ok)
        fail($sformatf("row stream: frame %0d row %0d word %0d (first %0d last %0d) after frame %0d row %0d word %0d",
                       item.frame, item.row, item.word, item.first, item.last,
                       row_item_last.frame, row_item_last.row, row_item_last.word));
      row_item_last = item;
      row_item_seen = 1;
      row_items++;
    end
  end
`endif

  // ABORT and DARK after a missed deadline
  // The deadline lies DEADLINE ctrl cycles after the strobe that started the
  // frame, and the DARK frame must be complete on both links within 2 us of
  // it. Counting from the strobe edge also charges the strobe detection to
  // the 2 us. +break=abort_dark tightens the bound to 0.1 us.
  `define FIND_ABORT_DARK(LINK, RX) \
    found[LINK] = 0; \
    for (int i = 0; i + 1 < RX.frames.size(); i++) \
      if (!found[LINK] && RX.frames[i].kind == 3 && RX.frames[i + 1].kind == 2 && \
          RX.frames[i + 1].stripe == RX.frames[i].stripe && RX.frames[i + 1].index == RX.frames[i].index) begin \
        found[LINK]      = 1; \
        abort_done[LINK] = RX.frames[i].done; \
        dark_done[LINK]  = RX.frames[i + 1].done; \
        dark_slots[LINK] = RX.frames[i + 1].slots; \
        start            = RX.frames[i].start; \
      end \
    if (!found[LINK]) fail($sformatf("deadline: link %0d sent no ABORT followed by its DARK frame", LINK));

  task automatic check_abort_dark(int deadline_cycles);
    realtime bound, start, due, abort_done[2], dark_done[2], complete;
    int dark_slots[2];
    bit found[2];
    bound = broken == "abort_dark" ? 100000.0 : 2000000.0;

    `FIND_ABORT_DARK(0, driver_a)
    `FIND_ABORT_DARK(1, driver_b)
    if (!found[0] || !found[1]) return;

    due = -1.0;
    foreach (strobe_times[i]) if (strobe_times[i] < start) due = strobe_times[i] + deadline_cycles * 20000.0;
    if (due < 0.0) begin
      fail("deadline: no strobe before the aborted frame");
      return;
    end

    complete = dark_done[0] > dark_done[1] ? dark_done[0] : dark_done[1];
    $display("deadline: K30.7 at %0.3f and %0.3f us after the deadline, DARK complete at %0.3f us (bound %0.3f us), DARK %0d and %0d slots",
             (abort_done[0] - due) / 1.0e6, (abort_done[1] - due) / 1.0e6, (complete - due) / 1.0e6,
             bound / 1.0e6, dark_slots[0], dark_slots[1]);
    if (complete - due > bound)
      fail($sformatf("deadline: DARK frame complete %0.3f us after the deadline, over %0.3f us",
                     (complete - due) / 1.0e6, bound / 1.0e6));
  endtask

  task automatic report_pipeline();
`ifdef GATE_LEVEL
    $display("row stream: checked on the RTL only");
`else
    $display("row stream: %0d items checked in order", row_items);
    // a test that exposes no stripe streams no row
    if (row_items == 0 && images[0][0] + images[0][1] + images[0][2] != 0) fail("row stream: no item checked");
`endif
  endtask
