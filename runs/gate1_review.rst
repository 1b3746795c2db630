Review of the gate 1 changes
============================

The three gate 1 changes (rows TG-1 to TG-3 of doc/design_review.rst) are
meant to move logic onto registers without changing what the block does.
0c81a1f gives the DRAM read engine its hold compares one cycle ahead,
07201ae gives each link write queue a registered four-entry flag, and 975c4d0
takes link_full's retry term from the descriptor macro's own flag. They were
checked on the RTL of c6e4aed in three ways: each changed unit was proven
equivalent to its RTL before the change, the bench was run with counters of
the cases that the changes touch, and the cases were worked by hand against
the specification (doc/design_review.rst, below TG-3).

Equivalence with the RTL before each change
-------------------------------------------

The old units were taken with ``git show 0c81a1f^:rtl/FILE`` and
``git show 07201ae^:rtl/FILE`` and their modules renamed. In both copies the
link macros and the returning staging macros (with the staging clock gates)
were cut out and their pins made ports of the unit, so that both sides read
the same macro words. The DRAM lane (vqm_dequeue_dram) and the engine
(vqm_dram_read, NUM_VOQ 64) were wrapped in one module each, with every
channel between them as an output except the new slot_hold terms, which stay
inside. These copies were made for the check and are not kept. Yosys 0.69
compared old and new with::

    read_slang OLD NEW --top OLD_TOP --top NEW_TOP --ignore-assertions
    proc; memory -nomap; memory_map; opt_clean
    equiv_make OLD_TOP NEW_TOP equiv; hierarchy -top equiv; opt_clean
    equiv_simple -seq 2; equiv_induct -seq 2; equiv_status

Every input is free in this check, reset, half_tick and half_first included,
so resets in mid-traffic and every meeting of takes, starts, assigns and
releases are covered.

=============================  ===================================  ===========
Units                          equiv_status                         Time
=============================  ===================================  ===========
DRAM lane and engine, old      6,956 of 6,956 proven                25 s
(0c81a1f^) against c6e4aed
Link store, old (07201ae^)     3,784 of 3,793 proven; open:         15 s
against c6e4aed                queue_room[7:0], desc_retry_next
=============================  ===================================  ===========

The nine open cells of the link store depend on the four-entry flag
matching the count, which the equivalence check cannot learn. That invariant
was proven on the new link store alone by temporal induction from reset,
after ``async2sync; chformal -lower``::

    sat -tempinduct -prove-asserts -set-assumes -set-at 1 reset 1 -seq 1 -maxsteps 6

The asserts were the link store's own nearly_full_wrong, full_wrong,
queue_overflow, port_a_without_room and retry_next_wrong, and a count of at
most 4. The only assumption is the rule of doc/units.rst that
link_write_enq_a is never valid while link_full is high, which the proof
needs because port a is the one write that does not check for room. The
induction closes at length 2 (8 s). With room and the retry term equal,
every other cell of the link store was proven above.

Each proof was seen to fail on a planted fault (not committed):

=============================================  ==========================================
Plant                                          Result
=============================================  ==========================================
Engine ignores grant_loaded                    4 unproven cells, releasable[3:0]
Engine ignores packet_loaded                   4 unproven cells, releasable[3:0]
Four-entry flag ignores the retire             invariant fails, trace of 6 steps from reset
Retry term without the port b term             invariant fails, trace of 3 steps from reset
=============================================  ==========================================

The case of TG-R1 was checked on the same copy of the link store. Two asserts
were added for a cycle in which macro 0 holds 4 entries, the lane claims it,
the engine asks for it and port b writes to it with the hold empty:
case_outcome (no retire, no engine read of the macro and no push of port b in
that cycle) and case_next (port b's word at the head of the hold in the next
cycle). Both were proven by the induction above, at length 2. A bounded run
(``sat -seq 9``, reset in the first step only) reaches the case in the eighth
step from reset, so the asserts are not vacuous, although its inputs need not
be ones that the enqueue and descriptor engine send.

These proofs do not cover the enqueue's side of the port a rule. The bench
holds it with port_a_past_full and port_a_while_held in every run.

Bench runs
----------

The twelve runs of ``make sim`` (tb/run.sh, with Verilator built on three
jobs) passed on c6e4aed in 28.9 s, with the workload at 288.0, 287.9, 144.0
and 144.0 Gb/s and a grant latency of 13 cycles, as before the changes. The bench was then built again with a bind module of
event counters (kept out of the repository) and run for the twelve runs of
design.json and the eleven of ``make sim-more``. The twelve passed, and
sim-more gave 8 of 11 with the three misses listed in
runs/directed_cases.rst and no other error. No run fired grant_hold_stale,
packet_hold_stale, full_wrong or retry_next_wrong.

==================================================  ============  ====================================
Event                                               Count         Runs reaching it (of 23)
==================================================  ============  ====================================
Forward start, next packet of one queue             5,096         17
Take and start in one cycle                         3,142         15
Take of a queue other than the held grant's         876           12
Take at the last edge that changes a slot's match   2,705         19
with the held grant
Start at the last edge that changes a slot's match  2,705         19
with the packet
Release while the lane holds a grant                227           7
Release while the lane holds a packet               155           7
Release in the cycle of a take, of that queue       1             dram_cases
Release in the cycle of a start                     0
Release in the cycle after a take or a start        0
Link queue at 4 entries with a lane claim           79            directed_3, chase_cases
Descriptor write arriving, own queue at 4           4             directed_3, chase_cases
The same with a retire in that cycle                3             directed_3
Descriptor retry going to the hold                  2             directed_3, chase_cases
Port a write into a queue at 3 with a lane claim    5             directed_3
Lane claim, engine read and enqueue write on one    0
macro at 3 or 4 entries
Port b write to the hold at 4 entries               0
Follow read dropped as stale                        0             (a listed miss of chase_cases)
Core reset entering with a link queue busy          22            core_reset, directed_3, chase_cases
Core reset entering in a chase                      10            core_reset, chase_cases
Core reset entering with the DRAM lane busy         2             core_reset, directed_3
Core reset entering with a queue at 3 or 4, or a    0
write held
Link write or DRAM take in the first cycle after    0
reset
==================================================  ============  ====================================

Events with a count of 0 are covered by the proofs above only.

Four-state simulation
---------------------

The engine's new compare registers have no reset. ``make four-state-sim``
on c6e4aed passed with all 10 control outputs known in the 120 clk_core
cycles after the release (77 s). The run sends no traffic, so it shows only
that the unreset registers reach no output before the first take.
