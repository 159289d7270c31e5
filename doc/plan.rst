=================
lpddr6_mc plan
=================

The block ``lpddr6_mc`` is one LPDDR6 memory controller channel slice with
lazy zeroing, built in ASAP7 for a ``clk`` of 888.9 MHz (1.125 ns, 10,667 MT/s
divided by 12). It takes 64-byte AXI4 requests from the system fabric on its
north edge and drives the two 12-bit subchannels of one channel through a DFI
port on its south edge. A 32-bit register port on its own 100 MHz clock
``reg_clk`` and the scan ports stand on the west edge. What is seen at the
ports and registers is specified in the document *lpddr6_mc interface*. This
plan gives the structure that meets it, with the floorplan, clocking, power
grid and budgets.

The block has about 61,000 standard cells and 12 SRAM macros, and it is
implemented flat as one level. At this size it needs no partition, and one
flat netlist can be placed again into the shorter outline that the next
stepping of the system cache asks for.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 24 34 24

   * - Unit
     - Modules
     - Function
     - Storage
   * - AXI ingress and address map
     - ``axi_ingress``, ``address_map``, ``address_lane``
     - port registers, burst checks, AW and W pairing, divide by 60 in two
       stages, decode, enqueue, B responses
     - flops
   * - request queues
     - ``read_queue``, ``write_queue``, ``queue_entry``, ``entry_view``,
       ``queue_pick``, ``oldest_first``
     - 24 lines each in age order, with subchannel, bank pair, row, column,
       bank view and ordering state per entry
     - command fields and scheduling state in flops, the rest in one 32x46
       two-port macro per queue
   * - per-bank scheduler
     - ``bank_scheduler``, ``bank_timers``, ``refresh_control``,
       ``metadata_tracker``, ``metadata_shadow``
     - one command per subchannel a cycle, timing checks, all-bank refresh,
       metadata tags, shadow port
     - bank state in flops, shadow in one 64x256 single-port macro
   * - write data path
     - ``write_datapath``
     - write buffer, partial-write conversion, DFI write data, metadata and
       masks, MWR data
     - four 64x64 two-port macros for data, one for byte strobes
   * - read return path
     - ``read_datapath``
     - DFI capture, zero substitution, return buffer, in-order R, MRL data to
       the shadow
     - four 64x64 two-port macros
   * - register port
     - ``register_port``, ``config_registers``
     - ``reg_clk`` handshake, crossing into ``clk``, timing registers, STATUS,
       counters
     - flops

Each SRAM, clock gate and synchronizer stands behind a wrapper module. The
queue depth ``QUEUE_LINES`` is the parameter that moves the size most. It is
set to 24, the low end of the accepted range of 24 to 32, for the reasons in
`Size`_. The write buffer and the return buffer have 64 entries of 256 bits,
indexed by queue entry and burst, so 48 of them are in use.


Size
====

The first synthesis at full size showed the cell estimate of the
specification (about 48,000 cells) to be out of reach, so the queue depth was
cut to 24 and the scheduler's logic reworked for timing and area.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Netlist
     - Cells
     - Flops
     - Clock gates
     - Cell area (um2)
   * - first trial, ``QUEUE_LINES`` = 32
     - 85,257
     -
     -
     -
   * - first trial, ``QUEUE_LINES`` = 24
     - 73,407
     -
     -
     -
   * - after timing and area work, ``QUEUE_LINES`` = 24
     - 61,233
     - 11,515
     - 197
     - 8,461
   * - frozen RTL, with synchronous reset assertion and the registered
       aperture-write return
     - 62,616
     - 11,643
     - 198
     - 8,665

The SLVT share of the last netlist is 5.4%, against the limit of 25%. Most of
the cells are scheduling state and the logic that reads it every cycle:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Cells, about
   * - 50 entry views (48 queue entries and the two enqueue ports)
     - 13,400
   * - metadata tracker (32 banks)
     - 12,100
   * - 48 queue entries, without their views
     - 9,500
   * - bank timers
     - 6,100

These four parts alone come to about 41,000 cells, and the rest of the block
(ingress, address map, data paths, shadow control, register port and the
port registers) adds about 20,000. A block of 48,000 cells would need fewer
per-entry views or less per-bank state, which is an architecture change that
the throughput targets do not call for. Peak
throughput does not depend on the queue depth and is the same at 24 lines.


Metadata registers
==================

Each bank of the DRAM has one 32-byte metadata register. A data RD returns
field m of it, and a data WR clears bit z of field m through the metadata
mask, as the section on DFI commands in *lpddr6_mc interface* describes. The
controller keeps an exact copy of each bank's register image in the shadow
memory, a ``fakeram7_64x256`` with two entries per bank. An MRL loads the
bank's other entry, so that a load for a new tag never overwrites an image
that an issued command still reads.

For each of the 32 banks the scheduler holds in flops the open row, the tag,
the 60 mark bits of the open row, and the bits valid, dirty, load-pending,
changed and write-back. The rules are these:

* MRL and MWR set load-pending. It clears when the MRL data or the MWR's new
  image has been written into the shadow. ACT, MRL, MWR and aperture reads of
  the bank wait for it, so a bank has at most one load in flight and an
  aperture request always reads its own tag's image.
* ACT reads the shadow image in its own DFI cycle and loads the open row's
  marks into the flops two cycles later. RD and WR wait for them, which puts
  them at least 5 cycles after the ACT whatever tRCD is.
* A WR to a marked burst clears the mark in the flops and sets dirty and
  changed. MWR also sets dirty, and MRW clears it.
* PRE with changed set arms the bank's write-back. The open-row flops keep
  the marks and serve as the write-back register until the next shadow read.
* A partial write takes its mark from the open-row flops. If the mark is set,
  the write goes out as a full write with the unwritten bytes zeroed.
* A read takes its zero decision from ``dfiN_rdmeta`` alone. The flops decide
  only the partial-write conversion and the write-back.

A data access to a bank whose register holds another tag runs PRE, MRW if
the register is dirty, MRL of the new tag, then ACT. Every aperture request
first precharges its bank, so the open row's marks are in the write-back
register before the image is read, and then loads its tag the same way if
needed. An aperture read returns the shadow image. An aperture write ORs its
strobed bytes into the image, sends the result by MWR and sets dirty.

After a controller reset the tags are unknown. The start-up sequence of the
interface (PREA, then MRW to all 32 banks) writes back whatever the DRAM
holds, and all banks start with valid clear.


Shadow port
===========

The shadow macro has one port. Every cycle in which a command will use it is
fixed when the command is issued, and the scheduler keeps these cycles as
reservations, for MRL data in the same bookkeeping as for ACT, aperture
reads and MWR. A command issues only if all of its shadow cycles are free.
The reservations load from the DFI command register, a cycle after the pick,
to keep them out of the pick loop, so the pick also checks the command still
in that register.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - User
     - Port cycles
     - Rule
   * - MRL data
     - one write
     - in cycle c + RL + 2 for an MRL in cycle c, straight from the
       subchannel's capture registers, reserved when the MRL is issued
   * - ACT
     - one read, and one write two cycles later, reserved even when the
       bank's write-back is not armed
     - the read is in the ACT's DFI cycle. The write-back marks are merged
       into the image as it is read, the merged image is written back, and
       the ACT takes its open-row marks from the merged image, also when it
       reopens the row that the write-back holds.
   * - aperture read
     - as ACT
     - in the cycle between its subchannel's data slots, with NOP on the DFI
   * - MWR
     - one read in cycle c + 1, one write in cycle c + WL + 2
     - the write-back is merged into the read, the write data lanes bring
       back the ORed image, and the write clears load-pending. Each beat
       that comes back is registered once on its way from the write zone,
       and the write takes the second beat from that register.
   * - PRE
     - none
     - the changed marks wait in the open-row flops

The write-back is completed only by the bank's next shadow read (ACT,
aperture read or MWR), never in a free cycle. An MRL drops it, because the
DRAM register already holds those marks, MRW saves them, and the old entry is
loaded again by MRL before any later use.

