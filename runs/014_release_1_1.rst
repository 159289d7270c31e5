Run 014: release 1.1
====================

``make signoff RELEASE=1`` ran in a clean clone of commit 9334282, the release candidate, with an empty build
folder. It rebuilt both outlines from the RTL, wrote and read back their hand-off views, ran the project's own
checks, and ran the sign-off command on both levels with ``--release``, which runs every check and admits no
open item. Every step passed, and both levels gave SIGNOFF PASS under the release bars. The whole run took
72 minutes on 15 cores (main outline to GDS in 4 minutes, short outline in 4; the main level's sign-off run
33 minutes and the short level's 30, one after the other).

Steps
-----

================================================= ======== =====================================================
Step                                              Verdict  Notes
================================================= ======== =====================================================
synthesis, main outline to GDS, clock report      pass     port registers within 30 ps, clock slew under 60 ps
views of the main outline, read back              pass     LEF and both timing models read back
equivalence of the placed netlist with the RTL    pass
floorplan check, main                             pass     7 of 7; die 367.956 x 77.490 um as set, start 49.99%
scan shift, placed netlist                        pass     16 chains
four-state reset, RTL and netlist                 pass     4 runs, no control output unknown
SLVT share, placed DEF                            pass     8.7%
scan shift and SLVT share, final main             pass     16 chains; 1.6%
hold buffers by class, main                       pass     1,540 hold buffers, 2.12% of the cells, within bounds
sign-off, ``lpddr6_mc --release``                 PASS     29 passed; record 22 of 22
bench figures                                     pass     read command 6, read return 5, peak 32.0
short outline to GDS, clock report                pass
views of the short outline, read back             pass     LEF and both timing models read back
floorplan check, short                            pass     8 of 8; 18 rows, 6.27% removed, start 53.55%
scan shift and SLVT share, final short            pass     16 chains; 1.6%
hold buffers by class, short                      pass     1,396 hold buffers, 1.91% of the cells, within bounds
sign-off, ``lpddr6_mc_short --release``           PASS     29 passed; record 22 of 22
================================================= ======== =====================================================

The checks that are not applicable on both levels are frozen (no ECO configuration), antenna (the kit has no
antenna rules), rebuilt (no committed views), levels (one flat level) and faults (no project fault listed).

Figures against the README
--------------------------

The final netlists and DEFs of both outlines are byte for byte those of run 013, and every figure below equals
the README's table, which comes from run 013. ``runs/signoff.csv`` was not renewed, since no figure moved, and
the record check of each level compared 22 figures with it and passed. The pictures of run 013
(``images/013_main_routed.png`` and ``images/013_short_routed.png``) show these layouts.

=============================== ======================= ======================= ==================
Figure                          Main                    Short                   README (run 013)
=============================== ======================= ======================= ==================
setup, func SS                  +42.6 ps                +44.9 ps                equal
hold, worst mode at FF          +0.4 ps                 +1.0 ps                 equal
port registers from the mean    27.9 ps                 21.0 ps                 equal
clock slew, TT                  26.8 ps                 24.9 ps                 equal
IR drop, VDD and VSS            1.59% and 1.61%         1.78% and 1.43%         equal
die area                        28,513 um2              26,725 um2              equal
starting utilization            49.99%                  53.55%                  equal
SLVT share, final DEF           1.6%                    1.6%                    equal
router and DRC violations       0 and 0                 0 and 0                 equal
power on the workload           88.95 mW                89.34 mW                equal
hold buffers                    1,540                   1,396                   equal
peak throughput                 32.0 B per cycle        32.0 B per cycle        equal
=============================== ======================= ======================= ==================

Sign-off lines of the main level::

    PASS  record       22 of 22 items passed
    SIGNOFF PASS lpddr6_mc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off lines of the short level::

    PASS  record       22 of 22 items passed
    SIGNOFF PASS lpddr6_mc_short: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked in full
-------------------

The sign-off's comparison of each final netlist with the RTL proved all but 12 (main) and 7 (short) of its
37,399 compare points. Those points, all in ``u_address_map.u_read_lane.stage_estimate``, rest on 64 random
runs of 20,000 cycles, which found no difference::

    not a full proof: 12 of 37399 compare points rest on 20000 random cycles (u_address_map.u_read_lane.stage_estimate[1], u_address_map.u_read_lane.stage_estimate[2], u_address_map.u_read_lane.stage_estimate[3] and 9 more)

``make equivalence`` proves the placed netlist equal to the RTL at its 697 outputs and 1,773 macro input pins,
with the registers free, so it compares no point at those registers themselves. Its verdict in this run::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers
    free (not paired one to one), assuming inputs held at constants: scan_en=0; the golden powers up in
    whatever state serves; golden_x: dont_care (an x in the golden may be any value); control_rule: off
    (glitches on clocks and resets are not looked for); boxes, compared at their pins alone: 12; instances
    dropped: 0 in the golden, 3602 in the candidate

The DRC deck ran on 60 of each die's 296 windows and left 63,575 (main) and 61,957 (short) markers of rules
that stock blocks break too unjudged. Every figure through a macro rests on typical-only views.
