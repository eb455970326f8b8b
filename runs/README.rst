Runs
====

Each row is one run of the flow or the bench that decided something. WNS and
TNS are setup slack at SS in ps and ns, hold is the worst hold slack at FF in
ps, area is standard-cell area in um2 without macros. Placed figures use
estimated wires and ideal clocks. A dash means that the run did not produce
the figure.

=====  =========  ============  ============  =======  ======  ======  ========  ====  =====  ===============================
Run    Level      RTL commit    Stage         WNS      TNS     Hold    Overflow  DRC   Area   Record
=====  =========  ============  ============  =======  ======  ======  ========  ====  =====  ===============================
r01    asu_slice  fa5e6bf       synthesis     -14.4    -0.07   -15.6   --        --    3,821  r01_first_synthesis.rst
r01    asu_top    fa5e6bf       synthesis     +8.4     0.0     -17.9   --        --    --     r01_first_synthesis.rst
r02a   asu_slice  working tree  placement     -1002.6  -2106   --      --        --    4,714  r02_slice_placement.rst
r02b   asu_slice  0a8485e       placement     -103.5   -11.6   +0.6    0         --    4,725  r02_slice_placement.rst
r02c   asu_slice  0a8485e       placement     -101.0   -12.7   --      0         --    --     r02_slice_placement.rst
r03a   asu_top    0a8485e       placement     -297.1   -54.1   --      0         --    6,259  r03_top_placement.rst
r03b   asu_top    2ea46e8       placement     -249.5   -46.2   --      --        --    --     r03_top_placement.rst
r03c   asu_top    2ea46e8       placement     -259.9   -33.1   --      0         --    --     r03_top_placement.rst
r04a   bench      0a8485e       workload      --       --      --      --        --    --     r04_throughput.rst
r04b   bench      2ea46e8       workload      --       --      --      --        --    --     r04_throughput.rst
r05    both       6ff883b       early         --       --      --      --        --    --     r05_early_constraints.rst
r06a   asu_slice  0a8485e       clock tree    -12.6    --      +4.9    --        --    --     r06_slice_clock_tree_route.rst
r06b   asu_slice  0a8485e       route (GR)    +0.3     0.0     +4.5    0         --    5,588  r06_slice_clock_tree_route.rst
r07a   asu_slice  2ea46e8       placement     +11.6    0.0     --      --        --    4,585  r07_slice_to_gds.rst
r07b   asu_slice  2ea46e8       clock tree    +4.9     0.0     +2.5    --        --    5,461  r07_slice_to_gds.rst
r07c   asu_slice  2ea46e8       route         +19.9    0.0     -3.4    0         0     5,443  r07_slice_to_gds.rst
r08    asu_top    00ebd08       placement     -45.5    -1.66   --      --        --    6,731  r08_top_placement_repair.rst
r09a   asu_top    00ebd08       placement     -136.4   -2.47   --      --        --    --     r09_top_final_views.rst
r09b   asu_top    00ebd08       clock tree    -381.6   -40.5   -111.5  --        --    --     r09_top_final_views.rst
r09c   asu_top    00ebd08       clock tree    -35.3    -0.33   -22.2   --        --    7,326  r12_top_route.rst
r10b   asu_slice  2ea46e8       hold ECO      +17.1    0.0     +4.5    --        464   --     r10_slice_hold_eco.rst
r11a   asu_slice  2ea46e8       hold ECO      +11.3    0.0     +5.0    --        0     --     r11_slice_eco_sessions.rst
r11b   asu_slice  2ea46e8       ECO, finish   +20.0    0.0     +4.0    0         0     5,458  r11_slice_eco_sessions.rst
r12a   asu_top    00ebd08       route (GR)    --       --      --      3,986     --    --     r12_top_route.rst
r12b   asu_top    00ebd08       route (GR)    -315.1   -40.0   -37.5   0         --    --     r12_top_route.rst
r12c   asu_top    00ebd08       route (GR)    -135.5   -20.98  -35.9   0         --    --     r12_top_route.rst
r12c   asu_top    00ebd08       route (DR)    --       --      --      --        ~43k  --     r12_top_route.rst
r13    asu_slice  00ebd08       rebuild       +20.0    0.0     +4.0    0         0     5,458  r13_rebuild_top_clock_route.rst
r13t   asu_top    00ebd08       clock tree    -99.5    -10.16  -0.2    --        --    --     r13_rebuild_top_clock_route.rst
r13a   asu_top    00ebd08       route (GR)    -117.3   -10.29  +0.2    0         --    --     r13_rebuild_top_clock_route.rst
r13b   asu_top    00ebd08       route (GR)    -53.7    -8.54   -6.6    0         --    --     r13_rebuild_top_clock_route.rst
r13c   asu_top    00ebd08       clock tree    -89.7    -8.73   +1.4    --        --    8,213  r13_rebuild_top_clock_route.rst
r13c   asu_top    00ebd08       route (GR)    -7.0     -0.01   +5.0    0         --    --     r13_rebuild_top_clock_route.rst
r13c   asu_top    00ebd08       route, final  -135.9   -0.72   -5.5    0         0     8,290  r13_rebuild_top_clock_route.rst
r14t1  asu_top    00ebd08       placement     -198.4   -10.54  --      --        --    6,483  r14_top_closure.rst
r14t1  asu_top    00ebd08       clock tree    -2.6     -0.01   -2.0    --        --    6,901  r14_top_closure.rst
r14t2  asu_top    00ebd08       ECO (r13c)    -38.5    -1.35   -15.6   0         0     --     r14_top_closure.rst
r14a   asu_top    00ebd08       placement     -166.9   -5.50   --      --        --    5,802  r14_top_closure.rst
r14a   asu_top    00ebd08       clock tree    -4.2     -0.02   -0.9    --        --    6,197  r14_top_closure.rst
r14a   asu_top    00ebd08       route (GR)    -176.8   -4.25   +5.1    0         --    --     r14_top_closure.rst
r14a   asu_top    00ebd08       route (DR)    --       --      --      --        93k   --     r14_top_closure.rst
r14t3  asu_top    00ebd08       placement     --       --      --      --        --    --     r14_top_closure.rst
r15t1  asu_top    00ebd08       placement     --       --      --      --        --    --     r15_top_spread.rst
r15t3  asu_top    00ebd08       placement     --       --      --      --        --    --     r15_top_spread.rst
r15t2  asu_top    00ebd08       placement     -154.0   --      --      --        --    --     r15_top_spread.rst
r15a   asu_top    00ebd08       placement     -150.2   -84.19  --      0         --    8,439  r15_top_spread.rst
r15a   asu_top    00ebd08       clock tree    -183.1   -130.3  +0.1    --        --    --     r15_top_spread.rst
r15a   asu_top    00ebd08       route (GR)    -68.2    -8.39   +5.1    0         --    8,916  r15_top_spread.rst
r15a   asu_top    00ebd08       route (DR)    --       --      --      --        0     --     r15_top_spread.rst
r15a   asu_top    00ebd08       ECO, finish   -143.2   -28.92  -1.3    0         0     --     r15_top_spread.rst
r15a   asu_top    00ebd08       sign-off      -143.3   -28.93  -3.2    0         0     8,949  r16_top_hash.rst
r16a   asu_top    3a36661       placement     -136.5   -1.23   --      0         --    8,152  r16_top_hash.rst
r16a   asu_top    3a36661       clock tree    -3.8     -0.01   +0.1    --        --    8,621  r16_top_hash.rst
r16a   asu_top    3a36661       route (GR)    -14.7    -0.07   +5.0    0         --    8,641  r16_top_hash.rst
r16a   asu_top    3a36661       route (DR)    --       --      --      --        0     --     r16_top_hash.rst
r16a   asu_top    3a36661       ECO, finish   -37.8    -0.11   +3.7    0         0     --     r16_top_hash.rst
r16a   asu_top    3a36661       sign-off      -39.8    -0.13   +2.4    0         0     8,685  r16_top_hash.rst
r17a   asu_top    3a36661       placement     -136.5   -1.57   --      0         --    8,530  r17_top_pins.rst
r17a   asu_top    3a36661       clock tree    -22.9    -0.17   +2.9    --        --    9,031  r17_top_pins.rst
r17a   asu_top    3a36661       route (GR)    -2.6     -0.00   +5.0    0         --    9,045  r17_top_pins.rst
r17a   asu_top    3a36661       route (DR)    --       --      --      --        0     --     r17_top_pins.rst
r17a   asu_top    3a36661       ECO round 1   -64.1    --      +2.3    0         0     --     r17_top_pins.rst
r17a   asu_top    3a36661       ECO, finish   -98.8    -2.18   +4.9    0         0     --     r17_top_pins.rst
r17a   asu_top    3a36661       sign-off      -98.8    -2.18   +3.0    0         0     9,132  r17_top_pins.rst
r18a   asu_top    3a36661       ECO round 1   -1.5     -0.00   +2.3    0         0     --     r18_top_memory_clocks.rst
r18a   asu_top    3a36661       ECO, finish   +14.3    0.0     +5.0    0         0     --     r18_top_memory_clocks.rst
r18a   asu_top    3a36661       sign-off      +12.0    0.0     +3.7    0         0     9,131  r18_top_memory_clocks.rst
r18b   asu_top    3a36661       sign-off      +12.0    0.0     +3.7    0         0     9,131  r18_top_memory_clocks.rst
r19a   asu_top    3a36661       ECO round 1   -2.1     -0.00   +2.1    0         0     --     r19_top_view_variation.rst
r19a   asu_top    3a36661       ECO, finish   +13.9    0.0     +5.0    0         0     --     r19_top_view_variation.rst
r19a   asu_top    3a36661       sign-off      +12.0    0.0     +4.7    0         0     9,202  r19_top_view_variation.rst
r19t1  asu_top    eb3c941       placement     -136.5   -1.22   --      0         --    8,879  r19_top_view_variation.rst
r20a   asu_slice  5f9973f       placement     +7.3     0.0     --      0         --    4,585  r20_clean_build.rst
r20a   asu_slice  5f9973f       clock tree    +3.4     0.0     +2.5    --        --    --     r20_clean_build.rst
r20a   asu_slice  5f9973f       route (GR)    -1.3     -0.00   +4.8    0         0     5,472  r20_clean_build.rst
r20a   asu_slice  5f9973f       ECO, finish   +8.7     0.0     +5.0    0         0     5,481  r20_clean_build.rst
r20a   asu_slice  5f9973f       sign-off      +8.7     0.0     +4.8    0         0     5,481  r20_clean_build.rst
r20a   asu_top    5f9973f       clock tree    -71.8    -0.46   -1.7    --        --    9,504  r20_clean_build.rst
r20b   asu_top    9b3d83f       placement     -134.7   -1.13   --      0         --    8,875  r20_clean_build.rst
r20b   asu_top    9b3d83f       clock tree    -37.9    -0.38   +0.2    --        --    9,504  r20_clean_build.rst
r20b   asu_top    9b3d83f       route (GR)    -6.8     -0.01   +5.0    0         --    9,516  r20_clean_build.rst
r20b   asu_top    9b3d83f       route (DR)    --       --      --      --        0     --     r20_clean_build.rst
r20b   asu_top    9b3d83f       ECO round 1   -11.6    -0.01   +3.7    0         0     --     r20_clean_build.rst
r20b   asu_top    9b3d83f       ECO, finish   -11.9    -0.01   +5.2    0         0     9,600  r20_clean_build.rst
r20b   asu_top    9b3d83f       sign-off      -14.9    -0.02   +4.4    0         0     9,600  r20_clean_build.rst
r21    asu_slice  64693dd       sign-off      +8.7     0.0     +4.8    0         0     5,481  r21_clock_balance.rst
r21    asu_top    9f1d4bb       clock tree    -38.0    -0.37   +0.2    --        --    9,487  r21_clock_balance.rst
r21    asu_top    9f1d4bb       route (GR)    -5.7     -0.01   +4.3    0         --    9,499  r21_clock_balance.rst
r21    asu_top    7f428de       ECO round 1   -47.5    -0.06   -12.7   0         0     --     r21_clock_balance.rst
r21    asu_top    7f428de       ECO, finish   -3.9     -0.00   -2.1    0         0     9,586  r21_clock_balance.rst
r21    asu_top    7f428de       sign-off      -4.6     -0.00   +0.3    0         0     9,586  r21_clock_balance.rst
r22    asu_top    600630e       placement     -104.8   -1.03   --      0         --    8,921  r22_scan_gates_eco.rst
r22    asu_top    600630e       clock tree    -17.5    -0.10   -52.9   --        --    9,565  r22_scan_gates_eco.rst
r22    asu_top    600630e       route (GR)    -1.2     -0.00   +4.4    0         0     9,579  r22_scan_gates_eco.rst
r22    asu_top    600630e       ECO round 1   -28.7    -0.03   -16.9   0         0     --     r22_scan_gates_eco.rst
r22    asu_top    600630e       ECO, finish   +12.3    0.0     +3.6    0         0     9,693  r22_scan_gates_eco.rst
r22    asu_slice  64693dd       sign-off      +8.7     0.0     +4.8    0         0     5,481  r22_scan_gates_eco.rst
r22    asu_top    600630e       sign-off      +10.4    0.0     +1.8    0         0     9,693  r22_scan_gates_eco.rst
r23    asu_slice  64693dd       ECO, finish   +8.7     0.0     +5.0    0         0     5,481  r23_bridge_flag_rebuild.rst
r23    asu_slice  64693dd       sign-off      +8.7     0.0     +4.8    0         0     5,481  r23_bridge_flag_rebuild.rst
r23    asu_top    f0bcb7a       placement     -104.8   -0.87   --      0         --    8,852  r23_bridge_flag_rebuild.rst
r23    asu_top    f0bcb7a       clock tree    -20.4    -0.27   -8.0    --        --    9,509  r23_bridge_flag_rebuild.rst
r23    asu_top    f0bcb7a       route (GR)    0.0      0.0     +4.0    0         0     9,522  r23_bridge_flag_rebuild.rst
r23    asu_top    be8f40a       ECO round 1   -10.4    -0.01   +1.9    0         0     --     r23_bridge_flag_rebuild.rst
r24    asu_slice  64693dd       ECO, finish   +8.7     0.0     +5.0    0         0     5,481  r24_top_clock_margins.rst
r24    asu_slice  64693dd       sign-off      +8.7     0.0     +4.8    0         0     5,481  r24_top_clock_margins.rst
r24    asu_top    f0bcb7a       placement     -104.8   -0.87   --      0         --    8,852  r24_top_clock_margins.rst
r24    asu_top    f0bcb7a       clock tree    -13.8    -0.19   -17.2   --        --    9,510  r24_top_clock_margins.rst
r24    asu_top    f0bcb7a       route (GR)    -0.0     -0.00   +4.2    0         0     9,523  r24_top_clock_margins.rst
r24    asu_top    f0bcb7a       ECO round 1   -29.7    -0.05   -8.4    0         0     --     r24_top_clock_margins.rst
r24    asu_top    f0bcb7a       ECO round 2   -52.0    -0.12   +5.0    0         0     --     r24_top_clock_margins.rst
r24    asu_top    f0bcb7a       closing step  +11.4    0.0     +5.0    0         0     --     r24_top_clock_margins.rst
r24    asu_top    f0bcb7a       ECO, finish   +10.9    0.0     +5.0    0         0     9,606  r24_top_clock_margins.rst
r24    asu_top    f0bcb7a       sign-off      +10.9    0.0     +5.0    0         0     9,606  r24_top_clock_margins.rst
r24    asu_top    f0bcb7a       sign-off      +10.9    0.0     +5.0    0         0     9,606  r24_top_clock_margins.rst
r24    asu_slice  64693dd       make signoff  +8.7     0.0     +4.8    0         0     5,481  r24_top_clock_margins.rst
r24    asu_top    f0bcb7a       make signoff  +10.9    0.0     +5.0    0         0     9,606  r24_top_clock_margins.rst
=====  =========  ============  ============  =======  ======  ======  ========  ====  =====  ===============================

