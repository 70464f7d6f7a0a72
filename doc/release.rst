.. ============================================================================
.. release.rst   Release 2.0.1 of Crescentmoon-OSD
.. ============================================================================

================================
Crescentmoon-OSD release 2.0.1
================================

Crescentmoon-OSD is the ordered-statistics post-processor of a BP decoder,
delivered as the hard block ``osd_top`` in ASAP7. It holds four copies of
the hardened slice ``osd_slice`` and 36 SRAM macros, with memory test and
full scan, at two speed grades, 850 MHz and 1 GHz, from one layout of each
level built at 1 GHz. Release 2.0.1 is release 2.0 with one change to the
top's RTL (section 1.1). Its use in a chip is given in the integration
notes (Crescentmoon-OSD integration notes).

Release 2.0.1 is commit 9449d1b. A clean ``make signoff`` of that commit
rebuilt the layouts of record (slice run 13 and top run 19), gave SIGNOFF
PASS under the four sign-off configurations and passed every project
check, and ``signoff run --release`` passed on its build under all four
(Release record, Crescentmoon-OSD).

1 Identity
==========

The state of the release is given in the next table.

===================  ==========================================================
Item                 Value
===================  ==========================================================
Version              2.0.1, commit 9449d1b
Grades               850 MHz (1.176 ns) and 1 GHz (1.000 ns)
Earlier releases     2.0, commit 59acaaf; 1.1, commit 8952edf; 1.0.1, commit
                     28506b5; 1.0, commit b00bcde
Slice layout         slice run 13, built at 1.000 ns, as in release 2.0
Top layout           top run 19, built at 1.000 ns by the flow of top run 18
Sign-off             ``osd_slice``, ``osd_top``, ``osd_slice_1ghz`` and
configurations       ``osd_top_1ghz``: SIGNOFF PASS in the clean run of the
                     release commit and under the release bars
===================  ==========================================================

1.1 Changes from release 2.0
----------------------------

* The ingress passes the two syndrome beats unmasked, and the hub applies
  ``ROWS`` to both as it takes them. A ``CONFIG`` write acknowledged at the
  edge that takes a window's first beat is accepted, and the window now
  uses the new value throughout (Crescentmoon-OSD interface, section 7). In
  release 2.0 the first beat was masked with the ``ROWS`` of the cycle
  before that edge, so a rise of ``ROWS`` from below 64 there lost
  detectors of beat 0, with no flag set.
* The bench's run ``+test=regs`` ends with that case
  (``test_config_race``). The bench still has twelve runs.
* The top is built again from that RTL, as top run 19, with the flow,
  constraints and outline of top run 18. The slice is unchanged. The top's
  scan chains keep their lengths but not their order, so test programs of
  release 2.0 do not apply.
* The decode bound is derived again from the RTL: 14,584 cycles in place
  of 14,537, because the scatter run that ends the phase cannot overlap
  its writes with a next one (Crescentmoon-OSD specification, section 5.6).
  The interface states the outcome of more cases where requests meet.
* The files of ECO 1 of release 1.1 are kept under ``eco/``, outside the
  build and CI, and run at commit 8952edf.

1.2 Rebuilding earlier releases
-------------------------------

Each earlier release is rebuilt from its release commit. In a clean clone
checked out at 59acaaf, ``make signoff THREADS=12 RELEASE=2.0`` rebuilds
release 2.0. In one checked out at 8952edf, ``make signoff`` builds release
1.0.1 and the ECO top, runs the three sign-off configurations of that
release and builds its hand-off folder (Release record, Crescentmoon-OSD,
at that commit).

2 Contents
==========

The release is the folder that ``make handoff`` builds, as the last step of
``make signoff``. Its files are given in the integration notes (section 1),
with the grade of each.

3 Figures of record
===================

The figures are given in the next table, each with the run that gave it.
They are those of the clean run of release commit 9449d1b (Release record,
Crescentmoon-OSD).
Figures that touch a macro pin, and the power and drop, rest on the
typical-only SRAM views and are estimates.

==================================  ==================================  ====================================================================================  ====================================================
Figure                              Limit                               Value                                                                                 Run
==================================  ==================================  ====================================================================================  ====================================================
Setup slack, SS, func               at least 0                          850 MHz: slice +186.5 ps, top +143.4 ps, flat +127.3 ps                               Sign-off of slice run 13 and top run 19, flat check
                                                                        1 GHz: slice +44.8 ps, top +55.8 ps, flat +31.8 ps
