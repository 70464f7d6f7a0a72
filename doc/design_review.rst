.. ============================================================================
.. design_review.rst   Review findings, fixes and covering tests
.. ============================================================================

==============================
Crescentmoon-OSD design review
==============================

The design was reviewed before work began by readers who had no part in it
and worked concrete cases through it. A second reading of the design added
the cases R-12 to R-16, and a probe of the memory-test exit found R-17.
Each finding gives the failing case, its severity, the fix taken or the
reason for none, and the bench run, assertion, check script or layout run
that covers it. Bench runs are named by their ``+test`` plusarg, as listed
in ``designs/osd_slice.json`` and ``designs/osd_top.json``. Later changes
were reviewed in the same way (sections 2 to 4).

1 Findings
==========

The findings are listed in the next table.

=====  ==========================================  ========  ==========================================  ==========================================
Item   Failing case                                Severity  Fix                                         Covered by
=====  ==========================================  ========  ==========================================  ==========================================
DR-1   Back-to-back pivots: the second pivot's     serious   The hub derives the pass length from the    ``review`` (long consecutive passes in
       masks replace the first's while its                   broadcast and starts the next search in     both row banks); assertions
       targets are still being written; a refill             cycle L + 4, so the next pivot read         ``one_pass_at_a_time`` (collar) and
       reads stale rows                                      follows the last write. Refill never reads  ``first_write_in_cycle_7`` (bank)
                                                             a pending row
DR-2   Rows a and a + 64 pivot in turn; the        serious   The hub writes the pivot table by read-     ``review`` (rows a and a + 64 on
       second write clears the first half of the             modify-write                                consecutive steps), every full-rank window
       word                                                                                              of ``workload``
DR-3   Equal keys take one sorted position         serious   The in-flight key's count or offset is      ``review`` (all LLRs equal, alternating
                                                             forwarded, runs of equal keys combined, in  keys)
                                                             ingress and scatter
DR-4   Histogram never cleared between windows or  serious   Cleared after the scatter, after reset and  ``workload`` and ``review`` (back-to-back
       after reset                                           after a memory test; a position at or       windows with different key sets); sign-off
                                                             above COLUMNS fails the window              gate simulation of every run from three
                                                                                                         random starts, macro model contents
                                                                                                         included
DR-5   Candidates use dependents that were not     serious   The hub counts dependents held; a           ``review`` (COLUMNS = rank + 0, 1 and 7)
       found                                                 candidate naming one not held is invalid
DR-6   Decode-cycle bound exceeded for late-rank   serious   Blocks of eight dealt to the slices,        ``workload`` prints FIGURE decode_cycles
       and heavy windows                                     background refill, scatter queues per row   (14,263); ``heavy`` (8,560)
                                                             bank, owner continues through the
                                                             dependents of its block
DR-7   A five-detector column cannot be loaded     serious   Two register writes a word through a        ``regs`` (unpaired and reordered writes),
       through a 32-bit port                                 holding register; unpaired writes flagged   ``review`` (weight-five columns)
DR-8   An empty correction has no encoding         serious   Empty and failure are single beats with     ``review`` (zero syndrome, no valid
                                                             their flag and last set                     candidate)
DR-9   A port completes a transfer while the       minor     bp_ready, corr_valid and reg_ack gated by   ``reset`` (reset in mid-transfer on each
       logic behind it is in reset                           the synchronized reset; clock gates open    port, with a check that no handshake
                                                             during reset                                completes); ``sim_reset_x``
DR-10  The collar does not fit between its macros  minor     Macro region on the outer side of the       Slice placement record: utilization 51%,
                                                             slice, collars 17.3 um wide (13 um left     macro-path timing (``check_macro_paths``)
                                                             rows under 14 um, which get no taps)
DR-11  Skew across both levels not bounded         minor     10 ps between slice clock pins, 40 ps in a  ``check_flat_timing`` on the routed
                                                             slice, top sinks within 25 ps of the mean   levels: 45.6 ps of skew at SS (top run 14)
                                                             slice sink
R-12   Long passes (64 targets in one bank from    serious   The owner continues through the dependents  ``heavy``: 8,560 cycles (13,974 before
       pivot 22 on) and 896 early dependents take            of its block at one a cycle. Complement     complement passes); the bound of the
       about 15,200 cycles; 128 passes of nearly             passes bound every pass at 32 rows a bank   worst full-rank window is 14,584 cycles
       64 rows are bounded at about 16,250                   (section 2)                                 (specification, decode bound)
R-13   Scatter sends 256 consecutive columns to    serious   Per-row-bank queues and a registered        ``heavy`` (one-slice scatter window, 8,622
       one slice; a queue overflows silently                 sc_ready; the scatter waits, so no write    cycles, results checked); assertion
                                                             is lost                                     ``scatter_queue_never_overflows``
