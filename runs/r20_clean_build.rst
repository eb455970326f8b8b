Bank write stage and a build from a clean checkout
==================================================

Run r20 builds both levels with ``make -j2 NUM_THREADS=12 signoff`` in a
separate checkout whose build folder held only the partition's synthesis
and floorplan of an earlier build of the same sources. It carries three
changes over run r19a. Run r20a (commit 5f9973f) built the partition and
took the top to its clock tree, where it was stopped. Run r20b (commit
9b3d83f) continued from it.

Changes
-------

The request buffer registers each bank's write beside the bank, and the
bank writes one cycle after the ingress accepts (a change after freeze,
review row C20). Placement puts the 263 write registers of each bank in
columns beside the bank's pins and holds them there through global
placement. The fetch queue holds off a bank's read while its delayed write
is pending. A new assertion, ``gen_write_order``, states that no bank
reads the entry being allocated in the same cycle. It fails in a copy of
the RTL whose request buffer frees an entry when a slice requests it
instead of when the bank reads it:

.. code-block:: text

   [76000] %Error: asu_top_request_buffer.sv:182: Assertion failed in
           asu_tb.dut.u_request_buffer.gen_write_order[0]: 'assert' failed.
   test=workload                FAIL    0.05 s

The unchanged RTL passes the same runs. The assertion does not cover a
read in the cycle of the delayed write itself, which only the fetch
queue's hold-off prevents.

The partition's L2 inputs allow 15 ps each way for where the partition's
clock lands against the top's mean (``-max`` 435 ps, ``-min`` -15 ps),
for run r19a's two flat-timing misses behind ``l2_wr_ready`` (review row
C22).

The top's scan chains start and end with the clock-gate loops that reach
farthest east, next to their ports. Run r20a's tree stage left
``scan_out[20]`` at -71.8 ps at SS against half a period: the chain's last
loop, taken by gate name, was the return gate's registers, and it ended at
``u_return.xbar_rsp_data[202]_reg``, six repeaters (490 ps) from its port.
The partition's serpentine order does not use that procedure, and its
placement came out byte-identical.

Results by stage
----------------

.. code-block:: text

   level      stage                 setup WNS (SS)   TNS         hold (FF)   cells    area (um2)
   asu_slice  placement              +7.3 ps          0.0        --          28,655   4,585
   asu_slice  clock tree             +3.4 ps          0.0        +2.5 ps     --       --
   asu_slice  route (GR, repaired)   -1.3 ps         -0.002 ns   +4.8 ps     36,324   5,472
   asu_slice  ECO, finish            +8.7 ps          0.0        +5.0 ps     36,446   5,481
   asu_top    placement            -134.7 ps         -1.13 ns    --          50,062   8,875
   asu_top    clock tree (r20a)     -71.8 ps         -0.46 ns    -1.7 ps     57,564   9,504
   asu_top    clock tree            -37.9 ps         -0.38 ns    +0.2 ps     57,599   9,504
   asu_top    route (GR, repaired)   -6.8 ps         -0.007 ns   +5.0 ps     57,728   9,516
   asu_top    ECO round 1           -11.6 ps         -0.012 ns   +3.7 ps     --       --
   asu_top    ECO round 2, finish   -11.9 ps         -0.012 ns   +5.2 ps     58,817   9,600

The top's clock tree put every SRAM 35.9 ps or more ahead of its writers
at SS and 29.6 ps or more at FF after global routing, where run r17a's
ECO had to clock banks 0 and 3 behind theirs. Detailed routing of the top
left 0 violations in 40 minutes.

The ECO started from -59.4 ps at SS and -21.5 ps at FF with extracted
wires. Round 1 added 879 cells and rerouted 3,172 nets in one routing
session (34 minutes, no DRT-1231 this time); the memory delay loop added
no buffer to any SRAM. Round 2 added 48 cells and rerouted 112 nets (30
minutes). Its routing session read the SDC over the extracted wires
(commit 5aebbf7), and its figures equal the finish stage's.

Remaining setup miss
--------------------

