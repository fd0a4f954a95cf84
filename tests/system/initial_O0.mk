# Read by make after Verilator's makefile of the top-level testbench
# (verilator -MAKEFLAGS). Verilator writes the coroutines of the testbench's
# initial blocks, the test dispatch with every test among them, into the
# first root file, where the dispatch is one function of about 90,000 lines.
# gcc takes about 260 s on that file at -Os and about 20 s at -O0, and the
# build of the simulator waits for it. The file holds testbench code only, so
# it is compiled without optimization, and without the precompiled header,
# which was made at -Os.
Vtb_system___024root__0.o: OPT_FAST = -O0
Vtb_system___024root__0.o: VK_PCH_I_FAST = -include Vtb_system__pch.h
