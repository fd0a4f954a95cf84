// Cycle model of the SRAM bus behind sbuf_ctrl, as sbuf_sram_stub, with faults that a test can switch on
module sbuf_fault_stub #(
  parameter int PIPELINE = 1     // registers after the capture register
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [20:0]  sram_addr,
  input  logic         sram_ce_n,
  input  logic         sram_we_n,
  input  logic         sram_adv_n,
  input  logic         sram_oe_n,
  input  logic [107:0] dq_out,
  input  logic [2:0]   dq_oe,
  output logic [107:0] dq_in
);

  typedef enum logic [1:0] {SLOT_IDLE, SLOT_READ, SLOT_WRITE} slot_e;

  logic [107:0] memory [logic [20:0]];

  // output registers in the I/O cells
  logic [20:0]  pin_addr;
  logic         pin_ce_n = 1'b1, pin_we_n = 1'b1, pin_adv_n = 1'b1, pin_oe_n = 1'b1;
  logic [107:0] pin_dq;
  logic [2:0]   pin_oe = '0;

  // SRAM pipeline, one entry per clock after the address edge
  slot_e        op [2] = '{SLOT_IDLE, SLOT_IDLE};
  logic [20:0]  op_addr [2];
  slot_e        prev_slot = SLOT_IDLE, last_busy = SLOT_IDLE;
  logic         prev_oe_n = 1'b1;
  logic [107:0] capture;
  logic [107:0] pipeline [PIPELINE];

  int errors = 0;
  int reset_age = 0;
  int reads = 0, writes = 0, turnarounds = 0;

  // faults
  // A flip mask is used by the next read of its address only. The stuck line
  // and the late slice act on every read while on, and a dropped write is
  // the next write to its address. +faults_off keeps the armed faults from
  // acting, to show that the tests expecting them then fail.
  bit           faults_off = 0;
  logic [107:0] flip_mask [logic [20:0]];
  bit           stuck_on = 0, stuck_value = 0;
  int           stuck_bit = 0;
  bit           late_on = 0;
  int           late_slice = 0;
  bit           drop_armed = 0;
  logic [20:0]  drop_addr;
  logic [107:0] previous_read = '0;
  int           flips_done = 0, stuck_hits = 0, late_hits = 0, drops_done = 0;

  initial faults_off = $test$plusargs("faults_off");

  function automatic void arm_flip(logic [20:0] addr, logic [107:0] mask);
    flip_mask[addr] = mask;
  endfunction

  function automatic void set_stuck(bit on, int data_bit, bit value);
    stuck_on    = on;
    stuck_bit   = data_bit;
    stuck_value = value;
  endfunction

  function automatic void set_late(bit on, int slice);
    late_on    = on;
    late_slice = slice;
  endfunction

  function automatic void arm_drop(logic [20:0] addr);
    drop_armed = 1;
    drop_addr  = addr;
  endfunction

  function automatic void disarm();
    flip_mask.delete();
    stuck_on   = 0;
    late_on    = 0;
    drop_armed = 0;
  endfunction

  function automatic logic [107:0] faulty_read(logic [20:0] addr, logic [107:0] clean);
    logic [107:0] value;
    value = clean;
    if (!faults_off) begin
      if (flip_mask.exists(addr)) begin
        value ^= flip_mask[addr];
        flip_mask.delete(addr);
        flips_done++;
      end
      if (stuck_on) begin
        if (value[stuck_bit] != stuck_value) stuck_hits++;
        value[stuck_bit] = stuck_value;
      end
      // the slice is captured a cycle late, so it holds the previous read
      if (late_on) begin
        if (value[late_slice*36 +: 36] != previous_read[late_slice*36 +: 36]) late_hits++;
        value[late_slice*36 +: 36] = previous_read[late_slice*36 +: 36];
      end
    end
    previous_read = clean;
    return value;
  endfunction

  task automatic report(string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  function automatic logic [107:0] unwritten(logic [20:0] addr);
    return {8'hEA, 71'h0, addr, 8'hBE};
  endfunction

  always @(posedge clk) begin
    slot_e        slot;
    logic         fpga_drives;
    logic [107:0] bus, stored;

    // data slot that ends at this edge
    slot        = op[1];
    fpga_drives = pin_oe != 3'b000;
    bus         = 'x;

    if (pin_oe != 3'b000 && pin_oe != 3'b111) begin
      report($sformatf("sram: dq_oe slices disagree (%b)", pin_oe));
    end
    if (fpga_drives && slot != SLOT_WRITE) begin
      report($sformatf("sram: FPGA drives DQ in a %s slot", slot.name()));
    end
    // A controller reset drops the command in the first drive slot with its
    // drive enable, while later slots go out driven. The first cycles after
    // the reset are left unchecked for the drive enable's own reset.
    if (slot == SLOT_WRITE && !fpga_drives && reset_age > 4) begin
      report("sram: write slot without dq_oe");
    end
    if (slot == SLOT_WRITE && (!pin_oe_n || !prev_oe_n)) begin
      report("sram: OE_N low in a write slot or the slot before it");
    end
    // Reads still in the SRAM when the controller is reset find OE_N high,
    // which is harmless because their data is dropped.
    if (slot == SLOT_READ && pin_oe_n && reset_age > 4) begin
      report("sram: OE_N high in a read slot");
    end
    if ((slot == SLOT_READ && prev_slot == SLOT_WRITE) || (slot == SLOT_WRITE && prev_slot == SLOT_READ)) begin
      report($sformatf("sram: %s slot straight after a %s slot", slot.name(), prev_slot.name()));
    end
    if (slot != SLOT_IDLE) begin
      if (last_busy != SLOT_IDLE && slot != last_busy) turnarounds++;
      last_busy <= slot;
    end

    if (slot == SLOT_WRITE) begin
      if (drop_armed && !faults_off && op_addr[1] == drop_addr) begin
        drop_armed = 0;
        drops_done++;
      end else begin
        memory[op_addr[1]] = pin_dq;
      end
      writes++;
    end
    if (slot == SLOT_READ) begin
      // faulty_read is called once, outside the if. With a call in each
      // branch, Verilator 5.046 ran both and a one-time flip was spent on the
      // branch not taken.
      if (memory.exists(op_addr[1])) stored = memory[op_addr[1]];
      else                           stored = unwritten(op_addr[1]);
      bus = faulty_read(op_addr[1], stored);
      reads++;
    end
    prev_slot <= slot;
    prev_oe_n <= pin_oe_n;

    reset_age = rst ? 0 : reset_age + 1;

    // capture and pipeline registers
    capture     <= bus;
    pipeline[0] <= capture;
    for (int stage = 1; stage < PIPELINE; stage++) pipeline[stage] <= pipeline[stage-1];

    // address edge
    op[1]      <= op[0];
    op_addr[1] <= op_addr[0];
    if (!pin_ce_n && !pin_adv_n) begin
      op[0]      <= pin_we_n ? SLOT_READ : SLOT_WRITE;
      op_addr[0] <= pin_addr;
    end else begin
      op[0] <= SLOT_IDLE;
    end

    // I/O registers
    pin_addr  <= sram_addr;
    pin_ce_n  <= sram_ce_n;
    pin_we_n  <= sram_we_n;
    pin_adv_n <= sram_adv_n;
    pin_oe_n  <= sram_oe_n;
    pin_dq    <= dq_out;
    pin_oe    <= dq_oe;
  end

  assign dq_in = pipeline[PIPELINE-1];

endmodule
