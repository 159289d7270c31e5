Run 009: first whole sign-off of the main outline
==================================================

The main outline was built from a clean build folder on commit e1a9588 (synthesis, floorplan, placement,
clock tree, routing, fill and GDS in about four minutes) and the whole sign-off command ran on it, every check
of the level at every corner in both modes. It took 31 minutes. The run ended SIGNOFF FAIL with 25 checks
passed, three failed (structure, slack and record) and ir open on its pending row.

A note on the inputs: the synthesized netlist in the build folder was written again from a working copy of
the RTL 4 minutes into the run, while the checks that read it (gatesim and equiv) had not finished. The
layout checks and the checks on the RTL are of e1a9588. The gatesim and equiv results are therefore not
counted as a result of that commit, and the next whole run repeats them.

Results
-------

============= ======= ==============================================================================
Check         Result  Lines from the report
============= ======= ==============================================================================
bench         pass    16 of 16 items
coverage      pass    lines 99.80% (988 of 990), branches 99.54% (432 of 434)
mutants       pass    29 of 30 over all modules, 20 of 20 in control logic
size          pass    61,226 cells in synthesis
structure     fail    16 constant outputs (``dfi0_wrmeta``, ``dfi1_wrmeta``), 2 unread inputs
                      (``reg_addr[1:0]``), none listed under [[allow]]
crossings     pass    10 of 10
rtl, equiv    pass    compared with scan_en and scan_mode at 0
slack         fail    hold/func/FF -0.7 ps, ``axi_awaddr[19]`` to ``u_axi_ingress.aw_port_address[19]``,
                      3 of 24,178 endpoints; setup/func/SS +54.6 ps
clocks        pass    skew 26 ps, port registers within 14.4 ps of the mean, slew 25.8 ps
electrical    pass    13 of 13
placement     pass    utilization 54.9%, 75,340 placed cells
routing       pass    0 router violations, no open or short
drc           pass    0 violations; 39,860 markers in 13 rules that stock blocks break too are not judged;
                      the deck ran on 60 of the die's 296 windows
lvs           pass    by tracing the GDS's metal and vias to the cells' pins, since asap7 has no LVS deck
power         pass    89.3 mW on the workload at TT, 76.3 mW of it in the macros
ir            open    VDD 7.96% (55.7 mV) and VSS 7.39%, both at ``u_write_queue.u_payload.u_macro``,
                      fed at every M9 strap
record        error   ``runs/signoff.csv`` has no row for the level yet
============= ======= ==============================================================================

Causes and fixes
----------------

The two metadata write lanes are 0 by the protocol, since a data WR clears its mark under a mask and an MWR
sends the register on the data lanes, and the register port ignores the two low bits of its byte address.
Both are now listed under [[allow]] with those reasons.

The hold miss is on port inputs with no minimum outside delay. Hold was repaired at global route with a
margin of 5 ps, and the detailed routes moved the parasitics by up to 12 ps. An ECO stage on the routed
layout now extracts both corners and mends what falls under the margin (run 008).

The drop sits on the macros. Their Liberty views give each two-port macro about 4.8 mW of clock-pin energy,
which the analysis adds to the 1.5 mW that the specification states, and a 32x46 macro had a single M6 strap
over it with no M7 above. The grid over the macros and the M8 and M9 mesh were made denser (run 007).

The record check needs one whole run with ``--record``, which the release run makes.

Not checked here: the short outline, which went through routing on the same commit (setup +39.6 ps, hold
-5.5 ps at the flow's final report, 0 router violations) but not through sign-off.

No picture of this layout was kept, because the build folder was rebuilt from the next commits before one was
drawn. It differs from run 006 (``runs/images/006_main_routed.png``) only in its netlist, and run 010 has the
pictures of the layouts that followed.
