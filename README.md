# caledonia-enc

caledonia_enc is the Tight encoder of our KVM-over-IP controller. It takes rectangles of 24-bit
pixels from the frame reader on a 32-bit valid/ready stream at 75 MHz, counts their colors
through a hash table, picks fill, bitmap, indexed palette, gradient or copy, compresses the
filtered data on four deflate engines with fixed Huffman codes, and sends each rectangle as one
packet on a 64-bit AXI4-Stream at 62.5 MHz. It is one flat sky130hd level with seven SRAM
macros, built with our own Yosys and OpenROAD flow.

![Placed layout](runs/placed_p16.png)

The block is not signed off. It has been placed with its scan chains stitched, given its clock
trees and routed globally, but global routing does not close (run G3), and the first detailed
route of that dirty pass had not finished at this commit, so there is no routed database, GDS
or whole sign-off run. The overflow lies where rectangle buffer 1 stands over window 2, and most
nets crossing there belong to the palette's read, whose registers and multiplexer placement
spreads along the middle band. The next change keeps the palette compact. The RTL of d10c7c1 is the candidate for the freeze, which is
not declared until a routed pass stands on it. Its synthesis gives 90,282 cells, 665,105 um2 of
cells and 1,897,943 um2 of macros, and at 46% utilization a core of 4,721.90 x 1,180.48 um
(die 4,743.66 x 1,202.24 um). The open items are listed in `signoff/pending`.

## Targets

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup at ss 100C 1.60 V | 13.333 ns, WNS >= 0 | -0.026 ns after the tree and repair; -5.850 ns at global route with 112,465 of overflow | 8f0e1a4, C4 and G3 |
| Output clock, setup at ss | 16.0 ns, WNS >= 0 | +4.467 ns after the tree | 8f0e1a4, C4 |
| Hold at ff -40C 1.95 V | >= 0 | +0.050 ns after the tree and hold repair; -0.943 ns at global route | 8f0e1a4, C4 and G3 |
| Engine rate (bytes per 1,000 offered cycles) | >= 1000 | 1000, resolution 1, measured from the ports | d10c7c1, bench run `workload` |
| Two rectangles compressing at once | yes | yes, 19 overlapping pairs | d10c7c1, bench run `workload` |
| Core clock skew at ss | port registers within 500 ps of the mean | 0.318 ns over all 14,733 registers, 7.51 ns mean insertion | 8f0e1a4, C4 |
| Output clock skew at ss | port registers within 500 ps of the mean | 0.463 ns over all 178 registers, 2.28 ns mean insertion | 8f0e1a4, C4 |
| Global route | no overflow | 112,465 after 10 passes (open) | 8f0e1a4, G3 |
| Starting utilization | 46% | 46.0% (core 4,721.90 x 1,180.48 um) | d10c7c1, P16 |
| Placed cells | about 38,000 | 97,006 (90,282 synthesized, HASH_HEADS 32) | 8f0e1a4, P16 |
| Scan chains | 8 | 8 stitched, 1,863 and 1,864 registers | 8f0e1a4, P16 |
| Four-state outputs after reset | none unknown | none, on the placed netlist | 1cae842, `scripts/xcheck.py` |
| Line and branch coverage | 90% | 99.6% of lines, 99.2% of branches | d10c7c1, sign-off's coverage check |
| Static IR drop | within 3% per rail | not measured yet | |
| Correlation, estimated against extracted delay | 10% on 95% of nets over 100 um | not measured on a clean route | |
| Correlation, global-route against sign-off slack | 0.4 ns on the 1,000 worst endpoints | not measured on a clean route | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the interface specification, the design plan, the design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `tb/` | the self-checking top-level testbench |
| `tests/` | model tests and the generated test cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the technology set-up in `flow/tech/` |
| `scripts/` | the floorplan and scan check, the scan shift simulation, the four-state reset check, the congestion map, the RC fit, the slack correlation, the targets that signoff does not measure |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `runs/` | the run table, run records and layout pictures |

## Tools and commands

The project needs the machine's `signoff` command, which is its sign-off, together with Yosys
(with `read_slang`), OpenROAD, Verilator 5, Python 3.11 and the sky130A kit in `$PDK_ROOT`.
The flow copies nothing from the kit into the repository.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, `signoff run signoff/caledonia_enc.toml --only lock,design,bench,coverage,mutants`,
the flow through placement (with the scan chains), `signoff run --early` on the placed database
and the floorplan and scan check. `make place` runs the flow alone, and `make cts groute droute
finish gds views` goes on to the clock tree, routing, GDS and the hand-off views. Every stage
reruns when the content of its inputs changes.

`make signoff` builds to GDS and the views, then runs the whole sign-off in every mode and
corner and the project's own checks: the scan shift simulation and the four-state reset check
on the final netlist, `scripts/targets.tcl` for the targets that signoff does not measure
(utilization, placed cells, insertion delay and skew), and the two correlation figures. Each
writes a verdict to `build/caledonia_enc/own/verdicts.txt`, and the target fails if any fails.
It has not yet run to a verdict, because no route has finished. `make rc-fit` refits
`flow/rc_table.tcl` to OpenRCX extraction of the routed block.

A dirty pass reaches the later stages with limits on make's command line, as in runs G3 and R1:

    make gds ROUTE_CONGESTION_ITERATIONS=10 ROUTE_OVERFLOW_LIMIT=10000000 ROUTE_ITERATIONS=2 \
        ANTENNA_ROUNDS=0 ROUTE_DRC_LIMIT=100000000 ANTENNA_NET_LIMIT=10000000
