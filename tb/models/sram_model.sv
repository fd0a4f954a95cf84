// 2M x 36 pipelined no-bus-latency synchronous SRAM
//
// A read or write is issued at a rising edge with ADV_N low. Write data is
// sampled at the second rising edge after the address. Read data leaves the
// output register at the first edge after the address and is valid tCO later,
// so the controller samples it at the second edge. ADV_N high continues a
// linear burst in the two low address bits.
`timescale 1ps/1fs
module sram_model #(
  parameter int  INDEX = 0,
  // Assumed figures for a 166 MHz part run at 133 MHz, in ns
  parameter real T_CO = 3.5,       // clock to output valid
  parameter real T_OH = 1.5,       // output hold after the next clock
  parameter real T_S  = 1.5,       // input setup
  parameter real T_H  = 0.5,       // input hold
  parameter real T_OE = 3.5        // OE_N low to output valid
) (
  input  logic        clk,
  input  logic [20:0] addr,
  input  logic        ce_n,
  input  logic        we_n,
  input  logic        adv_n,
  input  logic        oe_n,
  inout  wire  [35:0] dq
);

  typedef enum logic [1:0] {IDLE, READ, WRITE} op_e;

  typedef struct packed {
    logic        write;
    logic [20:0] addr;
    logic [35:0] data;
  } access_t;

  logic [35:0] mem [1 << 21];
  bit          written [1 << 21];

  // Monitor, drained by the testbench
  access_t     accesses[$];
  int          access_count;
  int          setup_violations;
  int          hold_violations;
  int          unwritten_reads;
  bit          timing_fatal = 0;
  bit          checks_on = 0;

  // Faults, set by the testbench. The monitor records each access at the
  // address the controller drove, with the data that the pins carried.
  // A stuck data or address line acts on reads only, so that the other
  // half's fill is not spoiled while the line is stuck.
  logic [20:0] flip_addr;           // one read of this address gets flip_mask
  int          flip_skip = -1;      // reads of flip_addr to pass first, -1 off
  logic [35:0] flip_mask;
  int          stuck_bit = -1;      // data line, -1 off
  bit          stuck_value;
  int          addr_stuck_bit = -1; // address line, -1 off
  bit          addr_stuck_value;
  logic [20:0] lose_addr;           // the next write to this address does not land
  bit          lose_armed = 0;
  bit          late = 0;            // read data one read behind
  int          faults_applied;      // reads and writes that a fault changed
  logic [35:0] late_data = '0;

  // Address pipeline

  op_e         op0 = IDLE, op1 = IDLE, op2 = IDLE;
  logic [20:0] addr0, addr1, addr2;

  // Output driver

  logic [35:0] dout;
  bit          drive;
  bit          oe_settling;

  assign dq = (drive && !oe_n) ? (oe_settling ? ~dout : dout) : 'z;

  always @(negedge oe_n) begin
    oe_settling = 1;
    #(T_OE * 1000.0) oe_settling = 0;
  end

  // Timing checks

  real last_edge_ps = -1e9;
  real last_input_ps = -1e9;
  real last_dq_ps = -1e9;
  int  edges;

  function automatic void violation(string kind, string what, real margin_ps);
    $display("[%0d ps] sram%0d: %s violation on %s, %0.3f ns", $time, INDEX, kind, what,
             margin_ps / 1000.0);
    if (timing_fatal) $fatal(1, "SRAM timing");
  endfunction

  always @(addr or ce_n or we_n or adv_n) begin
    if (checks_on && $realtime - last_edge_ps < T_H * 1000.0) begin
      hold_violations++;
      violation("hold", "address or control", $realtime - last_edge_ps);
    end
    last_input_ps = $realtime;
  end

  always @(dq) if (!drive || oe_n) begin
    if (checks_on && op2 == WRITE && $realtime - last_edge_ps < T_H * 1000.0) begin
      hold_violations++;
      violation("hold", "write data", $realtime - last_edge_ps);
    end
    last_dq_ps = $realtime;
  end

  // Clock edge

  always @(posedge clk) begin
    real now;
    now = $realtime;
    edges++;
    if (checks_on && now - last_input_ps < T_S * 1000.0) begin
      setup_violations++;
      violation("setup", "address or control", now - last_input_ps);
    end
    last_edge_ps = now;

    // complete the write issued two edges ago
    op2 = op1;
    addr2 = addr1;
    if (op2 == WRITE) begin
      if (checks_on && now - last_dq_ps < T_S * 1000.0) begin
        setup_violations++;
        violation("setup", "write data", now - last_dq_ps);
      end
      if (lose_armed && addr2 == lose_addr) begin
        lose_armed = 0;
        faults_applied++;
      end else begin
        mem[addr2] = dq;
        written[addr2] = 1;
      end
      accesses.push_back({1'b1, addr2, dq});
      access_count++;
    end

    // read issued one edge ago goes to the output register
    op1 = op0;
    addr1 = addr0;
    if (op1 == READ) begin
      access_t entry;
      logic [20:0] location;
      logic [35:0] value;
      location = addr1;
      if (addr_stuck_bit >= 0) location[addr_stuck_bit] = addr_stuck_value;
      value = mem[location];
      if (stuck_bit >= 0) value[stuck_bit] = stuck_value;
      if (flip_skip >= 0 && addr1 == flip_addr) begin
        if (flip_skip == 0) value ^= flip_mask;
        flip_skip--;
      end
      if (late) begin
        logic [35:0] taken;
        taken = late_data;
        late_data = value;
        value = taken;
      end else begin
        late_data = value;
      end
      if (value != mem[addr1]) faults_applied++;
      entry = {1'b0, addr1, value};
      if (!written[location]) unwritten_reads++;
      accesses.push_back(entry);
      access_count++;
      fork
        launch(entry.data);
      join_none
    end else if (drive) begin
      fork
        release_bus();
      join_none
    end

    // new command
    if (!adv_n) begin
      op0 = ce_n ? IDLE : (we_n ? READ : WRITE);
      addr0 = addr;
    end else if (op0 != IDLE) begin
      addr0 = {addr0[20:2], addr0[1:0] + 2'd1};
    end
  end

  // Between tOH and tCO the bus carries the complement of the new word, so a
  // capture in that window shows up as wrong codes rather than passing.
  task automatic launch(logic [35:0] value);
    #(T_OH * 1000.0);
    drive = 1;
    dout = ~value;
    #((T_CO - T_OH) * 1000.0);
    dout = value;
  endtask

  task automatic release_bus();
    #(T_OH * 1000.0);
    if (op1 != READ) drive = 0;
  endtask

  initial begin
    drive = 0;
    dout = '0;
    oe_settling = 0;
  end

endmodule
