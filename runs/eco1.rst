.. ============================================================================
.. eco1.rst   ECO 1 on the routed top of release 1.0.1
.. ============================================================================

================================
ECO 1: MAX_CYCLES on the top
================================

ECO 1 adds ``MAX_CYCLES`` (0x07) to the routed top of release 1.0.1. The RTL
and bench changes are ``eco/rtl.patch`` and ``eco/tb.patch``, applied by make
to a copy in ``build/osd_top_eco1/src``. ``make eco1`` copies the routed top
database of release 1.0.1 into ``build/osd_top_eco1/start``, synthesizes the
patched top (the reference of the equivalence check) and the changed logic
on its own, and ``flow/eco1.tcl`` brings that logic into a copy of the
database. The repair stage (``flow/eco.tcl``) and the flow's fill, final
report and GDS merge then run in the ECO's own work folder
(``build/osd_top_eco1/layout``). The figures below are from ECO run 1, made
by ``make eco1`` at 6 threads on the top of release 1.0.1 (top run 16), from
the tree that was then committed as 21bf363 (the commit also dropped one
unused procedure from the script), and from its sign-off run ``signoff run
signoff/osd_top_eco1.toml --record``.

1 The changed logic
===================

No tool computes a functional patch, and the patched top's own netlist
shares the new compare and read path with the released logic under other
names. The changed logic is therefore described on its own in
``eco/max_cycles_patch.sv``, with the released nets it reads as inputs, and
synthesized at the slow corner with the register budget of
``flow/osd_top/max_cycles_patch.sdc``. The inputs are taken by the pins that
carry them in the routed top, as given in the next table.

=====================  ===================================================
Patch input            Net of the routed top
=====================  ===================================================
``cycles_next``        D pins of ``u_regs.cycles_q`` (the counter's next
                       value, 0 in reset)
``cycles_n``           QN of ``u_regs.cycles_q``
``busy_n``, ``ack_n``  QN of ``u_regs.busy_q`` and ``u_regs.ack_q``
``start_next``         D pin of ``u_ingress.ctl_clear`` (a window start out
                       of reset)
``rdata_next``         D pins of ``u_regs.rdata_q`` as released
``out_valid_n``,       QN of ``u_egress.out_valid_q`` and
``out_last_n``         ``u_egress.out_data_q[15]`` (behind ``window_done``
                       with ``corr_ready``)
``reg_req``,           The port nets behind their input buffers
``reg_we``,
``reg_addr``,
``corr_ready``
``reset_n``            The branch of the reset tree nearest the region
                       (``net1796``, 1.5 um away)
=====================  ===================================================

The counter's next value arrives 1,289 ps after the launch edge (latency
included), after the 32-bit incrementer, which leaves no room for a compare
behind it. The patch therefore decides whether the next value beats the
held one from the counter's present value: it is 0 at a window start and
when the count wraps, one more than the present value while busy, and the
present value otherwise. A read of 0x07 arrives late from the register port
(590 ps input budget), so it selects between the outcome with the clear and
the one without it last. The read data registers take the released value
ORed with ``MAX_CYCLES`` under the read select, because 0x07 read 0 in the
released multiplexer. The equivalence check proves the result against the
netlist synthesized again from the patched RTL, register by register in
every state, and the rtl check against the patched RTL.

The first form of the patch compared the counter's next value itself and
tapped the acknowledge register's D pin. Placed and routed, its worst path
missed setup by 583 ps (compare behind the incrementer) and then by 26 ps
(the acknowledge's buffered D net, 1,191 ps, behind a fanout of 32), so the
form above and the register port taken behind its input buffer replaced it.

2 Edits to the database
=======================

``flow/eco1.tcl`` runs these steps on the copy of the routed top:

1. The fill in a square window centred on the read data and counter
   registers is removed. The window grows until it frees three times the
   area of the new cells: 145.25 to 163.25 um by 42.19 to 60.19 um, 1,138
   fill cells (94.9 um2) for 28.5 um2 of new cells.
2. The 173 cells of the patch and the 32 flops are created, the flops as
   ``SDFHx1_ASAP7_75t_R`` named as synthesis names them in the patched top
   (``u_regs.max_cycles_q[i]$_SDFF_PP0_``). The read data registers' D pins
   move to the patch's outputs.
3. A leaf buffer of their own, ``clkbuf_eco1_max_cycles``
   (``BUFx8_ASAP7_75t_SL``, as the neighbouring leaves), is hung on
   ``clknet_1_0__f_clock_core``, the branch that feeds the register logic's
   leaf buffers, and clocks the 32 flops alone.
4. The flops join chain 0 between ``u_regs.decodes_q[13]`` and
   ``u_regs.decodes_q[4]``, the chain's register nearest the region, and
   take that register's scan enable.
5. The new cells are placed at the mean of the pins they connect to and
   legalized into the freed sites with every start cell locked. The patch
   is then buffered and sized for setup on placement parasitics, with a
   margin of 50 ps and every start cell and net held (119 cells resized,
   103 of them to another threshold voltage, no buffer added). The sizing
   legalizes its own cells and shifted one start cell (``_21064_``) by a
   site, which is put back before the new cells are legalized again. A
   start cell still moved after that would stop the script.
6. Global and detailed routing run incrementally on the 322 nets whose pins
   changed. The router left no marker. Fill is placed again in the free
   sites.
7. The scan description is traced from the new database: from each scan
   input, through buffers and inverters, from each flop's output to the
   next SI. Chains 1 to 3 came out equal to those of release 1.0.1, and
   chain 0 equal to its 1,124 flops with the 32 new ones between
   ``decodes_q[13]`` and ``decodes_q[4]``.

The repair stage then found nothing to repair and passed the database
through, and the flow filled it, wrote the final report and merged the GDS
with the slice's. The scan description written at placement of release
1.0.1, run on the ECO netlist, fails the scan-shift simulation: chain 0
delivers its pattern after 1,156 cycles, and 148 of 256 bits are wrong.

3 Frozen figures
================

The frozen check compares the final DEF with the DEF of the routed top of
release 1.0.1. Its figures and the goals of the configuration are given in
the next table.

==============  ======  =======  ===========================================
Figure          ECO 1   Goal     Derivation
==============  ======  =======  ===========================================
cells_added     206     206-226  32 flops, their leaf buffer and the 173 cells
                                 of the patch, and up to 20 repair buffers
cells_removed   0       0        No start cell is removed. The check counts
                                 no fill cell: the 1,138 removed and the
                                 refill are in the ECO's change list
cells_resized   0       0-20     The repair stage may size start cells
cells_moved     0       0        No start cell moves
nets_rerouted   434     0-700    The change's 348 nets (206 new outputs, 32
                                 read data D nets, 110 start nets that gain
                                 a load) and as many neighbours again
