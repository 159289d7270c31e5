Run 027: one RD or WR per unused row in the lead, at every RL
===============================================================

At a long RL the lead before a REFA was too short for the rows left unused when it started. With RL 255,
tREFI 1268 and tRFC 250, reads alone streaming to subchannel 0 with two bursts queued per open row, ten rows
were unused at the start of a lead of 596 cycles, eight reads were in flight, and each return of eight reads
served only four rows. The last rows had their RDs 51 to 57 cycles after the REFA fell due, so the eager REFA
could not go out before 81 cycles after due, against the interface's 62. The same traffic left rows unused
after the due cycle from RL 138 upward.

Cause and mend
--------------

In the lead, and while a refresh waits, only the RD or WR of unused rows is ready. The metadata tracker marks a
row used a cycle after its RD or WR leaves the DFI command register, and the entries decide readiness a cycle
before their pick, so a second RD to the same row went out in the next data slot. It took one of the eight
places in flight that another unused row needed, and sixteen unused rows with eight reads in flight could need
four returns where the lead allows for two.

``bank_scheduler`` now takes a bank whose RD or WR is in the DFI register out of the unused-row readiness, so
each unused row gets exactly one RD or WR in the lead (commit 2ecbb94). Outside the lead and the refresh wait
nothing changes. The interface drops the second RD or WR from the lead's rules, and the plan (section
Scheduling) derives the lead's length from the scheduler's rules: for every register setting, with RL of 2 or
more, the last RD or WR of a row unused at the lead's start comes at least 13 cycles before the REFA falls
due. That derivation is worked by hand and is not machine-checked.

Bench
-----

``tb/patches/long_read_latency_lead.patch`` (commit 2ccdb73) adds that stream to the refresh run at RL
255 (eight rounds) and RL 200 (four rounds), started at offsets spread over tREFI, and checks for each REFA
that every row opened before the lead had its RD or WR by due and that the REFA went out within
tPRE + tRP + 8. On the RTL before the mend (commit 95f5893) the refresh run fails with 20 errors, among them::

    ERROR cycle 197778 refresh: dfi0: REFA due in cycle 192625 out in cycle 192707, 82 cycles after due (bound tPRE + tRP + 8 = 62)
    ERROR cycle 218092 refresh: dfi0 RL 255: 3 of 32 REFAs late or with a row opened before the lead unused at due, in 3 of 8 rounds
    ERROR cycle 256365 refresh: dfi0 RL 200: 3 of 16 REFAs late or with a row opened before the lead unused at due, in 3 of 4 rounds

and on the mended RTL, in this run's sign-off of the main outline::

    refresh: dfi0 RL 255, 32 REFAs measured, 30 leads began with 141 rows opened before them unused, latest first RD or WR of such a row -203 cycles after due, latest REFA 31 cycles after due (bound 62)
    refresh: dfi0 RL 200, 16 REFAs measured, 11 leads began with 50 rows opened before them unused, latest first RD or WR of such a row -163 cycles after due, latest REFA 33 cycles after due (bound 62)

All twelve runs pass, with 30 of 30 mutants caught (20 of 20 in control logic) and coverage at 99.8% of lines
and 99.6% of branches. The workload's sustained rate rose from 18.061 to 18.709 bytes a cycle and its zeroed
write rate fell from 26.641 to 24.717, for causes that were not traced; only the peak of 32.0 is a target.

Layout
------

The flow stages of both outlines were first built from an empty build folder with the RTL of commit 2ecbb94.
``make signoff RECORD=1`` then ran on the files of commit 2ccdb73, which change only the bench, found those
stages up to date and passed every step. Figures of run 026, then of this run:

================================= ===================== ===================== ===================== =====================
Figure (sign-off unless said)     Main, run 026         Main, run 027         Short, run 026        Short, run 027
================================= ===================== ===================== ===================== =====================
Setup, func, SS                   +33.3 ps              +29.2 ps              +25.8 ps              +32.4 ps
Hold, FF                          +3.3 ps               +3.1 ps               +3.9 ps               +3.5 ps
Port register skew                23.3 ps               23.1 ps               21.7 ps               20.7 ps
Port registers from mean (flow)   23.0 ps               17.1 ps               21.6 ps               20.8 ps
Clock slew at registers           24.2 ps               25.0 ps               25.0 ps               25.1 ps
Static IR drop                    1.81%                 1.81%                 1.78%                 1.95%
Power on the workload (TT)        89.21 mW              89.47 mW              89.41 mW              89.30 mW
Router and DRC violations         0 and 0               0 and 0               0 and 0               0 and 0
Cell area                         10,629.1 um2          10,647.1 um2          10,619.5 um2          10,641.1 um2
Starting utilization (check)      50.36%                50.38%                53.94%                53.96%
SLVT share, final DEF             1.4%                  1.7%                  2.2%                  1.6%
Hold buffers, on scan links       1,604, 366            1,486, 391            1,492, 366            1,536, 370
Hold buffers on macro inputs      0                     0                     1                     0
Farthest port cell from its pin   12.7 um               14.9 um               15.0 um               15.7 um
Farthest cell from a spare        32.5 um               32.1 um               31.5 um               32.6 um
Verdict                           SIGNOFF PASS          SIGNOFF PASS          SIGNOFF PASS          SIGNOFF PASS
================================= ===================== ===================== ===================== =====================

Synthesis gives 63,326 cells, against 63,614 in run 026. The comparison of each final netlist with the RTL
leaves 19 of 37,791 (main) and 19 of 37,789 (short) compare points, all in the address map's ``stage_estimate``
registers, to 20,000 random cycles. The short outline's static IR drop rose from 1.78% to 1.95%, within the
2.5% limit, and its setup slack from +25.8 to +32.4 ps; neither change was traced. On the short outline the sign-off's own extraction put one scan input
(``u_metadata_shadow.returned_beat[23]``) at -2.5 ps of hold, and the flow's last hold ECO mended it with one
delay cell before the final DEF.

.. image:: images/027_main_routed.png
   :width: 100%
   :alt: Main outline routed with one RD or WR per unused row in the lead (run 027)

.. image:: images/027_short_routed.png
   :width: 100%
   :alt: Short outline routed with one RD or WR per unused row in the lead (run 027)

The sign-off of the main outline ends::

    PASS  power        4 of 4 items passed, 2266 s
    SIGNOFF PASS lpddr6_mc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and that of the short outline::

    PASS  gatesim      24 of 24 items passed, 1954 s
    PASS  ir           2 of 2 items passed, 1975 s
    SIGNOFF PASS lpddr6_mc_short: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

No release run was made of these files, so release 1.4 stays the released state.

Not checked
-----------

The lead's length rests on the plan's hand derivation, and the bench checks it only with reads streaming to
one subchannel at RL 255 and 200 and in the earlier cases at the default and shortest timings. Which REFAs
meet many unused rows depends on where the stream starts against the due cycles: on the RTL before the mend 3
of 8 rounds failed at RL 255 and 3 of 4 at RL 200, so a later change of the bench's timing could leave fewer
failing rounds. RL 138, where the fault first showed, is not among the cases; one phase in eight showed it
there, within the bound. The bench places a due cycle at the latest cycle in which the write of tREFI can take
effect, so a RD in the due cycle itself passes. The lead's length is written once in the bench and once in the
reference model. Everything listed as not checked in runs 025 and 026 stands.
