#!/usr/bin/env bash
# Gate-level smoke test of a synthesized netlist in the top-level testbench
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=$(realpath -m "${BUILD:-$ROOT/build/gate}")
MODEL_BUILD=$(realpath -m "${MODEL_BUILD:-$BUILD/model}")
CASES=$(realpath -m "${CASES:-$BUILD/cases}")
TESTS=${TESTS:-"smoke:zero smoke:short_rot"}
JOBS=${JOBS:-4}
CELLS=$(yosys-config --datdir)/lattice
NETLIST=${NETLIST:+$(realpath -m "$NETLIST")}
JSON=${JSON:+$(realpath -m "$JSON")}
PLANT=${PLANT:-}
mkdir -p "$BUILD"
cd "$ROOT"

# netlist
# By default syn/gate.ys synthesizes the short-frame design. JSON takes a
# design that synthesis has already written, such as build/synth/slm_top.json,
# the one nextpnr reads. NETLIST takes a Verilog netlist as it is.
if [ -n "$JSON" ]; then
  [ -s "$JSON" ] || { echo "gate: no synthesized design $JSON"; exit 1; }
  NETLIST=$BUILD/slm_top.v
  rm -f "$NETLIST"
  yosys -q -l "$BUILD/netlist.log" -p "read_json $JSON; write_verilog -noattr $NETLIST" > /dev/null \
    || { tail -20 "$BUILD/netlist.log" || true; echo "gate: netlist not written"; exit 1; }
elif [ -z "$NETLIST" ]; then
  NETLIST=$ROOT/build/gate/slm_top.v
  rm -f "$NETLIST"
  yosys -l "$BUILD/synth.log" -s syn/gate.ys > /dev/null \
    || { tail -20 "$BUILD/synth.log" || true; echo "gate: synthesis failed"; exit 1; }
fi
[ -s "$NETLIST" ] || { echo "gate: no netlist $NETLIST"; exit 1; }

# planted fault
# PLANT inverts the LUT behind one bit of the code that lane 2's halftoner
# picks. Every test must then fail on a wrong code, or the script fails.
if [ -n "$PLANT" ]; then
  python3 - "$NETLIST" "$BUILD/slm_top_planted.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
cell = r"\u_core.u_lanes.g_lane[2].u_lane.u_dose.code10_LUT4_Z "
pattern = re.compile(r"\.INIT\(16'h([0-9a-f]{4})\)(\n  \) )" + re.escape(cell) + r" \(")
found = pattern.search(text)
if not found:
    sys.exit(f"gate: no LUT4 named {cell.strip()} to plant")
inverted = f"{~int(found.group(1), 16) & 0xffff:04x}"
text = text[:found.start(1)] + inverted + text[found.end(1):]
open(sys.argv[2], "w").write(text)
print(f"gate: planted INIT 16'h{inverted} in place of 16'h{found.group(1)} in {cell.strip()}")
EOF
  NETLIST=$BUILD/slm_top_planted.v
fi

# Yosys cell models
# cells_sim_ecp5.v is not read whole, because its DP16KD is an empty black box.
printf '`include "%s"\n' common_sim.vh ccu2c_sim.vh > "$BUILD/cells_yosys.v"

