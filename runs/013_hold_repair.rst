Run 013: hold repair by need
============================

Release 1.0 signs off both outlines, but its final databases carry 5,767 hold buffers (main) and 5,496
(short), 7.5% and 7.1% of the cells. ``make hold-classes`` on release 1.0's main database showed that most of
them were not needed by the routed layout: 343 buffers stood on 342 macro inputs of which one failed without
them, and 3,129 on scan links of which a quarter failed. This run finds where each class came from, fixes the
causes in the flow, and rebuilds both outlines from the commit that holds the fixes.

Where the buffers came from
---------------------------

The main outline's hold buffers were counted by class on the saved database of each stage of release 1.0,
with the classes of ``make hold-classes``.

======================================== ======== ======== ======== ======== ========
Stage and repair                         Port     Scan     Macro    Other    Total
======================================== ======== ======== ======== ======== ========
after the clock tree, placement estimate 1,512    2,422    341      90       4,365
global route, global-route estimate      +586     +701     +2       +99      +1,388
timing ECO after routing, extraction     +7       +6       0        +1       +14
final database                           2,105    3,129    343      190      5,767
======================================== ======== ======== ======== ======== ========

Every repair used a margin of 5 ps. The repair after the clock tree and the one at the global route ran in
the flow's own constraint set, in which ``scan_en`` and ``scan_mode`` are free, and the ECO read the same set.
The scan links are timed alike there and in both sign-off modes (release 1.0's worst hold in the ``shift`` mode
at the slow corner ends at a scan input), so the constraint set did not add buffers. The clock picture was
that of the tree at each stage. Between the tree and the routed layout the mean clock arrival at the
registers fell by 3 ps at the fast corner, and 98% of the registers moved by less than 6 ps against the mean
(at most 9 ps).

What the repairs saw
--------------------

The repair after the tree reported 2,491 ends under the margin but put buffers in front of 3,722. For each
end that carries a hold buffer in the final database, the hold slack at the fast corner that the repair saw
on the saved tree before repair (``4_cts_unrepaired.odb`` of a rebuild of release 1.0, placement estimates)
sorts them as follows::

    class  ends  before repair: under 0   0 to 5 ps   5 ps or more   over 60 ps or untimed
    port    927                    859         6             9                  53
    scan   2590                    664       800          1126                   0
    macro   342                     12        70           260                   0
    other   124                     26        10            26                  62

    port  median end u_axi_ingress.wbuf_data[43]/D from axi_wdata[43]: -30.9 ps before repair,
          HB3xp67 and HB2xp67, 24.3 ps routed with them
    scan  median end ...g_bank[15].marks_q[44]/SI from ...g_bank[12].marks_q[44]/QN: +4.3 ps before repair,
          HB1xp67, 17.6 ps routed with it
    macro median end u_shadow_ram.u_macro/wd_in[207] from image_q[207]/QN: +10.4 ps before repair,
          HB1xp67, 34.3 ps routed with it
    other median end u_read_datapath.image_entry[4]/D from operation_merge[5]/QN: +3.5 ps before repair,
          HB1xp67 and BUFx2, 27.7 ps routed with them

So 1,126 scan ends and 260 macro ends that already met the margin got delay cells. The same happened at the
global route, where 169 ends under the margin got 1,388 buffers. The layout tool's hold repair pads ends that
meet the margin narrowly unless it is told not to (``tools/README.rst`` names the option). On the same saved
tree and the same setup repair, the hold repair alone gave these counts:

=================================================== ======== ======== ======== ======== ========
Hold repair on release 1.0's tree                   Port     Scan     Macro    Other    Total
=================================================== ======== ======== ======== ======== ========
as in the flow, margin 5 ps                         1,511    2,421    338      91       4,361
margin -0.1 ps, which the tool's guide names        1,551    2,360    318      78       4,307
ends under the margin only, margin 5 ps             1,567    1,462    92       68       3,189
ends under the margin only, margin 0 ps             1,540    678      23       41       2,282
=================================================== ======== ======== ======== ======== ========

The parasitics were not the cause. On release 1.0's final netlist the placement estimate reads the hold slack
of the 8,258 ends within 20 ps of failing 0.0 ps above the extraction on average, and the global route's
estimate likewise; the plan gives the spread. The scan links were: 5,048 links joined flops on one clock leaf
and carried 2 hold buffers, while 6,527 links between leaves carried 3,141, because the launch and capture
clocks of such a link take separate paths and on-chip variation and skew act on both.

