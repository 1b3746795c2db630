Link loop: the lane's claim, a late retire and a registered request
===================================================================

On the merged RTL of 24c7170, timed without wire, 165 endpoints kept less
than the quarter-period margin of +222.2 ps, all in the link store's loop
(runs/timing_gate.rst). Two things sat in that loop after the link macro's
output. The write queues' retire selected the queue's head, count and live
bits late in the cycle, and the on-chip lane's fresh read and follow request
left the lane's decision at about 456 ps and then selected the port's cell,
the macro decode and the retire.

The change is specified in the plan ("Link store", "Link reads", "Dequeue")
and in the interface's table of meeting requests. Each macro's pins and the
retire now take the lane's claim, which leaves the lane's follow request out
of the read stage's term. The queues take a retire into head and count one
cycle later from a register, compare only the slots between head and count,
and keep their three-entry flag for link_full in a register. The lane's
request is a few gates from registers that hold its own state one cycle
ahead, and the head response reaches the read cell through one last 2:1 mux.
The port's word select and next-macro decode are a module of their own
(vqm_link_store_select), which flow/synth_keep.tcl keeps. ABC takes the
macro outputs to arrive with the register outputs, and mapped with the rest
of the link store it put the select at the deepest point of the claim.
No read moved to another cycle.

Commands: ``flock /var/cache/locks/synth make floorplan NUM_CORES=4`` and
``make timing-gate TIMING_DB=2_scan NUM_CORES=4`` (no wire, SS, ideal
clocks), ``report_checks`` and ``find_timing_paths`` on the same scan
database for the paths below, ``bash tb/run.sh``, and ``signoff run
signoff/vqm.toml --only mutants,coverage -j 2 --out build/signoff-mc``.

Steps
-----

Each step was measured on a synthesis of the link store and the on-chip lane
alone, with the flow's synthesis script and every other input registered
(a scratch wrapper that was not committed, with 260 ps of input delay on
head_rsp_cell for the regfile). Worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Step
     - worst path
     - worst from a link macro output
   * - main's RTL (24c7170)
     - +115.3, delivered word through the lane to addr_in
     - +208.1 to addr_in
   * - each macro decodes its own read (not kept)
     - +93.2 to queue.count
     - +148.9 to queue.count
   * - queue takes the retire one cycle later, lane's terms flattened
     - +177.9 to ce_in
     - +177.9
   * - the lane's claim drives the pins and the retire
     - +179.2 to stage_valid[1]
     - +200.3 to addr_in
   * - word select and decode kept as their own module
     - +198.4, delivered word through the lane to addr_in
     - +286.3 to stage_valid[1]
   * - lane's request from registers one cycle ahead
     - +240.4 to lane_link_word_short
     - +267.9 to stage_valid[1]

The per-macro decode of the first step was taken back, since ABC rebuilt
the select and the decode into one deeper tree. The whole gate on that last
step (synthesis of that session, 169,684 cells) left 34 endpoints below the
margin: 32 link macro addresses at +212.2 ps from the head-side regfile,
whose cell went through three gates of the lane's read cell mux, and two of
the enqueue's bank_write_valid at +211.3 ps from the queues' count through
link_full. Commit cad9f43 added the lane's last mux for the head response and
the registered three-entry flag.

Gate results
------------

.. list-table::
   :header-rows: 1

   * - Point
     - Merged (24c7170)
     - cad9f43
   * - worst slack without wire (ps)
     - +96.7
     - +221.9
   * - endpoints below their margin
     - 165, all in the link store
     - 2, u_dram_read/step_release_group
   * - link macro output to link macro addr_in
     - +203.9 (518e162, runs/chase_loop.rst)
     - +261.5
   * - link macro output to ce_in
     -
     - +284.5
   * - any start to addr_in, ce_in, we_in
     - +108.3, +114.2, +175.2
     - +230.2, +246.9, +265.7
   * - head-side regfile to the link macro pins
     -
     - +237.1
   * - queue registers (count or filled, head, live)
     - +96.7, +122.4, +131.6
     - +254.1, +505.3, +245.8
   * - nearly_full, retired
     -
     - +234.2, +290.6
   * - stage_valid, lane_bank_read_cell
     - +147.4, +133.4
     - +259.2, +313.7
   * - synthesized cells
     - 169,093
     - 171,359

The gate's own lines on cad9f43::

    worst slack max 221.9
    endpoints below their margin: 2
    2 endpoints below their margin: clk_core to clk_core 2
       221.9      2  u_dram_read/step_release_group[*]$_SDFF_PP0_/D