# Synthesis turns every BB (the SRAM data pins) into a TRELLIS_IO. Yosys's
# TRELLIS_IO compares T with 1'bz, which Verilator rejects as a tristate in
# top-level I/O, so this model is read first and Verilator drops the later
# definition with a MODDUP warning. It adds the 3.25 ns clock-to-pad time of
# the DQ output registers, which slm_top models in front of BB only outside
# synthesis; without it the write data leaves before the SRAM clock edge.
cat > "$BUILD/trellis_io.v" <<'EOF'
`timescale 1ns / 1ps
module TRELLIS_IO (inout B, input I, input T, output O);
  parameter DIR = "INPUT";
  wire pad_data, pad_tristate;
  assign #3.25 pad_data = I;
  assign #3.25 pad_tristate = T;
  assign B = DIR == "INPUT" || pad_tristate ? 1'bz : pad_data;
  assign O = B;
endmodule
EOF

# Block RAM and multiplier models
# Yosys has no behaviour for these two. The block RAM covers the x18 and x36
# modes that memory mapping and rtl/common/ebr_sdp.sv use and the x9 mode of the
# signature stores, and stops on any other.
{
cat <<'EOF'
`timescale 1ns / 1ps
module DP16KD (
  input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input CEA, OCEA, CLKA, WEA, RSTA,
  input CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input CEB, OCEB, CLKB, WEB, RSTB,
  input CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
EOF
for index in $(seq 0 63); do
  printf '  parameter [319:0] INITVAL_%02X = 320'"'"'h0;\n' "$index"
done
printf '  localparam [20479:0] INIT = {'
for index in $(seq 63 -1 1); do printf 'INITVAL_%02X, ' "$index"; done
printf 'INITVAL_00};\n'
cat <<'EOF'

  // 1,024 entries of 18 bits; an x36 word w is entries 2w (low) and 2w+1
  reg [17:0] mem [0:1023];
  reg [17:0] latch_a, latch_b, out_a, out_b;
  reg [35:0] latch_wide, out_wide;

  wire clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;
  wire reset_a = RESETMODE == "ASYNC" && RSTA;
  wire reset_b = RESETMODE == "ASYNC" && RSTB;
  wire [13:0] addr_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] addr_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] din_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                       DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] din_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                       DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire sel_a = {CSA2, CSA1, CSA0} == {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
  wire sel_b = {CSB2, CSB1, CSB0} == {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};
  wire wide = DATA_WIDTH_A == 36;

  // The x9 mode addresses entries on AD13 to AD3, here the low or high half
  // of an x18 word
  wire narrow = DATA_WIDTH_A == 9;
  wire [1:0] lanes_a = narrow ? (addr_a[3] ? 2'b10 : 2'b01) : addr_a[1:0];
  wire [1:0] lanes_b = narrow ? (addr_b[3] ? 2'b10 : 2'b01) : addr_b[1:0];
  wire [17:0] write_a = narrow ? {din_a[8:0], din_a[8:0]} : din_a;
  wire [17:0] write_b = narrow ? {din_b[8:0], din_b[8:0]} : din_b;
  wire [35:0] dout_wide = REGMODE_B == "OUTREG" ? out_wide : latch_wide;
  wire [17:0] dout_a = wide ? dout_wide[17:0] : REGMODE_A == "OUTREG" ? out_a : latch_a;
  wire [17:0] dout_b = wide ? dout_wide[35:18] : REGMODE_B == "OUTREG" ? out_b : latch_b;

  function [17:0] merge(input [17:0] old, input [17:0] data, input [1:0] enable);
    merge = {enable[1] ? data[17:9] : old[17:9], enable[0] ? data[8:0] : old[8:0]};
  endfunction

  function [17:0] pick(input [17:0] word, input [1:0] lanes);
    pick = narrow ? {9'd0, lanes[1] ? word[17:9] : word[8:0]} : word;
  endfunction

  integer i;
  initial begin
    if (!((DATA_WIDTH_A == 18 && DATA_WIDTH_B == 18) || (DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36) ||
          (DATA_WIDTH_A == 9 && DATA_WIDTH_B == 9))
        || (RESETMODE != "SYNC" && RESETMODE != "ASYNC")) begin
      $display("DP16KD model: widths %0d and %0d or reset mode %s not modelled", DATA_WIDTH_A, DATA_WIDTH_B,
               RESETMODE);
      $finish;
    end
    for (i = 0; i < 1024; i = i + 1) mem[i] = INIT[20 * i +: 18];
    latch_a = 0; latch_b = 0; out_a = 0; out_b = 0; latch_wide = 0; out_wide = 0;
  end

  // Port A: an x18 port, or the write side of the x36 mode with its four
  // byte enables on ADA3 to ADA0
  always @(posedge clock_a or posedge reset_a) begin
    if (reset_a) begin
      latch_a <= 0;
      out_a <= 0;
    end else if (wide) begin
      if (CEA && sel_a && WEA) begin
        mem[{addr_a[13:5], 1'b0}] <= merge(mem[{addr_a[13:5], 1'b0}], din_a, addr_a[1:0]);
        mem[{addr_a[13:5], 1'b1}] <= merge(mem[{addr_a[13:5], 1'b1}], din_b, addr_a[3:2]);
      end
    end else begin
      if (CEA && sel_a && WEA)
        mem[addr_a[13:4]] <= merge(mem[addr_a[13:4]], write_a, lanes_a);
      if (RSTA) latch_a <= 0;
      else if (CEA && sel_a && (!WEA || WRITEMODE_A == "READBEFOREWRITE")) latch_a <= pick(mem[addr_a[13:4]], lanes_a);
      else if (CEA && sel_a && WRITEMODE_A == "WRITETHROUGH")
        latch_a <= pick(merge(mem[addr_a[13:4]], write_a, lanes_a), lanes_a);
      if (RSTA) out_a <= 0;
      else if (OCEA) out_a <= latch_a;
    end
  end

  // Port B: an x18 port, or the read side of the x36 mode
  always @(posedge clock_b or posedge reset_b) begin
    if (reset_b) begin
      latch_b <= 0;
      out_b <= 0;
      latch_wide <= 0;
      out_wide <= 0;
    end else if (wide) begin
      if (RSTB) latch_wide <= 0;
      else if (CEB && sel_b) latch_wide <= {mem[{addr_b[13:5], 1'b1}], mem[{addr_b[13:5], 1'b0}]};
      if (RSTB) out_wide <= 0;
      else if (OCEB) out_wide <= latch_wide;
    end else begin
      if (CEB && sel_b && WEB)
        mem[addr_b[13:4]] <= merge(mem[addr_b[13:4]], write_b, lanes_b);
      if (RSTB) latch_b <= 0;
      else if (CEB && sel_b && (!WEB || WRITEMODE_B == "READBEFOREWRITE")) latch_b <= pick(mem[addr_b[13:4]], lanes_b);
      else if (CEB && sel_b && WRITEMODE_B == "WRITETHROUGH")
        latch_b <= pick(merge(mem[addr_b[13:4]], write_b, lanes_b), lanes_b);
      if (RSTB) out_b <= 0;
      else if (OCEB) out_b <= latch_b;
    end
  end

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = dout_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dout_b;
endmodule