MRL data is never held or delayed, because the read lanes deliver it at RL.
It is written in the cycle after its second beat, while the capture registers
still hold both beats, and the next burst of the subchannel reaches them only
a cycle later. MRL is a data command under the phase rule, and both
subchannels return data at the same RL, so the two never complete a burst in
the same cycle. An ACT or aperture read is not picked where its read or its
write-back would meet a reserved MRL write, an MWR is not picked where its
read or its final write would, and an MRL is not picked where its write would
meet an MWR's final write. An ACT picked while an MRL is still in the
command register is not checked against it, which is safe because the
interface asks for an RL of 2 or more.
ACT and aperture reads take the cycle between their subchannel's data slots,
so the reads of the two subchannels fall in different cycles. No ACT or
aperture read goes out two cycles after another, because that cycle belongs
to the first one's write-back, and none goes out from the pick of an MWR
until its image is written, WL + 3 cycles in all.

The arbiter in front of the macro still gives MRL data the port and drops a
read that meets it. The reservations keep that from happening, and an
assertion in ``metadata_shadow`` checks in every simulation that MRL data, a
read, a write-back and an MWR's final write never share a cycle.

The port serves one ACT or aperture read every two cycles, which matches the
8 ACTs in 16 cycles that tFAW allows over both subchannels. A tag change
uses two cycles (the MRL data write and the ACT read), because the MRL drops
the write-back, so the port does not limit random traffic below tFAW.

The two shadow entries per bank are kept. The pipeline model passes with one
entry per bank as well, because every shadow read completes within a cycle
of its command and MRL waits for load-pending. A second entry would matter
only if an image were read later than that.


Pipeline and latency
====================

Subchannel 0 issues data commands (RD, WR, MRL, MWR) only in even cycles and
subchannel 1 only in odd cycles. A burst occupies its subchannel's data lanes
for two cycles, so this phase rule costs no bandwidth, and the write buffer
and return buffer each serve one subchannel a cycle without a port conflict.

In the tables below a stage's logic runs in the cycle given and its result is
registered at the end of that cycle.

Read command, from the AR handshake in cycle 0:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Stage
   * - 0
     - AR handshake, captured in the port register, error checks
   * - 1
     - address map, first stage of the divide by 60
   * - 2
     - address map, second stage, row, column, tag and mark index
   * - 3
     - enqueue into the read queue flops. The entry's first step and its
       readiness are computed against the bank state as it is loaded.
   * - 4
     - pick, a priority choice over the readiness flops, and the DFI command
       register loaded from the picked entry's flops
   * - 5
     - RD on ``dfiN_cmd`` when cycle 5 has the subchannel's phase
   * - 6
     - RD on ``dfiN_cmd`` after one cycle of phase wait

The RD is on the port in cycle 5 or 6 against the limit of 7, which leaves
one cycle, and 6 is measured on the RTL. Command fields stay in flops, because a
read of the payload macro in the pick cycle would add a cycle. The burst of
the line's first beat is issued first, so a WRAP at A[5] = 1 starts with bank
2k + 1.

The divide by 60 splits L = A[31:10] into 4q + A[11:10] with q = A[31:12], so
that the row is q / 15 and the column 4 (q mod 15) + A[11:10]. The first stage
estimates q / 15 as q x 0x1111 / 2^16, which is low by at most one for every
data address (q below 0xF_0000). The second stage forms the 5-bit remainder
q - 15 x estimate, which is below 30, and corrects the row by one and the
remainder by 15 when it is 15 or more.

Read return, from beat 0 on ``dfiN_rddata`` in cycle 0:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Stage
   * - 0
     - beat 0 captured
   * - 1
     - beat 1 captured, mark bit z selected from the two ``dfiN_rdmeta`` beats
   * - 2
     - zero substitution, 256 bits written into the return buffer
   * - 3
     - return buffer read
   * - 4
     - buffer output into the R register, with no logic between them
   * - 5
     - R beat on the port, first handshake

This meets the limit of 5 exactly, as measured on the RTL. The second
burst of a line comes two cycles after the first, so its R beat follows in
cycle 7. Issuing the second burst first would delay the first R beat to
cycle 7, which is why the first beat's burst goes first. A subchannel keeps at
most 8 RD and MRL in flight, the depth of its capture queue.

For a write, the W beats go into the write buffer in the cycle after their
handshake, and the entry is queued three cycles after the last W beat, the
same delay as a read, so that queue order follows acceptance order. A WR or
MWR in cycle c reads its queue payload in cycle c + WL - 3, the low half of
its burst from the buffer in c + WL - 2 and the high half in c + WL - 1, and
its beats are on the DFI in c + WL and c + WL + 1. The delay line that times
this has taps for WL from 4 to 16. A partial write to a marked burst is
turned into a full one there, and an MWR's data is the buffer's strobed bytes
ORed with the shadow image.


Scheduling
==========

Each cycle the scheduler issues at most one command per subchannel. The
start-up sequence and refresh come first. Otherwise each queue offers its
oldest ready entry for a data command (RD or WR to an open row) and its
oldest ready entry for a preparation step (PRE, MRW, MRL, ACT, aperture read
or MWR). A data command goes before preparation, and between the queues the
read goes first unless the write queue is draining or the writes are
favoured. Draining starts when the write queue holds ``QUEUE_LINES`` / 2 (12)
writes and stops when it holds ``QUEUE_LINES`` / 4 (6).

Neither direction can starve the other. Each subchannel counts the commands
it gives one direction while the other has a request waiting and issues no
data command. At 64 the waiting direction is favoured: its offers go first,
the other direction issues no ACT, which could reopen a bank that the favoured
request has just closed, and no data command while the favoured one waits out
tRTW or tWTR, since each would start that wait again. The favour ends with the
favoured direction's next data command, when it has nothing waiting, or after
1,024 cycles, because a favoured request can wait for an older request of the
other direction. Both flags are flops decided a cycle ahead, like the drain
flag, so the pick reads them as it reads the others.

The readiness of every entry is computed one cycle ahead and held in flops,
so that the pick reads flops only. The pick and the update are split at the
DFI command register. In one cycle the pick loads the register, and in the
next the entries, bank timers and metadata tracker update from it. A bank
that the register is commanding is therefore held off for that cycle, and the
bank timers load their values less three cycles to make up for the lag.

These rules shape the command stream:

* No PRE closes a bank within 8 cycles of a RD to it, so that waiting row hits
  go first.
* A row that the scheduler opens, or a tag that it loads, is kept until one
  request has used it, so two requests to one bank cannot keep replacing each
  other's row or tag.
* ACT and aperture reads take the cycle between the subchannel's data slots
  and follow the shadow port rules above.
* A refresh is issued as soon as one is owed and the subchannel has no
  request waiting. Under traffic it is put off, and one is forced each time
  four are owed. A refresh runs PREA, REFA and a wait of tRFC, during which the
  subchannel issues nothing else. The interval count restarts when the value
  of tREFI changes.

The lead before each REFA (interface, section Refresh) is sized for the
longest wait of the rows that are unused when it starts. While a row is unused
no PRE issues, so every ACT in the lead goes to a closed bank, and the rows to
serve, those open at the start and those opened later, number at most 16, one
a bank. Each takes exactly one RD or WR, because a row whose RD or WR stands in
the DFI command register already counts as used for the readiness of the next
pick. A new read row opens only while the reads in flight and the unused read
rows number at most 5, so it never takes a place that another row needs, and a
new row of either direction opens only while its direction could issue at once,
so it adds no turnaround.

Count cycles from the lead's first, in which the last ACT and the last RD before
the lead have issued at the latest. Let k and u be the unused write and read
rows (k + u <= 16), and T = max(tRCD, 5), the shortest ACT to RD or WR:

* The WRs go first. The first issues by max(T, tRTW) + 1, a cycle going to the
  data slot's phase, and the last by W = max(T, tRTW) + 2k - 1.
* The RDs follow from S, which is max(W + WL + 2 + tWTR, RL + 3) if k >= 1 and
  max(T, WL + 2 + tWTR, RL + 3) if k = 0. A place among the eight reads in
  flight comes free RL + 3 cycles after its RD (two beats, the count and the
  pick), so the reads in flight at the start leave every place free by RL + 3,
  and the ninth and later RDs of the lead wait for the place of the RD eight
  before them.
* The last RD therefore issues by S + 1 + max(2 (u - 1), RL + 3 + 2 (u - 9)).

With max(T, tRTW) <= tRCD + tRTW + 5, the largest of these cases is
tRCD + tRTW + WL + tWTR + 37, tRCD + tRTW + WL + tWTR + RL + 24, 2 × RL + 21 or
RL + 34, and for every RL of 2 or more each is at least 13 cycles inside the lead
of tRCD + tRTW + WL + tWTR + 2 × RL + 47. The margin covers the readiness flops,
which act a cycle after a condition changes. This bound is worked by hand from
the scheduler's rules and is not machine-checked. Rows opened inside the lead
have their own limit, the ACT ban in its last tRCD + 3 cycles.


