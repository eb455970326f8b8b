=========================
Gangway-ASU integration
=========================

You receive ``asu_top`` as a hardened block of 894.24 x 217.35 um that
contains the four hardened ``asu_slice`` partitions in place. It connects to
the crossbar on its north edge, to the four L2 slices of its memory
partition on its south edge, to the AHB-Lite fabric on its west edge and to
test on its east edge. The behaviour at the ports is given in the interface
specification, and the floorplan and budgets in the design plan.


Instantiation
=============

``asu_top`` has no parameters, and its partitions are instantiated without
parameter overrides. If your nets carry the port names, one line connects
everything::

    asu_top u_asu (.*);

For simulation of the RTL, read ``rtl/asu_pkg.sv`` first and then the other
files in ``rtl/``. The macro wrappers need the behavioural models in
``tb/models/``, and ``asu_clock_gate`` needs the kit's model of
``ICGx1_ASAP7_75t_R``. For the hardened block, use the hand-off package
described below.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Port
     - Period
     - What you must provide
   * - ``clk``
     - 1.111 ns, 10 ns in shift
     - 900 MHz in functional mode. It must run during ``rst_n``, because
       every flop other than a synchronizer resets synchronously.
   * - ``hclk``
     - 3.333 ns, 10 ns in shift
     - 300 MHz, asynchronous to ``clk``. It must run for the core-in-reset
       flag to clear after ``rst_n``. It may stop between AHB-Lite
       accesses.

Both clocks are timed with 30 ps of setup and 8 ps of hold uncertainty,
5% on-chip variation on cells and nets, and 10% on the SRAMs. Every crossing
between them passes a synchronizer or the held-data handshake and is
bounded to one clk period, so you need no timing relation between the two
clocks.

The block has its own clock trees. The table gives the insertion delay from
each clock pin to the registers behind it, as the late arrival with
extracted parasitics (5% derate included), averaged over the registers.
The top's rows come from flat timing of run r22, which reads each
partition's netlist and parasitics in place.

