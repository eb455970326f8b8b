=======================
Gangway-ASU design plan
=======================

The atomic-splitting unit sits in front of the four L2 slices of one GPU
memory partition. It takes vector atomics from the crossbar, splits each
128-byte line into four 32-byte sectors, executes every sector beside the L2
slice that owns it, and returns the old values once every sector has been
written. The design is built in ASAP7 at 900 MHz as a top level,
``asu_top``, that holds four copies of one hardened partition,
``asu_slice``. What you see at the ports and registers is given in the
interface specification.

==========  ============================  ==================  ================================
Level       Instances                     Cells (estimate)    Macros
==========  ============================  ==================  ================================
asu_slice   ``u_slice0`` to ``u_slice3``  22,000 each         new data, old data (64x256),
            (all R0)                                          lock table (64x64)
asu_top     1                             16,000 own, likely  request buffer (4 x 64x256),
                                          near 20,000         op table (2 x 128x64)
Unit                                      about 104,000       18
==========  ============================  ==================  ================================

The ALU lane count ``ALU_LANES`` (L) is a parameter of ``asu_slice``. It is
4 by default and may be 2. Any other value stops elaboration, because 3
lanes would split a CAS pair across two cycles and give no whole number of
cycles per sector. You set L once, after the first synthesis and placement,
to the value whose placed partition comes nearest 22,000 cells. The
figures below assume L = 4.


Operation
=========

An atomic passes through seven steps.

1. Ingress. The request is captured in flops on the north edge. Sector s is
   written into request-buffer macro ``s XOR h(A)``, so macro k holds only
   operands for slice k. All four macros use the same entry, taken from a
   64-entry free list. The op table receives tag, line address, opcode, lane
   mask, sequence number, request-buffer entry and slice map at entry
   ``seq mod 128``. Requests with an illegal opcode or no participating
   sector take an op-table entry only and touch no slice.
2. Split. The splitter takes ops in arrival order, straight from ingress
   when its queue is empty and from the op table otherwise. It sends a
   header (sequence number, line address, sector s, opcode, 8 mask bits,
   request-buffer entry) to every participating slice in the same cycle, and
   only when each of them has a header credit. Every slice therefore sees
   ops in one global order. The four partitions are one netlist, so s
   travels in the header. The splitter records the op's slice set for the
   merge.
3. Lock. Each slice takes headers in order. A busy bit per lock index, kept
   in flops, lets the head check and take its lock in one cycle. A head
   whose index is busy moves into an 8-entry park buffer, and a younger
   header whose index is busy or already parked parks behind it, so sectors
   of one index keep their order while other lines pass. A full park buffer
   stops the queue. On acquisition the lock table entry (line address,
   sequence number, state, opcode, lane mask, s, request-buffer entry, 63
   bits) is written, the L2 read is requested, and the index is pushed onto
   the outstanding-read FIFO.
4. Operand fetch. A prefetch pointer runs up to 4 entries ahead of the L2
   data in the outstanding-read FIFO. For each entry the slice reads the
   lock table and asks the top for the operand. The top queues the request
   in a 4-entry fetch FIFO for that slice, reads request-buffer macro k when
   no ingress write needs it, and sends the 256 data bits straight to the
   partition's input flops. The request-buffer entry is freed once every
   participating slice has fetched it.
5. Execute. L2 read data returns in request order and pairs with the head of
   the 4-entry operand queue. The slice accepts it only when that operand is
   present. The ALU handles L lanes a cycle. The result goes to
   ``new_data[index]`` and the L2 data to ``old_data[index]`` in one cycle,
   and the slice reports ready with the op id.
6. Commit. The merge commits an op when every slice in its set is ready, a
   return credit is held, and each of those slices has a commit credit. It
   reads the op table and sends each slice its commit (op id, line address,
   s, opcode, 8 mask bits). The slice reads both data macros, issues the L2
   write, and clears the busy bit in the cycle the write is accepted. Only
   then does its masked old data enter the old-data FIFO, so a return never
   overtakes its L2 write.
7. Return. Returns leave in commit order. For the oldest committed op the
   merge pulses ``merge_send`` to its slices once each has reported its
   write done, places each slice's 256 bits back at sector position
   ``k XOR h`` through the return butterfly, and sends tag, status and 1024
   bits. The op-table entry is then freed, and a retire pointer walks over
   freed entries in sequence order. Request credits count only entries
   behind that pointer as free, so a new op can never take the entry of an
   older op that is still parked.