Throughput and queue depth
==========================

Each subchannel moves 144 bits a cycle on its 12 pins (12 x 10,667 / 888.9),
of which 128 are data, 8 metadata and 8 link protection. A 288-bit burst
therefore takes two cycles and carries 32 bytes, so the channel peaks at
2 x 32 / 2 = 32 bytes a cycle. The AXI side allows 32 bytes a cycle in each
direction and is not the limit. The peak limit of 30.4 bytes a cycle is met
in any 1,024-cycle window free of refresh and row changes, and the workload
run measures 32.0.

Over long runs the rate is lower. Refresh costs tRFC / tREFI = 250 / 3,466,
or 7.2% of each subchannel, and a 1,024-cycle window fits between refreshes
(3,466 - 250 = 3,216 cycles). A sequential stream moves a bank to its next
column every 1 KiB, so every bank changes row every 60 KiB, about 1,920 cycles
at full rate. All 32 banks then need an ACT within a short time, and tFAW
allows four ACTs per subchannel in 16 cycles, against the stream's one bank
every two cycles. The stream runs at about half rate for some 64 cycles at
each row change, which costs about 1.7%. Turnarounds between reads and writes
cost tWTR and tRTW on top. The workload run, whose phases mix reads, writes
and aperture writes, measures about 18 to 20 bytes a cycle over the whole run.

A read holds its queue entry and its two return-buffer entries from enqueue
until its last R beat. On a hit that is about 25 cycles from the AR handshake
(the RD in cycle 6 at the latest, RL = 12, 5 cycles to the first R beat and
2 more to the second). At the peak of half a line a cycle, 13 entries are
then in flight, or 14 with the cycle that returns the credit. A depth of 24
leaves 10 entries for reordering and bank conflicts.

A write queue entry is freed only when both of its beats have been read out
of the write buffer for the DFI, not when its WR issues. The entry is indexed
by queue entry, and a new write could otherwise overwrite the burst in the
cycles before it is read.


Ordering and hazards
====================

R beats return in AR order and B responses in AW order. The ingress enqueues
reads and writes exactly three cycles after their acceptance, so the two
queues together hold requests in acceptance order, and a write enqueued in
the same cycle as a read is the older. Ordering is kept by two chains that
each new request joins at enqueue:

* Line chain. The line key is the subchannel, bank pair, column and row bits
  3 to 0 (14 bits). A new data request finds the youngest older data request
  with its key in either queue, records its queue and entry, and waits until
  that request has issued the RD or WR of both its bursts. Reads of one line
  are chained as well as writes, so a younger write never passes an older
  read (a stream of writes holding the read back by tWTR would otherwise let
  it), and writes to one line issue in age order. Leaving out row bits 15 to
  4 keeps the compare short. A false match only orders two requests that need
  no order.
* Bank-pair chain. A new request of any kind waits until the youngest older
  aperture request of its bank pair has issued both its bursts. An aperture
  request also waits while any data request of its pair is still to issue,
  unless that request is itself waiting for an aperture request. A data
  request enqueued in the same cycle already counts.

