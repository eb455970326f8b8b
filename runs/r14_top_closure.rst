Top closure: placement clock model, power grid, ECO stage and logic checks
==========================================================================

Run r14a is the ``make`` build of the top from synthesis on the partition's
final views of run r13 (``make PARTITION_VIEW_STAGE=6_final top-views``,
NUM_THREADS 8 to placement and 14 from the clock tree on, in a second
worktree with its own build folder). Before it, two trials ran on copies of
the flow scripts in a scratch folder: r14t1, placement and clock tree of the
new scripts on r13c's grid database, and r14t2, the new ECO stage on r13c's
routed database. The baseline ``make signoff`` of commit 3488348 was
started at the beginning of the session and stopped in its clock-tree stage,
because two top detailed routes do not fit in the machine's 47 GB (one
peaked at 33 GB in r13c, and the ECO trial's router was stopped twice by the
kernel's out-of-memory killer at 23 GB while other runs were loaded). The
before figures below are those of run r13c and its sign-off run.

Cell growth at the top
----------------------

With ideal clocks at placement, the partition views carry their 315.4 ps
insertion in every arc, so paths out of a partition read 315 ps of extra
clock-to-output and repair buffered them. ``4_place.tcl`` now sets the
clock's ideal latency to the partition's insertion and the partitions' clock
pins to zero, which is what the tree builds. ``scan_stitch.tcl`` orders each
of the top's clk chains clock gate by clock gate, so that a chain changes
clock branch once for each gate that it holds, where two thirds of r13c's
links joined registers under different gates.

.. code-block:: text

   place: top registers clocked 315.4 ps after the partitions' clock pins

=======================  ==========  =========  =========  ==========
Stage (cells)            r13c        r14t1      r14a       Change r14a
=======================  ==========  =========  =========  ==========
Synthesis                26,040      26,040     26,707     +2.6%
Placed                   52,466      45,099     38,993     -25.7%
After the clock tree     57,923      49,419     43,498     -24.9%
Hold buffers, tree       3,927       2,786      2,908      -26.0%
=======================  ==========  =========  =========  ==========

r14t1 used r13c's synthesis and grid; r14a also has the synthesis that keeps
every register (see Logic checks), the new grid and the slew limit on every
pin. The clock-tree stage ended at -2.6 ps (r14t1) and -4.2 ps (r14a) of
setup at SS with placement parasitics, against -89.7 ps in r13c, and hold
at FF at -2.0 and -0.9 ps against +1.4 ps.

Crossbar ports and the north band
---------------------------------

The band's clock arrival was measured on r13c's final database with
sign-off's extracted parasitics, one corner a session, midway between early
and late arrival as the port budgets count it:

==================================  ==========  ==========  ======  ======
Registers                           SS (ps)     SS - mean   FF      FF - mean
==================================  ==========  ==========  ======  ======
All 5,157 clk registers (the mean)  585.3       0           378.5   0
Crossbar request inputs (1,025)     586.4       +1.1        380.5   +2.0
Crossbar return outputs (1,043)     570.1       -15.2       370.9   -7.6
==================================  ==========  ==========  ======  ======

The band is clocked at the mean. The output misses of r13c come from the
data path (``xbar_rsp_data[997]``: an SDFHx1 driving 27.9 fF with a 361 ps
slew, 196 ps, and a BUFx2 on a 14 fF wire), and the input hold misses from
the derates on a 380 ps tree. The reference pin's early arrival and the
capture register's late arrival differ by 52 ps at FF, of which 38 ps is the
5% derate on both branches and no reconvergence credit applies, so a
crossbar input needs 61 ps of minimum delay there (r13c gave 55.9 ps with
one hold buffer). Clocking the band earlier
than the mean would move that margin to the input setup paths, which have
391 ps less about 60 ps of wire, but the band holds 40% of the registers
that the mean counts, so it would need to move about 25 ps to gain 15 ps.
The band was left at the mean; the ECO's hold repair buffers the inputs
that still miss (102 buffers in r14t2).

Flat timing
-----------