// Multiplier without its registers, as synthesis places it
module MULT18X18D (
  input A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
  output P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0
);
  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire signed [35:0] product = $signed({SIGNEDA && a[17], a}) * $signed({SIGNEDB && b[17], b});

  always @* if (SOURCEA || SOURCEB) begin
    $display("MULT18X18D model: shift-register inputs not modelled");
    $finish;
  end

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
          P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product;
endmodule
EOF
} > "$BUILD/cells_gate.v"

# testbench build
# The cases and the testbench must use the row count that synthesis was given.
# syn/gate.ys sets it and syn/synth.ys keeps the default of slm_top.
if [ -n "$JSON" ]; then
  FRAME_ROWS=${FRAME_ROWS:-$(sed -n 's/^ *parameter int FRAME_ROWS = \([0-9]*\).*/\1/p' rtl/slm_top.sv)}
else
  FRAME_ROWS=${FRAME_ROWS:-$(sed -n 's/.*-G FRAME_ROWS=\([0-9]*\).*/\1/p' syn/gate.ys)}
fi
[ -n "$FRAME_ROWS" ] || { echo "gate: no FRAME_ROWS for the netlist"; exit 1; }
echo "gate: $NETLIST, FRAME_ROWS $FRAME_ROWS"
TB="tb/models/link_pkg.sv tb/models/sram_model.sv tb/system/raster_link.sv tb/system/driver_rx.sv tb/system/tb_system.sv"
PRIMITIVES="sim/ecp5/DELAYG.v sim/ecp5/EHXPLLL.v sim/ecp5/ECLKSYNCB.v sim/ecp5/ECLKBRIDGECS.v sim/ecp5/CLKDIVF.v sim/ecp5/IDDRX2F.v
            sim/ecp5/IDDRX1F.v sim/ecp5/ODDRX2F.v sim/ecp5/ODDRX1F.v"
rm -rf "$BUILD/obj"
/usr/bin/time -v -o "$BUILD/build.time" \
  verilator --binary --timing -O2 -j "$JOBS" --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN -Wno-ZERODLY -Wno-SYNCASYNCNET -Wno-SPECIFYIGN --top-module tb_system -Itb/system \
    +define+FRAME_ROWS=$FRAME_ROWS +define+GATE_LEVEL +define+NO_INCLUDES +incdir+"$CELLS" -Mdir "$BUILD/obj" -o Vtb_system \
    $PRIMITIVES "$BUILD/trellis_io.v" "$BUILD/cells_yosys.v" "$BUILD/cells_gate.v" "$NETLIST" $TB > "$BUILD/build.log" 2>&1 \
  || { tail -30 "$BUILD/build.log"; echo "gate: testbench build failed"; exit 1; }
grep -E "Elapsed|Maximum resident" "$BUILD/build.time"
if grep "^%Warning-MODDUP" "$BUILD/build.log" | grep -v "module: 'TRELLIS_IO'"; then
  echo "gate: a cell model is defined twice"
  exit 1
fi

# tests
for name in $(printf '%s\n' $TESTS | sed 's/.*://; s/,/ /g' | sort -u); do
  make -s -C model BUILD="$MODEL_BUILD" CASES="$CASES" "$CASES/$name/stats.txt"
done
rm -rf "$BUILD/logs"
if [ -z "$PLANT" ]; then
  JOBS=$JOBS python3 tools/run_tests.py "$BUILD/obj/Vtb_system" "$CASES" "$BUILD/logs" $TESTS
  exit
fi
if JOBS=$JOBS python3 tools/run_tests.py "$BUILD/obj/Vtb_system" "$CASES" "$BUILD/logs" $TESTS; then
  echo "gate: planted fault not caught"
  exit 1
fi
for log in "$BUILD"/logs/*.log; do
  grep -q "ERROR: stripe [0-9]* frame [0-9]* row [0-9]* column [0-9]*: code" "$log" \
    || { echo "gate: $log failed without a wrong code"; exit 1; }
done
echo "gate: planted fault caught by every test"