The bench runs give ``cycles_per_atomic`` 2.498 (r04a) and 2.000 (r04b), and
``commit_loop_cycles`` 9 in both. Synthesis hold is with ideal clocks and no
repair, so it only shows that hold repair is needed.

Run r11b's hold figure is sign-off's (+4.0 ps at FF); its ECO report read
+5.0 ps. Run r11b is signed off: ``signoff run signoff/asu_slice.toml``
gave SIGNOFF PASS with 28 checks passed (setup +20.0 ps at SS, IR drop
0.367%, figures in ``signoff.csv``). Run r09c is the top's clock tree on the
partition's r07 views with the present constraints, which r12 routes; its
overflow of r12a is from a diagnostic copy after two rounds. Runs r12b and
r12c give slack with global-route parasitics before and after the route
stage's repair; the second r12c row is its detailed routing, stopped at 80% of
the second pass with about 43,000 markers (53,993 after the first).

Pictures: ``asu_slice_place.png`` (placed partition, r02),
``asu_slice_final.png`` (the signed-off partition, r11b) and ``asu_top_place.png``
(placement density of the top with the four partitions, written by the placement stage; now r16a's),
``asu_top_congestion_r12a.png`` (the top's global-route congestion before the
fixes of r12). Run r06 was
made on a copy of the placed partition outside ``make``; runs r07 and later
are ``make`` builds. Route figures of r07c are extracted (finish stage);
placed and clock-tree figures use estimated wires.

Run r13 rebuilt everything from an empty build folder. Rows r13t, r13a and
r13b are trials of the top outside ``make`` on copies of the flow scripts
(r13t the clock tree on the placed abstract with views from the partition's
clock-tree database, r13a its route stage up to its second detailed-routing
pass, r13b global routing alone with ``-resistance_aware``, before repair).
Row r13c is the ``make`` build of the top on the final partition views; its
final row is sign-off's (extracted), with the finish stage run again outside
``make`` after a netlist naming fix (see the record). The routed top of r13c was ``asu_top_final.png`` until run r16a.

Runs r14t1 and r14t2 are trials outside ``make`` on copies of the flow
scripts: r14t1 placement and clock tree of the new placement scripts on
r13c's grid database, r14t2 the new ECO stage on r13c's routed database (its
row is extracted, after one round), r14t3 r14a's placement with a partial
blockage at the centre, which the placer did not converge on (GPL-0305). Row r14a is the ``make`` build of the
top from synthesis with every change of run r14; its detailed routing was
stopped in its second pass (93,245 markers after the first), so it has no
final row. ``asu_top_ir_r13.png`` is sign-off's drop map of r13c and
``asu_top_ir_r14_trial.png`` the estimate on r13c's database with the grid
of r14a; both are drawn by ``flow/scripts/drop_map.py`` (``make
top-drop-map``; the trial's from the estimate's own voltage files).

Row r15a sign-off is the full sign-off run of r15a's final database. Run
r16a is the ``make`` build of the top from synthesis on the RTL with the
registered hash (commit 3a36661; its clock-tree and ECO stages are those of commit
07ff049),
with the partition's final views of run r13; its last row is sign-off's.
``asu_top_place.png`` and ``asu_top_final.png`` are now r16a's
(placement density and the routed top, written by the placement and finish
stages), and ``asu_top_ir_r16a.png`` is sign-off's drop map of r16a.

Run r17a is the ``make`` build of the top from placement on with the crossbar
port flops under their pins and the ECO's second round (flow of commit
924d8da, RTL of commit 3a36661, partition views of run r13); its ECO round 1
row is the first round's own extracted report, its last row sign-off's. Its
pictures are not committed: the top's pictures stay r16a's, whose figures are
the top's best.

