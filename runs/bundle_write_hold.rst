Held cell write of the outgoing staging
=======================================

The eviction engine makes a bank read only in a cycle that is not phase 2,
and the read's cell reaches the outgoing staging macros four cycles later.
A div_sync pulse between the read and the write restarts the divider phase,
so the write can land in a phase 2 cycle. If the HBM port reads a beat in
that cycle, the macros take the beat's address while macro_we is set by the
cell write, so the cell is written over the beat's entry and never to its
own. Its bundle then leaves for DRAM with the old content of that entry.

The new bench run div_sync_bundle_write shows it. One 6,400-byte packet
(200 cells) goes to a queue at EVICT_PKTS 1, EVICT_BYTES 0 and EVICT_AGE 0
with no grant, and div_sync is pulsed, with the north and south ports idle,
either in one of the 8 cycles before the first bundle's write command (set
A, one cycle) or while the first bundle is packed (set B, 1 to 3 cycles at
offsets up to 130 cycles after the last cell). Every written cell is
compared with the cell sent, and the packet is then granted out through
DRAM and checked at the egress. On d5fc5ba::

    Assertion failed in vqm_tb.dut.u_evict.write_in_beat_cycle   (round A1)
    round A1 ...: queue 1 bundle 1 cell 3, the packet's cell 65, was written
    with other data: it names queue 0 packet 0 cell 143 (sent)

With the assertions on, write_in_beat_cycle fails in rounds A1, A3, A4 and
A5 and in 18 of the 39 pulsed rounds of set B. With +verilator+noassert,
round A1 (a pulse in the cycle before the command, phase 3) writes the
second bundle's cell 3 with an older cell's data, and the packet never
leaves whole. The three rounds at offset 130 are not pulsed, because
hbm_wr_valid is already high there.

Fix
---

A cell that arrives in a phase 2 cycle is held in one 256-bit register and
written in the next cycle that is neither phase 2 nor taken by an arriving
cell. The bundle's header waits until nothing is held. Bank reads pause
while a cell is held and for one cycle after two cycles without half_tick,
which only a restart gives. A restart of any length moves at most one
in-flight write onto phase 2, but two pulses three cycles apart could bring
a second one while the first is held. Without a restart half_tick
alternates, so nothing is held and no read pauses.

formal/evict_hold.sby (``make formal``, now in CI) proves with vqm_evict
and vqm_clocks, for any div_sync, grants, beat reads and resets, that no
cell or header write falls in a phase 2 cycle (write_in_beat_cycle), that
an arriving cell never finds the register full (held_write_overflow) and
that a held cell is written within five cycles; a cover reaches a held cell
at step 14. abc pdr ends in about 3 s. Seen to fail: without the hold,
write_in_beat_cycle at step 15; without the restart pause, held_too_long at
step 22, and held_write_overflow at step 20 in a run before that bound was
added.

The other accesses that the divider phase schedules ahead were read for
the same cause. The DRAM lane's read of the returning staging is decided
one cycle ahead (read && !phase_two), and a restart can make that next
cycle phase 0 only, never phase 3, the returning beat's cycle. The
returning beat write, the outgoing beat read and the header write use the
current cycle's tick. The descriptor's retry read of a link macro one cycle
after half_first lands on an even phase with or without a restart. None
needed a change.

Results
-------

=============================================  ====================  ==================
Run                                            d5fc5ba               this fix
=============================================  ====================  ==================
div_sync_bundle_write, set A (8 rounds)        4 assertion, 1        0 failed
                                               cell written wrong
div_sync_bundle_write, set B (42 rounds)       18 assertion          0 failed
div_sync_eviction                              write_in_beat_cycle   pass
make sim                                       12 of 12              12 of 12
make sim-more                                  19 of 22              21 of 23 [#]_
formal/evict_hold.sby                          (not written)         pass
=============================================  ====================  ==================

The engine gains 265 flops. On p64-26's synthesis of the fix (184,280
cells) the timing gate (``make timing-gate TIMING_DB=2_scan``) lists no
eviction endpoint below its 222.2 ps margin. It still fails at 92
endpoints, worst +158.1 ps at u_link_store/macros[3].queue.nearly_full, the
family it flagged on e20c8dc. On a second synthesis of the same RTL at 3
threads (also 184,280 cells), report_checks gave the new logic +285.8 ps at
evict_bank_read_valid and +467.5 ps at held_valid, and the engine's worst
endpoint is the chase decision's packet_covered[13] at +262.1 ps.

The bench figures on the fix are from 090f9bd (the fix merged with the new
run), and those of make sim and make sim-more before it from a3eb953, whose
RTL and bench d5fc5ba keeps. Its two misses in ``make sim-more`` are the listed chase_cases and
line_rate (281.67 Gb/s), as before.

.. [#] chase_cases and line_rate, both listed misses before the fix.

Not checked
-----------

The bench was built with NUM_VOQ 64 only, and the proof uses 64 queues. No
bench run was traced to show the held path taken; the formal cover reaches
it.
