Run 018: revision 1 in metal
============================

This run added design review F20's fix to revision 1 as three more patches, laid revision 1 out on release
1.2's final databases of both outlines in the metal layers alone, and signed off all four levels with
``--record``. The patches landed in order: ``refresh_model.patch`` (9486b18), ``refresh_bench.patch``
(99afd09) and ``refresh_rtl.patch`` (a2a7935). The ECO's scripts are in ``eco/revision_1/`` and
``tools/eco.mk``, and the plan's section "Revision 1 in metal" describes them.

Refresh fix at RTL
------------------

The interface now settles the rule (section "Clearing REFRESH_EN"): no REFA follows a completed clear, and
the count restarts at a set. The model patch adds the rule with 24 tests of its own, and ``make
revision-1-model`` passes 100 tests on the six-patch copy. One expectation of ``model.patch``'s tests changed
with the rule (a clear five cycles into a sequence now leaves its REFA out), and the patch says so. Counted from
the set, the model puts revision 0's wrap at 13 REFAs ahead of the schedule under traffic and 16 when idle.

The bench patch sets tRP to 200 while the controller is idle and aims the REFRESH_EN writes at dfi0's
PREA, in ``refresh_tags`` under traffic with four REFAs owed and in ``register_port`` idle with one owed, each
with a clear alone and with a clear and a set. The device model gains a limit of eight REFAs ahead of the
schedule, a check of REFAs after a completed clear, and the restart check, which counts from ``reg_req``.
On revision 0's RTL (``model bench refresh_bench``) ``refresh_tags`` fails with 56 errors and
``register_port`` with 23, of which 14 and 18 come from the new checks; the others are ``bench.patch``'s, as
in run 017. On the first three patches only those two runs fail, with 14 and 18 errors, all from the new
checks::

    ERROR cycle 49191 dfi0: refresh: REFA 27 cycles after the write clearing REFRESH_EN was acknowledged in
        cycle 49154, before REFRESH_EN was set again
    ERROR cycle 54401 dfi0: refresh: REFA 108 cycles after the request of the write setting REFRESH_EN in
        cycle 54292, before the first one falls due a whole tREFI (1200) later
    ERROR cycle 57148 dfi0: refresh: 9 REFA ahead of the schedule that restarted in cycle 54292 (tREFI 1200,
        2855 cycles since), at most 8 allowed
    ERROR cycle 16909 dfi0: refresh: REFA 109 cycles after the request of the write setting REFRESH_EN in
        cycle 16799, before the first one falls due a whole tREFI (1200) later

On all six patches the twelve runs pass in 7.6 s of the 40 s budget. Coverage is 99.799% of lines and
99.54% of branches, and the mutants check catches 30 of 30 (1 set aside) and 20 of 20 control mutants.
The default draw holds no mutant of the fix's lines, so other draws were run on the six-patch copy (``--only
mutants --seed N``). Seed 2 drew control mutant 105, ``refresh_ready[0]`` stuck at 1 in ``refresh_ready[side]
&& owed_any``, and the ``zeroing`` run caught it. Seeds 2 and 3 caught 22 and 24 of their 30 mutants of the
whole block, under the bar of 85%; every survivor lies in revision 0's logic (bank timers, queues, the AXI
ingress, a clock gate, the reset synchronizers, the write-access decode, the pick logic), which the locked
bench leaves as run 017 found on revision 0. They are listed weaknesses of the locked bench, and the default
draw, which sign-off judges, catches 30 of 30.

The RTL patch gives each subchannel ``refresh_go = refresh_ready && owed != 0`` for the command request, the
REFRESHES event and ``owed_down``, and leaves the state machine on ``refresh_ready``. The reference netlist
synthesized from all six patches has 62,743 cells (61,741 with the first three, 62,616 in revision 0), again
built differently all over the block.

Fit and change
--------------

``spare_fit.py`` found every net of the change by its function on each outline's final DEF and mapped it onto
22 spare cells: the 15 of the eager change and the REVISION read, and 7 of the fix (an inverter, a NAND2 and an
AND2 on each subchannel, and a second inverter on subchannel 1). On 8,192 vectors the next state of every
register behind a moved pin equals the reference's, among them ``owed_down`` and the refresh event flag of
each subchannel, which differ on 105 and 117 vectors before the change. The plan gives the groups and the
wire.

