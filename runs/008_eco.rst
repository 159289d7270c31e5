Run 008: timing ECO on the routed layout
========================================

The main outline was built to GDS twice from the netlist synthesized from the RTL of commit e1a9588 (sha256
``1889710f8e77...``), on the layout scripts of that commit: once as they stand, and once with the new ECO
stage between the fill and the final report. The first build met setup by 27.2 ps at the slow corner, but its
final report read hold at -7.5 ps at the fast corner, and sign-off failed ``hold/func/FF`` by 0.7 ps on three
input port paths (``axi_awaddr[19]``, ``[18]`` and ``[14]`` into ``u_axi_ingress.aw_port_address``).

Hold is repaired at the global route to a margin of 5 ps on the global route's parasitics. The detailed route
then moves the wires of the short port paths, and on the extracted layout these end a few picoseconds short.
The repair before routing can't see that change, so the last misses are now mended after routing.

The ECO stage reads the filled layout (``5_3_fillcell.odb``, which is kept), extracts it with the platform's
RC rules and times hold at the fast corner and setup at the slow one. Every endpoint under the hold margin of
the earlier repairs (5 ps) gets BUFx2 cells in front of its pin until it meets the margin on the timer's
estimate, and setup misses below 0 go to ``repair_timing -setup``. Only the new and changed cells are
legalized, with all others locked, and the wires of their nets are removed and routed again incrementally. The
rows are filled again, the layout is extracted and timed once more, and the stage repeats this for up to three
rounds. It stops with an error when the router leaves a violation or when hold or setup still misses after the
last round, and when nothing misses it copies the database through unchanged. Its result is ``5_route.odb``,
which the final report and the GDS read.

``repair_timing -hold`` was tried first in place of the BUFx2 cells. It added 1,195 buffers and resized 25
cells for the seven endpoints, because it also pads endpoints that already meet the margin, and 2,432 nets
had to be routed again. The layout still routed clean and held +7.5 ps, but buffers in front of the endpoints
alone gave the same result with 8 cells.

Before and after
----------------

================================== ============== ==============
Figure                             Without ECO    With ECO
================================== ============== ==============
setup WNS, final, slow (ps)        +27.2          +27.2
hold WNS, final, fast (ps)         -7.5           +5.1
hold TNS, final, fast (ps)         -8.7           0
endpoints under 5 ps of hold       7              0
sign-off setup WNS, func SS (ps)   +54.6          +54.6
sign-off hold WNS, func FF (ps)    -0.7           +4.6
sign-off hold WNS, func SS (ps)    +11.2          +18.5
sign-off hold WNS, shift FF (ps)   +5.6           +5.6
sign-off hold misses, func FF      3 of 24,178    0
cells (without taps and fill)      75,340         75,348
cell area (um2)                    10,569.0       10,569.6
router violations                  0              0
sign-off slack                     fail           pass
routing, electrical, placement     pass           pass
================================== ============== ==============

The ECO added 8 cells (two in front of ``aw_port_address[19]``), routed 15 nets again in one round and left
no router violation and no antenna violation. It took 12 s after loading the design, on 8 threads, with
other work on the machine.

Report lines
------------

::

    eco: routed layout setup WNS 27.2 ps at slow, hold WNS -7.5 ps at fast
    eco: hold slack -7.5 ps at u_axi_ingress.aw_port_address[19]$_DFF_P_/D
    eco: round 1, 7 endpoints under the hold margin and 0 under the setup margin
    eco: 2 BUFx2_ASAP7_75t_L in front of u_axi_ingress.aw_port_address[19]$_DFF_P_/D, 12.4 ps before routing
    eco: 8 cells added, resized or moved
    eco: 15 nets to route again
    eco: 0 violations left by the router, 0 antenna violations
    eco: round 1 setup WNS 27.2 ps at slow, hold WNS 5.1 ps at fast
    report: 6_final setup WNS 27.2 ps, TNS 0.0 ps at slow; hold WNS 5.1 ps, TNS 0.0 ps at fast

    FAIL  slack        41 of 42 items passed, 495 s
            fail hold/func/FF: -0.000699 ns (at least 0), axi_awaddr[19] to u_axi_ingress.aw_port_address[19]$_DFF_P_/D; 3 of 24178 endpoints miss, by 0.001154 ns in all
    PASS  slack        42 of 42 items passed, 325 s
    hold/func/FF pass 0.004635 ns (at least 0), reg_wdata[5] to u_register_port.hold_wdata[5]$_DFFE_PP_/D
    PASS  routing      6 of 6 items passed, 351 s

The flow's extracted hold figure lay 6.8 ps below sign-off's before the ECO, on the same endpoint, and 0.5 ps
above it afterwards, on another one. The stage's margin of 5 ps covers that spread on this layout.

A second build with an uncommitted change to the supply grid (an M8 and M9 mesh at a 5.4 um pitch) routed to
-1.5 ps of hold at the fast corner with 11 endpoints under the margin. The ECO added 11 cells, routed 26 nets
again and ended at +5.0 ps of hold and +35.0 ps of setup, with no router violation. Alone, the stage took
11.5 s of wall time at a peak of 1.5 GB, and a second run wrote a byte-identical database. Sign-off passed
slack on that build (hold +4.5 ps at FF, setup +46.6 ps at SS) and routing, but failed ``slew/func/SS`` and
``slew/shift/SS`` on 8 pins, worst ``rebuffer2844/A`` at 337 ps against 320. The same pins are over the limit
in the extracted layout before the ECO, and the stage does not repair slew.

Checks of the stage
-------------------

Each case ran on a copy of the routed layout of the first build:

- Run on its own result, the stage printed that hold and setup meet their margins everywhere and wrote a
  database identical to its input.
- With the setup uncertainty raised from 34 to 74 ps, setup missed by 12.8 ps. The stage resized one cell,
  added the 8 hold cells and ended at +1.1 ps of setup and +5.1 ps of hold.
- With a hold margin of 15 ps (2,989 cells in one round) and the router told to stop at once, 6,891 violations
  were left, and the stage failed with exit status 2.
- With a minimum delay of 500 ps set on the ``axi_awaddr[19]`` path, four cells a round took hold from -468.5
  to -387.9 ps in three rounds, and the stage failed because timing still missed.

Not checked
-----------

Sign-off ran only slack, routing, placement and electrical. DRC, LVS, antenna, clocks, power, IR drop and the
logic checks were not run on the ECO's layout, and the routed netlist with the new cells was not compared with
the RTL. The router's stop on pins without access, seen elsewhere on ECOs of this kit, did not occur here, and
the stage has no recovery for it. The setup repair of the stage has only run on the test with the raised
uncertainty. The short outline was not built with the stage.

No picture was kept for this run: the ECO moved or added under 20 cells, and its layout folder was rebuilt by
later runs. Run 010 has the pictures of the routed outlines with the ECO stage in the flow.
