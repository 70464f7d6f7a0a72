.. ============================================================================
.. release.rst   Release 2.0 of Crescentmoon-OSD
.. ============================================================================

==============================
Crescentmoon-OSD release 2.0
==============================

Crescentmoon-OSD is the ordered-statistics post-processor of a BP decoder,
delivered as the hard block ``osd_top`` in ASAP7. It holds four copies of
the hardened slice ``osd_slice`` and 36 SRAM macros, with memory test and
full scan. Release 2.0 is the design of release 1.1 at two speed grades,
850 MHz and 1 GHz, from one layout of each level built at 1 GHz. Its use in
a chip is given in the integration notes (Crescentmoon-OSD integration
notes).

Release 2.0 is commit 59acaaf. A clean ``make signoff`` of that commit
rebuilt the layouts of record (slice run 13 and top run 18), gave SIGNOFF
PASS under the four sign-off configurations and passed every project
check, and ``signoff run --release`` passed on its build under all four
(Release record, Crescentmoon-OSD).

1 Identity
==========

The state of the release is given in the next table.

===================  ==========================================================
Item                 Value
===================  ==========================================================
Version              2.0, commit 59acaaf
Grades               850 MHz (1.176 ns) and 1 GHz (1.000 ns)
Earlier releases     1.1, commit 8952edf; 1.0.1, commit 28506b5; 1.0, commit
                     b00bcde
Slice layout         slice run 13, built at 1.000 ns (Trial of both levels
                     at 1 GHz)
Top layout           top run 18, built at 1.000 ns (top run 17 with timing
                     repair that keeps every buffer)
Sign-off             ``osd_slice``, ``osd_top``, ``osd_slice_1ghz`` and
configurations       ``osd_top_1ghz``: SIGNOFF PASS in the clean run of the
                     release commit and under the release bars
===================  ==========================================================

1.1 Changes from release 1.1
----------------------------

* ``MAX_CYCLES`` (0x07) is ordinary RTL in the register file, with the
  behaviour of release 1.1 (Crescentmoon-OSD interface, register map). Its
  compare is made on the counter's present value, so that it does not wait
  for the 32-bit incrementer. Its 32 flops are ordinary scan flops.
* ECO 1, its patches, configuration, script and make targets are gone. The
  testbench is that of release 1.1 with the ECO's bench patch applied, and
  is unchanged in this release. A unit testbench of the register file
  (``make check-regs``) covers a compare boundary that the bench does not
  reach (Crescentmoon-OSD project checks, section 12.3).
* Each level's SDC takes the grade as a variable. The top's port budgets are
  shares of the period (45.1, 40.0 and 50.2 %), which give 530.4, 470.4 and
  590.4 ps at 1.176 ns and 451, 400 and 502 ps at 1.000 ns, and the bounds
  on the reset, test and scan pins follow the period.
* Both levels are built again at 1.000 ns, in the outlines of release 1.1.
  The top's timing repair keeps every buffer, because at 1 GHz it removed
  the input buffer behind ``bp_valid``.
* The hand-off carries the SDC files and flat timing reports of both grades
  and a manifest that names the grade of each file. The other views serve
  both grades.
* The top scan chains hold 1,132, 1,132, 1,132 and 1,130 flops, in place of
  1,156, 1,124, 1,124 and 1,122, so test programs of release 1.1 do not
  apply.

1.2 Rebuilding release 1.1
--------------------------

Release 1.1 is rebuilt from its release commit. In a clean clone checked
out at 8952edf, ``make signoff`` builds release 1.0.1 and the ECO top, runs
the three sign-off configurations of that release and builds its hand-off
folder (Release record, Crescentmoon-OSD, at that commit).

2 Contents
==========

The release is the folder that ``make handoff`` builds, as the last step of
``make signoff``. Its files are given in the integration notes (section 1),
with the grade of each.

3 Figures of record
===================

The figures are given in the next table, each with the run that gave it.
The clean run of release commit 59acaaf gave the sign-off and check figures
again, each equal to the one in the table (Release record, Crescentmoon-OSD).
Figures that touch a macro pin, and the power and drop, rest on the
typical-only SRAM views and are estimates.

==================================  ==================================  ====================================================================================  ====================================================
Figure                              Limit                               Value                                                                                 Run
==================================  ==================================  ====================================================================================  ====================================================
Setup slack, SS, func               at least 0                          850 MHz: slice +186.5 ps, top +161.5 ps, flat +152.5 ps                               Sign-off of slice run 13 and top run 18, flat check
                                                                        1 GHz: slice +44.8 ps, top +71.4 ps, flat +31.8 ps
Hold slack, FF                      at least 0                          slice +10.4 ps, top +9.5 ps, flat +9.7 ps (both grades)                               As above
Clock insertion, both levels        at most 600 ps                      396.2 ps SS, 259.2 ps FF                                                              Flat check
Clock skew, both levels             at most 100 ps                      45.2 ps SS, 38.7 ps FF                                                                Flat check
Power, TT, workload                 --                                  850 MHz: slice 56.4 mW, top 247.8 mW                                                  Sign-off
                                                                        1 GHz: slice 66.2 mW, top 290.8 mW
Static drop, VDD and VSS            slice 1 %, top 2 %                  850 MHz: slice 0.67 % and 0.70 %, top 1.54 % and 1.23 %                               Sign-off, top at the bumps
                                                                        1 GHz: slice 0.79 % and 0.82 %, top 1.80 % and 1.44 %
Hold buffers, share of cell area    under 8 %                           slice 3.4 %, top 0.9 %                                                                Clock check
SLVT cells                          at most 25 %                        slice 4.2 %, top 9.4 %                                                                Clock check
Memory path slack, SS               at least 60 ps                      slice 85.0 ps, top 94.1 ps (both grades)                                              Memory path check
Cells, synthesized                  slice 40,000, top 36,000            slice 30,141, top 19,380                                                              Sign-off
Cells, placed, all levels           about 98,000                        166,529 (4 x 34,801 and 27,325)                                                       Sign-off
Die area                            slice 13,500 um2, top 76,000 um2    slice 13,387 um2, top 74,704 um2                                                      Sign-off
Slice utilization, routed           54 % within one point               53.5 %                                                                                Floorplan check
Scan chains                         24 of at most 1,500                 24, longest 1,318 flops                                                               Scan shift check
Memory test on the netlist          failing macro named                 36 of 36                                                                              Memory test check
Decode cycles, longest window       at most 15,000                      14,263 (generated worst window of workload)                                           Bench
Mutants caught, all and control     26 of 30, 14 of 20                  slice 30 and 16, top 26 and 16                                                        Release run of 59acaaf
Coverage, lines and branches        90 %                                slice 100 % and 100 %, top 99.4 % and 99.4 %                                          Release run of 59acaaf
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
* The top's drop analysis loads each slice abstract as one load at the
  slice's centre, drawing the slice's measured power at the same grade.
* The power comes from a simulation without cell delays, so glitch power is
  left out.