R-14   The top's drop analysis has no load for     serious   The top's power table gives the slice       Top sign-off drop of run 15, fed at the
       the four slices                                       abstract its macro and cell power           bumps: 1.27 % (VDD) and 1.41 % (VSS)
R-15   Port delays have no stated clock reference  minor     Budgets count from the mean clock arrival   Integration notes, clock section; sign-off
                                                             at the port registers; the integration      clocks and sdc checks on the routed top
                                                             notes give the latency that neighbours      (pass)
                                                             must build
R-16   March C- does not exercise the bit masks    serious   Mask elements under 0x5555... and           Memory-test unit bench (eight stuck mask
                                                             0xAAAA... on the 64x64 macros               bits, each found); ``bist_fault`` with
                                                                                                         ``+mask_fault=2937``
R-17   bp_ready high for one cycle after a memory  serious   The start condition also waits for the      ``bist``: the port monitor holds
       test ends; a beat taken then is lost and              end-of-test pulse                           ``bp_ready`` low until F + 133, and a beat
       BUSY stays set                                                                                    offered from F is taken at F + 134
=====  ==========================================  ========  ==========================================  ==========================================

2 Review of the complement passes
=================================

Complement passes, the histogram of two counts a word and the egress of one
beat a cycle were added after the first full pass, because of R-12. A review
of the change before it was built found A-1 to A-3. The built change was then
read by a reviewer with no part in it, given the requirements, the
specification and the RTL change, who found A-4 to A-7. The findings are listed in the next table.

=====  ==========================================  ========  ==========================================  ==========================================
Item   Failing case                                Severity  Fix                                         Covered by
=====  ==========================================  ========  ==========================================  ==========================================
A-1    Pivot on row 5 with 20 targets in bank 0    serious   O changes at the edge ending cycle 5,       ``complement`` window 2 (t1 = 64 while
       and all 64 rows of bank 1 set: bank 1 runs            loaded from the bank read register;         other slices refill bank 1); ``heavy``
       complemented with nothing to write, so a              captures to cycle 4 are corrected by the    (1,024 complemented passes with nothing
       refill read of row 70 is granted in cycle             cycle-5 update and captures from cycle 6    to write, 107 refill reads granted in
       4 and captured in cycle 6. If O changed at            see the new O; rule 4 restated for targets  cycle 4 in a complemented bank, counted
       the edge ending cycle 6, the capture would            that are never written (specification,      in a scratch build)
       apply the old O and row 70 of every cached            windows and refill, pivot pass)
       column would miss P
A-2    Full rank, weight five, key (j mod 256) /   serious   The bound counts the held scatter and the   ``workload`` window 5, the generated
       8: each slice takes 256 columns in one run            refill waits; the histogram holds two       worst window (held runs in every slice,
       through one row bank, and the in-order top            counts a word (prefix 260) and the egress   passes ramping to 32 rows): 14,263
       queue holds the rest, four runs of 718 to             sends one beat a cycle. Bound 14,584        cycles measured, FIGURE decode_cycles
       765 cycles. With 128 passes of 32 rows the            (specification, decode bound)
       total was about 14,990, no margin
