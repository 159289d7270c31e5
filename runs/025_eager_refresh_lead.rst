Run 025: unused rows served first in a lead before each REFA
=============================================================

With REFRESH_EAGER set, *lpddr6_mc interface* promises every REFA at most tPRE + tRP + 8 cycles after it falls
due (62 with the defaults) once the subchannel owes none. The port mend of run 020 that lets a refresh wait
for rows opened for requests broke that bound: the scheduler held back ACTs only in the last tRCD + 4 cycles
before a REFA fell due, so a row opened earlier could still be unused then, with its RD or WR held back by tRTW
or tWTR after the other direction's commands, by the turn between directions or by other data commands. The
refresh waited for that command and tPRE after it, and the interface had gained an exception to the bound to
match.

Mend
----

Each REFA now has a lead of tRCD + tRTW + WL + tWTR + 2 × RL + 47 cycles (110 with the defaults), which covers
the longest wait of the rows still unused when it starts: tRCD and tRTW for their WRs, then WL + 2 + tWTR and
two returns of eight reads for their RDs, with two cycles for each of 16 banks. In the lead, while a row opened
for a request is unused, the subchannel issues only the RD or WR of unused rows and ACTs that cannot delay
them: WRs before RDs, no command of the other direction, and an ACT only while no row of the other direction is
unused and its own direction could issue at once (for a read, with at most 5 reads in flight and unused read
rows together). The scheduler notes which queue opened each bank's row to tell the directions apart. The lead
and the ACT hold do not depend on whether the REFA will be wanted at once, because a write of CTRL can change
that inside the window. The interface drops the exception and states the lead in its Refresh section, and the
reference model counts the eager bound from the due cycle again (commit 48c8f8c). The RTL times the lead and
the ACT ban of the last tRCD + 3 cycles for the entry readiness flops, so at the DFI both are a cycle shorter
than the compare values of tRCD + tRTW + WL + tWTR + 2 × RL + 48 and tRCD + 4 in ``refresh_control``. The
check of the lead's commands below found this, and the interface gives the lengths as the DFI shows them.

A first form of the mend kept the lead only before REFAs wanted at once and opened a row in it only while no
row at all was unused. It passed the bench, but a write of CTRL inside the lead would have left the lead short,
so the lead now stands before every REFA, and rows of one direction may be opened together.

Bench
-----

``tb/patches/eager_refresh_unused_rows.patch`` adds two cases to the refresh run: reads stream along one row of
seven bank pairs while a full write to another row of the same tag in the eighth pair is offered in six rounds
spread over tREFI, on dfi0 with tRTW 78, tREFI 421 and tRFC 250, on dfi1 at the default timing with tREFI 602,
both with CTRL 3. The DRAM model also checks every PRE and PREA after start-up for a RD or WR since the row's
ACT. On the RTL before the mend (commit 896cc8c, four-state, seed 1)::

    ERROR cycle 113239 refresh: dfi0: REFA up to 133 cycles after due (bound tPRE + tRP + 8 = 62), 20 REFA measured, a REFA fell due while a row of the write waited for its WR in 6 of 6 rounds
    ERROR cycle 119832 refresh: dfi1: REFA up to 65 cycles after due (bound tPRE + tRP + 8 = 62), 9 REFA measured, a REFA fell due while a row of the write waited for its WR in 3 of 6 rounds

and on the mended RTL::

    pass  cycle 128535 refresh: dfi0: REFA at most 33 cycles after due (bound 62), 29 REFA measured, a REFA fell due while a row of the write waited for its WR in 0 of 6 rounds
    pass  cycle 134528 refresh: dfi1: REFA at most 25 cycles after due (bound 62), 8 REFA measured, a REFA fell due while a row of the write waited for its WR in 0 of 6 rounds

A copy of the RTL whose refresh ignores unused rows meets the bound but fails the new row check. The mended
RTL's first form failed the refresh run's tREFI 0 case: a REFA under tRFC 60, then a write restoring the
default TIMING3, then a PREA 105 cycles after the REFA, which the DRAM model held to the new tRFC of 250 once
the write had completed. The interface lets the old value govern a rule from a command issued before the write,
so ``tb/patches/timing_write_old_rules.patch`` holds such a rule to the loosest value in force since its earlier
command. The twelve runs print the same lines with and without it on the RTL before the mend, and a refresh
recovery cut to a quarter of tRFC still fails.

The sign-off's bench step on the mended RTL (commit 7d7f77f) passes all twelve runs, with coverage 99.8% of
lines and 99.6% of branches and 29 of 30 mutants caught (20 of 20 in control logic). The survivor, mutant 5,
inverts the direction term of an ACT in the DFI register in ``unused_read``; see Not checked. The workload
sustains 18.061 bytes a cycle (18.101 in run 021). The oldest read at tREFI 312 waited up to 6,245 cycles with
CTRL 1 and 8,683 with CTRL 3 (4,679 and 4,010 in run 021), under the case's 12,000.

The sign-off's default draw left mutant 5 alive. ``tb/patches/refresh_lead_rules.patch`` (commit c94f65c)
checks every command in the lead at the DFI while the DRAM model knows the due cycles, and adds a case on each
subchannel in which a read's PRE becomes able just after another read's ACT in the lead. With mutant 5 put in by
hand the PRE goes two cycles after the ACT and five runs fail; on the mended RTL the twelve runs pass
(four-state, seeds 1 to 4), and ``make bench`` catches 30 of 30 mutants, 20 of 20 in control logic.