Run r18a reruns the top's ECO and finish from run r17a's routed database
with the memory clock delays (flow of commit 9f6f8cc, RTL of commit
3a36661, partition views of run r13). Its ECO round 1 row is the finish
stage's reading of the first round's database (the round's own report read
-34.9 ps); its second round was run by hand with the committed script
after the ``make`` run was stopped (see the record). Its sign-off row is
the first sign-off, before the finish stage's slew fix; row r18b is the
sign-off of the same ECO database finished with that fix (flow of commit
af38ff6). ``asu_top_final.png`` is now r18b's routed top, and
``asu_top_place.png`` the placement density of run r17a, which runs r18a
and r18b reuse.

Run r19a reruns the top's ECO and finish from run r17a's routed database
with the hold repair counting the partitions' own variation (flow of
commit 2d23d53, RTL of commit 3a36661, partition views of run r13). Its ECO
round 1 row is round 2's fresh extraction at its start (the round's own
report read -34.3 ps, an artefact of the order in which it read the SDC,
fixed in commit 5aebbf7). ``asu_top_final.png`` is now r19a's routed top,
and ``asu_top_ir_r19a.png`` its drop map.

Runs r20a and r20b are ``make signoff`` in a separate checkout (see the
record). Run r20a built the partition and was stopped at the top's clock
tree; run r20b continued from it with the scan-stitch fix, and its
partition stages were not repeated, since the partition's placement came
out byte-identical. The partition's placement overflow is the placement
stage's congestion estimate.

