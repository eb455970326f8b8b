Rebuild with clock margins for the top's memories and partitions
=================================================================

Run r24 builds both levels again from an empty build folder on a new
machine, in the project's checkout, at commit 4380cd4: the partition with
``make -j1 NUM_THREADS=8 PARTITION_VIEW_STAGE=6_final slice-views``, then
the top with ``make -j1 NUM_THREADS=12 PARTITION_VIEW_STAGE=6_final
top-route``. The RTL is run r23's (commit f0bcb7a). The top's synthesis,
floorplan, scan and grid stages ran beside the partition's routing; the
top's floorplan stage ran again once the partition's final views existed,
and wrote the same database, so its scan and grid stages were kept.

Changes
-------

* Tree stage, top only: the memories' lead guard rises from 5 to 20 ps, so
  that the stage trims each memory's clock to within one delay buffer of
  45 ps. Run r23 trimmed request-buffer bank 1 to within a buffer of 30 ps,
  read 28.1 ps after global routing and 16.6 ps at FF on the extracted
  wires, and the ECO can only clock a memory later.
* Tree stage, top only: the top's register tree and every partition chain
  start one ``BUFx4`` late, ahead of the balancing loop, so that the ECO
  can bring any partition forward by taking its buffer out. Run r23's ECO
  read ``u_slice0``, on five repeaters, 13.5 ps late at FF with no delay
  buffer ahead of its chain.
* Make: the top's placement stage depends on the partition's insertion
  delay files, which it reads to set the top registers' ideal latency. The
  first attempt to place the top beside the partition's routing stopped on
  the missing file.

The partition's stage scripts behave as before at the partition, so its
results are run r23's.

Crossing check of the core-in-reset flag
----------------------------------------

``signoff run`` (1.6d) ``--only crossings`` on a copy of the top's
configuration that names the top's floorplan database (the synthesized
netlist, partitions as their placed abstract), outside the build:

.. code-block:: text

   FAIL  crossings    9 of 11 items passed
     fail synchroniser/u_reset.u_hclk_sync.rst_n_out_reg: ... matches no crossing that an
          earlier entry has not taken
     fail unlisted/shift: u_reset.core_rst_n_reg (clk) to u_reset.u_hclk_sync.first_stage_reg (hclk)

The check lists ``u_reset.u_hclk_sync.rst_n_out_reg`` as an hclk register
and no crossing from ``rst_n`` through its clear, as in run r23; its help
lists reset-domain crossings as not judged. The shift-mode item appears on
the synthesized netlist, which has no scan multiplexers yet, as in run r23.

Results by stage
----------------

.. code-block:: text

   level      stage                  setup WNS (SS)   TNS          hold (FF)   cells    area (um2)
   asu_slice  placement              +7.3 ps          --           --          28,655   --
   asu_slice  route (GR, repaired)   -1.3 ps          -0.00 ns     +4.8 ps     36,324   5,472
   asu_slice  ECO, finish            +8.7 ps          0.0          +5.0 ps     36,446   5,481
   asu_slice  sign-off               +8.7 ps          0.0          +4.8 ps     --       5,481
   asu_top    placement            -104.8 ps         -0.87 ns      --          50,070   8,852
   asu_top    clock tree            -13.8 ps         -0.19 ns      -17.2 ps    57,783   9,510
   asu_top    route (GR)            -61.0 ps         -2.57 ns      -6.3 ps     --       --
   asu_top    route (GR, repaired)   -0.0 ps          -0.00 ns      +4.2 ps     57,876   9,523

The partition came out as runs r20a and r23 (same slack, cells and area;
``signoff run signoff/asu_slice.toml --record`` wrote the same 15 figures
to ``runs/signoff.csv``) and gives **SIGNOFF PASS**, 28 checks passed. Its
``--release`` run (``build/signoff/slice_r24_release``) also gives
**SIGNOFF PASS**, 29 checks passed. Its detailed routing took 45 minutes at
8 threads.

The top's tree stage
--------------------

The top's placement came out as run r23's. Its tree stage (40 minutes at
12 threads) hung each memory where its lead reached 45 ps at both corners;
no request-buffer bank needed a trim buffer, since the next level down led
by less than 45 ps:

.. code-block:: text

   memory                                    lead slow   lead fast   (run r23 at this stage: target 30 ps)
   u_op_table.gen_half[0]                      79.8        53.4
   u_op_table.gen_half[1]                      69.9        54.6
   u_request_buffer.gen_bank[0]                74.0        57.2
   u_request_buffer.gen_bank[1]                68.5        51.9
   u_request_buffer.gen_bank[2]                68.3        49.8
   u_request_buffer.gen_bank[3]                77.6        55.2

With one ``BUFx4`` ahead of every chain, ``u_slice0`` and ``u_slice3`` (five
repeaters each) were 76.7 ps late; the loop delayed the top's register tree
by three more and ``u_slice2`` and ``u_slice1`` by six and five:

.. code-block:: text

   cts: partitions from -76.7 ps (u_slice0) to +74.6 ps (u_slice2) of their target at SS
   cts: delayed the top's register tree by 3 BUFx4_ASAP7_75t_L
   cts: delayed u_slice2 by 6 BUFx4_ASAP7_75t_L
   cts: delayed u_slice1 by 5 BUFx4_ASAP7_75t_L
   cts: partitions from -1.9 ps (u_slice2) to +12.5 ps (u_slice1) of their target at SS

   partition   lead slow (target 284.9)   lead fast (target 182.1)
   u_slice0    284.4                      183.4
   u_slice1    292.7                      200.3
   u_slice2    275.2                      190.5
   u_slice3    294.3                      191.5

Every partition now has at least one delay buffer ahead of its chain. The
top's register insertion rose to 687.4 ps mean at SS (skew 73.4 ps) and
441.6 ps at FF. After the stage's repair, setup is -13.8 ps at SS (run r23
-20.4 ps) and hold -17.2 ps at FF (run r23 -8.0 ps), which the route stage
repairs at global route.

The top's route stage
---------------------

Global routing left no overflow. Its repair added 120 hold buffers and met
setup at SS (run r23: 0.0 ps and +4.0 ps at FF). Every memory led its
writers by 47.0 ps or more at FF with global-route parasitics (run r23:
28.1 ps at request-buffer bank 1):

.. code-block:: text

   route: memory lead u_op_table.gen_half\[0\].u_macro.u_macro         slow   67.5 fast   59.4
   route: memory lead u_op_table.gen_half\[1\].u_macro.u_macro         slow   65.2 fast   59.1
   route: memory lead u_request_buffer.gen_bank\[0\].u_bank.u_macro    slow   66.6 fast   53.0
   route: memory lead u_request_buffer.gen_bank\[1\].u_bank.u_macro    slow   62.3 fast   47.0
   route: memory lead u_request_buffer.gen_bank\[2\].u_bank.u_macro    slow   64.8 fast   47.3
   route: memory lead u_request_buffer.gen_bank\[3\].u_bank.u_macro    slow   76.8 fast   54.8

Detailed routing left 0 violations (18,102 after the first pass, 2,689
after the second). Global routing with its repair took 40 minutes and
detailed routing 74 minutes at 12 threads, with a peak of 34.3 GB. The
route stage's database holds 57,876 cells (9,523 um2).

The run stops here: the session's time was spent, so the top's ECO,
finish, views, sign-off and own checks did not run. The next step is
``make -j1 NUM_THREADS=14 PARTITION_VIEW_STAGE=6_final top-views`` from
this route database.