``eco_change.tcl`` then made the change on each final database. From the main outline's log::

    eco: dont_touch lifted on 22 cells: spare_11_flop_0 spare_11_and_0 spare_11_nand_0 ... spare_12_and_0
    eco: dont_touch lifted on 9 tie nets: spare_11_tie_low spare_11_tie_high spare_10_tie_high ...
    eco: 54 nets changed, 21 of them new
    eco: dont_touch put back on 9 tie nets: spare_11_tie_low spare_11_tie_high spare_10_tie_high ...
    eco: 0 tie nets feed no spare any more:

The short outline lifted and restored 10 tie nets and changed 55 nets, 21 of them new.

Proof before routing
--------------------

Sign-off's ``equiv`` and ``rtl`` ran on each outline's changed netlist before any routing (``make
eco-prove``, design review R26). ``equiv`` against the reference synthesized anew proved every point, so the
reference needed no help from revision 0's structure::

    PASS  equiv        6 of 6 items passed, 70 s
          registers: 11691 of 11691 registers' next states proved equal to the synthesised netlist
    PASS  rtl          7 of 7 items passed, 273 s
          note: not a full proof: 10 of 37449 compare points rest on 20000 random cycles
          (u_address_map.u_read_lane.stage_estimate[2], ...)

``rtl`` leaves 10 points (main) and 9 (short) to 64 random runs of 20,000 cycles, all in the address map's
``stage_estimate`` registers, which the change does not reach, against 7 on revision 0.

Routing
-------

``eco_route.tcl`` held the wiring of 74,767 nets (main) and 74,982 (short) as special wiring and routed the
changed nets. The short outline routed clean at once. In the main outline the first round left three
end-of-line violations on M2 between two changed nets at the pins of the register part's AO22 in group 11.
Neither another seed of the router nor swapping the AO22's two B inputs moved them, so the script freed the 21
held nets with wire on M1 to M3 within 0.5 um and routed them again with the changed ones::

    eco: round 1 routed 54 nets, the router reports 3 violations
    eco: round 1 frees 21 held nets with wire on M1 M2 M3 within 0.5 um of the violations: _001020_ ...
        scan_enable_leaf_48_out scan_enable_leaf_49_out
    eco: round 2 routed 75 nets, the router reports 0 violations

``splice_routes.py`` then found the other 74,864 nets (main) and 75,099 (short) equal to release 1.2's, entry
for entry. The new nets came out at 430.7 um (main) and 499.6 um (short) against fit estimates of 534.3 um and
624.1 um, because the router joins a net's loads as a tree (``make eco-wire-lengths``). The longest are the
request nets of the fix (82.4 um and 71.5 um in the main outline) and the eager driver's net (59.6 um).

Sign-off
--------

Each level ran whole with ``--record``, one at a time, since two side by side ran out of memory; the short
revision 1 level ran on the layouts rebuilt from an empty build folder (see "Not checked" below)::

    SIGNOFF PASS lpddr6_mc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lpddr6_mc_short: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lpddr6_mc_rev1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lpddr6_mc_short_rev1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Revision 0's figures came out as in run 016, and ``runs/signoff.csv`` gained the rows of both revision 1
levels. The ``[frozen]`` check of the main outline::

    ports pass 0 changes            clock_tree pass 0 changes     placement pass 0 changes
    base_layers pass 0 changes      pins pass 0 changes           pin_order pass 0 changes
    outline pass 0 changes          layer/M8, M9, V7, V8, V9 pass 0 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 75

Sign-off counts all 75 nets that the ECO routed (54 changed and 21 held nets routed anew), against 55 in the
short outline. ``equiv`` proves the routed netlist equal to the reference at every register, and ``rtl``
leaves the same 10 points to random runs as before routing.

.. list-table:: Before and after, sign-off of each level
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Figure
     - Main, rev 0
     - Main, rev 1
     - Short, rev 0
     - Short, rev 1
   * - setup slack, func, SS (ps)
     - 35.8
     - 34.7
     - 41.4
     - 41.4
   * - hold slack, FF (ps)
     - 2.9
     - 2.8
     - 2.8
     - 2.8
   * - port register skew (ps)
     - 22.4
     - 22.4
     - 19.5
     - 19.4
   * - clock slew at registers, TT (ps)
     - 25.1
     - 25.1
     - 27.3
     - 27.3
   * - static IR drop
     - 1.61%
     - 1.61%
     - 1.78%
     - 1.78%
   * - power on the workload (mW)
     - 89.30
     - 89.305
     - 89.35
     - 89.35
   * - SLVT share, final DEF
     - 1.4%
     - 1.4%
     - 1.6%
     - 1.6%
   * - router and DRC violations
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - spare cells used, of 512
     - 0
     - 22
     - 0
     - 22

