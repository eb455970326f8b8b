=======================
Gangway-ASU interface
=======================

The atomic-splitting unit ``asu_top`` executes vector atomics for one GPU
memory partition. You send it a 128-byte-aligned atomic on the crossbar
request link. It splits the line into four 32-byte sectors, reads each
participating sector from the L2 slice that owns it, computes the new value
beside that slice, writes the sector back, and returns the old values on the
crossbar return link. Configuration and error counters are reached over
AHB-Lite.

All ports except the AHB-Lite ports belong to ``clk``. The AHB-Lite ports
belong to ``hclk``, which is asynchronous to ``clk``. A transfer on a
valid/ready pair takes place at a rising clock edge at which both are high.
A pulse is a signal that is high for exactly one cycle.


Ports
=====

``K`` stands for the L2 slice number 0 to 3, so each ``l2sK_`` row is four
sets of ports.

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 61

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 900 MHz (1.111 ns)
   * - ``rst_n``
     - in
     - 1
     - Reset of the clk domain, active low, asserted asynchronously
   * - ``xbar_req_valid``
     - in
     - 1
     - A request is present, one cycle per request
   * - ``xbar_req_data``
     - in
     - 1024
     - Operand. Lane i is bits 32i+31 to 32i
   * - ``xbar_req_mask``
     - in
     - 32
     - Bit i selects lane i
   * - ``xbar_req_addr``
     - in
     - 33
     - Line address A (byte address bits 39 to 7)
   * - ``xbar_req_opcode``
     - in
     - 4
     - Operation
   * - ``xbar_req_tag``
     - in
     - 16
     - Source tag, returned unchanged
   * - ``xbar_req_credit``
     - out
     - 1
     - Pulse per request credit
   * - ``xbar_rsp_valid``
     - out
     - 1
     - A return is present, one cycle per return
   * - ``xbar_rsp_data``
     - out
     - 1024
     - Old values. Lane i is bits 32i+31 to 32i
   * - ``xbar_rsp_status``
     - out
     - 2
     - Status code
   * - ``xbar_rsp_tag``
     - out
     - 16
     - Tag of the request
   * - ``xbar_rsp_credit``
     - in
     - 1
     - Pulse per return credit
   * - ``l2sK_rd_req_valid``
     - out
     - 1
     - Sector read request
   * - ``l2sK_rd_req_ready``
     - in
     - 1
     - L2 accepts the read request
   * - ``l2sK_rd_req_addr``
     - out
     - 35
     - Sector address {A, s} (byte address bits 39 to 5)
   * - ``l2sK_rd_data_valid``
     - in
     - 1
     - Read data present
   * - ``l2sK_rd_data_ready``
     - out
     - 1
     - Unit accepts the read data
   * - ``l2sK_rd_data_data``
     - in
     - 256
     - Sector data. Lane j of the sector is bits 32j+31 to 32j
   * - ``l2sK_wr_valid``
     - out
     - 1
     - Sector write
   * - ``l2sK_wr_ready``
     - in
     - 1
     - L2 accepts the write
   * - ``l2sK_wr_addr``
     - out
     - 35
     - Sector address {A, s}
   * - ``l2sK_wr_data``
     - out
     - 256
     - New sector data, lanes as for read data
   * - ``l2sK_wr_strb``
     - out
     - 32
     - Byte strobes. Bit b covers bits 8b+7 to 8b of the data
   * - ``hclk``
     - in
     - 1
     - AHB-Lite clock, 300 MHz (3.333 ns), asynchronous to clk
   * - ``hresetn``
     - in
     - 1
     - AHB-Lite reset, active low, synchronous to hclk
   * - ``hsel``, ``hready``, ``hwrite``, ``hmastlock``
     - in
     - 1 each
     - AHB-Lite slave select and transfer control
   * - ``haddr``
     - in
     - 12
     - Register offset
   * - ``htrans``
     - in
     - 2
     - Transfer type
   * - ``hsize``, ``hburst``
     - in
     - 3 each
     - Transfer size and burst type
   * - ``hprot``
     - in
     - 4
     - Protection
   * - ``hwdata``
     - in
     - 32
     - Write data
   * - ``hreadyout``, ``hresp``
     - out
     - 1 each
     - Transfer done and ERROR response
   * - ``hrdata``
     - out
     - 32
     - Read data
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - Opens every clock gate and passes the scan outputs
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24 each
     - Scan chains

No other port exists.

Unused and constant ports
-------------------------

