.. ============================================================================
.. release.rst   Release 1.1 of Crescentmoon-OSD
.. ============================================================================

==============================
Crescentmoon-OSD release 1.1
==============================

Crescentmoon-OSD is the ordered-statistics post-processor of a BP decoder,
delivered as the hard block ``osd_top`` in ASAP7 at 850 MHz. It holds four
copies of the hardened slice ``osd_slice`` and 36 SRAM macros, with memory
test and full scan. Release 1.0 is the design with complement passes
(Crescentmoon-OSD specification, section 5.1), which bound every pass at 32
rows a bank, with the histogram at two counts a word and the egress at one
beat a cycle. Release 1.0.1 corrected one RTL assertion of release 1.0, and
kept its netlists and layouts. Release 1.1 is release 1.0.1 with ECO 1, the
register ``MAX_CYCLES`` at 0x07, made as a functional ECO on the routed top
(section 1.1). Its use in a chip is given in the integration notes
(Crescentmoon-OSD integration notes).

1 Identity
==========

The release is identified as in the next table.

===================  ==========================================================
Item                 Value
===================  ==========================================================
Version              1.1
Commit               8952edf
Earlier releases     1.0.1, commit 28506b5, and 1.0, commit b00bcde
Slice layout         slice run 12, as in release 1.0.1
Top layout           top run 16 with ECO 1 (ECO run 1), built by
                     ``make eco1`` from the routed top of release 1.0.1
Sign-off             SIGNOFF PASS for ``osd_slice``, ``osd_top``
configurations       (release 1.0.1) and ``osd_top_eco1`` in the clean
                     ``make signoff`` of the release commit, and under
                     the release bars on its build (Release record,
                     Crescentmoon-OSD)
===================  ==========================================================

The hand-off folder's manifest names the commit of every file. A row whose
commit ends in ``-dirty`` was built from a tree with uncommitted changes and
is not part of the release.

1.1 Changes from release 1.0.1
------------------------------

* ``MAX_CYCLES`` (0x07, read-only, cleared on read) holds the largest cycle
  count of any window whose last correction beat was taken since reset or
  since the last read of the register, failed windows included
  (Crescentmoon-OSD interface, section 4.3). In release 1.0.1 the address
  was unmapped.
* The change was made as ECO 1 on the routed top of release 1.0.1
  (Crescentmoon-OSD specification, section 9). The released RTL, testbench,
  constraints and scripts are unchanged, and ``make`` still builds release
  1.0.1. The RTL and bench changes are the patches ``eco/rtl.patch`` and
  ``eco/tb.patch``. The ECO top holds 206 more cells: the 32 flops, their
  own clock leaf buffer and 173 cells of logic, in a region beside the
  register logic whose fill was removed. No start cell moved or was
  removed.
* Top scan chain 0 holds the 32 new flops and is 1,156 flops long in place
  of 1,124. The scan description of the top is written from the ECO
  database.
* The top's worst setup path at SS is now the register port into the read
  data registers, at +62.7 ps in place of +115.8 ps.
* The slice is unchanged. The top's abstract LEF is the same file as in
  release 1.0.1, and its Liberty views, netlist, SPEF, scan description
  and GDS are the ECO top's.

2 Contents
==========

The release is the folder that ``make eco1-handoff`` builds from a clean
checkout of the release commit, as the last step of ``make signoff``, with
the top's files taken from the ECO top. Its manifest names release 1.1, the
ECO and the SHA-256 of its two patches. Its views are given in the next table, and their use
in section 1 of the integration notes.

===================================  =============  ===========================
File                                 Level          View
===================================  =============  ===========================
``gds/osd_top.gds``                  top            Layout, slice merged
``lef/osd_top.lef``                  top            Abstract
``lef/osd_slice.lef``                slice          Abstract
``lib/osd_top_<corner>.lib``         top            Liberty at slow, fast
                                                    and typical
``lib/osd_slice_<corner>.lib``       slice          Liberty at slow, fast
                                                    and typical
``netlist/osd_top.v``                top            Final netlist, scan
                                                    inserted
``netlist/osd_slice.v``              slice          Final netlist, scan
                                                    inserted
``spef/osd_top.spef``                top            Extracted parasitics
``spef/osd_slice.spef``              slice          Extracted parasitics
``sdc/<level>_<mode>.sdc``           both           Constraints of
                                                    ``func``, ``bist`` and
                                                    ``shift``
``sdc/osd_slice_budget.sdc``         slice          Port budgets
``scan/<level>_scan.json``           both           Scan chains
``timing/flat_<mode>_<corner>.rpt``  both           Flat timing reports
``timing/flat_timing.txt``           both           Flat timing summary
``MANIFEST.txt``                     --             Size, SHA-256, view,
                                                    commit and target of
                                                    each file
===================================  =============  ===========================

3 Figures of record
===================

The figures are given in the next table, each with the run that gave it.
Slice run 12 is the slice of release 1.0.1, and the ECO top is top run 16
with ECO run 1. The ECO figures are from ECO run 1 and its sign-off and
project checks. The clean build of the release record (Release record,
Crescentmoon-OSD) rebuilt the ECO top byte for byte from commit 8952edf,
and its sign-off runs, its checks and its runs under the release bars
gave the same figures. Figures that touch a macro pin, and the power and drop,
rest on the typical-only SRAM views and are estimates.

