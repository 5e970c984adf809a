# caledonia-enc

caledonia_enc is the Tight encoder of our KVM-over-IP controller. It takes rectangles of 24-bit
pixels from the frame reader on a 32-bit valid/ready stream at 75 MHz, counts their colors
through a hash table, picks fill, bitmap, indexed palette, gradient or copy, compresses the
filtered data on four deflate engines with fixed Huffman codes, and sends each rectangle as one
packet on a 64-bit AXI4-Stream at 62.5 MHz. It is one flat sky130hd level with seven SRAM
macros, built with our own Yosys and OpenROAD flow.

![Placed layout](runs/placed_c679f07.png)

The block is not signed off. It has been placed and given its clock trees, but global routing
does not close yet (run G1), so there is no routed database, GDS or whole sign-off run. The
figures below come from placement, from the clock-tree stage and from the RTL testbench. The
open items are listed in `signoff/pending`.

## Targets

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup at ss 100C 1.60 V | 13.333 ns, WNS >= 0 | +0.176 ns at placement, ideal clocks | c679f07, P4 |
| Output clock, setup at ss | 16.0 ns, WNS >= 0 | +5.447 ns at placement | c679f07, P4 |
| Hold at ff -40C 1.95 V | >= 0 | +0.154 ns at placement, before hold repair | c679f07, P4 |
| Engine rate (bytes per 1,000 offered cycles) | >= 1000 | 1000, resolution 1, measured from the ports | e7719a4, bench run `workload` |
| Two rectangles compressing at once | yes | yes, 19 overlapping pairs | c679f07, bench run `workload` |
| Core clock skew at ss | port registers within 500 ps of the mean | 1.45 ns over all registers, 6.58 ns mean insertion (open) | 006a744, C1 |
| Setup and hold after the tree and repair | >= 0 | +0.620 ns at ss, +0.048 ns at ff | 006a744, C1 |
| Starting utilization | 46% | 45.9% (core 4,700 x 1,175 um) | c679f07, P4 |
| Placed cells | about 38,000 | 87,638 (84,482 synthesized, HASH_HEADS 32) | c679f07, P4 |
| Scan chains | 8 | 14,906 scan flops, chains not stitched yet | c679f07, P4 |
| Static IR drop | within 3% per rail | not measured yet | |
| Correlation, estimated against extracted delay | 10% on 95% of nets over 100 um | not measured yet | |
| Correlation, global-route against sign-off slack | 0.4 ns on the 1,000 worst endpoints | not measured yet | |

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
| `scripts/` | the floorplan and scan check |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `runs/` | the run table, run records and layout pictures |

## Tools and commands

The project needs the machine's `signoff` command, which is its sign-off, together with Yosys
(with `read_slang`), OpenROAD, Verilator 5, Python 3.11 and the sky130A kit in `$PDK_ROOT`.
The flow copies nothing from the kit into the repository.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, `signoff run signoff/caledonia_enc.toml --only lock,design,bench,mutants`,
the flow through placement, `signoff run --early` on the placed database and the floorplan
check. `make place` runs the flow alone, `make cts groute` goes on to the clock tree and global route,
and every stage reruns when the content of its inputs
changes.