Same-address sectors always meet in the same slice at the same lock index,
so they execute in arrival order. Every slice handles ops in one global
order, so an op waits only for older ops and the oldest op can always
proceed. A parked sector waits only for an older holder of its index, so
parking keeps that argument. Two lines with the same lock index serialize,
which costs throughput but not correctness.


Partition
=========

Each partition holds the header queue (8 entries), the lock logic with its
64 busy bits, park buffer and lock table, the outstanding-read FIFO and
prefetch pointer, the 4-entry operand queue, the ALU, the new-data and
old-data macros, the commit register and 6-entry commit queue, the L2 write
register and the 6-entry old-data FIFO. Every narrow input is registered
inside the partition and every output comes from a flop. The top registers
its end of the narrow ports but not the two 256-bit buses.

.. list-table::
   :header-rows: 1
   :widths: 32 8 60

   * - Ports
     - Dir
     - Protocol
   * - ``split_valid``, ``split_seq``, ``split_addr``, ``split_sector``,
       ``split_opcode``, ``split_mask``, ``split_entry``
     - in
     - Pulse per header, sent only with a header credit. The top starts
       with 8 credits per slice.
   * - ``split_credit``
     - out
     - Pulse per header leaving the header queue
   * - ``opnd_req_valid``, ``opnd_req_entry``
     - out
     - Pulse per fetch, in the order the slice will consume the operands
   * - ``opnd_data_valid``, ``opnd_data``
     - in
     - Valid from a top flop, data straight from the macro output, in the
       cycle after the macro read. Returned in request order.
   * - ``merge_ready_valid``, ``merge_ready_id``
     - out
     - Pulse when the new and old data of an op are written
   * - ``merge_commit_valid``, ``_id``, ``_addr``, ``_sector``,
       ``_opcode``, ``_mask``
     - in
     - Pulse per commit, sent only with a commit credit (6 per slice) and
       processed in arrival order
   * - ``merge_commit_credit``
     - out
     - Pulse per old-data FIFO pop
   * - ``merge_done_valid``
     - out
     - Pulse per accepted L2 write, in commit order
   * - ``merge_send``
     - in
     - Pulse from a top flop, one op per cycle at most
   * - ``merge_old_data``
     - out
     - Popped sector, held until the next send
   * - ``l2_*``
     - both
     - As ``l2sK_*`` of the top
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[3:0]``,
       ``scan_out[3:0]``
     - in, out
     - ``rst_n`` is synchronous and registered once more inside

The slice takes a commit, a ``merge_send`` or operand data from the cycle
after its cause.

If ``merge_send`` is high in cycle t, the slice registers it at the end of
t, loads the FIFO head into the ``merge_old_data`` flops at the end of
t + 1, and the top captures that sector in its return flops at the end of
t + 2. ``xbar_rsp_valid`` is high in t + 3.


Memories
========

Every macro is reached through a wrapper with a behavioural model of its
own. The fakeram views are typical-only, so their timing carries a 10% derate
and every figure that depends on them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 20 22 7 8 33 10

   * - Use
     - Wrapper, macro
     - Ports
     - Count
     - Accesses per op at L = 4
     - Bits used
   * - Request buffer, macro k for slice k
     - ``asu_sram_64x256``, fakeram7_64x256
     - 1RW
     - 4 (top)
     - 1 write at ingress, 1 read at fetch. Full at 2 cycles an op.
     - 256
   * - Op table
     - ``asu_rf_128x64``, fakeregfile_128x64
     - 1R1W
     - 2 (top)
     - 1 write, 1 read at commit, 1 more at split when backlogged
     - about 105 of 128
   * - Lock table
     - ``asu_rf_64x64``, fakeregfile_64x64
     - 1R1W
     - 1 (slice)
     - 1 write at acquisition, 1 read at prefetch
     - 63
   * - New data, old data
     - ``asu_sram_64x256``, fakeram7_64x256
     - 1RW
     - 2 (slice)
     - 1 write and 1 read per sector each. Full at 2 cycles a sector.
     - 256

Ingress writes have priority over fetch reads, commit reads over split reads,
and result writes over commit reads. Result writes take fixed cycles (old
data the cycle after the L2 handshake, new data as the ALU finishes), so a
commit read never moves them and E stays 6. The register files return the
old word when the address being written is read in the same cycle, and the
RTL therefore bypasses wherever it needs the new one.


ALU
===

