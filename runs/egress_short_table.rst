Short bundle table
==================

The line_rate run of ``make sim-more`` read egress 261.4 Gb/s on a4f06e3,
and most of the loss came from short bundles read as 32 beats. The DRAM read
engine now keeps the cell count of 64 short bundles instead of 8, and the
same run reads 281.7 Gb/s. The figures of ``make sim`` are unchanged, and
both runs still miss 288 Gb/s.

Where the cycles went
---------------------

Both runs were repeated on a4f06e3 with ``+hbm_debug``, and every HBM
command in the measured window was matched with the write of its bundle. A
read asks for the beats of the write unless it is one of the 32-beat reads
of a short bundle that the table did not hold.

==============================================  ================  ================
Window figure (seed 1)                          line_rate         workload
==============================================  ================  ================
cycles without a cell out                       757 of 8,192      5 of 8,192
bundles written / of them short                 74 / 25           66 / 57
cells in a short bundle                         15 to 58          58 or 60
reads / 32-beat reads of a short bundle         68 / 42           66 / 0
read beats / beats without a cell               2,027 / 353       2,045 / 0
clk_half cycles with no grant allowed           364               not counted
==============================================  ================  ================

In line_rate the 353 empty beats would have carried about 706 cells, which
is 93% of the 757 lost cycles. The DRAM lane is starved, and the clk_half
cycles in which the status records allow no grant follow from it. In the
workload of ``make sim`` no read is wasted. Its read channel carries 2,045
of 2,048 beats, and the loss of 5 cells comes from bundles of 58 and 60
cells, whose headers take beats that 62-cell bundles would give to cells.
The four held queues need exactly the channel's 144 Gb/s with full
bundles, so nothing is spare. The loss class mended here is therefore the
one of line_rate, and the workload's loss is left as it was.

Cause
-----

The table takes an entry when a short bundle closes and gives it back when
the returning slot that read the bundle empties. In line_rate the four held
queues keep their backlog of 500 packets each in DRAM throughout, about 16
bundles a queue, so a bundle waits for about 64 bundle reads between its
close and its read. One bundle in three closes short, and a script over the
HBM commands of the 64-entry run found up to 55 short bundles in DRAM at
once, each counted from its write command to its last read. With 8 entries
most short bundles found the table full and were read as 32 beats, and each
empty beat of those reads took the channel from a full bundle of the same
queues.

Fix
---

``SHORT_ENTRIES`` in rtl/vqm_dram_read.sv is 64. The lookup at the fetch
is one-hot, so the cell count and the entry number are or-ed from the match
vector. The slot that receives a bundle found in the table keeps the entry
number, and the slot's empty event frees that entry. This takes the place of
the compare of every entry's queue and index with the emptied bundle, so the
second bank of comparators is not built for the larger table. The interface
("HBM port") and the plan ("DRAM read and returning slots") give the new
size and the reason for it.

Results
-------

Table sizes were tried with a copy of the RTL whose usable entries were set
by a plusarg (Verilator -O0 build, stimulus and RTL copy kept outside the
repository). The seed 1 figures of the 8 and 64 rows match the bench of
a4f06e3 and of c184054.

========  ====================  ====================  ====================  ======================
Entries   line_rate seed 1      seed 2                seed 3                32-beat reads (seed 1)
========  ====================  ====================  ====================  ======================
8         261.39 Gb/s           268.00                272.18                65
16        266.77                not run               not run               49
32        274.25                275.66                282.38                29
48        278.65                not run               not run               13
64        281.67                282.27                284.66                0
========  ====================  ====================  ====================  ======================

``make sim`` on the change:

=====================  ==============  ==============
Figure                 a4f06e3         this change
=====================  ==============  ==============
ingress                288.0 Gb/s      288.0 Gb/s
egress                 287.8 Gb/s      287.8 Gb/s
HBM write              144.0 Gb/s      144.0 Gb/s
HBM read               144.0 Gb/s      144.0 Gb/s
grant to first cell    13 cycles       13 cycles
=====================  ==============  ==============

Remaining loss in line_rate
---------------------------

