Run 020: five port faults mended, revision 1 laid out from the RTL
===================================================================

Revision 1 (eager refresh, REVISION, the fix of design review F20) was taken into the RTL, and five faults
seen at the ports were mended there: write beats at an odd WL read the write queue's payload in the cycle in
which the line's other burst wrote it (read a cycle early for an odd WL and held); an MWR issued in the first
two cycles of a controller reset lost its shadow read (read stages no longer reset); a lone write waited
without bound behind reads, and a read behind a write drain (a direction passed over for 64 commands is
favoured); a tRFC or tREFI of 0 wrapped to 65,536 (counted as 1); and at the shortest tREFI a refresh closed
the row opened for the oldest request before its RD every interval (the refresh waits for such rows, and no
row is opened in the last tRCD + 4 cycles before a REFA that will be wanted at once).

Bench
-----

A bench patch (tb/patches/port_faults.patch) adds a case of each fault to the runs partial,
reset_controller, ordering and refresh_tags, and a monitor of every write beat. On the RTL before the mends
all four runs failed in Verilator and four-state, on the symptoms of the faults, for example::

    WR bank 4 row 3601 column 1 of cycle 4599, beat 0: ... wrmeta_mask ff, expected ... fd, 16 of 16 bytes wrong
    no WR within 200 cycles, while 50 younger reads were answered
    no REFA within 400 cycles of the write of tREFI 0

On the mended RTL, four-state with seed 1, partial, reset_controller and ordering pass, and refresh_tags
still fails its case at tREFI 312 (listed in signoff/pending)::

    ERROR cycle 71834 refresh: read at 000c747480 accepted in cycle 68833 not answered within 3000 cycles (tREFI 312, CTRL 1, 23 REFA on dfi0 so far)
    ERROR cycle 84233 refresh: read at 000c748980 accepted in cycle 81232 not answered within 3000 cycles (tREFI 312, CTRL 3, 34 REFA on dfi0 so far)

A separate sweep of tREFI 312 to 360 at CTRL 1 and 3 with another stimulus (196 runs, not committed)
completed every request, with the latest eager REFA 59 cycles after due against the bound of 62. The cause
under the bench's stimulus is not found. Before the bench patch, the twelve runs, mutants and coverage
passed on the mended RTL (sustained 18.101 bytes a cycle against 18.436 before the mends). The patched
bench has not yet run in Verilator on the mended RTL, nor its mutants and coverage. The case of fault 1 at
WL 9 is not reached by a directed sequence.

Layout
------

Both outlines were built from commit 7620cae's RTL with the release 1.2 flow. Two flow changes were needed: the
spare flops are kept dont_touch through the repairs after the clock tree (a spare flop at the end of chain
12 had been upsized, which broke the spare mix), and the hold buffer removal leaves chains that join a
dont_touch cell.

==================================== ================ ================
Figure (flow's own reports)          Main             Short
==================================== ================ ================
Starting utilization                 50.15%           not read
Setup WNS, final, slow               +28.9 ps         +28.3 ps
Hold WNS, final, fast                +5.0 ps          +5.0 ps
Setup and hold on sign-off's         +32.9, -1.9 ps   +40.3, -1.2 ps
extraction before its hold ECO
Cells, cell area                     73,690, 10,576   74,017, 10,589
==================================== ================ ================

.. image:: images/020_main_routed.png
   :width: 100%
   :alt: Main outline routed from the mended RTL (run 020)

.. image:: images/020_short_routed.png
   :width: 100%
   :alt: Short outline routed from the mended RTL (run 020)

The flow's final report of the main outline reads::

    report: 6_final setup WNS 28.9 ps, TNS 0.0 ps at slow; hold WNS 5.0 ps, TNS 0.0 ps at fast
    check_floorplan: utilization: pass (starting 50.15%, placed 52.91%, 62994 synthesized and 74838 placed instances)

The project's floorplan checks pass on both outlines (7 and 8 checks). The sign-off command was not run on
these layouts, so nothing of revision 1 from the RTL is signed off, and release 1.2 stays the released
state.