The two endpoints miss by 0.3 ps on a path from the DRAM lane's slot_hold
registers in u_dequeue to the DRAM read engine, whose RTL did not change.
The DRAM lane is synthesized in one module with the on-chip lane, so the
lane's changes moved its mapping. That path was not looked into further,
and the gate is not reached. The other units' worst endpoints on cad9f43
are u_enqueue +241.1, u_dequeue +236.0 (u_dram.continue_due) and u_evict
+287.2.

Workload and checks
-------------------

``bash tb/run.sh`` on cad9f43 passes all 12 runs. The workload reads
ingress 288.0, egress 287.9, HBM write and read 144.0 and 144.0 Gb/s and
grant to first cell 13 cycles, against 288.0, 287.7, 144.0, 144.0 and 13 on
main. The claims without a read change which cycles the queues retire in,
and the 0.2 Gb/s of egress is one seed of one workload, not a bound.

The new assertions (the lane's registered terms against their state, the
registered three-entry flag against the count, and every lane read claimed)
were each seen to fail on a planted fault in the workload run. hold_in_chase
was not, because the bench never holds an unlinked retained cell (the listed
chase_cases miss), so a plant that keeps the chase running on a hold passed.

Coverage on cad9f43 passed (5 of 5 items, 204 s). The first mutants run
failed to read the RTL, because design.json did not list the new module.
With the list fixed (0e8eabd), ``signoff run signoff/vqm.toml --only mutants
-j 2 --out build/signoff-mc2`` passed (2 of 2 items, 2,876 s). Its
survivors were not compared against the ones known on main.

Gate 1
------

Three changes on top of cad9f43 take the gate from two endpoints below the
margin to none. Each was synthesized and timed alone::

    make floorplan NUM_CORES=2
    make timing-gate TIMING_DB=2_scan NUM_CORES=2
    make timing-families TIMING_DB=2_scan TIMING_NO_WIRE=1 NUM_CORES=2

main's scan database (RTL of cad9f43) was timed with the same scripts, and
0c81a1f was synthesized again from an export of that commit. The families
below fold bit and instance numbers in the endpoint report. For 07201ae only
the families under +250 ps were kept, so its other cells read "over 250".

.. list-table::
   :header-rows: 1

   * - Point (ps, no wire)
     - cad9f43
     - 0c81a1f
     - 07201ae
     - 975c4d0
   * - worst slack
     - +221.9
     - +134.3
     - +208.7
     - +223.6
   * - endpoints below their margin
     - 2
     - 17
     - 5
     - 0
   * - u_enqueue/bank_write_valid
     - +255.9
     - +134.3
     - +208.7
     - +256.2
   * - u_enqueue/queue_head
     - +241.1
     - +171.5
     - over 250
     - +246.8
   * - u_enqueue/queue_count
     - +248.7
     - +189.2
     - +237.2
     - +254.2
   * - u_enqueue/ready, link_write_enq_b_valid
     - +279.3, +281.0
     - +174.5, +181.5
     - over 250
     - +251.9, +259.4
   * - u_link_store/a_push
     - +322.6
     - +190.2
     - over 250
     - +267.2
   * - u_dram_read/step_release_group
     - +221.9
     - +302.1
     - over 250
     - +263.2
   * - u_dram_read/step_release_member
     - +228.4
     - +287.7
     - over 250
     - +271.2
   * - link macro addr_in
     - +230.2
     - +245.4
     - over 250
     - +223.6
   * - u_link_store/lane_link_word_short, lane_link_word
     - +223.2, +230.2
     - +244.4, +247.6
     - +244.5, +245.4
     - +251.5, +255.2
   * - queue nearly_full, entry_word
     - +234.2, +235.8
     - +236.8, +249.5
     - over 250, +248.8
     - +274.0, +254.2
   * - synthesized cells
     - 171,359
     - 171,157
     - 170,613
     - 171,528

0c81a1f moved the release choice of the DRAM read engine onto registers
(review row TG-1). On its synthesis the enqueue and the link store, whose RTL
it did not touch, mapped differently, and the 17 endpoints ran from the write
queues' count, which subtracts the registered retire, through the room
decode, the descriptor write's retry and link_full into the enqueue's
advance. 07201ae registers a four-entry flag per queue beside the three-entry
flag (TG-2). The worst path on 0c81a1f::

    73.4  u_link_store/macros[0].queue.filled[2]$_SDFF_PP0_/QN
   439.5  u_link_store/_29866_/Y                 (link_full at the unit edge)
   705.8  u_enqueue/bank_write_valid[2]$_SDFF_PP0_/D
   134.3  slack (MET)