With 64 entries the window of seed 1 has 180 cycles without a cell out. No
read is wasted, but the read channel carries 1,965 of 2,048 beats (138.3
Gb/s), and 24 of the 75 bundles written are short. A probe in the RTL copy
counted the clk_quarter cycles of the window without a returning beat: 81,
and in 75 of them all four returning slots were busy (in 6 one was free).
Every read holds its slot through the 40-cycle read latency whatever its
size, so short bundles bring fewer beats for each slot, and four slots no
longer keep the channel busy. The headers of the extra bundles take about
11 beats more than 64 full bundles would. Both losses come from short
bundles, which the eviction engine closes whenever its chase reaches the
queue's retained cell before the link of the next packet is written.

One trial aimed at that cause and was dropped. The eviction engine kept an
unfull bundle open while the HBM port still had more than a set number of
closed beats to write, reading the retained cell's link word again every 8
cycles, so packets that arrived meanwhile went into it. With the 64-entry
table it gave, against the table alone:

==================  ============  ==============  ==============  ==============
Run                 table alone   close at 12     close at 10     close at 8
==================  ============  ==============  ==============  ==============
line_rate seed 1    281.67 Gb/s   284.84          285.89          not run
seed 2              282.27        not run         285.57          not run
seed 3              284.66        not run         284.03          not run
seed 4              283.22        not run         283.54          not run
seed 5              282.55        not run         283.96          not run
seed 6              284.17        not run         283.50          not run
workload egress     287.8         287.8           287.9           287.6
workload HBM w/r    144.0/144.0   144.0/144.0     144.0/144.0     143.9/143.9
==================  ============  ==============  ==============  ==============

At 10 beats line_rate gained 1.3 Gb/s on average over six seeds but lost on
two of them, and at 8 beats the port ran dry between bundles in the
workload. At 6 beats the workload read 288.0 with every bundle full, while
line_rate's HBM write rate fell to 136.0 Gb/s. How the result depends on the
close margin was not worked out, so the change is not part of the RTL. The
line_rate figures of the table alone for seeds 4 to 6 come from the bench
of c184054, those of the trial from a -O0 build of its RTL with the change.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check (RTL of c184054)
     - Result
   * - make sim
     - 12 of 12 passed in 66.5 s of runs, figures as in the table above
   * - make sim-more
     - 17 of 19 passed in 136.3 s of runs. chase_cases misses the same six
       targets as on a4f06e3 (the a4f06e3 bench run alone gave the same
       six lines), and line_rate reads 281.67 Gb/s. hbm_write_rate reads
       144.0 with 4 and with 8 queues
   * - gate 1 (make floorplan NUM_CORES=2, make timing-gate
       TIMING_DB=2_scan NUM_CORES=2)
     - passes, 0 endpoints below their margin. Worst setup slack +240.1 ps
       at u_dram_read/expired[2] against the margin of 222.2 ps

The same gate was run on a4f06e3 for comparison:

=============================================  ==============  ==============
Figure                                         a4f06e3         c184054
=============================================  ==============  ==============
synthesized cells                              175,880         181,472
cells of the DRAM read engine                  33,773          38,984
synthesized area (um2)                         57,960          58,788
floorplan effective utilization                0.570           0.578
worst setup slack (ps)                         +243.7          +240.1
u_dram_read/expired[*]                         +274.1          +240.1
u_dram_read/slot_query_count[*]                +245.6          +292.2
link macros' addr_in                           +253.6          +249.9
u_link_store nearly_full                       +243.7          +252.9
u_dram_read/fetch_pending_beats[*]             +305.1          +268.5
u_dram_read/short_valid[*]                     +348.2          +287.5
=============================================  ==============  ==============

The worst endpoint before was u_link_store/macros[6].queue.nearly_full.
The expired compare (idle_time against RELEASE_TIME) and the link store are
not changed, so their moves come from synthesis of a different netlist. The
table adds 5,211 cells to the DRAM read engine, about 830 um2, or 0.8% of
the core. The layout's utilization check, which reads a placed database, was
not run. The pending figure of 58.0% on p64-20 would rise by about that much.

Not checked
-----------

* The bench accepts a 32-beat read of a short bundle once it has seen 8 or
  more short bundles kept, so it would not notice a table smaller than 64.
  line_rate shows the size only through its egress figure and the count of
  32-beat reads that it prints.
* The count of short bundles in DRAM comes from the HBM commands, so it
  counts a bundle from its write command, after its close, to its last read,
  before its slot empties. The table holds each entry somewhat longer.
* The table sizes other than 8 and 64 and the fill trial were run on the
  copy of the RTL only. No mutant was run on the changed lines.