The ALU has L lanes and three pipeline stages, and every opcode takes the
same three stages, so results never collide. FADD is planned as alignment,
significand add with leading-zero count, and normalization with rounding.
The integer operations finish in the first stage and pass the other two.
The approved list has no full adder, half adder or majority cell, so the
adders and comparators are written as parallel-prefix trees that map onto
NAND, NOR, XOR and AOI21/AOI22 gates. This is the hardest logic in the
design at 1.111 ns at SS.

The execute latency E follows from the pipeline. For L = 4, with the L2 read
data transfer in cycle t:

=======  ==================================================
Cycle    Step
=======  ==================================================
t        L2 data captured, operand at the queue head
t + 1    lanes 0 to 3 in stage 1
t + 2    lanes 4 to 7 in stage 1, lanes 0 to 3 in stage 2
t + 3    lanes 4 to 7 in stage 2, lanes 0 to 3 in stage 3
t + 4    lanes 4 to 7 in stage 3
t + 5    new data and old data written at the lock index
t + 6    ``merge_ready_valid`` high
=======  ==================================================

So E = 6. At L = 2 the four lane groups enter one cycle apart, the last
leaves stage 3 in t + 6, and E = 8.


Commit loop
===========

The commit loop runs from the last slice's ready, through the merge, to the
release of the lock and the next acquisition of the same index. It sets the
throughput of one hot line and must stay within 10 cycles.

=======  =========  ========  ============================================
Stage    Cycle      Level     Step
=======  =========  ========  ============================================
0        r          slice     ready registered, ``merge_ready_valid`` high
1        r + 1      top       top input register
2        r + 2      top       ready set of the op updated
3        r + 3      top       commit pick, op-table read address
4        r + 4      top       op-table data into the commit register,
                              ``merge_commit_valid`` high
5        r + 5      slice     slice commit register
6        r + 6      slice     new-data and old-data macro read
7        r + 7      slice     L2 write register
8        r + 8      slice     ``l2_wr_valid`` high, write accepted, busy bit
                              cleared
9        r + 9      slice     next sector of that index acquires
=======  =========  ========  ============================================

The loop is 9 cycles against the limit of 10, and its read request is valid
from r + 10. The stages hold only while ``l2_wr_ready`` is high. The L2
handshake drives its outputs from flops and uses ready in the same cycle,
because a registered ready would add a cycle. Commit reads of the op table
take priority over split reads, so a backlogged splitter cannot push stage 4
back.

For an L2 read latency of λ cycles (read request transfer to read data
transfer), back-to-back ops on one line complete one per 1 + max(λ, 6) +
E + 9 cycles, which is max(λ, 6) + 16 at L = 4.


Throughput
==========

Because h permutes the sectors, every line sends exactly one sector to each
slice, and with full masks the slices share the work evenly on any address
stream. A slice's ALU takes 8/L cycles per sector. Every 1RW macro sees
exactly two accesses per op (the request buffer a write and a fetch, each
data macro a write and a commit read), and the op table read port at most
two, so at L = 4 the ALU and the macros all reach full occupancy at 2 cycles
per op. The two link ports and the L2 read and write channels each carry one
transfer per op, half their capacity. The unit therefore accepts one atomic
every 8/L cycles, 2 at L = 4 and 4 at L = 2.

At 2 cycles per op, the 64 request-buffer entries sustain the rate while an
entry lives up to 128 cycles from ingress to its last fetch, and the 128
op-table entries while an op lives up to 256 cycles from ingress to its
return, oldest first. These bound the L2 latency at which the workload figure
holds.


Clocks and resets
=================

=======  ========  ======================  ======================================
Clock    Port      Period                  Domain
=======  ========  ======================  ======================================
clk      ``clk``   1.111 ns, 10 ns shift   everything except the AHB-Lite bridge
hclk     ``hclk``  3.333 ns, 10 ns shift   AHB-Lite bridge, asynchronous to clk
=======  ========  ======================  ======================================

The modes are ``func`` and ``shift``, both with 30 ps setup and 8 ps hold
uncertainty. Setup and hold are checked at the SS (0.63 V, 100 C) and FF
(0.77 V) corners with 5% OCV. Every flop other than a synchronizer resets
synchronously, because no ASAP7 scan flop has an asynchronous reset. Clock
gates (``asu_clock_gate``) sit on the wide data registers, and ``test_mode``
opens them all.