The flag took the count out of the path, but on 07201ae the report showed
the rest of the same term::

    74.4  u_link_store/b_cell[8]$_DFF_P_/QN
   398.3  u_link_store/_28980_/Y                 (link_full at the unit edge)
   631.4  u_enqueue/bank_write_valid[2]$_SDFF_PP0_/D
   208.7  slack (MET), 13.5 ps short of the margin

The retry waited for desc_push, which waits for port b's push and so for the
room select of port b's macro. 975c4d0 writes the retry from the descriptor
macro's own four-entry flag and the macro compares of the registered port a
and port b writes (TG-3). The gate's own lines on 975c4d0::

    worst slack max 223.6
    endpoints below their margin: 0

Through link_full the worst path is now +246.8 ps (to u_enqueue/queue_head).
The worst path overall, the lane's claim from u_link_store/stage_from_raw
through u_dequeue to the link macros' addr_in, keeps +223.6 ps, 1.4 ps over
the margin. The lane's claim did not change in these commits, and the same
family read +230.2 and +245.4 ps on cad9f43 and 0c81a1f, so a later
synthesis can take it below the margin again.

On every commit the bench passes 12 of 12 with ingress 288.0, egress 287.9,
HBM 144.0 and 144.0 Gb/s and a grant latency of 13 cycles (``make sim``).
The new assertions were each seen to fail on a planted copy of the RTL:
full_wrong in directed_3 on a flag that ignores the retire and on one set at
three entries, and retry_next_wrong in 9 of the 12 runs without the port b
term. Only directed_3 fills a queue to three entries (129 cycles) and to four
(20), and no run has a descriptor arrival while a retry is pending, so a plant
without the retry's ~desc_retry term passes. ``make sim-more`` on 975c4d0
passes 8 of 11, and its misses are the three listed ones (chase_cases never
sees a follow read dropped as stale, dram_cases never sees the release for a
continuation with no free slot, and release_time_zero delivers 5 of queue
33's 6 packets).

Mutants and coverage on 975c4d0
-------------------------------

``signoff run signoff/vqm.toml --only mutants,coverage -j 2 --out
build/so_mutants`` passed both checks (SIGNOFF PARTIAL, since the other
checks were left out):

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Time
   * - coverage, lines and branches
     - 99.54% (2,825 of 2,838), 99.16% (1,179 of 1,189)
     - 816 s
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 1,916 s

Four mutants survive. Two are the ones the README names (half_reset in
half_ports_open, the read-step queue's write enable). The other two are in
the link store:

- Survivor 99 holds desc_retry at 0 in the new retry term. The term can
  only matter when a descriptor write arrives while a retry is pending, and
  that never happens, because half_tick is never high in two cycles in a
  row (vqm_clocks), so desc_arrive and desc_retry never meet. No input can
  catch it. The term is kept so that desc_retry_next equals
  desc_arrive & ~held & ~desc_push in every state, as retry_next_wrong
  checks.
- Survivor 1 holds bit 0 of first at 1 in slot 1's queued compare of macro
  0's write queue (in sign-off's mutated netlist, ``1 - {first[1],
  first[0] | on[1]}``). Slot 1 is then taken as queued in one more case,
  when it lies just past the tail. An entry there has retired, and while it
  is live no younger write to its cell has entered the queue (a held one
  wins the bypass anyway), so its word is the one its
  macro already holds and a hit on it changes nothing. No input can catch
  it. On a copy of the RTL with the same change at each slot in turn (not
  committed), slots 1 and 3 changed no delivered word. Slots 0 and 2 miss
  the oldest entry while the head is even. There a reader was delivered the
  macro's older word, a last cell's own word with its linked flag clear in
  place of the descriptor's link, in 1 to 3 cycles of five runs, and the
  workload read egress 287.8 and HBM 143.9 and 143.9 Gb/s. The twelve runs
  still passed, because the bench prints the workload's figures and leaves
  their limits to sign-off's goals, which the mutants check does not read.

Open
----

- The link macros' addr_in keeps +223.6 ps on 975c4d0, 1.4 ps over the
  margin, and moved by 22 ps between the syntheses of this record without a
  change to the lane's claim.
- The bench's probe 'eviction read denied by the lane' counts reads, not
  claims, so it counts a subset of the denials. The directed case of a
  retire held back by a claim without a read is not written.
- The write queues reach four entries only in directed_3.
- The workload run does not fail when its HBM or ingress figure falls
  below its goal, so a mutant that only costs throughput survives the
  mutants check.
- No placement was run on these netlists.