One endpoint stays at -11.9 ps at SS after both rounds, the ingress hash
register of the line address (own query on the final database with the
flow's constraints, -12.9 ps with one corner loaded):

.. code-block:: text

   xbar_req_addr[8] (in)          input external delay 720.0 from the mean clock arrival 646.5 ps
   5 XNOR2x2 (SLVT), OR2x6, INVx6  to u_ingress.hash[0]_reg/D       arrival 1616.2 ps
   capture clock, early derate     u_ingress.hash[0]_reg/CLK         1670.8 ps, setup 37.5 ps

The register's late clock arrival is 640.8 ps, at the mean, so the miss is
the five XOR levels of the sector hash behind a 720 ps input budget,
measured against a capture clock with the early derate. The ECO has no
faster cell left on the path. The next step is to clock the hash
registers about 20 ps later where their outputs have the room. Their
output slack was not read, and the change was not tried in this run.

Own checks
----------

``make NUM_THREADS=4 PARTITION_VIEW_STAGE=6_final own-checks`` in the
same checkout, after the top's views:

.. code-block:: text

   scan-check, both cell reports, power sources     pass
   slice-layout-report, top-layout-report           pass
   layout_report: PASS sram lead u_request_buffer.gen_bank\[1\].u_bank.u_macro slow 33.2 ps, fast 29.3 ps
   flat_timing: setup WNS -14.9 ps TNS -16.2 ps, 2 failing endpoints (slow)
   flat_timing: hold WNS -4.7 ps TNS -4.7 ps, 1 failing endpoints   (fast)
   fourstate: unknown scan_out in 1 samples (clk edge 4 of reset)

Every SRAM of the top now meets its clock lead (R19), the weakest being
bank 1 at 29.3 ps at FF. The SLVT share is 2.32% of the partition's
instances and 3.57% of the top's, with no banned instance.

Flat timing's setup misses are the hash path above and
``u_ingress.bank_sector[7]_reg`` (-1.3 ps) behind it. Its hold miss runs
from ``l2s0_wr_ready`` to ``u_slice0/u_commit.merge_done_valid_reg``. The
flat script's arrival table puts the partitions' registers against the
top's own mean at:

.. code-block:: text

   partition   SS (top 649.7 ps)   FF (top 412.4 ps)
   u_slice0    +29.9 ps            +21.4 ps
   u_slice1     -4.4 ps            -12.9 ps
   u_slice2    +22.2 ps             +4.7 ps
   u_slice3    -13.3 ps            -11.1 ps

``u_slice0`` lands later than the 15 ps that the partition's L2 inputs now
allow. The top's tree balanced the partition clock pins within 18 ps of
their target with placement parasitics, but that target is the
partition's insertion alone (314.8 ps), about 30 ps more than it is inside
the top (run r19a), and after routing the spread grew. The ECO's lead trim
only adds delay, so it cannot pull a partition earlier. The next step is to
balance the partition clock pins again on global-route parasitics in the
route stage, in both directions, against the insertion inside the top.

The four-state run found ``scan_out`` unknown in one sample, at the fourth
clk edge of reset, which run r19a did not show. A later trace of the r20b
netlists (a copy of the four-state bench with probes, run outside the
project) found bits 1, 5, 9 and 13 unknown, which are chain 1 of each
partition. That chain now ends on
``u_execute.u_alu.gen_lane[3].u_lane.stage2_integer[27]_reg``, which has no
reset and is two stages behind the last reset register, so it is known from
the fifth edge. Run r19a's partition ended the chain one stage earlier, on
``stage1_integer[27]``, known exactly at the fourth edge. The partition's
new placement for run r20a cut the serpentine order in other places. The
top's new chain ends are not the cause, because they all reset and are
known from the second edge.

Bench and mutants
-----------------

The bench now draws random start values for every flop
(``+verilator+rand+reset+2``); before, ``--x-initial unique`` alone started
every run at zero. All runs pass with it. The partition's six mutant
survivors were each run in an RTL copy outside the project (review,
Surviving mutants). A test that puts a cancelling FADD's leading one at
every place caught mutant 4 and passed on the real RTL, and the partition's
mutant check then caught mutant 4 as well (survivors 3, 17, 24, 90 and
108). With it, sign-off's line-coverage build of the bench stopped in the
assembler:

.. code-block:: text

   ERROR coverage     1 of 2 items passed
         error run: make exited with 2: ... Error: symbol
         `_ZZ52Vbench___024root___eval_initial__TOP__Vtiming__2__15P16Vbench___024rootENKUlvE_clEv' is already defined

It did so with the test as its own run and inside ``+test=opcodes`` alike,
so the test was taken out again (commit 0ef616c), and mutant 4 stands as a
survivor with a missing test. The first top sign-off of run r20b had also
failed its design check on thirteen bench runs, where sign-off takes twelve
at most.

Sign-off
--------

The partition's full sign-off (``signoff run signoff/asu_slice.toml -j 3
--out build/signoff/slice_r20``, bench of commit 5aebbf7) gave SIGNOFF PASS
with 28 checks passed: setup +8.7 ps at SS, hold +4.8 ps at FF, IR drop
0.367%, power 32.1 mW. A second run with the cancellation test in the bench
(``slice_r20b``) failed only coverage, as above.

The top's full sign-off with the committed bench (``signoff run
signoff/asu_top.toml -j 14 --out build/signoff/top_r20b3``, 24 minutes):

.. code-block:: text

   OPEN  slack        41 of 42 items passed   setup/func/SS -14.9 ps, xbar_req_addr[8] to u_ingress.hash[0]_reg/D
   FAIL  clocks       13 of 16 items passed   port_skew/func/SS 65.2 ps (at most 55.6), 444 of 2172 port registers over
                                              slew/func/TT and slew/shift/TT 85.1 ps (at most 60), 16 of 6275 pins over
   FAIL  levels       0 of 1 items passed     the partition's newest report (slice_r20b) says FAIL
   FAIL  record       14 of 18 items passed   cell area, setup slack, synthesized cells, timed endpoints against r19a
   PASS  ir, power, drc, lvs, equiv, bench, gatesim, coverage, mutants (survivors 5 and 94), sdc and 17 more
   SIGNOFF FAIL asu_top (not signed off): 26 passed; failed: clocks, levels, record; open: slack

Hold is +4.4 ps at FF, static IR drop 2.40%, power 213.8 mW. The clock
skew and slew misses are new against run r19a (45.7 and 52.6 ps), and
their cause was not read in this run. The levels check reads the
partition's newest sign-off, which was the run with the cancellation test.
Each item stands in ``signoff/pending``. An earlier top sign-off of the
same database (``top_r20b``) was stopped after its design check failed on
thirteen bench runs, and a second (``top_r20b2``) after the cancellation
test was taken out under it.

Not done in this run: one uninterrupted ``make signoff`` (the make was
stopped after the top's views, and sign-off and the own checks were run
with the recipes' commands in the same checkout), the partition's sign-off
with the committed bench after commit 0ef616c, and a reading of the clock
skew and slew misses and of the unknown ``scan_out``.