``clk`` and ``rst_n`` enter at the centre of the north edge. ``rst_n``
passes an ``asu_reset_sync`` on clk and two registered stages to the top
logic and the partitions' ``rst_n`` pins, and each partition registers it
once more. Assertion reaches every flop of both levels within four clk
edges. The minimum low time of 16 clk cycles covers those edges and holds
every flop in reset for at least 12 more. After the release the top leaves
reset on the fourth edge and waits 16 cycles more before its first request
credit, so the crossbar and L2 ends, which leave reset within 8 cycles, are
ready before any credit is sent.

``hresetn`` is deasserted synchronously by the fabric and used directly by
the bridge as a synchronous reset. One hclk cycle is enough. A request that
the reset cuts short can still be seen by the clk side, but it is resolved
there within three clk cycles (3.3 ns), well before a new access after the
reset can load the held word at the end of its data phase, two hclk cycles
(6.7 ns) later.

Four kinds of signal cross between the domains, each bounded by
set_max_delay of one clk period (1.111 ns):

* the request of the register handshake, through an ``asu_sync`` on clk,
* its acknowledge, through an ``asu_sync`` on hclk,
* the held words in both directions, which no reset clears and which are
  stable while the request or acknowledge is high,
* the core-in-reset flag, set by ``rst_n`` and released through an
  ``asu_reset_sync`` on hclk once the clk side is out of reset.

The hold margin of the SRAM inputs is the main clock-tree rule. The fakeram
views ask 50 ps of hold, 58 ps with the uncertainty, and the only usable
delay is a BUFx2 (13 to 15 ps at FF), because every delay cell is an xp size.
The clock tree therefore makes every SRAM clock pin arrive at least 25 ps
before the registers that drive it, and the cell counts allow two buffers
per SRAM input. Each SRAM's clock pin has a buffer of its own, fed from a
tap on the register tree at the first level, counted up from the SRAM, that
gives the lead at both corners with 5 ps kept for repair. At the top an SRAM
can lie several hundred um from that level, so its feed has a repeater every
100 um and delay buffers beside the tap bring the lead to within one buffer
of 30 ps. A single feed buffer on the long wire made request-buffer bank 0
247 ps early with global-route parasitics (run r12). The macros have 4,024
input pins (1,344 in the top, 670 in each partition). The 384 write-mask
pins of the register files are tied high, so 3,640 pins need the margin.
These figures rest on the typical-only views and are estimates.

The top's tree clocks each partition ahead of the top's registers by the
partition's own mean insertion delay, so that the registers on both sides of
a partition port are clocked together, as the port budgets assume. The
partitions hang on a root buffer of their own under the ``clk`` port, through
a repeater every 100 um, and delay buffers go in at the root of the top's
register tree (or ahead of an early partition) until every partition lies
within half a buffer of its target at SS. The partition's view directory
gives its insertion delay at SS and FF, measured on its final database with
extracted parasitics. The clock tree report of the top lists each
partition's lead against that target at both corners.


Port budgets
============

Each budget is the clk period (1111 ps) less the external delay less 30 ps of
setup uncertainty. Every top port is driven by a BUFx4_ASAP7_75t_R and loads
5 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Ports
     - External delay
     - Left inside
   * - Crossbar request in, return out
     - 720 ps
     - 361 ps for a port buffer and wire to the ingress flop, or from the
       return flop to the pin
   * - L2 at the top
     - 390 ps
     - 30 ps for the top's port buffer and wire
   * - L2 at the partition
     - 420 ps (390 + 30)
     - 661 ps, which includes the same-cycle use of ready
   * - Partition inputs from the top
     - 667 ps (60%)
     - 414 ps to the input flop
   * - Partition outputs to the top
     - 778 ps (70%)
     - 303 ps from the output flop
   * - AHB-Lite
     - 1667 ps (50% of hclk)
     - 1636 ps
   * - Test ports, functional mode
     - 50% of the period
     - 50% less 30 ps

Both crossbar flop banks sit on the north edge under their pins, so 361 ps
holds. The request butterfly and the request-buffer write take the next
cycle, or two with a register between the butterfly's levels if placed
timing across the 860 um width needs it. The operand bus leaves the macro
(218 ps typical, 240 ps derated) with about 427 ps to reach the partition
pin, and the old-data bus has 778 ps from the partition pin through the
return butterfly to the return flops. The partition budgets are a first
split and are revised from placed timing.


Floorplan
=========

