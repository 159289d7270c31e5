Run 015: spare cells and port cells at their pins
=================================================

Release 1.1 (commit 9334282, run 014) has no spare cells in its base layers, and global placement left the
cells at some of its ports up to 139 um from their pins. This run adds 30 spare cell groups to both outlines,
stands every port cell beside its pin, and shares the scan walk between the chain stitching and the chain
order. The RTL stays at 1dcff9e, the constraints and the testbench are unchanged, and no timing exception is
added. The layouts were built from commit 1df76bc and signed off with ``make signoff`` and ``--record``,
which renewed ``runs/signoff.csv``.

Port cells
----------

``make port-cells`` gives the farthest port cell of each edge on a final DEF. On release 1.1's final DEFs it
fails::

    main  north: 700 pins, farthest 112.87 um at axi_bid[5] (output1544, BUFx2_ASAP7_75t_L), 58 over 20 um
          south: 657 pins, farthest 124.47 um at dfi0_wrdata[10] (output1860, BUFx3_ASAP7_75t_L), 40 over 20 um
          west: 111 pins, farthest 110.95 um at scan_out[3] (load_slew8699, BUFx2_ASAP7_75t_L), 72 over 20 um
          port-cells: FAIL farthest 124.47 um at dfi0_wrdata[10] (output1860), limit 20 um, 170 pins over the limit
    short north: 700 pins, farthest 121.36 um at axi_bresp[1] (output1548, BUFx2_ASAP7_75t_L), 49 over 20 um
          south: 657 pins, farthest 139.26 um at dfi0_wrdata[10] (output1860, BUFx3_ASAP7_75t_L), 52 over 20 um
          west: 111 pins, farthest 110.44 um at scan_out[4] (load_slew8821, BUFx2_ASAP7_75t_L), 16 over 20 um
          port-cells: FAIL farthest 139.26 um at dfi0_wrdata[10] (output1860), limit 20 um, 117 pins over the limit

The far cells were placed there at global placement, not by a repair. On release 1.1's placed DEF of the main
outline, ``output1860`` already stood 123.08 um from ``dfi0_wrdata[10]``, and the stages after it moved it
by about 1 um. The flow buffers each port before global placement, and a port buffer joins a fixed pin to its
logic by two wires whose summed length is the same wherever the buffer stands between them, so the placer put
the buffers wherever density and timing pushed them. The scan ports had no buffers at all: placement found
them unconnected, the stitch later joined ``scan_in`` to a chain's first flop and ``scan_out`` to its last, up
to 110 um away, and the repairs then put hold cells (15 on the west edge) or slew buffers (``load_slew``) on
those port wires.

The flow now moves each port's cell to the row beside its pin right after global placement, and detailed
placement legalizes it there. The chain stitch puts a buffer at each scan port, and a port cell that the
hold repair after the tree leaves more than 20 um away is moved back before the next legalization (1 cell
in the main outline, 3 in the short one). The first move found 152 (main) and 111 (short) port cells over
20 um from their pins. On the final DEFs of this run::

    main  north: 700 pins, farthest 18.36 um at clk (clkbuf_0_clk, BUFx24_ASAP7_75t_L), 0 over 20 um
          south: 657 pins, farthest 16.65 um at dfi0_bank[2] (output1821, BUFx2_ASAP7_75t_L), 0 over 20 um
          west: 111 pins, farthest 14.19 um at scan_out[5] (scan_out_buffer_5, BUFx2_ASAP7_75t_L), 0 over 20 um
          port-cells: pass farthest 18.36 um at clk (clkbuf_0_clk), limit 20 um
    short north: 700 pins, farthest 4.47 um at axi_awaddr[19] (hold11956, HB1xp67_ASAP7_75t_R), 0 over 20 um
          south: 657 pins, farthest 17.42 um at dfi_init_complete (input1492, BUFx2_ASAP7_75t_L), 0 over 20 um
          west: 111 pins, farthest 10.25 um at reg_clk (clkbuf_0_reg_clk, BUFx24_ASAP7_75t_L), 0 over 20 um
          port-cells: pass farthest 17.42 um at dfi_init_complete (input1492), limit 20 um