.. list-table::
   :header-rows: 1
   :widths: 38 14 14 34

   * - From, to
     - SS (ps)
     - FF (ps)
     - Source
   * - Partition ``clk`` pin to its registers
     - 284.9
     - 182.1
     - Partition timing views (run r20a's database, measured in run r21)
   * - Top ``clk`` pin to the top's 6,238 registers
     - 671.0 (587.2 to 721.7)
     - 424.5 (360.8 to 462.1)
     - Flat timing, run r22
   * - Top ``hclk`` pin to its 43 registers
     - 265.0
     - 179.9
     - Flat timing, run r22
   * - Top ``clk`` pin to the registers of ``u_slice0`` to ``u_slice3``
     - 675.7, 677.9, 671.6, 656.3
     - 431.1, 419.9, 416.7, 419.0
     - Flat timing, run r22

A partition's registers are therefore clocked within 15 ps of the top's own
registers on average at SS and 8 ps at FF. The partition's figure is
measured as its timing views see the clock pin, without a driving cell at
the pin.

The port budgets count from the register nearest the mean arrival over the
top's registers, which the hand-off SDC names by ``-reference_pin``. In
flat timing of run r22 that register was
``u_request_buffer.write_entry_q[7]_reg``; its arrival in sign-off's
reports was not read.
Balance your trees so that the block's clock pins are clocked that much
ahead of your registers at the crossbar, the L2 slices and the fabric.


Resets
======

The two resets can be asserted alone or together, in any order and at any
time, and released in any order. The interface specification, section
Resets, gives what each reset does.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Port
     - What you must provide
   * - ``rst_n``
     - Low for at least 16 clk cycles with ``clk`` running. The link ends
       of the crossbar and the four L2 ends must reset from the same
       ``rst_n`` and leave reset within 8 clk cycles of its release.
   * - ``hresetn``
     - The fabric's AHB-Lite reset, asserted and released at hclk edges,
       low for at least one hclk cycle.

After ``rst_n`` is released, the top logic leaves reset at the fourth clk
edge and the partitions at the fifth, and the first ``xbar_req_credit``
pulse comes at the 21st edge. Clk-domain registers answer ERROR until the
core-in-reset flag clears, within 8 hclk cycles of the release.


Ports and budgets
=================

Every budget is the external delay that your logic and wires may take
outside the block, counted from the clock edge at the block's reference
register (see Clocks). The minimum external delay is 0 on all ports. Each
input is timed with a BUFx4_ASAP7_75t_R driving it and each output with a
5 fF load. In shift mode each port takes 5 ns (half the 10 ns period).

.. list-table::
   :header-rows: 1
   :widths: 16 54 10 20

   * - Interface
     - Ports
     - Clock
     - External delay, in and out
   * - Crossbar
     - In: ``xbar_req_valid``, ``_data``, ``_mask``, ``_addr``,
       ``_opcode``, ``_tag``, ``xbar_rsp_credit``. Out:
       ``xbar_req_credit``, ``xbar_rsp_valid``, ``_data``, ``_status``,
       ``_tag``.
     - clk
     - 720 ps
   * - L2 slice K (0 to 3)
     - In: ``l2sK_rd_req_ready``, ``l2sK_rd_data_valid``,
       ``l2sK_rd_data_data``, ``l2sK_wr_ready``. Out:
       ``l2sK_rd_req_valid``, ``_addr``, ``l2sK_rd_data_ready``,
       ``l2sK_wr_valid``, ``_addr``, ``_data``, ``_strb``.
     - clk
     - 390 ps
   * - AHB-Lite
     - In: ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``,
       ``hsize``, ``hburst``, ``hprot``, ``hmastlock``, ``hready``,
       ``hwdata``. Out: ``hreadyout``, ``hresp``, ``hrdata``.
     - hclk
     - 1666.5 ps (50%)
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in[22:0]``, ``scan_out[22:0]``
     - clk
     - 555.5 ps (50%)
   * - Test, bridge chain
     - ``scan_in[23]``, ``scan_out[23]``
     - hclk
     - 1666.5 ps (50%)
   * - Reset
     - ``rst_n``
     - none
     - Asynchronous. Paths from the pin are bounded to 1111 ps inside the
       block and have no hold check.

``scan_en`` and ``test_mode`` are constant in each mode and are not timed at
speed. The implementation gives ``scan_en`` nine clk periods (10 ns) from
its pin to every register, so change it at least one shift period before
the clock edge that must see it.


Crossbar contract
=================

The crossbar must:

* send a request only while it holds a request credit, at most one per
  cycle, using a credit from the cycle after its pulse,
* keep request tags unique among its outstanding requests,
* grant return credits only after it has seen the first request credit
  after ``rst_n``, and keep at most 15 return credits outstanding,
* accept every return while it has granted a credit for it, since the return
  link has no ready,
* meet the crossbar budget of Ports and budgets in both directions.

Violations are counted in REQ_CREDIT_ERRORS and RSP_CREDIT_ERRORS and the
offending request or credit is dropped.

The crossbar pins are ordered by lane along the north edge, so that sector s
(lanes 8s to 8s+7) of both links lies above partition s. Route your bus to
match, because any other order adds a cross-die swap.


L2 contract
===========

Each L2 slice k connects to ``l2sK_*``. It must:

* return one read data transfer per accepted read request, in request
  order, and hold ``rd_data_valid`` and its data until accepted,
* return the written bytes for a read that it accepted after a write to the
  same sector address,
* apply ``wr_strb`` byte by byte and leave bytes with a low strobe
  unchanged,
* make every ready eventually high (it may hold it low for any time),
* drive ``wr_ready``, ``rd_req_ready``, ``rd_data_valid`` and read data
  from flops, because the unit uses them in the same cycle,
* meet the L2 budget of Ports and budgets in both directions,
* drop every read it owes when ``rst_n`` falls,
* let no other client write a sector between the unit's read of it and its
  write.

The L2 pins of slice k lie on the south edge directly below partition k.


AHB-Lite
========

The unit is an AHB-Lite slave with a 12-bit address. Connect ``hready`` to
the fabric's ready and ``hreadyout`` to the slave multiplexer. Accesses to
clk-domain registers insert wait states, and ID answers without any.
``hprot``, ``hburst`` and ``hmastlock`` are ignored.


Power hookup
============

The block has one supply pair, VDD and VSS, shared by the top logic, the
four partitions and the 18 SRAMs. It has no second domain and no power
switch. Its LEF gives VDD and VSS as pins that carry the block's grid up to
its M9 straps, and you connect to those straps from above M9 only. Inside
the block every partition and SRAM is already joined to the grid.

The block is built for a bump array on each rail at a 50 um pitch, counted
from the lower left corner of the block. VDD bumps lie at
(25 + 50i, 25 + 50j) um and VSS bumps at (50i, 50j) um, wherever a bump's
16 um pad lies wholly on the block. Each pad lands on the M9 straps of its
net. The static IR analysis of sign-off feeds the block at these points
(``signoff/asu_top.power.toml``, checked against the grid by the
power-sources check), and its limit counts from the bump, so the drop in
your package and redistribution layers lies outside it. If your bumps sit
elsewhere, the IR analysis must be run again with your feed points.

The grid's layers, strap widths and pitches, and the split of the static IR
limit between the top and the partitions, are given in the design plan,
section Power.


Hand-off package
================

``make handoff`` writes the packages of both levels into
``build/handoff/asu_slice/`` and ``build/handoff/asu_top/``, from their final
databases and the partition's final views. Each package has a
``manifest.txt`` that lists every file with its size and SHA-256. The
target stops with an error if any file is missing or empty, and reruns a
step only when the content of its inputs changes. The top is handed over
with its four partitions in place as instances of ``asu_slice``, so you need
both levels' packages.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - File
     - What it is for
     - How it is written
   * - ``LEVEL.gds``
     - Chip assembly, DRC and LVS
     - The finishing stage streams the routed DEF with the kit's cell
       layouts. The top's GDS already holds the partition's. The SRAM
       cells are empty, because the kit ships no layout for them.
   * - ``LEVEL.lef``
     - Placement and routing of the block in the chip
     - Abstract of the final database. Every layer in use is obstructed
       over the whole block, and each signal pin is cut out of its layer's
       obstruction with 72 nm all round. Signal pins are on M5 on the north
       and south edges and on M4 on the west and east edges. VDD and VSS
       carry the grid, up to M6 in the partition and M9 at the top.
   * - ``LEVEL_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - Chip timing at SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT (0.70 V,
       25 C)
     - ``write_timing_model`` on the final database with its extracted
       parasitics and propagated clocks, in a session of its own per corner
       with only that corner's cells loaded. The functional SDC is read
       without its input driving cells, which the model would otherwise
       count into every arc. The model's setup and hold checks carry no
       on-chip variation, because ``write_timing_model`` folds no timing
       derate into them: on run r18b the view's hold check at
       ``u_slice3/l2_rd_data_data[239]`` stood 11.5 ps below flat
       timing's, which is 5% of the partition's 191 ps of clock and 57 ps
       of data at FF. Leave that margin on paths into the partition, or
       time it flat.
   * - ``LEVEL.v``
     - Timing, simulation and equivalence checks
     - Final gate netlist with scan, without fill, tap and decap cells.
       The top's holds the partitions as instances.
   * - ``LEVEL.spef``
     - Parasitics for timing at SS and FF
     - Extraction of the final database with the kit's rules. ASAP7 has one
       rule set, so the same SPEF serves the slow corner (max RC) and the
       fast corner (min RC).
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode, for timing the block alone
     - The level's SDC read in each mode against the extracted clock tree,
       written back as plain SDC in ps and fF. Port budgets carry the
       reference register, and the input driving cells and output loads
       are kept.
   * - ``approved_cells.txt``
     - The yield-approved cell list
     - Derived from the installed Liberty by the cell-list script.
   * - ``LEVEL_cell_report.txt``
     - Banned instances (0 required) and SLVT share (25% at most)
     - Cell report on the handed-off netlist. The manifest is not written
       if either target is missed.

For flat timing across the hierarchy, read the top's netlist and each
partition's, link the top, and read the top's SPEF and the partition's SPEF
once for each instance path (``u_slice0`` to ``u_slice3``).


Scan
====

Connect the 24 chains to your test controller as follows. ``scan_en``
selects shift and ``test_mode`` opens every clock gate. Hold ``rst_n`` and
``hresetn`` high during shift, and run ``clk`` and ``hclk`` at 10 ns.

==================  ==============================  ========  ========================
Chains              Contents                        Clock     Flops per chain
==================  ==============================  ========  ========================
4k to 4k+3          partition ``u_slice``\ k        clk       1,649 in 4k, else 1,650
16 to 22            top logic                       clk       889 in 16 and 19, else 890
23                  AHB-Lite bridge                 hclk      39
==================  ==============================  ========  ========================

Each chain link is taken from a scan flop's inverting output, so a chain
inverts its data when it holds an odd number of flops (chains 4k, 16, 19
and 23).
Every ``scan_out`` bit carries its chain only while ``test_mode`` is high,
and is 0 otherwise.
The lengths are those of runs r13 (partition) and r22 (top), as the scan
flush of run r22 traced them.


Estimates
=========

The SRAM views in the kit are typical-only. They are used at all corners
with a 10% derate, so the following figures rest on them and are
estimates:

* the slack of every path that starts or ends at an SRAM pin, at SS and FF,
* the SRAM hold margin and the clock lead of every SRAM clock pin over the
  registers that drive it,
* the operand bus from the request-buffer macros to the partitions,
* static IR drop and power, which use an estimate of the SRAM power given
  in the design plan, section Power.


Known limits
============

* The partition passes sign-off (runs r20a, r21 and r22). In flat timing
  the top of run r22 misses hold at FF by 3.0 ps at one endpoint, from
  ``l2s0_wr_ready`` into ``u_slice0/u_commit.merge_done_valid_reg``, and
  request-buffer bank 2's SRAM is clocked 24.7 ps ahead of the registers
  that write it at FF, against 25 ps. If you time the block flat, expect
  that endpoint. The project status table gives the targets against the
  figures measured so far.
* One hot line completes one op every max(λ, 6) + 16 cycles, where λ is the
  L2 read latency, and different lines with the same 6-bit lock index serialize in a
  slice.
* FADD keeps no exception flags, and every NaN result is 0x7FC00000.
* Credit violations are not reported on the links (see Crossbar
  contract).
* The macros have no parity or ECC.
