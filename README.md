# Gangway-ASU

Gangway-ASU is the atomic-splitting interleave unit of a GPU memory partition. It takes 128-byte vector atomics
(1024-bit operand, 32-lane mask, 32-bit integer, bitwise, exchange, compare-and-swap and FP32 add operations) from
the crossbar on a credited link, splits each line into four 32-byte sectors, executes every sector beside the L2
slice that owns it, and returns the old values once every sector has been written. It is built in ASAP7 at 900 MHz
as a top level, `asu_top`, with four copies of one hardened partition, `asu_slice`, and 18 SRAM macros, on the
yield-approved cell list that a script derives from the installed Liberty.

![asu_top placed (run r15a), cell density with the four partitions along the south edge](runs/asu_top_place.png)

![asu_slice, routed and signed off](runs/asu_slice_final.png)

![asu_top routed (run r13c), not signed off](runs/asu_top_final.png)

**Status: the partition is signed off; the top is not.** RTL freeze is declared at commit 00ebd08, and both levels
are built from the RTL of that commit. The partition `asu_slice` is built through `make` to GDS, and its full
`signoff run signoff/asu_slice.toml` gives **SIGNOFF PASS** (run r11b, figures in `runs/signoff.csv`; run r13
rebuilt it from an empty build folder with the same figures). The top's last full `signoff run
signoff/asu_top.toml` is that of run r13c and gives **SIGNOFF FAIL**: setup -135.9 ps at SS and hold -5.5 ps at
FF extracted, static IR drop 3.37% (VDD) and 3.59% (VSS) against 2.5%, and 512 pins over the slew limit. Run r14
changed the top's flow at each of those causes (run record `runs/r14_top_closure.rst`): synthesis keeps every
register, so that sign-off's RTL comparison pairs them, and the configuration lists the constant and unread
ports and the crossings (rtl, structure and crossings pass on run r14a's route-stage database); placement models
the planned clock tree and scan chains follow clock gates (43,498 cells after the tree against 57,923); every pin
has a slew limit; global routing uses layer capacitances fitted to extraction; the ECO stage runs at the top;
and a new grid brings each rail to the partitions' pin centres (1.41% and 1.42% estimated on r13c's database).
Run r14a, the `make` build with all of these, reached -176.8 ps at SS after the route stage's repair, and its
detailed routing left 93,245 markers after the first pass (r13c: 15,568), mostly on M2 to M4; a window at the
die's centre routed the same with the old and the new grid, so the denser centre of its placement is the next
suspect. It was stopped there. Run r15a (record `runs/r15_top_spread.rst`) places the top at a target density of
0.25 without timing-driven rounds: its densest 10 um bin holds 32% cell area (r14a 80%), and its detailed routing
converged to 0 markers in 40 minutes, with setup -68.2 ps at SS after the route stage's repair on global-route
parasitics, worst from `u_ingress.line_addr` to the request buffer of partition 0 at the west edge. Extracted at
the start of its ECO stage, the same database reads -183.4 ps at SS and -14.3 ps of hold at FF; after the ECO, the
finish stage's own report reads -143.2 ps at SS, -1.3 ps of hold at FF, 0 routing markers, 53,197 cells and 51
pins over the slew limit. Sign-off was not run on r15a's final database within the session, so no sign-off
figure of it exists. Every open item stands with its figure in `signoff/pending`. The
table below gives each target against its measured figure and the run that gave it; `runs/README.rst` has the
table of runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 1.111 ns | partition: +20.0 ps (sign-off); top: -135.9 ps (sign-off, extracted; -7.0 ps after global-route repair) (missed) | r11b, r13c |
| Hold at FF | 0 ps | partition +4.0 ps (sign-off, after the ECO; -3.4 ps before it); top -5.5 ps (sign-off and flat timing) (missed) | r11b, r13c |
| SRAM clock lead (R19) | 25 ps | partition 27.9 ps or more at FF; top 25.0 ps or more at FF, extracted (own layout reports; 247 ps early in run r12 before the feed chains) | r11b, r13c |
| Clock skew at partition port registers | 55.6 ps | sign-off clocks PASS | r11b |
| Setup / hold uncertainty | 30 / 8 ps | in both SDCs, checked by sign-off (sdc PASS) | r05, r07 |
| Crossbar budgets | 720 ps in and out | in the SDC, `--early` sdc PASS | r05 |
| L2 budgets | 390 ps in and out (420 inside the partition) | in the SDCs, sign-off sdc PASS on the partition | r05, r07 |
| AHB-Lite budgets | 50% of 3.333 ns | in the SDC, `--early` sdc PASS | r05 |
| Sustained rate (`cycles_per_atomic`) | 2.0 | 2.000 | r04 |
| Commit loop (`commit_loop_cycles`) | 10 | 9 | r04 |
| Banned cells | 0 at each level | 0 at both levels (own cell report on the final databases) | r11b, r13c |
| SLVT share | 25% at each level | partition 2.43%, top 6.81% of instances | r11b, r13c |
| Partition starting utilization | 54% | 53.2% at the floorplan | r07 |
| Channels between partitions | 12 um at most | 10.37 um | r03 |
| Static IR drop, partition | 0.5% | 0.367% (sign-off; 0.544% before the ECO's straps) | r11b |
| Static IR drop, top | 2.5% | 3.37% VDD, 3.59% VSS, worst inside partitions 2 and 3 (sign-off) (missed) | r13c |
| Coverage | 90% of lines and branches | sign-off coverage PASS (100% and 100% in run r07) | r11b |
| Partition size | about 22,000 cells | 26,665 at synthesis, 28,655 placed, 36,113 final | r07, r11b |
| Top own size | about 16,000 cells | r13c: 26,040 at synthesis, 52,466 placed, 57,923 after the tree, 58,326 final; r14a: 26,707, 38,993 and 43,498, not routed; r15a: 26,707, 47,070, 52,776 and 52,870 routed | r13c, r14a, r15a |
| Top global route overflow (R8) | none | 0 tracks (3,986 before the fixes of r12) | r12, r13 |

## What you need

The flow uses only tools that are installed on the build machine: Yosys 0.69 (with `read_slang`), OpenROAD and
OpenSTA, Verilator 5, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7` (read in
place, never copied), and `signoff`, the project's sign-off command, which judges both levels. `make model` also
needs Debian's `rumur`. `.ci/run` installs the Debian packages it uses.

