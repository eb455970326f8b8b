=========================
Gangway-ASU design review
=========================

The table keeps every fault found in the design review of the plan, each
with the case that showed it, its severity, the fix that the plan took, and
the testbench run (``+test=NAME``) or flow run that covers it. R1 to R19
were found before design work started, and R20 and R21 in the review of the
revised plan. Every fix is part of the interface specification and the
design plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With return credits withheld, 128 single-sector ops to distinct lines
       lock, fetch and wait at the merge. The request buffer frees its 64
       entries and grants more credits, and op 129 finds no op-table entry.
     - Serious
     - A request credit needs a free request-buffer entry and a free
       op-table entry, neither promised to another credit.
     - ``+test=credits``
   * - R2
     - With lock index A[5:0] and an in-order queue, lines 8 KB apart all
       hit one index (24 cycles per atomic), and a same-line pair stalled
       every unrelated op behind it.
     - Serious
     - The lock index is a 6-bit XOR fold of A. An 8-entry park buffer lets
       a blocked head step aside, and younger headers of a busy or parked
       index park behind it.
     - ``+test=ordering`` (8 KB stride, same-line pair in a stream),
       ``make model`` (lock pipeline)
   * - R3
     - The partitions are one netlist with identical headers, so a slice
       could not form {A, s}, and three slices of four would access the
       wrong sector.
     - Serious
     - The sector number s travels in the header and in the commit.
     - Every bench run checks each L2 address against the model
   * - R4
     - ``hresetn`` through a synchronizer held the bridge in reset for two
       edges with ``hreadyout`` high, so a write in the first cycle was lost
       with OKAY. A counter read during ``rst_n`` waited for ever.
     - Serious
     - ``hresetn`` is used directly as a synchronous reset. The
       core-in-reset flag makes clk-domain accesses answer ERROR without a
       handshake.
     - ``+test=reset_ahb`` (first cycle), ``+test=reset_core`` (read
       during ``rst_n``)
   * - R5
     - A reset during a register crossing tore the held word, and a
       one-sided reset left configuration and its read-back disagreeing.
     - Serious
     - Configuration lives only in the clk domain. Held words have no reset,
       and a transfer hit by a reset completes or is abandoned.
     - ``+test=reset_core``, ``+test=reset_ahb``, ``+test=reset_both``
   * - R6
     - ``rst_n`` alone in mid-traffic. The L2 delivered data owed to a reset
       slice, the crossbar ended up with 74 credits for 64 entries, and
       withheld return credits leaked.
     - Serious
     - ``rst_n`` resets the whole clk domain, and the crossbar and L2 link
       ends share it.
     - ``+test=reset_core``, ``+test=reset_both``
   * - R7
     - With ``l2s0_wr_ready`` low for 100 cycles the return left about 90
       cycles before the write, so a later load could read data older than
       an atomic already seen complete.
     - Serious
     - Old data leaves a slice only after its L2 write is accepted, and a
       return leaves once every slice of the op has delivered.
     - ``+test=l2_stall``
   * - R8
     - A 62 um top strip, where a request-buffer macro blocks M1 to M4,
       left about 1,150 horizontal tracks for 1,500 to 2,000 butterfly
       wires.
     - Serious
     - Top about 860 x 215 um and partitions 200 x 64 um, giving a 140 um
       strip with the macros low and the butterflies above them.
     - Top global route with no overflow, congestion map and layout
       picture kept. Run r12: with the partition's layer reservation two
       rounds left 3,986 overflowed tracks, most in a column at the die's
       centre where the crossbar logic meets and on 19 partition scan nets
       buffered across the partitions (``runs/asu_top_congestion_r12a.png``);
       with the top's own reservation and those buffers moved, global
       routing converged with no overflow (16.2% of tracks used). Run r13
       (make build, resistance-aware): no overflow, 15.05% of tracks, and
       detailed routing converged to 0 markers (15,568 after the first
       pass); ``runs/asu_top_final.png``.
   * - R9
     - 22,000 cells and 3,346 um2 of macros filled 64% of a 135 x 80 um
       partition before scan and repair growth.
     - Serious
     - Partition about 200 x 64 um (12,800 um2), resized from the first
       synthesis.
     - Utilization script at first placement, in CI. Run r07: 53.2% at
       the start, 58.9% placed, 16 of 16 floorplan checks pass.
   * - R10
     - The top's own logic is about 6,100 flops, 4,700 port buffers and
       4,096 butterfly cells, near 20,000 cells and not 16,000.
     - Serious
     - No top registers on the two 256-bit buses. The planned size is
       corrected from the first synthesis, with nothing added or cut.
     - Top synthesis and placement, counts kept in runs/. Run r08: 26,130
       cells and 5,192 flops at synthesis, 44,423 placed.
   * - R11
     - With point sources at 50 um bumps the top dropped about 2.7% against
       a 2% share, while a partition used about 0.2% of its 1%.
     - Serious
     - IR limit split into 0.5% per partition and 2.5% in the top, with
       each bump modelled as points on the M9 straps under its pad.
     - Sign-off IR analysis at both levels. Run r07: the partition dropped
       0.544% at the lock-table macro, over its 0.5% share. Run r11b, with
       the macro's M5 straps doubled by the ECO stage: 0.367% on VDD and
       0.358% on VSS (sign-off ir PASS). Run r13c, the top's first sign-off
       run: 3.37% on VDD and 3.59% on VSS against 2.5%, worst inside
       partitions 2 and 3; open.
   * - R12
     - An illegal-opcode or empty-mask op held a request-buffer entry that
       no fetch would free, and 64 of them used up every credit.
     - Minor
     - Such ops take no request-buffer entry and commit as soon as the
       splitter reaches them.
     - ``+test=opcodes`` (100 in a row, then normal traffic)
   * - R13
     - A backlogged splitter could take the op-table read of stage 3 and
       make the commit loop 11 cycles.
     - Minor
     - Commit reads of the op table have priority over split reads.
     - ``+test=ordering`` (commit loop with the splitter backlogged)
   * - R14
     - CAS strobes came from all 8 lane bits, so odd-lane words were
       rewritten, and a CAS sector with only odd bits set locked and wrote.
     - Minor
     - Strobes cover only even lanes of pairs that ran, and a CAS sector
       participates only through even mask bits.
     - ``+test=opcodes`` (odd-only and mixed CAS masks)
   * - R15
     - A registered ``l2_wr_ready`` would clear the busy bit a cycle late
       (11-cycle loop) and break valid/ready.
     - Minor
     - L2 outputs come from flops and ready is used in the same cycle.
     - ``+test=ordering`` (``commit_loop_cycles``)
   * - R16
     - During an ingress burst the top kept only the last fetch request of
       a slice. The lost operand left L2 data unaccepted and the slice hung.
     - Minor
     - A 4-entry fetch FIFO per slice in the top.
     - ``+test=workload`` (64 back-to-back requests during fetches)
   * - R17
     - L = 3 splits CAS pair (2, 3) across cycles and gives no whole number
       of cycles per sector.
     - Minor
     - L is 2 or 4, and any other value stops elaboration.
     - Elaboration of ``asu_slice`` with ``ALU_LANES`` = 3, which must fail
   * - R18
     - Ready is internal, so ``commit_loop_cycles`` could not be measured at
       the ports as first written.
     - Minor
     - Defined at the ports, less the stated E and the cycle from
       acquisition to read request.
     - ``+test=ordering`` (the figure)
   * - R19
     - The plan counted about 1,600 SRAM inputs. There are 4,024, each
       needing 58 ps of hold with only BUFx2 (13 to 15 ps at FF) allowed.
     - Minor
     - SRAM clock pins arrive at least 25 ps before their driving registers,
       and the cell counts allow two buffers per SRAM input.
     - Clock tree and hold repair at both levels, buffer count kept in
       runs/. Run r11b: every partition SRAM clock pin leads by 27.9 ps or
       more at FF (own layout report); 5,305 hold buffers at the tree and
       204 more in the ECO. Top, run r09c: the tree gave 18.9 to 62.5 ps at
       FF with placement parasitics (bank 0 short), but with global-route
       parasitics bank 0's clock tap makes that SRAM 247 ps early (run r12),
       which breaks setup. Run r13: each top SRAM feed has a repeater every
       100 um and delay buffers trim its lead; with global-route parasitics
       the six top SRAMs lead by 33.5 to 49.9 ps at FF and 46.2 to 68.1 ps
       at SS; extracted on the routed top the own layout report reads
       25.0 ps or more at FF (bank 2 at 25.0 ps), so the guard is used up
       there.
   * - R20
     - Op-table entries are ``seq mod 128`` but freed out of order, so a new
       op overwrote the entry of an older op still parked on a hot line.
     - Serious
     - Credits count op-table entries as free only in sequence order,
       behind a retire pointer.
     - ``+test=ordering`` (hot line passed by more than 128 younger ops)
   * - R21
     - The link ends leave ``rst_n`` in different cycles, so a credit sent
       around the release could be lost.
     - Serious
     - The first request credit comes 16 cycles after the internal reset
       ends, and the crossbar grants return credits only after it has seen
       that first credit.
     - ``+test=reset_core``, ``+test=reset_both`` (both release orders)