The main outline's worst setup path is the same as release 1.2's (``axi_rready`` to
``u_read_datapath.waiting_lines[4]``) with 1.1 ps less. No changed or rerouted net lies on it; the
difference comes from the extraction around the new wires and was not traced further. The new paths keep at
least 212.7 ps of setup and 28.6 ps of hold in the main outline and 150.4 ps and 23.1 ps in the short one
(``make eco-timing``, sign-off's extraction read into the router's timer, one corner per session). The worst
setup through a used spare is the REVISION read's NAND2 in the short outline, whose group stands 36 um from
the sample register; the worst hold is the used flop's own scan link.

Masks
-----

``mask_diff.py`` found the 161,605 cell instances (vias aside) in the same places and the 218 cells below the
top drawn alike in both outlines. The main outline's layer table, top cell wiring only::

    layer name            top shapes before    after  removed    added  mask
     19/0   M1 drawing                 1075     1075       68       85  changed
     20/0   M2 drawing               370577   370621      149      186  changed
     50/0   M5 drawing               108884   109076       41      140  changed
     70/0   M7 drawing                15595    15605        6       14  changed
    mask-diff: masks changed: M1 drawing, M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing,
        M4 drawing, V4 drawing, M5 drawing, V5 drawing, M6 drawing, V6 drawing, M7 drawing

Revision 1 needs 13 masks in both outlines: M1 to M7 and V1 to V6. M1 changes only through the M1 pads of the
new ``VIA12`` cells. The power grid comparison (``scripts/power_grid.py``) found all 45,191 (main) and 42,483
(short) shapes of the supply wiring equal.

DRC windows
-----------

Sign-off's DRC runs the deck on 60 of each die's 296 windows of about 10 um, drawn at random, and every draw
below found no violation. ``make eco-drc-windows`` reads from each draw's report which windows it checked, and
lists the windows that the changed and rerouted nets cross (with a halo of 0.75 um for vias at an edge) that
no draw has checked. Each further draw (``signoff run ... --only drc --seed N``) took about 20 minutes beside
other runs.

============ ==================================== ===================== =====================
Outline      Draws                                Crossed windows       Checked by the draws
============ ==================================== ===================== =====================
main         default, seeds 1 to 10               45                    32, 13 not
short        default, seeds 1 to 9                46                    29, 17 not
============ ==================================== ===================== =====================

