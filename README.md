# Crescentmoon-OSD

Crescentmoon-OSD is the ordered-statistics (BP-OSD) post-processor of a
quantum error-correction decoder ASIC, in ASAP7 at 850 MHz. When the belief
propagation array fails to converge on a window of up to 128 detectors and
1,024 fault columns, this block sorts the columns by reliability, reduces the
check matrix by Gauss-Jordan elimination in four hardened elimination slices,
scores 37 order-two candidates and streams the winning correction. The top,
`osd_top`, holds four copies of `osd_slice` and 36 SRAM macros, with memory
BIST and full scan.

![Floorplan of the top: four slices with their eight regfile macros, the spine memories and the pin edges](doc/floorplan-top.png)

**Status.** Release 1.0.1 is commit 28506b5, and both levels are signed off
on it. A clean `make signoff` of that commit, from a fresh clone with an
empty `build/`, gave SIGNOFF PASS for the slice and for the top, passed all
eleven project checks and built the hand-off folder (runs/release.rst).
`signoff run --release` passed at both levels on the same layouts. Release
1.0.1 corrects one RTL assertion of release 1.0 (b00bcde), which could stop
a simulation when reset reached the slices on the start edge of a pass; its
netlists and layouts are those of 1.0 (doc/release.rst, section 1.1). Two
further DRC draws at each level, run on the 1.0 layouts, found no judged
marker.
The design changed after its RTL freeze (50d28bc) for review finding R-12:
complement passes bound every pass at 32 rows a bank, the histogram holds
two counts a word and the egress sends one correction beat a cycle, so the
worst full-rank window of column weight five is bounded at 14,537 cycles
and measured at 14,263. `signoff/pending` is empty. What remains open
outside sign-off is listed in doc/release.rst, section 4.

## Targets and measured results

Every figure names the run that gave it. Slice run 12 and top run 16 were
built from commit 93b1355 (RTL at 38ed76d), and the clean sign-off of the
release commit 28506b5 rebuilt them with the same DEF at both levels. The
bench and mutant figures are from the release commit. Macro views are
typical only, so figures that touch a macro pin are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, setup at SS (0.63 V, 100 C, 5% OCV) | 1.176 ns, slack >= 0 | slice +45.7 ps, top +115.8 ps, flat +30.0 ps | slice run 12; top run 16; check_flat_timing |
| Hold at FF | slack >= 0 | slice +7.2 ps, top +11.5 ps, flat +7.6 ps | as above |
| Decode cycles, first beat in to last index out | at most 15,000 | 14,263 (generated worst window of the workload); bound 14,537 | bench `+test=workload`; specification, decode bound |
| Die area | slice at most 13,500 um2, top at most 76,000 um2 | slice 13,387 um2, top 74,704 um2 | slice run 12; top run 16 |
| Slice utilization, routed | 54% within one point | 53.6% | check_floorplan, slice run 12 |
| Clock insertion, flat | at most 600 ps | 394.1 ps (SS), 255.3 ps (FF) | check_flat_timing, top run 16 |
| Clock skew, both levels | at most 100 ps | 39.3 ps (SS), 34.3 ps (FF) | check_flat_timing, top run 16 |
| Hold buffers | under 8% of cell area | slice 3.4%, top 0.9% | check_clocks |
| SLVT share | at most 25% of cells | slice 1.6%, top 8.2% | check_clocks |
| Static IR drop, VDD / VSS | 1% slice, 2% top | slice 0.55% / 0.64%; top 1.54% / 1.23% at the bumps | slice run 12; top run 16 |
| Scan | 24 chains of at most 1,500 flops | 5 chains of 1,317 to 1,318 per slice, 4 top chains of 1,122 to 1,124; all 24 shift | sim_scan_shift |
| Memory test | March-class on all 36 macros, failing one named | 36 of 36 named alone in netlist simulation | sim_bist_netlist |
| Macro paths | one test mux in, none out, 60 ps slack at SS | pass; worst slack 93.4 ps (slice), 83.3 ps (top) | check_macro_paths |
| Cells | about 98,000 placed (four slices and the top) | 166,113 placed: 4 x 34,797 slice cells and 26,925 at the top | slice run 12; top run 16 |
| Mutants | 26 of 30, 14 of 20 in control | slice 30 and 16, top 26 and 16 | signoff mutants, release commit |
| Coverage | 90% lines and branches | slice 100% and 100%, top 99.4% and 99.4% | signoff coverage |

The placed cells exceed the estimate of about 98,000, because a slice holds
6,589 registers where about 4,000 were planned: the window of eight cached
columns of 128 bits, the queues and now 512 offset flops a slice, each with
its scan mux, and the hold and repair buffers of the routed slice (2,229
hold buffers). `WINDOW_DEPTH` was kept at 8 rather than 4, which came nearer
the estimate, because at 4 the late-rank window took 16,917 cycles, over the
limit (runs/window-depth.rst).

## Use

The project needs the `signoff` command, which judges every level; only
SIGNOFF PASS is signed off. It also needs the ASAP7 platform of
OpenROAD-flow-scripts, Verilator, OpenROAD and KLayout, and the synthesis,
layout, simulation and equivalence tools described in `tools/README.rst`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, lint, the testbench with coverage and mutants on
both levels, the early sign-off of both levels' constraints, the slice
through placement with its gate, the equivalence check of the placed slice
and the floorplan check, in two lanes side by side (about 20 minutes on the
15 cores).

Other targets: `make synth-slice synth-top`, `make place-slice place-top`,
`make views-slice views-top` (abstract LEF and Liberty of each routed level),
`make checks` (the project's own sign-off scripts), `make bump-sources`,
`make pictures`, `make scan-descriptions`, `make eco-slice eco-top` (the
ECO stage on each routed database), `make handoff` (the folder for chip
integration, with its manifest) and `make signoff`, which builds both levels
and their views from the sources to GDS, runs the sign-off command and the
own checks on each and builds the hand-off folder.
`build/` is the output folder and is never committed.

## Documents

- `doc/specification.rst`: the design, phases, pivot loop and test
- `doc/interface.rst`: ports, stream formats, register map and conflicts
- `doc/release.rst`: release 1.0.1, its contents, figures and what is open
- `doc/integration.rst`: hand-off views, clock reference, power and test use
- `doc/floorplan.rst`: floorplan, power grid and clock plan
- `doc/memory_test.rst`: memory BIST
- `doc/model.rst`: reference model, test cases and the cycle bound
- `doc/verification.rst`: the own sign-off checks
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/release.rst`: the release record of 1.0.1
- `runs/`: synthesis and layout runs
