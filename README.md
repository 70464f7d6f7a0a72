# Crescentmoon-OSD

Crescentmoon-OSD is the ordered-statistics (BP-OSD) post-processor of a
quantum error-correction decoder ASIC, in ASAP7 at 850 MHz. When the belief
propagation array fails to converge on a window of up to 128 detectors and
1,024 fault columns, this block sorts the columns by reliability, reduces the
check matrix by Gauss-Jordan elimination in four hardened elimination slices,
scores 37 order-two candidates and streams the winning correction. The top,
`osd_top`, holds four copies of `osd_slice` and 36 SRAM macros, with memory
BIST and full scan.

![Routed top level](runs/osd_top-route.png)

**Status.** `osd_slice` and `osd_top` each give SIGNOFF PASS in a full
run (runs/signoff/osd_slice.txt and osd_top.txt), and `make signoff` from a
clean checkout rebuilt both levels to GDS and passed. Both levels also pass
the release bars (runs/signoff-clean.rst).
The worst-case decode bound of the specification stays open in
`signoff/pending` (decode_bound_worst). RTL freeze is declared at commit
50d28bc ("Assertions armed by two edges of reset"); later RTL changes need
a reason from a report, a review or a failing test.

## Targets and measured results

Every figure names the run that gave it. Slice run 11 was built from
commit 35c615c and top run 15 from commit dc72822, and the bench figures
are from the RTL frozen at 50d28bc. Macro views are typical only, so
figures that touch a macro pin are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, setup at SS (0.63 V, 100 C, 5% OCV) | 1.176 ns, slack >= 0 | slice +141.8 ps, top +113.5 ps, flat +106.1 ps | slice run 11; top run 15; check_flat_timing |
| Hold at FF | slack >= 0 | slice +6.0 ps, top +11.3 ps, flat +11.4 ps | as above |
| Decode cycles, first beat in to last index out | at most 15,000 | 9,151 (workload), 13,974 (heavy) | bench `+test=workload`, `+test=heavy` |
| Clock insertion, flat | at most 600 ps | 383.9 ps (SS), 250.1 ps (FF) | check_flat_timing, top run 15 |
| Clock skew, both levels | at most 100 ps | 45.9 ps (SS), 38.0 ps (FF) | check_flat_timing, top run 15 |
| Hold buffers | under 8% of cell area | slice 3.7%, top 0.6% | check_clocks |
| SLVT share | at most 25% of cells | slice 5.2%, top 8.3% | check_clocks |
| Static IR drop, VDD / VSS | 1% slice, 2% top | slice 0.67% / 0.71%; top 1.27% / 1.41% at the bumps | slice run 11; top run 15 |
| Scan | 24 chains of at most 1,500 flops | 5 x 1,223 per slice, 4 top chains; all 24 shift | sim_scan_shift |
| Memory test | March-class on all 36 macros, failing one named | 36 of 36 named alone in netlist simulation; 20,485 cycles | sim_bist_netlist |
| Macro paths | one test mux in, none out, 60 ps slack at SS | pass; worst slack 96.9 ps (top), 96.9 ps (slice) | check_macro_paths |
| Cells | slice 40,000, top 36,000 planned | slice 26,199, top 17,874 synthesized | slice sign-off; runs/synthesis.rst |
| Mutants | 26 of 30, 14 of 20 in control | top 26 and 15, slice 27 and 15 | signoff mutants |
| Coverage | 90% lines and branches | 99.2% and 99.0% | signoff coverage |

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
and the floorplan check (about 23 minutes at four threads).

Other targets: `make synth-slice synth-top`, `make place-slice place-top`,
`make views-slice views-top` (abstract LEF and Liberty of each routed level),
`make checks` (the project's own sign-off scripts), `make bump-sources`,
`make pictures`, `make scan-descriptions` and `make signoff`, which builds
both levels and their views from the sources to GDS and runs the sign-off
command and the own checks on each.
`build/` is the output folder and is never committed.

## Documents

- `doc/specification.rst`: the design, phases, pivot loop and test
- `doc/interface.rst`: ports, stream formats, register map and conflicts
- `doc/integration.rst`: hand-off views, clock reference, power and test use
- `doc/floorplan.rst`: floorplan, power grid and clock plan
- `doc/memory_test.rst`: memory BIST
- `doc/model.rst`: reference model, test cases and the cycle bound
- `doc/verification.rst`: the own sign-off checks
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: synthesis and layout runs
