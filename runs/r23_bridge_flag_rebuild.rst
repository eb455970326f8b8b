Bridge flag synchronizer and a rebuild on a new machine
=======================================================

Run r23 builds both levels from an empty build folder on a new machine, in
the project's own checkout: the partition with ``make -j1 NUM_THREADS=12
PARTITION_VIEW_STAGE=6_final slice-views`` (commit dcf3e0e's flow), then
the top with ``make -j1 NUM_THREADS=14 PARTITION_VIEW_STAGE=6_final
top-views`` at commit f0bcb7a. The top's RTL changes in the AHB-Lite
bridge, so the top starts again from synthesis.

Cause
-----

``rst_n`` sets the core-in-reset flag asynchronously, through the clear of
``u_reset.u_hclk_sync.rst_n_out_reg``, and the flag went into the bridge's
``access_error``, ``start``, the ``STATE_WAIT_START`` and
``STATE_WAIT_ACK`` branches and the ``request`` flop with no hclk flop
between. The flops of one state register could take a rising flag on
different sides of one hclk edge. In ``STATE_WAIT_START`` with ``start``
high, ``state[2]`` taking the flag as low and ``state[0]`` as high gives
state 3'd0 with ``hreadyout`` low, and the default branch raises
``hreadyout`` only on an address phase, which needs ``hreadyout`` high.
The AHB-Lite segment then waits until ``hresetn``.

Nothing reported the path. The SDC's ``rst_n`` exceptions covered every
path from the port. The timer follows no clear arc, and sign-off's
crossing search does not follow a clear to its register's output, so
neither sees the flag as anything but an hclk register.

Changes
-------

* The bridge reads the flag through a two-flop hclk synchronizer
  (``u_ahb.u_core_in_reset_sync``) and acts on it at the third hclk edge
  after ``rst_n`` falls, or the fourth if the first flop resolves late. The
  clk side keeps its held response word still during reset, since the
  bridge can still take it for an acknowledge seen before the flag. The
  interface specification's Resets section gives the new outcomes.
* The ``rst_n`` max-delay and hold false path name the four reset
  synchronizer flops alone. A sign-off ``[[crossing]]`` entry names the
  flag's path into the new synchronizer.
* ``tests/bridge_reset`` loads each bridge register from a copy that saw
  the flag low or one that saw it high, at every edge of a clk-domain
  access. ``tests/reset_fanout`` follows each register that ``rst_n``
  clears to the registers behind it.
* The top's grid gets seven M5 pairs beside the request-buffer banks' pin
  edges (one place already had a core pair within 1 um), for run r22's
  drop on rails that the bank cuts off from the east.
* The ECO keeps each memory's clock lead at 28 ps or more while trimming
  for setup, and puts up to two ``BUFx2`` ahead of each endpoint that hold
  repair leaves under its margin.

Checks of the change
--------------------

.. code-block:: text

   bridge_reset, rtl/asu_top_ahb.sv                 327680 trials, 0 failed      PASS
   bridge_reset, bridge from before the change      81920 trials, 45184 failed   FAIL (expected)
   reset_fanout, synthesized top                    6 endpoints                  PASS
   reset_fanout, synthesized top of commit dcf3e0e  39 endpoints in u_ahb        FAIL
   signoff --only crossings, both netlists          synchroniser/u_reset.u_hclk_sync.rst_n_out_reg:
                                                    matches no crossing that an earlier entry has not taken

The crossing runs used a scratch database linked from each synthesized
netlist (the partition as its placed abstract), outside the build. Both
also failed ``unlisted/shift`` on ``u_reset.core_rst_n_reg`` into the hclk
reset synchronizer, which the synthesized netlist shows in shift mode and
run r22's final netlist did not; it was not looked into further. With the
old bridge, the bench's AHB monitor passes all 12 runs, since zero-delay
simulation cannot split the flag; only the split test shows the fault.
The early sign-off run on the new synthesized top passes sdc, constrained
and exceptions.

Results by stage
----------------

.. code-block:: text

   level      stage                  setup WNS (SS)   TNS          hold (FF)   cells    area (um2)
   asu_slice  ECO, finish             +8.7 ps          0.0          +5.0 ps     36,446   5,481
   asu_slice  sign-off                +8.7 ps          0.0          +4.8 ps     --       5,481
   asu_top    placement            -104.8 ps         -0.87 ns      --          50,070   8,852
   asu_top    clock tree            -20.4 ps         -0.27 ns      -8.0 ps     57,722   9,509
   asu_top    route (GR, repaired)    0.0 ps          0.0          +4.0 ps     57,837   9,522

Detailed routing of the top left 0 violations (global route 40 minutes,
detailed route 54 minutes at 14 threads). After global routing every
memory led its writers by 28.1 ps or more at FF (request-buffer bank 1)
and 32.8 ps or more at SS.

The partition came out as run r20a's (same slack, cells and area), and
its sign-off (``build/signoff/asu_slice``) gives SIGNOFF PASS with 29
checks passed. The top's placement overflow is 0, as is its global
route's. ``signoff run signoff/asu_top.toml --only
lock,design,bench,coverage,mutants`` passes all five on the new RTL.

The top's ECO
-------------

The ECO read the routed top at -63.5 ps of setup at SS and -18.8 ps of
hold at FF with extracted wires. Before its routing session it added 1,011
cells (666 hold buffers) for 3,151 nets. Two of run r22's misses came back
in its own log, read before its routing:

.. code-block:: text

   eco: u_request_buffer.gen_bank\[1\].u_bank.u_macro delayed by 0 BUFx4_ASAP7_75t_L; inputs setup 520.3 ps
        at SS and hold -8.3 ps, outputs setup 553.4 ps, lead 16.6 ps
   eco: u_slice0/l2_wr_ready hold -6.5 to -6.5 ps at FF with 0 BUFx2_ASAP7_75t_R

Request-buffer bank 1 led its writers by 28.1 ps at FF after global
routing and by 16.6 ps (FF) and 17.0 ps (SS) on the extracted wires, with
no trim on its clock. The ECO can only clock a memory later, so the new
floor keeps a lead from shrinking but cannot raise one. Raising it needs
the memory's clock earlier or its writers' later, which the ECO does not
yet do.

At ``u_slice0/l2_wr_ready``, a query on the ECO's database before routing
(the ECO's parasitics and its partition variation) reads hold -8.4 ps at
FF and setup +18.7 ps at SS. A ``BUFx2`` costs about 14 ps at SS, which
would leave setup under the ECO's 15 ps margin, so the new step keeps
none. The window is short because ``u_slice0``'s clock lands late: the
ECO's clock balance left it 10.1 ps (SS) and 13.5 ps (FF) behind its lead
target, on five repeaters from the partition clock root, with no delay
buffer left to take out. That is a clock-tree stage matter (review row
C22) and was not changed in this run.

The first ECO session's routing left 0 violations after 49 minutes, and
then stopped on its report:

.. code-block:: text

   eco route: detailed route left 0 violations
   Error: eco_route.tcl, 108 not enough arguments for all format specifiers
   Error: 6_eco.tcl, 703 eco: routing session 1 failed: child process exited abnormally

The new hold-buffer step had stored an endpoint's slack in ``before``,
the variable that holds the ECO's slack summary, so the summary file held
one number. Make removed the routed database. Commit be8f40a renames the
step's variable, and the ECO ran again from the routed database, started
by hand with the same settings as make's, since a make run would first
have repeated the partition's ECO for the changed script.

Noticed
-------

``make power-sources-check``, run without ``PARTITION_VIEW_STAGE=6_final``
while the top was in detailed routing, wrote the partition's placed
abstract over its final LEF and Liberty views and ran the top's floorplan
stage again. The views were written again from the final database with
the views script before the ECO read them (the parasitics differ from the
earlier ones only in their date line). The power-source check itself
passed (1,440 feed points).

The second ECO session's first round (``reports/eco_round1.txt``) routed
3,151 nets to 0 violations in 46 minutes:

.. code-block:: text

   corner   check  wns_before   tns_before        wns          tns
   slow     setup       -63.5      -1350.6      -10.4        -11.6
   fast     hold        -18.8      -1539.4        1.9          0.0
   slew_violations 0

It left setup under 0, so a second round started (54 cells, 146 nets),
reading bank 1's lead at 18.4 ps. The second round was still routing at
the end of this session, so the top has no final database in run r23.
