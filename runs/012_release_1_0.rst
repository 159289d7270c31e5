Run 012: release 1.0
====================

``make signoff RELEASE=1`` ran in a clean clone of commit 2c07fd6, the release candidate, with an empty build
folder. It rebuilt both outlines from the RTL, wrote and read back their hand-off views, ran the project's own
checks, and ran the sign-off command on both levels with ``--release``, which runs every check and admits no
open item. Every step passed, and both levels gave SIGNOFF PASS under the release bars. The whole run took
74 minutes on 15 cores (main outline to GDS in 4.5 minutes, short outline in 5; each sign-off run about 31
minutes, one after the other).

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
scan shift and SLVT share, final main             pass     16 chains; 1.5%
hold buffers by class, main                       report   5,767 hold buffers, 7.47% of the cells
sign-off, ``lpddr6_mc --release``                 PASS     29 passed; record 22 of 22
bench figures                                     pass     read command 6, read return 5, peak 32.0
short outline to GDS, clock report                pass
views of the short outline, read back             pass     LEF and both timing models read back
floorplan check, short                            pass     8 of 8; 18 rows, 6.27% removed, start 53.55%
scan shift and SLVT share, final short            pass     16 chains; 1.6%
hold buffers by class, short                      report   5,496 hold buffers, 7.08% of the cells
sign-off, ``lpddr6_mc_short --release``           PASS     29 passed; record 22 of 22
================================================= ======== =====================================================

The checks that are not applicable on both levels are frozen (no ECO configuration), antenna (the kit has no
antenna rules), rebuilt (no committed views), levels (one flat level) and faults (no project fault listed).

Figures against the README
--------------------------

The final netlists of both outlines are byte for byte those of run 011, and every figure below equals the
README's table, which comes from run 011. ``runs/signoff.csv`` was not renewed, since no figure moved. For the
same reason this run has no layout pictures of its own: those of run 011 (``images/011_main_routed.png`` and
``images/011_short_routed.png``) show these layouts.

=============================== ======================= ======================= ==================
Figure                          Main                    Short                   README (run 011)
=============================== ======================= ======================= ==================
setup, func SS                  +23.0 ps                +35.7 ps                equal
hold, func FF                   +4.4 ps                 +4.6 ps                 equal
port registers from the mean    27.4 ps                 21.4 ps                 equal
clock slew, TT                  26.0 ps                 26.1 ps                 equal
IR drop, VDD and VSS            1.59% and 1.61%         1.78% and 1.43%         equal
die area                        28,513 um2              26,725 um2              equal
starting utilization            49.99%                  53.55%                  equal
SLVT share, final DEF           1.5%                    1.6%                    equal
router and DRC violations       0 and 0                 0 and 0                 equal
power on the workload           89.2 mW                 89.5 mW                 equal
peak throughput                 32.0 B per cycle        32.0 B per cycle        equal
read command, read return       6 and 5 cycles          6 and 5 cycles          equal
coverage, lines and branches    99.8% and 99.5%         99.8% and 99.5%         equal
mutants                         30 of 30, 20 of 20      30 of 30, 20 of 20      equal
=============================== ======================= ======================= ==================

Report lines::

    signoff: signoff run signoff/lpddr6_mc.toml --release
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lpddr6_mc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: signoff run signoff/lpddr6_mc_short.toml --release
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lpddr6_mc_short: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: every step passed

    real    74m19.716s

Not checked by this run
-----------------------

* The DRC deck ran on 60 of each die's 296 windows; 62,321 (main) and 60,738 (short) markers in the rules that
  stock blocks break too are not judged by the command.
* Every figure through an SRAM rests on its typical-only view and is an estimate.
* The routed database view is readable by the layout tool that wrote it; the installed OpenROAD refuses its
  schema version, so other flows read the routed DEF.