The top is about 860 x 215 um (4:1), resized from the first placement. The
four partitions, about 200 x 64 um each, sit R0 in a row along the south
edge with 10 um channels that hold no cells, so 4 x 200 + 3 x 10 = 830 um,
plus 15 um at each end. Below them a band of rows about 8 um high carries the
top's L2 port buffers, and the top's L2 pins lie on the south edge directly
below each partition's own. Above them the top strip is about 140 um high,
so 8 + 64 + 140 = 212 um plus edge rows.

The strip's height is set by wiring. Each butterfly moves 1,024 bits, and
every cut between two partition spans carries 1,024 wires of each. A
fakeram7_64x256 blocks M1 to M4, so request-buffer macro k sits low in the
strip above partition k with its pins facing the logic, and the butterflies
run in a band above the macros, under the north flop banks. The op-table
macros, splitter and merge sit at the centre, and the AHB-Lite bridge at the
west end.

Crossbar pins are on the north edge, ordered by lane so that sector s lies
above partition s, with ``clk`` and ``rst_n`` at its centre. Each sector's
request and return data flops and its lanes' mask flops sit under their own
pins, in the third to sixth rows below the north edge, because the crossbar
leaves 361 ps for the pin, the port buffer and the wire. The two rows at the
edge hold the port buffers. Placement puts each flop at its pin's x before
global placement and holds it there throughout. The ten sector-hash flops
are placed in the same way under the centre of the address pins. (Until run
r16a a 12 um band per sector bounded these flops in y only, and one settled
147 um from its pin.) AHB-Lite pins are on the west edge and the test ports
on the east edge. Pins on the north and south edges use M5, and those on the
west and east edges M4.

Inside a partition the new-data macro sits on the west edge (MY) and the
old-data macro on the east edge (R0), each mid-height with about 8 um of rows
above and below, so both pin edges face the centre. The lock table, header
queue and input registers are at the north centre, the ALU lanes in the
centre, the L2 pins on the south edge and the top's pins on the north edge.

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only
power. Over the partitions the top has only M7, so every horizontal top wire
runs in the strip.


Main sizes
==========

The macro sizes come from the kit's LEF views.

==================  ===============  =========  ===========  =============
Macro               Size (um)        Area um2   Per slice    In the top
==================  ===============  =========  ===========  =============
fakeram7_64x256     33.25 x 46.80    1,556.1    2            4
fakeregfile_64x64   8.36 x 28.00     234.1      1            0
fakeregfile_128x64  8.36 x 33.60     280.9      0            2
Total                                           3,346.3      6,786.2
==================  ===============  =========  ===========  =============

A partition of 200 x 64 um is 12,800 um2, and 54% of it is 6,912 um2. Less
the 3,346 um2 of macros, 3,566 um2 is left for the 22,000 cells, about
0.162 um2 a cell, including scan flops and hold buffers. The top's own cells
and macros need about 10,000 um2 of the 127,000 um2 in the strip and band,
so its size is set by wires and pins, not by area.

The top's own count is about 6,100 flops, about 4,780 port buffers (one per
top signal port) and 4,096 butterfly select cells (2 butterflies x 2 levels
x 1,024 bits), so it is expected near 20,000 cells rather than 16,000. The
planned size is corrected from the first synthesis, and nothing is added or
cut to meet it.

===============  ======  =====  =====================
Edge             Pins    Layer  Tracks on the edge
===============  ======  =====  =====================
Partition north  661     M5     4,166 (200 um)
Partition south  620     M5     4,166 (200 um)
Top north        2,157   M5     17,916 (860 um)
Top south        2,480   M5     17,916 (860 um)
Top west         96      M4     4,479 (215 um)
Top east         50      M4     4,479 (215 um)
===============  ======  =====  =====================

A partition's north edge carries 375 signal inputs and 274 outputs from the
top plus 12 clock, reset and test pins. Its south edge carries the 620 L2
pins. The top's north edge carries 1,111 request pins, 1,044 return pins,
``clk`` and ``rst_n``.

About 2,050 wires cross each cut between partition spans in the strip (1,024
per butterfly and some control). Counting the horizontal layers M4 and M6
only, and leaving M2 to local wiring, a cut that passes above a
request-buffer macro offers 93 um of M4 (1,941 tracks) and 140 um of M6
(2,187 tracks), 4,128 in all, so the butterflies need about half of them. A
62 um strip would offer 1,286, less than the wires. The top global route
confirms this figure.


Power
=====