==============  ======  =======  ===========================================

The except list names only ``clkbuf_eco1_max_cycles`` and
``u_regs.max_cycles_q*``, the 33 cells that the clock tree gains. An entry
for the removed fill or for resized cells would match no change, and the
check fails such an entry.

4 Timing through the change
===========================

The worst paths into the read data registers and into and out of
``MAX_CYCLES``, as ``flow/eco1.tcl`` timed them on the release's SPEF before
and on its own extraction after the change, are given in the next table
(setup at the slow corner, hold at the fast corner, in ps).

=================================  ===============  ===============
Path                               Before           After
=================================  ===============  ===============
Register port to ``rdata_q``,      +116.5           +57.4
setup                              (``reg_req``)    (``reg_addr[6]``)
Register port to ``rdata_q``,      +24.6            +25.7
hold                               (``reg_we``)     (``reg_addr[1]``)
Into ``max_cycles_q``, setup       --               +77.4
                                                    (``cycles_q[2]``)
Into ``max_cycles_q``, hold        --               +53.8
                                                    (``cycles_q[0]``)
Out of ``max_cycles_q``, setup     --               +92.5
Out of ``max_cycles_q``, hold      --               +27.5
=================================  ===============  ===============

5 Sign-off
==========

``signoff run signoff/osd_top_eco1.toml --record`` on ECO run 1 passed 29
checks, with antenna, rebuilt, faults and record not applicable (record
wrote the configuration's 14 figures to ``runs/signoff.csv``). Its
``levels`` check failed in that build folder because it read an older,
failed slice run there (``osd_slice.r12``). On the clean build of the
release record, where the slice's own run comes first, the configuration
passed with 31 checks under the release bars (Release record,
Crescentmoon-OSD). Some lines of the report of ECO run 1::

    PASS  frozen       7 of 7 items passed, 74 s
            note: clock_tree: frozen.except allows 33 changes
    PASS  equiv        6 of 6 items passed, 780 s
    PASS  rtl          6 of 6 items passed, 914 s
    PASS  slack        54 of 54 items passed, 147 s
    PASS  drc          3 of 3 items passed, 2956 s
    PASS  lvs          7 of 7 items passed, 553 s
    PASS  mutants      2 of 2 items passed, 3159 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: bench_decode_cycles=14263 synth_cells=18982 die_area_um2=74704
      setup_slack_ns=0.062747 hold_slack_ns=0.011407 power_mw=247.65

The main figures of the ECO top against top run 16 are given in the next
table.

=========================  ==============  ==============
Figure                     Top run 16      ECO top
=========================  ==============  ==============
Setup slack, SS            +115.8 ps       +62.7 ps
Hold slack, FF             +11.5 ps        +11.4 ps
Synthesized cells          18,868          18,982
Placed cells               26,925          27,131
Cell area                  3,727 um2       3,756 um2
Wire length                257,666 um      264,940 um
Power, TT                  247.2 mW        247.6 mW
Static drop, VDD           1.54 %          1.54 %
Coverage, lines            99.4 %          99.4 %
Mutants, all and control   26 and 16       26 and 16
=========================  ==============  ==============

The worst setup path of the ECO top is the register port into the read
data registers, 62.7 ps at sign-off against the 57.4 ps of the ECO's own
extraction.

6 Region picture
================

``osd_top_eco1-region.png`` shows the routed layers M1 to M7 of the ECO
region from the ECO top's GDS, with the 206 new cells framed: the flops in
white, the leaf buffer in yellow and the other gates in cyan. It is drawn by
``make pictures``.

.. image:: osd_top_eco1-region.png

7 Not checked
=============

The slices were not laid out again, and their abstract, views and GDS are
those of release 1.0.1. No mutant of the drawn 50 fell in the new logic,
so its fault tests are the bench's own seen-to-fail runs (Crescentmoon-OSD
verification, section 12). The bench runs were added to after ECO run 1:
writes to 0x07 at the edge that takes a last beat, a memory test between a
window and the next read, and a read of 0x07 held through reset are now
tested, with the design and the layout unchanged. Macro views are typical only, so paths that touch a
macro are estimates, as in release 1.0.1. Antenna rules, metal fill and
device-level LVS are not checked, for the reasons of release 1.0.1.
