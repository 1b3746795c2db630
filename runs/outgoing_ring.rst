Outgoing staging as a ring
==========================

With 4 or 8 evicted queues and 64-byte packets at line rate (EVICT_PKTS 1,
EVICT_BYTES 0, VOQ_LIMIT 0xFFFFF, reset EVICT_RATE and EVICT_BURST), the
HBM write channel carried 137.7 to 142.9 Gb/s instead of 144. One evicted
queue gave 144.0.

Cause
-----

The eviction engine opened a bundle only into an outgoing slot whose
previous bundle had ended its write (write_done). A bundle closed short,
because its chase reached a retained cell whose link was not yet written,
is written in a few clk_quarter cycles, while the next full bundle could
only start packing into the other slot once that slot's long write had
ended. Packing 62 cells takes longer than writing the short bundle, so the
port ran dry. No write command was waiting in any of the idle cycles.

Fix
---

Three steps, each committed on its own:

1. e0a3d05 let a slot take its next bundle while the port still read the
   previous one, each cell waiting until the port had taken the beat it
   replaces. Gaps remained behind bundles of one or two data beats,
   because the next bundle still needed the last beat address of its slot.
2. 916347c made the two outgoing macros a ring of 64 beat addresses. Each
   bundle starts after the last beat of the one before it, the port reads
   at a running address (out_beat_read_addr) and a cell is written only
   while its beat is less than 64 beats ahead of it. A slot's next bundle
   is handed over as soon as the port has taken the last beat of the slot's
   previous one, which covers a bundle of two beats between them. A bundle
   opened whenever at most two were unwritten.
3. 3022359 opens a bundle as with fixed slots (at most one closed bundle
   unwritten) and earlier only behind a short bundle (two unwritten and at
   most 28 closed beats left for the port). Step 2 took packets into
   bundles earlier than the port needed them, and the workload run's egress
   fell to 287.3 Gb/s. Opening only at 24 staged beats was
   tried and left the port idle (139.3 Gb/s with 8 queues).

The bundle format, the token bucket and the order of cells within a queue
are unchanged. The DRAM read engine counts at most three unwritten bundles
of a queue, and the engine never has more than three (assertion
unwritten_over_three).

Results
-------

Beats per clk_quarter cycle over 2,000 clk_quarter cycles, counted 3,000
clk_core cycles after the traffic starts. The first rows come from a
stimulus kept outside the repository (Verilator -O0 build, queues drawn at
random from the seed), the last from the bench run hbm_write_rate of
make sim-more.