The partition grid is M1/M2 rails with M5 and M6 straps, and the partition's
power pins are on M6. The top uses the same rails and straps for its own
rows and adds M7, M8 and M9 straps. Macro grids join the top's M7 to each
partition's M6 and add straps over the SRAMs. M8 and M9 carry only
power. The top is fed from an assumed bump array at a 50 um pitch for each
rail, 72 VDD and 68 VSS bumps over the die, each bump modelled as points on
the M9 straps under its pad (see Top power grid).

The static IR limit of 3% is split into 0.5% inside a partition and 2.5% in
the top, because the drops of the two levels add, and a partition fed over
its own M6 straps drops far less than the top does between bumps.

SRAM power for IR is an estimate, because the views carry no usable power
data: 4 mW per 64x256, 2 mW per 128x64 and 1 mW per 64x64. That gives 9 mW
per partition, 20 mW in the top and 56 mW for the unit.


Top power grid
--------------

Sign-off judges static drop with the kit's resistances, which are 0.401
ohm/sq on M7, M8 and M9 alike, 0.38 on M6 and 0.463 on M5, with 8.2 ohm for
each V6 or V7 cut and 6.3 ohm for each V8 cut. The values that the grid
script gives M8 and M9 serve only the flow's own analysis.

The drop solver sees a partition or an SRAM as its abstract and draws the
macro's current at the centre of each of its supply pin shapes. A partition
therefore takes its 45.8 mA per rail at 12 points on its vertical centre
line, 3.8 mA each, and an op-table macro takes its 10 mA at 45 points on its
own centre line. The grid must bring each rail to those points, not only to
the macro's edge. The partition's own grid spreads the same current over
its area in silicon, so the top also keeps its 10.8 um M7 straps over the
partitions.

The currents of run r13c at 0.7 V are:

=====================  ==========  ============  ==========  ===============
Load                   Power (mW)  Current (mA)  Area (um2)  Density (A/mm2)
=====================  ==========  ============  ==========  ===============
Partition, each        32.1        45.8          14,057      3.3
fakeram7_64x256, each  6.7         9.6           1,556       6.1
fakeregfile_128x64     7.0         10.0          281         35.6
Top cells              39.1        55.9          131,349     0.43
Die                    208.2       297           194,363     1.5
=====================  ==========  ============  ==========  ===============

In r13c the top's M7 straps cross each partition pin 5.1 um and 5.7 um from
its centre, so about 2 mA on each side runs through 5 um of the 0.288 um M6
pin (1.32 ohm/um, 6.8 and 7.5 ohm). That segment alone gives 14 to 17 mV of
the 23.6 mV that sign-off reads at u_slice2. The op tables read 22 mV, because
their current also enters at the pin centres and their 0.12 um M5 straps
(3.86 ohm/um) reached M6 only every 10.8 um. The path from a bump to one
VDD pin centre of u_slice2, at 3.8 mA a pin, is:

=================================  ========================  ========================
Segment                            r13c                      This grid
=================================  ========================  ========================
M6 pin to its centre               5.1 um, 6.8 ohm           0.31 um, 0.41 ohm
V6, 0.544 x 0.288 um at 0.078 um   28 cuts, 0.29 ohm         28 cuts, 0.29 ohm
M7 to the M8 strap (0.74 ohm/um)   up to 5 um, 3.7 ohm       0.3 um, 0.2 ohm
V7 under the M8 strap              147 cuts, 0.056 ohm       154 cuts, 0.053 ohm
M8 to the M9 strap                 up to 5 um, 1.25 ohm      0.5 um, 0.12 ohm
V8 at 0.114 um                     196 cuts, 0.032 ohm       270 cuts, 0.023 ohm
M8 and M9 per rail to the bumps    2.5 ohm/sq each way       1.27 ohm/sq each way
=================================  ========================  ========================

The grid has these straps. Pitches are those of one VDD and VSS pair.

=====  =====  ==========  ============  ==========  ============================
Layer  Dir.   Width (um)  Spacing (um)  Pitch (um)  Where
=====  =====  ==========  ============  ==========  ============================
M5     V      0.12        0.072         10.8        Core, 2.7 over fakeram7
                                                    and 1.35 over the op tables
M6     H      0.288       0.096         10.8        Core, 3.072 over the op
                                                    tables
M7     V      0.544       0.096         10.8        Core and partitions, plus a
                                                    pair 0.072 apart on each
                                                    partition's and op table's
                                                    centre line
