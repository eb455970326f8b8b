Scan output gates and path loads
================================

Run r22 rebuilds the top from synthesis on the partition of run r20a, in
a separate checkout, with ``make PARTITION_VIEW_STAGE=6_final
NUM_THREADS=8 top-views``. It answers the three misses that run r21 left:
the four-state run's unknown scan outputs, setup at
``u_ingress.bank_sector[7]_reg``, and flat hold behind ``u_slice1``.

Causes
------

Four-state (``scan_out`` bits 1, 5, 9 and 13 unknown at the fourth clk
edge of reset). Chain 1 of the partition ends on
``u_execute.u_alu.gen_lane[3].u_lane.stage2_integer[27]_reg``, which has
no reset, and the partition's chain ends drive the top's ports directly.
The four-state run of r22's placed top, before its ECO, then read
``scan_out`` unknown in 547 samples: the top's own chains are stitched by
location after global placement, and the new placement ended chain 19 on
``u_return.order[6][16]_reg``, which nothing writes in reset. Which
register ends a chain is an accident of placement, so the fix does not
depend on it.

Setup at SS (-4.6 ps at sign-off). An ``AOI21x1`` in the sector hash
drove 13 fF over four loads at 95 ps of slew, and the repair's cloning and
load splitting both failed on the extracted wires (``RSZ-0075
makeBufferedNet failed for driver _47199_/Y``). The other three loads
were hash registers within 10 ps of failing themselves, so buffering them
could not gain.

Flat hold at FF (-1.7 ps). The partition's timing view gives
``u_slice1/opnd_req_entry[2]`` 253.9 ps from its clock pin, and flat
timing 13 ps less, which is the 5% early derate of the partition's own
clock and data that a view cannot carry (``set_timing_derate`` does not
reach its arcs either). The path into
``u_request_buffer.gen_bank[1].u_queue.request_entry_q[2]_reg`` read
+11.3 ps on the view and -1.7 ps flat.

Changes
-------

* The top RTL passes the partitions' scan outputs through an AND with
  ``test_mode`` (one ``AND2x2`` a bit after synthesis). The top's ECO puts
  the same gate between each of its own eight chain ends and the port, on
  a port net of its own, since a chain end's net can also feed logic.
  Both scan tracers (the flush and the floorplan check) pass a gate that
  ``test_mode`` alone opens, and a new bad case for the top moves the
  gate's side input to ``scan_en``, to a constant and to ``rst_n``; the
  flush rejects all three.
* After its setup repair, the top's ECO takes the side loads off the
  drivers of the paths still under its 15 ps margin: it drives the path's
  load from a copy of the driver, or else buffers the side loads, and
  keeps either only where the worse of the path and its side loads gains
  1 ps, with every load within 20 um of the driver. On run r21's final
  database, in the ECO's own timing, it copied five drivers and took
  ``bank_sector[7]`` from -3.9 to +12.4 ps.
* The top's hold repair counts 10 ps more uncertainty at the 1,096
  registers that partition outputs feed, which puts the r21 path at 15 ps
  on its view. On r21's final database 262 of those registers lie under
  that.

A trial of the new ECO on run r21's routed database (the old RTL) was
stopped by the machine's memory limit in its first routing session, when
it ran beside r22's own stages and a rerun of the partition's ECO, and was
not repeated.

The partition's ECO reran three times for the changed ECO script, and its
database came out byte-identical each time, so the partition is still run
r20a's. The top's build was restarted once with 14 threads after its route
stage; the partition's ECO gives the same bytes at 4 threads as at 12, and
the thread count is not an input of any stage.

Results
-------

========================================  ==========  ==========
Figure                                    r21         r22
========================================  ==========  ==========
Cells at synthesis                        28,597      28,710
Setup at SS after global route (ps)       -5.7        -1.2
Setup at SS after the ECO (ps)            -3.9        +12.3
Hold at FF after the ECO (ps)             -2.1        +3.6
Flat timing, setup at SS (ps)             -4.6        +2.2
Flat timing, hold at FF (ps)              -1.7        -3.0
Four-state unknown samples                1           0
SRAM clock lead, bank 2 at FF (ps)        34.7        24.7
Final cells                               58,762      59,777
========================================  ==========  ==========

The ECO's first round put the eight gates in, copied one driver
(``u_ingress.hash[0]_reg``, 14.9 to 26.0 ps in the ECO's timing) and
added 826 hold buffers; its routing left setup at -28.7 ps and hold at
-16.9 ps, and the second round repaired both (78 cells). The four-state
run of the first final netlist still read ``scan_out`` unknown in 617
samples: the ECO had moved each of the eight ports onto a net of its own,
and the chain end's net kept the name ``scan_out[N]``, which the netlist
writes as the port's own bit, so the bit had two drivers in the netlist
(the database and the layout were right). The finish stage now renames
such nets, and with that the four-state run passes with no unknown sample
in 10,429, and its mutant still fails (2,468 unknown samples).

Sign-off of the top (``top_r22_release``, with ``--release``) gives
SIGNOFF FAIL: 26 checks pass, slack among them (setup +10.4 ps at SS,
hold +1.8 ps at FF), and ir, electrical, levels and record fail.
Static IR drop is 2.64% on VDD and 3.17% on VSS against 2.5% (r21 2.41%
and 2.28%), worst at the west pin edge of request-buffer bank 2's SRAM
(551, 115 um). Levels fails because the partition's GDS was written again
when the finish stage reran, after the partition's own sign-off in that
checkout. Record fails on power, 85.5 mW against 213.9 mW recorded from
r21, which was not explained. The ``--record`` run (``top_r22``) was
ended by the machine's memory limit while it ran beside the release run,
the own checks and the partition's record run, and was not repeated.
The electrical check fails
``port_buffers`` on ``scan_out[16]`` to ``scan_out[23]``: the ECO put each
gate between the port buffer and the port. The ECO script now puts the
gate ahead of the port buffer (tried on r21's final database in a session
of its own), which needs the top's ECO to run again; that was not done in
this run.

Of the own checks, the scan flush (all 24 chains, and every bad case
rejected), the four-state run, both cell reports, the partition's layout
report and the power-source check pass. Flat timing fails hold at FF by
3.0 ps at one endpoint, ``l2s0_wr_ready`` into
``u_slice0/u_commit.merge_done_valid_reg`` (the ECO's hold repair ended
there at -3.0 ps with its 15 ps of partition variation, RSZ-0064). The
top's layout report fails the SRAM clock lead of request-buffer bank 2 at
FF, 24.7 ps against 25 ps; the ECO trims a memory's clock for setup only
and does not hold the lead.