The bridge handles every access as a single, non-locked, unprotected word
access, so some AHB-Lite inputs are never read and some read-data bits
never change. You can drive the unread inputs to any value.

.. list-table::
   :header-rows: 1
   :widths: 30 7 9 54

   * - Port
     - Dir
     - Value
     - Reason
   * - ``hburst``, ``hprot``, ``hmastlock``
     - in
     - unread
     - AHB-Lite lets a slave that supports only single, non-locked,
       unprotected accesses ignore them.
   * - ``htrans[0]``
     - in
     - unread
     - A transfer is taken on ``htrans[1]`` alone (see Registers).
   * - ``hwdata[31:1]``
     - in
     - unread
     - CONTROL bit 0 is the only writable bit, and a write clears a counter
       whatever its data.
   * - ``hrdata[21]``, ``[23]``, ``[25]`` to ``[29]``, ``[31]``
     - out
     - 0
     - No register has a field above bit 19, and the ID value 0x41535501
       is 0 in these bits.


Operations
==========

A request names line A, a 32-bit operand per lane, a lane mask, an opcode
and a tag. For every lane that is operated on, the unit reads the old word
from L2, writes the new word ``f(old, operand)`` and returns the old word.
Lanes 8s to 8s+7 form sector s (data bits 256s+255 to 256s, mask bits 8s+7
to 8s).

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - Code
     - Name
     - New word of an operated lane
   * - 0
     - ADD
     - old + operand, modulo 2\ :sup:`32`
   * - 1
     - SMIN
     - The smaller of old and operand as signed 32-bit integers
   * - 2
     - SMAX
     - The larger, signed
   * - 3
     - UMIN
     - The smaller, unsigned
   * - 4
     - UMAX
     - The larger, unsigned
   * - 5
     - AND
     - old AND operand
   * - 6
     - OR
     - old OR operand
   * - 7
     - XOR
     - old XOR operand
   * - 8
     - XCHG
     - operand
   * - 9
     - CAS
     - See Compare and swap
   * - 10
     - FADD
     - old + operand in IEEE 754 binary32, see Floating-point add
   * - 11 to 15
     - illegal
     - Nothing is read or written, status ILLEGAL_OPCODE

For every opcode but CAS, lane i is operated on when mask bit i is set.

Compare and swap
----------------

CAS pairs lane 2j (compare value) with lane 2j+1 (swap value), for j = 0 to
15. Pair j runs when mask bit 2j is set, whatever mask bit 2j+1 is. When
``old[2j]`` equals ``operand[2j]``, the word of lane 2j becomes
``operand[2j+1]``. Otherwise it keeps ``old[2j]``. Lane 2j returns
``old[2j]`` whenever the pair runs. The word of an odd lane is never written
and an odd lane always returns 0.

Floating-point add
------------------

FADD adds the two words as binary32 with round to nearest even. Subnormal
operands and results are used as they are, without flushing to zero. No
exception flags are kept. The cases below must come out as listed.

=====================================================  ====================
Operands                                               Result
=====================================================  ====================
Either operand a NaN (quiet or signalling)             0x7FC00000
+inf and -inf                                          0x7FC00000
+0 and -0                                              +0
-0 and -0                                              -0
x and -x, x finite and not zero                        +0
Sum beyond the largest finite value after rounding     infinity of its sign
=====================================================  ====================

Participation, returns and strobes
----------------------------------

Sector s participates when ``sector_active(opcode, mask[8s+7:8s])`` is true,
that is when one of its 8 mask bits is set, or for CAS one of its even-lane
mask bits. Only participating sectors are read and written in L2.

Each accepted request gets exactly one return, with the tag of the request,
unless ``rst_n`` intervenes.

================  ======  ====================================================
Status            Code    Meaning
================  ======  ====================================================
OK                0       At least one sector participated
NO_LANES          1       Legal opcode, no sector participated
ILLEGAL_OPCODE    2       Opcode 11 to 15, whatever the mask
================  ======  ====================================================

Code 3 is never sent. An illegal opcode or a NO_LANES request touches no L2
slice and returns all-zero data. ILLEGAL_OPCODE_COUNT counts every illegal
opcode that is accepted.

For an OK return, lane i of ``xbar_rsp_data`` holds the old word when lane
i was operated on and 0 otherwise.

