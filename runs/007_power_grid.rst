Run 007: power grid for static IR drop
======================================

The main outline was taken from the floorplan to the GDS twice on one netlist (sha256 ``1889710f8e77...``,
synthesized at 07:07 from the RTL of the working tree on commit e1a9588), first on the grid of run 006 and
then on the new grid. Each layout then went through the sign-off checks ``power`` and ``ir``, fed at the bump
sites of ``scripts/bump_sites.py`` as ``power.sources``. The grid of run 006 missed the 2.5% limit on both
rails by a factor of four to five, and the new grid meets it with about a third to spare.

Cause
-----

The workload draws 89.3 mW at the typical corner, and 76.3 mW of it is in the macros. Each fakeregfile takes
4.9 mW from the clock pin energy of its Liberty view plus the 1.5 mW of the limits, so a 32x46 macro draws 6.4
mW on 102 um2. The worst pins were those of the macros, and the cells beside the write and read buffers read
30 to 38 mV, against 6 to 10 mV in the control zone. The segment currents of ``ir/VDD.current.csv`` showed
where the drop came from. Over a 32x46 macro the core grid has one VDD strap on M6 and none on M7, so the M8
stripe above it has no way down. The read queue payload pushed 3.6 mA through a single M5 to M6 via of two
cuts (11.8 ohm each) and 5.75 mA along one 0.288 um M6 strap. The M8 and M9 mesh every 21.6 um put one M9
stripe under each pad, which carried up to 21 mA away from one feed point.

The flow's own final report, which gave 10.3% in run 006, is fed at the tool's default bump pattern and not at
every strap. It now reads 2.62% on VDD and 2.47% on VSS at the slow corner.

Fix
---

Each macro now has M6 straps every 2.16 um and M7 straps every 4.32 um above its M5 straps, with vias from M7
to the mesh. The mesh pairs every 5.4 um (1.6 um wide, 1.1 um apart), so that at least three M8 stripes of
each net cross every macro and a 16 um pad covers three M9 stripes of its net. The M8 and M9 vias keep the cut
pitch of 0.114 um and the M6 to M7 vias that of 0.078 um, in the macro grid too. M7 straps stay at 0.544 um,
the widest of the layer's width table.

The bump sites keep one row along the middle at a pitch of 21.6 um with 16 um pads, now centred on the block
and between a VDD and a VSS stripe. The rails alternate from each end inwards, so that both rails have a bump
among the last two sites at either end. Before, the nearest VSS bump stood 37 um from the east edge, beside
the two eastern return buffers. The script places each bump on the pitch and feeds it on every stripe of its
net under the pad, and stops if a pad covers none.

The grids were compared first on the floorplan, with the static analysis that the flow's final report runs,
the macros at the sign-off powers above and 13 mW of logic spread over the taps. This reads about a quarter
higher than sign-off (87 mV against 70.2 mV on the grid of run 006).

=============================== ============ ============
Floorplan analysis               VDD (%)      VSS (%)
=============================== ============ ============
grid of run 006                  12.46        12.30
macro grid only                  8.72         7.93
mesh every 5.4 um only           9.59         9.03
both                             2.00         1.66
=============================== ============ ============

On an intermediate grid two rows of bumps at a pitch of 43.2 um, with the same count, read 2.72% and 3.11%
against 2.29% and 2.90% for the one middle row, because the macros stand in the middle band.

Before and after
----------------

=================================== ==================== ====================
Figure                              Grid of run 006      Grid of run 007
=================================== ==================== ====================
sign-off power (mW)                 89.33                89.36
sign-off drop, VDD                  10.03% (70.2 mV)     1.59% (11.2 mV)
sign-off drop, VSS                  13.78% (96.4 mV)     1.64% (11.5 mV)
feed points, VDD and VSS            27 and 24            72 and 81
flow's own drop, VDD and VSS (SS)   10.36% and 9.42%     2.62% and 2.47%
largest V5 via current (mA)         3.60                 0.78
largest M6 current (mA)             5.75                 1.17
largest M9 current (mA)             21.0                 2.46
first global route overflow         285 tracks on 269    178 tracks on 170
                                    edges                edges
router violations                   0                    0
signal wire length (um)             676,197              687,428
=================================== ==================== ====================

No global route edge was short of tracks in either run. The "before" column is fed at the bump sites of run
006, three points on one M9 stripe per bump. Between the two layouts the flow gained a timing ECO stage after
fill, so their final slack figures are not compared here.

Report lines
------------

::

    PASS  ir           2 of 2 items passed, 1109 s
        note: static, with ideal supplies: VDD at the 72 points of power.sources; VSS at the 81 points of power.sources
    drop/VDD pass 1.5943 % (at most 2.5), 11.2 mV at u_write_queue.u_payload.u_macro (84.958, 25.824)
    drop/VSS pass 1.636 % (at most 2.5), 11.5 mV at macro_clock9555 (50.868, 43.2)
    fail drop/VSS: 13.778 % (at most 2.5), 96.4 mV at u_read_datapath.u_return_buffer_3.u_macro (360.202, 31.2)
                                                      (grid of run 006)
    PASS  grid         7 of 7 items passed, 95 s
    PASS  routing      6 of 6 items passed, 341 s
    setup/func/SS pass 0.046616 ns (at least 0), axi_rready to u_read_datapath.waiting_lines[5]$_SDFF_PP0_/D
    hold/func/FF pass 0.00448 ns (at least 0), reg_wdata[2] to u_register_port.hold_wdata[2]$_DFFE_PP_/D
    fail output_setup/func/SS: -2.7733 ns (at least 0), rst_n to reg_ack; 1 of 697 endpoints miss

Not checked
-----------

The slack check failed on one path, from ``rst_n`` through an AND3 to ``reg_ack``, which the netlist of 07:07
still has and the grid does not touch. It holds a 1.125 ns maximum delay against the 3.5 ns output delay of
``reg_ack``. The short outline was taken only through its floorplan, where the same analysis read 2.00% and
1.64%, and its sources in ``signoff/lpddr6_mc_short.toml`` come from the DEF of that floorplan. The sign-off
``drc`` check was not run, so the cut spacing of the new M6 to M7 and M7 to M8 vias over the macros is judged
only by the router's checker. Current density was not judged, since ASAP7 gives no limit.

Picture
-------

``runs/images/007_main_routed.png`` shows the routed main outline on the new grid, drawn from the layout of
this run.