A-3    Minor: the assertions on pass length and    minor     Assertions follow the written set and the   RTL assertions in ``osd_bank`` and
       first write must follow the new L and the             new L; the owner registers L and the flags  ``osd_hub`` (assertion build of every
       written set, since a bank with t = 64                 for both choices of pivot bank, so the      run); bench pass monitor (32 rows a bank,
       writes nothing; the hub's cycle-1 path                hub only ORs them                           first write within 9 cycles)
       grows
A-4    The table of measured windows in the        minor     Re-measured on the built change, with the   ``workload`` and ``heavy`` on the
       decode bound still held figures from                  worst window's row and the model's bound    committed RTL; the model's bound is above
       before the change (sum of L 6,048 for the             for each; the margins of the derived bound  every measured decode by 191 cycles or
       long-pass window, which L of at most 32               are stated                                  more
       rules out)
A-5    The refill timing of the bound did not      minor     The as-built refill timing is stated        Model tests (24 worst placements with the
       match the RTL (a read is granted in cycle             (first read 2 cycles after the start,       pending-row wait counted step by step, at
       2, only cycle 3 is held in both banks, a              searchable at 70); the charged refill term  most 2,306 of the 2,328 charged)
       bank with nothing to write is free from               is shown to cover reads that wait on rows
       cycle 4), and reads that wait on pending              of a following pass, and the model counts
       rows at a refill's end were not counted               that wait
A-6    The hub's 4-cycle wait after ctl_stop and   minor     The top's 8-cycle wait belongs to its       Specification, decode bound: start term
       the top's 8-cycle wait on ctl_idle were               phase sequencer and falls inside the        74, tail 9 (7 traced in the RTL)
       both unattached to the bound's start and              scatter; the hub uses its own 4 cycles.
       tail terms                                            The tail is corrected from at most 41 to 9
                                                             cycles, because the last pass's own step
                                                             cost was counted twice
A-7    The bench still expected the 256-cycle      minor     The bench takes the interface figures       ``reset``, ``bist`` and every run's reset
       clear (bp_ready low until R261 and                    (R133, F + 133, a beat taken at F + 134)    check
       F + 261)
=====  ==========================================  ========  ==========================================  ==========================================

3 Review of ECO 1
=================

ECO 1 added the register ``MAX_CYCLES`` (specification, section 9) to
release 1.0.1 as a functional ECO on the routed top, and gave release 1.1.
The review of the change as proposed, against the requirements and the
released design, found B-1 to B-5. It found no failing case in the value
and update edge against ``CYCLES``, ``DECODES`` and the read rule, or in
the compare and read path against the 1.176 ns period. The findings are
listed in the next table. The runs that cover them were made on the ECO top
of release 1.1, with its own configuration, patches and make target. In
release 2.0 the register is ordinary RTL and those items are no longer in
the project, so B-1, B-2, B-3 and B-5 stand as the record of release 1.1.
B-4 is still covered by ``max_cycles``.

=====  ==========================================  ========  ==========================================  ==========================================
Item   Failing case                                Severity  Fix                                         Covered by
=====  ==========================================  ========  ==========================================  ==========================================
B-1    The released flow fills every free site     serious   The frozen table keeps ports, pins, pin     The ``[frozen]`` table of
       after routing, so the new flops can go                order, outline, placement and clock tree,   ``signoff/osd_top_eco1.toml`` and its
       only where fill is removed, and a frozen              with an except list for the new flops and   frozen check in the ECO sign-off run.
       placement counts every removed cell.                  their own leaf buffer. The frozen check     The ECO removed 1,138 fill cells and
       Loading an existing clock leaf with 32                counts no fill cell, and the repair         resized no start cell, and the check
       more sinks adds sinks and can upsize its              resized no start cell, so neither is        fails an except entry that matches no
       buffer, which a frozen clock tree counts              listed. The cells-removed goal is 0         change
B-2    Top chain 0 grows from 1,124 to 1,156       serious   The scan description is written again from  Scan-shift simulation (``sim_scan_shift``)
       flops. The released make copies the scan              the ECO database, and the scan-shift        of the ECO netlist with the description
       description written at placement into the             simulation runs on the ECO netlist          written from the ECO database, top chain
       final folder and the hand-off, so the                                                             0 of 1,156 flops
       scan-shift simulation expects 1,124 shifts
       and fails on the ECO netlist, and the
       hand-off states the wrong shift count
B-3    At the completion edge D the counter still  minor     The patched RTL has one next-value          Equivalence check of the ECO sign-off run
       holds D - 1 - S. RTL written as CYCLES + 1            expression, which loads CYCLES and is       (the ECO netlist against the netlist
       differs from a netlist that takes the                 offered to MAX_CYCLES (specification,       synthesized again from the patched RTL),
       counter's input in a state with BUSY                  section 9.1)                                and its rtl check (the ECO netlist against
       clear, so a register-by-register                                                                  the patched RTL)
       equivalence check fails, or a second
       32-bit incrementer must be built
B-4    With a clear by write, a read first         minor     The register clears on read at the          ``max_cycles`` (reads first sampled at a
       sampled at edge E returns the value before            first-sample edge and compares after the    completion edge and one edge before and
       E and the earliest clearing write takes               clear, so a window ending at that edge is   after it, each followed by a second read,
       effect at E + 3, so a window ending at E,             kept. A write has no effect (interface,     writes to 0x07, failed windows, reset in
       E + 1 or E + 2 is in neither                          section 4.3)                                a window)
B-5    The views, hand-off and top check targets   minor     The ECO builds in its own folder            ``make eco1`` in ``build/osd_top_eco1``
       read only the top's final folder, so an               (``build/osd_top_eco1``), and the top's     and the hand-off of release 1.1, with the
       ECO written there overwrites its own                  views, checks and hand-off targets take     final folder set to the ECO top, and the
       frozen start, and one written elsewhere is            the final folder as a make variable. It     same targets on release 1.0.1 by default
       never checked or handed off                           names release 1.0.1 by default and the
                                                             ECO top under ``make eco1`` and in the
                                                             hand-off of release 1.1
=====  ==========================================  ========  ==========================================  ==========================================

4 Review of the 1 GHz grade
===========================

Release 2.0 adds a 1 GHz grade to the design of release 1.1, from one
layout of each level (specification, section 8.1). One reviewer with no
part in the change read the requirements, the proposed change, the released
design and the sign-off command's help, and worked cases through it. The
review found C-1 to C-9, and found no failing case in the growth of the
slice within 190 um2 of cells, the hold-buffer share, the SLVT share or the
skew at the port registers. The findings are listed in the next table.

=====  ==========================================  ========  ==========================================  ==========================================
Item   Failing case                                Severity  Fix                                         Covered by
=====  ==========================================  ========  ==========================================  ==========================================
C-1    Every configuration was to run the 11       serious   The slice's configurations run the 11       The bench lists in
       common runs, ``heavy`` and ``max_cycles``.            common runs and ``heavy``, the top's the    ``designs/osd_slice.json`` and
       The sign-off command takes at most twelve             11 common runs and ``max_cycles``. Both     ``designs/osd_top.json``, and the design
       runs a bench, so the design check fails in            benches simulate the whole design           check of each configuration (project
       all four configurations                                                                           checks, section 1.1)
C-2    ``target_remaining`` and ``requested`` are  serious   No register is added: both loops keep one   The locked bench with every cycle count
       loops of one cycle. A register cut gives              result a cycle, and ``pending_now`` stays   unchanged (14,263 decode cycles), the
       one row every two cycles, about 4,000 more            unregistered. They meet 1 GHz as written    sign-off of slice run 13 at 1 GHz (+44.8
       cycles on the pivot steps and 2,000 on the            in release 1.1, by synthesis and closure.   ps), and the run record Restructuring
       refills against 416 of margin. A cut at               Rewrites within the cycle were tried; only  trials of the slice at 1 GHz
       ``pending_now`` lets a refill read a row              that of ``requested`` gained, about 20 ps
       that a pass marks pending                             on a class that is not the worst path, and
                                                             it was not taken
C-3    The first write comes 8 cycles after the    serious   No stage is added between the search and    The locked bench's regfile model: first
       search, against the limit of 9. One stage             the first write. None is added to a         write at most 9 cycles after the search in
       at the hub and one in the collar would put            dependent step or a refill, and a cycle     every run (8 measured)
       it at 10                                              added elsewhere in a pivot step would cost
                                                             up to 128 cycles of margin
C-4    The locked regfile model requires every     serious   The pivot loop keeps the pipeline of the    The locked bench's regfile model checks:
       pass write to follow the read of its row              specification's pass table exactly. Speed   read before write and first write (project
       by three edges, and counts the first write            comes from closure within the cycle, with   checks, section 11.1)
       from the pivot row read. A stage in the               no register added (specification, sections
       collar fails every run, and one before the            5.3 and 8.1)
       read would give a real first write at 10
       cycles that the model counts as 9