The windows that stay unchecked, from ``make eco-drc-windows``::

    main outline
    unchecked window x 9.9 to 19.9 um, y 38.7 to 48.4 um: 10 nets, _008022_, _008023_, _015625_, _025771_ and more
    unchecked window x 9.9 to 19.9 um, y 48.4 to 58.1 um: 4 nets, _025771_, _042256_, eco_r1_read_0, spare_10_tie_high
    unchecked window x 19.9 to 29.8 um, y 38.7 to 48.4 um: 3 nets, _008022_, _008023_, _015625_
    unchecked window x 29.8 to 39.8 um, y 38.7 to 48.4 um: 3 nets, _001145_, _008022_, _008023_
    unchecked window x 29.8 to 39.8 um, y 58.1 to 67.8 um: 1 nets, eco_r1_read_1
    unchecked window x 39.8 to 49.7 um, y 38.7 to 48.4 um: 4 nets, _001022_, _001030_, _001145_, _008022_
    unchecked window x 39.8 to 49.7 um, y 58.1 to 67.8 um: 1 nets, eco_r1_read_1
    unchecked window x 49.7 to 59.7 um, y 19.4 to 29.1 um: 5 nets, _020216_, _020231_, _020233_, _020234_ and more
    unchecked window x 49.7 to 59.7 um, y 29.1 to 38.7 um: 7 nets, _020126_, _020216_, _020231_, _020233_ and more
    unchecked window x 49.7 to 59.7 um, y 38.7 to 48.4 um: 32 nets, _001020_, _001022_, _001023_, _001026_ and more
    unchecked window x 59.7 to 69.6 um, y 38.7 to 48.4 um: 4 nets, _001022_, _001030_, _001090_, scan_enable_leaf_48_out
    unchecked window x 69.6 to 79.6 um, y 38.7 to 48.4 um: 1 nets, _001090_
    unchecked window x 79.6 to 89.5 um, y 29.1 to 38.7 um: 1 nets, spare_12_tie_low
    short outline
    unchecked window x 0.0 to 9.9 um, y 18.2 to 27.2 um: 1 nets, _001145_
    unchecked window x 0.0 to 9.9 um, y 36.3 to 45.4 um: 1 nets, _001145_
    unchecked window x 0.0 to 9.9 um, y 45.4 to 54.5 um: 1 nets, _001145_
    unchecked window x 9.9 to 19.9 um, y 27.2 to 36.3 um: 2 nets, _042256_, eco_r1_read_0
    unchecked window x 9.9 to 19.9 um, y 36.3 to 45.4 um: 5 nets, _016161_, _042256_, eco_r1_read_0, eco_r1_read_1 and more
    unchecked window x 9.9 to 19.9 um, y 45.4 to 54.5 um: 13 nets, _001145_, _016161_, _025880_, _042256_ and more
    unchecked window x 9.9 to 19.9 um, y 54.5 to 63.6 um: 8 nets, _025880_, _042259_, eco_r1_eager, eco_r1_read_1 and more
    unchecked window x 19.9 to 29.8 um, y 18.2 to 27.2 um: 2 nets, _025771_, net8518
    unchecked window x 19.9 to 29.8 um, y 27.2 to 36.3 um: 2 nets, _016161_, net8518
    unchecked window x 19.9 to 29.8 um, y 36.3 to 45.4 um: 3 nets, _016161_, _025880_, net8518
    unchecked window x 19.9 to 29.8 um, y 54.5 to 63.6 um: 2 nets, _042259_, spare_20_tie_low
    unchecked window x 29.8 to 39.8 um, y 54.5 to 63.6 um: 1 nets, _042259_
    unchecked window x 49.7 to 59.7 um, y 36.3 to 45.4 um: 3 nets, eco_r1_down_1, eco_r1_urgent_0, net8518
    unchecked window x 59.7 to 69.6 um, y 36.3 to 45.4 um: 2 nets, eco_r1_down_1, eco_r1_urgent_0
    unchecked window x 59.7 to 69.6 um, y 45.4 to 54.5 um: 4 nets, _010589_, _037867_, eco_r1_down_0, eco_r1_eager_far
    unchecked window x 69.6 to 79.6 um, y 36.3 to 45.4 um: 3 nets, _037867_, eco_r1_down_1, eco_r1_urgent_0
    unchecked window x 79.6 to 89.5 um, y 27.2 to 36.3 um: 4 nets, _010585_, _037867_, _043778_, eco_r1_urgent_1

The draws follow no window, so the last few windows take many more draws; the router's own check of the
final database, which sign-off's ``routing`` check reads, found no violation on either outline.

Eager refresh under the sustained workload
------------------------------------------

The workload run was repeated on revision 1's main layout with CTRL written to 3 right after start-up, in a
scratch copy of the six-patch bench with that one write added (not committed), and sign-off's power check
(``--only power``) read the activity of each. With the bit clear the workload sustained 18.436 bytes a cycle
in 30,494 cycles at 89.305 mW; with it set, 18.821 bytes a cycle in 29,869 cycles at 89.32 mW. The
integration notes give the table.

Not checked
-----------

* The first three sign-off runs above read the layouts of run 016's build and revision 1 built on them,
  whose files the start manifest holds. The start check stopped ``make eco`` on a copy of the main DEF with one line added. Later,
  from an empty build folder, ``make final``, ``make revision-1 revision-1-synth`` and ``make
  eco`` rebuilt both outlines of revision 0 from committed files, the start check found each final DEF and
  netlist equal to the manifest (``ab1324da560d9603`` and ``668f11092253009a`` main, ``8a74236e190f9a80`` and
  ``c275efa404c08a8e`` short, the first 16 digits), and the ECO repeated every count above: 54 and 55 nets
  changed, 21 held nets freed in the main outline's second round, 74,864 and 75,099 other nets equal to
  release 1.2. The short level's recording run and the DRC draws below read that build.
* The bench's weaknesses that its patch lists: the lone-clear case depends on the register port's latency
  (margins of 14 to 30 cycles); only dfi0's PREA is aimed; the REFRESHES check catches only a REFA counted but
  not sent; a clear with eager refresh set, a clear at the default timing and a reset in such a sequence are
  not run.
* The interface lets a REFA go out in the very cycle that a clear takes effect; the model leaves it out. The
  bench counts a clear as complete only at ``reg_ack``, so it does not judge that cycle.
* The scan content of the chains with the used flop changes, and the patterns were not generated again.