Each of the 755 input ports now drives one cell. In the main outline 668 drive their input buffer, 13 a scan
input buffer, 2 the root buffer of their clock tree, 3 a buffer of the setup repair, and 67 a hold delay cell
that the repair put on the port's own net, between the pin and the buffer (151 in the short outline).
``reg_addr[1:0]`` are not read and reach no cell.

Spare cells
-----------

The plan (section on spare cells) gives the mix, the delay cells and the pitch. After global placement the
flow puts 30 groups on a 10 x 3 grid, moving a group aside where a macro, a channel or a pin edge is in the
way, ahead of the chain stitching::

    spare: 10 x 3 groups at a pitch of 36.6 x 24.4 um
    spare: group 00 of 17 cells at (17.4, 14.2) um
    spare: group 07 of 17 cells at (259.4, 14.2) um
    spare: group 10 of 19 cells at (17.4, 47.7) um, with the reg_clk flops
    spare: group 17 of 17 cells at (273.4, 51.4) um
    spare: 30 groups, 512 cells, 450 of them dont_touch
    scan: 11623 scan flops on clk
    scan: 82 scan flops on reg_clk

``make spare-cells`` on release 1.1's final DEFs fails on every bound::

    mix: FAIL no spare cell groups
    reach: FAIL no spare cell groups
    area: FAIL no spare cell groups
    connections: FAIL no spare cell groups
    chains: FAIL no spare cell groups
    spare-cells: 0 passed, 5 failed

On this run's final DEFs it passes::

    main  mix: pass (30 groups, 512 spare cells, register rows in 1 group)
          reach: pass worst 31.97 um at rebuffer9189 (INVx1_ASAP7_75t_L), nearest group 18,
                 50/90/100th percentiles 13.07/21.63/31.97 um, 0 of 73000 cells over the limit of 40 um
          area: pass spare cells 61.09 of 10535.73 um2 of standard cells, 0.580%, limit 2%
          connections: pass (1360 spare pins besides the ties, 0 faults)
          chains: pass (62 of 62 spare flops in complete chains, 16 of 16 chains complete)
    short mix: pass (30 groups, 512 spare cells, register rows in 1 group)
          reach: pass worst 31.64 um at output2213 (BUFx2_ASAP7_75t_L), nearest group 10,
                 50/90/100th percentiles 12.45/21.01/31.64 um, 0 of 73222 cells over the limit of 40 um
          area: pass spare cells 61.09 of 10543.32 um2 of standard cells, 0.579%, limit 2%
          connections: pass (1360 spare pins besides the ties, 0 faults)
          chains: pass (62 of 62 spare flops in complete chains, 16 of 16 chains complete)

The bound ``mix`` holds every spare to its master, so no repair resized a spare flop or swapped a spare's
threshold. The repairs found the spare ties too loaded to move and left them (``60 constant output(s), such
as spare_00_tie_low_0/L, ... were left so``), as their ``dont_touch`` asks. In the short outline the
register flops went to group 00, whose grid point is nearest the centre of that outline's ``reg_clk``
registers.

The spare flops are ordered like the other flops after the tree, by clock leaf. Of the 62 spare flops, 48
(main) and 60 (short) share a leaf with one neighbour in their chain or both, and no spare flop is kept with
its follower as a synchronizer's first stage would be::

    scan order: links between clock nets 6876 before, 2195 after; 11496 flops moved   (main)
    scan order: links between clock nets 6828 before, 2128 after; 11492 flops moved   (short)

