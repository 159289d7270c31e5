Run 011: the short outline cut by the full 6%, and the delivered netlists checked
=================================================================================

Run 010 gave SIGNOFF PASS on both levels, but its short die was 72.900 um tall. The specification removes 6% of
the outline's height at the north edge, 0.06 x 77.490 = 4.649 um, so the short die may be at most 72.840 um
tall. The outline script rounded 17.2 rows to the nearest whole row, 17, and removed 4.59 um (5.92%), and the
floorplan check rounded the same way, so both passed a die that the cache slice to the north would overlap by
60 nm. The outline was also derived from the cell area of whatever netlist the flow read, so any later netlist
would have moved the die, the pins and the macro band.

Changes
-------

* The main die (367.956 x 77.490 um) and core (365.796 x 73.17 um) now stand as numbers in the floorplan
  settings. The short outline is derived from the main die: the share of 6% is rounded up to whole rows, 18
  rows or 4.86 um (6.27%), which leaves a die of 367.956 x 72.630 um and a core of 253 rows. The floorplan
  stage prints the starting utilization that results and stops above 50.5% (main) or 56% (short).
* The floorplan check compares the main die and core with the settings, and on the short outline derives the
  removed height from the main outline's DEF and fails below 6%. On the short DEF of run 010 it fails::

      check_floorplan: outline: FAIL (die 367.956 x 72.900 um, 4.590 um or 5.92% of the main die's 77.490 um removed, 17 rows)
      check_floorplan:     4.590 um (5.92%) of the main die's height is removed, less than 6% (4.649 um)
      7 passed, 1 failed

* The IR feed points of both levels were written again from the new placed layouts. The short level's bump row
  moved from y 36.18 to y 36.315, the centre of its M9 stripes (it sat 0.625 um off centre on run 010's die),
  and the main level's from y 38.475 to y 38.745, its centre.
* ``make signoff`` now also runs the scan shift simulation through all 16 chains and the SLVT share on each
  outline's final netlist and DEF (``make checks-final``), and the hold buffer report below. The final netlist
  drives ten ``scan_out`` ports through output buffers, which the chain trace did not follow at first; it now
  takes every output port as a load of its net, and only ``scan_out`` ports end a scan link.

The main outline's layout is byte for byte the one of run 010, since its die, netlist and scripts are the same.
Its figures below moved only where the feed points did.

Results
-------

The layouts were built from commit c6ab1b1 and signed off with the configurations of commit 88a95ed, which
changed nothing that the layout reads.

================================ ======================= ======================= ======================= ==================
Figure                           Main                    Short, run 010          Short, run 011          Limit
================================ ======================= ======================= ======================= ==================
die height (um)                  77.490                  72.900                  72.630                  72.840 short
height removed                                           4.59 um, 5.92%          4.86 um, 6.27%          at least 6%
die area (um2)                   28,513                  26,824                  26,725                  28,520
starting utilization             49.99%                  53.34%                  53.55%                  50%, 56% at most
placed utilization               52.47%                  55.99%                  56.29%                  
setup WNS, global route (ps)     +11.6                   +26.0                   +24.1                   
setup WNS, final report (ps)     +18.0                   +24.8                   +29.6                   
ECO delay cells                  14                      8                       11                      
sign-off setup, func SS (ps)     +23.0                   +50.5                   +35.7                   0
sign-off hold, func FF (ps)      +4.4                    +4.6                    +4.6                    0
port registers from the mean     27.4 ps (SS)            17.7 ps (SS)            21.4 ps (SS)            56.25 ps
clock slew, TT (ps)              26.0                    25.4                    26.1                    60
IR drop, VDD                     1.59%                   1.79%                   1.78%                   2.5%
IR drop, VSS                     1.61%                   1.46%                   1.43%                   2.5%
power on the workload (mW)       89.2                    89.4                    89.5                    
SLVT share, final DEF            1.5%                                            1.6%                    25%
router and DRC violations        0 and 0                 0 and 0                 0 and 0                 none
verdict                          SIGNOFF PASS            SIGNOFF PASS            SIGNOFF PASS            
================================ ======================= ======================= ======================= ==================

The main outline's IR figures were 1.59% (VDD) and 1.62% (VSS) in run 010, with the feed points 0.27 um off
centre. The short outline's setup slack fell by 15 ps with the extra row, on the same path as before (the
address map's write lane), and stays 36 ps clear.

Report lines of the main level::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
        port_skew/func/SS/clk 0.027447 ns (at most 0.05625), 0 of 1816 port registers over
    PASS  ir           2 of 2 items passed
        drop/VDD 1.5897 % (at most 2.5), 11.1 mV at u_write_queue.u_payload.u_macro (84.904, 25.824)
        drop/VSS 1.6057 % (at most 2.5), 11.2 mV at u_write_queue.u_payload.u_macro (84.904, 25.056)
    PASS  goals        4 of 4 items passed
        die_area_um2 28513 (at most 28520)
    PASS  record       22 of 22 items passed
    SIGNOFF PASS lpddr6_mc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Report lines of the short level::

    PASS  placement    4 of 4 items passed
    PASS  slack        36 of 36 items passed
        setup/func/SS 0.035721 ns (at least 0), u_axi_ingress.done_address[16]$_DFF_P_/QN to u_address_map.u_write_lane.stage_estimate[12]$_DFF_P_/D
        hold/func/FF 0.004611 ns (at least 0), reg_wdata[25] to u_register_port.hold_wdata[25]$_DFFE_PP_/D
    PASS  clocks       16 of 16 items passed
        port_skew/func/SS/clk 0.02143 ns (at most 0.05625), 0 of 1816 port registers over
    PASS  ir           2 of 2 items passed
        drop/VDD 1.7819 % (at most 2.5), 12.5 mV at u_read_datapath.u_return_buffer_3.u_macro (361.606, 31.2)
        drop/VSS 1.4276 % (at most 2.5), 9.99 mV at macro_clock9006 (50.814, 43.2)
    PASS  goals        4 of 4 items passed
        die_area_um2 26725 (at most 28520)
    PASS  record       22 of 22 items passed
    SIGNOFF PASS lpddr6_mc_short: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each whole run took 35 minutes, the two side by side. The short level's record check passed, since every
figure lay within 2% of run 010's, and its placement, slack, routing and power figures were then recorded in
``runs/signoff.csv`` by a run of those checks with ``--record``.

Delivered netlists
------------------

``make checks-final`` on each outline's final netlist and DEF:

======================================= ======================= =======================
Check                                   Main                    Short
======================================= ======================= =======================
scan shift, 16 chains                   pass                    pass
chains 0 to 6 and 8 to 13 (clk)         771 flops, inverting    771 flops, inverting
chains 7 and 14 (clk)                   770 flops               770 flops
chain 15 (reg_clk)                      80 flops                80 flops
SLVT share of the final DEF             1.5% (1,190 cells)      1.6% (1,249 cells)
======================================= ======================= =======================

The chain lengths and flop orders equal the ones traced from each outline's placed DEF. The short outline's
chains are stitched from its own placement, so their order differs from the main one's. With the test enable
of one clock gate tied low (the check's bad input), the check on the short outline's final netlist fails as it
must (chains 7 to 12 never reach their outputs). The SLVT share is 8.8% after placement and falls to 1.2% in the
setup repair after the clock tree, which sizes every cell together for slack and area and changed the
threshold of 9,948 cells on the main outline.

Hold buffers by class
---------------------

``make hold-classes`` counts the hold buffers (the repairs name them ``hold`` and ``eco_hold``) on each final
database and follows each chain of them to its start and its ends. A chain that starts at an input port counts
as port inputs, whatever it enters; otherwise a chain that ends at a scan input counts as scan links, one that
ends at a macro pin as macro inputs, and the rest as other. The worst hold slack before repair was found by
removing every hold buffer in a copy of the final database and timing the design again, with the routed nets
keeping their extraction and the nets that the removal joined estimated from placement. The sizing and setup
repairs made after the hold repair stay in place, so the figures before repair are close to, not equal to, the
ones that the repair saw. The flow's own report before repair, with every net estimated, read a hold WNS of
-40.8 ps (main) and -39.6 ps (short) at the fast corner.

Main outline (5,767 hold buffers among 77,192 cells, 7.5%)::

    class                      port     scan    macro    other    total
    buffers                    2105     3129      343      190     5767
    area (um2)                173.0    204.1     22.1     14.3    413.6
    chain ends                  927     2590      342      124     3983
    worst before repair, slow  -49.5     -8.3    +55.1     +0.2    -49.5   ps
    worst before repair, fast  -37.3    -26.0     -0.2    -15.8    -37.3   ps
    ends under 0 ps at fast     907      645        1       30

Short outline (5,496 hold buffers among 77,612 cells, 7.1%)::

    class                      port     scan    macro    other    total
    buffers                    1837     3221      210      228     5496
    area (um2)                150.3    209.9     12.2     17.4    389.8
    chain ends                  881     2824      210      169     4084
    worst before repair, slow  -55.8    -10.8    +38.5     -1.1    -55.8   ps
    worst before repair, fast  -37.7    -23.4     -0.8     -9.8    -37.7   ps
    ends under 0 ps at fast     863      519        3       15

Nearly every port input needs its buffers, since the constraints give the outside a minimum delay of 0. Of the
scan links, only about a quarter of the ends are under 0 ps without their buffers, and about 1,200 to 1,600
have 5 ps or more, so part of the scan buffering is margin that the final layout does not need. The macro inputs
carry 210 to 343 buffers for at most 3 ends under 0 ps. These figures are for area recovery after the release;
the flow is unchanged.

Not run or not checked
----------------------

* The DRC deck ran on 60 of each die's 296 windows, and 62,321 (main) and 60,738 (short) markers in the rules
  that stock blocks break too are not judged by the command.
* The figures through the SRAMs rest on typical-only views and are estimates.
* The hold figures before repair are from the method above, not from a database saved before the repair.
