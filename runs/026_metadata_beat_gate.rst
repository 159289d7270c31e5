Run 026: a clock gate of its own for the metadata beat
=======================================================

The short outline of run 025 failed the flow's own clock check: the eight flops that capture beat 0 of
``dfi1_rdmeta`` arrived 31.0 ps after the mean clock arrival of the ``clk`` registers at the slow corner,
against the plan's 30 ps for port registers (sign-off's limit is 56.25 ps). They shared the clock gate
``u_read_datapath.g_capture[1].u_low_gate`` with the 128 flops of beat 0 of ``dfi1_rddata``, whose pins lie 50
to 100 um further east, and the gate's net ran 171 um to reach both groups. The tree put them 17 ps after the
mean before routing and 38.6 ps after it at the routed stage.

Each capture side now gates its metadata beat with a clock gate of its own, ``u_meta_gate``, on the same
enable as the data beat's (commit 356b306), so that the tree can stand it beside the ``rdmeta`` pins. No other
file changed from run 025.

Layout
------

``make signoff RECORD=1`` ran on the files of commit 356b306, with the short level's sign-off in a run of its
own beside the main one's. The flow's clock report now passes on both outlines:

================================= ===================== =====================
Port registers from the mean (SS) Run 025               Run 026
================================= ===================== =====================
Main                              22.5 ps               23.0 ps
Short                             31.0 ps               21.6 ps
================================= ===================== =====================

Every step of ``make signoff RECORD=1`` passed on both outlines, up to the short level's sign-off, which the
separate run gave. Figures of run 025, then of this run:

================================= ===================== ===================== ===================== =====================
Figure (sign-off unless said)     Main, run 025         Main, run 026         Short, run 025        Short, run 026
================================= ===================== ===================== ===================== =====================
Setup, func, SS                   +49.6 ps              +33.3 ps              +38.5 ps              +25.8 ps
Hold, FF                          +2.6 ps               +3.3 ps               +2.4 ps               +3.9 ps
Port register skew                22.8 ps               23.3 ps               29.9 ps               21.7 ps
Clock slew at registers           25.8 ps               24.2 ps               25.4 ps               25.0 ps
Static IR drop                    1.82%                 1.81%                 1.78%                 1.78%
Power on the workload (TT)        89.49 mW              89.21 mW              89.27 mW              89.41 mW
Router and DRC violations         0 and 0               0 and 0               0 and 0               0 and 0
Cell area                         10,640.4 um2          10,629.1 um2          10,657.0 um2          10,619.5 um2
Starting utilization (check)      50.38%                50.36%                53.97%                53.94%
SLVT share, final DEF             1.8%                  1.4%                  1.2%                  2.2%
Hold buffers, on scan links       1,273, 356            1,604, 366            1,405, 379            1,492, 366
Hold buffers on macro inputs      0                     0                     0                     1
Farthest port cell from its pin   6.8 um                12.7 um               16.4 um               15.0 um
Farthest cell from a spare        32.8 um               32.5 um               32.3 um               31.5 um
Mutants caught, all and control   29 of 30, 20 of 20    30 of 30, 20 of 20    29 of 30, 20 of 20    30 of 30, 20 of 20
Verdict                           SIGNOFF PASS          SIGNOFF PASS          SIGNOFF PASS          SIGNOFF PASS
================================= ===================== ===================== ===================== =====================

Both levels synthesize 63,614 cells. Setup slack fell by 16 and 13 ps on the two outlines for a cause that was
not looked into; both keep it positive at the slow corner with sign-off's OCV and uncertainty. The mutant
figures include the check of the lead's commands (commit c94f65c), which run 025's sign-off did not have, and
coverage stays at 99.8% of lines and 99.6% of branches. The comparison of each final netlist with the RTL
leaves 19 of 37,794 (main) and 17 of 37,792 (short) compare points, all in the address map's
``stage_estimate`` registers, to 20,000 random cycles. The bench figures are those of run 025: peak 32 bytes a
cycle, sustained 18.061 on the workload, read command and return latency 6 and 5 cycles.

.. image:: images/026_main_routed.png
   :width: 100%
   :alt: Main outline routed with the metadata beat's own clock gates (run 026)

.. image:: images/026_short_routed.png
   :width: 100%
   :alt: Short outline routed with the metadata beat's own clock gates (run 026)

The sign-off of the main outline ends::

    PASS  clocks       16 of 16 items passed, 2079 s
    PASS  sdc          21 of 21 items passed, 2081 s
    PASS  constrained  19 of 19 items passed, 2081 s
    PASS  ir           2 of 2 items passed, 2146 s
    SIGNOFF PASS lpddr6_mc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and that of the short outline::

    PASS  sdc          21 of 21 items passed, 1980 s
    PASS  ir           2 of 2 items passed, 1983 s
    PASS  mutants      2 of 2 items passed, 2057 s
    SIGNOFF PASS lpddr6_mc_short: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

No release run was made of these files, so release 1.4 stays the released state.

Not checked
-----------

The new gates were not simulated four-state; the bench ran in the sign-off's simulator and the gate-level
simulation of the sign-off on the final netlists. The setup loss against run 025 was not traced to its paths.
Everything listed as not checked in run 025 stands.