Closure findings
================

These faults were found in the top's first full sign-off run (r13c) and in
the runs that followed it. The run records ``runs/r14_top_closure.rst``,
``runs/r15_top_spread.rst`` and ``runs/r16_top_hash.rst`` give the tool's
lines and the figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - #
     - Finding
     - Fix
     - Covered by
   * - C1
     - Global routing read the top's nets of 20 fF and more 19% lighter
       than extraction, mostly on M6, so setup passed at -7.0 ps there and
       failed by 135.9 ps extracted.
     - The route stage estimates the top's wires with per-layer
       capacitances fitted to r13c's extracted nets.
     - Fit on run r13c; run r14a route stage (-176.8 ps at SS after
       repair, open)
   * - C2
     - The top's ECO stage was a pass-through.
     - It extracts, repairs slew, setup and hold, and routes again.
     - Trial r14t2 (one round does not converge: -38.5 ps, -15.6 ps)
   * - C3
     - Crossbar port misses were read as a late north band.
     - Measured at the mean clock arrival (+1.1 ps inputs, -15.2 ps
       outputs at SS); the misses are data-path and derate margins, left
       to the ECO.
     - Run r13c, own measurement
   * - C4
     - Flat timing counted the partitions' registers into the port
       reference mean (18.7 ps of hold at FF).
     - Flat timing counts the top's registers, as sign-off does.
     - Run r13c, own flat timing (-5.5 ps, equal to sign-off)
   * - C5
     - Partition views set no slew limit and one late clock-to-output
       table, which hid a 1.49 ns slew and 12.2 ps of hold.
     - A 320 ps slew limit on every pin, and a 10% early derate of the
       views' arcs in the flow.
     - Run r13c flat timing; run r14a route stage (297 slew nets repaired)
   * - C6
     - The top's M7 straps missed the partitions' and op tables' pin
       centres, where sign-off draws their current (3.37% and 3.59%).
     - An M7 pair on each centre line, wider M8 and M9 (design plan, Top
       power grid).
     - Estimate 1.41% and 1.42% on r13c's database; run r16a sign-off:
       2.06% on VDD and 1.75% on VSS (pass)
   * - C7
     - Placement timed the partitions with ideal clocks at zero and
       buffered their outputs; scan links crossed clock gates.
     - Ideal latency of the partition insertion at placement; chains
       ordered by clock gate.
     - Trial r14t1 and run r14a (43,498 cells after the tree against
       57,923)
   * - C8
     - Synthesis merged equal flops and widened memories, so sign-off's
       RTL comparison paired 107 of 3,737 registers.
     - The top maps memories word by word and keeps its flops.
     - Run r14a: rtl, structure and crossings pass on its route-stage
       database
   * - C9
     - With placement no longer pulled towards the partitions (C7), the
       top's crossbar logic gathered round the op tables at a target
       density of 0.60 (80% in the densest 10 um bin), and detailed routing
       left 93,245 markers after its first pass.
     - The top places at 0.25 without timing-driven rounds, whose repair
       stopped at 0.25 and 0.30 (RSZ-2008).
     - Run r15a: densest bin 32%, detailed routing 0 markers in 40
       minutes; setup -68.2 ps at SS after the route stage's repair, -183.4
       ps extracted, -143.2 ps after the ECO in the finish report (open, record
       ``runs/r15_top_spread.rst``)
   * - C10
     - Run r15a's sign-off: 618 of 642 setup misses (worst -143.3 ps at
       SS) ran from the line address through the sector hash's five XOR
       levels and the select fanout of 1,024 butterfly muxes to the
       request buffers' write data.
     - The ingress registers the hash and each bank's source sector as
       the address is captured (a change after freeze; design plan, RTL
       freeze), with an assertion that they equal the old values.
     - Bench: 12 runs pass; the assertion fails a copy whose sector
       registers take the captured address one cycle late. Run r16a
       sign-off: setup -39.8 ps at 10 endpoints, none on the write data;
       the hash registers' inputs miss by 5.0 ps (open, record
       ``runs/r16_top_hash.rst``)
   * - C11
     - Run r15a's sign-off: 2,970 supply pins of the clock cells on no
       net (grid), so that IR drop was not computed: global_connect skips
       the cells that the tree stage sets dont-touch.
     - The tree stage connects supplies before the dont-touch step.
     - Run r16a sign-off: grid passes, IR 2.06% and 1.75% (pass)
   * - C12
     - Run r15a's sign-off: one tie-low cell drove 21 op-table inputs and
       8 buffers 450 um apart (1.196 ns of slew), and one tie-high cell
       the hclk reset synchronizer's set pins (0.633 ns); 28 more pins lay
       between 0.320 and 0.346 ns after the ECO's rerouting.
     - Placement gives each constant input at the top its own tie cell;
       the top's ECO repairs slew and capacitance with a 10% margin.
     - Run r16a sign-off: 4 pins over, at 0.3365 ns (open)
   * - C13
     - Run r15a's sign-off: clock slew up to 116.5 ps at TT at 31 register
       clock pins (limit 60 ps), and one return-port register 63.4 ps
       after the port registers' mean, on leaf nets 70 to 134 um long.
     - The route stage moves a leaf driver that clocks only registers to
       their centre when it lies over 40 um from it, and a register over
       40 um from its leaf to a nearer leaf of the same gated clock.
     - Trial on r15a's tree: 12 leaf drivers moved 43 to 135 um. Run r16a
       sign-off: port skew passes (52.2 ps), clock slew 73.4 ps at 10 pins
       on hclk and return leaves (open)
   * - C14
     - Run r15a's sign-off: the partitions' L2 inputs that they use in
       the same cycle missed setup by up to 26.2 ps, since the extracted
       partition clock leads came out 2 to 37 ps over the 315.4 ps target
       that the tree stage had met with estimated wires.
     - The top's ECO trims each lead with extracted wires, one BUFx4 at a
       time before the partition's clock pin buffer.
     - Trial on r15a's routed database: u_slice0 351.1 to 308.2 ps,
       u_slice3 337.9 to 317.1 ps at SS. Run r16a: both trimmed to 323 ps;
       the L2 inputs pass at sign-off
   * - C15
     - Run r16a's sign-off: setup -39.8 ps at SS at 7 crossbar data
       inputs; the band bounded the port flops in y only, and
       ``request_data[28]`` sat 147 um from its pin behind a wire buffer
       and a slow AND gate (187 ps of the 391 ps budget). The return flops
       drove their ports through up to 142 ps of inverter on long wires.
     - Placement puts each crossbar port flop under its own pin, and the
       hash flops under the centre of the address pins, and holds them
       there through global placement.
     - Run r17a: farthest flop 1.9 um from its pin's x; extracted after
       routing, the worst crossbar input +4.7 ps and output +66.3 ps at
       SS (r16a -37.8 and +14.0 ps); 5,574 hold buffers after the tree
       (r16a 3,734), up to seven on an input
   * - C16
     - Run r16a's ECO: setup went from -2.2 ps after its repair to -43.9
       ps after its own rerouting, and four pins ended 5% over the slew
       limit behind a wire buffer that the repair had added.
     - The ECO routes resistance-aware at the top, as the route stage
       does, repairs slew with a 20% margin, and runs a second round at
       the top when the first leaves a setup, hold or slew miss.
     - Run r17a sign-off: setup -98.8 ps at SS at 54 request-buffer
       write-data endpoints, on BUFx2 wire buffers of the second round;
       3 pins at up to 0.3418 ns. Run r18a, whose slew repair leaves
       BUFx2 out: one pin at 0.3218 ns after the second round, taken by
       the finish stage's faster flavour for its driver (record
       ``runs/r18_top_memory_clocks.rst``)
   * - C17
     - Run r16a's sign-off: clock slew 73.4 ps at TT at 10 hclk register
       clock pins; their leaf driver stood 100 um away, kept there by the
       tree's dummy load on its net.
     - The route stage moves a leaf driver with the dummy loads on its net.
     - Run r17a: the three hclk leaf drivers moved 103 to 109 um to their
       registers; sign-off clocks passes (clock slew and port skew)
   * - C18
     - Run r17a's routed database: request-buffer banks 0 and 3 clocked
       at 590 and 577 ps at SS against writers from 642 to 688 ps, their
       write data 82.7 and 71.0 ps short, with over 120 ps of hold at FF
       on their inputs and over 600 ps of setup on their outputs. The tree
       stage sets a memory's lead over its earliest writer, but the
       crossbar request flops are clocked near the mean for the port
       budgets.
     - The ECO clocks a memory later, a BUFx4 at a time, where its writers
       miss setup at SS, while its inputs keep 25 ps of hold and its
       outputs 50 ps of setup.
     - Run r18a: banks 0 and 3 five buffers each (+30.8 and +33.4 ps
       before repair), op table half 1 one; the finish stage read
       +14.3 ps at SS and +5.0 ps at FF after the second round, and
       sign-off passes (run r18b). The two banks now miss the SRAM clock
       lead of R19 (-79.7 and -66.3 ps at SS, own layout report), which
       stays open (record ``runs/r18_top_memory_clocks.rst``)
   * - C19
     - Run r18b: sign-off passed hold at +3.7 ps at FF on the partition
       views while flat timing missed by 7.8 ps at 341 partition inputs.
       ``write_timing_model`` folds no derate into a view's setup and hold
       checks, so the views leave out 5% of the partition's own clock and
       data delays (11.5 ps at ``u_slice3/l2_rd_data_data[239]``).
     - The top's ECO repairs hold with 15 ps more hold uncertainty and
       25 ps more setup uncertainty at the partition clock pins.
     - Run r19a: flat hold -0.4 ps at one endpoint (r18b -7.8 ps at 341),
       on ``u_slice0/l2_wr_ready``, where the setup side forbade a buffer;
       sign-off hold +4.7 ps (record ``runs/r19_top_view_variation.rst``,
       open)
   * - C20
     - Run r18b's routed top: each request-buffer bank's 256 write-data
       selects sit at the die centre (x 451 to 554 um), between the 1,024
       ``request_data`` flops that span the die under their crossbar pins,
       and the data crosses up to 770 um through BUFx3 and BUFx4f
       repeaters about 44 um apart, about 1 ps per um at SS. The worst
       write data to bank 0 spent 793 of its 936 ps in repeaters. With the
       bank clocked 25 ps ahead of its earliest writer (R19), banks 0 and 3
       would miss setup by about 56 and 31 ps, so the ECO clocks them later
       instead.
     - A register stage beside each bank takes the write data (a change
       after freeze), and the bank writes a cycle later. Placement holds
       the 263 write registers of each bank beside its pins, and the
       fetch queue holds off a read while the delayed write is pending.
       The assertion ``gen_write_order`` forbids a read of the entry being
       allocated. The other way, buffering and routing the long top nets
       for M6 and M7, was not tried.
     - Trial r19t1 at placement (bank inputs +304.8 ps or more); run r20b:
       every SRAM 29.6 ps or more ahead of its writers at FF after global
       routing, bench runs pass; the assertion fails a copy that frees
       an entry on request instead of on read (record
       ``runs/r20_clean_build.rst``)
   * - C21
     - The ECO routing session's own report, which decides the second
       round, read setup 32 to 34 ps below the finish stage and sign-off on
       the same database (runs r18a and r19a). It read the SDC before any
       wire was known, so the port budgets counted from a mean clock
       arrival of 720.0 ps instead of 672.5 ps at SS.
     - The routing session reads the SDC again over the extracted wires,
       and the parasitics once more after it.
     - Run r19a's round 1 database read in both orders (-34.3 and -2.1
       ps); the changed script has not yet run in an ECO
   * - C22
     - Run r19a's flat timing: setup -1.8 ps at SS behind ``u_slice2``'s
       ``l2_wr_ready`` and hold -0.4 ps at FF behind ``u_slice0``'s. The
       L2 inputs come from top ports, not from top registers that the
       top's tree balances against the partition, and the partitions'
       registers landed 10.2 ps early and 10.8 ps late against the top's
       mean at SS.
     - The partition's L2 inputs allow 15 ps each way for clock alignment
       (``-max`` 435 ps, ``-min`` -15 ps inside the partition).
     - Run r20a: the partition passes sign-off with the margin (setup
       +8.7 ps at SS, hold +4.8 ps at FF). Run r20b's flat timing: hold
       -4.7 ps at FF behind ``u_slice0``'s ``l2_wr_ready``, whose
       registers landed 21.4 ps after the top's at FF, beyond the margin
       (open, record ``runs/r20_clean_build.rst``)
   * - C23
     - Run r20b: clock slew 85.1 ps at TT at 16 pins, port skew 65.2 ps
       at SS, and ``u_slice0``'s registers 29.9 ps after the top's at SS
       in flat timing. The tree stage balances with estimated wires,
       which read the free-running registers about 49 ps late at SS
       against extraction, and it aims each partition at an insertion
       measured through the clock port's driving cell (314.8 ps at SS,
       284.9 ps as the timing view carries it).
     - The partition's views give the insertion from the view session.
       The top's ECO balances the clock on the extracted wires: it splits
       leaves over 50 ps of slew, delays the free-running registers while
       the port skew narrows, pulls late partitions forward and trims
       early ones, and clocks registers that miss setup from an input
       port later where their outputs and hold allow.
     - Run r21: sign-off clocks pass (port skew 46.7 ps at SS, clock
       slew 44.6 ps at TT), and flat timing puts every partition within
       14.9 ps of the top's mean at SS. Setup at SS is -4.6 ps at
       ``u_ingress.bank_sector[7]_reg``, whose input hold could not take
       the clock delay (open, record ``runs/r21_clock_balance.rst``)

   * - C24
     - Run r21: setup -4.6 ps at SS at ``u_ingress.bank_sector[7]_reg``.
       An ``AOI21x1`` in the sector hash drove 13 fF over four loads at
       95 ps of slew, the repair's cloning and load splitting failed on
       the extracted wires (RSZ-0075), and the other three loads were hash
       registers within 10 ps of failing.
     - After its setup repair the top's ECO drives a failing path's load
       from a copy of its driver, or else buffers the side loads, where
       the worse of the path and its side loads gains 1 ps and every load
       lies within 20 um.
     - Run r22: the ECO's setup repair left one endpoint under its margin
       and copied its driver (``u_ingress.hash[0]_reg``, 14.9 to
       26.0 ps); the ECO ended at +12.3 ps at SS, flat timing reads
       +2.2 ps, and sign-off's slack check passes (record
       ``runs/r22_scan_gates_eco.rst``)
   * - C25
     - Run r21's flat timing: hold -1.7 ps at FF into
       ``u_request_buffer.gen_bank[1].u_queue.request_entry_q[2]_reg``
       from ``u_slice1``, which the view passed at +11.3 ps. The view's
       clock-to-output arc (253.9 ps) carries none of the partition's
       own 5% early derate (13 ps), and ``set_timing_derate`` does not
       reach a view's arcs.
     - The top's hold repair counts 10 ps more uncertainty at the 1,096
       registers that partition outputs feed.
     - Run r22: flat timing passes hold behind every partition output
       (the worst flat hold miss is -3.0 ps at FF on an L2 input of
       ``u_slice0``, the class of C22, open)
   * - C26
     - Runs r20b and r21: the four-state run read ``scan_out`` bits 1, 5,
       9 and 13 unknown at the fourth clk edge of reset, since the
       partition's chain 1 ends on a register without reset. Run r22's
       placed top also ended its own chain 19 on a register that nothing
       writes in reset (547 unknown samples before its ECO).
     - Every chain reaches its port through an AND with ``test_mode``:
       the RTL gates the partitions' chains, and the top's ECO gates its
       own eight after stitching. Both chain tracers pass a gate that
       ``test_mode`` alone opens, and a bad case for the top moves the
       gate's side input to ``scan_en``, a constant and ``rst_n``.
     - Run r22: the four-state run passes (no unknown sample in 10,429)
       once the finish stage renames the chain ends' nets, which had kept
       the ports' names; its mutant still fails. The scan flush passes
       all 24 chains and rejects every bad case. Sign-off's
       ``port_buffers`` item fails on the top's eight gates, which sit
       between the port buffers and the ports; the ECO now puts them
       ahead of the buffers, not yet run (open)
   * - C27
     - The core-in-reset flag sets asynchronously with ``rst_n``, through
       the clear of the hclk reset synchronizer's last flop, and reached
       the bridge's ``state``, ``hreadyout``, ``hresp``, ``hrdata`` and
       ``request`` flops with no hclk flop between. Flops of one state
       register could take it on different sides of one edge: in
       ``STATE_WAIT_START`` a split gives state 3'd0 with ``hreadyout``
       low, which never ends the transfer. No timing or crossing check
       saw the path, since the ``rst_n`` exceptions covered every path
       from the port, the timer follows no clear arc, and the crossing
       search does not follow a clear to its register's output.
     - The bridge reads the flag through a two-flop hclk synchronizer
       and acts on it from the third hclk edge after ``rst_n`` falls.
       The clk side keeps the response word still during reset. The
       ``rst_n`` exceptions name the four reset synchronizer flops. The
       other registers that sample an asynchronous assertion are the
       three clk reset stages, which all reach reset one edge later and
       hold it while ``rst_n`` is low. ``hresetn`` is asserted at hclk
       edges by the interface's rule.
     - ``tests/bridge_reset`` (each bridge register taken from the flag's
       old or new value at every edge of an access) passes and fails on
       the old bridge. The reset fan-out check passes on the synthesized
       and the final top and lists 39 endpoints in ``u_ahb`` on the old
       RTL's. The path is a reset-domain crossing, which sign-off's
       crossing check does not judge, so these two are its checks