The flat session counted the partitions' 26,408 registers into the mean
that the port budgets follow, so the reference pin moved 18.7 ps early at
FF: that was the whole hold difference (-24.2 ps at 927 endpoints against
sign-off's -5.5 ps at 10). ``flat_timing.tcl`` now counts the top's
registers only, as sign-off does with the partitions as macros, and on r13c
it reads the same reference pins and -135.9 ps / -5.5 ps. It also found two
design faults that the partition views hide:

* A top net (``place39795``, BUFx3) ran to u_slice2 and u_slice3 over
  10.1 kohm and 68.6 fF with a 1.49 ns slew at the partition pin; the views
  set no slew limit on their pins and their checks do not follow slew, so
  setup read +122.7 ps with the views and -105.4 ps flat. The top's SDC now
  sets a 320 ps slew limit on every pin, which the flow repairs.
* A view has one clock-to-output table, the late one, which the top also
  derates for hold; flat timing read the partition's early path 12.2 ps
  shorter (``u_slice1/u_execute.merge_ready_valid_reg`` to
  ``u_merge.ready_valid_q[1]_reg``: +11.2 ps with the views, -1.7 ps flat).
  In the flow mode only, the top's SDC derates the partition view's arcs
  10% early, so that hold repair keeps that margin.

Static IR drop at the top
-------------------------

Sign-off draws an abstract's current at the centre of each of its supply
pin shapes. In r13c the top's M7 straps crossed each partition's M6 pins 5.1
and 5.7 um from there, and that 5 um of 0.288 um M6 gave 14 to 17 mV of the
23.6 mV at u_slice2. The op tables read 22 mV for the same reason. The new
grid (derived in the design plan, section Top power grid) puts an M7 pair on
each partition's and op table's centre line, widens M8 and M9, and gives
the op tables a finer macro grid. The drop maps are
``asu_top_ir_r13.png`` (sign-off of r13c) and ``asu_top_ir_r14_trial.png``
(analyze_power_grid on a copy of r13c's database with the new grid: 1.41%
VDD, 1.42% VSS, against 3.37% and 3.59% with the old grid by the same
method).

Setup at global route and the router
------------------------------------

r13c read -7.0 ps at SS after the route stage's repair with global-route
parasitics and -135.9 ps extracted. Net by net, the extracted wire
capacitance of the routed r13c top against its global-route estimate
(63,910 nets):

.. code-block:: text

   spef     5-   10 fF: n=  7570 median ratio 0.94
   spef    10-   20 fF: n=  7730 median ratio 0.96
   spef    20-   50 fF: n=  4104 median ratio 1.03
   spef    50- ...  fF: n=   147 median ratio 1.27

A least-squares fit of the extracted capacitance of the nets of 20 fF and
more on their routed length per layer (from the DEF) gives 0.157, 0.158,
0.190, 0.157, 0.210 and 0.107 fF/um on M2 to M7, against the platform's
0.185, 0.154, 0.189, 0.172, 0.176 and 0.147; M6 carries 57% of the length of
the nets over 40 fF. The route stage now estimates the top's wires with the
fitted values. On the routed lengths they leave nets over 40 fF 10% light
(19% with the platform's values), which the ECO's extracted repair covers.

ECO stage at the top
--------------------

``6_eco.tcl`` now runs at the top too: extraction, repair_design, setup
repair (bounded to 100 iterations as at route), hold repair with 5 ps of
margin, legalization with the untouched cells locked, and detailed routing
in sessions of its own. Trial r14t2 on r13c's routed database:

.. code-block:: text

   [INFO RSZ-0034] Found 197 slew violations.
   [INFO RSZ-0038] Inserted 130 buffers in 172 nets.
   [INFO RSZ-0051] Resized 61 instances: 4 up, 0 up match, 0 down, 57 VT
   [INFO RSZ-0032] Inserted 102 hold buffers.
   eco route: detailed route left 0 violations

   corner   check  wns_before   tns_before        wns          tns
   slow     setup      -135.9       -724.2      -38.5      -1353.3
   fast     hold         -5.5        -24.9      -15.6        -56.1

Repair read +0.03 ps setup and +5.0 ps hold on the parasitics it started
from, but its detailed routing ran over the whole die (5,185 markers after
the first pass, 0 after the third, 65 minutes on 6 threads) and the
re-extracted database read -38.5 ps (u_ingress.mask to the request buffer,
paths that had passed) and -15.6 ps of hold on scan links between clock
gates (``u_splitter.split_mask[15]_reg`` to ``u_merge.pending[0][220]_reg/SI``,
62 ps of skew). One ECO round therefore does not converge at the top; a
second round on the re-extracted database is what the trial points to.

Run r14a through global routing
-------------------------------

.. code-block:: text

   cts: before repair slow setup WNS -210.0 ps TNS -30005.7 ps
   cts: before repair fast hold WNS -55.4 ps TNS -24379.3 ps
   route: after global route slow setup WNS -393.8 ps TNS -15139.6 ps
   [INFO RSZ-0034] Found 297 slew violations.
   [INFO RSZ-0038] Inserted 475 buffers in 297 nets.
   route: after repair slow setup WNS -176.8 ps TNS -4251.4 ps
   route: after repair fast hold WNS 5.1 ps TNS 0.0 ps
   [INFO DRT-0199]   Number of violations = 93245.

Global routing needed 19 or more rounds of extra iterations (r13c: 19) and
ended with no overflow. With the fitted layer capacitances, setup at SS read
-393.8 ps before repair and -176.8 ps after the stage's 100 iterations,
worst at the op tables' read addresses (``u_op_table.gen_half[0]``,
``raddr_in[0]``), which sit at the die's centre where the crossbar logic
meets and where the new op-table grid takes 41% of the M5 tracks and 25% of
M6 (it was 19% and 8%). Part of the change from r13c's -7.0 ps is the
estimate itself, which now reads long nets heavier, and part is this
centre; the two were not separated in this session.

Detailed routing's first pass left 93,245 markers (r13c: 15,568). The count
rose in four steps of about 20,000 at 20%, 50%, 70% and 100% of the pass;
these are the router's worker batches, each of which sweeps the whole die,
not the partitions. The router's memory reached 42 GB of the machine's 47 GB
in the second pass, and the run was stopped there, with no marker report
written. The new grid was checked against the technology LEF's width,
spacing and cut-pitch rules shape by shape (no shape breaks them), and a
detailed route of a window at the die's centre (x 380 to 500 um, y 78 to
170 um, 14,674 nets) from r14a's global route gave 3,702 markers with the new
grid and 3,480 with the old one at 20% of the first pass, mostly shorts and
end-of-line spacing on M2 to M4; a window across the edges of u_slice0 and
u_slice1 gave 49 and 43 after the first pass and 1 and 1 after the second.
The grid therefore does not explain the rise. It does double the V7 cuts
(1.01 million against 0.52 million in the router's region query) and
quadruple the V8 cuts (2.98 million against 0.75 million), which may account
for part of the router's memory. The platform's KLayout deck on the grid
alone (M4 to M9) reports only its via-width class (a cut must match its
upper metal's width) on both grids, 753 hits against 179; the new grid has
seven V7 array sizes where the old one has one.

r14a's placement is denser at the die's centre, where global routing also
needed its extra iterations. Standard-cell area by window of the placed
databases (own count, y 78 to 217 um, above the partitions):

==========================  ===========  ===========
Window                      r13c (um2)   r14a (um2)
==========================  ===========  ===========
Centre, x 380 to 520 um     2,701        3,442
West, x 100 to 240 um       630          384
Whole width                 7,195        5,183
==========================  ===========  ===========

With the partition outputs no longer timed 315 ps late, placement no longer
spreads the crossbar logic towards the partitions, and two thirds of the
top's cell area now sits in the centre window (r13c: 38%), around the op
tables. That is the next suspect for the markers; a density limit or a
partial blockage at the centre is the next step. One trial (r14t3) put a
partial placement blockage of 40% over the centre window (x 370 to 530 um,
y 78 to 217 um) before global placement; the placer turned it into 546,519
dummy instances and stopped:

.. code-block:: text

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

A density limit of another form was not tried. The ECO, finish and sign-off of r14a were therefore not run, and
the top's sign-off figures are still those of r13c.
