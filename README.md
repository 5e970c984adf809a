# caledonia-enc

caledonia_enc is the Tight encoder of our KVM-over-IP controller. It takes rectangles of 24-bit
pixels from the frame reader on a 32-bit valid/ready stream at 75 MHz, counts their colors
through a hash table, picks fill, bitmap, indexed palette, gradient or copy, compresses the
filtered data on four deflate engines with fixed Huffman codes, and sends each rectangle as one
packet on a 64-bit AXI4-Stream at 62.5 MHz. It is one flat sky130hd level with seven SRAM
macros, built with our own Yosys and OpenROAD flow.

![Routed layout of run R12 after its ECO, of the RTL of 4dd9d2c, not signed off (SIGNOFF OPEN)](runs/routed_r12_final.png)

The block is not signed off, and no release has been made. The RTL was revised in commits
aa1092e to c55af07, in 4dd9d2c and in 79b84da and cc64e2e. A reset of one domain reaches the other only
through a synchronized handshake, so `pix_ready` and the output stage change only at their own
clock's edges. The output side lets its FIFO read side go only on the core's echo of the held
read side, and an output reset sets the core's view of it to held and clears the echo at once,
so the read side lets go only after the core has cleared the write pointer after the latest
output reset, however closely output resets follow each other. A pixel whose hash lookup meets
another color re-reads the next table entry at once, so each further entry costs one stall
cycle. Full-color compressed data leaves lane 3 of the rectangle buffer once the feeder has
passed the word, so no write-back backlog outlasts a rectangle's data. On the RTL of cc64e2e
the bench, coverage, mutants (26 of 30 against the bar of 26) and reset path checks pass.

The last layout that reached sign-off is R12, a clean checkout's `make -j 3 signoff` of 7525c70,
of the RTL of 4dd9d2c, whose reset handshake has the fault that 79b84da and cc64e2e repair. Its
sign-off ended with SIGNOFF OPEN. Setup at ss in `func` missed by 0.973 ns on 62 endpoints, and
slew and capacitance missed at nets that the ECO's route sent on long detours or that the ECO
rebuilt, and the mutants check caught 25 of 30. Each of these is on its pending row. Routing,
DRC, LVS and 22 other checks passed, hold was met in every mode and corner, and the scan shift
simulation, the four-state reset check, the view check and the targets check passed. The RC and
slack correlation checks failed. The newest RTL, of cc64e2e, is not signed off. Its layout, R13,
is a clean checkout's `make -j 3 signoff` of cc64e2e. Its global route has no overflow with
setup met by 0.731 ns, and its detailed route ended clean. Before R13's ECO the ECO stage was
changed at the two causes that R12's records give for its setup, slew and capacitance misses:
strong buffers are now placed from their driver's pin, and far nets at macros keep a short way.
Whether that clears those misses is not yet known. With the guides of that change, R13's ECO
route stopped falling on met3 to met5 and was stopped at its 9th pass (9,442 violations at the
8th). Trial routes from R13's ECO database traced this to the boxes given to 86 nets at macros.
With those nets on their guides from before the ECO and their incremental ones instead, as the
flow does from cced35c, 73 violations were left on met3 to met5 at the 6th pass and 4,070 in all
at the 7th, when the trial was stopped. The ECO route still converges more slowly than the
detailed route, and its cause is open. No layout of cc64e2e has reached sign-off
(`runs/README.rst`, section Reset handshake rebuilt). `signoff/pending` holds the open items. Of
the reviews of the reset handshake (`doc/design_review.rst`), the low case 4 of the second
review is open, and the third review's low case 4, a one-cycle run of the data path at an output
reset with the write pointer held clear, is accepted and stated in the plan.

## Targets

Figures name their commit and run (`runs/README.rst`). The function figures come from the RTL of
cc64e2e, in its function checks. Rows that name R12 come from the sign-off run of the RTL of
4dd9d2c, the last that reached sign-off. The other layout figures come from R6, the clean
checkout's `make -j 3 signoff` on the RTL before aa1092e; G15 is the global route of the tree C9
(609e059), which R6 reproduced.