M8     H      1.7         1.0           5.4         Die, one pair on each pair
                                                    of partition pins
M9     V      2.0         1.0           6.264       Die, one pair on each
                                                    partition's centre line
=====  =====  ==========  ============  ==========  ============================

The M8 pitch is the partition pin pitch, and 1.7 um is the widest strap that
fits twice into 5.4 um with the 1.0 um spacing that the LEF gives straps
over 1 um wide and the deck gives long edges. The M9 width is the deck's
maximum, and 6.264 um is a 36th of the 225.504 um partition pitch, so every
partition's centre line gets a pair. Each rail then has 0.401 x 5.4 / 1.7 =
1.27 ohm/sq on M8 and 0.401 x 6.264 / 2.0 = 1.26 ohm/sq on M9, against
0.401 x 10 / 1.6 = 2.5 ohm/sq on both in r13c. The grid script reads the
partition pins, the partition pitch and the core from the database, so the
straps follow the floorplan.

The M7 pair on a partition's centre line lands V6 arrays 0.31 um from each
pin centre, and the M8 straps run right beside each pin pair, so the V6, V7
and V8 arrays that serve a pin lie within about 0.5 um of each other. The
op-table macros get M5 at 1.35 um, M6 at 3.072 um and an M7 pair on their
centre line, and their grids have no side halo because the two macros abut.
The V6 and V8 arrays keep the cut pitches of 0.078 um and 0.114 um that the
deck needs.

The bump array is unchanged, with VDD bumps at (25 + 50i, 25 + 50j) um and
VSS bumps at (50i, 50j) um, each with a 16 um pad. A bump is written as four
points on each M9 strap of its net whose centre lies under the pad, which
is two or three straps here, so sign-off gets 704 VDD and 736 VSS feed
points (576 and 544 in r13c).

The grid was judged before the rebuild with analyze_power_grid on a copy of
the r13c final database whose supply wiring was replaced by this grid, with
the kit's resistances, the instance power of r13c and the regenerated feed
points. On the r13c grid the same estimate reads 3.37% on VDD and 3.59% on
VSS, as sign-off does. On this grid it reads 1.41% (9.9 mV) on VDD and 1.42%
(9.9 mV) on VSS. The worst points move to the top's rows under the north
pins, which read 11.3 mV in r13c and are fed by the M5 and M6 straps alone.
The partitions read 2.3 mV (VDD) and 2.4 mV (VSS), the op tables 2.4 mV and
the request buffers 3.8 mV. Sign-off on the rebuilt top read 2.06% on VDD
and 1.75% on VSS in run r16a, and 1.97% and 2.05% in run r17a.

The grid takes this share of the signal tracks, counting a track as taken
where a wire of minimum width on it would break the spacing to a strap. M8
and M9 carry no signals, because the top routes up to M7.

=====  ============  ============  ============  ============  ============  ============
Layer  Die, r13c     Die, new      Partitions,   Partitions,   Op tables,    Op tables,
                                   r13c          new           r13c          new
=====  ============  ============  ============  ============  ============  ============
M5     4.2%          4.3%          0.1%          0.1%          18.7%         40.7%
M6     6.0%          6.1%          0.0%          0.0%          8.3%          25.0%
M7     13.1%         13.2%         13.4%         13.6%         8.6%          16.6%
=====  ============  ============  ============  ============  ============  ============


Cell list and threshold voltages
================================

A script reads the installed Liberty at build time and writes the approved
cell list. It removes every cell of fractional drive (size ``xp`` followed
by digits), the FA, HA and MAJ cells, and the AO, AOI, OA and OAI cells with
two or more three-input terms (AO33, AO331 to AO333 and the like). The list
governs synthesis, repair, clock tree and hold fixing at both levels. SLVT
cells stay at 25% or less of each level's cells. A report from the final
netlists gives the banned count, which must be zero, and the SLVT share at
each level.


Protocol models
===============

Two Murphi models check the ordering and commit rules before and beside the
RTL (``make model``, outside CI, about 13 minutes on two threads). The
message model holds the crossbar, the top and two slices with their L2
slices, at 2 lines, 3 ops and 2 credits of each kind. The lock pipeline
model holds one slice cycle by cycle: header queue, busy bits, park
buffer, release bypass, outstanding reads and commits, at 2 or 3 lock
indices. Both check ownership of each lock index, returned data against
arrival order, same-sector order, return after every write of the op, and
deadlock. The models' own document, Protocol models, lists their sizes,
state counts and what they leave out (lanes, strobes, opcodes other than ADD
and XCHG, resets in mid-traffic, the AHB-Lite side).