Every participating sector is written back once, even when no word changes
(a CAS whose compare fails writes the old word). Strobe bits 4j+3 to 4j of
``l2sK_wr_strb`` are high exactly when lane j of the sector was operated on.
For CAS these are the even lanes of pairs that ran. Data bytes whose strobe
is low carry no defined value.


Sectors, slices and L2 addresses
================================

Sector s of line A goes to L2 slice ``K = s XOR h(A)``, where h is
``line_hash`` in ``asu_pkg``:

* h(A)[0] is the XOR of the even bits of A (A[0], A[2] and so on to A[32]).
* h(A)[1] is the XOR of the odd bits of A (A[1], A[3] and so on to A[31]).

Every line therefore sends exactly one sector to each slice, and a given
sector address always maps to the same slice. On port ``l2sK`` the sector
address is ``{A, s}``, 35 bits, so the two low bits are s and not K. (For
A = 1, h = 1, and sector 0 appears on ``l2s1`` at address 0x4.)

Inside each slice, sectors are locked by ``lock_index(A)``, the 6-bit XOR
fold of A (bit i of the index is the XOR of every A[n] with n mod 6 = i).
The index is not visible at the ports, but it decides which different lines
are serialized (see Ordering).


Request link
============

The request link is credited. The unit pulses ``xbar_req_credit`` once per
credit, at most once a cycle. The crossbar may use a credit from the cycle
after its pulse. It sends at most one request per cycle, by raising
``xbar_req_valid`` for one cycle with data, mask, address, opcode and tag,
and only while it holds a credit.

The unit grants a credit only while CONTROL.CREDIT_ENABLE is 1 and both of
these hold:

* A request-buffer entry (of 64) is free and not promised to another
  outstanding credit.
* An op-table entry (of 128) is free in sequence order and not promised to
  another outstanding credit.

Accepted requests are numbered in arrival order by an 8-bit sequence number,
and request n uses op-table entry n mod 128. Returns leave out of arrival
order, so an entry counts as free only when its op and every older op have
returned. Seen at the ports, if O is the oldest accepted request that has not
returned, the requests accepted from O onwards plus the credits outstanding
never exceed 128. The credits outstanding never exceed 64. Illegal-opcode
and NO_LANES requests take an op-table entry but no request-buffer entry.

Clearing CREDIT_ENABLE stops new credits. Credits already pulsed stay valid
and requests on them are accepted normally.

A request that arrives while the crossbar holds no credit is dropped. It gets
no sequence number and no return, and REQ_CREDIT_ERRORS counts it. More
precisely, a request in cycle t is accepted when the credits pulsed up to
and including cycle t+1 outnumber the requests accepted before it, and
dropped otherwise.
The extra cycle only decides which violations are counted and gives the
crossbar no licence to use a credit early.

Tags are opaque and never compared. The crossbar keeps tags unique among its
outstanding requests. The unit does not depend on this, but the testbench
does.


Return link
===========

The unit raises ``xbar_rsp_valid`` for one cycle per return, with data,
status and tag valid in that cycle. Returns can leave in consecutive cycles.
Each return uses one return credit, which the unit reserves when it commits
the op, so a return is never sent without a credit.

The crossbar pulses ``xbar_rsp_credit`` once per return credit. After
``rst_n`` the unit holds no return credit, and the crossbar must send none
before it has seen the first ``xbar_req_credit`` pulse after the reset. The
unit holds at most 15 return credits (RETURN_CREDIT_MAX), counting those
reserved by commits not yet returned. A credit pulse that arrives while 15
are held is dropped and counted in RSP_CREDIT_ERRORS. More precisely, a
credit pulse in cycle t is dropped when the credits accepted before cycle t,
less the returns sent up to and including cycle t+2, number 15. A crossbar
that never has more than 15 credits outstanding therefore never loses one.


L2 ports
========

Each slice of the unit drives its own L2 port ``l2sK``. For each
participating sector, the slice issues a single read request to ``{A, s}``,
accepts a single read data transfer for it, and then issues a single write
to ``{A, s}`` with the strobes given in Participation, returns and strobes.

The unit meets these rules:

* ``rd_req_valid``, ``rd_req_addr``, ``rd_data_ready``, ``wr_valid``,
  ``wr_addr``, ``wr_data`` and ``wr_strb`` come straight from flops.
* Once a valid is high, it stays high with its address, data and strobes
  unchanged until the transfer.
* ``wr_ready`` and ``rd_req_ready`` are used in the same cycle, with no
  input register.
