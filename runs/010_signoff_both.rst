Run 010: both outlines through routing and the whole sign-off
============================================================

Both outlines were built from one netlist, synthesized from the RTL of commit 1dcff9e (62,616 cells, 11,643
flops, 5.4% SLVT), with the grid of run 007 and the ECO stage of run 008, and each level then went through the
whole sign-off command. The layout scripts and constraints are those of commit c083163, which changed only
documents after 1dcff9e. Both levels gave SIGNOFF PASS, their first.

Before the last RTL change
--------------------------

The first build of this series took the RTL with synchronous reset assertion (commit 8d964b0) to GDS on both
outlines. The main outline met setup by 16.3 ps at global route and 22.6 ps after routing, and its whole
sign-off passed every check but one: the IR pending row, under which nothing failed any more (1.59% and 1.64%).
The short outline missed setup at global route by 24.4 ps, and the detailed route was held back, since the
flow only routes in detail within 2% of the period. Its four failing endpoints were bits of the shadow's image
register:

::

    u_metadata_shadow.write_operation[76]/QN   365.6   (select of the returned beat, fanout 10)
    rebuffer4507/Y                              614.3   (after three buffers to 128 selects)
    rebuffer14334/Y                            1207.5   (four inverters across the control zone)
    u_metadata_shadow.image_q[37]/D            1351.4
    slack                                       -24.4 ps at the slow corner

The aperture write's beats come back from the DFI write register in the write zone and enter the image
register at the east end of the control zone, about 200 um in one cycle behind a 128-bit select. The main
outline's placement happened to meet it, the short one did not. Each returned beat is now registered once on
its way (commit 1dcff9e), the image takes it a cycle later, and the macro write at the end of the window takes
the second beat straight from that register, so the shadow port's cycles did not move. The bench, the mutants
(30 of 30 and 20 of 20) and coverage passed on the new RTL before the layouts were built again.

Results
-------

================================ ======================= ======================= ==================
Figure                           Main                    Short                   Limit
================================ ======================= ======================= ==================
setup WNS, global route (ps)     +11.6                   +26.0                   
setup WNS, final report (ps)     +18.0                   +24.8                   
ECO delay cells                  14                      8                       
sign-off setup, func SS (ps)     +23.0                   +50.5                   0
sign-off hold, func FF (ps)      +4.4                    +4.6                    0
clock skew (ps)                  41                      35                      
port registers from the mean     27.4 ps (SS)            17.7 ps (SS)            56.25 ps
clock slew, TT (ps)              26.0                    25.4                    60
IR drop, worse rail              1.62% (VSS)             1.79% (VDD)             2.5%
power on the workload (mW)       89.2                    89.4                    
starting utilization             49.99%                  53.34%                  50%, 56% at most
placed utilization               52.47%                  55.99%                  
router violations                0                       0                       0
DRC violations judged            0                       0                       0
verdict                          SIGNOFF PASS            SIGNOFF PASS            
================================ ======================= ======================= ==================

The DRC deck ran on 60 of each die's 296 windows and found 62,321 markers in 13 rules (main) and 61,237 in 15
rules (short) that stock blocks break too, which the command does not judge. LVS traces the GDS's metal and vias to the cells' pins, since the
kit has no LVS deck, and the SRAMs are black boxes with their LEF pins. Every figure through an SRAM rests on
its typical-only view and is an estimate.

Report lines of the main level::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
        port_skew/func/SS/clk 0.027447 ns (at most 0.05625), 0 of 1816 port registers over
    PASS  ir           2 of 2 items passed
        drop/VDD 1.5851 % (at most 2.5), 11.1 mV at u_write_queue.u_payload.u_macro (84.904, 25.824)
        drop/VSS 1.6157 % (at most 2.5), 11.3 mV at macro_clock8881 (50.814, 43.2)
    PASS  coverage     lines 99.798 %, branches 99.539 %
    PASS  mutants      30 of 30 caught, 20 of 20 in control logic
    SIGNOFF PASS lpddr6_mc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Report lines of the short level::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
        drop/VDD 1.7866 % (at most 2.5), 12.5 mV at u_read_datapath.u_return_buffer_3.u_macro (361.606, 31.2)
        drop/VSS 1.4604 % (at most 2.5), 10.2 mV at macro_clock9295 (50.814, 43.2)
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS lpddr6_mc_short: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both runs were made with ``--record``, which wrote ``runs/signoff.csv``, so their record check is not
applicable; the next whole run compares its figures with that file.

Not checked here: the feed points of both levels were written from the layouts of run 007, whose bump row sat
0.27 um lower on a die 0.54 um shorter; the points still lie on the M9 stripes, which run north to south.

Release run
-----------

``make signoff`` then ran in a clean clone of commit 1cd8220 with an empty build folder. It rebuilt both
outlines from the RTL, wrote their views, ran the equivalence, floorplan, scan shift, reset, threshold share and
figure checks, and gave SIGNOFF PASS on both levels, this time with the record check comparing every figure
with ``runs/signoff.csv`` (22 of 22 items on each level). The figures were identical to the ones above. The
whole run took 74 minutes.