## How to build and test

The test command is `make test`. It runs the cell-list test (which must refuse the bad inputs in `tests/cases/`),
the power-sources check test, the ALU unit test and the self-checking top-level bench (12 runs, about 7 s once
built).

| Command | What it does |
|---|---|
| `make synth` | cell list, synthesis and synthesis timing of both levels |
| `make slice-place`, `make top-place` | floorplan, scan, power grid and placement of a level |
| `make slice-check-floorplan` | holds the placed partition to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed partition and the top's netlist |
| `make model` | the Murphi models (about 13 minutes, outside CI) |
| `make slice`, `make top` | a level through clock tree, routing, hold ECO and finish to GDS |
| `make views` | the partition's views that the top reads, and the top's |
| `make handoff` | the hand-off package of both levels in `build/handoff` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, cell list and report) |
| `make top-drop-map IR_RUN=... RUN=...` | the top's static IR drop map from a sign-off run folder |
| `make own-checks` | the project's own checks on the final databases |
| `make signoff` | every level to GDS, the views, `signoff run` on both levels and the own checks; fails at the end if any failed |

`build/` is the build folder. Each stage reruns when the content of its inputs changes, not their dates.

## Checks of the project's own

`signoff` is the project's sign-off command and runs every sign-off check. The project's own scripts cover the
rest, each failing when it cannot run: the cell-list test, the ALU unit test, `flow/scripts/check_floorplan.tcl`
(utilization, keep-outs, pin sides, macro orientation, layers, scan chains, in CI), the Murphi models, and on the
final databases `tests/scan/run.sh` (a pattern flushed through every chain of both levels), `tests/fourstate/run.sh`
(an Icarus run in which no control output is unknown after reset), `flow/scripts/cell_report.tcl` (banned
instances and SLVT share), `flow/scripts/layout_report.tcl` (utilization, channels, skew, insertion delay, SRAM
clock leads) `flow/scripts/flat_timing.tcl` (flat timing across the hierarchy in sta) and `flow/scripts/power_sources.sh check`
(the committed bump feed points of the top, `signoff/asu_top.power.toml`, against its grid). `make own-checks` runs
them. On the final databases of run r13 (run directly) every one passed but flat timing. Flat timing now counts
the port budgets over the top's registers, as sign-off does, and on r13c it reads setup -135.9 ps at SS and hold
-5.5 ps at FF, as sign-off does; it stands open in `signoff/pending`.

## Documents

`doc/plan.rst` is the specification with the floorplan and clocking, `doc/interface.rst` what is seen at the ports
and registers, `doc/integration.rst` the notes for chip integration and `doc/design_review.rst` the review table.
RTL freeze is declared at commit 00ebd08 (see the design plan).
