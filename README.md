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

**Status.** Release 1.1 is commit 8952edf: release 1.0.1 (28506b5) with
ECO 1, the read-only, clear-on-read register `MAX_CYCLES` at 0x07, which
holds the largest cycle count of the windows completed since its last read.
ECO 1 is a functional ECO on the routed top of release 1.0.1: the released
RTL and bench are unchanged and locked, the RTL and bench changes are the
patches in `eco/`, and `make eco1` brings 206 cells (32 scan flops, their
own clock leaf buffer and 173 cells of synthesized logic) into a copy of the
routed top beside the register logic, with no start cell moved or removed,
and routes them incrementally (runs/eco1.rst). The ECO top has a sign-off
configuration of its own, `signoff/osd_top_eco1.toml`, with the top's
locked limits, a frozen table on the release's routed top and goals on the
ECO's size. A clean `make signoff` of 8952edf from a fresh clone with an
empty `build/` and `HOME` rebuilt the slice and the top of release 1.0.1
byte for byte and the ECO top byte for byte as ECO run 1, gave SIGNOFF PASS
for `osd_slice`, `osd_top` and `osd_top_eco1`, passed all eleven project
checks and the seven top checks on the ECO top, and built the hand-off
folder of release 1.1 (29 files) in 104 minutes at 12 threads. On the same
build, `signoff run --release` gave SIGNOFF PASS for all three
configurations (runs/release.rst). `signoff/pending` is empty. What remains
open outside sign-off is listed in doc/release.rst, section 4.

## Targets and measured results

Every figure names the run that gave it. Slice run 12 is the slice of
releases 1.0.1 and 1.1. The ECO top is top run 16 (release 1.0.1) with ECO
run 1, made by `make eco1` from the tree of commit 21bf363 and judged by `signoff run
signoff/osd_top_eco1.toml`; the clean sign-off of the release commit
8952edf built and judged it again (runs/release.rst). The bench, mutant and
coverage figures of the top are those of the ECO's configuration on the
patched RTL. Macro views are typical only, so figures that touch a macro
pin are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, setup at SS (0.63 V, 100 C, 5% OCV) | 1.176 ns, slack >= 0 | slice +45.7 ps, ECO top +62.7 ps, flat +30.0 ps | slice run 12; ECO run 1; check_flat_timing |
| Hold at FF | slack >= 0 | slice +7.2 ps, ECO top +11.4 ps, flat +7.6 ps | as above |
| Decode cycles, first beat in to last index out | at most 15,000 | 14,263 (generated worst window of the workload); bound 14,537 | bench `+test=workload`; specification, decode bound |
| Die area | slice at most 13,500 um2, top at most 76,000 um2 | slice 13,387 um2, top 74,704 um2 | slice run 12; ECO run 1 |
| Slice utilization, routed | 54% within one point | 53.6% | check_floorplan, slice run 12 |
| Clock insertion, flat | at most 600 ps | 394.1 ps (SS), 255.4 ps (FF) | check_flat_timing, ECO run 1 |
| Clock skew, both levels | at most 100 ps | 39.3 ps (SS), 34.4 ps (FF) | check_flat_timing, ECO run 1 |
| Hold buffers | under 8% of cell area | slice 3.4%, ECO top 0.9% | check_clocks |
| SLVT share | at most 25% of cells | slice 1.6%, ECO top 8.3% | check_clocks |
| Static IR drop, VDD / VSS | 1% slice, 2% top | slice 0.55% / 0.64%; ECO top 1.54% / 1.23% at the bumps | slice run 12; ECO run 1 |
| Scan | 24 chains of at most 1,500 flops | 5 chains of 1,317 to 1,318 per slice, 4 top chains of 1,156, 1,124, 1,124 and 1,122; all 24 shift | sim_scan_shift, ECO run 1 |
| Memory test | March-class on all 36 macros, failing one named | 36 of 36 named alone in netlist simulation | sim_bist_netlist, ECO run 1 |
| Macro paths | one test mux in, none out, 60 ps slack at SS | pass; worst slack 93.4 ps (slice), 83.3 ps (ECO top) | check_macro_paths |
| Cells | about 98,000 placed (four slices and the top) | 166,319 placed: 4 x 34,797 slice cells and 27,131 at the ECO top | slice run 12; ECO run 1 |
| Mutants | 26 of 30, 14 of 20 in control | slice 30 and 16, ECO top 26 and 16 | signoff mutants |
| Coverage | 90% lines and branches | slice 100% and 100%, ECO top 99.4% and 99.4% | signoff coverage |
| ECO 1 size (goals of the ECO configuration) | cells added 206 to 226, none removed or moved, at most 20 resized, at most 700 nets rerouted | 206 added, 0 removed, 0 resized, 0 moved, 434 nets rerouted | frozen check, ECO run 1 |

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
both levels and on the ECO top's patched RTL, the early sign-off of the
constraints of both levels and of the ECO's synthesized netlist, the slice
through placement with its gate, the equivalence check of the placed slice
and the floorplan check, in three lanes side by side (36 minutes on the 15
cores in the run that doc/release.rst, section 4, gives).

Other targets: `make synth-slice synth-top`, `make place-slice place-top`,
`make views-slice views-top` (abstract LEF and Liberty of each routed level),
`make checks` (the project's own sign-off scripts), `make bump-sources`,
`make pictures`, `make scan-descriptions`, `make eco-slice eco-top` (the
repair stage on each routed database), `make eco1` (ECO 1 on the routed top
of release 1.0.1, in `build/osd_top_eco1`), `make eco1-views eco1-checks
eco1-handoff` (the top's views, checks and hand-off on the ECO top; the
plain targets take release 1.0.1), `make handoff` (the folder for chip
integration, with its manifest) and `make signoff`, which builds both levels
of release 1.0.1 and the ECO top with their views from the sources to GDS,
runs the sign-off command on all three configurations and the own checks on
both tops, and builds the hand-off folder of release 1.1 from the ECO top.
`build/` is the output folder and is never committed.

## Documents

- `doc/specification.rst`: the design, phases, pivot loop and test
- `doc/interface.rst`: ports, stream formats, register map and conflicts
- `doc/release.rst`: release 1.1, its contents, figures and what is open
- `doc/integration.rst`: hand-off views, clock reference, power and test use
- `doc/floorplan.rst`: floorplan, power grid and clock plan
- `doc/memory_test.rst`: memory BIST
- `doc/model.rst`: reference model, test cases and the cycle bound
- `doc/verification.rst`: the own sign-off checks
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/release.rst`: the release record of 1.1
- `runs/eco1.rst`: the ECO 1 run on the routed top
- `runs/`: synthesis and layout runs
