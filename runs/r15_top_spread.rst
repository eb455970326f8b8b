Top placement spread, route and ECO
===================================

Run r15a is the ``make`` build of the top from placement on, on run r14a's
synthesis, floorplan and grid and the partition's final views of run r13
(``make PARTITION_VIEW_STAGE=6_final NUM_THREADS=14``). Before it, three
placement trials ran on r14a's grid database (r15t1 in the build,
r15t2 and r15t3 on copies of the flow scripts in a scratch folder, 4 to 6
threads).

Cause: the crossbar logic gathered round the op tables
-------------------------------------------------------

Run r14a placed the top at a target density of 0.60. With the partitions'
outputs no longer read 315 ps late (run r14's clock model), timing no
longer pulled the crossbar logic towards the partitions, and it gathered
round the op tables at the die's centre. Cell area in 10 um bins above the
partitions (own count on the placed databases):

==========================  ======  ======  ======
Bins over                   r13c    r14a    r15a
==========================  ======  ======  ======
20% cell area               31      72      57
30%                         7       45      4
50%                         1       17      0
Densest bin                 67%     80%     32%
==========================  ======  ======  ======

Detailed routing of r14a left 93,245 markers after its first pass (r13c:
15,568), on every layer from M2 to M7, mostly end-of-line keep-out, shorts
and cut spacing, with global routing's usage at 14.5% and no overflow:
its top-level layer adjustments (M4 to M7 at 0.05) leave the estimate blind
to a dense cluster's pin access.

Fix and trials
--------------

The top now places at a target density of 0.25, without timing-driven
rounds; the partition keeps 0.60, timing-driven.

=======  =========================================  =====================================
Trial    Placement                                  Result
=======  =========================================  =====================================
r15t1    0.25, timing-driven, resizer kept, then    stopped in the first timing round:
         virtual (-keep_resize_below_overflow 0)    RSZ-2008 (wire step options empty)
r15t3    0.30, timing-driven                        stopped alike (RSZ-2008)
r15t2    0.25, not timing-driven, one site of       repair_timing -795.7 to -154.0 ps at
         padding in detailed placement              SS; detailed placement crashed in its
                                                    padding check on the register bands
r15a     0.25, not timing-driven, no padding        see below
=======  =========================================  =====================================

.. code-block:: text

   [CRITICAL RSZ-2008] buffering pin wire14992/Y: wire step options empty
   place: repair_timing took the slow corner WNS from -795.7 to -154.0 ps
   place: placed_cells 47070
   place: slow corner WNS -150.2 ps TNS -84188.6 ps

Placement's global-route estimate needed 11 extra rounds (r14a: 40) and
ended at 18.1% usage without overflow. r15a has 47,070 placed cells
(r14a 38,993, r13c 52,466): spreading lengthens the wires that repair
buffers (15,728 buffers in repair_design).

Clock tree and route
--------------------

.. code-block:: text

   cts: before repair slow setup WNS -377.6 ps TNS -237713.3 ps
   cts: hold repair added 4160 buffers
   slow   insertion min 655.3 mean 675.2 max 751.3 skew 96.0
   route: after global route slow setup WNS -132.8 ps TNS -56434.0 ps
   route: after repair slow setup WNS -68.2 ps TNS -8389.6 ps
   route: after repair fast hold WNS 5.1 ps TNS 0.0 ps
   [INFO DRT-0199]   Number of violations = 17914.
   [INFO DRT-0199]   Number of violations = 0.
   route: detailed route left 0 violations

After the tree, setup read -183.1 ps at SS with placement parasitics (r14a
-4.2 ps) and hold +0.1 ps at FF; the spread tree's mean insertion is 675.2
ps at SS (r13c 585.3), and the partitions sit -12.5 to +10.4 ps from their
target. Global routing took 16 minutes; detailed routing 40 minutes, from
17,914 markers after the first pass (r13c 15,568, r14a 93,245) to 0 after
the tenth, with 36.2 GB of peak memory on 14 threads. Global routing's
overflow was 0. The route stage's worst path is
``u_ingress.line_addr[32]_reg`` to the request buffer of partition 0
(``u_request_buffer.gen_bank[0]``) at the die's west edge.

Without timing-driven placement, the paths from the crossbar ingress at
the die's centre to the request buffers beside the outer partitions are not
pulled short; they are the top's setup misses from here on.

ECO stage
---------

The ECO stage started on the routed database (log lines as written):

.. code-block:: text

   eco: extracted slow setup WNS -183.4 ps TNS -59615.8 ps
   eco: extracted slow hold WNS -3.8 ps TNS -13.6 ps
   eco: extracted fast hold WNS -14.3 ps TNS -202.3 ps
   [INFO RSZ-0038] Inserted 169 buffers in 112 nets.
   final |  0 | 1149 | 0 | 0 | 85 | +0.0% | -110.067 | -80708.3 | -18399.6 | 595 | u_request_buffer.gen_bank\[0\].u_bank.u_macro/wd_in[218]
   eco: 325 cells added, 2833 nets to route again

Extraction read 115 ps more than the route stage's global-route estimate, on
the request buffers' write data (``wd_in``) of partition 0. Setup repair
(100 iterations, 15 ps margin) reached -110.1 ps with 595 endpoints failing,
and hold repair -0.9 ps at its own margin. The extraction session also
warned that the SPEF's ``partition_clock_root`` pins were not found
(STA-1652), the net that the clock-tree stage names like its instance, so
that net's wire was left out of the ECO's timing. Its routing went from
9,558 markers after the first pass to 0, and the finish stage and views
followed (``make PARTITION_VIEW_STAGE=6_final NUM_THREADS=14 top-views``):

.. code-block:: text

   corner   check  wns_before   tns_before        wns          tns
   slow     setup      -183.4     -59615.8     -143.2     -29008.9
   fast     hold        -14.3       -202.3        2.7          0.0
   eco route: detailed route left 0 violations

   # finish stage, own report (final_summary.txt)
   wns_ps -143.2
   hold_wns_ps -1.3
   drc 0
   cells 53197
   max_slew_violations 51

These are the flow's own figures. The sign-off run of r15a's final database
was not started within the session, so no sign-off figure exists for it.

Next
----

* The request buffers' write data and the op tables' read address are the
  top's setup paths: place the ingress's per-sector data registers beside
  each request buffer (placement regions or timing-driven weights that do
  not stop the placer), or register the write data once near each bank in
  the RTL (a change after freeze, with this record as its reason).
* Global routing reads the top 115 ps lighter than extraction on those long
  nets; the layer capacitances of run r14 were fitted on r13c's placement.
* Name the partition clock root's net apart from its instance in the clock
  tree stage, so that every session reads its parasitics.
