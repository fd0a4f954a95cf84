# Reference model on full frames (case full)

We ran the reference model on two full 1,024 x 256 frames of tests/cases/full.cfg: rotation 10 mrad, a random distortion grid of up to 4 pixels on every node, a gamma 2.2 level table, 5% gain spread and offsets of up to 40 dose units. The case was generated with tools/gen_case.py and run with `make -C model cases` on the tree of the commit that adds this record (parent e44f587). Both frames took 0.09 s.

| Frame | Mean dose error | RMS dose error | Clamp events | Max abs(E) | Window misses |
|---|---|---|---|---|---|
| 0 | 0.0098 | 44.97 | 0 | 142 | 0 |
| 1 | -0.0002 | 44.11 | 0 | 142 | 0 |

The dose error is L[Q] minus the corrected dose CS, in 12-bit dose units. The RMS error is about a third of the mean level step of this table (132), as expected from error diffusion. The row-residue clamp never acted, and the largest residue is 1% of the 16-bit range.

Excerpt of stats.txt, frame 0:

```
  histogram
     0.. 7   75449   29837   22631   37313   10049     298     260     270
     8..15     348     403     464     493     510     564     641     655
    16..23     734     767     815     820     964    1006    1177    1241
    24..31    1482    6420    2066      61      64      87   12800   51455
```

The first run of this case used the row window -12, 280 that the specification first gave. It lost 8 neighbor fetches a frame (104 in case edge_max), because a 10 mrad rotation moves the rows by up to 10.23 across the array, and the window ends at YB + 267 while Y reaches YB + 270.3. The default window is now -16, 288, and the generator picks it whenever it covers the case. The per-column means and the other frames are in build/cases/full/stats.txt after `make -C model cases`. Only the model itself was run here; no RTL was compared in this record.