``make check-floorplan`` now walks each chain back from its ``scan_out`` port. A chain's last link feeds
logic as well as the new buffer at its scan port, and the walk forward stopped at such a net, which holds
several buffers. It fails on its four planted chain faults
on this run's placed DEF (``broken-chain``: "15 complete chains, not 16"; ``mixed-clock-chain``: "chain from
scan_in[0] has clocks ['clk', 'reg_clk']"; ``joined-chains``: "chain of scan_out[1] runs back through 1550
flops to PIN/scan_in[0]"; ``chain-ends-on-synchronizer``: "15 complete chains, not 16"). ``make
checks-final`` runs it on the final DEF as ``check-floorplan-final``, with the scan shift through all 16
chains (775, 774 and 82 flops).

Macro clock taps
----------------

With the spares and the port cells in place, the main outline's tree clocked return buffer 3 only 0.3 ps
ahead of the registers, and its four tries each took another return buffer under 15 ps, so the rule of
release 1.1 kept its first tap. The repairs put 34 hold buffers on its inputs, and ``make hold-classes``
failed (``macro 34 over 20``). The macros now take turns worst first, and a try is kept where it cuts the
summed shortfall from 15 ps of hold slack without lowering the least slack over all macros::

    clock: u_read_datapath.u_return_buffer_3.u_macro tried on clknet_leaf_11_clk (90.4 ps at fast), 57.0 um away:
           hold 12.6 ps, setup 228.1 ps, shortfall 34.5 ps, least 3.4 ps
    clock: u_read_datapath.u_return_buffer_3.u_macro stays on clknet_leaf_11_clk, shortfall 34.5 ps, least 3.4 ps
    clock: u_read_datapath.u_return_buffer_1.u_macro stays on clknet_leaf_12_clk, shortfall 14.3 ps, least 4.7 ps

The routed macros are clocked 11.8 to 37.3 ps (main) and 21.6 to 48.1 ps (short) ahead of the register mean
at the fast corner, and no macro input carries a hold buffer.

Hold on sign-off's extraction
-----------------------------

The first whole sign-off of these layouts failed hold by 1.1 ps (main) and 2.0 ps (short), where the flow's
extraction had every end at 5 ps or more::

    fail hold/func/FF: -0.001077 ns (at least 0), u_write_datapath.wrdata[79]$_DFF_P_/QN to
         u_metadata_shadow.returned_beat[6]$_DFF_P_/SI; 1 of 24505 endpoints miss, by 0.001077 ns in all
    fail hold/func/FF: -0.00199 ns (at least 0), u_write_datapath.wrdata_mask[4]$_DFF_P_/QN to
         u_metadata_shadow.returned_beat[123]$_DFF_P_/SI; 4 of 24505 endpoints miss, by 0.005709 ns in all

The router's timer, given sign-off's own parasitics of the main DEF, read that end at -1.065 ps against
sign-off's -1.077 ps, so the gap lies in the extraction. Over the 8,627 ends within 20 ps of failing, the
flow's extraction reads a mean of 0.5 ps more slack than sign-off's, 1.4 ps at 95% and 2.2 ps at 99%, and
10.7 ps at most. The seven ends over 5 ps all capture on ``u_metadata_shadow.returned_beat`` behind the clock
gate ``u_return_gate``, or on the read capture registers. Sign-off's extraction gives the gate's root net
36.2 fF against the flow's 32.3 fF, which delays the next buffer by 9 ps::

    flow:      11.6063   11.0546   30.4076  135.5870 ^ clkbuf_2_0__f__012596_/Y (BUFx12f_ASAP7_75t_L)
    sign-off:  11.4908   11.5644   39.5022  144.3930 ^ clkbuf_2_0__f__012596_/Y (BUFx12f_ASAP7_75t_L)