Hold slack, FF                      at least 0                          slice +10.4 ps, top +6.7 ps, flat +10.3 ps (both grades)                              As above
Clock insertion, both levels        at most 600 ps                      395.3 ps SS, 259.1 ps FF                                                              Flat check
Clock skew, both levels             at most 100 ps                      45.9 ps SS, 39.5 ps FF                                                                Flat check
Power, TT, workload                 --                                  850 MHz: slice 56.4 mW, top 247.7 mW                                                  Sign-off
                                                                        1 GHz: slice 66.2 mW, top 290.7 mW
Static drop, VDD and VSS            slice 1 %, top 2 %                  850 MHz: slice 0.67 % and 0.70 %, top 1.54 % and 1.23 %                               Sign-off, top at the bumps
                                                                        1 GHz: slice 0.79 % and 0.82 %, top 1.80 % and 1.44 %
Hold buffers, share of cell area    under 8 %                           slice 3.4 %, top 0.8 %                                                                Clock check
SLVT cells                          at most 25 %                        slice 4.2 %, top 8.0 %                                                                Clock check
Memory path slack, SS               at least 60 ps                      slice 85.0 ps, top 92.7 ps (both grades)                                              Memory path check
Cells, synthesized                  slice 40,000, top 36,000            slice 30,141, top 19,665                                                              Sign-off
Cells, placed, all levels           about 98,000                        167,063 (4 x 34,801 and 27,859)                                                       Sign-off
Die area                            slice 13,500 um2, top 76,000 um2    slice 13,387 um2, top 74,704 um2                                                      Sign-off
Slice utilization, routed           54 % within one point               53.5 %                                                                                Floorplan check
Scan chains                         24 of at most 1,500                 24, longest 1,318 flops                                                               Scan shift check
Memory test on the netlist          failing macro named                 36 of 36                                                                              Memory test check
Decode cycles, longest window       at most 15,000                      14,263 (generated worst window of workload)                                           Bench
Mutants caught, all and control     26 of 30, 14 of 20                  slice 30 and 16, top 26 and 16                                                        Release run of 9449d1b
Coverage, lines and branches        90 %                                slice 100 % and 100 %, top 99.4 % and 99.4 %                                          Release run of 9449d1b
==================================  ==================================  ====================================================================================  ====================================================

The worst-case decode bound is derived in the specification (section 5.6):
14,584 cycles for a full-rank window of column weight five, 14.6 us at
1 GHz. It is a figure of the design, not of a run, and the bench figures
above stay under it.

4 Open items
============

The pending list of sign-off is empty. The items below are open outside it.

* The three one-cycle classes of the slice (the popcount ``bank_count``,
  ``target_remaining`` and ``requested``) were rewritten within their cycle
  in trials, with every register kept (Restructuring trials of the slice at
  1 GHz). Only the rewrite of ``requested`` gained, by about 20 ps, on a
  class that is not the worst path of either level, and it is not in the
  RTL of this release. The popcount remains the slice's worst path at
  1 GHz, with 31.8 ps in the flat run.
* The placed cells exceed the planning estimate of about 98,000, because a
  slice holds 6,589 registers where about 4,000 were planned and because
  ``WINDOW_DEPTH`` stays at 8 to meet the decode limit.

5 Not checked
=============

The following were not checked, and the figures that depend on them are
estimates or rest on the stated model.

* The SRAM macros have typical timing views only. Paths that touch a macro
  pin are timed at SS and FF with that view and a 10 % cell derate in place
  of 5 %.
* The macros' own layout is not in the kit. DRC and LVS take each macro as
  its LEF pins, and the GDS carries empty cells in their place.
* The kit has no antenna rules, so no antenna check was made.
* No metal fill was inserted. The rows are filled with filler cells only.
* The kit has no LVS deck. The GDS's metal and vias were traced to the
  cells' pins, and no device was extracted.
* DRC ran on the sign-off command's draw of windows at each level. The
  windows outside the draw were not checked.
* The seen-to-fail runs of the ``MAX_CYCLES`` bench checks were made on the
  register's ECO form in release 1.1 and were not repeated on its RTL form,
  except where the project checks say so (section 12.3).
* The scatter term of the decode bound rests on a reading of the RTL and
  on a cycle model of the scatter path written for it and not kept. The
  bench measures the whole decode of a window of the kind that the term
  bounds (workload window 5), not its scatter phase alone.
* The top's drop analysis loads each slice abstract as one load at the
  slice's centre, drawing the slice's measured power at the same grade.
* The power comes from a simulation without cell delays, so glitch power is
  left out.