Surviving mutants
=================

Sign-off's mutant check on run r18b caught 29 of 30 drawn mutants and 18 of
20 control mutants, above its limits of 85% and 70%. The three survivors
were each run on the 12 bench runs, in mutated RTL copies outside the
project and on sign-off's own mutated netlist, with every output traced
each cycle. None of them can be caught by a test that the interface
specification supports, so no test was added.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - What it changes at the ports
   * - 5, ``asu_slice_execute.sv`` line 259, ``issue_active_next`` stuck
       at 1 in ``execute_free_next``
     - ``l2s0_rd_data_ready`` falls for one cycle when the ALU finishes its
       last lane group with no new transfer, so read data that comes three
       cycles after the previous transfer is taken one cycle later (4 to
       404 such cycles a run, never on the real RTL). The interface
       specification lets ``rd_data_ready`` fall without a transfer, and
       ``cycles_per_atomic`` (2.000) and ``commit_loop_cycles`` (9) are
       unchanged. A rule that ready stays high until the transfer would
       make it testable.
   * - 94, ``asu_top_splitter.sv`` line 190, header clock-gate enable
       stuck at 1
     - The header registers reload every cycle. Only
       ``l2sK_rd_req_addr`` changes, and only while
       ``l2sK_rd_req_valid`` is low, where the address has no meaning and
       moves on the real RTL as well. The output trace with payloads masked
       while their valid is low equals the real RTL's in every run.
   * - 96, ``asu_top_fetch_queue.sv`` line 54, slot reset of bank 1's
       fetch queue stuck off
     - Equivalent. Count, head and tail still reset, so a slot is read
       only after a write since reset. A SymbiYosys proof of the real
       module against the mutant, under the partition's limit of four
       outstanding fetches, passes by k-induction; two deliberately broken
       copies make it fail. The proof was run outside the project and is
       not kept.


