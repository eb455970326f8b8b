# Gangway-ASU

Gangway-ASU is the atomic-splitting interleave unit of a GPU memory partition. It takes 128-byte vector atomics
(1024-bit operand, 32-lane mask, 32-bit integer, bitwise, exchange, compare-and-swap and FP32 add operations) from
the crossbar on a credited link, splits each line into four 32-byte sectors, executes every sector beside the L2
slice that owns it, and returns the old values once every sector has been written. It is built in ASAP7 at 900 MHz
as a top level, `asu_top`, with four copies of one hardened partition, `asu_slice`, and 18 SRAM macros, on the
yield-approved cell list that a script derives from the installed Liberty.

![asu_top placed (run r23), cell density with the four partitions along the south edge and each bank's write registers beside it](runs/asu_top_place.png)

![asu_slice, routed and signed off (run r20a)](runs/asu_slice_final.png)

![asu_top routed (run r22)](runs/asu_top_final.png)

![asu_top static IR drop at sign-off (run r22), worst beside the pin edge of request-buffer bank 2](runs/asu_top_ir_r22.png)

**Status: not signed off. The partition passes sign-off (run r24, `build/signoff/asu_slice`, and its `--release`
run, `build/signoff/slice_r24_release`). The top is being rebuilt for a change to the AHB-Lite bridge; no top since
run r22 has reached its finish stage, and run r22's sign-off failed the electrical `port_buffers` item and static IR
drop.**
RTL freeze is declared at commit 00ebd08. Four changes to the top followed it (the design plan, RTL freeze): the
ingress registers the sector hash, each request-buffer bank writes one cycle later from registers beside the bank,
the partitions' scan outputs pass an AND with `test_mode` (commit 600630e), and the bridge reads the core-in-reset
flag through a two-flop hclk synchronizer (commit f0bcb7a). The partition's sources are unchanged.

The flag is set asynchronously by `rst_n`, and the bridge's state flops could take it on different sides of one
hclk edge and stop the AHB-Lite segment (design review, row C27). The bridge now acts on the flag two or three hclk
edges later, which the interface specification's Resets section gives. Run r23 (record
`runs/r23_bridge_flag_rebuild.rst`) built both levels from an empty build folder; its top was routed, and its
machine was replaced while the top's ECO ran, so none of its databases remain. Run r24 (record
`runs/r24_top_clock_margins.rst`) builds both levels again from an empty build folder, with two changes to the top's
tree stage: the memories are clocked at least 45 ps ahead of their writers (run r23's request-buffer bank 1 fell to
16.6 ps on the extracted wires, against 25 ps), and every partition keeps one delay buffer that the ECO can take out
(run r23's `u_slice0` was 13.5 ps late at FF with none). The partition came out as runs r20a and r23, and
`signoff run signoff/asu_slice.toml` gives **SIGNOFF PASS** (setup +8.7 ps at SS, hold +4.8 ps at FF). The top's
function checks (`--only lock,design,bench,coverage,mutants`) passed on the new RTL in run r23. Run r24's top was placed and its clock tree built (setup -13.8 ps at SS and hold -17.2 ps at FF after the tree stage's repair), and it was routed with 0 violations after global routing with setup met (-0.0 ps at SS) and hold +4.2 ps at FF, every memory leading its writers by 47.0 ps or more at FF; the session's time ended there.
The top's ECO, finish, views, sign-off and the own checks on it have not run since run r22, so the figures of the
top in the table below are run r22's unless marked. The runs also carry fixes for r22's open items: the ECO puts
the top's scan output gates ahead of the port buffers (commit 5e4a9c6), the grid adds M5 pairs beside the
request-buffer banks' pin edges for the IR drop, and the ECO holds each memory's clock lead at 28 ps and buffers
the hold misses that its repair leaves. None of them has yet been judged on a finished top.

Run r22 (record `runs/r22_scan_gates_eco.rst`) gave the top's last sign-off: `top_r22_release` passed slack
(setup +10.4 ps at SS, hold +1.8 ps at FF), clocks, equivalence, the bench on RTL and netlist, coverage, mutants,
LVS, DRC and routing, and failed `port_buffers`, static IR drop (2.64% VDD and 3.17% VSS against 2.5%), levels
and record. The record's power (85.5 mW against 213.9 mW) is the top without its partitions: 213.9 less four
times the partition's 32.1 mW is 85.4 mW. The top takes a partition's power from the partition's own sign-off run
in its default folder, and run r22's partition runs were written to other folders. Release 1.0 is not made.

