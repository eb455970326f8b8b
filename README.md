# Gangway-ASU

Gangway-ASU is the atomic-splitting interleave unit of a GPU memory partition. It takes 128-byte vector atomics
(1024-bit operand, 32-lane mask, 32-bit integer, bitwise, exchange, compare-and-swap and FP32 add operations) from
the crossbar on a credited link, splits each line into four 32-byte sectors, executes every sector beside the L2
slice that owns it, and returns the old values once every sector has been written. It is built in ASAP7 at 900 MHz
as a top level, `asu_top`, with four copies of one hardened partition, `asu_slice`, and 18 SRAM macros, on the
yield-approved cell list that a script derives from the installed Liberty.

![asu_top placed (run r17a, reused by r18a and r19a), cell density with the four partitions along the south edge](runs/asu_top_place.png)

![asu_slice, routed and signed off](runs/asu_slice_final.png)

![asu_top routed (run r19a)](runs/asu_top_final.png)

![asu_top static IR drop at sign-off (run r19a)](runs/asu_top_ir_r19a.png)

**Status: both levels pass sign-off; two own checks of the top fail.** RTL freeze is declared at commit 00ebd08; one change to the top's ingress followed it (the
design plan, RTL freeze), and the partition's sources are unchanged. The partition `asu_slice` is built through
`make` to GDS, and its full `signoff run signoff/asu_slice.toml` gives **SIGNOFF PASS** (run r11b, figures in
`runs/signoff.csv`; repeated on the same GDS in run r16 with 29 checks passed and the same figures). The top's full
`signoff run signoff/asu_top.toml` gives **SIGNOFF PASS** on run r19a (record `runs/r19_top_view_variation.rst`,
figures in `runs/signoff.csv`): setup +12.0 ps at SS, hold +4.7 ps at FF, no pin over the slew limit, clock slew
52.6 ps at TT, port skew 45.7 ps at SS, static IR drop 1.97% on VDD and 2.05% on VSS. Two of the project's own checks
fail on that database and stand open in `signoff/pending`. The layout report fails the SRAM clock lead of
request-buffer banks 0 and 3 (-79.7 and -66.3 ps at SS against at least 25 ps), which the ECO clocked later to meet
setup on their write data. Flat timing fails with setup -1.8 ps at SS and hold -0.4 ps at FF, one endpoint each,
both behind the partitions' `l2_wr_ready` input, which need the partitions' clocks aligned to the top's registers
more finely than the ECO's one-buffer trim, or more input margin inside the partition.

The top's database is not yet the output of one `make signoff` from a clean checkout. Run r19a reran the top's ECO
and finish in `make` from run r17a's routed database. Script edits that leave a level's stages unchanged in effect
were followed by renewing stage hashes by hand. A build of the partition from a clean checkout of commit 2d23d53
gave a final netlist, LEF and Liberty views identical to those that the top was built on (record
`runs/r19_top_view_variation.rst`). A write stage beside each request-buffer bank, which frees the banks' clock
lead, was taken to placement on the unmerged branch `bank-write-stage` (trial r19t1). The table below gives each
target against its measured figure and the run that gave it; `runs/README.rst` has the table of runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 1.111 ns | partition: +20.0 ps (sign-off); top: +12.0 ps (sign-off, extracted); flat timing -1.8 ps at 1 endpoint (missed) | r11b, r19a |
| Hold at FF | 0 ps | partition +4.0 ps (sign-off, after the ECO; -3.4 ps before it); top +4.7 ps (sign-off); flat timing -0.4 ps at 1 endpoint (missed; r18b -7.8 ps at 341) | r11b, r19a |
| SRAM clock lead (R19) | 25 ps | partition 27.9 ps or more at FF; top: banks 0 and 3 -79.7 and -66.3 ps at SS, -37.1 and -27.8 ps at FF (missed, clocked later by the ECO), the others 33.3 ps or more at FF (own layout report) | r11b, r19a |
| Clock skew at partition port registers | 55.6 ps | partition: sign-off clocks PASS; top port registers 45.7 ps at SS and clock slew 52.6 ps at TT against 60 ps (sign-off clocks PASS) | r11b, r19a |
| Setup / hold uncertainty | 30 / 8 ps | in both SDCs, checked by sign-off (sdc PASS) | r05, r07 |
| Crossbar budgets | 720 ps in and out | in the SDC, `--early` sdc PASS | r05 |
| L2 budgets | 390 ps in and out (420 inside the partition) | in the SDCs, sign-off sdc PASS on the partition; the partition's L2 inputs also allow 15 ps each way for clock alignment (-max 435 ps, -min -15 ps) since run r20 | r05, r07 |
| AHB-Lite budgets | 50% of 3.333 ns | in the SDC, `--early` sdc PASS | r05 |
| Sustained rate (`cycles_per_atomic`) | 2.0 | 2.000 | r04 |
| Commit loop (`commit_loop_cycles`) | 10 | 9 | r04 |
| Banned cells | 0 at each level | 0 at both levels (own cell report on the final databases) | r11b, r19a |
| SLVT share | 25% at each level | partition 2.43%, top 5.19% of instances (6.40% of cell area) | r11b, r19a |
| Partition starting utilization | 54% | 53.2% at the floorplan | r07 |
| Channels between partitions | 12 um at most | 10.37 um | r03 |
| Static IR drop, partition | 0.5% | 0.367% (sign-off; 0.544% before the ECO's straps) | r11b |
| Static IR drop, top | 2.5% | 1.97% VDD, 2.05% VSS (sign-off; r13c 3.37% and 3.59% with the old grid) | r19a |
| Coverage | 90% of lines and branches | sign-off coverage PASS (100% and 100% in run r07) | r11b |
| Partition size | about 22,000 cells | 26,665 at synthesis, 28,655 placed, 36,113 final | r07, r11b |
| Top own size | about 16,000 cells | r13c: 26,040 at synthesis, 52,466 placed, 57,923 after the tree, 58,326 final; r14a: 26,707, 38,993 and 43,498, not routed; r15a: 26,697, 47,070, 52,776 and 53,197 final; r16a: 26,709, 47,216, 52,483 and 53,240 final; r17a: 48,784 placed, 55,766 after the tree, 57,046 final; r18b (r17a to routing): 56,963 final; r19a (r17a to routing): 57,926 final | r13c, r14a, r15a, r16a, r17a, r18b, r19a |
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
them. On the final databases of run r19a the scan flush, the four-state run, both cell reports, the
partition's layout report and the power-sources check pass; the top's layout report fails the SRAM clock lead of
request-buffer banks 0 and 3, and flat timing fails with setup -1.8 ps at SS and hold -0.4 ps at FF. Both stand open
in `signoff/pending`. On r19a these checks were run by the commands of `make own-checks` directly, because `make`
would first have rebuilt the partition from its ECO, whose database had been lost in the build folder.

## Documents

`doc/plan.rst` is the specification with the floorplan and clocking, `doc/interface.rst` what is seen at the ports
and registers, `doc/integration.rst` the notes for chip integration and `doc/design_review.rst` the review table.
RTL freeze is declared at commit 00ebd08 (see the design plan).
