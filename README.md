# Crescentmoon-OSD

Crescentmoon-OSD is the ordered-statistics (BP-OSD) post-processor of a
quantum error-correction decoder ASIC, in ASAP7 at 850 MHz and 1 GHz. When the belief
propagation array fails to converge on a window of up to 128 detectors and
1,024 fault columns, this block sorts the columns by reliability, reduces the
check matrix by Gauss-Jordan elimination in four hardened elimination slices,
scores 37 order-two candidates and streams the winning correction. The top,
`osd_top`, holds four copies of `osd_slice` and 36 SRAM macros, with memory
BIST and full scan.

![Floorplan of the top: four slices with their eight regfile macros, the spine memories and the pin edges](doc/floorplan-top.png)

**Status.** Release 2.0.1 is commit 9449d1b: release 2.0 with one RTL
change, the ingress passing the syndrome beats unmasked, so that a `CONFIG`
write acknowledged at the edge that takes a window's first beat holds for
the whole window. It keeps the two speed grades, 850 MHz and 1 GHz, from
one layout of each level built at 1.000 ns: slice run 13, as in release
2.0, and top run 19, built again from that RTL. Both grades are signed off.
A clean `make signoff THREADS=12 SIGNOFF_THREADS=7 RELEASE=2.0.1` in a
fresh clone of that commit, with an empty `build/` and `HOME`, rebuilt both
layouts byte for byte against the development build (the GDS files but for
their time stamps), gave SIGNOFF PASS under `osd_slice` (29 checks),
`osd_slice_1ghz` (29), `osd_top` (30) and `osd_top_1ghz` (30), passed all
16 project checks, the timing ones at both grades, and built the hand-off
folder of 43 files (exit status 0 after 6,559 s). `signoff run --release`
on that build then gave SIGNOFF PASS under all four configurations
(runs/release.rst).
`signoff/pending` and `tb/pending` are empty. Release 2.0 (commit 59acaaf)
was the release before.

## Targets and measured results