The bench starts every flop at a random value. It now also sweeps FADD cancellation with the leading one at every
place in every lane, which catches the partition's mutant 4. Of its other five survivors, each is equivalent or
changes only what the interface leaves free (design review, Surviving mutants).

The table below gives each target against its measured figure and the run that gave it; `runs/README.rst` has the
table of runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 1.111 ns | partition: +8.7 ps (sign-off); top: +10.4 ps (sign-off; r21 -4.6 ps); flat timing +2.2 ps | r20a and r24 (partition), r22 (top) |
| Hold at FF | 0 ps | partition +4.8 ps (sign-off); top +1.8 ps (sign-off); flat timing -3.0 ps at 1 endpoint (missed; r21 -1.7 ps) | r20a and r24 (partition), r22 (top) |
| SRAM clock lead (R19) | 25 ps | partition 28.4 ps or more at FF; top 24.7 ps at FF at request-buffer bank 2 (missed), 32.2 ps or more at the others (own layout reports) | r20a, r22 |
| Clock skew at partition port registers | 55.6 ps | partition: sign-off clocks PASS; top: sign-off clocks PASS (16 of 16 items; the ECO's own measure read 37.7 ps at SS) | r20a, r22 |
| Setup / hold uncertainty | 30 / 8 ps | in both SDCs, checked by sign-off (sdc PASS) | r05, r07 |
| Crossbar budgets | 720 ps in and out | in the SDC, `--early` sdc PASS | r05 |
| L2 budgets | 390 ps in and out (420 inside the partition) | in the SDCs, sign-off sdc PASS on the partition; the partition's L2 inputs also allow 15 ps each way for clock alignment (-max 435 ps, -min -15 ps) since run r20 | r05, r07 |
| AHB-Lite budgets | 50% of 3.333 ns | in the SDC, `--early` sdc PASS | r05 |
| Sustained rate (`cycles_per_atomic`) | 2.0 | 2.000 | r04 |
| Commit loop (`commit_loop_cycles`) | 10 | 9 | r04 |
| Banned cells | 0 at each level | 0 at both levels (own cell report on the final databases) | r20a, r22 |
| SLVT share | 25% at each level | partition 2.32%, top 3.79% of instances (3.31% of cell area) | r20a, r22 |
| Partition starting utilization | 54% | 53.2% at the floorplan | r07 |
| Channels between partitions | 12 um at most | 10.37 um | r03 |
| Static IR drop, partition | 0.5% | 0.367% (sign-off; 0.544% before the ECO's straps in r11b) | r20a |
| Static IR drop, top | 2.5% | 2.64% VDD and 3.17% VSS (sign-off, missed; r21 2.41% and 2.28%) | r22 |
| Coverage | 90% of lines and branches | sign-off coverage PASS at both levels (the top's in `--only lock,design,bench,coverage,mutants`) | r23 |
| Partition size | about 22,000 cells | 26,665 at synthesis, 28,655 placed, 36,446 final | r20a, r24 |
| Top own size | about 16,000 cells | r13c: 26,040 at synthesis, 52,466 placed, 57,923 after the tree, 58,326 final; r14a: 26,707, 38,993 and 43,498, not routed; r15a: 26,697, 47,070, 52,776 and 53,197 final; r16a: 26,709, 47,216, 52,483 and 53,240 final; r17a: 48,784 placed, 55,766 after the tree, 57,046 final; r18b (r17a to routing): 56,963 final; r19a (r17a to routing): 57,926 final; r20b, with the banks' 1,052 write registers: 28,597 at synthesis, 50,062 placed, 57,599 after the tree, 58,817 final; r21 (r20b from the tree): 58,762 final; r22: 28,710 at synthesis, 50,360 placed, 58,153 after the tree, 59,777 final; r23: 28,674 at synthesis, 50,070 placed, 57,722 after the tree; r24: 28,674 at synthesis, 50,070 placed, 57,783 after the tree, 57,876 routed | r13c, r14a, r15a, r16a, r17a, r18b, r19a, r20b, r21, r22, r23, r24 |
| Top global route overflow (R8) | none | 0 tracks (3,986 before the fixes of r12) | r12, r13 |

## What you need

The flow uses only tools that are installed on the build machine: Yosys 0.69 (with `read_slang`), OpenROAD and
OpenSTA, Verilator 5, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7` (read in
place, never copied), and `signoff`, the project's sign-off command, which judges both levels. `make model` also
needs Debian's `rumur`. `.ci/run` installs the Debian packages it uses.

## How to build and test

The test command is `make test`. It runs the cell-list test (which must refuse the bad inputs in `tests/cases/`),
the power-sources check test, the ALU unit test, the bridge split-sampling test (`tests/bridge_reset`, about two
minutes in Icarus, which must also fail the unsynchronized bridge kept in `tests/cases/`) and the self-checking
top-level bench (12 runs, about 7 s once built).

| Command | What it does |
|---|---|
| `make synth` | cell list, synthesis and synthesis timing of both levels |
| `make slice-place`, `make top-place` | floorplan, scan, power grid and placement of a level; the top's placement reads the partition's insertion delay from its final views |
| `make slice-check-floorplan` | holds the placed partition to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed partition and the top's netlist |
| `make model` | the Murphi models (about 13 minutes, outside CI) |
| `make slice`, `make top` | a level through clock tree, routing, hold ECO and finish to GDS |
| `make views` | the partition's views that the top reads, and the top's |
| `make handoff` | the hand-off package of both levels in `build/handoff` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, cell list and report) |
| `make top-drop-map IR_RUN=... RUN=...` | the top's static IR drop map from a sign-off run folder |
| `make own-checks` | the project's own checks on the final databases |
| `make signoff` | every level to GDS, the views, `signoff run` on both levels and the own checks; fails at the end if any failed |

`build/` is the build folder. Each stage reruns when the content of its inputs changes, not their dates. Give every
target of the top after the partition is routed `PARTITION_VIEW_STAGE=6_final`, as `make signoff` does: with the
default, the top reads the partition's placed abstract, and make writes that over the partition's final views.

## Checks of the project's own

`signoff` is the project's sign-off command and runs every sign-off check. The project's own scripts cover the
rest, each failing when it cannot run: the cell-list test, the ALU unit test, `flow/scripts/check_floorplan.tcl`
(utilization, keep-outs, pin sides, macro orientation, layers, scan chains, in CI), the Murphi models, and on the
final databases `tests/scan/run.sh` (a pattern flushed through every chain of both levels), `tests/fourstate/run.sh`
(an Icarus run in which no control output is unknown after reset), `tests/reset_fanout/run.sh` (every register
that `rst_n` clears may feed only registers that it clears too, synchronizer first stages and the three clk reset
stages; it must also fail the bad case in `tests/cases/`), `flow/scripts/cell_report.tcl` (banned
instances and SLVT share), `flow/scripts/layout_report.tcl` (utilization, channels, skew, insertion delay, SRAM
clock leads) `flow/scripts/flat_timing.tcl` (flat timing across the hierarchy in sta) and `flow/scripts/power_sources.sh check`
(the committed bump feed points of the top, `signoff/asu_top.power.toml`, against its grid). `make own-checks` runs
them. On the final databases of run r22 the scan flush, the four-state run, both cell reports, the partition's
layout report and the power-source check passed; the top's layout report failed the SRAM clock lead of
request-buffer bank 2 (24.7 ps at FF against 25 ps), and flat timing failed with hold -3.0 ps at FF at one endpoint
(setup +2.2 ps at SS). The reset fan-out check is new in run r23 and has run only on synthesized netlists; none of
the own checks has run on a top since run r22, since runs r23 and r24 stopped before the top's ECO ended.

`signoff`'s crossing search does not follow a register's asynchronous clear to its output. The core-in-reset flag,
which `rst_n` sets through such a clear, therefore reaches the bridge unseen by it: the `[[crossing]]` entry that
names the flag's path into the bridge's synchronizer matches no crossing, with or without the synchronizer (signoff 1.6d, runs r23 and r24; its help lists
reset-domain crossings as not judged). The
item stays open in `signoff/pending` as a `tool:` row, and the reset fan-out check and the bridge split-sampling
test stand in for it.

## Documents

`doc/plan.rst` is the specification with the floorplan and clocking, `doc/interface.rst` what is seen at the ports
and registers, `doc/integration.rst` the notes for chip integration and `doc/design_review.rst` the review table.
RTL freeze is declared at commit 00ebd08 (see the design plan).