====================================  ===================  ==========================  ====================================
Figure                                Limit                Value                       Run
====================================  ===================  ==========================  ====================================
Setup slack, SS, ``func``             at least 0           slice +45.7 ps,             Slice run 12, ECO run 1, flat check
                                                           top +62.7 ps,               of both
                                                           flat +30.0 ps
Hold slack, FF                        at least 0           slice +7.2 ps,              Slice run 12, ECO run 1, flat check
                                                           top +11.4 ps,               of both
                                                           flat +7.6 ps
Clock insertion, both levels          at most 600 ps       394.1 ps SS, 255.4 ps FF    Flat check of slice run 12 and ECO
                                                                                       run 1
Clock skew, both levels               at most 100 ps       39.3 ps SS, 34.4 ps FF      As above
Port clock reference *A*              --                   346.0 ps SS, 263.4 ps TT,   Sign-off of ECO run 1
                                                           219.5 ps FF
Power, TT, ``+test=workload``         --                   slice 56.4 mW,              Slice run 12, ECO run 1
                                                           top 247.6 mW
Static drop, VDD and VSS              slice 1 %, top 2 %   slice 0.55 % and 0.64 %,    Slice run 12, ECO run 1 at the bumps
                                                           top 1.54 % and 1.23 %
Hold buffers, share of cell area      under 8 %            slice 3.4 %, top 0.9 %      Clock check of slice run 12 and ECO
                                                                                       run 1
SLVT cells                            at most 25 %         slice 1.6 %, top 8.3 %      As above
Memory path slack, SS                 at least 60 ps       slice 93.4 ps,              Memory path check of slice run 12
                                                           top 83.3 ps                 and ECO run 1
Cells, synthesized                    slice 40,000,        slice 30,144, top 18,982    Sign-off of slice run 12 and ECO
                                      top 36,000                                       run 1
Cells, placed, all levels             about 98,000         166,319 (4 x 34,797 and     As above
                                                           27,131)
Die area                              slice 13,500 um2,    slice 13,387 um2,           As above
                                      top 76,000 um2       top 74,704 um2
Slice utilization, routed             54 % within one      53.6 %                      Floorplan check of slice run 12
                                      point
Scan chains                           24 of at most 1,500  24, longest 1,318 flops     Scan shift check of slice run 12
                                                           (top chain 0: 1,156)        and ECO run 1
Memory test on the netlist            failing macro named  36 of 36                    Memory test check of ECO run 1
Decode cycles, longest window         at most 15,000       14,263 (generated worst     Bench on the patched RTL
                                                           window of ``workload``)
Mutants caught, all and control       26 of 30, 14 of 20   slice 30 and 16,            Sign-off of the release commit
                                                           ECO top 26 and 16
Coverage, lines and branches          90 %                 slice 100 % and 100 %,      Sign-off of the release commit
                                                           ECO top 99.4 % and 99.4 %
ECO 1 cells added, removed, resized,  the goals of the     206, 0, 0, 0 and 434        Frozen check of ECO run 1
moved, nets rerouted                  ECO configuration
====================================  ===================  ==========================  ====================================

The worst-case decode bound of the release design is derived in the
specification (section 5.6): 14,537 cycles for a full-rank window of column
weight five. It is a figure of the design, not of a run, and the bench
figures above stay under it.

4 Open items
============

The pending list of sign-off is empty. The items below are open outside it.

* The placed cells (166,319) exceed the planning estimate of about 98,000,
  because a slice holds 6,589 registers where about 4,000 were planned and
  because ``WINDOW_DEPTH`` stays at 8 to meet the decode limit.
* The slice's setup margin at SS is 45.7 ps alone and 30.0 ps in the flat
  run of both levels, set by the one-cycle popcount of a row bank in the
  window. Splitting it into two registered halves would be tried first.
* The top's setup margin at SS fell from 115.8 ps to 62.7 ps with ECO 1,
  on the register port's path into the read data registers, which now
  passes the OR of ``MAX_CYCLES`` under the read select. The path has the
  port's 590 ps input budget.
* CI runs the bench, coverage and mutants of the released top and of the
  ECO top side by side. On a fresh clone of commit 8952edf it passed in
  36 minutes on the 15 cores while two runs under the release bars, of 3
  and 8 threads, shared the machine, against 20 minutes for release 1.0.1.
  No check was dropped to shorten it.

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
* DRC ran on three draws of windows at each level, the sign-off draw and
  the draws of seeds 2 and 3, each of 154 of the top's 770 windows and 36 of
  the slice's 140. The draws may share windows, and the windows outside
  them were not checked.
* No mutant of the ECO top's draw fell in the logic of ECO 1, so that
  logic is tested by the bench's own runs, each seen to fail once on a bad
  input (Crescentmoon-OSD verification, section 12).
* Within the bars, 4 mutants of the slice's draw and 8 of the top's
  survive. Both sets are listed in the verification document
  (Crescentmoon-OSD verification, section 10), each with the reason, found
  by reading the RTL, that no test at the ports catches it.
  The slice's four were traced after release 1.0; no test or design file
  changed for them.
* The top's drop analysis loads each slice abstract as one load at the
  slice's centre, drawing the slice's measured power. The top's drop figure
  rests on that model, and the paths inside a slice are covered by the
  slice's own analysis only.
* The power comes from a simulation without cell delays, so glitch power is
  left out.