C-5    Four configurations would give CI four      serious   Bench, coverage and mutants run in CI       ``make ci``, in four lanes: the bench and
       bench, coverage and mutant lanes, about 48            under ``osd_slice`` and ``osd_top`` only.   the mutant draw of each level run side by
       minutes (estimated) against the aim of 20.            The 1 GHz configurations run the lock and   side, 1,039 s in a trial run on a clean
       Release 1.1 took 36 minutes in three                  design checks and their early runs          clone of 68c9246 with that lane plan
C-6    A pending row without a colon was taken     minor     Not taken. On a copy of the project with    The lock check of every configuration in
       for a project row that the lock refuses,              the lock of this change, a project row      CI
       so no open item could be listed                       ``osd_top:bench:*`` passes the lock check
                                                             with the locked row ``*``, and fails it
                                                             with a locked list that lacks that row.
                                                             The row stays
C-7    The top's ``set_max_delay`` bounds on       minor     The bounds follow the period                ``flow/osd_top/osd_top.sdc`` and the early
       reset, test and scan pins were 1,176 ps,                                                          runs of both levels
       more than one period at 1 GHz, against the
       reasons written beside them
C-8    The top's drop analysis loads each slice    minor     The 1 GHz top configuration takes the       ``signoff/osd_top_1ghz.toml``, whose slice
       with 56.4 mW, its power at 850 MHz. At 1              slice's power from the slice's own 1 GHz    load comes from that run
       GHz that reads about 1.58 % where about               sign-off run
       1.81 % is expected (limit 2 %)
C-9    The trial left out the ``MAX_CYCLES``       minor     The trial runs on the RTL in which the      The run record Trial of both levels at 1
       logic. Its inputs keep 77.4 ps at 850 MHz,            compare is written from the counter's       GHz, and ``max_cycles`` (reads first
       about -99 ps at 1 GHz flop to flop, and a             present value (specification, section 9.2)  sampled at a completion edge and one edge
       compare behind the 32-bit incrementer                                                             before and after it)
       missed by 583 ps at 850 MHz. The locked
       ``max_cycles`` run fixes the edge at which
       a read clears the register, so no stage
       can be added there
=====  ==========================================  ========  ==========================================  ==========================================

