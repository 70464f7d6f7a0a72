.. ============================================================================
.. design_review.rst   Review findings, fixes and covering tests
.. ============================================================================

==============================
Crescentmoon-OSD design review
==============================

The plan was reviewed before design work by readers who had no part in it
and worked concrete cases through it. A second reading of the plan added
the cases R-12   Long passes (64 targets in one bank from    serious   The owner continues through the dependents  ``heavy``: 13,974 cycles. Still open for
       pivot 22 on) and 896 early dependents                 of its block at one a cycle, so the early   the worst case: a window whose 128 passes
       take about 15,200 cycles                              dependents cost about 1,100 cycles. The     all approach 64 rows is bounded at about
                                                             offset-word scheme was not built            16,250 cycles (specification, section on
                                                                                                         the decode bound); listed as open
R-13   Scatter sends 256 consecutive columns to    serious   Per-row-bank queues in each slice and a     ``heavy`` (one-slice scatter window,
       one slice; a queue overflows silently                 registered ``sc_ready``; the scatter        8,622 cycles, results checked); slice
                                                             waits, so no write is lost                  assertion on queue overflow
R-14   The top's drop analysis has no load for     serious   The top's power table gives the slice       Top drop analysis (not yet run: needs
       the four slices                                       abstract its macro and cell power           the routed top)
R-15   Port delays have no stated clock            minor     Budgets count from the mean clock arrival   Integration notes, clock section; sign-off
       reference                                             at the port registers; the integration      ``clocks`` and ``sdc`` checks on the
                                                             notes give the latency that neighbours      routed top (not yet run)
                                                             must build
R-16   March C- does not exercise the bit masks    serious   Mask elements under 0x5555... and           Memory-test unit bench (eight stuck mask
                                                             0xAAAA... on the 64x64 macros               bits, each found); a top-level run with a
                                                                                                         mask fault is being added
R-17   ``bp_ready`` high for one cycle after a     serious   The start condition also waits for the      Four-state probe run with a forced beat
       memory test ends; a beat taken then is                end-of-test pulse                           in that cycle; no bench check yet
       lost and BUSY stays set
=====  ==========================================  ========  ==========================================  ==========================================
Item   Failing case                                Severity  Fix                                         Covered by
=====  ==========================================  ========  ==========================================  ==========================================
DR-1   Back-to-back pivots: the second pivot's     serious   The hub derives the pass length from the    ``review`` (long consecutive passes in
       masks replace the first's while its                   broadcast and starts the next search in     both row banks); slice assertions
       targets are still being written; a refill             cycle *L* + 4, so the next pivot read       ``a_no_pivot_in_pass`` and
       reads stale rows                                      follows the last write. Refill never        ``a_first_write_latency``
                                                             reads a pending row
DR-2   Rows *a* and *a* + 64 pivot in turn; the    serious   The hub writes the pivot table by           ``review`` (rows *a* and *a* + 64 on
       second write clears the first half of the             read-modify-write                           consecutive steps), every full-rank
       word                                                                                              window of ``workload``
DR-3   Equal keys take one sorted position         serious   The in-flight key's count or offset is      ``review`` (all LLRs equal, alternating
                                                             forwarded, runs of equal keys combined,     keys)
                                                             in ingress and scatter
DR-4   Histogram never cleared between windows     serious   Cleared after the scatter, after reset      ``workload`` and ``review`` (back-to-back
       or after reset                                        and after a memory test; a position at      windows with different key sets); gate
                                                             or above ``COLUMNS`` fails the window       simulation from random memory contents
DR-5   Candidates use dependents that were not     serious   The hub counts dependents held; a           ``review`` (``COLUMNS`` = rank + 0, 1
       found                                                 candidate naming one not held is invalid    and 7)
DR-6   Decode-cycle bound exceeded for late-rank   serious   Blocks of eight dealt to the slices,        ``workload`` prints ``FIGURE
       and heavy windows                                     background refill, scatter queues per row   decode_cycles``; ``heavy``
                                                             bank, owner continues through dependents
                                                             of its block
DR-7   A five-detector column cannot be loaded     serious   Two register writes a word through a        ``regs`` (unpaired and reordered
       through a 32-bit port                                 holding register; unpaired writes flagged   writes), ``review`` (weight-five columns)
DR-8   An empty correction has no encoding         serious   Empty and failure are single beats with     ``review`` (zero syndrome, no valid
                                                             their flag and last set                     candidate)
DR-9   A port completes a transfer while the       minor     ``bp_ready``, ``corr_valid`` and            ``reset`` (reset in mid-transfer on each
       logic behind it is in reset                           ``reg_ack`` gated by the synchronized       port, with an assertion that no
                                                             reset; clock gates open during reset        handshake completes); four-state
                                                                                                         simulation after reset
DR-10  The collar does not fit between its         minor     Macro region 68 um of the 106 um slice,     First placed slice: utilization map and
       macros                                                collars about 13 um wide                    macro-path timing (slice placement record)
DR-11  Skew across both levels not bounded         minor     10 ps between slice clock pins, 40 ps in    Flat timing across both levels
                                                             a slice, top sinks within 25 ps of the      (``check_flat_timing``; not yet run on
                                                             mean slice sink                             a routed top)
                                                             mean slice sink
R-12   Long passes (64 targets in one bank from    serious   Owner continues through dependents of its   ``heavy`` prints the decode cycles; the
       pivot 22 on) and 896 early dependents                 block at one a cycle. Passes are still      bound is listed as open if over 15,000
       take about 15,200 cycles                              up to 64 rows; the offset-word scheme was
                                                             not built
R-13   Scatter sends 256 consecutive columns to    serious   Each slice has per-row-bank queues and a    ``heavy`` (one-slice scatter window)
       one slice; a queue overflows silently                 registered ``sc_ready``; the scatter
                                                             waits, so no write is lost
R-14   The top's drop analysis has no load for     serious   The top's power table gives the slice       Top drop analysis (not yet run: needs
       the four slices                                       abstract its macro and cell power           the routed top)
R-15   Port delays have no stated clock            minor     Budgets count from the mean clock arrival   Integration notes; sign-off ``clocks``
       reference                                             at the port registers; the integration      and ``sdc`` checks
                                                             notes give the latency that neighbours
                                                             must build
R-16   March C- does not exercise the bit masks    serious   Mask elements under 0x5555... and           ``bist_fault`` with a mask fault (not
                                                             0xAAAA... on the 64x64 macros               yet in the models)
=====  ==========================================  ========  ==========================================  ==========================================
