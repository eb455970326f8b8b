# Gangway-ASU

Gangway-ASU is the atomic-splitting interleave unit of a GPU memory partition. It takes 128-byte vector atomics
(1024-bit operand, 32-lane mask, 32-bit integer, bitwise, exchange, compare-and-swap and FP32 add operations) from
the crossbar on a credited link, splits each line into four 32-byte sectors, executes every sector beside the L2
slice that owns it, and returns the old values once every sector has been written. It is built in ASAP7 at 900 MHz
as a top level, `asu_top`, with four copies of one hardened partition, `asu_slice`, and 18 SRAM macros, on the
yield-approved cell list that a script derives from the installed Liberty.

![asu_top placed (run r23), cell density with the four partitions along the south edge and each bank's write registers beside it](runs/asu_top_place.png)

![asu_slice, routed and signed off (run r20a)](runs/asu_slice_final.png)

![asu_top routed (run r24)](runs/asu_top_final.png)

![asu_top static IR drop at sign-off (run r24), 1.88% on VDD and 1.75% on VSS against 2.5%](runs/asu_top_ir_r24.png)

**Status: `make signoff` passes on run r24's databases. It gives SIGNOFF PASS at both levels (the partition with 29
checks passed, the top with 30, each record check among them) and every own check passes. It ran with the
sign-off configuration of commit b07c85d on run r24's build folder, where every stage's input hashes matched, so it
rebuilt no stage. Run r24 built that folder from an empty one over two sessions, and one uninterrupted `make
signoff` from an empty build folder (about seven hours) has not been run. The `--record` sign-off of the top and its
`--release` run (`build/signoff/top_r24_release2`) give SIGNOFF PASS too, as does the partition's `--release` run
(`build/signoff/slice_r24_release`). Release 1.0 is not made.**
RTL freeze is declared at commit 00ebd08. Four changes to the top followed it (the design plan, RTL freeze): the
ingress registers the sector hash, each request-buffer bank writes one cycle later from registers beside the bank,
the partitions' scan outputs pass an AND with `test_mode` (commit 600630e), and the bridge reads the core-in-reset
flag through a two-flop hclk synchronizer (commit f0bcb7a). The partition's sources are unchanged.

The flag is set asynchronously by `rst_n`, and the bridge's state flops could take it on different sides of one
hclk edge and stop the AHB-Lite segment (design review, row C27). The bridge now acts on the flag two or three hclk
edges later, which the interface specification's Resets section gives. Run r24 (record
`runs/r24_top_clock_margins.rst`) built both levels from an empty build folder with the new RTL. The top's tree
stage clocks the memories at least 45 ps ahead of their writers and leaves one delay buffer ahead of every
partition for the ECO to take out. After the ECO's two rounds, a closing step, `6_close`
(`flow/scripts/eco_vt_close.tcl`), gives the cells of paths under 10 ps of setup at SS a faster flavour. It
changes no wire, and took the last three paths from -52.0 ps to +11.4 ps with 15 swaps. At sign-off the top has
setup +10.9 ps at SS, hold +5.0 ps at FF, static IR drop 1.88% (VDD) and 1.75% (VSS), and 215.5 mW. The partition
came out as runs r20a and r23, with setup +8.7 ps at SS and hold +4.8 ps at FF at sign-off.

The bench starts every flop at a random value. It now also sweeps FADD cancellation with the leading one at every
place in every lane, which catches the partition's mutant 4. Of its other five survivors, each is equivalent or
changes only what the interface leaves free (design review, Surviving mutants).

