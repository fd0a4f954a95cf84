# CI time

The CI run of 64bdc9b took 1,731 s, and `make -j4 test` on a clean clone of a997cfd took 1,612 s. The top-level stage set that length. Its simulator took 280 s to build, it started only after the unit stages, and its longest tests kept the tables over SCK or ran the whole permit sweep in one simulation.

## Causes and fixes

The simulator build waited on gcc for one file. Verilator writes the coroutines of the testbench's initial blocks into the first root file, and the test dispatch with every test inside it is one function of about 94,000 lines. gcc took 262 s on that file at -Os, 279 s at -O1, 221 s at -Og and 19 s at -O0. The file holds testbench code only, so tests/system/initial_O0.mk (read by make after Verilator's own makefile) compiles it at -O0 without the precompiled header. The build went from 280 s to 44 s. The tests run about 8% slower, because the testbench's own monitors are in that file: deadline:zero took 96 s against 89 s, and two:zero,short_rot 214 s against 194 s, side by side on an otherwise idle machine.

Under `make -j4 test` the tb target waited for model-lib, and make started it only after the rest of the list, at 396 s in the run of 898f3c6. tb now makes a model of its own in its build folder, comes first in the list, and makes both simulators and the cases side by side (331b2db).

The two test pools (nine and six jobs) were unbalanced. In the run of 898f3c6 the main list held 6,269 s of test time and the checked list 1,633 s, so the checked list's six slots sat idle after about 270 s. Both lists now share one pool of fifteen, in order of length.

Three tests were far longer than the rest. permit_sweep (732 s) now runs as three interleaved parts side by side (+sweep_parts, +sweep_part), and each part checks that it took its share of the 41 steps. smoke:zero with every table over SCK (639 s) moved to `make full-spi`, which `make full` runs. The other smoke tests, the two board tests and sram_release now load the grid, gain and offset tables through the SPI port's bus (runs/tb_checked.md). Register writes, level bursts, yaw entries and COMMIT still go over SCK with their CRCs in every test.

## Runs

Each run is `bash .ci/run` (or `make -j4 test`) on a clean clone with HOME empty, on this machine.

| Commit | Run | Time | Top-level tests from | Longest test | Load beside it |
|---|---|---|---|---|---|
| a997cfd | `make -j4 test` | 1,612 s | not recorded | pll_pix_loss, 619 s | release run, about 20 |
| 64bdc9b | CI of that submission | 1,731 s | not recorded | not recorded | none |
| 898f3c6 | `.ci/run` | 1,276 s | 485 s | permit_sweep part, 330 s | other simulations on 4 cores |
| 331b2db | `.ci/run` | 836 s | 107 s | two:yaw_a,yaw_b, 511 s | the same, about 19 |
| d71b5f1 | `.ci/run` | 911 s | 110 s | pix_reset:yaw_a,yaw_b, 526 s | the release run's rate and gate-level simulations, about 6 |
| a0fe4ce | `.ci/run` | 3,307 s | not recorded | data_long_short:zero,short1, 2,036 s | the release run of a0fe4ce (four place and route seeds, take-outs, rate and gate-level simulations), 30 to 60 |
| 83fabe7 | `.ci/run` | 2,047 s | not recorded | not recorded | the last place and route seed and planted rate runs of the release run, about 20 |
| 7042c85 | `.ci/run` | 2,041 s | not recorded | data_long_short:zero,short1, 668 s | the simulation part of the release run of release 1.4 (take-outs, rate and gate-level simulations), 16 to 22 |
| 4655499 | `.ci/run` | 1,476 s | 173 s | data_long_short:zero,short1, 462 s | none, load 0 at the start |
| 413162c | `.ci/run` | 1,547 s | not recorded | not recorded | none, load 0.1 at the start |
| 4ae46e9 | `.ci/run` | 1,704 s | not recorded | not recorded | the release run of release 1.5 (four place and route seeds, take-outs and full-length simulations), 30 to 50 |
| 50ef638 | `.ci/run` | 1,055 s | 104 s | data_long_short:zero,short1, 329 s | none, load 0 at the start |
| be4cf46 | `.ci/run` | 2,207 s | not recorded | not recorded | the release run of release 1.6 (synthesis, budget, the first simulations, four place and route seeds), 25 to 40 |
| be4cf46 | `.ci/run` | 915 s | not recorded | not recorded | none, load 0.18 at the start |

The runs of 331b2db and d71b5f1 passed every stage, with 39 top-level tests (30 in the main simulator and 9 in the checked one). In the run of d71b5f1 the top-level stage ended last, at 911 s; the model tests, which now start after the top-level, planted-fault, synthesis and four-state stages, ended at 825 s. The run of a0fe4ce passed every stage with 52 top-level tests (30 in the main simulator and 22 in the checked one), on a machine that ran the release run beside it, so its time says little about an unloaded run; the same test took 506 s at four jobs with nothing beside it (runs/data_check.md). An earlier clean-clone run of 39106a9 on the same loaded machine failed in the four-state stage: the planted run's vvp reached its 600 s limit. The limit is now 1,500 s (a09f9f4); a time-out still fails. The CI run of the submission that carries this record reports its own time.

The run of 7042c85, whose RTL and tests are those of release 1.4, passed every stage with 53 top-level tests (30 in the main simulator and 23 in the checked one, sram_flip with `+in_band` the new one) and 10 of 10 planted faults caught, each baseline passing. It ran beside the release run's simulation part, so its time is again not that of an unloaded machine; the twenty-minute aim was not shown unloaded in this session.

The run of 4655499 (documents on top of 7042c85) started on an idle machine and passed every stage in 1,476 s, over the twenty minutes. Its two top-level simulators were built 173 s after the start, the pool of 53 tests ran for 12.7 minutes (10,790 s of CPU time in 15 jobs, the 14 data check tests 3,204 s of it), and the other stages of `make -j4 test` ran on for 9 more minutes after the pool ended.

413162c started the unit tests beside the top-level pool instead of after it. On the same idle machine it took 1,547 s, longer: the pool ran 15.2 minutes instead of 12.7 and the unit stage, now competing with it, ended last after 24 minutes. The order was taken back.

The run of 4ae46e9, the RTL and tests of release 1.5, passed every stage with 57 top-level tests (34 in the main simulator and 23 in the checked one; back_to_back and window, two each, are the new ones), 11 planted faults caught and 2 listed as equivalent, the reset crossing check of the synthesized netlist with no violation, and the reset check's own test. It ran on a clean clone with HOME empty beside the whole release run, at a load of 30 to 50 on 15 cores, so it says nothing about the twenty-minute aim on an idle machine.

The run of 50ef638 (run records and documents on top of 4ae46e9) started after the release run had ended, at a load of 0, and passed every stage in 1,055 s with the same 57 top-level tests, planted faults and reset crossing check. The two top-level simulators were built 104 s after the start and the synthesized netlist was written about 345 s after it. This machine is not the one of the idle run of 4655499 (1,476 s), and the two times are not a comparison of the commits.

The run of be4cf46, the RTL and tests of release 1.6, passed every stage with the same 57 top-level tests, 11 planted faults caught and 2 listed as equivalent, 32 model tests, the reset crossing check of the synthesized netlist (0 violations, 23 of 23 bus synchronizers contained) and the tests of the hold, crossing (with the far-reset cases) and reset crossing checks. It ran on a clean clone with HOME empty beside the release run, at a load of 25 to 40 on 15 cores.

The second run of be4cf46 started after the release run had ended, at a load of 0.18, and passed every stage in 915 s with the same tests and results.