* ``rd_data_valid`` and ``rd_data_data`` are captured at the transfer.
* ``rd_data_ready`` is high only when the operand for the oldest read that
  the slice has requested, whether or not the L2 has accepted it, has
  arrived in the slice. It can fall without a transfer.

The L2 slice must meet these rules:

* It returns one 256-bit read data transfer per accepted read request, in
  request order.
* Once ``rd_data_valid`` is high, it stays high with the same data until the
  transfer.
* A read accepted after a write to the same sector address was accepted
  returns the written bytes.
* It may hold any ready low for any number of cycles and add any latency.
  The unit makes progress as long as every ready is eventually high.
* It shares ``rst_n`` with the unit, drops every read it owes when
  ``rst_n`` falls, and leaves reset within 8 clk cycles of the release of
  ``rst_n``.


Ordering
========

The table gives the outcome wherever two requests, or two users of one
resource, meet. Where the order is free, a testbench must accept any order.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Where requests meet
     - Outcome
   * - Ops that share a participating sector (same line)
     - Executed, written to L2, committed and returned in arrival order.
       Each op reads the value that the previous one wrote.
   * - Ops on the same line that share no participating sector
     - They use different slices and are independent. Their commit and
       return order is free.
   * - Different lines with the same lock index in one slice
     - Serialized in arrival order in that slice. The results are the same as
       for unrelated lines. Other lines pass them.
   * - Accesses to one sector address at an L2 port
     - Read and write alternate in arrival order of the ops. A read is
       requested only after the write of the previous op that held the same
       lock index in that slice was accepted.
   * - Accesses of lines with different lock indexes at one L2 port
     - Order is free. Read requests leave in the order in which the slice
       acquires their locks, and writes in the order of its commits.
   * - An op's return and its L2 writes
     - The return leaves only after every L2 write of the op was accepted.
       The order of the op's writes in different slices is free.
   * - Ops that are all ready to commit
     - Commit order is free. Returns leave in commit order.
   * - ILLEGAL_OPCODE and NO_LANES ops
     - Committed once every older op has been split. Order against other
       ops is free.
   * - Ingress write and operand fetch on a request-buffer macro
     - The ingress write goes first. The fetch waits in the slice's 4-entry
       fetch queue.
   * - Commit read and split read on the op-table read port
     - The commit read goes first.
   * - Commit read and result write on the new-data and old-data macros
     - The result write goes first. The old data are written in the cycle
       after the L2 read-data handshake and the new data as the last lane
       group leaves the ALU, so at full rate every other cycle is free for a
       commit read. Commits wait in the slice's 6-entry commit queue.
   * - AHB-Lite write to CONTROL and request credits
     - Every credit pulsed after the OKAY response follows the new value.
       Credits pulsed during the wait states can follow either value.
       Credits already pulsed stay valid.
   * - Counter clear and a counted event in the same clk cycle
     - The clear wins and the event is not counted.
   * - Clk-domain register read and the clk cycles it spans
     - The read returns the value that the register held in one clk cycle
       between the address phase and the OKAY response. Which cycle is
       free, and every STATUS field comes from that one cycle.
   * - Counter clear and events in the clk cycles it spans
     - The clear takes effect in one clk cycle between the address phase
       and the OKAY response. Events before that cycle are lost, and later
       ones are counted.
   * - Two clk-domain register accesses
     - They take effect in transfer order, one handshake at a time (see
       Registers).
   * - Return credit with 15 credits held and a return within two cycles
     - The credit is kept (see Return link).
   * - Request credit and request in the same cycle
     - The request is accepted and not counted as an error (see Request
       link), although a crossbar must not send it.


Latency and throughput
======================

The execute latency E is measured at the partition ports. If the L2 read
data transfer of a sector takes place in cycle t with its operand already in
the slice, ``merge_ready_valid`` for that op is high in cycle t + E, with
E = 6 for 4 ALU lanes (L = 4) and E = 8 for L = 2, whatever the commit
traffic, because result writes have the data macros first.

The commit loop runs from the last slice's ready, through the commit in the
top, to the release of the lock and the next acquisition of the same index.
If ``merge_ready_valid`` is high in cycle r, a header waiting for the same
lock index acquires it in cycle r + 9, and its L2 read request valid is high
from cycle r + 10, while the L2 ready signals are high. The loop is 9 cycles
against a limit of 10. A commit read that meets result writes to both data
macros in consecutive cycles waits one cycle, and the loop is then 10.