Every figure names the run that gave it. Slice run 13 and top run 19 are
the layouts of record, built at 1.000 ns (runs/runs.rst). Sign-off, bench,
coverage and mutant figures are from the four sign-off runs of the clean
`make signoff` of release commit 9449d1b, and the project checks from the
same target. The top's recorded figures equal those of `signoff run
--record` on the development build of the same layouts. Macro views are
typical only, so figures that touch a macro pin are estimates.

| Target | Limit | 850 MHz (1.176 ns) | 1 GHz (1.000 ns) | Run |
|---|---|---|---|---|
| Setup at SS (0.63 V, 100 C, 5% OCV) | slack >= 0 | slice +186.5 ps, top +143.4 ps, flat +127.3 ps | slice +44.8 ps, top +55.8 ps, flat +31.8 ps | sign-off of slice run 13 and top run 19 (release run of 9449d1b); check_flat_timing |
| Hold at FF | slack >= 0 | slice +10.4 ps, top +6.7 ps, flat +10.3 ps | slice +10.4 ps, top +6.7 ps, flat +10.3 ps | as above |
| Decode cycles, first beat in to last index out | at most 15,000 | 14,263; bound 14,584 | the same cycles, 14.3 us | bench `+test=workload`; specification, decode bound |
| Die area | slice at most 13,500 um2, top at most 76,000 um2 | slice 13,387 um2, top 74,704 um2 | the same layout | sign-off |
| Slice utilization, routed | 54% within one point | 53.5% | the same layout | check_floorplan, slice run 13 |
| Clock insertion, flat | at most 600 ps | 395.3 ps (SS), 259.1 ps (FF) | the same tree | check_flat_timing |
| Clock skew, both levels | at most 100 ps | 45.9 ps (SS), 39.5 ps (FF) | the same tree | check_flat_timing |
| Hold buffers | under 8% of cell area | slice 3.4%, top 0.8% | the same layout | check_clocks |
| SLVT share | at most 25% of cells | slice 4.2%, top 8.0% | the same layout | check_clocks |
| Static IR drop, VDD / VSS | 1% slice, 2% top | slice 0.67% / 0.70%, top 1.54% / 1.23% | slice 0.79% / 0.82%, top 1.80% / 1.44% | sign-off, top fed at the bumps |
| Power, TT, workload | -- | slice 56.4 mW, top 247.7 mW | slice 66.2 mW, top 290.7 mW | sign-off |
| Scan | 24 chains of at most 1,500 flops | 5 chains of 1,317 to 1,318 per slice, top chains of 1,132, 1,132, 1,132 and 1,130; all 24 shift | the same | sim_scan_shift |
| Memory test | March-class on all 36 macros, failing one named | 36 of 36 named alone in netlist simulation | the same netlist | sim_bist_netlist |
| Macro paths | one test mux in, none out, 60 ps slack at SS | pass; worst 85.0 ps (slice), 92.7 ps (top) | pass; worst 85.0 ps (slice), 92.7 ps (top) | check_macro_paths |
| Cells | about 98,000 placed (four slices and the top) | 167,063 placed: 4 x 34,801 slice cells and 27,859 at the top | the same | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | slice 30 and 16, top 26 and 16 | slice 30 and 16, top 26 and 16 | release run of 9449d1b |
| Coverage | 90% lines and branches | slice 100% and 100%, top 99.4% and 99.4% | the same | release run of 9449d1b |

The placed cells exceed the estimate of about 98,000, because a slice holds
6,589 registers where about 4,000 were planned: the window of eight cached
columns of 128 bits, the queues and 512 offset flops a slice, each with its
scan mux, and the hold and repair buffers of the routed slice. `WINDOW_DEPTH`
was kept at 8 rather than 4, which came nearer the estimate, because at 4
the late-rank window took 16,917 cycles, over the limit
(runs/window-depth.rst).

## Use

The project needs the `signoff` command, which judges every level; only
SIGNOFF PASS is signed off. It also needs the ASAP7 platform of
OpenROAD-flow-scripts, Verilator, OpenROAD and KLayout, and the synthesis,
layout, simulation and equivalence tools described in `tools/README.rst`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, lint and the register-file testbench, the
testbench with coverage and mutants under both 850 MHz configurations, the
lock and design checks and the early sign-off of the constraints under both
1 GHz configurations, the slice through placement with its gate, the
equivalence check of the placed slice and the floorplan check, in four
lanes side by side, the bench and the mutant draw of each level apart.
`.ci/run` on a clean clone of commit dab6c04, with an empty `HOME` and
nothing else running on the 15 cores, passed its 13 steps in 1,326 s
(22.1 minutes); the longest lane, the slice's bench after the model tests,
lint and the register-file testbench, took 1,324 s.

Other targets: `make synth-slice synth-top`, `make place-slice place-top`,
`make views-slice views-top` (abstract LEF and Liberty of each routed level),
`make checks` (the project's own sign-off scripts, the timing ones at both
grades), `make check-regs`, `make bump-sources`, `make pictures`, `make
scan-descriptions`, `make eco-slice eco-top` (the repair stage on each
routed database), `make handoff` (the folder for chip integration, with its
manifest) and `make signoff`, which builds both levels with their views
from the sources to GDS, runs the sign-off command under all four
configurations, the slice's pair before the top's, then the own checks, and
builds the hand-off folder. `build/` is the output folder and is never
committed. Release 2.0 is rebuilt by `make signoff` in a clean clone of its
commit 59acaaf, and release 1.1 in one of its commit 8952edf. `eco/` keeps the files of ECO 1 of release 1.1, which run at
that commit (`eco/README.rst`); neither the build nor CI reads them.

## Documents

- `doc/specification.rst`: the design, phases, pivot loop and test
- `doc/interface.rst`: ports, stream formats, register map and conflicts
- `doc/release.rst`: release 2.0.1, its changes, figures and what is open
- `doc/integration.rst`: hand-off views, clock reference, power and test use
- `doc/floorplan.rst`: floorplan, power grid and clock plan
- `doc/memory_test.rst`: memory BIST
- `doc/model.rst`: reference model, test cases and the cycle bound
- `doc/verification.rst`: the own sign-off checks
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/trial-1ghz.rst`: both levels built and timed at 1 GHz
- `runs/restructure-1ghz.rst`: trials of the slice's one-cycle classes
- `runs/release.rst`: the release record of 2.0.1
- `runs/eco1.rst`: the ECO 1 run of release 1.1
- `runs/`: synthesis and layout runs
