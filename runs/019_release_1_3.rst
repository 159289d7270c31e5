Run 019: release run of 1.3, not whole
======================================

``make signoff RELEASE=1`` ran in a clean clone of commit 4f3543a, the release candidate, with an empty build
folder, on 15 cores. For part of the time a CI run shared the machine, and further DRC draws of run 018 ran
beside it at the lowest priority. The target rebuilds both outlines of revision 0 from the RTL, with the
sign-off extraction and the hold ECO on it after each GDS, writes and reads back their hand-off views, runs the
project's own checks and the sign-off of both revision 0 levels; then it applies revision 1's six patches,
synthesizes the reference netlist, runs the four-state reset check on it, makes the metal ECO on each outline's
final database with its start check, views and own checks, and runs the sign-off of both revision 1 levels.
Every level runs with ``--release``, which compares the figures with ``runs/signoff.csv`` and admits no open
item.

A first attempt on commit e3c1701 asked the sign-off for ``--release`` and ``--record`` at once. The sign-off
refused that (``CI and releases compare figures with the record; write it in a run of its own``), so
``make signoff`` now refuses ``RELEASE=1`` with ``RECORD=1`` (commit 3422ba5), and the revision 1 levels were
recorded in runs of their own first (run 018).

Result
------

Both revision 0 levels gave SIGNOFF PASS under the release bars, each comparing every figure with the record.
The run went on to apply revision 1's patches, synthesize the reference netlist and run its reset check, and
made revision 1's ECO on the main outline with its own checks, all passing. ``lpddr6_mc_rev1`` then gave SIGNOFF PASS
under the release bars too. The run was stopped before the short outline's revision 1 had begun; each sign-off took about 50 minutes beside other work. Release 1.3
therefore is not released: it needs a whole release run, about four hours on an otherwise idle machine.

================================================= ======== =====================================================
Step                                              Verdict  Notes
================================================= ======== =====================================================
synthesis, main outline to GDS                    pass     hold ECO on sign-off's extraction: 2 delay cells
views of the main outline, read back              pass     LEF and both timing models read back
equivalence, floorplan, scan, reset, SLVT, main   pass
final checks and hold buffers by class, main      pass     spares 5 of 5; port cells 18.36 um; 1,369 hold buffers
sign-off, ``lpddr6_mc --release``                 PASS     28 passed; not applicable: lock, frozen, antenna,
                                                           rebuilt, levels, faults
bench figures                                     pass     read command 6, read return 5, peak 32.0
short outline to GDS, views, floorplan            pass     hold ECO on sign-off's extraction: 17 delay cells
final checks and hold buffers by class, short     pass     spares 5 of 5; port cells 17.42 um; 1,445 hold buffers
sign-off, ``lpddr6_mc_short --release``           PASS     28 passed; not applicable: lock, frozen, antenna,
                                                           rebuilt, levels, faults
revision 1 patches, reference netlist, reset      pass     62,743 cells; no control output unknown in 4 runs
revision 1 ECO and own checks, main               pass     start check, 54 nets changed, masks M1-M7, V1-V6
sign-off, ``lpddr6_mc_rev1 --release``            PASS     29 passed, frozen, goals and record 22 of 22 among
                                                           them; not applicable: lock, antenna, rebuilt,
                                                           levels, faults
revision 1 ECO and sign-off, short                not run  the run had not reached them when it was stopped
================================================= ======== =====================================================

Revision 1's final DEF and netlist of the main outline from this run are byte for byte those of the build that
run 018's DRC draws and recording runs read. Its own checks passed: scan shift through all 16 chains, the
spare cells with the used list (6 of 6), the port cells, the supply wiring (0 shapes moved, removed or added)
and the mask comparison (M1 to M7 and V1 to V6).

Sign-off lines of the three levels that ran::

    PASS  record       22 of 22 items passed
    SIGNOFF PASS lpddr6_mc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lpddr6_mc_short: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  frozen       12 of 12 items passed
    PASS  goals        9 of 9 items passed
    SIGNOFF PASS lpddr6_mc_rev1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The run was stopped during the short outline's revision 1 ECO, and the further DRC draws beside it with it;
the draws that had ended are those that run 018 counts. Since the final DEFs are the same, the pictures of runs
015 (``images/015_main_routed.png``, ``images/015_short_routed.png``) and 018
(``images/018_main_routed.png``) show the layouts of this run.

Both final DEFs and netlists of revision 0 have the SHA-256 digests of release 1.2's that the start manifest
holds (``ab1324da560d9603`` and ``668f11092253009a`` main, ``8a74236e190f9a80`` and ``c275efa404c08a8e``
short), so revision 0 was rebuilt byte for byte from committed files.

The clone stood where the sign-off finds no lock to compare, so its ``lock`` check was not applicable in this
run. ``signoff lock`` on the same files in the working checkout passed (13 locked files unchanged, no pending
row off the locked list), as did the ``lock`` check of the recording runs of run 018.

Not checked in full
-------------------

The sign-off's comparison of each final netlist with the RTL leaves the address map's ``stage_estimate``
points to 20,000 random cycles (7 on revision 0). ``make equivalence`` proves the placed netlist equal to the
RTL at its outputs and macro input pins, with the registers free. The DRC deck ran on 60 of each die's 296
windows by its default draw and left the markers of rules that stock blocks break too unjudged. Every figure
through a macro rests on typical-only views.