.. list-table::
   :header-rows: 1

   * - Input
     - Before (6b6e8a4)
     - Slots reused (e0a3d05)
     - After (3022359)
   * - 1 queue, stimulus, seed 1
     - 1.000
     - not run
     - 1.000
   * - 4 queues, stimulus
     - 0.971 (seed 1)
     - 1.000, 1.000, 1.000 (seeds 1 to 3)
     - 1.000 (seed 1)
   * - 8 queues, stimulus
     - 0.954, 0.957 (seeds 1, 2)
     - 0.999, 0.9975, 1.000 (seeds 1 to 3)
     - 1.000, 1.000 (seeds 1, 2)
   * - hbm_write_rate, 4 queues
     - 1,958 of 2,000 beats, 141.0 Gb/s (the bench commit's own figure)
     - not run
     - 2,000 of 2,000, 144.0 Gb/s
   * - hbm_write_rate, 8 queues
     - 1,915 of 2,000, 137.9 Gb/s (the bench commit's own figure)
     - not run
     - 2,000 of 2,000, 144.0 Gb/s

The trace of one gap on e0a3d05 (8 queues, seed 1): a 62-cell bundle of
queue 34 closed at cycle 11,647 and a 2-cell one at 11,656, and the next
62-cell bundle (queue 43) closed at 11,852, after the 2-cell bundle's two
beats, so cycles 11,858 and 11,862 carried no beat.

``make sim`` on 3022359 passes 12 of 12 (tb/run.sh, 64.8 s). Its figures
against those of 6b6e8a4:

=====================  ==============  ==============
Figure                 6b6e8a4         3022359
=====================  ==============  ==============
ingress                288.0 Gb/s      288.0 Gb/s
egress                 287.9 Gb/s      287.8 Gb/s
HBM write              144.0 Gb/s      144.0 Gb/s
HBM read               144.0 Gb/s      144.0 Gb/s
grant to first cell    13 cycles       13 cycles
=====================  ==============  ==============

In the workload window 8,186 cells left against 8,190 before, and 8,191
cells arrived against 8,192, in_ready being low with a cell waiting in one
cycle (none before), which the ingress figure rounds away. Its eviction only just keeps pace with the held queues'
arrivals (62 cells in every 32 clk_quarter cycles, one full bundle), so the
egress follows how full the bundles are. Before the change the window's 65 bundles
held 60 or 62 cells (19 and 46 of them), after it 67 bundles held 58, 60 or
62 cells (13, 48 and 6). The eviction engine takes every packet of a queue in
one ownership, so a bundle is as full as the queue's backlog when it opens.
The early opening needs a closed bundle of 28 beats or fewer, which none of
the window's bundles is, so the two runs part before the window. Where they
part was not traced. With the opening of 916347c the same window gave
287.3 Gb/s.

``make sim-more`` on dfc71c6 (89.6 s of runs) gives 11 of 17: chase_cases and release_time_zero fail as
before, release_time_low with RELEASE_TIME 0, 1 and 2 and
reset_at_departure fail on their own items, and hbm_write_rate and
release_time_low with RELEASE_TIME 94 pass (the latter left 66 of 800
packets on the bench commit's run of the RTL before).

``make floorplan NUM_CORES=2 && make timing-gate TIMING_DB=2_scan
NUM_CORES=2`` on 3022359 fails::

    worst slack max 220.9
    39 endpoints below their margin: clk_half to clk_core 39
        220.9     10  u_link_store/hold_cell[*]$_DFFE_PP_/D
        221.2     29  u_link_store/hold_word[*]$_DFFE_PP_/D

Every failing path starts at u_descriptor/link_write_desc_cell and stays in
the link store, which this change leaves alone, and no cell of the eviction
engine or the HBM port lies on one. The RTL before the change was not
synthesized again here for comparison. The worst endpoint in the eviction
engine keeps +281.1 ps (u_evict/header_beat[231]) and the worst in the HBM
port +379.7 ps (clk_quarter).

What went unchecked
-------------------

* The workload egress is 287.8 Gb/s, below the 287.9 that the README
  lists, for the reason given above. No opening rule was found in the time
  that keeps both the workload's bundles as full as before and the port busy
  behind every short bundle.
* The threshold of 28 staged beats was chosen from two trials only (24
  leaves the port idle, 28 does not in the runs above). How long a full
  bundle takes to pack depends on the chase's replays and denied reads, so
  no bound was derived.
* The assertions were planted against, each in a copy of the RTL with the
  fault selected by a plusarg (Verilator -O0 build of the bench with the
  stimulus added). A write_done that finds no finished bundle fails
  done_without_bundle, and a done flag that is never cleared fails
  finish_before_done, both in hbm_write_rate. A bundle opened without the
  cap of three fails unwritten_over_three in the 8-queue stimulus, and a
  hand-over that ignores the slot's previous bundle fails the port's
  write_slot_reused there, while hbm_write_rate passes with each of these
  two faults. Removing the ring's room check passes every run, also
  the 8-queue stimulus with EVICT_RATE 511 and EVICT_BURST 63, because the
  opening rule already keeps every beat less than 64 beats ahead of the port
  (at most 28 staged beats and a bundle of 32, or one unwritten bundle and
  the new one). So that mutant is equivalent in every run made, and the
  check is kept as the ring's own guard. With the opening rule relaxed as
  well, beat_overwritten fails at EVICT_RATE 511 and EVICT_BURST 63 with 4
  and with 8 queues. header_overwritten was not seen to fail.
* The Murphi models were not run again. They keep one outgoing slot and
  model neither the staging addresses nor the hand-over.
* The RTL before the change was not run with the bench's hbm_write_rate
  here, and its figures in the table are those of the bench commit.
* make sim ran on 3022359, and dfc71c6 differs from it in a comment of
  rtl/vqm_evict.sv and in documents only.
* Gate 1 fails by 1.3 ps in the link store, as given above. The netlist was
  not placed.
