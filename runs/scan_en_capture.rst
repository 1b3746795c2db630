scan_en in capture mode
=======================

Before this change no mode timed scan_en. The functional and capture modes
put case analysis 0 on it and shift put 1, and the flow cut its setup paths
in the functional session. The time that scan_en needs to reach every SE pin
and clock gate test enable between the last shift pulse and the capture
pulse rested on no analysis.

Capture now leaves scan_en free (SCAN_ENABLE free in signoff/vqm.toml and in
the capture ECO session), so that its paths are timed as an input with the
3 ns budget of the other scan ports at the 10 ns test clock. Capture with
scan_en free times every path that capture with scan_en at 0 timed, and the
shift paths and scan_en's own paths as well.

The paths were read on run p64-18's databases in one OpenSTA session a
corner, with the test-mode platform of flow/icg_liberty.sh,
constraints/vqm_shift.sdc and SCAN_ENABLE free. The session did not source
flow/setup.tcl's read_constraints, whose false path would hide the setup
paths. Parasitics are placement estimates.

==========================  ==============  ================  =======================================
Database                    Setup, SS (ps)  Hold, FF (ps)     Worst endpoint
==========================  ==============  ================  =======================================
3_place, ideal clocks       +5,804.1        +123.4            setup at u_dequeue/u_merge.skid[248] SE
4_cts, propagated clocks    +5,701.1        +49.6             setup at u_dram_read/g_ret[2] clock gate SE, hold at u_hbm_port/hbm_wr_data[33] SE
==========================  ==============  ================  =======================================

After the tree the worst setup path at SS arrives at 4,266.0 ps against a
required time of 9,967.1 ps, with the 3 ns input delay counted from the mean
clock arrival. The worst hold path at FF arrives at 500.9 ps against 451.3 ps.

Not yet run: the capture mode of sign-off's timing check on an extracted
route, which gives the figure that counts.