| Target | Statement of work | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup at ss 100C 1.60 V | 13.333 ns, WNS >= 0 | -0.973 ns on 62 of 30,609 endpoints, worst in engine 2's match loop from window 2's `dout1[9]`, a net that the ECO rebuilt to span 517 um; open. +1.240 ns at tt. Shift setup +3.253 ns at ss | 7525c70 R12 |
| Output clock, setup at ss | 16.0 ns, WNS >= 0 | met in sign-off | b1d4b06 R6 |
| Hold at ff -40C 1.95 V (and at ss and tt) | >= 0 | met in every mode and corner, worst +0.035 ns at ff and +0.002 ns in `shift` at tt | 7525c70 R12 |
| Engine rate (bytes per 1,000 offered cycles) | >= 1000 | 1000: the lowest rate of the 80 rectangles of the workload run's calibration pass, measured from the ports, 65 of them literal-only and 15 with matches, among them quiet-then-literal copy and gradient rectangles whose compressed data end just under the pixel count (962 on the RTL before 1df27a9) | cc64e2e, bench run `workload` in the function checks |
| Two rectangles compressing at once | yes | yes, 19 overlapping pairs | cc64e2e, bench run `workload` |
| Core clock skew at ss | port registers within 500 ps of the mean | 0.393 ns over 50 port registers, mean insertion 8.827 ns (2.014 ns over all 14,922 registers) | 7525c70 R12 |
| Output clock skew at ss | port registers within 500 ps of the mean | 0.034 ns over 152 port registers, mean insertion 3.218 ns | 7525c70 R12 |
| Global route | no overflow | 0 | 7525c70 R12 |
| Detailed route | no violations | 0 router violations and 0 antenna nets at the detailed route and after the ECO's route; routing, DRC (KLayout, kit deck, density not checked) and LVS pass in sign-off | 7525c70 R12 |
| Starting utilization | 46% | 46.3% on the frozen core of 4,721.90 x 1,180.48 um (die 4,743.66 x 1,202.24 um) | 7525c70 R12 |
| Placed cells | about 38,000 (statement of work); about 95,000, within 10%, in the corrected plan and the specification's limits | 100,471 as placed; 104,547 on the final database, 5,009 antenna diodes apart | 7525c70 R12, targets check |
| Scan chains | 8 | 8, each shifting 256 bits through on the final netlist | 7525c70 R12 |
| Four-state outputs after reset | none unknown | none, on the final netlist of R12; none on the synthesized netlist of cc64e2e, with `test_mode` low and high | 7525c70 R12; cc64e2e, `scripts/xcheck.py` |
| Line and branch coverage | 90% | 99.61% of lines, 99.23% of branches | cc64e2e, function checks |
| Static IR drop | within 3% per rail | 0.063% on vccd1, 0.055% on vssd1 at 101.36 mW; estimates on the SRAMs' stated power | 7525c70 R12 |
| Correlation, estimated against extracted delay | 10% on 95% of nets over 100 um | 8.1% of 18,630 nets at global route, and the fit did not improve on the starting table; open | 7525c70 R12 |
| Correlation, global-route against sign-off slack | 0.4 ns on the 1,000 worst endpoints | 339 of 1,000 (median +0.660 ns optimistic); 738 on R6; open | 7525c70 R12; b1d4b06 R6 |

## Release

No release has been made, and 1.0 is not released. The present RTL (cc64e2e) has not been laid
out to sign-off, and the last layout that reached sign-off, R12, is of the RTL before the
repair of the reset handshake and ended with SIGNOFF OPEN. The release is to come from a clean
checkout's `make -j 3 signoff` that ends with every check passed and SIGNOFF PASS, followed by
`signoff run signoff/caledonia_enc.toml --release`. Until then a user can rely on the interface
specification and the integration notes for the present RTL.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the interface specification, the design plan (with the correlation note in its section Stage margins and correlation), the design review, the verification plan, the integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `tb/` | the self-checking top-level testbench and the bench of the reset path alone |
| `tests/` | model tests and the generated test cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the technology set-up in `flow/tech/` |
| `scripts/` | the floorplan and scan check, the scan shift simulation, the four-state reset check, the congestion map, the channel counts, the RC fit, the slack correlation, the targets that signoff does not measure, the check of the hand-off views and the pin tables of the integration notes |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `runs/` | the run table, run records and layout pictures |

## Tools and commands

The project needs the machine's `signoff` command, which is its sign-off, together with Yosys
(with `read_slang`), OpenROAD, Verilator 5, Magic (for the SRAMs' antenna areas), Python 3.11
and the sky130A kit in `$PDK_ROOT`.
The flow copies nothing from the kit into the repository.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, the bench of the reset path alone (`make reset-path-test`, Verilator,
with zero-delay synchronizers and with a model whose first stage takes a bit that changes near an
edge as either value),
`signoff run signoff/caledonia_enc.toml --only lock,design,bench,coverage,mutants`,
the flow through placement (with the scan chains), `signoff run --early` on the placed database
and the floorplan and scan check. `make place` runs the flow alone, and `make cts groute droute eco
finish gds views` goes on to the clock tree, routing, the ECO stage (output port buffers and repair on
sign-off's extraction of the route, then, in a session of its own, every net routed again from the
guides), GDS and the hand-off views. Every stage
reruns when the content of its inputs changes.

`make -j 3 signoff` builds to GDS and the views, then runs the whole sign-off in every mode
and corner and the project's own checks: the scan shift simulation and the four-state reset
check on the final netlist, the check of the hand-off views (`make check-views` alone: LEF,
Liberty and SDC read back into OpenROAD and the block timed as a black box against its port
budgets at each corner and mode, and the GDS compared with the file that sign-off judges),
`scripts/targets.tcl` for the targets that signoff does not measure
(utilization, placed cells, insertion delay and skew), and the two correlation figures. The
checks that need only the layout run beside the sign-off run. Each writes a verdict to
`build/caledonia_enc/own/`, the verdicts are gathered in `verdicts.txt`, and the target passes
only when every check passes. The sign-off check is recorded as passed only on SIGNOFF PASS,
and as OPEN on SIGNOFF OPEN. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. `make trial-groute` routes
the placed database globally, to judge a placement change in about ten minutes. `make rc-fit`
refits `flow/rc_table.tcl` to OpenRCX extraction of the routed block.

A dirty pass reaches the later stages with limits on make's command line, as in runs G4 to R3:

    make -j 3 signoff ROUTE_OVERFLOW_LIMIT=10000000 ROUTE_ITERATIONS=2 ANTENNA_ROUNDS=0 \
        ROUTE_DRC_LIMIT=100000000 ANTENNA_NET_LIMIT=10000000 ROUTE_THREADS=14 CHECK_THREADS=6

Detailed routing keeps its own thread count, so `THREADS` must not be given on the same
command line, where it would override `ROUTE_THREADS`.
