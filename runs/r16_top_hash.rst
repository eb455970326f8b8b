Top sign-off of r15a, registered hash and clock fixes
=====================================================

This record has two parts: the full sign-off run of run r15a's final
database (``signoff run signoff/asu_top.toml -j 8 --out
build/signoff/top_r15a``, commit e62860a), and run r16a, the ``make`` build
of the top from synthesis on with the fixes that run's reports led to
(``make PARTITION_VIEW_STAGE=6_final NUM_THREADS=14 top-views``, on the
partition's final views of run r13; RTL and placement of commit 3a36661,
clock-tree and ECO stages of commit 07ff049).

Sign-off of run r15a
--------------------

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 182 s
           fail pins: 2970 supply pins are on no net of their kind (global_connect ties cells that were added late): clkbuf_6_14_0_clk_regs/VDD, ...
   OPEN  electrical   7 of 13 items passed, 364 s
           fail slew/func/SS: 51 pins over; worst u_op_table.gen_half[1].u_macro.u_macro/wdata_in[43] 1.196 ns (at most 0.32)
   OPEN  slack        39 of 42 items passed, 364 s
           fail setup/func/SS: -0.14325 ns (at least 0), u_ingress.line_addr[16]_reg/QN to u_request_buffer.gen_bank[3].u_bank.u_macro/wd_in[119]; 642 of 14145 endpoints miss, by 28.93 ns in all
           fail hold/func/FF: -0.003244 ns (at least 0), xbar_req_data[256] to u_ingress.request_data[256]_reg/D; 1 of 14142 endpoints miss
   OPEN  ir           0 of 1 items passed, 609 s
           error run: the current of clkbuf_6_14_0_clk_regs, clkbuf_2_0_0_clk_regs, clkbuf_2_1_0_clk_regs and 1482 more cannot be counted, since their supply pins are on no supply net
   FAIL  clocks       13 of 16 items passed, 1429 s
           fail port_skew/func/SS/clk: 0.063355 ns (at most 0.05555), u_return.xbar_rsp_status[1]_reg/CLK at 0.6766, mean 0.6133; 1 of 2163 port registers over
           fail slew/func/TT: 116.45 ps (at most 60), u_return.xbar_rsp_status[1]_reg/CLK; 31 of 5213 pins over
   FAIL  levels       0 of 1 items passed, 0 s
           fail asu_slice: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL asu_top (not signed off): 20 passed; failed: rtl, structure, crossings, grid, clocks, levels, record; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults

rtl, structure and crossings passed their items and failed only on their
pending rows ("nothing fails under the pending row"), so those rows are
removed. equiv, bench, gatesim, coverage, mutants, lvs, drc (396 of 1,980
windows), routing, power and sdc passed. levels failed because the
partition's own sign-off run was kept in another folder; it was repeated on
the same GDS (``signoff run signoff/asu_slice.toml -j 4``): SIGNOFF PASS, 29
passed, the same figures as run r11b.