The testbench measures two figures at the top ports.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Figure
     - Definition
     - Plan, goal
   * - ``commit_loop_cycles``
     - Back-to-back ops on one line with full masks and L2 always ready.
       The cycle of the second op's earliest L2 read request transfer, less
       the cycle of the first op's last L2 read data transfer, less E, less
       1 (acquisition to read request).
     - 9, at most 10
   * - ``cycles_per_atomic``
     - Sustained workload of N ops to consecutive lines, full masks, mixed
       legal opcodes, an L2 with fixed latency that is always ready, and a
       crossbar that sends on every credit and returns a credit for every
       return. The cycle of the last return, less the cycle of the first
       return, divided by N-1, with N = 1000 ops from any first line, to
       one decimal place.
     - 2.0 at L = 4, at most 2.0

At L = 2 the unit accepts one atomic every 4 cycles.

The bench measures ``cycles_per_atomic`` with an L2 read latency of 8
cycles. Workload runs outside the test list (run r20) read 2.0 for fixed
latencies of 1 to 28 cycles, 2.125 at 32 and 2.626 at 40, so the rate of
2.0 is not promised for an L2 slower than 28 cycles.


Registers
=========

The AHB-Lite slave holds 32-bit registers at word-aligned offsets. A
transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are high.
IDLE and BUSY transfers get a zero-wait OKAY. Every beat of a burst is
handled as a single transfer.

.. list-table::
   :header-rows: 1
   :widths: 9 22 7 13 49

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x41535501
     - Unit identifier
   * - 0x004
     - CONTROL
     - RW
     - 0x00000001
     - Bit 0 CREDIT_ENABLE. Bits 31 to 1 read 0 and ignore writes.
   * - 0x008
     - STATUS
     - RO
     - 0x00000000
     - Bits 7 to 0 ops in the op table, bits 14 to 8 request credits
       outstanding, bits 19 to 16 return credits held. Other bits read 0.
   * - 0x010
     - ILLEGAL_OPCODE_COUNT
     - RW
     - 0x00000000
     - Illegal opcodes accepted
   * - 0x014
     - REQ_CREDIT_ERRORS
     - RW
     - 0x00000000
     - Requests dropped because no credit was held
   * - 0x018
     - RSP_CREDIT_ERRORS
     - RW
     - 0x00000000
     - Return credits dropped with 15 held

The ops in the op table are the requests accepted and not yet returned (0 to
128). The return credits held include those reserved by commits. A STATUS
read is a snapshot taken in the clk domain while the read is in progress.
STATUS counts request credits and returns in the cycle of their pulse, and
requests and return credits two clk cycles after they arrive.

The three counters are 16 bits wide in bits 15 to 0, saturate at 0xFFFF
and read 0 in bits 31 to 16. Any write clears a counter, whatever the write
data.

ID is answered in the hclk domain with no wait state. Every other register
lives in the clk domain and is reached through a four-phase request and
acknowledge handshake with a held data word. ``hreadyout`` stays low (wait
states) until the acknowledge of that access is seen, which takes a few hclk
cycles (about five for a single access) that depend on the phase of the
two clocks. A testbench must not check the exact count, but an access that
waits more than 16 hclk cycles while ``rst_n`` is high is an error. A
clk-domain access that follows another waits until the acknowledge of the
earlier handshake has been seen low.

These transfers get a two-cycle ERROR response and have no effect:

* an offset not in the table (0x00C, and 0x01C upwards),
* ``hsize`` other than 2 (word),
* ``haddr[1:0]`` not 0,
* a write to ID or STATUS,
* any clk-domain offset while the core-in-reset flag is set.

During ``hresetn`` and in the first hclk cycle after it, ``hreadyout`` is
high and ``hresp`` low.


Resets
======

The two resets can be asserted alone or together, in any order and at any
time, and released in any order.

.. list-table::
   :header-rows: 1
   :widths: 12 22 33 33

   * - Reset
     - Minimum length
     - Own domain
     - Other domain sees
   * - ``rst_n``
     - 16 clk cycles, with clk running
     - Every clk-domain flop resets, and so do the crossbar's link ends and
       the L2 ends. Every outstanding op is lost without a return, and the
       credits of both links are void. CONTROL returns to 1, and the
       counters and STATUS to 0.
     - The bridge is not reset. The core-in-reset flag is set, ID reads
       work, and every other access gets ERROR until the flag clears, except
       as the table of events during a clk-domain access gives.
   * - ``hresetn``
     - 1 hclk cycle, asserted and released at hclk edges
     - The bridge resets and is ready in the first hclk cycle after the
       release.
     - Configuration, counters, traffic and the core-in-reset flag are
       untouched. A handshake in flight completes or is abandoned.
   * - Both
     - Each its own minimum
     - As above for each.
     - Clk-domain accesses get ERROR until the core-in-reset flag clears,
       except as the table of events during a clk-domain access gives.

