Run 016: release 1.2
====================

``make signoff RELEASE=1`` ran in a clean clone of commit bcf38be, the release candidate, with an empty build
folder. It rebuilt both outlines from the RTL, with the sign-off extraction and the hold ECO on it after each
GDS, wrote and read back their hand-off views, ran the project's own checks, and ran the sign-off command on
both levels with ``--release``, which runs every check and admits no open item. Every step passed, and both
levels gave SIGNOFF PASS under the release bars. The final netlists and DEFs are byte for byte those of run
015. The whole run took 86 minutes on 15 cores, beside a CI run for part of it (each outline to GDS
in about 10 minutes, of which 4 to 5 in sign-off's extraction; the main level's sign-off run about 30 minutes
and the short level's about 31, one after the other).

Steps
-----

================================================= ======== =====================================================
Step                                              Verdict  Notes
================================================= ======== =====================================================
synthesis, main outline to GDS, clock report      pass     hold ECO on sign-off's extraction: 2 delay cells
views of the main outline, read back              pass     LEF and both timing models read back
equivalence of the placed netlist with the RTL    pass
floorplan check, main                             pass     7 of 7; die 367.956 x 77.490 um as set, start 49.99%
scan shift, placed netlist                        pass     16 chains
four-state reset, RTL and netlist                 pass     4 runs, no control output unknown
SLVT share, placed DEF                            pass     8.6%
scan shift, SLVT share and chains, final main     pass     16 chains; 1.4%; 11,705 scan flops in 16 chains
spare cells, final main                           pass     5 of 5; farthest cell 31.97 um from a spare
port cells, final main                            pass     farthest 18.36 um (``clk`` root buffer)
hold buffers by class, main                       pass     1,369 hold buffers, 1.86% of the cells, within bounds
sign-off, ``lpddr6_mc --release``                 PASS     29 passed; record 22 of 22
bench figures                                     pass     read command 6, read return 5, peak 32.0
short outline to GDS, clock report                pass     hold ECO on sign-off's extraction: 17 delay cells
views of the short outline, read back             pass     LEF and both timing models read back
floorplan check, short                            pass     8 of 8; 18 rows, 6.27% removed, start 53.55%
scan shift, SLVT share and chains, final short    pass     16 chains; 1.6%; 11,705 scan flops in 16 chains
spare cells, final short                          pass     5 of 5; farthest cell 31.64 um from a spare
port cells, final short                           pass     farthest 17.42 um (``dfi_init_complete``)
hold buffers by class, short                      pass     1,445 hold buffers, 1.96% of the cells, within bounds
sign-off, ``lpddr6_mc_short --release``           PASS     29 passed; record 22 of 22
================================================= ======== =====================================================

The checks that are not applicable on both levels are frozen (no ECO configuration), antenna (the kit has no
antenna rules), rebuilt (no committed views), levels (one flat level) and faults (no project fault listed).

Sign-off lines of the main level::

    PASS  record       22 of 22 items passed
    SIGNOFF PASS lpddr6_mc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off lines of the short level::

    PASS  record       22 of 22 items passed
    SIGNOFF PASS lpddr6_mc_short: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures of the README and of run 015's table are those of this run, and since the final DEFs are the same,
run 015's pictures (``images/015_main_routed.png`` and ``images/015_short_routed.png``) show these layouts. The R18 row of the design review
reads the chain order of the spare flops from these databases: 48 of the main outline's 62 spare flops and
60 of the short one's share a clock leaf with a neighbour in their chain, and none is kept with its follower.

Not checked in full
-------------------

The sign-off's comparison of each final netlist with the RTL proved all but 7 of its 37,446 (main) and 37,432
(short) compare points, all in the address map's ``stage_estimate`` registers, which rest on 20,000 random
cycles. ``make equivalence`` proves the placed netlist equal to the RTL at its outputs and macro input pins,
with the registers free. The DRC deck ran on 60 of each die's 296 windows and left the markers of rules that
stock blocks break too unjudged. Every figure through a macro rests on typical-only views.