Causes, read from the reports and own timing on the final database with its
SPEF (two threads, the flow's constraints):

* Setup: 618 of the 642 failing endpoints start at ``u_ingress.line_addr``
  and end at the request buffers' ``wd_in``. The worst path spends 192 ps in
  the hash's five XOR levels, 320 ps carrying the select to the butterfly
  muxes across the die, and 390 ps from its mux to bank 3; the macro is
  clocked 151 ps before the launching register. The other classes, each at
  most four endpoints: the op tables' read address from the merge
  (-42.2 ps), the return clock gate's enable from the core reset
  (-38.7 ps), the request buffer's released count (-30.0 ps), the
  partitions' L2 inputs that they use in the same cycle (-26.2 ps), the
  lane mask into a request-buffer address (-17.5 ps) and two crossbar data
  inputs (-16.8 ps).
* Grid and IR: the 1,485 cells are the clock tree's buffers and its repair
  buffers, which the tree stage sets dont-touch; global_connect in the ECO
  and finish stages skips dont-touch cells (own count of supply pins on no
  net: 11,496 after the tree, 2,970 after the ECO's global_connect).
* Electrical: synthesis maps every constant to one tie cell. The tie-low
  cell at (28, 155) drove 21 op-table write-data inputs at x = 455 um and
  8 buffers at x = 2 um; the tie-high cell drove the other op table's inputs
  and the hclk reset synchronizer's set pins (0.633 ns). The other 28 pins
  lay between 0.320 and 0.346 ns.
* Clocks: five leaf nets ran 70 to 134 um from their driver to some of
  their registers (120.6 ps at SS at ``u_return.xbar_rsp_status[1]``, whose
  leaf driver stood 130 um away among the return data registers). The
  placement estimate read 9.3 ps of slew on that pin.
* L2 inputs: with extracted wires, the partitions' clock leads over the
  top's mean register arrival were 351.1, 316.2, 328.1 and 337.9 ps at SS
  against the 315.4 ps target, which the tree stage had met within -7.2 to
  +19.0 ps with estimated wires.

Fixes
-----

* RTL (a change after freeze, listed in the design plan): the ingress
  registers the hash and a copy of each bank's source sector as the address
  is captured. The bench's 12 runs pass (``tests/bench/run.sh``). An
  assertion in the ingress checks that the registers equal the hash of the
  captured address; a copy of the RTL whose sector registers hash the
  captured address (one cycle late) fails it:

  .. code-block:: text

     [49000] %Error: asu_top_ingress.sv:125: Assertion failed in asu_tb.dut.u_ingress.gen_check[0]: 'assert' failed.
     test=workload                FAIL    0.01 s

* The tree stage runs global_connect (and estimates the wires again) before
  it sets the tree dont-touch.
* Placement gives each constant input at the top its own tie cell
  (``repair_tie_fanout``); the top's ECO repairs slew and capacitance with
  a 10% margin.
* The route stage moves far clock leaf drivers to their registers. On a
  copy of r15a's tree database it moved 12 leaf drivers by 43 to 135 um and
  found no register to move to another leaf; legalization displaced no cell
  more than 1.3 um.
* The top's ECO trims each partition's clock lead with extracted wires. On
  r15a's routed database with its extracted SPEF: u_slice0 351.1 to 308.2 ps
  at SS (two BUFx4), u_slice3 337.9 to 317.1 ps (one), the others within
  half a buffer.

Run r16a
--------

The first start of the tree stage stopped in setup repair with EST-0104
(inconsistent parasitics state), since global_connect changed the database
after the wires were estimated; the stage now estimates them again, and
the run went on from the placed database.

Figures by stage (log lines as written; slack with placement, global-route
or extracted parasitics as each stage reads them):

.. code-block:: text

   place: repair_timing took the slow corner WNS from -374.5 to -136.2 ps
   place: placed_cells 47216
   cts: before repair slow setup WNS -269.7 ps TNS -6503.9 ps
   cts: hold repair added 3734 buffers
   slow   insertion min 684.2 mean 700.6 max 732.9 skew 48.7
   route: 0 clock pins moved to a nearer leaf, 7 leaf drivers moved to their registers
   route: after global route slow setup WNS -35.8 ps TNS -365.8 ps
   route: after repair slow setup WNS -14.7 ps TNS -72.5 ps
   route: after repair fast hold WNS 5.0 ps TNS 0.0 ps
   [INFO DRT-0199]   Number of violations = 18131.
   route: detailed route left 0 violations
   eco: extracted slow setup WNS -66.2 ps TNS -2931.6 ps
   eco: extracted fast hold WNS -9.0 ps TNS -82.3 ps
   eco: u_slice0 delayed by 2 BUFx4_ASAP7_75t_L, leads by 323.3 and 208.7 ps at SS and FF (targets 315.4 and 195.1 ps)
   eco: u_slice3 delayed by 1 BUFx4_ASAP7_75t_L, leads by 323.2 and 207.7 ps at SS and FF (targets 315.4 and 195.1 ps)
   [INFO RSZ-0038] Inserted 306 buffers in 229 nets.
   final |       0 |    1094 |        0 |      0 |     7 |    +0.0% |   -2.206 |   -76960.3 |       -8.6 |     11 | u_slice3/l2_rd_data_valid
   [INFO RSZ-0032] Inserted 147 hold buffers.
   eco: 456 cells added, 2833 nets to route again
   slow     setup       -66.2      -2931.6      -43.9       -176.1
   fast     hold         -9.0        -82.3        4.8          0.0
   eco route: detailed route left 0 violations

=====================  ==========  ==========  ==========  ==========
Stage                  r15a WNS    r16a WNS    r16a TNS    r16a cells
=====================  ==========  ==========  ==========  ==========
placement              -150.2      -136.5      -1.23 ns    47,216
clock tree             -183.1      -3.8        -0.01 ns    52,483
route (global route)   -68.2       -14.7       -0.07 ns    52,622
ECO, extracted in      -183.4      -66.2       -2.93 ns    --
ECO, after routing     -143.2      -43.9       -0.18 ns    53,240
=====================  ==========  ==========  ==========  ==========

Synthesis gave 26,709 cells (r15a 26,697). The tree took 3,734 hold
buffers (r15a 4,160) and its skew at the top's registers fell from 96.0 to
48.7 ps. Global routing took 12 minutes without overflow, detailed routing
42 minutes from 18,131 markers to 0 (36.3 GB peak on 14 threads), and the
ECO 33 minutes. The ECO's repair reached -2.2 ps before its routing and
-43.9 ps after it; its rerouting lengthened the crossbar input nets below.

Sign-off of run r16a
--------------------

``signoff run signoff/asu_top.toml -j 14 --out build/signoff/top_r16a``, on
the tree of this record's commit:

.. code-block:: text

   FAIL  grid         7 of 8 items passed, 205 s
           fail pending/*: nothing fails under the pending row asu_top:grid: remove the row
   OPEN  electrical   11 of 13 items passed, 256 s
           fail slew/func/SS: 4 pins over; worst _37321_/A2 0.3365 ns (at most 0.32), _38233_/A2 0.3365 ns (at most 0.32)
   OPEN  slack        41 of 42 items passed, 257 s
           fail setup/func/SS: -0.039758 ns (at least 0), xbar_req_data[28] to u_ingress.request_data[28]_reg/D; 10 of 14165 endpoints miss, by 0.1283 ns in all
   OPEN  clocks       14 of 16 items passed, 973 s
           fail slew/func/TT: 73.39 ps (at most 60), u_ahb.hrdata[1]_reg/CLK; 10 of 5223 pins over
   FAIL  ir           2 of 3 items passed, 1139 s
           fail pending/*: nothing fails under the pending row asu_top:ir: remove the row
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       14 of 18 items passed, 0 s
   SIGNOFF FAIL asu_top (not signed off): 24 passed; failed: grid, ir, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Static IR drop: 2.06% on VDD and 1.75% on VSS against 2.5% (run r13c:
3.37% and 3.59%), worst at the clock buffer of op table 1
(``runs/asu_top_ir_r16a.png``, ``make top-drop-map
IR_RUN=build/signoff/top_r16a RUN=r16a``). Hold passes at every corner
(+2.4 ps at FF), output setup passes (+16.0 ps), port skew passes (52.2 ps
against 55.6 ps). rtl, structure, crossings, equiv, bench, gatesim,
coverage, mutants (96.7% and 90.0%), lvs, drc (sampled windows), routing,
power (210.5 mW on the workload at TT), sdc, constrained and levels pass.
grid and ir failed only on their pending rows, which are removed. record
fails because ``runs/signoff.csv`` holds run r13c's figures; it is written
from the closing run.

The 10 setup misses: 7 crossbar data inputs into the north band's request
registers and 3 address inputs into the new hash registers. The worst,
``xbar_req_data[28]``, enters at x = 25 um, but the placer put its register
(after its reset gate at x = 172 um) 147 um away inside the band, and a
BUFx2 repeater (``wire24959``) drives 20.9 fF of it with 139 ps of slew; the band's
registers are clocked 89 ps before the mean arrival that the crossbar's
budget counts from. The hash inputs miss by up to 5.0 ps through the five
XOR levels. The 10 clock pins over the slew limit lie on hclk leaves
(worst ``u_ahb.hrdata[1]_reg``) and return-port leaves.

Own checks (``make own-checks PARTITION_VIEW_STAGE=6_final NUM_THREADS=4``):
scan flush, four-state, cell reports, layout reports (every SRAM lead at
least 25 ps) and power sources pass; flat timing fails at SS with setup
-39.8 ps at 25 endpoints (hold +19.2 ps there). The make target stops at the
first failing corner, so the fast corner was run by itself (``CORNER=fast``):
setup +146.0 ps, hold +2.4 ps, PASS.

Next
----

* Place each crossbar port register under its own pin (the band bounds y
  only), and clock the band nearer the mean; then the crossbar inputs have
  their 361 ps for the port buffer and a short wire.
* Keep the hash registers beside the address pins, or give the address
  inputs stronger port buffers, for their 5 ps.
* Move hclk leaf drivers by less, or split far registers off a leaf, for
  the 10 clock pins over 60 ps at TT.
