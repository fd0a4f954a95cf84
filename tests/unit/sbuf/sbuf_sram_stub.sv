// Cycle model of the SRAM bus behind sbuf_ctrl: I/O registers, three NoBL slices, capture and pipeline registers
module sbuf_sram_stub #(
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

  // planted fault: bit flip_bit of the first read of flip_addr is inverted
  int flip_addr = -1;
  int flip_bit  = 0;
  int reset_age = 0;
  int reads = 0, writes = 0, turnarounds = 0;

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
    logic [107:0] bus;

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
      memory[op_addr[1]] = pin_dq;
      writes++;
    end
    if (slot == SLOT_READ) begin
      if (memory.exists(op_addr[1])) bus = memory[op_addr[1]];
      else                           bus = unwritten(op_addr[1]);
      if (op_addr[1][20] == 1'b0 && int'(op_addr[1][19:0]) == flip_addr) begin
        bus[flip_bit] = !bus[flip_bit];
        flip_addr = -1;
      end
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
