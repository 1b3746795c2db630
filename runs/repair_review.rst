Review of the repairs
=====================

The release rule of the DRAM read engine, the outgoing staging ring, the
per-macro link_full with six-entry link write queues, and the reset_seen
record checks were worked by hand through the RTL of 56fb5c0 and compared
with the interface's "Where requests meet" and register rows and with the
plan. No bench run was made (the machine was loaded and one Verilator build
takes 5 to 25 minutes), and no proof or model run. The findings are RR-1 to
RR-4 in the design review's "Review of the repairs". RR-1 was fixed in the
interface (696fed1), RR-2 and RR-3 in the documents (3d428f4), and RR-4 in
the RTL (a4f06e3).

Faults
------

RR-4, a release one cycle after the queue's last read. floor_met is
registered from answer_wait as it stands before the edge, while the lane's
read reloads answer_wait at that edge. Queue Q has P1 (5 cells, granted) and
P2 (not granted) in one staged bundle in slot s, announced long ago. The
east port is busy with an on-chip packet of 33 cells or more, so the DRAM lane
reads P1's first 4 cells and waits for a credit.

==========================  ===============================================================
clk_core cycle              State
==========================  ===============================================================
stall, 32 cycles or more    no lane_touch of Q, answer_wait[s] counts 16 to 0
r                           credit back, read_last of P1's fifth cell
t = r + 1                   slot_cell_read_valid and slot_done_valid, lane_touch[s],
                            slot_hold_packet_valid from slot_done_valid, answer_wait[s] is 0
t + 1                       answer_wait[s] 16, floor_met[s] 1 (from t), expired[s] equal to
                            RELEASE_TIME == 0, slot_hold_packet_valid 0, no grant of Q
                            queued, so releasable[s] is 1 and decide can be high
==========================  ===============================================================

A continuation of another queue with no free slot, or a pick at RELEASE_TIME
0, releases slot s in cycle t + 1. The withdrawal reaches the grant check a
few clk_half cycles later, and a grant of P2 checked after it is refused,
although the interface promises the bundle for 16 clk_half cycles after the
queue's last packet. The fix is to clear floor_met in every cycle that
restarts the count (assigned, lane_touch, not full, not announced), as the
expiry compare already does. The other restart terms cannot open the window:
a slot that is not full was free in the cycle before, and a slot that loses
announced had pending_add set in that cycle.

RR-1, a RELEASE_TIME write. RELEASE_TIME is a clk_half register, and expired
is registered in the core domain from it, so in the first clk_core cycle after
the edge that loads a new value the release decision still uses the old one.
With 0x400 changed to 0xFFFF and a bundle 0x500 cycles past its 16, a pick in
that cycle releases it. The RTL's comment gives the lag, and the interface's
row for a register write says the new value holds from the clk_half cycle
after the write.

RR-2, the continuation. The continuation's release takes releasable[s]
without expired, as the plan's "DRAM read and returning slots" states, but the
RELEASE_TIME row says every release for another queue waits RELEASE_TIME. A
bundle in which no packet starts has pending_add 0, is never flushed and keeps
announced from its assignment, so its count runs from the cycle it is fully
staged, which neither interface row says.

RR-3, the earlier worked cases of TG-1 to TG-3 still give link_full from 3
entries and no port a write at 4. Since SW-1 the bit is set from 5 entries.

Cases found sound
-----------------

=============================================  ==================================================================
Case                                           Finding
=============================================  ==================================================================
Queue never granted while others wait          Releasable 16 + RELEASE_TIME clk_half cycles after its record, or
                                               16 plus the larger of RELEASE_TIME and 4096 once kept. No state
                                               stops the count, so the waiting queue gets the slot
Refused grant, then a grant                    wanted is set by the refusal in every core cycle of its clk_half
                                               cycle and cleared by the ring step of an assignment, the refusal
                                               winning. A refusal after the commit's lookup keeps the next
                                               bundle, not the one in flight, which matches rule 5
Grant during the withdrawal                    Withdrawal flushed in a half_tick cycle, in the descriptor's
                                               check from the second clk_half edge, release_settled in the last
                                               core cycle of the third clk_half cycle, and grant_queued then
                                               shows every grant accepted before the check saw the removal.
                                               The lane's hold was taken to load before the FIFO pops (not
                                               traced). A kept bundle gets
                                               pending_add from withdraw_removed, eligible stays 0 until the
                                               flush adds it back, and it is announced again
RELEASE_TIME written during the 16             expired is reloaded as RELEASE_TIME == 0 on every restart and
                                               recomputed in every core cycle, so a write during the wait takes
                                               effect once the 16 have passed (apart from RR-1)
Reset in mid-withdrawal                        withdraw_sent, withdraw_count, live, busy and flushing clear, the
                                               ring step uses release_free, and the descriptor's signed count is
                                               cleared by its own reset. withdraw_slot, withdraw_forced and
                                               withdraw_removed are read only while withdraw_sent is high
Forced release for slot_wait                   Not reached in the cases worked: an accepted DRAM grant needs an
                                               announced packet in a staged bundle, which is neither released
                                               while the grant is queued or held nor emptied before its packet
                                               is read. Argued only, as the plan says, with release_past_grant
                                               as the check
Ring room, short and full bundles back to      room_ok is for the cell after the next one, or the next bundle's
back                                           first cell, and the read address only grows, so a stale flag is
                                               conservative. next_base adds 1 + ceil(cells / 2), equal to the
                                               port's beat count of write_bundle_beats + 1 for 0 to 62 cells.
                                               The header lies below its cells. Three full bundles need 96
                                               beats, and the third waits for the port, which reads the first
                                               two, so no deadlock
EVICT_RATE extremes                            Tokens gate openings and even cells only. At the lowest rate a
                                               bundle stays open and the port idles. At the highest, opening
                                               is bounded by unwritten and staged_beats, and room_ok bounds
                                               the cells
Six-entry queue, all writers in one cycle      One push a macro a cycle. Descriptor, port b and held writes
                                               need fewer than 4 entries. nearly_full equals the next cycle's
                                               count of 5 or more, so at most two port a writes are in flight
                                               when it rises at 4, which the two reserved entries hold. Relies
                                               on the port a pipeline depth that port_a_without_room checks
reset_seen window                              seen covers the first flop to the release of the logic reset
                                               stage, and the stage clears on the same quarter_tick as the
                                               core reset. Any sample of rst_n low leads to a full reset of
                                               the core and clk_half domains, which clears both ends of every
                                               excused record, so a loss excused in the 3 cycles before reset
                                               is not visible afterwards
=============================================  ==================================================================

Unchecked
---------

No case above was run on the bench. RR-4 should get a directed test (a 5-cell
DRAM packet behind a 33-cell on-chip packet, with a continuation or
RELEASE_TIME 0 and a grant of the next packet within 16 clk_half cycles),
which is expected to fail on 56fb5c0. The ring and link queue cases were
reasoned from the RTL and its assertions, not proven. The tier model was not
run, since it does not model the time of a release.