The table below gives each target against its measured figure and the run that gave it; `runs/README.rst` has the
table of runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 1.111 ns | partition: +8.7 ps (sign-off); top: +10.9 ps (sign-off; r22 +10.4 ps); flat timing +6.5 ps | r20a and r24 (partition), r24 (top) |
| Hold at FF | 0 ps | partition +4.8 ps (sign-off); top +5.0 ps (sign-off; r22 +1.8 ps); flat timing +3.2 ps (r22 -3.0 ps) | r20a and r24 (partition), r24 (top) |
| SRAM clock lead (R19) | 25 ps | partition 28.4 ps or more at FF; top 35.3 ps or more at SS and 35.8 ps or more at FF (own layout reports; r22 24.7 ps at FF, missed) | r20a and r24, r24 |
| Clock skew at partition port registers | 55.6 ps | partition: sign-off clocks PASS; top: sign-off clocks PASS (16 of 16 items; the ECO's own measure read 40.8 ps at SS) | r20a, r24 |
| Setup / hold uncertainty | 30 / 8 ps | in both SDCs, checked by sign-off (sdc PASS) | r05, r07 |
| Crossbar budgets | 720 ps in and out | in the SDC, `--early` sdc PASS | r05 |
| L2 budgets | 390 ps in and out (420 inside the partition) | in the SDCs, sign-off sdc PASS on the partition; the partition's L2 inputs also allow 15 ps each way for clock alignment (-max 435 ps, -min -15 ps) since run r20 | r05, r07 |
| AHB-Lite budgets | 50% of 3.333 ns | in the SDC, `--early` sdc PASS | r05 |
| Sustained rate (`cycles_per_atomic`) | 2.0 | 2.000 | r04 |
| Commit loop (`commit_loop_cycles`) | 10 | 9 | r04 |
| Banned cells | 0 at each level | 0 at both levels (own cell report on the final databases) | r24 |
| SLVT share | 25% at each level | partition 2.32%, top 4.18% of instances (4.21% of cell area) | r24 |
| Partition starting utilization | 54% | 53.2% at the floorplan | r07 |
| Channels between partitions | 12 um at most | 10.37 um | r03 |
| Static IR drop, partition | 0.5% | 0.367% (sign-off; 0.544% before the ECO's straps in r11b) | r20a |
| Static IR drop, top | 2.5% | 1.88% VDD and 1.75% VSS (sign-off; r22 2.64% and 3.17%, missed) | r24 |
| Coverage | 90% of lines and branches | sign-off coverage PASS at both levels (the top's in its full sign-off run) | r24 |
| Partition size | about 22,000 cells | 26,665 at synthesis, 28,655 placed, 36,446 final | r20a, r24 |
| Top own size | about 16,000 cells | r13c: 26,040 at synthesis, 52,466 placed, 57,923 after the tree, 58,326 final; r14a: 26,707, 38,993 and 43,498, not routed; r15a: 26,697, 47,070, 52,776 and 53,197 final; r16a: 26,709, 47,216, 52,483 and 53,240 final; r17a: 48,784 placed, 55,766 after the tree, 57,046 final; r18b (r17a to routing): 56,963 final; r19a (r17a to routing): 57,926 final; r20b, with the banks' 1,052 write registers: 28,597 at synthesis, 50,062 placed, 57,599 after the tree, 58,817 final; r21 (r20b from the tree): 58,762 final; r22: 28,710 at synthesis, 50,360 placed, 58,153 after the tree, 59,777 final; r23: 28,674 at synthesis, 50,070 placed, 57,722 after the tree; r24: 28,674 at synthesis, 50,070 placed, 57,783 after the tree, 57,876 routed, 58,955 final | r13c, r14a, r15a, r16a, r17a, r18b, r19a, r20b, r21, r22, r23, r24 |
| Top global route overflow (R8) | none | 0 tracks (3,986 before the fixes of r12) | r12, r13 |

## What you need

The flow uses only tools that are installed on the build machine: Yosys 0.69 (with `read_slang`), OpenROAD and
OpenSTA, Verilator 5, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7` (read in
place, never copied), and `signoff`, the project's sign-off command, which judges both levels. `make model` also
needs Debian's `rumur`. `.ci/run` installs the Debian packages it uses.

## How to build and test

The test command is `make test`. It runs the cell-list test (which must refuse the bad inputs in `tests/cases/`),
the power-sources check test, the ALU unit test, the bridge split-sampling test (`tests/bridge_reset`, about two
minutes in Icarus, which must also fail the unsynchronized bridge kept in `tests/cases/`), the scan-port test
(`tests/scan_ports`, about 35 s in Verilator) and the self-checking top-level bench (12 runs, about 7 s once built).
The scan-port test runs `asu_top`'s RTL with stand-in partitions that pass each scan input straight to its scan
output, since the RTL partitions tie their scan outputs to 0 until the flow stitches the chains. Under every
setting of `test_mode` and `scan_en` and for walking-one, walking-zero and random patterns on `scan_in`, it checks
that `scan_out[15:0]` follow `scan_in[15:0]` in test mode and are 0 outside it, and that `scan_out[23:16]` are 0.
It must also fail each bad case in `tests/cases/scan_ports_*.sed`, an edit of `rtl/asu_top.sv`: one drives
`scan_out[15:1]` from the partitions' 16 outputs, the other opens the gate with `scan_en` instead of `test_mode`.

| Command | What it does |
|---|---|
| `make synth` | cell list, synthesis and synthesis timing of both levels |
| `make slice-place`, `make top-place` | floorplan, scan, power grid and placement of a level; the top's placement reads the partition's insertion delay from its final views |
| `make slice-check-floorplan` | holds the placed partition to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed partition and the top's netlist |
| `make model` | the Murphi models (about 13 minutes, outside CI) |
| `make slice`, `make top` | a level through clock tree, routing, timing ECO and finish to GDS; the top also through its closing step (`make top-close`), which gives cells on paths under 10 ps of setup a faster flavour without changing a wire |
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
them. On the final databases of run r24 (`make own-checks`) every one of them passed: the scan flush (24 top and 4
partition chains), the four-state run, the reset fan-out check (`rst_n` clears only the four synchronizer flops),
both cell reports, both layout reports (every top SRAM 35.3 ps or more ahead of its writers), flat timing (setup
+6.5 ps at SS, hold +3.2 ps at FF) and the power-source check.

The core-in-reset flag is an hclk register that `rst_n` sets through its asynchronous clear, so its path into the
bridge is a reset-domain crossing. `signoff`'s crossing check does not judge such crossings (`signoff help logic`
lists them as not judged and leaves them to the bench), so the top's sign-off configuration has no entry for this path. Its checks
are the bridge split-sampling test (`tests/bridge_reset`) and the reset fan-out check.

## Documents

`doc/plan.rst` is the specification with the floorplan and clocking, `doc/interface.rst` what is seen at the ports
and registers, `doc/integration.rst` the notes for chip integration and `doc/design_review.rst` the review table.
RTL freeze is declared at commit 00ebd08 (see the design plan).