Trial r19t1 synthesizes and places the top with a write stage beside each
request-buffer bank, on the unmerged branch ``bank-write-stage`` (RTL and
flow of commit eb3c941, partition views of run r13); its overflow is the
placement stage's congestion estimate.

Run r22 rebuilds the top from synthesis in a separate checkout with the
RTL of commit 600630e and the flow of commit 0e03af8 for the stages up to
the ECO; its finish stage ran again with the net renaming of commit
ff949e3, and the partition is run r20a's. Its placement overflow is the
placement stage's congestion estimate. The sign-off row is
``top_r22_release``; the ECO fix of commit 5e4a9c6 came after the run and
has not been run.

Run r23 builds both levels from an empty build folder on a new machine, in
the project's checkout: the partition from its RTL, unchanged since
commit 64693dd, with the flow of commit dcf3e0e and the ECO script of
commit f0bcb7a, and the top with the RTL and flow of commit f0bcb7a. Its placement overflow is the placement
stage's congestion estimate. The top's route row is after the route
stage's repair at global route; its detailed routing left 0 violations.

Run r24 builds both levels again from an empty build folder on a new
machine, at commit 4380cd4 for the stages up to placement and commit
3ed9296 from the top's clock tree on (the tree stage's margins for the
top's memories and partitions). The partition's rows are the same as run
r23's. Its placement overflow is the placement stage's congestion
estimate. The top's route row is after the route stage's repair at global
route; its detailed routing left 0 violations.
The top's ECO ran in a later session from that route database, at commit
7c68b34; its round rows are the rounds' own extracted reports. The closing
step (commit 1a96a92) gives the cells of paths under 10 ps of setup a faster
flavour without changing a wire. The first sign-off row is the ``--record`` run
with the flag's crossing entry (SIGNOFF OPEN: 28 checks passed, the crossing
check open on that entry alone); its ``--release`` run, ``top_r24_release``,
passed 29 checks and failed the crossing check. The second sign-off row is
the ``--record`` run without that entry, in ``build/signoff/asu_top``
(SIGNOFF PASS, 29 checks passed); its ``--release`` run,
``top_r24_release2``, passed 30 checks. The ``make signoff`` rows are one ``make
signoff`` on this build folder, which rebuilt no stage and gave SIGNOFF
PASS at both levels with every own check passed. ``asu_top_final.png`` is now run r24's routed
top, and ``asu_top_ir_r24.png`` its sign-off drop map.
