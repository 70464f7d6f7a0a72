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
in ``designs/osd_top.json``.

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
       and heavy windows                                     background refill, scatter queues per row   (9,151); ``heavy`` (13,974)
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
R-12   Long passes (64 targets in one bank from    serious   The owner continues through the dependents  ``heavy``: 13,974 cycles. Open for the
       pivot 22 on) and 896 early dependents take            of its block at one a cycle. The offset-    worst case: 128 passes of nearly 64 rows
       about 15,200 cycles                                   word scheme was not built                   are bounded at about 16,250 cycles
                                                                                                         (specification, decode bound)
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
       test ends; a beat taken then is lost and              end-of-test pulse                           ``bp_ready`` low until F + 261, and a beat
       BUSY stays set                                                                                    offered from F is taken at F + 262
=====  ==========================================  ========  ==========================================  ==========================================