The models fixed these rules, which the RTL follows:

* Op-table entries count as free only in sequence order. With any free
  entry counted, an op that is still waiting for L2 data loses its entry to
  a request 128 ops younger (counterexample of the old rule).
* The crossbar grants no return credit before the first request credit
  after reset. Otherwise a credit sent while the unit is still in reset is
  lost for good (counterexample).
* One lock acquisition per cycle, the oldest eligible parked sector before
  the queue head. A head that goes first can starve a parked sector of the
  same index behind a steady stream of other lines (counterexample).
* Eligibility of parked sectors may be kept in flops, set when the index is
  released. An assertion compares them with the busy bits every cycle.
* A commit credit covers a slot of the 6-entry commit queue and then an
  entry of the 6-entry old-data FIFO, and comes back when the FIFO pops.
* Only ops that share a sector return in arrival order. Two ops on one line
  with disjoint sectors may return in either order.

The models also showed that commit reads always ahead of result writes, with
a one-entry result buffer, lose a result when three commits arrive on
consecutive cycles. The RTL instead gives result writes the data macros in
fixed cycles and has no result buffer. That rule is not modelled. Each data
macro grants a commit read on its own, so a commit read that meets result
writes to the two macros in consecutive cycles loses one cycle, and the loop
is then 10, at the limit. The bench's workload run paces read data to force
that case on every slice and fails a loop over 10.


Measured figures
================

Each measured figure names the run in ``runs/`` that gave it.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Figure
     - Plan
     - Measured
   * - Partition cells and flops, first synthesis
     - 22,000 and 4,800
     - 26,668 cells and 6,767 flops (run r07)
   * - Top own cells and flops, first synthesis
     - 20,000 and 6,100
     - 26,130 cells and 5,192 flops (run r08)
   * - Partition utilization at first placement
     - 54%
     - 53.2% at the start and 58.9% placed (run r07)
   * - Top global route overflow
     - none
     - None on the top's clock-tree database after its layer reservation and
       the partitions' scan buffers were fixed, against 3,986 tracks before
       (run r12)
   * - Hold buffers at SRAM inputs, per level
     - at most 2 per input
     - Partition 5,305 at the tree, 438 after global route and 204 in the
       ECO, for 670 SRAM inputs and 6,767 scan links (runs r07, r11). Top
       4,908 at the tree and 425 after global route (runs r09c, r12), and
       5,574 and 77 with the crossbar flops under their pins (run r17a).
   * - Static IR drop, partition and top
     - 0.5% and 2.5%
     - Partition 0.367% after the ECO's straps over the lock table (run
       r11b), against 0.544% before (run r07). Top 1.97% on VDD and
       2.05% on VSS at sign-off (run r17a).
   * - SLVT share, partition and top
     - at most 25%
     - Partition 2.43% of instances, 2.02% of cell area (run r11b). Top
       4.33% of instances (run r16a).
   * - ``cycles_per_atomic``, ``commit_loop_cycles``
     - 2.0 and 9
     - 2.000 and 9 (run r04 and every later bench run)


RTL freeze
==========

The RTL is frozen at commit 00ebd08. Both levels are implemented from it,
and the partition's sources have not changed since commit 2ea46e8. A later
change to the design is made as an ECO on the frozen databases, except for
the change below, which the top's timing report required.

.. list-table:: Changes after freeze
   :header-rows: 1
   :widths: 20 45 35

   * - Unit
     - Change and reason
     - Run again
   * - Ingress (top)
     - The sector hash is registered as the address is captured, with one
       copy of each bank's source sector, instead of being computed from
       the captured address in the next cycle. Run r15a's sign-off read
       setup -143.3 ps at SS at 642 endpoints, 618 of them from the line
       address through the hash's five XOR levels and the select fanout
       of 1,024 butterfly muxes to the request-buffer write data. The
       registered values equal the old combinational ones in every cycle,
       and an assertion in the ingress checks that. The address inputs now
       pass the five XOR levels before the hash registers, within the
       crossbar's 361 ps (run r15a: 55.7 ps to spare on the address
       inputs, with up to four hold buffers in their paths).
     - The bench (12 runs pass), and on run r16a sign-off's bench,
       mutants (96.7% and 90.0%), equiv and rtl checks, which pass
