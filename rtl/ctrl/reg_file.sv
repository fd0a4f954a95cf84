// Register map, the two banks of per-stripe registers and the flag log.
// Bank registers, levels and the yaw table live here in distributed RAM, while
// grid, gain and offset words go straight to the lanes. Writing COMMIT starts a
// walker that checks the bank one word a cycle and also copies a bank into the
// sequencer's working set at a swap. A failed SPI check marks banks and a lost
// table word leaves a hole, and either one makes the bank's next COMMIT fail.
// Global register writes are held until the transaction ends and take effect
// together on bus_commit, so a transaction that fails any check changes none.
module reg_file import slm_pkg::*, ctrl_pkg::*; (
  input  logic             clk,
  input  logic             rst,

  // SPI bus
  input  logic             bus_write,
  input  logic             bus_read,
  input  logic             bus_first,
  input  logic             bus_fail,
  input  logic             bus_fail_command,
  input  logic             bus_commit,
  input  logic [14:0]      bus_addr,
  input  logic [15:0]      bus_wdata,
  output logic [15:0]      bus_rdata,
  output logic [3:0]       bus_status,

  // Settings
  output logic             enable,
  output logic [15:0]      deadline,
  output logic [15:0]      lead,
  output logic [15:0]      strobe_filter,
  output logic [15:0]      permit_guard,
  output logic [6:0]       stripe_words,
  output logic [4:0]       domain_reset,
  output logic             check_ack_request,
  input  logic             check_ack_pending,

  // Banks
  output logic [15:0]      bank_number [2],
  output logic [15:0]      bank_rows [2],     // STRIPE_ROWS taken by the last commit check
  output logic [1:0]       bank_committed,
  output logic [1:0]       bank_hold,
  output logic [1:0]       bank_error,
  input  logic             expo_active,
  input  logic             expo_bank,
  input  logic             bank_release,
  input  logic             load_start,
  output logic             load_done,
  output stripe_params_t   active,
  input  logic             yaw_read,
  input  logic [7:0]       yaw_read_addr,
  output logic [15:0]      yaw_word,

  // Table writes to the lanes
  output logic             table_valid,
  output table_write_t     table_word,
  input  logic             table_ready,

  // Sequencer events and state
  input  logic             log_push,
  input  logic [15:0]      log_stripe,
  input  logic [15:0]      log_cause,
  input  logic             stripe_done,
  input  logic [15:0]      frame_count,
  input  logic [15:0]      strobe_count,
  input  logic [7:0]       stripe_strobe,
  input  logic             armed,
  input  logic             exposing,
  input  logic             flash_permit,
  output logic             fault_pending,

  // Domains
  input  logic [4:0]       domain_down,
  input  logic [4:0]       status_stale,
  input  logic [1:0]       clock_lost,
  input  rx_status_t       rxa_status,
  input  rx_status_t       rxb_status,
  input  tx_status_t       tx_status,
  input  pix_status_t      pix_status,
  input  sram_status_t     sram_status,

  output logic             irq_n
);

  localparam logic [15:0] ID_VALUE      = 16'h5A4D;
  localparam logic [15:0] VERSION_VALUE = 16'h0130;
  localparam int          BANK_WORDS    = 18;
  localparam int          GRID_VALUES   = 594;
  localparam int          YAW_ENTRIES   = 70;
  localparam int          YAW_LIMIT     = 16777;

  // Address decode
  // The decode is registered. The address is complete eight SCK edges before
  // a read or a write uses it, so the flops have long settled by then.
  logic        is_global, is_bank_reg, is_level, is_grid, is_gain, is_offset, is_yaw;
  logic        target_bank, grid_beyond, yaw_beyond;
  logic [5:0]  bank_offset;
  logic [6:0]  yaw_offset;
  logic [4:0]  status_addr;   // rxa, rxb, tx, pix, sram status registers

  always_ff @(posedge clk) begin
    is_global   <= bus_addr[14:8] == 7'h00;
    is_bank_reg <= bus_addr[14:7] == 8'h02;
    is_level    <= bus_addr[14:6] == 9'h008;
    is_grid     <= bus_addr[14:12] == 3'd0 && (bus_addr[11:10] == 2'd1 || bus_addr[11:10] == 2'd2);
    is_gain     <= bus_addr[14:12] == 3'd1 && !bus_addr[10];
    is_offset   <= bus_addr[14:12] == 3'd1 && bus_addr[10];
    is_yaw      <= bus_addr[14:8] == 7'h03;
    bank_offset <= bus_addr[5:0];
    yaw_offset  <= bus_addr[6:0];
    grid_beyond <= bus_addr[9:0] >= GRID_VALUES[9:0];
    yaw_beyond  <= bus_addr[6:0] >= YAW_ENTRIES[6:0];

    if (bus_addr[14:7] == 8'h02)       target_bank <= bus_addr[6];
    else if (bus_addr[14:6] == 9'h008) target_bank <= bus_addr[5];
    else if (bus_addr[14:8] == 7'h03)  target_bank <= bus_addr[7];
    else                               target_bank <= bus_addr[11];

    status_addr[0] <= bus_addr[14:8] == 7'h00 && bus_addr[7:3] == 5'b00110;
    status_addr[1] <= bus_addr[14:8] == 7'h00 && bus_addr[7:3] == 5'b00111;
    status_addr[2] <= bus_addr[14:8] == 7'h00 && bus_addr[7:2] == 6'b010000;
    status_addr[3] <= bus_addr[14:8] == 7'h00 && bus_addr[7:2] == 6'b010001;
    status_addr[4] <= bus_addr[14:8] == 7'h00 && (bus_addr[7:3] == 5'b01001 ||
                                                  bus_addr[7:2] == 6'b010100 && bus_addr[1:0] != 2'b11);
  end

  logic is_table, to_bank, bank_in_use;

  assign is_table    = is_level || is_grid || is_gain || is_offset;
  assign to_bank     = is_bank_reg || is_table || is_yaw;
  assign bank_in_use = expo_active && expo_bank == target_bank;

  // Bank storage
  // The per-stripe registers are not reset. They power up with the defaults
  // below and keep what was last written through a board reset.
  logic [15:0] bank_ram [64];
  logic [15:0] commit_num [2];
  logic [15:0] stripe_rows [2];
  logic [1:0]  committed, table_error, params_error;
  logic [1:0]  mark_pending, mark_shown, bank_hole;

  // Synthesis drops values set through a computed index (a loop with a case
  // on i % 32 gave an all-zero INIT), so each default is set by its own line.
  initial begin
    for (int i = 0; i < 64; i++) bank_ram[i] = 16'd0;
    bank_ram[1]  = 16'd1;    bank_ram[32 + 1]  = 16'd1;
    bank_ram[4]  = 16'h0100; bank_ram[32 + 4]  = 16'h0100;
    bank_ram[16] = 16'hFFF0; bank_ram[32 + 16] = 16'hFFF0;
    bank_ram[17] = 16'd288;  bank_ram[32 + 17] = 16'd288;
  end

  assign bank_number = commit_num;
  assign bank_rows   = stripe_rows;

  // Level shadow
  logic [11:0] levels [64];
  logic [11:0] level_read;

  assign level_read = levels[{bus_addr[5], bus_addr[4:0]}];

  // Access checks
  logic        value_bad, value_poisons;
  logic        domain_refused, table_busy;

  always_comb begin
    value_bad     = 1'b0;
    value_poisons = 1'b0;

    if (is_grid && grid_beyond) value_bad = 1'b1;
    if (is_yaw && yaw_beyond) value_bad = 1'b1;
    if (is_grid && ($signed(bus_wdata) > 16'sd16384 || $signed(bus_wdata) < -16'sd16384)) begin
      value_bad     = 1'b1;
      value_poisons = 1'b1;
    end
    if (is_level && bus_wdata > 16'd4095) begin
      value_bad     = 1'b1;
      value_poisons = 1'b1;
    end
    if (is_bank_reg && bank_offset == 6'h01 && (bus_wdata == 16'd0 || bus_wdata > 16'd70)) value_bad = 1'b1;
  end

  logic table_flight, table_lost;

  assign table_busy = table_valid || table_flight;
  assign table_lost = domain_down[DOM_PIX] && table_busy;

  // A status read is refused until the domain has sent a snapshot since its reset
  logic [4:0] status_lost;

  assign status_lost = domain_down | status_stale;

  always_comb begin
    domain_refused = 1'b0;
    if (is_table && (domain_down[DOM_PIX] || table_busy)) domain_refused = 1'b1;
    if (status_addr[0] && status_lost[DOM_RXA])  domain_refused = 1'b1;
    if (status_addr[1] && status_lost[DOM_RXB])  domain_refused = 1'b1;
    if (status_addr[2] && status_lost[DOM_TX])   domain_refused = 1'b1;
    if (status_addr[3] && status_lost[DOM_PIX])  domain_refused = 1'b1;
    if (status_addr[4] && status_lost[DOM_SRAM]) domain_refused = 1'b1;
  end

  logic write_reject, write_refuse, write_range, write_ok;
  logic walk_busy, commit_write, ack_write, ack_match;

  assign commit_write = is_bank_reg && bank_offset == 6'h1F;

  // Held global writes
  // Each register keeps its last value written in the transaction and a
  // pending bit. A STRIPE_WORDS value out of range is not held, but its status
  // is given at the commit like the others.
  localparam int HELD_CONTROL = 0, HELD_IRQ_STATUS = 1, HELD_IRQ_ENABLE = 2, HELD_DEADLINE = 3,
                 HELD_LEAD = 4, HELD_STROBE_FILTER = 5, HELD_PERMIT_GUARD = 6, HELD_STRIPE_WORDS = 7,
                 HELD_FLAG_ACK = 8, HELD_DOMAIN_RESET = 9, HELD_CHECK_ACK = 10;

  logic [10:0] held, held_write;
  logic        held_range, words_bad;
  logic [1:0]  held_control;
  logic [3:0]  held_irq_clear, held_irq_enable;
  logic [15:0] held_deadline, held_lead, held_strobe_filter, held_permit_guard, held_flag_ack;
  logic [6:0]  held_stripe_words;
  logic [4:0]  held_domain_reset;
  logic [10:0] apply;

  assign words_bad = bus_wdata == 16'd0 || bus_wdata > 16'd64;

  always_comb begin
    held_write = '0;
    if (bus_write && is_global)
      case (bus_addr[7:0])
        8'h02: held_write[HELD_CONTROL]       = 1'b1;
        8'h04: held_write[HELD_IRQ_STATUS]    = 1'b1;
        8'h05: held_write[HELD_IRQ_ENABLE]    = 1'b1;
        8'h06: held_write[HELD_DEADLINE]      = 1'b1;
        8'h07: held_write[HELD_LEAD]          = 1'b1;
        8'h08: held_write[HELD_STROBE_FILTER] = 1'b1;
        8'h09: held_write[HELD_PERMIT_GUARD]  = 1'b1;
        8'h0A: held_write[HELD_STRIPE_WORDS]  = !words_bad;
        8'h13: held_write[HELD_FLAG_ACK]      = 1'b1;
        8'h14: held_write[HELD_CHECK_ACK]     = bus_wdata[0];
        8'h20: held_write[HELD_DOMAIN_RESET]  = 1'b1;
        default: ;
      endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      held       <= '0;
      held_range <= 1'b0;
    end else if (bus_first || bus_commit) begin
      held       <= '0;
      held_range <= 1'b0;
    end else begin
      held <= held | held_write;
      if (bus_write && is_global && bus_addr[7:0] == 8'h0A && words_bad) held_range <= 1'b1;
    end

  always_ff @(posedge clk) begin
    if (held_write[HELD_CONTROL])       held_control       <= bus_wdata[1:0];
    if (held_write[HELD_IRQ_STATUS])    held_irq_clear     <= bus_wdata[3:0];
    if (held_write[HELD_IRQ_ENABLE])    held_irq_enable    <= bus_wdata[3:0];
    if (held_write[HELD_DEADLINE])      held_deadline      <= bus_wdata;
    if (held_write[HELD_LEAD])          held_lead          <= bus_wdata;
    if (held_write[HELD_STROBE_FILTER]) held_strobe_filter <= bus_wdata;
    if (held_write[HELD_PERMIT_GUARD])  held_permit_guard  <= bus_wdata;
    if (held_write[HELD_STRIPE_WORDS])  held_stripe_words  <= bus_wdata[6:0];
    if (held_write[HELD_FLAG_ACK])      held_flag_ack      <= bus_wdata;
    if (held_write[HELD_DOMAIN_RESET])  held_domain_reset  <= bus_wdata[4:0];
  end

  assign apply             = bus_commit ? held : '0;
  assign ack_write         = apply[HELD_FLAG_ACK];
  assign check_ack_request = apply[HELD_CHECK_ACK];

  always_comb begin
    write_reject = bus_write && to_bank && bank_in_use;
    write_refuse = bus_write && !write_reject && (domain_refused && is_table || commit_write && (walk_busy || load_start));
    write_range  = bus_write && !write_reject && !write_refuse && value_bad;
    write_ok     = bus_write && !write_reject && !write_refuse && !value_bad;

    bus_status    = '0;
    bus_status[0] = write_refuse || (bus_read && domain_refused && !is_table);
    bus_status[1] = write_reject;
    bus_status[2] = write_range || (ack_write && !ack_match) || (bus_commit && held_range);
    bus_status[3] = bus_fail;
  end

  // Failed SPI checks
  // A failed command marks both banks, a failed write the banks that its
  // words reached, the failing word included. A bank in use is never marked.
  logic [1:0] reached, mark;

  always_ff @(posedge clk or posedge rst)
    if (rst)                       reached <= '0;
    else if (bus_first)            reached <= '0;
    else if (bus_write && to_bank) reached[target_bank] <= 1'b1;

  always_comb begin
    mark = '0;
    if (bus_fail) begin
      mark = bus_fail_command ? 2'b11 : reached;
      if (!bus_fail_command && to_bank) mark[target_bank] = 1'b1;
      if (expo_active) mark[expo_bank] = 1'b0;
    end
  end

  // Yaw table
  // Slot {k[6:4], bank, k[3:0]} packs both banks' 70 entries into 160 words.
  // The table is held in LUT RAM, since its registered read would otherwise
  // take a block RAM.
  (* ram_style = "distributed" *) logic [15:0] yaw_ram [160];
  logic [7:0]  yaw_slot;

  initial
    for (int i = 0; i < 160; i++) yaw_ram[i] = 16'd0;

  // Walker over a bank
  // A load copies the 18 registers. A commit reads the 18 registers, the 32
  // levels and YAW[0..FRAMES-1], pausing while a table word crosses to the
  // lanes or the sequencer takes the yaw read port.
  localparam logic [1:0] WALK_REGS = 2'd0, WALK_LEVELS = 2'd1, WALK_YAW = 2'd2, WALK_DRAIN = 2'd3;

  logic        walk_load, walk_bank, walk_ok, walk_issue, walk_last;
  logic [1:0]  walk_phase;
  logic [6:0]  walk_index;
  logic [7:0]  walk_frames;
  logic        commit_request;

  assign commit_request = write_ok && commit_write;
  assign walk_issue     = walk_busy && walk_phase != WALK_DRAIN && (walk_load || !(table_busy || yaw_read));

  always_comb begin
    walk_last = 1'b0;
    if (walk_load) walk_last = walk_index == 7'd17;
    else if (walk_phase == WALK_YAW) walk_last = 8'(walk_index) + 8'd1 >= walk_frames;
  end

  assign yaw_slot = yaw_read ? {yaw_read_addr[6:4], yaw_read_addr[7], yaw_read_addr[3:0]}
                             : {walk_index[6:4], walk_bank, walk_index[3:0]};

  // Read stage
  logic        read_valid, read_last;
  logic [1:0]  read_phase;
  logic [6:0]  read_index;
  logic [15:0] read_word, yaw_q;
  logic [11:0] read_level;

  always_ff @(posedge clk) begin
    read_word  <= bank_ram[{walk_bank, walk_index[4:0]}];
    read_level <= levels[{walk_bank, walk_index[4:0]}];
    yaw_q      <= yaw_ram[yaw_slot];
    read_phase <= walk_phase;
    read_index <= walk_index;
    read_last  <= walk_last;
  end

  assign yaw_word = yaw_q;

  // Check stage
  logic        check_valid, check_bad, check_last;
  logic [15:0] read_low;
  logic [11:0] level_prev;
  logic        bad;

  always_comb begin
    bad = 1'b0;
    case (read_phase)
      WALK_REGS:
        case (read_index[4:0])
          5'd0:  bad = read_word != commit_num[walk_bank];
          5'd2:  bad = read_word > 16'd32768;
          5'd4:  bad = $signed({read_word, read_low}) < 32'sd16776376 || $signed({read_word, read_low}) > 32'sd16777216;
          5'd6:  bad = $signed({read_word, read_low}) < -32'sd167772 || $signed({read_word, read_low}) > 32'sd167772;
          5'd17: bad = read_word == 16'd0 || read_word > 16'd1024;
          default: ;
        endcase
      WALK_LEVELS: bad = read_index != 7'd0 && read_level <= level_prev;
      WALK_YAW:    bad = $signed(yaw_q) > 16'sd16777 || $signed(yaw_q) < -16'sd16777;
      default: ;
    endcase
  end

  // Control and bank registers
  logic [15:0] reject_count, spi_errors;
  logic [3:0]  irq_status, irq_enable;
  logic        clear_flags;

  assign clear_flags = apply[HELD_CONTROL] && held_control[1];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      enable        <= 1'b0;
      deadline      <= 16'd22250;
      lead          <= 16'd2500;
      strobe_filter <= 16'd5;
      permit_guard  <= 16'd10;
      stripe_words  <= 7'd58;
      domain_reset  <= '0;
      irq_enable    <= '0;
      reject_count  <= '0;
      committed     <= '0;
      table_error   <= '0;
      params_error  <= '0;
      commit_num[0] <= '0;
      commit_num[1] <= '0;
      stripe_rows[0] <= '0;
      stripe_rows[1] <= '0;
      mark_pending  <= '0;
      mark_shown    <= '0;
      spi_errors    <= '0;
      walk_busy     <= 1'b0;
      walk_load     <= 1'b0;
      walk_bank     <= 1'b0;
      walk_phase    <= WALK_REGS;
      walk_index    <= '0;
      walk_frames   <= 8'd1;
      walk_ok       <= 1'b0;
      read_valid    <= 1'b0;
      read_low      <= '0;
      level_prev    <= '0;
      check_valid   <= 1'b0;
      check_bad     <= 1'b0;
      check_last    <= 1'b0;
      load_done     <= 1'b0;
      active        <= '0;
    end else begin
      if (write_reject) reject_count <= reject_count + 1'b1;
      if (bus_fail) spi_errors <= spi_errors + 1'b1;

      // Global registers
      if (apply[HELD_CONTROL])       enable        <= held_control[0];
      if (apply[HELD_IRQ_ENABLE])    irq_enable    <= held_irq_enable;
      if (apply[HELD_DEADLINE])      deadline      <= held_deadline;
      if (apply[HELD_LEAD])          lead          <= held_lead;
      if (apply[HELD_STROBE_FILTER]) strobe_filter <= held_strobe_filter;
      if (apply[HELD_PERMIT_GUARD])  permit_guard  <= held_permit_guard;
      if (apply[HELD_STRIPE_WORDS])  stripe_words  <= held_stripe_words;
      if (apply[HELD_DOMAIN_RESET])  domain_reset  <= held_domain_reset;

      // A bank that leaves use is free for the stripe after next. Its error
      // bits are cleared first, so a bad write in the same cycle still marks it.
      if (bank_release) begin
        committed[expo_bank]    <= 1'b0;
        table_error[expo_bank]  <= 1'b0;
        params_error[expo_bank] <= 1'b0;
      end

      // Bank writes withdraw the commit
      if (write_ok && to_bank && !commit_request) committed[target_bank] <= 1'b0;
      if (write_range && value_poisons) table_error[target_bank] <= 1'b1;

      // Commit and load walks
      load_done <= 1'b0;

      if (load_start) begin
        walk_busy   <= 1'b1;
        walk_load   <= 1'b1;
        walk_bank   <= expo_bank;
        walk_phase  <= WALK_REGS;
        walk_index  <= '0;
        read_valid  <= 1'b0;
        check_valid <= 1'b0;
      end else if (commit_request) begin
        committed[target_bank]  <= 1'b0;
        commit_num[target_bank] <= bus_wdata;
        if (!mark_pending[target_bank]) mark_shown[target_bank] <= 1'b0;
        walk_busy   <= 1'b1;
        walk_load   <= 1'b0;
        walk_bank   <= target_bank;
        walk_phase  <= WALK_REGS;
        walk_index  <= '0;
        walk_ok     <= 1'b1;
        read_valid  <= 1'b0;
        check_valid <= 1'b0;
      end else if (walk_busy && !walk_load && write_ok && to_bank && target_bank == walk_bank) begin
        walk_busy <= 1'b0;
      end else if (walk_busy) begin
        // Issue
        read_valid <= walk_issue;
        if (walk_issue) begin
          walk_index <= walk_index + 1'b1;
          if (walk_last) begin
            walk_phase <= WALK_DRAIN;
          end else if (walk_phase == WALK_REGS && walk_index == 7'd17) begin
            walk_phase <= WALK_LEVELS;
            walk_index <= '0;
          end else if (walk_phase == WALK_LEVELS && walk_index == 7'd31) begin
            walk_phase <= WALK_YAW;
            walk_index <= '0;
          end
        end

        // Read stage: copy for a load, judge for a commit
        check_valid <= read_valid && !walk_load;
        check_last  <= read_last;
        check_bad   <= bad;
        if (read_valid && walk_load)
          case (read_index[4:0])
            5'd0:  active.stripe             <= read_word;
            5'd1:  active.frames             <= read_word[7:0];
            5'd2:  active.stripe_rows        <= read_word;
            5'd3:  active.cos_t[15:0]        <= read_word;
            5'd4:  active.cos_t[31:16]       <= read_word;
            5'd5:  active.sin_t[15:0]        <= read_word;
            5'd6:  active.sin_t[31:16]       <= read_word;
            5'd7:  active.x0[15:0]           <= read_word;
            5'd8:  active.x0[31:16]          <= read_word;
            5'd9:  active.x0[39:32]          <= read_word[7:0];
            5'd10: active.y0[15:0]           <= read_word;
            5'd11: active.y0[31:16]          <= read_word;
            5'd12: active.y0[39:32]          <= read_word[7:0];
            5'd13: active.pitch[15:0]        <= read_word;
            5'd14: active.pitch[31:16]       <= read_word;
            5'd15: active.pitch[39:32]       <= read_word[7:0];
            5'd16: active.row_ofs            <= read_word;
            default: begin
              active.row_count <= read_word[10:0];
              walk_busy <= 1'b0;
              load_done <= 1'b1;
            end
          endcase
        if (read_valid && !walk_load) begin
          if (read_phase == WALK_REGS && read_index[4:0] == 5'd1) walk_frames <= read_word[7:0];
          if (read_phase == WALK_REGS && read_index[4:0] == 5'd2) stripe_rows[walk_bank] <= read_word;
          if (read_phase == WALK_REGS) read_low <= read_word;
          if (read_phase == WALK_LEVELS) level_prev <= read_level;
        end

        // Check stage
        if (check_valid) begin
          walk_ok <= walk_ok && !check_bad;
          if (check_last) begin
            walk_busy <= 1'b0;
            committed[walk_bank]    <= 1'b1;
            params_error[walk_bank] <= !walk_ok || check_bad || mark_pending[walk_bank] || bank_hole[walk_bank];
            mark_pending[walk_bank] <= 1'b0;
          end
        end
      end

      // Marks
      // These come last, so a mark in the cycle in which a check ends still
      // leaves the bank uncommitted with its mark.
      for (int b = 0; b < 2; b++)
        if (mark[b]) begin
          committed[b]    <= 1'b0;
          mark_pending[b] <= 1'b1;
          mark_shown[b]   <= 1'b1;
          if (walk_busy && !walk_load && walk_bank == 1'(b)) walk_busy <= 1'b0;
        end
    end

  always_ff @(posedge clk) begin
    if (write_ok && is_level) levels[{bus_addr[5], bus_addr[4:0]}] <= bus_wdata[11:0];
    if (write_ok && is_bank_reg && bank_offset < 6'(BANK_WORDS))
      bank_ram[{target_bank, bank_offset[4:0]}] <= bus_wdata;
    if (write_ok && is_yaw)
      yaw_ram[{yaw_offset[6:4], target_bank, yaw_offset[3:0]}] <= bus_wdata;
  end

  // Bank state for the sequencer
  // The swap waits while a write is on the bank, a mark is applied or the
  // walker is busy, so a write or a failed check in the cycle of the swap
  // decision still withdraws the commit first. A COMMIT of either bank holds
  // it too, because the load that the swap starts next cycle would take over
  // the walker from the check that the COMMIT starts.
  always_comb
    for (int b = 0; b < 2; b++) begin
      bank_committed[b] = committed[b];
      bank_hold[b]      = (bus_write && to_bank && (target_bank == 1'(b) || commit_write)) || bus_fail || walk_busy;
      bank_error[b]     = params_error[b] || table_error[b];
    end

  // Table path
  // A word counts as delivered once the handshake is ready again. A pix reset
  // before that may have lost it, which leaves a hole in its table.
  table_e write_table;

  always_comb
    if (is_grid)       write_table = TBL_GRID;
    else if (is_level) write_table = TBL_LEVEL;
    else if (is_gain)  write_table = TBL_GAIN;
    else               write_table = TBL_OFFSET;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      table_valid  <= 1'b0;
      table_flight <= 1'b0;
      table_word   <= '0;
    end else begin
      if (table_valid && table_ready) begin
        table_valid  <= 1'b0;
        table_flight <= 1'b1;
      end else if (table_flight && table_ready) begin
        table_flight <= 1'b0;
      end
      if (domain_down[DOM_PIX]) begin
        table_valid  <= 1'b0;
        table_flight <= 1'b0;
      end

      if (write_ok && is_table) begin
        table_valid     <= 1'b1;
        table_word.sel  <= write_table;
        table_word.bank <= target_bank;
        table_word.addr <= is_level ? {5'd0, bus_addr[4:0]} : bus_addr[9:0];
        table_word.data <= bus_wdata;
      end
    end

  // Table holes
  // Slot {bank, table} opens a hole when a word for it is refused during a
  // pix reset or lost in the crossing. The hole closes once as many words as
  // the table holds have been accepted into that slot since.
  logic [7:0]  hole, hole_open, hole_fill;
  logic [10:0] hole_count [8];

  function automatic logic [10:0] table_size(input table_e sel);
    case (sel)
      TBL_GRID:  return 11'(GRID_VALUES);
      TBL_LEVEL: return 11'd32;
      default:   return 11'd1024;
    endcase
  endfunction

  always_comb begin
    hole_open = '0;
    hole_fill = '0;
    if (write_refuse && is_table && domain_down[DOM_PIX]) hole_open[{target_bank, write_table}] = 1'b1;
    if (table_lost) hole_open[{table_word.bank, table_word.sel}] = 1'b1;
    if (write_ok && is_table) hole_fill[{target_bank, write_table}] = 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      hole <= '0;
      for (int i = 0; i < 8; i++) hole_count[i] <= '0;
    end else
      for (int i = 0; i < 8; i++)
        if (hole_open[i]) begin
          hole[i]       <= 1'b1;
          hole_count[i] <= '0;
        end else if (hole[i] && hole_fill[i]) begin
          hole_count[i] <= hole_count[i] + 1'b1;
          if (hole_count[i] == table_size(table_e'(i % 4)) - 11'd1) hole[i] <= 1'b0;
        end

  assign bank_hole = {|hole[7:4], |hole[3:0]};

  // Flag log
  logic [31:0] log_mem [32];
  logic [4:0]  log_head, log_tail;
  logic [5:0]  log_count;
  logic        log_overflow, log_pop, log_write;
  logic [31:0] log_front;
  logic        cause_ready, stripe_empty;

  assign log_front = log_mem[log_head];
  assign log_write = log_push && log_count != 6'd32;

  // FLAG_ACK sees the log as it stands before an entry of the same cycle.
  // The compare is made a cycle ahead to keep the LUT RAM read off the pop
  // path. That is exact because the held value has settled long before the
  // commit, and an entry pushed into an empty log is compared from the push
  // itself.
  logic ack_hit;

  always_ff @(posedge clk)
    ack_hit <= held_flag_ack == (log_count == 0 ? log_stripe : log_front[31:16]);

  assign ack_match = log_count != 0 && ack_hit;
  assign log_pop   = ack_write && ack_match;

  // After a FLAG_STRIPE word of the same burst that found the log empty,
  // FLAG_CAUSE reads 0, so an entry that arrives meanwhile is never shown
  // without its stripe.
  assign cause_ready = log_count != 0 && (bus_first || !stripe_empty);

  always_ff @(posedge clk or posedge rst)
    if (rst)           stripe_empty <= 1'b0;
    else if (bus_read) stripe_empty <= bus_addr == 15'h0011 && log_count == 0;

  always_ff @(posedge clk)
    if (log_write) log_mem[log_tail] <= {log_stripe, log_cause};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      log_head      <= '0;
      log_tail      <= '0;
      log_count     <= '0;
      log_overflow  <= 1'b0;
      fault_pending <= 1'b0;
    end else begin
      if (log_write) log_tail <= log_tail + 1'b1;
      if (log_pop)   log_head <= log_head + 1'b1;
      log_count <= log_count + log_write - log_pop;

      if (clear_flags) begin
        fault_pending <= 1'b0;
        log_overflow  <= 1'b0;
      end
      if (log_push) fault_pending <= 1'b1;
      if (log_push && !log_write) log_overflow <= 1'b1;
    end

  // Interrupts
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      irq_status <= '0;
      irq_n      <= 1'b1;
    end else begin
      if (apply[HELD_IRQ_STATUS]) irq_status <= irq_status & ~held_irq_clear;
      if (bank_release) irq_status[{1'b0, expo_bank}] <= 1'b1;
      if (log_push)     irq_status[2] <= 1'b1;
      if (stripe_done)  irq_status[3] <= 1'b1;
      irq_n <= !(|(irq_status & irq_enable));
    end

  // Read mux
  // The first check failure stays hidden from an accepted SRAM_CHECK_ACK
  // until the sram snapshot shows the ack applied, so a stale snapshot never
  // shows the failure that was just cleared.
  logic [15:0] status_word;
  logic        first_shown;

  assign first_shown = sram_status.check_first_valid && !check_ack_request && !check_ack_pending;

  always_comb begin
    status_word        = '0;
    status_word[4:0]   = domain_down;
    status_word[8]     = fault_pending;
    status_word[9]     = exposing;
    status_word[10]    = expo_bank;
    status_word[11]    = armed;
    status_word[12]    = flash_permit;
    status_word[14:13] = clock_lost;
  end

  // The read takes two stages. The address is complete eight SCK edges before
  // the read takes its data, so the global registers, the bank words and the
  // level table are first selected into flops, and the read only picks among
  // those flops. The word read is the state of one ctrl cycle before.
  logic [15:0] global_q, bank_q;
  logic [11:0] level_q;

  always_ff @(posedge clk) begin
    global_q <= '0;
    case (bus_addr[7:0])
      8'h00: global_q <= ID_VALUE;
      8'h01: global_q <= VERSION_VALUE;
      8'h02: global_q <= {15'd0, enable};
      8'h03: global_q <= status_word;
      8'h04: global_q <= {12'd0, irq_status};
      8'h05: global_q <= {12'd0, irq_enable};
      8'h06: global_q <= deadline;
      8'h07: global_q <= lead;
      8'h08: global_q <= strobe_filter;
      8'h09: global_q <= permit_guard;
      8'h0A: global_q <= {9'd0, stripe_words};
      8'h10: global_q <= {log_overflow, 9'd0, log_count};
      8'h11: global_q <= log_count != 0 ? log_front[31:16] : 16'd0;
      8'h12: global_q <= cause_ready ? log_front[15:0] : 16'd0;
      8'h18: global_q <= frame_count;
      8'h19: global_q <= reject_count;
      8'h1A: global_q <= strobe_count;
      8'h1B: global_q <= {8'd0, stripe_strobe};
      8'h1C: global_q <= spi_errors;
      8'h20: global_q <= {11'd0, domain_reset};
      8'h30: global_q <= {15'd0, rxa_status.aligned};
      8'h31: global_q <= rxa_status.code_errors;
      8'h32: global_q <= rxa_status.crc_errors;
      8'h33: global_q <= rxa_status.tiles;
      8'h34: global_q <= rxa_status.eos_packets;
      8'h35: global_q <= rxa_status.dropped_words;
      8'h38: global_q <= {15'd0, rxb_status.aligned};
      8'h39: global_q <= rxb_status.code_errors;
      8'h3A: global_q <= rxb_status.crc_errors;
      8'h3B: global_q <= rxb_status.tiles;
      8'h3C: global_q <= rxb_status.eos_packets;
      8'h3D: global_q <= rxb_status.dropped_words;
      8'h40: global_q <= tx_status.image_done;
      8'h41: global_q <= tx_status.dark_done;
      8'h42: global_q <= tx_status.aborts;
      8'h43: global_q <= {15'd0, tx_status.busy};
      8'h44: global_q <= pix_status.frames_done;
      8'h45: global_q <= {15'd0, pix_status.busy};
      8'h48: global_q <= {8'd0, sram_status.eos_seen, sram_status.late_stripe,
                          sram_status.stripe_valid, 1'b0, sram_status.geometry_bad,
                          sram_status.fill_state};
      8'h49: global_q <= sram_status.stripe;
      8'h4A: global_q <= sram_status.words_written[15:0];
      8'h4B: global_q <= {8'd0, sram_status.words_written[23:16]};
      8'h4C: global_q <= sram_status.dropped_words[15:0];
      8'h4D: global_q <= sram_status.crc_errors[0] + sram_status.crc_errors[1];
      8'h4E: global_q <= sram_status.link_errors[0] + sram_status.link_errors[1];
      8'h4F: global_q <= {7'd0, sram_status.expo_busy, sram_status.expo_frame};
      8'h50: global_q <= sram_status.check_errors;
      8'h51: global_q <= first_shown ? {15'h4000, sram_status.check_first_half} : 16'd0;
      8'h52: global_q <= first_shown ? {1'b0, sram_status.check_first_row} : 16'd0;
      default: global_q <= '0;
    endcase

    bank_q <= '0;
    if (bank_offset < 6'(BANK_WORDS)) bank_q <= bank_ram[{target_bank, bank_offset[4:0]}];
    if (bank_offset == 6'h1F)         bank_q <= commit_num[target_bank];
    if (bank_offset == 6'h20)         bank_q <= {11'd0, bank_hole[target_bank], mark_shown[target_bank],
                                                 bank_error[target_bank],
                                                 expo_active && expo_bank == target_bank,
                                                 committed[target_bank]};
    level_q <= level_read;
  end

  always_comb begin
    bus_rdata = '0;
    if (is_global)        bus_rdata = global_q;
    else if (is_bank_reg) bus_rdata = bank_q;
    else if (is_level)    bus_rdata = {4'd0, level_q};

    if (domain_refused && !is_table) bus_rdata = '0;
  end

endmodule
