# Top-level testbench, full 1,024 x 256 frames

`make full` builds the top-level testbench at FRAME_ROWS 256 and runs test smoke on case full (tests/cases/full.cfg): two frames of 1,024 x 256 mirrors at a rotation of 10 mrad, a random distortion grid of up to 4 pixels on every node, a gamma 2.2 level table, 5% gain spread and offsets up to 40. The stripe is 544 rows of 58 words. The run used the RTL and testbench of commit ce46d56 (the testbench's strobe period and DEADLINE follow FRAME_ROWS, 500 us and 445 us for full frames).

| Check | Result |
|---|---|
| IMAGE frames on both driver links | 2 of 2, CRC good, every one of the 524,288 codes equal to the model's |
| SRAM accesses checked slice by slice | 194,880 |
| Driver model at each strobe | dark, image 4/0, image 4/1, dark |
| Flag log | empty |
| Simulated time, wall time | 7 ms, 371 s |

```
link 0: 4 frames, IMAGE frames by stripe 2 0
link 1: 4 frames, IMAGE frames by stripe 2 0
sram: 194880 accesses checked on all slices
strobe 0: dark
strobe 1: image 4/0
strobe 2: image 4/1
strobe 3: dark
PASS smoke
```

The first full run failed: every frame went dark, because the testbench still wrote the short-frame DEADLINE of 45 us and strobed every 60 us, while a full frame takes 437 us. The flag log showed the deadline cause. The testbench now takes both from FRAME_ROWS, and the second run passed. The run checks one stripe only; consecutive full-length stripes at line rate were not simulated.

The run was repeated on the RTL of commit 5b155e2 (free-running lane stages behind the fetch stage, FIFO output buffers, per-lane frame parameters, registered FIFO levels) with the testbench of bb3ae75. It passed in 346 s with the same figures: two IMAGE frames on each link, every code equal to the model's, 194,880 SRAM accesses checked and the same four flashes.

It was repeated again on the RTL of commit f01e8c0 (write FIFOs read through the block RAM output registers, lane heads in the frame assembler, the level table's ready from a flop, the SRAM address held between commands) with the testbench of df47a2d. It passed in 203 s with the same figures.
