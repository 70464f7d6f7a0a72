.. ============================================================================
.. release.rst   Release 1.0.1 of Crescentmoon-OSD
.. ============================================================================

================================
Crescentmoon-OSD release 1.0.1
================================

Crescentmoon-OSD is the ordered-statistics post-processor of a BP decoder,
delivered as the hard block ``osd_top`` in ASAP7 at 850 MHz. It holds four
copies of the hardened slice ``osd_slice`` and 36 SRAM macros, with memory
test and full scan. Release 1.0 is the design with complement passes
(Crescentmoon-OSD specification, section 5.1), which bound every pass at 32
rows a bank, with the histogram at two counts a word and the egress at one
beat a cycle. Release 1.0.1 corrects one RTL assertion of release 1.0
(section 1.1); its netlists and layouts are those of release 1.0. Its use
in a chip is given in the integration notes (Crescentmoon-OSD integration
notes).

1 Identity
==========

The release is identified as in the next table.

===================  ==========================================================
Item                 Value
===================  ==========================================================
Version              1.0.1
Commit               28506b5
Earlier release      1.0, commit b00bcde
Slice layout         slice run 12, rebuilt with the same DEF by the clean
                     sign-off of the release commit
Top layout           top run 16, rebuilt in the same way
Sign-off verdicts    SIGNOFF PASS at both levels in the clean
                     ``make signoff`` of the release commit, and
                     under the release bars (``--release``)
===================  ==========================================================

The hand-off folder's manifest names the commit of every file. A row whose
commit ends in ``-dirty`` was built from a tree with uncommitted changes and
is not part of the release.

1.1 Changes from release 1.0
----------------------------

* The bank's RTL assertion ``first_write_in_cycle_7`` looked back four
  edges to a pass start without asking whether reset had come between. A
  reset that reaches the slices on the start edge of a pass cuts the pass
  before its first write, and the assertion then stopped the simulation.
  It now also needs ``rst_n`` high at each of the four edges from the
  start on. A chip simulation of the release 1.0 RTL with assertions on
  can stop there when a reset reaches the block in mid-decode.
* The testbench's reset run adds a reset that reaches the slices on the
  start edge of a pass and one edge either side (Crescentmoon-OSD
  verification, sections 8 and 11.2).

Only the assertion changed in the RTL. The synthesized netlists and the
final DEF of both levels are byte for byte those of release 1.0, and the
GDS of both levels differ from them only in the date records of the
library and its cells.

2 Contents
==========

The release is the folder that ``make handoff`` builds from a clean checkout
of the release commit. Its views are given in the next table, and their use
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
Slice run 12 and top run 16 are the layouts of the release RTL. The clean
``make signoff`` of the release record (Release record, Crescentmoon-OSD)
rebuilt them from commit 28506b5 with the same DEF and judged them again
with the same figures.
Figures that touch a macro pin, and the power and drop, rest on the
typical-only SRAM views and are estimates.

====================================  ===================  ==========================  ====================================
Figure                                Limit                Value                       Run
====================================  ===================  ==========================  ====================================
Setup slack, SS, ``func``             at least 0           slice +45.7 ps,             Slice run 12, top run 16, flat check
                                                           top +115.8 ps,              of both
                                                           flat +30.0 ps
Hold slack, FF                        at least 0           slice +7.2 ps,              Slice run 12, top run 16, flat check
                                                           top +11.5 ps,               of both
                                                           flat +7.6 ps
Clock insertion, both levels          at most 600 ps       394.1 ps SS, 255.3 ps FF    Flat check of runs 12 and 16
Clock skew, both levels               at most 100 ps       39.3 ps SS, 34.3 ps FF      Flat check of runs 12 and 16
Port clock reference *A*              --                   345.6 ps SS, 263.1 ps TT,   Sign-off of top run 16
                                                           219.3 ps FF
Power, TT, ``+test=workload``         --                   slice 56.4 mW,              Slice run 12, top run 16
                                                           top 247.6 mW
Static drop, VDD and VSS              slice 1 %, top 2 %   slice 0.55 % and 0.64 %,    Slice run 12, top run 16 at the
                                                           top 1.54 % and 1.23 %       bumps
Hold buffers, share of cell area      under 8 %            slice 3.4 %, top 0.9 %      Clock check of runs 12 and 16
SLVT cells                            at most 25 %         slice 1.6 %, top 8.2 %      Clock check of runs 12 and 16
Memory path slack, SS                 at least 60 ps       slice 93.4 ps,              Memory path check of runs 12 and 16
                                                           top 83.3 ps
Cells, synthesized                    slice 40,000,        slice 30,144, top 18,868    Sign-off of runs 12 and 16
                                      top 36,000
Cells, placed, all levels             about 98,000         166,113 (4 x 34,797 and     Sign-off of runs 12 and 16
                                                           26,925)
Die area                              slice 13,500 um2,    slice 13,387 um2,           Sign-off of runs 12 and 16
                                      top 76,000 um2       top 74,704 um2
Slice utilization, routed             54 % within one      53.6 %                      Floorplan check of run 12
                                      point
Scan chains                           24 of at most 1,500  24, longest 1,318 flops     Scan shift check of runs 12 and 16
Memory test on the netlist            failing macro named  36 of 36                    Memory test check of runs 12 and 16
Decode cycles, longest window         at most 15,000       14,263 (generated worst     Bench on the release RTL
                                                           window of ``workload``)
Mutants caught, all and control       26 of 30, 14 of 20   slice 30 and 16,            Sign-off of the release commit
                                                           top 26 and 16
Coverage, lines and branches          90 %                 slice 100 % and 100 %,      Sign-off of the release commit
                                                           top 99.4 % and 99.4 %
====================================  ===================  ==========================  ====================================

The worst-case decode bound of the release design is derived in the
specification (section 5.6): 14,537 cycles for a full-rank window of column
weight five. It is a figure of the design, not of a run, and the bench
figures above stay under it.

4 Open items
============

The pending list of sign-off is empty. The items below are open outside it.

* The placed cells (166,113) exceed the planning estimate of about 98,000,
  because a slice holds 6,589 registers where about 4,000 were planned and
  because ``WINDOW_DEPTH`` stays at 8 to meet the decode limit.
* The slice's setup margin at SS is 45.7 ps alone and 30.0 ps in the flat
  run of both levels, set by the one-cycle popcount of a row bank in the
  window. Splitting it into two registered halves would be tried first.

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