``rst_n`` is asserted asynchronously and passes through a two-edge reset
synchronizer and two registered stages to the top logic, and one more
register to the slices. Counting the first clk rising edge after ``rst_n``
falls as edge 1, every clk-domain valid and credit output is low after edge
4 until the unit leaves reset. Before edge 4 the outputs can still change, and
the partner ends, which are in reset, must ignore them. An L2 valid that is
high when ``rst_n`` falls therefore drops without its transfer, which it
never does otherwise.

Counting the first clk rising edge after ``rst_n`` rises as edge 1, the top
logic leaves reset at edge 4 and the slices at edge 5. The top then waits 16
cycles (edges 5 to 20), and ``xbar_req_credit`` first goes high at edge 21.
Further credits follow at most one a cycle. The crossbar and L2 ends must
have left reset by then, which they do within 8 cycles. Because the crossbar
grants no return credit before it has seen that first request credit, no
credit on either link is lost, whichever end leaves reset first.

The core-in-reset flag lives in the hclk domain. ``rst_n`` sets it
asynchronously, and it clears through a two-edge synchronizer on hclk
once the top logic has left reset, within 8 hclk cycles of the release of
``rst_n``. The slices have left reset well before the flag can clear. You
can poll any clk-domain register until it answers OKAY. The bridge takes
the flag through a two-flop synchronizer of its own, so that all its state
flops see it change at the same hclk edge. Counting the first hclk rising
edge after ``rst_n`` falls as edge 1, the bridge acts on the flag from edge
3, or from edge 4 when the synchronizer's first flop resolves late.

No port accepts a transfer while the logic behind it is in reset. In
particular, ``l2sK_rd_data_ready`` and every valid output are low, a request
on ``xbar_req_valid`` or a pulse on ``xbar_rsp_credit`` during reset is
neither accepted nor counted, and the bridge takes no AHB-Lite transfer
during ``hresetn``.

A clk-domain register access that meets a reset either completes or is
abandoned, and the held word is never seen half updated.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event during a clk-domain access
     - Outcome
   * - ``rst_n`` falls before the address phase
     - ERROR. An address phase from the edge at which the bridge acts on
       the flag gets it without a handshake. An earlier one can start a
       handshake, which the clk side never acknowledges, and gets ERROR at
       that edge.
   * - ``rst_n`` falls during the wait states
     - ERROR at the edge at which the bridge acts on the flag. An access
       that the clk side acknowledged before its reset can end OKAY up to
       that edge instead. A write may or may not have reached its register,
       which the reset then clears. A read that ends OKAY returns the value
       from before the reset.
   * - ``hresetn`` during the wait states
     - The AHB-Lite transfer ends with the reset. In the clk domain a write
       takes effect completely or not at all, and a read has no effect.
   * - Both
     - As for ``rst_n``. After both, every register holds its reset value.

An access in the first hclk cycle after ``hresetn`` is taken normally. It
waits only if an abandoned handshake has not yet seen its acknowledge low.


Scan and test
=============

The unit is full scan with muxed-D flops. ``scan_en`` selects shift and
``test_mode`` opens every clock gate. In functional mode you hold both low.
In shift both clocks run at 10 ns, and ``rst_n`` and ``hresetn`` are held
high. Chains never mix clocks and no chain ends on the first stage of a
synchronizer.

==================  ============================  ==============
Chains              Contents                      Clock
==================  ============================  ==============
4k to 4k+3          Partition ``u_slice``\ k      clk
16 to 22            Top logic                     clk
23                  AHB-Lite bridge               hclk
==================  ============================  ==============

In RTL the top's ``scan_out[23:16]`` are tied to 0, and ``scan_in[23:16]``
and ``scan_en`` are unused at the top. The chains are stitched in the flow.
Every chain reaches its ``scan_out`` bit through an AND with ``test_mode``,
so all 24 bits are 0 in functional mode. The partitions' gates are in the
RTL, and the flow adds the top's own beside the chain ends once they are
stitched. A chain can end on a register without reset, which would
otherwise leave its bit unknown in functional mode.
