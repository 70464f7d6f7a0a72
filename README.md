# Crescentmoon-OSD

Crescentmoon-OSD is the ordered-statistics (BP-OSD) post-processor of a
quantum error-correction decoder ASIC, in ASAP7 at 850 MHz. When the belief
propagation array fails to converge on a window of up to 128 detectors and
1,024 fault columns, this block sorts the columns by reliability, reduces the
check matrix by Gauss-Jordan elimination in four hardened elimination slices,
scores 37 order-two candidates and streams the winning correction. The top,
`osd_top`, holds four copies of `osd_slice` and 36 SRAM macros, with memory
BIST and full scan.

![Placed top level](runs/osd_top-place.png)

**Status: not signed off.** Both levels are synthesized with scan and
clock gates and placed at 1.176 ns. Clock trees, routing, GDS and the full
sign-off runs are in progress; see `signoff/pending` and `runs/`.

## Targets and measured results

Every figure names the run that gave it. Figures from placement use ideal
clocks and typical-only macro views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 1.176 ns at SS, 0.63 V, 100 C | slice WNS +57.8 ps, top WNS +92.8 ps (placed, ideal clocks) | runs/runs.rst, slice run 5, top run 3 |
| Decode cycles, first beat in to last index out | at most 15,000 | 9,151 (workload), 13,974 (heavy) | bench `+test=workload`, `+test=heavy` |
| Cells | slice 40,000, top 36,000 planned | slice 26,460, top 17,874 synthesized | runs/synthesis.rst |
| SLVT share | at most 25% | slice 4.3%, top 1.9% (placed) | runs/synthesis.rst |
| Scan | 24 chains of at most 1,500 flops | 5 x 1,223 per slice, 4 x about 1,050 in the top | sim_scan_shift on the placed top |
| Memory test | all 36 macros at speed, failing macro named | 36 of 36 named in netlist simulation; 20,485 cycles | sim_bist_netlist |
| Clock insertion and skew | 600 ps, 100 ps | not yet measured on a routed top | |
| Hold buffers | under 8% of cell area | not yet measured on a routed top | |
| Macro paths | one test mux in, none out, 60 ps slack | wrappers kept as modules; not yet measured routed | check_macro_paths |
| Static IR drop | 1% slice, 2% top | not yet run | |
| Sign-off | SIGNOFF PASS at both levels | lock, design, bench and coverage pass at the top | signoff --only |

## Use

The project needs the `signoff` command, which judges every level; only
SIGNOFF PASS is signed off. It also needs the ASAP7 platform of
OpenROAD-flow-scripts, Verilator, OpenROAD and KLayout, and the synthesis,
layout, simulation and equivalence tools described in `tools/README.rst`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, lint, the testbench on both levels, the early
sign-off of both levels' constraints, the slice through placement with its
gate, the equivalence check of the placed slice and the floorplan check.

Other targets: `make synth-slice synth-top`, `make place-slice place-top`,
`make checks` (the project's own sign-off scripts) and `make signoff`.
`build/` is the output folder and is never committed.

## Documents

- `doc/specification.rst`: the design, phases, pivot loop and test
- `doc/interface.rst`: ports, stream formats, register map and conflicts
- `doc/floorplan.rst`: floorplan, power grid and clock plan
- `doc/memory_test.rst`: memory BIST
- `doc/model.rst`: reference model, test cases and the cycle bound
- `doc/verification.rst`: the own sign-off checks
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: synthesis and layout runs
