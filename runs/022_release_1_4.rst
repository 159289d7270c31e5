Run 022: release 1.4
====================

``make signoff RELEASE=1`` ran in a clean clone of commit 77b1c9d, the release candidate, with an empty build
folder and the specification's locked limits beside it, so the sign-off's lock check applied. The candidate is
the mended revision 1 RTL of run 021 with the same layout scripts, constraints and sign-off configuration
(commits since 8f6bcc5 change only the documents, the bench patches and CI). The target rebuilt both outlines
from the RTL, with the sign-off extraction and the hold ECO on it after each GDS, wrote and read back their
hand-off views, ran the project's own checks, and ran the sign-off command on both levels with ``--release``,
which runs every check, compares the figures with ``runs/signoff.csv`` and admits no open item. Every step
passed, and both levels gave SIGNOFF PASS under the release bars. The whole run took 58 minutes on 15 cores
beside short simulations of the bench.

An earlier attempt on commit c046533 was cut off during the main level's sign-off when the machine stopped. It
had rebuilt the main outline with the same final DEF and netlist as run 021's build, and this run's main files
carry the same SHA-256 again.

Steps
-----

================================================= ======== =====================================================
Step                                              Verdict  Notes
================================================= ======== =====================================================
synthesis, main outline to GDS, clock report      pass     62,982 cells; hold ECO on sign-off's extraction:
                                                           every end keeps 2 ps, no delay cell
views of the main outline, read back              pass     LEF and both timing models read back
equivalence of the placed netlist with the RTL    pass     equivalent, registers free
floorplan check, main                             pass     7 of 7; die 367.956 x 77.490 um, start 50.15%
scan shift, placed netlist                        pass     16 chains, 11,771 scan flops
four-state reset, RTL and netlist                 pass     4 runs, no control output unknown
SLVT share, placed DEF                            pass     6.5%
scan shift, SLVT share and chains, final main     pass     16 chains; 2.6%; 7 of 7
spare cells, final main                           pass     5 of 5; farthest cell 32.10 um from a spare
port cells, final main                            pass     farthest 13.09 um (``dfi1_rddata_valid``)
hold buffers by class, main                       pass     1,832 hold buffers, 2.48% of the cells, within bounds
sign-off, ``lpddr6_mc --release``                 PASS     29 passed; record 22 of 22
bench figures                                     pass     read command 6, read return 5, peak 32.0
short outline to GDS, clock report                pass     hold ECO on sign-off's extraction: 14 delay cells
views of the short outline, read back             pass     LEF and both timing models read back
floorplan check, short                            pass     8 of 8; 18 rows, 6.27% removed, start 53.72%
scan shift, SLVT share and chains, final short    pass     16 chains; 2.6%; 8 of 8
spare cells, final short                          pass     5 of 5; farthest cell 32.59 um from a spare
port cells, final short                           pass     farthest 8.36 um (``reg_clk`` root buffer)
hold buffers by class, short                      pass     1,449 hold buffers, 1.96% of the cells, within bounds
sign-off, ``lpddr6_mc_short --release``           PASS     29 passed; record 22 of 22
================================================= ======== =====================================================

The checks that are not applicable on both levels are frozen (no ECO configuration), antenna (the kit has no
antenna rules), rebuilt (no committed views), levels (one flat level) and faults (no project fault listed).

Sign-off lines of the main level::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 242 s
    PASS  bench        16 of 16 items passed, 829 s
    PASS  mutants      2 of 2 items passed, 1019 s
            note: survivor 96 (control): rtl/bank_scheduler.sv:486: u_bank_scheduler.favour_write[1] stuck at 1 ...
            note: survivor 99 (control): rtl/bank_scheduler.sv:484: u_bank_scheduler.read_offer_valid[1] stuck at 1 ...
    PASS  ir           2 of 2 items passed, 1318 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lpddr6_mc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off lines of the short level::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lpddr6_mc_short: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

Every figure that the record holds passed the release comparison with run 021's. The sign-off's own figures:

========================================= ==================== ====================
Figure                                    Main                 Short
========================================= ==================== ====================
Setup, func, SS                           +52.3 ps             +53.5 ps
Hold, FF                                  +2.6 ps              +2.9 ps
Power on the workload (TT)                89.43 mW             89.51 mW
Cell area                                 10,590.6 um2         10,588.7 um2
Sustained workload                        18.101 B per cycle   18.101 B per cycle
========================================= ==================== ====================

SHA-256 of the final files, for later comparison:

================================ ==================================================================
File                             SHA-256
================================ ==================================================================
main ``6_final.def``             5df36fb9c2064921bd4fe14fcbedad3db11d93a4281a900a3406515a83aff269
main ``6_final.v``               e0823b6eca91806b75d6361df16a0a099a2ec19b877eb9ce75694ea9ddcb42be
short ``6_final.def``            31358142ae05b45e1262269c2b66975dccdd40e3d0ec18352bbbe1f44aea93c4
short ``6_final.v``              8b6f577956a5613a649c905dcd3a104932e2a94c4297ef2463a14511036bf289
================================ ==================================================================

The main files are byte for byte those of run 021's build. Run 021's short files were no longer on the machine,
so the short outline was compared by its figures only, which equal run 021's to every digit that the record
holds. The layout inputs did not change between the two runs, so run 021's pictures
(``images/021_main_routed.png`` and ``images/021_short_routed.png``) show these layouts.

Not checked in full
-------------------

The sign-off's comparison of each final netlist with the RTL proved all but 10 of 37,630 (main) and 8 of
37,634 (short) compare points, all in the address map's ``stage_estimate`` registers, which rest on 20,000
random cycles. The DRC deck ran on 60 of each die's 296 windows and left the markers of 14 rules that stock
blocks break too (63,669 main, 60,912 short) unjudged. Every figure through a macro rests on typical-only
views. The bench of this release is that of commit 77b1c9d, in which two control mutants survive; the bench
case that catches them came later and changes no layout input.
