Core reset with writes in the link store's hold
================================================

The link store's hold (Pottery-VQM specification, "Link store") keeps descriptor
and port b link writes that found their macro's write queue full. A core
reset empties every queue (Pottery-VQM specification, "Resets"), the hold among
them. The bench case hold_at_reset, in the core_reset run of design.json,
resets the block while the hold keeps writes and checks at the pins that
none of them is left after the release.

Case
----

====================================================  ====================================================
Input                                                 Check
====================================================  ====================================================
After a core reset, the retained cell of every queue  FREE_CELLS reads 192 after the fill, as in the
q is cell q in link macro 0. Banks 1 to 7 are filled  stale retained cell case
by the bank rotation as in the stale retained cell
case (768 packets to queues 8 to 31), so that a
5,120-byte packet of queue 0 lies in bank 0; banks 1
and 2 are then freed by grants of queues 8 to 15
Queue 0's packet is granted, and as its first cell    in_ready low, with a cell offered, for 24
leaves, 64-byte packets go to queues 1 to 7 and 32    consecutive cycles within 400 cycles while queue
to 40, whose retained cells sit in macro 0. The lane  0's packet is read; the case fails otherwise
claims macro 0 in every cycle of the read, so their
inter-packet links wait in macro 0's write queue and
then in the hold, which stops port a for every macro
rst_n falls 0.1 ns after a falling clk_core edge and  the first 16 cells of the packet are taken in the
stays low for the minimum hold; the packets not yet   16 cycles from the first open cycle, with in_valid
taken are withdrawn from the driver, and one of       high from that cycle; the packet then leaves whole
2,048 bytes (64 cells) to queue 41 is offered from    in the drain
the first open cycle
====================================================  ====================================================

After the release the write queues and the hold are empty and no bank is
read, so none of the allocation stage's stall conditions (Pottery-VQM
specification, "Allocation stage") can stop a cell of that packet before the
pending list, which holds 16 entries, fills: a bank can take every cell,
link_full is low, the first cell meets no held admission, and cells 0 to
15 find the list below 15 entries while the write stage pushes. A write
kept in the hold through the reset raises link_full for every macro after
the release and stops the packet's second cell.

Runs
----

The fault is a one-line change that every bench run passed before this
case: vqm_link_store.sv, line 307, ``hold_valid <= '0;`` replaced by an
empty statement, so the hold's valid bits keep their value through the
reset. It was planted in RTL copies only.

=====================================  ====================================================
Run                                    Result
=====================================  ====================================================
tb/run.sh +test=core_reset, bench of   PASS in 3.1 s; "the first 16 cells after the release
7ab8b3e                                were taken in 16 consecutive cycles" (cycle 44,201)
The same, RTL copy with the fault      FAIL in 3.7 s at cycle 44,203: "16 of the first 16
                                       cells offered from the first open cycle were taken,
                                       with 2 cycles lost"
Sign-off's bench check on that copy    FAIL, bench 15 of 16 items: run test=core_reset ends
(its own build, without the bench's    in BENCH FAIL with the same line
defines)
Sign-off's lock, design, bench,        PARTIAL, 5 passed: bench 16 of 16, coverage 99.1%
coverage and mutants checks on         lines and 98.9% branches, mutants 29 of 30 and 18 of
7ab8b3e, -j 8                          20 in control (1,317 s) with the same three
                                       survivors as on 1a9ff3c
Sign-off's bench check on 7ab8b3e,     PASS; the runs took 45 s in all at a load average of
-j 4                                   0.0 (core_reset 3.5 s), against 49 s on 7008a01 run
                                       the same way in the same session (core_reset 2.9 s);
                                       both are over the bench's 40 s
=====================================  ====================================================

The sign-off runs were ``signoff run signoff/vqm.toml --only CHECKS -j N``
with an --out folder of their own.

In a first draft of the case, with the same fill, a display of the hold's
valid bits in a scratch copy of the bench (not committed, since the bench
does not reach inside the design) read five writes in the hold when rst_n
fell (hold_valid 011111). The correct RTL empties it in reset. The faulted
copy left reset with the five writes, which then moved into macro 0's
write queue one a cycle, and in_ready was low in the fourth and fifth
cycles after the ports opened.

Limits of the case
------------------

* A hold that kept three writes or fewer through the reset would drain
  before the packet's second cell reaches the allocation stage, by the
  timing of the faulted run above, and the case would lose no cycle. This
  is reasoned from that run and was not run.
* The kept writes also enter link macro 0 after the release. A reset of
  six or more clk_core cycles shifts the hold's cells and words out while
  its valid bits stay, so they write word 0 at cell 0, the retained cell of
  queue 0. The case does not look for that word: queue 0's retained cell
  is written by the inter-packet link of its next packet before any taker
  reads it (Pottery-VQM specification, "Cell list and retained cell"), and the hold
  keeps its writes in order, so by that rule no output shows the word.
  This is reasoned from the specification and was not run.