The partition's mutant check (run r20, with the same six survivors as the
partition's earlier sign-off) passed its limits. Each was applied to an RTL copy outside the
project, as closely as the mutated netlist allows, and run on the bench.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Outcome
   * - 3, ``asu_slice_lock.sv`` line 345, ``split_credit`` not reset
     - No port effect. The flop can differ only at the first reset edge of
       the partition, one edge after the top's reset has begun, and the
       splitter ignores credits during reset. A shadow flop in the copy saw
       differences only while ``core_rst_n`` was low.
   * - 4, ``asu_fp32_lzc.sv`` line 23, one leading-zero count bit of lane
       2 stuck at 0
     - Caught by ``+test=opcodes``, which now ends with the FADD
       cancellation sweep: the difference's leading one at every place in
       every lane, for equal exponents, exponents one apart and exponents
       1 to 24. The normalize shift is 14 instead of 15 when the sum's
       leading one lies 15 places down, which the earlier cancellation
       cases (16 to 23 places) never reach. An RTL copy with the fault in
       ``u_slice0`` fails with 11 errors, every one in a word that ALU
       lane 2 computes, and none before the sweep. The sweep's first form,
       with its loops unrolled, stopped sign-off's line-coverage build in
       the assembler (run r20b): Verilator inlines each function call as
       a lambda, and the bench's initial block then held about 63,000 of
       them. The duplicate symbol fits a 16-bit lambda count in GCC 12,
       which was inferred from the failure and not read in GCC's source.
       The sweep's loops are now kept rolled, and the block holds about
       18,000. The partition's sign-off of run r21 (``slice_r21b``)
       caught the mutant in its own draw.
   * - 17, ``asu_slice.sv`` line 74, the commit block's reset term stuck
       inactive
     - In the mutated netlist the fault drops the reset term from the 35
       clock-gate enables of the commit queue, while the flops' own resets
       stay. Gated data registers then keep old values through reset, but
       each is read only after it is written, and the only port change is
       ``l2_wr_data`` while ``l2_wr_valid`` is low, which the interface
       specification leaves free. The bench now starts every flop at a
       random value (``+verilator+rand+reset+2``; before, every run
       started at zero), which catches the wider form of the fault, the
       queue's own reset held off, in every run.
   * - 24, ``asu_clock_gate.sv`` line 10, one commit-queue clock gate's
       test enable stuck at 0
     - Acts only with ``test_mode`` high, which functional mode forbids.
       It belongs to a scan test of the stitched netlist, which the
       project does not have.
   * - 90 (control), ``asu_slice_read_queue.sv`` line 73,
       ``fetch_early`` stuck at 0
     - Halves the operand prefetch rate to one every two cycles, which is
       the execute stage's own peak rate. ``l2_rd_data_ready`` rises later
       (cycle 710 of ``+test=ahb``), while ``cycles_per_atomic`` (2.000
       for L2 latencies 1 to 28) and ``commit_loop_cycles`` (9) are
       unchanged. The interface specification bounds that ready only from
       above.
   * - 108 (control), ``asu_slice_fifo.sv`` line 45, bit 2 of the
       commit queue's count stuck at 0 in the increment
     - Equivalent. A SymbiYosys proof of the commit block with a model of
       the top's credit and send timing shows that the count never passes
       4, and covers shows it reaching 4. It holds only while credits
       cannot return in the cycle of the write release. The proof was run
       outside the project and is not kept.