Fixes
-----

* Hold is repaired only at ends under the margin, after the tree and at the global route, with the kit's RVT
  delay cells. The margin of 5 ps stays and is now derived in the plan, from the largest amount by which the
  flow's extraction reads more hold slack than sign-off's (4.8 ps on release 1.0's main layout).
* Each scan chain is ordered again by clock net after the tree. Links between leaves fall from 6,565 to 2,000.
* Macro clock buffers take their tap by a cost that counts latency, wire and the macros already on a net, and
  a macro left under 15 ps of hold slack tries its next four taps, each timed. The first try of this run, a
  window moved 15 ps earlier, hung four return buffers on one leaf and clocked them later instead.
* The setup repair at the global route changes only cells of failing paths. By default it resized 5,653 cells
  (2,489 of them down) for 13 failing ends on one layout of this run, where 39 served. Release 1.0's resized
  9,896 cells for 34 failing ends.
* The ECO after routing takes the hold buffers off every chain that does not start at an input port and whose
  ends all keep more than the margin at both corners, times the joined nets on placement estimates and the
  rest on the extraction, and puts delay cells back in front of the ends that need them. On the main outline
  it took off 663 buffers and put back 402 cells; on the short one 575 and 369.
* The ECO reads the constraints again after each extraction, so the port budgets count from the routed mean
  clock arrival. The first sign-off check of this run's layouts failed hold at two port inputs by up to 2 ps
  (``hold/shift/FF: -0.002034 ns, scan_in[3] to u_write_datapath.phase_read_high[17]/SI``), because the
  register that the tree stage had taken as the mean sat 4 ps after the routed mean.
* A buffer is put beside an input port whose own wire still breaks a slew limit after the ECO's
  ``repair_design`` (one port, ``dfi1_rdmeta[5]``, in one try of the short outline).
* ``make hold-classes`` fails above 3,300 hold buffers, 1,200 on scan links or 20 on macro inputs. On release
  1.0's main database it fails::

      hold: total   5767 hold buffers, bound  3300
      hold: scan    3129 hold buffers, bound  1200
      hold: macro    343 hold buffers, bound    20
      Error: hold_classes.tcl, 444 hold: hold buffers over the plan's bounds: total 5767 over 3300, scan 3129 over 1200, macro 343 over 20

Results
-------

The layouts were built from commit d9f65a1 and signed off with the same configurations; the two commits
after it change only comments. Both levels give SIGNOFF PASS in a whole run with ``--record``, which renewed
``runs/signoff.csv`` (the two runs side by side took 49 minutes, beside a CI run).

=============================== =================== =================== =================== ===================
Figure                          Main, release 1.0   Main, run 013       Short, release 1.0  Short, run 013
=============================== =================== =================== =================== ===================
hold buffers                    5,767               1,540               5,496               1,396
on port inputs                  2,105               1,118               1,837               1,004
on scan links                   3,129               377                 3,221               359
on macro inputs                 343                 0                   210                 0
other                           190                 45                  228                 33
hold buffer area (um2)          413.6               120.2               389.8               110.9
placed cells                    77,192              72,769              77,612              73,258
cell area (um2)                 10,786.3            10,462.8            10,809.7            10,479.7
sign-off setup, func SS         +23.0 ps            +42.6 ps            +35.7 ps            +44.9 ps
sign-off hold, FF (worst mode)  +4.4 ps             +0.4 ps             +4.6 ps             +1.0 ps
port registers from the mean    27.4 ps (SS)        27.9 ps (SS)        21.4 ps (SS)        21.0 ps (SS)
clock slew, TT                  26.0 ps             26.8 ps             26.1 ps             24.9 ps
IR drop, VDD and VSS            1.59% and 1.61%     1.59% and 1.61%     1.78% and 1.43%     1.78% and 1.43%
SLVT share, final DEF           1.5%                1.6%                1.6%                1.6%
power on the workload           89.23 mW            88.95 mW            89.51 mW            89.34 mW
leakage on the workload         1.655 mW            1.654 mW            1.657 mW            1.655 mW
combinational power             4.23 mW             3.92 mW             4.16 mW             3.95 mW
router and DRC violations       0 and 0             0 and 0             0 and 0             0 and 0
=============================== =================== =================== =================== ===================

Setup gained 20 ps on the main outline and 9 ps on the short one, because fewer hold cells stand on paths
and the global route's setup repair no longer resizes cells off the failing paths. Hold slack at sign-off
fell to 0.4 and 1.0 ps: every repair now stops at the margin instead of padding past it, and the margin
covers the difference between the two extractions, so sign-off reads the worst ends just above zero. The
worst end of the main outline is a port input (``axi_awid[7]`` to ``u_axi_ingress.aw_port_id[7]``), that of
the short one a scan link. Power fell by 0.3 and 0.2 mW, all of it in the combinational logic, where the
removed buffers switched with their data. Leakage at the typical corner did not move, and the macros draw
76.2 mW of either figure.

Hold buffers by class in the final databases, from ``make hold-classes``::

    main outline (1,540 hold buffers among 72,769 cells, 2.12%)
    class                      port     scan    macro    other    total
    buffers                    1118      377        0       45     1540
    area (um2)                 93.5     23.3      0.0      3.4    120.2
    chain ends                  708      377        0       45     1130

    short outline (1,396 hold buffers among 73,258 cells, 1.91%)
    class                      port     scan    macro    other    total
    buffers                    1004      359        0       33     1396
    area (um2)                 87.0     21.8      0.0      2.1    110.9
    chain ends                  749      359        0       33     1141

Almost every buffer that stays is needed by the routed layout: without them, 436 of 452 port input D ends and
132 of 377 scan ends of the main outline fail at the fast corner, and 372 scan ends fall under the margin.

Report lines of the main level::

    PASS  slack        36 of 36 items passed
        hold/func/FF 0.000394 ns (at least 0), axi_awid[7] to u_axi_ingress.aw_port_id[7]$_DFF_P_/D
        hold/shift/FF 0.002415 ns (at least 0), u_write_datapath.wrdata[206]$_DFF_P_/QN to u_metadata_shadow.returned_beat[31]$_DFF_P_/SI
    PASS  clocks       16 of 16 items passed
        port_skew/func/SS/clk 0.027889 ns (at most 0.05625), 0 of 1816 port registers over
    PASS  goals        5 of 5 items passed
        power_mw 88.953 (at most 89.2)
    SIGNOFF PASS lpddr6_mc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Report lines of the short level::

    PASS  slack        36 of 36 items passed
        hold/func/FF 0.001007 ns (at least 0), u_read_datapath.g_capture[0].first_meta[3]$_DFF_P_/QN to u_metadata_shadow.returned_beat[62]$_DFF_P_/SI
    PASS  goals        5 of 5 items passed
        power_mw 89.335 (at most 89.5)
    SIGNOFF PASS lpddr6_mc_short: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make checks-final`` shifted all 16 chains of each final netlist (771, 770 and 80 flops, as before), and the
floorplan, scan, reset, threshold and equivalence checks of ``make signoff`` passed. The routed layouts are
pictured in ``images/013_main_routed.png`` and ``images/013_short_routed.png``.

Not checked in full
-------------------

The sign-off's RTL comparison of the final netlists is not a full proof. In this run, as in release 1.0,
12 (main) and 7 (short) of 37,399 compare points, all in ``u_address_map.u_read_lane.stage_estimate``,
rest on 64 random runs of 20,000 cycles, with no difference (release 1.0: 8 and 9). ``make equivalence`` proves the placed netlist equal to the RTL with its registers not paired one to
one, comparing 697 outputs and 1,773 macro input pins, so it has no compare point at those registers
themselves::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers
    free (not paired one to one), assuming inputs held at constants: scan_en=0; the golden powers up in
    whatever state serves; golden_x: dont_care (an x in the golden may be any value); control_rule: off
    (glitches on clocks and resets are not looked for); boxes, compared at their pins alone: 12; instances
    dropped: 0 in the golden, 3602 in the candidate

The figures of the margin's derivation were measured on release 1.0's main layout only. The estimates' spread
on this run's layouts was measured on the main outline (placement estimate 95% at +1.6 ps, 99% at +6.0 ps)
and not on the short one.