Requests of different keys and bank pairs pass each other freely, which is
how the scheduler prefers open-row hits. The oldest request always makes
progress, because its next step is picked whenever no hit is ready, and a
newly opened row or loaded tag is kept until one request has used it.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Mode
     - ``clk``
     - ``reg_clk``
     - Case analysis
   * - ``func``
     - 1.125 ns
     - 10 ns
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` = 1, ``scan_mode`` = 1

The uncertainty is 34 ps for setup and 8 ps for hold in both modes. The two
clocks are asynchronous. The only crossings are the register port's request
and acknowledge, each through a two-flop synchronizer, and the resets.
The register address, write data and read data cross without a synchronizer,
because they are held stable while the request or the acknowledge that
guards them passes its synchronizer. Those buses get a maximum delay of one
``clk`` period, ignoring clock latency, with no hold check. This is shorter
than the two synchronizer stages that follow.

Each reset pin enters each domain that uses it through a ``reset_sync``, two
flops with no asynchronous clear, and the domain's ``reset`` is the second
flop's output. Assertion and release are therefore both synchronous, and the
synchronized reset is an ordinary timed path in its domain. An asynchronous
assertion would reach the thousands of synchronous-reset flops across some
330 um at different times, so a queue entry could lose its bank while keeping
its valid, or the DFI command register could change in the middle of a
write's data phase. With ``scan_mode`` = 1 each synchronizer passes its pin
straight through, so that the tester controls every reset.

The constraints start each pin at an edge of its own clock, bound its paths to
one ``clk`` period and take away their hold check, because a pin may change at
any time against either clock and only the synchronizer's first flop samples
it in function mode. The bench's reset runs stand behind that exception: they
move both pins between clock edges in mid-traffic and check that every output
changes only just after an edge of its own clock.

The controller reset is also synchronized into ``reg_clk``, so that
``reg_ack`` is held low and an acknowledge in flight is discarded while the
controller is in reset. The register port's ``clk`` side takes its reset from
the ``reg_clk`` domain's synchronized reset through a second synchronizer, a
reset bridge, and not from the ``reg_rst_n`` pin. It therefore leaves reset
two ``clk`` edges after the ``reg_clk`` domain has cleared its request flop,
and the request synchronizer never carries an unknown level into an access.
An access cut by either reset is done once more when ``reg_req`` is still
high after it.

The rest of the logic uses synchronous reset, because ASAP7 scan flops have no
reset pin. A flop with a synchronous reset clears one edge after its domain
enters reset, so the AXI ready outputs and ``axi_bvalid`` and ``axi_rvalid``
are gated by the second flop of the ``clk`` synchronizer, and ``reg_ack`` by
the second flops of both synchronizers in ``reg_clk``. The gates take the flop
itself (``port_reset``) and not the domain's ``reset`` behind the
``scan_mode`` bypass, so that neither a pin nor ``scan_mode`` reaches an
output. Each output is then 0 in the first cycle of a reset, and like every
other output it changes only just after an edge of its own clock. Until the
domain enters reset, two edges after the pin falls, the ports can still accept
requests, and those requests are lost with the reset.

The clock enters at the centre of the north edge, about 176 um from either
end of the core, and a tree built for the ``clk`` registers is expected near
300 ps of insertion delay. The SRAM macros are taken off the clock net while
the tree is built and joined to the register tree afterwards, 18 to 49 ps
earlier than the register mean at the fast corner in run 013 (see Macros
below). A
separate macro tree, as the tree builder makes by default, clocked macros
150 ps ahead of the flops in the ASAP7 notes of the sign-off command, which
would break setup into the macros.

A controller reset leaves the DRAM busy and may leave dirty registers. Every
bank and subchannel timer therefore starts at 255 cycles, which covers every
rule at the defaults but not a tRFC above 255 programmed before the reset. The
write data path keeps sending the data phases of commands issued before the
reset, because its delay line and enables are not reset. The last command can
go out in the first cycle of the reset, from the pick of the cycle before. The
delay line's tap holds its value while the domain is in reset, so these phases
keep the WL they were issued with although the register returns to its
default, and the tap takes the default at the end of cycle 0. Read data
arriving for commands from before the reset is dropped, because no command is
in flight, and the start-up sequence follows. Requests queued at the reset are
lost, as the interface states.

At power-up the write data path needs 20 cycles from the fall of ``rst_n``,
two of them in the synchronizer, to drive ``dfiN_wrdata_en`` to a known 0. The
interface's minimum of 32 cycles also covers the longest data phase. A WR
issued in the first cycle of the reset reads the last half of its burst from
the write buffer WL - 1 cycles later, 15 at most. Cycle 0 comes at least 31
cycles after that first cycle, and the first W beat after the reset is written
into the buffer at the end of cycle 5 at the earliest, so no buffer slot still
in use is written again. Releases from such data phases find their entries no
longer issued and free nothing.


Clock gating and scan
=====================

Register groups that load rarely (queue entry fields, per-bank mark registers,
pipeline data registers) sit behind the ``clock_gate`` wrapper, which holds an
ASAP7 ICG cell. Every gate's enable is ORed with its domain's reset, so that
each register is clocked while its domain is in reset and leaves reset with
known values. The gate's test enable is ``scan_en``.

Scan uses mux-D flops in 16 chains, one clock domain a chain. The flops are
swapped for scan flops after the floorplan, and the chains are stitched by
location after global placement. Once the clock tree is built, each chain is
ordered again by clock net. A chain keeps its flops and its ports, the flops
on one leaf of the tree follow each other, and the leaves follow a U from the
west edge and back. A link between two flops of one leaf shares their whole
clock path, so neither on-chip variation nor skew takes hold slack from it.
In release 1.0 the links between leaves carried 3,141 of the 3,143 hold
buffers in front of scan inputs, and the new order cuts those links from
about 6,600 to 2,000.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Flops
   * - 0 to 14
     - ``clk``
     - 774 or 775 each
   * - 15
     - ``reg_clk``
     - 82

That is 11,705 scan flops, the 11,643 flops of the block and the 62 spare
flops described under `Spare cells`_. The 8 flops of the four
reset synchronizers have no clear, so they are swapped and stitched like the
others, and ``scan_mode`` bypasses them (the reset is then taken straight from
the pin). The two flops of every synchronizer, reset synchronizers included,
stand next to each other in their chain, so no chain ends on the first stage
of a synchronizer. ``scan_en`` reaches the scan flops through a buffer tree.
A load of the longest chain takes 775 cycles, or 7.75 us at 100 MHz.

The flow's constraints leave ``scan_en`` and ``scan_mode`` free, so that
placement and repair see the shift paths behind the clock gates and repair
their hold. Only the sign-off modes apply the case analysis above.


Floorplan
=========

Outline
-------

The outline was sized for 50% starting utilization of the frozen RTL's
netlist, that is cell area plus macro area over the core area. Each flop
counts at the size of the scan flop that replaces it after the floorplan, so
that the measure holds the cells that are placed. The resulting die and core
stand as numbers in the floorplan settings, so a later netlist change (a
functional ECO or a derivative) moves no pin, macro or strap. The floorplan
stage prints the starting utilization that a netlist gives in the fixed
outline and stops if it is over 50.5% in the main outline or 56% in the short
one.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Item
     - Count
     - Area each (um2)
     - Area (um2)
   * - standard cells as synthesized
     - 62,616
     -
     - 8,665
   * - the same after the floorplan, flops counted as scan flops
     -
     -
     - 9,514
   * - ``fakeregfile_64x64`` (8.36 x 28.0 um)
     - 9
     - 234.08
     - 2,107
   * - ``fakeregfile_32x46`` (6.08 x 16.8 um)
     - 2
     - 102.14
     - 204
   * - ``fakeram7_64x256`` (33.25 x 46.8 um)
     - 1
     - 1,556.10
     - 1,556
   * - total with scan flops
     -
     -
     - 13,381

At 50% the core needs 26,763 um2. At 5:1 with the long edges running east to
west, that is a height of sqrt(26,763 / 5) = 73.2 um, rounded to 271 rows of
0.27 um (73.17 um), and a width of 26,763 / 73.17 = 365.8 um, rounded up to
6,774 sites of 0.054 um (365.796 um). The die has a margin of 20 sites
(1.08 um) at the east and west and 8 rows (2.16 um) at the north and south,
which puts the core's south edge on the M4 track grid, so the die is
367.956 x 77.490 um (28,513 um2). The figures are those of the frozen RTL's
netlist, as the floorplan stage prints them.

The first plan estimated 6,800 um2 of cells (9,000 scan flops and 39,000
other cells) and a core of 327.78 x 65.34 um. That estimate is superseded by
the netlist above.

Short outline
-------------

The second database removes at least 6% of the main die's height from the
north edge, in whole rows, so that the cache slice to the north can be
placed against the new edge. That is 0.06 x 77.49 = 4.649 um, rounded up to
18 rows (4.86 um, 6.27%), which leaves a core of 253 rows (68.31 um) and a
die of 367.956 x 72.630 um. Rounding to the nearest row (17 rows, 4.59 um)
would remove only 5.92% and leave the die 60 nm too tall. The floorplan
stage derives the short outline from the main die, and the floorplan check
fails when less than 6% is removed. With the same netlist the starting
utilization rises to 13,381 / (365.796 x 68.31) = 53.6%. The limit of 56% is
held on the same measure, which leaves 612 um2, or 6.4% of the cell area,
for growth of the netlist. The placed figure, which also counts taps, clock buffers and repair,
is reported beside it. All macros and all south and west pins keep their
positions, and the north pins keep their order and x positions, so the
short outline loses only northern rows.

Pins
----

The pin counts follow from the port list of the interface.

.. list-table::
   :header-rows: 1
   :widths: 16 44 10 15 15

   * - Edge
     - Ports
     - Pins
     - Length at 0.192 um (um)
     - Share of edge
   * - north
     - AXI AW 63, W 291, B 12, AR 63, R 269, ``clk`` and ``rst_n``
     - 700
     - 134.4
     - 38%
   * - south
     - per subchannel 30 command, 161 write and 137 read pins, and
       ``dfi_init_complete``
     - 657
     - 126.1
     - 36%
   * - west
     - register port 77, scan 34
     - 111
     - 21.3
     - 30%
   * - east
     - none
     - 0
     -
     -

North and south pins are on M5 and west pins on M4. Both layers have a
0.048 um track pitch in the technology LEF. Pins stand every fourth track
(0.192 um), which keeps three free tracks between neighbours for via
enclosure and for a wire to leave each pin on the crossing layer without
blocking the next. A north or south pin slot that would touch an M5 supply
strap at the edge is skipped, so every pin wire runs straight into the core.

The pins at the two ends of a data path stand one above the other, so their
wires run straight from north to south. ``axi_wdata[j]`` and
``axi_wdata[j+128]`` stand above ``dfi0_wrdata[j]`` and ``dfi1_wrdata[j]``,
``axi_wstrb[b]`` and ``axi_wstrb[b+16]`` above ``dfi0_wrdata_mask[b]`` and
``dfi1_wrdata_mask[b]``,
and the read data pins are ordered like the write data pins. From west to
east the north edge carries W, AW and B, then ``clk`` and ``rst_n`` at the
centre, AR, and R. The south edge carries the write lanes, the command pins
of both subchannels centred on the die, and the read lanes. The west pins
are centred on the macro band, from 20.65 to 41.77 um above the die's south
edge, well below the short outline's core top at 70.47 um.

The cell that each input port drives, and the cell that drives each output
port, stands within 20 um of its pin (along x plus along y). A port buffer
joins a fixed pin to its logic by two wires whose summed length is the same
wherever the buffer stands between them, so global placement left release
1.1's buffers wherever density and timing pushed them, up to 124 um from
their pins. The port wire then carried much of a port input's hold delay,
and its estimate decided the repair. After global placement each port cell
is therefore moved to the row beside its pin, and detailed placement
legalizes it there. The scan ports, which placement finds unconnected, get a
buffer at their pins when the chains are stitched. Most hold delay cells of a
port input then stand between its buffer and its logic. Where a repair puts
one on the port's own net (67 inputs of the main outline in run 015), it
stands between the pin and the buffer, near both, and any port cell that a
repair leaves more than 20 um away is moved back before the next
legalization. ``make port-cells`` gives the farthest port cell of each
edge on the final DEF and fails above 20 um.

Zones
-----

The core is divided into four zones from west to east. The write and read
zones are as wide as their pin groups need, the register zone takes its share
of the area, and the control zone takes the rest, because the scheduler reads
and updates all the queue and bank state every cycle and must sit together.
Each pin group gives every pin four M5 tracks plus a tenth for slots lost to
straps. A data group carries 128 north pins over 128 south pins
(128 x 0.192 x 1.1 = 27.03 um).

.. list-table::
   :header-rows: 1
   :widths: 12 12 50 26

   * - Zone
     - Width (um)
     - Width set by
     - Macros
   * - register
     - 10.21
     - the share of the core that the logic of the register port, the
       configuration registers and the register reset takes (357 um2 of
       cells)
     - none
   * - write
     - 70.04
     - two data groups of 27.05 um and a strobe group of 15.93 um (a 64x64
       macro, its halo and a 6.48 um channel, wider than its 66 south pins
       need)
     - five 64x64
   * - control
     - 211.41
     - the rest of the width
     - 64x256, two 32x46
   * - read
     - 60.59
     - a return group of 6.48 um (a channel for 18 south pins) and two data
       groups of 27.05 um
     - four 64x64

The widths follow the netlist, and the short outline uses the same ones. The
zones are not fenced, so the placer may spread the control logic into the
write zone's free area.

Macros
------

Macros keep orientation R0 or MY, so that their M4 pins, all on one vertical
edge, face the logic they serve. The two-port macros stand in a band from
17.28 um to 45.28 um above the die's south edge (14 um above the core's
south edge plus the halo). The band leaves room below for the DFI-side
registers and above for the AXI-side registers, 27.1 um in the main outline
and 22.5 um in the short one.

.. list-table::
   :header-rows: 1
   :widths: 34 22 16 28

   * - Macro
     - Place
     - Orientation
     - Pins face
   * - write buffers 0 and 2 (bits 63:0 and 191:128)
     - low write data group
     - MY, R0
     - each other across a channel
   * - write buffers 1 and 3
     - high write data group
     - MY, R0
     - each other across a channel
   * - strobe buffer
     - strobe group
     - MY
     - east, to the write queue payload
   * - write queue payload
     - west edge of the control zone
     - R0
     - west, to the strobe buffer
   * - read queue payload
     - control zone, west of the shadow
     - R0
     - west, to the queues
   * - shadow
     - on the core's south edge at the east end of the control zone
     - MY
     - east, to the read zone across a 6.48 um channel
   * - return buffers 0 and 2, 1 and 3
     - low and high read data groups
     - MY, R0
     - each other across a channel

Buffers 0 and 2 hold the bits of the low DFI columns, so they face one
channel under those pins. The shadow faces the read zone because its MRL data
come from the DFI read lanes and its image goes out on R. With its pins facing
west, both 256-bit buses ran under the macro through the die margin. Each
channel between facing pins is at least 6.48 um wide, halos included, and
holds a soft placement blockage, so repair and hold buffers find room there later. Rows stop 1.08 um
from every macro. Taps stand in a checkerboard with a tap every 50 um in each
row, staggered by 25 um from row to row, so no site is more than 25 um from a
tap (the kit allows 30). Positions are set from the south-west corner by a
script that takes the outline as a parameter and finds each macro by its
master and instance name.

Macro inputs need 50 ps of hold in their typical-only views. This is met
first by clocking the macros ahead of the flops that drive them,
and by placement, because buffer chains on about 1,100 macro inputs would cost
some 5,000 cells. The inputs come straight from flops, so their setup side
has the slack to give, and the channels take the buffers that remain.

The macros' clock pins are taken off the clock net before the tree is built,
because the tree builder would otherwise put them on a tree of their own.
After the tree, each macro gets its own BUFx12f beside its clock pins, fed
from a net of the tree above the clock gates. The tap is the net with the
least cost: the distance of its latency at the fast corner from 60 ps ahead
of the register mean, 1 ps for every 5 um of wire, and 15 ps for every macro
already on that net, because each long branch loads its tap (one leaf that fed
four return buffers put them about 35 ps later than another leaf put the one
macro that it fed). Taps more than
70 um away or more than 90 ps ahead, on the trunk, are not used. Then the
macro with the least hold slack under 15 ps from the registers, and more than
60 ps of setup slack, tries its next four taps, each timed, and the others
follow in turn. A try is kept where it cuts the macros' summed shortfall from
15 ps of hold slack by more than 1 ps, does not lower the least hold slack
over all macros, and leaves the macro 25 ps of setup slack. A tap's load moves
the registers around it, so one macro's move can take over 15 ps of hold slack
from another (in run 015 a move of return buffer 3 took return buffer 1 from
18.6 to 1.3 ps). A macro that loses slack to a move gets its own turn later.
In run 015 the routed macros are clocked 11.8 to 37.3 ps (main outline) and
21.6 to 48.1 ps (short) ahead of the register mean at the fast corner. The
hold repair and its margin are described under the timing budgets.


Power grid and IR drop
======================

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Layer
     - Use
     - Plan
   * - M1, M2
     - rails
     - 0.018 um, following the cell rows
   * - M5
     - straps
     - 0.12 um, a VDD and VSS pair every 10.8 um, and every 2.16 um across
       each macro's M4 supply bars
   * - M6
     - straps
     - 0.288 um, a pair every 10.8 um, and every 2.16 um over each macro.
       M6 connects to M7 with a cut pitch of 0.078 um.
   * - M7
     - straps
     - 0.544 um, a pair every 10.8 um, and every 4.32 um over each macro
   * - M8, M9
     - mesh
     - 1.6 um, a VDD and VSS pair every 5.4 um, 1.1 um apart. M8 connects to
       M9 with a cut pitch of 0.114 um.

The M5 and M6 pitch of 10.8 um is the step of the M7 and mesh lattice nearest
to the 12 um first planned. At 5.4 um the straps took an eighth of the M6
tracks, and the control zone's east-west traffic overflowed. Each macro has a
grid of its own from its M4 supply bars up to the mesh, with vias from its M7
straps to M8. Its halo is half the rows' halo (0.54 um), so the core straps
still reach the last rail beside each macro. Signals route on M1 to M7, and M8
and M9 carry only power, so the dense mesh costs no routing tracks.

Static IR drop is limited to 2.5% per rail, at the typical corner (0.7 V) with
the workload's activity on the final netlist. The block draws 89.3 mW there,
76.3 mW of it in the macros. Each fakeregfile takes 4.9 mW from its Liberty
view, almost all of it the 1.345 pJ that each edge of its two clock pins
costs, plus the 1.5 mW that the limits add. The 64x256 macro takes 2.5 mW plus
3 mW. The logic draws 13.1 mW. A 64x64 macro thus draws 6.4 mW on 234 um2 (27
W/mm2) and a 32x46 macro the same on 102 um2 (63 W/mm2), against an average of
about 3 W/mm2 over the whole die. The drop is set by how the grid carries
current into the macros, and the grid above is sized for that.

With only the core straps above it, a 32x46 macro was fed through a single M6
strap, by vias of two cuts from the 0.12 um M5 straps, and its pins dropped 70
mV. The macro grid's M6 and M7 straps give each macro many short paths up, and
the 5.4 um mesh puts at least three M8 stripes of each net across every macro,
so that the M7 straps land on M8 over the macro itself. In an analysis of the
floorplan with the macros at these powers, either change alone left 8 to 10%
of drop. The mesh also spreads the current of each bump over three M9 stripes
of its net rather than one.

The grid is fed at bump sites in one row along the middle of the block. The
pads are 16 um wide at a pitch of 21.6 um, centred between a VDD and a VSS
stripe of the mesh. The rails alternate from each end of the row inwards, so
each rail has a bump within one pitch of either end, and the two middle bumps,
over the control zone, are both VSS. That gives 8 VDD and 9 VSS bumps, 43.2 um
apart along each rail. Each pad is modelled as three points 6 um apart on
every M9 stripe of its net under it, and not as one point.
``scripts/bump_sites.py`` writes these sources from the DEF of a layout, and
the ``[power]`` table in the sign-off configuration of each outline holds
them. Run it again whenever the mesh or the outline changes. The 2.5% covers
the drop from the bump sites down, and the chip's drop above the bumps is its
own share.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Grid of run 006
     - Grid of run 007
     - Worst place in run 007
   * - VDD
     - 10.03% (70.2 mV)
     - 1.59% (11.2 mV)
     - write queue payload macro
   * - VSS
     - 13.78% (96.4 mV)
     - 1.64% (11.5 mV)
     - macro clock buffer beside write buffer 1

These are the sign-off figures of runs/007 on the main outline, at 89.3 mW.
The run 006 column is fed at the bump sites of that plan, three points on one
M9 stripe per bump. The short outline has the same grid and bump row and was
not analysed at sign-off. The drop scales with the load, so the block may draw
about 136 mW in the same proportions before a rail reaches 2.5%.

Timing budgets
==============

At the ports, the inside of the block has the period less the outside budget
and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Interface
     - Outside
     - Inside
     - Path inside
   * - AXI in and out
     - 560 ps
     - 531 ps
     - pin to port register or port register to pin, one or two gates and a
       short wire
   * - DFI in and out
     - 450 ps
     - 641 ps
     - pin to capture register or DFI register to pin
   * - register port
     - 3.5 ns
     - 6.47 ns
     - pin to ``reg_clk`` register or register to pin
   * - scan, shift mode
     - 3.5 ns
     - 6.47 ns
     - pin to first flop of a chain, last flop to pin

Every AXI and DFI port is registered at the pin, and each port register is
placed beside its pin so that its clock arrival stays within 30 ps of the
mean, the flow's own target, well inside the sign-off limit for port skew
(5% of the period, 56.25 ps). The inside budgets then hold
a flop's clock-to-output and a buffer with more than 300 ps to spare. The W
inputs reach at most a few gates before their flops, because everything that
depends only on the ingress state is settled before they arrive.

Inside the block the critical paths are these, at the slow corner with about
25 ps a gate level, 80 ps for a flop's clock-to-output plus setup, and 240 ps
for a macro's clock-to-output with its derate:

* Pick. The readiness flops of 24 entries per queue, an oldest-first choice,
  the choice between the queues and the gather of the command word into the
  DFI command register, across the 211 um control zone.
* Update. The DFI command register, broadcast to 48 entries, 32 bank trackers
  and the bank timers, each computing its next state and readiness into
  flops. Splitting the loop at the DFI register keeps each half to one cycle.
* Zero substitution. Mark select (4 levels), fan-out of one bit to 256 AND
  gates (5 levels) and the wire to the four return-buffer macros fit in about
  350 ps with the flop.
* Return buffer to R register. The macro's 240 ps and the wire to the R
  register, with no logic.
* Divide by 60. Split over two cycles as described above.
* Counters. Each 32-bit counter is split into two 16-bit halves with a
  registered carry, and events are registered near the counters first, so
  no add spans 32 bits. A read takes the low half sampled at the access and
  the high half a cycle later, which gives the exact count of one cycle.

The gates on the AXI ready and valid outputs are driven by the second flop of
the ``clk`` reset synchronizer, which also drives every synchronous reset of
the domain through the ``scan_mode`` bypass. The path from that flop to the
ports is an ordinary register-to-output path under the 560 ps budget, and
synthesis estimates 76 ps of slack on it.

Hold repair
-----------

Hold is repaired four times, each time only at the ends under the margin,
with the kit's RVT delay cells (HB1 to HB4). The RVT cells give about a
quarter more delay than the LVT ones for the same area, and the port inputs,
whose minimum outside delay is 0 from the mean clock arrival, need 35 to 50 ps
each.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Step
     - Parasitics
     - Work
   * - after the clock tree
     - placement estimates
     - puts in nearly all of the delay, at both corners
   * - at the global route
     - global-route estimates
     - mends the ends that the global route's estimate or its setup repair
       puts under the margin; that setup repair changes only cells of failing
       paths
   * - after routing
     - extraction
     - takes the delay cells off every chain that does not start at an input
       port and whose ends all keep more than the margin, puts cells back in
       front of the ends that then fall under it, with estimates for the nets
       that the removal joined, and mends the rest in up to three rounds
   * - after the final DEF
     - sign-off's extraction
     - puts delay cells in front of the ends that sign-off's parasitics put
       under 2 ps, and finishes the layout again where it changed it

The repair after routing reads the constraints again, so that the port
budgets count from the mean clock arrival of the routed layout, as sign-off
does. The register nearest the mean after the clock tree ends a few ps away
from the routed mean, which changes every port input's hold slack by as much.

The margin is 5 ps at every step. It covers the difference between the
flow's extraction and sign-off's, and the estimates before routing need no
more, since they are centred on the extraction. The figures below compare
the hold slack at the fast corner of release 1.0's main layout, over the ends
within 20 ps of failing (a positive difference means that the first reads
more slack than the second).

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - First against second (ps)
     - Ends
     - Mean
     - 95%
     - 99%
     - Most
   * - placement estimate against the flow's extraction
     - 8,258
     - +0.0
     - +2.0
     - +6.5
     - +24.2
   * - global-route estimate against the flow's extraction
     - 8,258
     - +0.0
     - +2.7
     - +9.0
     - +21.2
   * - the flow's extraction against sign-off's
     - 8,683
     - +0.4
     - +1.3
     - +2.3
     - +4.8

The largest difference between the two extractions, 4.8 ps, rounded up,
gives the margin. On run 015's main layout, with the spare cells in place,
the same comparison over 8,627 ends gave a mean of +0.5 ps, +1.4 ps at 95%
and +2.2 ps at 99%, but +10.7 ps at most. The seven ends over 5 ps all have
their capture clock behind one clock gate (``u_return_gate``, whose root net
sign-off gave 4 fF more than the flow) or on the read capture registers'
leaves, and one scan link that the flow read at +7.0 ps failed sign-off by
1.1 ps. A margin wide enough for such a tail would pad every end, so the
last step times the layout on sign-off's own extraction of the final DEF
instead. The router's timer reads the same hold slack as sign-off's from those
parasitics, within 0.02 ps, and the step's margin of 2 ps covers the wires
of the nets that it changes, which it can only estimate. The estimates' long tails stand at the port inputs, whose
wires from the pins are long, and at the macro inputs. They are left to the
repair after routing, which times the extraction.

Each outline may carry at most 3,300 hold buffers in its final database, at
most 1,200 of them on scan links and at most 20 on macro inputs.
``make hold-classes`` counts them by class and fails above these bounds.


Spare cells
===========

The base layers carry groups of spare cells spread over the core, so that a
functional fix of a few gates and a register or two can be made in the metal
layers alone. A metal change can add no cell, so each group holds what a small
fix needs, including the delay that a new path into a spare flop may need for
hold.

Mix
---

The mix follows the synthesized netlist's own cells. Its flops are
``DFFHQNx1`` (11,554), swapped for ``SDFHx1`` after the floorplan, and its
most used gates are ``AO32x1`` (11,125), ``INVx1`` (10,247), ``AND2x2``
(3,463), ``XOR2x2`` (1,972), ``NOR2x1`` (1,036) and ``NAND2x1`` (738). Every
group holds the cells below, 17 cells and 2.01 um2.

.. list-table::
   :header-rows: 1
   :widths: 16 26 8 50

   * - Role
     - Master
     - Count
     - Why it is there
   * - flop
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - the design's scan flop, for a new register or a corrected one
   * - inverter
     - ``INVx1_ASAP7_75t_L``
     - 2
     - complements, and the select of the multiplexer
   * - nand, nor
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 2 each
     - any function of two inputs in either polarity, with the inverters
   * - and
     - ``AND2x2_ASAP7_75t_L``
     - 1
     - a gated enable in one cell, the netlist's most used two-input gate
   * - xor
     - ``XOR2x2_ASAP7_75t_L``
     - 1
     - a compare or parity bit, which takes four NAND2 cells otherwise
   * - mux
     - ``AO22x1_ASAP7_75t_L``
     - 1
     - a 2:1 multiplexer with one inverter on its select (the kit has no
       multiplexer cell)
   * - driver
     - ``BUFx4_ASAP7_75t_L``
     - 1
     - drives an ECO wire across the group's reach
   * - delay_long
     - ``HB4xp67_ASAP7_75t_R``
     - 2
     - hold delay for a new path into a spare flop, as below
   * - delay_short
     - ``HB2xp67_ASAP7_75t_R``
     - 1
     - hold delay, as below
   * - tie_low, tie_high
     - ``TIELOx1_ASAP7_75t_L``, ``TIEHIx1_ASAP7_75t_L``
     - 1 each
     - hold the group's inputs, and give a fix either constant

The delay cells are of the kind that the hold repair uses. A port input has
no minimum outside delay from the mean clock arrival, and run 013 put 35 to
50 ps of delay on each port input. A link between two leaves of the tree
needed about one delay cell. At the fast corner, with a 10 ps input slew and
0.72 fF of load, the kit's Liberty gives 37.8 ps for ``HB4xp67_ASAP7_75t_R``
and 21.7 ps for ``HB2xp67_ASAP7_75t_R``. One HB4 and the HB2 give 59.5 ps,
which covers a port input's 50 ps with the 5 ps hold margin, and the second
HB4 covers a link between leaves in the same fix. Two HB4 cells in series
give 75.6 ps where a fix needs more.

One group, the one nearest the registers of ``reg_clk`` beside the register
port on the west edge, also holds two ``SDFHx1`` flops on ``reg_clk``. A fix
in the register port (a reset value, a status bit) needs a register of that
domain, and a ``clk`` spare there would add a clock crossing. The port's 80
registers stand within 40 um of the west edge, so one group near their centre
serves them (group 10 in the main outline, group 00 in the short one).

Connections
-----------

Each group's ``TIELOx1`` holds the data input of its flops and the input of
its inverters, driver and delay cells, and its ``TIEHIx1`` holds every input
of the two-input gates and the multiplexer. No spare input is tied straight
to a rail, and every spare gate output is left open. The spare gates, the
ties and the tie nets are ``dont_touch``, so no repair, resizing or
threshold swap uses or changes them. The spare flops are not, because the
tree builder must reach their clock pins. No repair resized them in the
release's layouts, which ``make spare-cells`` checks by master.

A spare flop needs no new clock wiring when it is taken into use. Its clock
pin is put on the root net of ``clk`` (``reg_clk`` for the register group)
before the tree is built, so the tree builder hangs it on a leaf that no clock
gate controls, and the logic that it later holds is not gated by an unrelated
enable. Each spare flop is a full member of scan: the spares are created
after global placement and before the chains are stitched, so the stitching
puts them into the chain of their location, with their scan enable on the
``scan_en`` tree and their scan input and output on the chain. The order by
clock leaf after the tree then moves them like any other flop. A spare flop's
output reaches only the next scan input, as a synchronizer's first stage
does, but the order does not keep it with its follower, since it is no
synchronizer. The chain count and lengths stay as in the table under
`Clock gating and scan`_.

Spread
------

An ECO wire runs from the logic to a group and back, so a reach of 40 um from
any cell to the nearest spare gives a wire of at most 80 um. With the flow's
estimate for signal wires (32.3 ohm and 0.173 fF a um), 80 um is 2.6 kohm and
14 fF. The group's ``BUFx4`` drives that at the slow corner in about 47 ps
(31 ps unloaded) plus about 18 ps in the wire itself, so the detour costs
about 35 ps over a short connection. A spare ``NAND2x1`` driving the same wire
takes about 87 ps, 40 ps more. Release 1.1's worst setup slack is +42.6 ps, so
a fix on any path can reach a group if its wire is driven by the buffer.

The groups stand on a grid of 10 columns and 3 rows over the core, a pitch of
36.6 x 24.4 um in the main outline (36.6 x 22.8 um in the short one). From the
middle of a cell of the grid the nearest group is 18.3 + 12.2 = 30.5 um away,
which leaves about 10 um for the groups that move aside. In run 015 the
farthest standard cell stands 32.0 um (main) and 31.6 um (short) from the
nearest spare. A group's place is the
grid point, or the nearest point in steps of two rows where the group stays
2 um clear of every macro and of the soft blockages in the channels, and 8 um
clear of the edges with pins, where the port cells stand. Placement puts the
groups there after global placement, as two rows of cells each, and detailed
placement legalizes them with the rest.

The 30 groups hold 512 cells and 61.1 um2, 0.58% of the standard-cell area.
Three bounds hold on each outline's final DEF, and ``make spare-cells`` fails
on a miss: every standard cell has a spare cell within 40 um (along x plus
along y, centre to centre), the spare cells take at most 2% of the
standard-cell area, and no spare cell is connected to anything but its own
ties and, for a flop, its clock leaf, the ``scan_en`` tree and its scan links.
The check also holds each group to the mix above and every spare flop to a
complete chain.

The spare cells are added after the floorplan's utilization is measured, so
the starting utilization stays that of the synthesized netlist (49.99% main,
53.55% short), and the placed figure counts them.


Revision 1
==========

Revision 1 is the block's first functional change after release 1.2. It adds
CTRL bit 1, REFRESH_EAGER, with which a subchannel takes a REFA as soon as one
is owed, whether or not requests wait, and a read-only REVISION register at
0x0C that reads 1. The interface document gives both, with the bounds on owed
REFAs. The bit is one register beside REFRESH_EN in ``config_registers``, and
each subchannel ORs it with the urgent compare of its refresh decision.

Design review F20 is fixed in the same revision. A REFRESH_EN clear inside a
refresh sequence empties the owed count, and the sequence's REFA then either
went out after the clear had completed or lowered the empty count, which
wrapped to 15. Each subchannel now gives a REFA only while one is owed::

    refresh_go = refresh_ready[side] && owed != 0

and uses it in place of ``refresh_ready`` for the command request, for the
REFRESHES event and for ``owed_down``. The state machine keeps the ungated
``refresh_ready``, so a sequence whose REFA is left out still passes through
RECOVER and waits out tRFC.

Revision 1 is synthesized and laid out from the RTL with the rest of the
block. Release 1.2's layouts stay revision 0. Revision 1 was first made in
metal alone on release 1.2's spare cells (run 018). That ECO, its patches and
its plan stay in ``eco/revision_1/`` and run at commit 6fbf3a3, but nothing in
the build uses them except the two bench patches, which the bench still
applies to the locked bench files.


Verification
============

The interface document and a Python reference model (``model/``) come before
the RTL. The model gives the expected data, marks and responses for any
sequence of requests, and writes the address-map vectors in ``tests/cases/``.
Its 32 tests run with ``make -C model test``.

Protocol models
---------------

Two small Murphi models check the metadata register protocol before its RTL.
``make model`` runs them outside CI with the C of the verifier compiled at
``-O2 -mcx16``, 4 threads and a limit of 300 s a run. Both check deadlock as
stuck states and as a liveness property (every request can still complete
from every reachable state).

.. list-table::
   :header-rows: 1
   :widths: 18 42 22 18

   * - Run
     - Size
     - States
     - Time
   * - protocol
     - one bank, 2 tags of one row, 2 bursts per row, 3 requests, 2 messages
       in flight each way, every initial mark pattern
     - 2,944,420
     - about 1 min
   * - pipeline, one bank
     - one bank, 2 tags of 2 rows, 3 requests, tRP 1, tRCD 2, tMD 1, RL 2
     - 416,670
     - under 30 s
   * - pipeline, two banks
     - as above with 2 banks sharing the shadow port, 2 requests
     - 70,982
     - under 10 s

The protocol model covers the messages between the controller's per-bank
state and the DRAM's registers and array, and a message that a state does not
expect is an error. It checks every read's data and every aperture read's
marks against the interface's outcome at acceptance, the DRAM's marks and data
at rest, that a clean register equals the array, and that the open-row flops
and the returned metadata agree at every RD and WR. The pipeline model steps
the per-bank pipeline cycle by cycle with all its tables (shadow entries,
reservations, write-back, open-row flops, load-pending, holding register) and
only the stalls and bypasses of this plan. Every cycle it checks that the
controller's marks equal the DRAM register, and at every RD, WR, aperture
read and MWR that the marks used are the register's.

The models leave out refresh, PREA, tRAS, tWR, tRTP, tWTR, tRTW, tFAW and the
second subchannel, because none of them moves a mark. The pipeline model also
carries no write data and uses shortened timing, and neither model has the
second burst of a line, whose marks are independent. They run with at most 3
requests, and with 2 in the two-bank run, because 3 requests with 2 banks ran
past the time limit. The protocol model's message link has any latency, which
covers every legal RL and WL.

``make -C model broken`` runs 11 deliberately broken variants, each of which
must fail with a counterexample (about 2.5 minutes in all). The port-only runs
switch the protocol model's internal checks off, so that the fault must show
as a wrong result at the ports.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Broken rule
     - Runs
     - Counterexample
   * - ACT ignores load-pending
     - protocol, protocol port-only, pipeline
     - C1 (R1)
   * - only MWR sets dirty
     - protocol, protocol port-only
     - C2 (R2)
   * - aperture request without a precharge
     - protocol, protocol port-only
     - C3 (R4)
   * - aperture request ignores load-pending
     - protocol, pipeline
     - C4
   * - merged ACT loads the raw read
     - pipeline
     - C5
   * - tRCD of 1
     - pipeline
     - C6

The models decided these rules of `Metadata registers`_ and `Shadow port`_:

* Aperture requests wait for load-pending (C4), and a bank has one MRL in
  flight.
* MRL data is written at c + RL + 2, reserved when the MRL is issued.
* The write-back is merged into the bank's next shadow read, and an MRL drops
  it.
* A reopened row takes its marks from the merged image (C5).
* RD and WR wait for the open-row marks after an ACT (C6).
* A WR that clears a mark sets dirty (C2).
* A read takes its zero decision from ``dfiN_rdmeta``.

The race of C1 shows only when RL + 2 > tMD. At the defaults the MRL data is
in the shadow at c + 14 and an ACT can come at c + 16 at the earliest, which
hides it. The load-pending check stays, because RL and tMD are programmable.

Each counterexample is a directed case of ``+test=zeroing``, C1 with RL = 20
and C6 with tRCD = 1. The cases use line A (0x0026_8C80, row 41, column 7,
tag 10, bit 71 of bank 4) and line B (0x0177_0080, tag 100 of the same bank).

Testbench
---------

The self-checking testbench is written from the interface document,
independently of the RTL. It has a behavioural LPDDR6 device per subchannel
that checks all rules of the interface's DRAM timing table, and a scoreboard
built from the interface. Its twelve runs are these:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Purpose
   * - ``+test=workload``
     - sustained sequential reads and writes, peak rate on the DFI and on
       AXI, sustained rate, a phase of writes over freshly zeroed memory,
       activity for power
   * - ``+test=latency``
     - open-row read hits at both phases and a WRAP at A[5] = 1, read command
       and return latency
   * - ``+test=zeroing``
     - tag misses, dirty write-back, aperture requests with the row open, the
       models' counterexamples, the load race with RL = 20
   * - ``+test=partial``
     - partial writes to marked and unmarked bursts, writes with every strobe
       low
   * - ``+test=ordering``
     - requests that meet on one burst, reads and writes accepted together,
       a read then a write to one line during a write stream
   * - ``+test=refresh_tags``
     - refresh under traffic, a change of tREFI, tag misses in every bank,
       tag misses in all 32 banks queued during a REFA so that MRL data
       lands while the banks' ACTs go out, with partial writes to marked
       bursts and reads of marked and unmarked ones
   * - ``+test=reset_controller``
     - ``rst_n`` alone in mid-traffic, falling and rising between clock
       edges while a handshake is due or ``reg_ack`` is high, a reset of
       the minimum width, an access in the first cycle after, and with WL
       16 a write whose WRs go out just before a minimum reset and another
       write in the first cycle after it
   * - ``+test=reset_register``
     - ``reg_rst_n`` alone in mid-traffic, falling between clock edges at
       each stage of a read and while ``reg_ack`` is high, an access in the
       first cycle after
   * - ``+test=register_port``
     - every register, handshake and exact counter values
   * - ``+test=errors``
     - illegal forms, DECERR and SLVERR, DECERR with an illegal form, error
       reads' beats
   * - ``+test=address_map``
     - the address-map vectors of ``tests/cases/``, checked on the DFI command
       fields
   * - ``+test=random``
     - random mixed requests against the scoreboard

The bench follows each reset pin through a model of its two-flop synchronizer,
so that it knows in which cycles a domain is in reset. The AXI ready outputs,
``axi_bvalid``, ``axi_rvalid`` and ``reg_ack`` must be 0 in those cycles, and
no command may go out after the first of them. Handshakes at the two edges
before the domain enters reset are taken as accepted and then lost.

Some checks run in every run. Every AXI and DFI output must change only at a
rising edge of ``clk``, and ``reg_ack`` and ``reg_rdata`` only at a rising
edge of ``reg_clk``, which catches an output gated by a reset pin that moves
between edges. The read data of every RD and MRL must start exactly RL cycles
after it, and no read burst of one subchannel may end in the cycle in which a
burst of the other ends, because the return buffer has one write port.

The workload run reports ``peak_bytes_per_cycle`` as the data bytes moved on
the DFI in the best 1,024 consecutive cycles, divided by 1,024. Every beat of
a RD on the read lanes and of a WR on the write lanes counts 16 bytes, and the
data of MRL and MWR is left out. The older figure, the AXI bytes of R and W
handshakes in the best window, is printed as ``axi_peak_bytes_per_cycle`` for
comparison. It can be higher, because the write buffer fills and the return
buffer drains inside the window.

Sign-off runs the testbench on the RTL and the netlists with coverage and
mutants, equivalence, crossings, timing in both modes at the slow and fast
corners, the layout checks, static IR drop, DRC and LVS. The project's own
scripts add a scan shift simulation through all chains, a short four-state
simulation in which no control output is unknown after reset, and the
floorplan check of both outlines (utilization, keep-outs, taps, pin sides,
macro orientation, routing layers and scan chains).


Unit interfaces
===============

The units meet at a few fixed boundaries. Every module runs on ``clk`` with a
synchronous active-high ``reset`` from the reset synchronizer unless stated.
The package ``lpddr6_mc_pkg`` holds the command codes, the response codes, the
request kinds and the types named below.

Requests from the ingress
-------------------------

The address map hands each accepted request to a queue as an
``mc_request_t``. It carries the ID, the kind (data, aperture or error), the
error response, the AXI length (for the beats of an error read), the
subchannel, the bank pair (banks 2 x pair and 2 x pair + 1), the burst of the
first beat, the row, the column, the tag and the mark index. For a data
request the tag is row >> 2 and the mark index is {row[1:0], column}. For an
aperture request the row is O[27:12], the column 60 + O[11:10], the tag
O[23:10] and the mark index 0.

Reads are pushed into the read queue with a valid strobe, one a cycle at most,
exactly three cycles after the AR handshake, errors included. The read queue
has no ready signal. The ingress keeps a credit count that starts at
``QUEUE_LINES``, takes one credit for each accepted AR and gets one back for
each pulse of ``rq_release``, which the read queue sends as it frees an entry
at the last R beat.

For writes the write queue offers one free entry (``wq_alloc_valid``,
``wq_alloc_entry``). The ingress holds up to 4 accepted AWs in order and takes
an entry for each good one with ``wq_alloc_take``, before its W beats, which
wait until their write has an entry. W beats go straight into the write buffer
through ``wbuf_write``, ``wbuf_address`` ({entry, burst}, where burst is A[5]
XOR the beat number), ``wbuf_data`` and ``wbuf_strobe``, registered one cycle
after the W handshake. The write is pushed into the write queue with
``wq_enq_valid``, its request and its entry exactly three cycles after its
last W beat, when both beats are in the buffer. Whether a burst is partial is
decided from the stored strobes in the write data path. When a read and a
write are pushed in the same cycle, the write is older. The ingress drives B
in AW order, and all AXI ready outputs, by itself. B is loaded from a queue
of 8 responses only while it is empty, so ``axi_bready`` reaches two flops.

Register access
---------------

``register_port`` does the ``reg_clk`` handshake, the crossing and the reset
bridge, and holds ``reg_ack`` low while either domain is in reset. On the
``clk`` side it gives a one-cycle ``access_valid`` pulse with
``access_write``, ``access_address`` and ``access_wdata``, and takes
``access_rdata`` from ``config_registers`` in the cycle after the pulse.
``config_registers`` decodes the access and provides the timing parameters
(``mc_timing_t``) and ``refresh_enable`` to the scheduler. It takes the STATUS
inputs (``dfi_init_complete``, queue empty flags, start-up done) and a
``mc_events_t`` each cycle, one bit per counted event and subchannel.

Wrappers
--------

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - Wrapper
     - Holds
     - Behaviour
   * - ``sram_2p_64x64``
     - ``fakeregfile_64x64``
     - separate read and write ports with 6-bit addresses, 64-bit data and a
       bit write mask. Read data is valid the cycle after the read enable and
       holds otherwise. A read and a write of one address in one cycle give
       undefined read data.
   * - ``sram_2p_32x46``
     - ``fakeregfile_32x46``
     - the same with 5-bit addresses and 46-bit data
   * - ``sram_1p_64x256``
     - ``fakeram7_64x256``
     - one port, 6-bit address, 256-bit data, no write mask, read data valid
       the next cycle
   * - ``clock_gate``
     - an ASAP7 ICG cell
     - ``enable``, ``test_enable``, ``gated_clk``. The user ORs its reset into
       the enable.
   * - ``sync_bit``
     - two flops
     - single-bit level crossing
   * - ``reset_sync``
     - two flops
     - asserts and releases at the second edge that samples the pin, bypassed
       by ``scan_mode``

The kit macro inside each SRAM wrapper is named ``u_macro``. The floorplan
scripts find the macros by these instance names, which must not change:
``u_write_datapath.u_data_buffer_0`` to ``_3`` (bits 63:0 in buffer 0) and
``u_write_datapath.u_strobe_buffer``, ``u_read_datapath.u_return_buffer_0``
to ``_3``, ``u_read_queue.u_payload`` and ``u_write_queue.u_payload``, and
``u_metadata_shadow.u_shadow_ram``. The other top-level instances are
``u_clk_reset``, ``u_reg_reset``, ``u_axi_ingress``, ``u_address_map``,
``u_read_queue``, ``u_write_queue``, ``u_bank_scheduler``,
``u_metadata_shadow``, ``u_write_datapath``, ``u_read_datapath``,
``u_register_port`` and ``u_config_registers``.

The R channel and the DFI ports are driven by the core units (queues,
scheduler and data paths), and the B channel and all ready outputs by the
ingress.