The same study found that the unmutated unit misses ``cycles_per_atomic``
2.0 with a fixed L2 latency of 32 cycles or more (2.125 at 32, 2.626 at
40). The interface specification does not state the latency that the
figure assumes. This is listed, not changed.


Runs
====

Each run below gives its status on the frozen RTL (commit 00ebd08). The bench
runs are part of ``make test`` (``tests/bench/run.sh``), which CI runs; the
status names the last run that was read.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Run
     - What it drives and checks
     - Status
   * - ``+test=workload``
     - Sustained workload, ``cycles_per_atomic`` (fails above 2.0),
       ``commit_loop_cycles`` (fails above 10), activity for power
     - passes (``make test``, run r19); fails with the limits lowered to
       1.999 and to 9 or 8 cycles in a scratch copy of the bench
   * - ``+test=opcodes``
     - Every opcode and lane pattern, FADD special cases, CAS masks,
       illegal and empty masks, then FADD cancellation with the leading
       one at every place in every lane (alone: ``+test=fadd_cancel``)
     - passes (``make test``, run r14; with the cancellation sweep,
       ``tests/bench/run.sh`` and the partition's coverage check); fails
       partition mutant 4 (see Surviving mutants)
   * - ``+test=ordering``
     - Same-line and same-index streams, 8 KB stride, hot line,
       ``commit_loop_cycles`` with a backlogged splitter
     - passes (``make test``, run r14)
   * - ``+test=credits``
     - Return credits withheld, credit errors on both links,
       CREDIT_ENABLE
     - passes (``make test``, run r14)
   * - ``+test=l2_stall``
     - L2 readies held low for long spells
     - passes (``make test``, run r14)
   * - ``+test=ahb``
     - Register map, ERROR cases, wait states, counters, CONTROL against
       traffic
     - passes (``make test``, run r14)
   * - ``+test=reset_core``
     - ``rst_n`` alone at 16 cycles in mid-traffic, a counter read during
       ``rst_n``
     - passes (``make test``, run r14)
   * - ``+test=reset_ahb``
     - ``hresetn`` alone at one cycle at handshake offsets 1 to 10, access
       in the first cycle after
     - passes (``make test``, run r14)
   * - ``+test=reset_both``
     - Both resets together (``hresetn`` 1 to 3 cycles) from a random
       start, ``rst_n`` swept over a crossing, both release orders
     - passes (``make test``, run r14)
   * - ``+test=reset_limits +seed=3``
     - Six tests from seeded random start states, each reset at its
       minimum length: ``rst_n`` alone and ``hresetn`` alone in
       mid-traffic with an access in its wait states, both together with
       either released first, and each reset and both swept over every
       cycle of a register handshake (42 clk or 14 hclk cycles), with the
       first crossbar request and the first AHB-Lite access after each
       reset checked. An AHB-Lite monitor on every run checks ERROR while
       the core is in reset, zero-wait ID reads and the 16-cycle wait limit
     - passes (``make test``, run r14)
   * - ``+test=random +seed=1``, ``+seed=2``
     - Random traffic, stalls and register accesses
     - passes (``make test``, run r14)
   * - Flow runs
     - Synthesis and placement of both levels, top global route, clock
       tree and hold repair, IR analysis, ``ALU_LANES`` elaboration check,
       ``make model``
     - Synthesis, placement, clock tree, hold repair and routing: runs r01
       to r13 in ``runs/``; IR analysis: the partition by sign-off (run
       r11b), the top by sign-off (run r13c, 3.37% and 3.59%); ``ALU_LANES`` = 3: ``tests/alu/run.sh``
       elaborates ``asu_alu`` with it and sees it refused (run r13);
       ``make model``: all 10 checks pass, 5 of them by finding the
       counterexample that the old rule must give (run r13, 6.5 minutes)