Layout
------

``make signoff RECORD=1`` ran on the files of commit 7d7f77f. The short outline's timing ECO first stopped on
a delay cell in front of ``spare_20_flop_1/SI``, which the flow keeps dont_touch, so the ECO now releases a
spare flop for the insertion alone (commit db7d02b). The short level's sign-off ran in a run of its own beside
the main one's, and the combined command was stopped before it started a second sign-off of that level.

The flow's own check of the clock tree failed on the short outline: the flop that captures beat 0 of
``dfi1_rdmeta`` arrives 31.0 ps after the mean of the ``clk`` registers at the slow corner, against the plan's
target of 30 ps. It shares the clock gate ``u_read_datapath.g_capture[1].u_low_gate`` with the 128 flops of
beat 0 of ``dfi1_rddata``, whose pins lie 50 to 100 um further east, and the gate's net runs 171 um to reach both
groups. The tree put those flops 17 ps after the mean before routing and 38.6 ps after it at the routed stage.
The main outline keeps them at 22.5 ps. ``make final OUTLINE=short`` therefore fails its last step, and the
short outline's views and floorplan check were run by hand after it: every view was written and read back,
and the floorplan check passed 8 of 8. Sign-off's port register skew on the short
outline is 29.9 ps against its limit of 56.25 ps.

================================= ===================== ===================== ===================== =====================
Figure (sign-off unless said)     Main, run 021         Main, run 025         Short, run 021        Short, run 025
================================= ===================== ===================== ===================== =====================
Setup, func, SS                   +52.3 ps              +49.6 ps              +53.5 ps              +38.5 ps
Hold, FF                          +2.6 ps               +2.6 ps               +2.9 ps               +2.4 ps
Port register skew                22.5 ps               22.8 ps               15.1 ps               29.9 ps
Clock slew at registers           24.6 ps               25.8 ps               27.1 ps               25.4 ps
Static IR drop                    1.66%                 1.82%                 1.78%                 1.78%
Power on the workload (TT)        89.43 mW              89.49 mW              89.51 mW              89.27 mW
Router and DRC violations         0 and 0               0 and 0               0 and 0               0 and 0
Cell area                         10,590.6 um2          10,640.4 um2          10,588.7 um2          10,657.0 um2
Starting utilization (check)      50.15%                50.38%                53.72%                53.97%
SLVT share, final DEF             2.6%                  1.8%                  2.6%                  1.2%
Hold buffers, on scan links       1,832, 446            1,273, 356            1,449, 397            1,405, 379
Farthest port cell from its pin   13.1 um               6.8 um                8.4 um                16.4 um
Port registers from the mean      22.7 ps               22.5 ps               15.5 ps               31.0 ps
(flow, SS)
Verdict                           SIGNOFF PASS          SIGNOFF PASS          SIGNOFF PASS          SIGNOFF PASS
================================= ===================== ===================== ===================== =====================

Both levels synthesize 63,586 cells (62,982 in run 021). The comparison of each final netlist with the RTL
leaves 19 of 37,792 (main) and 19 of 37,797 (short) compare points, all in the address map's
``stage_estimate`` registers, to 20,000 random cycles. The bench figures: peak 32 bytes a cycle at the DFI and
the AXI port, sustained 18.061 on the workload, read command and return latency 6 and 5 cycles.

.. image:: images/025_main_routed.png
   :width: 100%
   :alt: Main outline routed with the lead before each REFA (run 025)

.. image:: images/025_short_routed.png
   :width: 100%
   :alt: Short outline routed with the lead before each REFA (run 025)

The sign-off of the main outline ends::

    PASS  gatesim      24 of 24 items passed, 1768 s
    PASS  power        4 of 4 items passed, 2076 s
    PASS  mutants      2 of 2 items passed, 2084 s
    PASS  ir           2 of 2 items passed, 2162 s
    SIGNOFF PASS lpddr6_mc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and that of the short outline::

    PASS  gatesim      24 of 24 items passed, 2038 s
    PASS  power        4 of 4 items passed, 2301 s
    PASS  ir           2 of 2 items passed, 2385 s
    SIGNOFF PASS lpddr6_mc_short: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

No release run was made of these files, so release 1.4 stays the released state.

Not checked
-----------

The lead's length rests on a worst case worked out by hand from the scheduler's rules, not on a proof, and the
bench checks the eager bound in its refresh cases and wherever its eager accounting runs. The bench cannot see
at the DFI which direction opened an unused row, so the rules that order WRs before RDs and limit ACTs by
direction and reads in flight are not checked at the ports, and aperture reads in the lead, which are NOPs on
the DFI, are not seen. Mutant draws 2 and 3 were not run on this RTL. On the RTL of run 024,
``timing_write_old_rules.patch`` lowers draw 3 from 29 to 27 of 30: mutants 10 (the ACT hold before a REFA
left out) and 12 (a register port access taken as valid in every cycle) had been caught only by the false tRFC
errors that the patch removes, and have no check of their own. Only the refresh run was simulated four-state on
the final RTL before the record, and the other eleven ran in the sign-off's simulator. The short outline misses
the flow's own 30 ps target for port registers by 1.0 ps, as above.
