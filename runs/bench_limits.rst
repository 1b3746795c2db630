Bench: counter limits, random seeds and surviving mutants
=========================================================

Two per-queue counts of the descriptor were once read as 16 and 7 bits
wide. Since commit 50b5375 the on-chip byte count is 17 bits and the
staged-minus-granted count 8 bits signed (rtl/vqm_descriptor.sv). Two
cases take them to the largest values that the specification allows
(commit 1863d1a), inside directed_3 and directed_5, since design.json
holds the twelve runs that sign-off's design check allows, and alone in
`make sim-more`:

- Queue 40 fills every free cell (63,488 bytes), and while its 9,216-byte
  packet leaves, 64-byte packets of the same queue take the freed cells,
  so the count passes 65,536. With EVICT_BYTES at 67,584 the queue is
  evicted with 71 packets complete (68,032 bytes). The specification's
  peak is about 72.7 KB, well inside 2^17.
- 124 two-cell packets of queue 12 fill four bundles with no grant. Two
  bundles are fetched, the status record gives 62, and every packet
  leaves with no refusal. The fetch rules stage at most two bundles a
  queue, so 62 is the reachable peak. The plan's descriptor section
  justifies 8 bits with four staged bundles, which its own fetch rules
  never allow.

Seeds 7, 12, 36 and 52 of the random run failed a stale staged-bundle
count in the bench before commit 2b496b6 and pass since. A monitor on the
DRAM read engine of the tree before that commit showed the refetch of a
released bundle, which the specification requires, and a bench that
learned of a release only when a bundle emptied.

Surviving mutants
-----------------

Sign-off's mutants check ran on the bench and RTL of commit 38eb2a2
(``signoff run signoff/vqm.toml -j 3 --only mutants --out build/so_mutants``,
1,560 s at a load average of 5 to 9) and passed both items:

========  ==============================  =====================================
Draw      Caught                          Also drawn
========  ==============================  =====================================
all       28 of 30 (93.3%, bar 85%)       1 proved equivalent and 1 set aside
                                          by rule, both redrawn
control   19 of 20 (95.0%, bar 70%)       1 set aside by rule and redrawn
========  ==============================  =====================================

On 49807d2 the figures were 29 of 30 and 19 of 20. The pending list's
nearly_full held at 0 (mutant 8), which survived on the enqueue pipeline,
is now caught by directed_4. Three mutants survive:

======  ============================================  ====================================
Number  Mutant                                        Test
======  ============================================  ====================================
1       rtl/vqm_link_store_queue.sv line 79, macro    none; changes only the chase's
        0's queue: bit 0 of first held at 1 in the    timing (below)
        queued compare of slot 1
25      rtl/vqm_resets.sv line 90: half_reset held    none within the specification
        at 0 in half_ports_open                       (below)
108     rtl/vqm_dram_read.sv line 1030: step_empty    none within the specification
        held at 1 as the write enable of the          (below)
        read-step queue
======  ============================================  ====================================

Mutant 1 is new with the link read change. It widens the set of slots that
the bypass compare treats as queued by slot 1 when the queue's first entry
is slot 0 with one entry queued, or slot 2 with three. Slot 1 then holds a
retired write, which is live only while no younger write to its cell has
been pushed, so it is the word that the macro already holds. A hit on it
delivers the same word, and when the lane has followed from the macro word
in that cycle, the follow read is dropped and made again, which costs the
chase one cycle and changes no data. With the mutation applied by hand to a
scratch copy (macro 0, slot 1 only, no probes, assertions off), the twelve
runs all pass. A monitor saw 16 more compare hits and 19 needless drops in
directed_4, 2 more hits in workload and in ring_reset and 1 in random,
against the same runs unmutated. Only a check of the lane's egress timing to
the cycle could catch it, at a queue state (first slot and count of one
macro's write queue) that the specification leaves to the RTL and the ports
do not show. The bench has no cycle model of the chase, and no such test was
written.

Without half_reset, half_ports_open differs only while the clk_half close
stage is clear and the reset stage still set. half_reset holds the scheduler
port's req_valid and grant_valid registers low at every edge of that window,
and they enter it low, because with rst_n held for the interface's minimum
the clk_quarter synchronizer is busy before the clk_half close stage could
clear, so the clk_half reset stage is set for several edges first. Only an
rst_n pulse that the clk_half synchronizer samples at one edge and the
clk_quarter synchronizer misses opens the window with req_valid set, and the
interface's minimum hold of rst_n rules that pulse out.

With its write enable (step_empty) held high, the DRAM read engine's
read-step queue writes step_empty_queue into its tail entry in every cycle.
That entry is free unless the queue holds four steps, and it is then the
head, which the same clk_half edge sends unless a write step in the record
holds the send back. Four steps need the four returning slots to empty
within five clk_core cycles (the DRAM lane reads in three cycles of four and
waits a cycle after a bundle end) while the sends of two records in a row
are held back, and an overwritten head is sent only if a third record in a
row carries a write step. Write steps come from bundle opens, and a third
open within three clk_half cycles would need a third outgoing slot, since a
slot frees only when its bundle's last beat has been accepted. A monitor of
read_steps_count in a private, uncommitted copy of the bench saw at most two
steps waiting over the twelve runs and ten further random seeds.

The bench changes after 38eb2a2 (the DRAM 5 case in dram_cases) are outside
the twelve runs, so the figures above hold for them.

The twelve runs took 59 s in sign-off's bench check and 59.4 s in
tb/run.sh at a load average of 16 to 18 on the 15 cores (commit 49807d2),
against 24.7 s on a quieter machine in sign-off on run p64-6. On 3c2bb75,
with the stale-drop case in core_reset (16,720 cycles more), ``make sim``
took 27.2 s at a load average of about 4 and 37.5 s at 11 to 14, so the 40 s
limit is met there. Sign-off's own bench check was not run on this commit,
and no idle machine was available.