A wider margin for every repair would pad some 850 ends to cover seven. After the GDS, the flow now lets
sign-off extract the final DEF (``signoff run --only parasitics``, 4 to 5 minutes), times the routed database
on those parasitics, puts delay cells in front of the ends under 2 ps, routes them and finishes the layout
again. It added 2 cells in the main outline and 17 in the short one, all at ``returned_beat`` registers::

    eco: sign-off extraction setup WNS 31.9 ps at slow, hold WNS -1.1 ps at fast      (main)
    eco: repaired layout setup WNS 24.9 ps at slow, hold WNS 5.0 ps at fast
    eco: sign-off extraction setup WNS 32.0 ps at slow, hold WNS -3.4 ps at fast      (short)
    signoff eco: 17 delay cells at 17 ends

Results
-------

Both levels gave SIGNOFF PASS in the recording run (``make signoff`` with ``--record``, 74 minutes, every
step passed), which renewed ``runs/signoff.csv``. Release 1.1's figures are those of run 013. In that file the
cell area rose by 72.9 um2 (main) and 63.6 um2 (short), 61.1 um2 of it spare cells; the timed endpoints rose by
124, the spare flops' data and scan inputs; the wire length rose by 0.05% and 0.3%; and setup slack, hold slack
and power moved as the table below gives. The other figures (bench, die and core, exceptions) did not move.

=============================== =================== =================== =================== ===================
Figure                          Main, release 1.1   Main, run 015       Short, release 1.1  Short, run 015
=============================== =================== =================== =================== ===================
spare groups and cells          none                30 and 512          none                30 and 512
spare cell area                                     61.1 um2, 0.58%                         61.1 um2, 0.58%
farthest cell from a spare                          32.0 um                                 31.6 um
farthest port cell from its pin 124.5 um            18.4 um             139.3 um            17.4 um
port cells over 20 um           170                 0                   117                 0
hold buffers                    1,540               1,369               1,396               1,445
on port inputs                  1,118               962                 1,004               1,118
on scan links                   377                 375                 359                 295
on macro inputs                 0                   0                   0                   0
other                           45                  32                  33                  32
placed cells                    72,769              73,512              73,258              73,734
cell area (um2)                 10,462.8            10,535.7            10,479.7            10,543.3
placed utilization              53.93%              54.20%              57.82%              58.07%
sign-off setup, func SS         +42.6 ps            +35.8 ps            +44.9 ps            +41.4 ps
sign-off hold, FF (worst mode)  +0.4 ps             +2.9 ps             +1.0 ps             +2.8 ps
port registers from the mean    27.9 ps (SS)        22.4 ps (SS)        21.0 ps (SS)        19.5 ps (SS)
clock slew, TT                  26.8 ps             25.1 ps             24.9 ps             27.3 ps
IR drop, VDD and VSS            1.59% and 1.61%     1.59% and 1.61%     1.78% and 1.43%     1.78% and 1.44%
SLVT share, final DEF           1.6%                1.4%                1.6%                1.6%
power on the workload           88.95 mW            89.30 mW            89.34 mW            89.35 mW
clock tree power                3.38 mW             3.63 mW             3.68 mW             3.54 mW
sequential power                5.48 mW             5.54 mW             5.50 mW             5.58 mW
router and DRC violations       0 and 0             0 and 0             0 and 0             0 and 0
=============================== =================== =================== =================== ===================

The power goal of each level is 1% above release 1.1's (89.84 and 90.23 mW), and both levels meet it: the
main outline draws 0.35 mW more, 0.25 mW of it in the clock tree, which now also reaches the 62 spare flops,
and the short one 0.01 mW more. Setup fell by 6.8 and 3.5 ps and stays over the +15 ps target. The main
outline's worst path starts at the input ``axi_rready``, that of the short one at a register of the ingress;
the cause of the loss was not traced beyond the changed placement and tree. Hold rose to 2.9 and 2.8 ps after
the repair on sign-off's extraction. The main outline carries 156 fewer hold buffers on port inputs, the
short one 114 more; of the short outline's 49 more buffers in all, 17 came from the repair on sign-off's
extraction. The worst hold ends at sign-off are a port input (``axi_awaddr[10]``, main) and a scan link into
``u_metadata_shadow.returned_beat[95]`` (short).

Report lines of the main level::

    PASS  slack        36 of 36 items passed
        setup/func/SS 0.035766 ns (at least 0), axi_rready to u_read_datapath.waiting_lines[4]$_DFF_P_/D
        hold/func/FF 0.002925 ns (at least 0), axi_awaddr[10] to u_axi_ingress.aw_port_address[10]$_DFF_P_/D
        hold/shift/FF 0.003197 ns (at least 0), u_read_datapath.g_capture[1].g_flight[0].slot_q[6]$_DFF_P_/QN
            to u_metadata_shadow.returned_beat[26]$_DFF_P_/SI
    PASS  clocks       16 of 16 items passed
        port_skew/func/SS/clk 0.022411 ns (at most 0.05625), 0 of 1816 port registers over
    PASS  goals        5 of 5 items passed
        power_mw 89.304 (at most 89.84)
    SIGNOFF PASS lpddr6_mc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Report lines of the short level::

    PASS  slack        36 of 36 items passed
        setup/func/SS 0.04142 ns (at least 0), u_axi_ingress.done_address[12]$_DFF_P_/QN
            to u_address_map.u_write_lane.stage_estimate[14]$_DFF_P_/D
        hold/func/FF 0.002757 ns (at least 0), u_write_datapath.wrdata[16]$_DFF_P_/QN
            to u_metadata_shadow.returned_beat[95]$_DFF_P_/SI
    PASS  goals        5 of 5 items passed
        power_mw 89.349 (at most 90.23)
    SIGNOFF PASS lpddr6_mc_short: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold buffers by class in the final databases, from ``make hold-classes``, which counts the links into the
spare flops with the other scan links (6 buffers in the main outline, 5 in the short one)::

    main outline (1,369 hold buffers among 73,512 cells, 1.86%)
    class                      port     scan    macro    other    total
    buffers                     962      375        0       32     1369
    short outline (1,445 hold buffers among 73,734 cells, 1.96%)
    class                      port     scan    macro    other    total
    buffers                    1118      295        0       32     1445

The hand-off views of each outline now include ``lpddr6_mc_spare_cells.csv``, written from the final DEF::

    # Spare cells of lpddr6_mc, written by scripts/spare_cells.py from 6_final.def
    instance,master,group,x_um,y_um,clock_leaf,scan_chain,chain_position
    spare_00_and_0,AND2x2_ASAP7_75t_L,00,18.468,14.040,,,
    spare_00_flop_0,SDFHx1_ASAP7_75t_L,00,16.794,14.040,clknet_leaf_42_clk,2,1

The routed layouts, with each spare group framed in red (``scripts/layout_picture --mark='spare_(\d+)_'``),
are ``images/015_main_routed.png`` and ``images/015_short_routed.png``. The floorplan, scan, reset,
threshold, equivalence, spare cell, port cell and hold buffer checks of ``make signoff`` passed on both
outlines, and the scan shift moved data through all 16 chains of each final netlist.

Not checked in full
-------------------

The sign-off's comparison of each final netlist with the RTL proves all but 7 of 37,446 (main) and 7 of
37,432 (short) compare points, all in the address map's ``stage_estimate`` registers of the read and write
lanes, which rest on 20,000 random cycles. ``make equivalence`` proves the placed netlist, spare cells
included, equal to the RTL with the registers free. The DRC deck ran on 60 of 296 windows and left 63,886
(main) and 62,557 (short) markers of rules that stock blocks break too unjudged. The cause of the
extraction difference on the clock net behind ``u_return_gate`` was not found: both extractions use the kit's
rules, and the net's resistance agrees within 1%, but sign-off reads the final DEF into a database of its
own and gives the net 12% more capacitance. The repair on sign-off's extraction covers it for this release.
A spare flop taken into use changes the test content of its chain, and no pattern set of the block exists.
The ``dont_touch`` attribute of the spare gates is in the database, which the DEF does not carry, so the spare
cell check sees the masters and connections but not the attribute.
