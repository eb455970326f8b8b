Top ECO with later memory clocks
================================

Run r18a reruns the top's ECO and finish from run r17a's routed database
(``make NUM_THREADS=12 PARTITION_VIEW_STAGE=6_final top-views``, flow of
commit 9f6f8cc, RTL of commit 3a36661, partition views of run r13). Only the
ECO stage differs from run r17a.

Cause
-----

Run r17a's sign-off missed setup at 54 request-buffer write-data endpoints
of banks 0 and 3 (-98.8 ps at SS). Own timing on r17a's routed database
with the ECO's input SPEF (scripts outside the project, not kept):

.. code-block:: text

   memory                         clock   writers min/mean/max   in setup   in hold FF   out setup
   request buffer bank 0          590.4   642.0 / 655.6 / 687.5   -82.7      +128.4       +617.6
   request buffer bank 1          588.9   642.0 / 655.6 / 687.5   +56.5       +72.2       +617.9
   request buffer bank 2          571.7   642.0 / 655.1 / 687.5   +52.8       +97.8       +621.0
   request buffer bank 3          576.7   642.0 / 655.1 / 687.5   -71.0      +123.4       +631.8
   op table half 1                577.0   642.8 / 664.8 / 714.2   -56.1       +44.5       +428.7

Clock arrivals are late arrivals at SS in ps. The tree stage sets each
memory's clock lead over the earliest register that writes it (25 ps at
both corners, for hold), but the crossbar request registers that write the
far banks are clocked near the mean of the top's registers, which the port
budgets count from, and their write data crosses the die. The worst path
of r17a's sign-off launched at 673.9 ps and was captured at 510.3 ps
(bank 3, 30.2 ps of reconvergence pessimism back). The banks' inputs had
more than 120 ps of hold at FF and their outputs more than 600 ps of
setup.

Two further readings of the ECO:

* Its repair reads the extracted parasitics but has no parasitics source of
  its own (EST-0027), so a net that it makes has no wire until it is
  routed. Estimating from the incremental global route and reading the
  extraction again over it kept -82.7 ps on the routed nets and gave new
  nets 9 to 13 fF of wire, but once the clock delays below had been added
  in odb, repair_design stopped (EST-0104, nets left marked for
  re-estimation), and estimating after the edits stopped on their unrouted
  nets (EST-0005). The ECO keeps the extraction alone.
* A BUFx4 beside a memory's clock pin buffer moves its clock 23 ps later at
  SS and 14.5 ps at FF (bank 0, measured one buffer at a time).

Fix
---

The ECO clocks a memory later where the registers that write it miss setup
at SS, one BUFx4 at a time between its feed and its pin buffer, while its
inputs keep 25 ps of hold at both corners and its outputs 50 ps of setup at
SS, up to eight. From the run's log:

.. code-block:: text

   eco: u_op_table.gen_half\[0\]...       delayed by 0; inputs setup -5.3 ps at SS and hold 11.3 ps, outputs setup 624.8 ps
   eco: u_op_table.gen_half\[1\]...       delayed by 1; inputs setup -37.4 ps at SS and hold 35.1 ps, outputs setup 407.7 ps
   eco: u_request_buffer.gen_bank\[0\]... delayed by 5; inputs setup 30.8 ps at SS and hold 55.1 ps, outputs setup 490.2 ps
   eco: u_request_buffer.gen_bank\[3\]... delayed by 5; inputs setup 33.4 ps at SS and hold 60.4 ps, outputs setup 514.7 ps

The ECO's repair then started from -52.2 ps (``u_request_buffer.released_count[0]``)
and ended at -12.7 ps at SS (``u_ingress.mask[3]``, on the crossbar flops'
synchronous reset) with 412 resized cells, and hold at +5.0 ps at FF.

Round 1
-------

Round 1 added 857 cells and rerouted 2,839 nets in two routing sessions
(the first stopped on a pin without access point, DRT-1231, on
``u_merge.expected[82][0]``, after 42 minutes), 81 minutes in all. Its own
report after routing:

.. code-block:: text

   slow setup -34.9 ps (TNS -2,455 ps)   fast hold +2.3 ps   4 slew misses

The finish stage on the same database read setup -1.5 ps at SS at one
endpoint, hold +2.3 ps at FF and 4 pins over the slew limit (worst
``wire21641/A`` at 0.3248 ns), and so did the second round's own extraction
at its start (-1.1 ps). The ECO routing session's figure after routing is
34 ps below both; its cause was not found, and the second round is started
on that figure.

Round 2
-------

Round 2 was stopped as it started, for the session's time, and then run
by hand with the committed script on round 1's database (``ECO_ROUND=2``,
6 threads instead of 12, its own folder); its database was put in place
as the ECO's output and ``make`` finished from there. It read -1.1 ps at
SS and +2.3 ps at FF at its start, repaired slew with 48 buffers on 54
nets, setup to +15.0 ps with 3 resized cells and hold with 13 buffers,
and rerouted 126 nets in one session (64 minutes). Its own report after
routing read -32.8 ps at SS, +5.0 ps at FF and one slew miss; the finish
stage read:

.. code-block:: text

   slow setup +14.3 ps   fast setup +155.7 ps   slow hold +15.1 ps   fast hold +5.0 ps
   56,963 cells, router violations 0
   wire21659/A   320.00  321.78   -1.78 (VIOLATED)

The slew miss is the input of a wire buffer behind ``wire28835``, a
BUFx3_ASAP7_75t_R that drives 150 um of M5 and M6 (43.7 fF) on request
data to bank 0. The finish stage now gives the driver of each net over
the slew limit the next faster flavour of its cell (R to L, L to SL).
The flavours differ only in their threshold-voltage layers (the LEF
macros of BUFx3 R and L differ in RVTN/RVTP against LVTN/LVTP alone), so
the routing stays valid. Its check runs on a fresh extraction of the ECO
database; one net that the finish stage renames apart from an instance of
the same name has no parasitics in that check.

Sign-off
--------

Sign-off of the ECO database before the slew fix (``signoff run
signoff/asu_top.toml -j 14 --out build/signoff/top_r18a``): setup +12.0 ps
at SS (``xbar_req_addr[0]`` to ``u_ingress.bank_sector[6]``), hold +3.7 ps
at FF, one pin at 0.3218 ns over the slew limit; slack failed only on its
pending row, which was then removed with the electrical row.

Sign-off after the finish stage's slew fix (run r18b, ``signoff run
signoff/asu_top.toml -j 12 --record --out build/signoff/top_r18b``, flow of
commit af38ff6, 35 minutes):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 299 s
   PASS  slack        42 of 42 items passed, 299 s
   PASS  clocks       16 of 16 items passed, 1009 s
   PASS  ir           2 of 2 items passed, 1026 s
   SIGNOFF PASS asu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ==================  ==================
Figure                      r17a sign-off       r18b sign-off
==========================  ==================  ==================
Setup at SS                 -98.8 ps (54)       +12.0 ps
Hold at FF                  +3.0 ps             +3.7 ps
Pins over the slew limit    3 (0.3418 ns)       0
Clock slew at TT            53.0 ps             52.6 ps
Port skew at SS             46.6 ps             45.7 ps
Static IR drop VDD / VSS    1.97% / 2.05%       1.97% / 2.05%
Power                       212.1 mW            212.0 mW
Cell area                   9,132 um2           9,131 um2
==========================  ==================  ==================

``runs/signoff.csv`` now holds r18b's figures for the top.
``asu_top_ir_r18b.png`` is its drop map (``make top-drop-map
IR_RUN=build/signoff/top_r18b RUN=r18b``).

Own checks
----------

``make own-checks`` on r18b's final databases (2 threads, beside the
sign-off run): the scan flush, the four-state run, both cell reports (top:
0 banned instances, SLVT 5.27% of instances), the partition's layout report
and the power-sources check pass. Two fail:

.. code-block:: text

   layout_report: FAIL sram lead u_request_buffer.gen_bank\[0\].u_bank.u_macro slow -79.7 ps, fast -37.1 ps, target at least 25 ps
   layout_report: FAIL sram lead u_request_buffer.gen_bank\[3\].u_bank.u_macro slow -66.3 ps, fast -27.8 ps, target at least 25 ps
   flat_timing: FAIL: setup WNS -1.6 ps
   flat_timing: FAIL: hold WNS -7.8 ps   (341 endpoints, worst l2s3_rd_data_data[239] to u_slice3/u_execute.exec_old[239])

The lead target holds every SRAM clock at least 25 ps ahead of the
registers that write it, so that the SRAM inputs need few hold buffers.
The ECO's memory delays trade it for setup on banks 0 and 3: their inputs
kept 53.3 and 48.0 ps of hold at the second round's start, and sign-off
passes hold, but the target is missed. Meeting both needs the earliest writers of those banks clocked
later, or the request flops earlier, in the tree stage. Flat timing reads
hold inside the partitions some ps worse than the partition views do (see
the ECO's hold margin); its misses are on the partitions' L2 read-data
inputs. Neither was worked on in this run.

Not done
--------

* The top's database comes from the ECO's first round in ``make`` and its
  second round by hand (above); one ``make signoff`` from a clean checkout
  has not been run on this flow.
* The partition's stage hashes were renewed by hand after the shared ECO
  and finish scripts changed (their partition branches are unchanged);
  nothing of the partition was rebuilt or signed again.
* The ECO routing session's own after-routing figure (-34.9 and -32.8 ps)
  disagrees with the finish stage's; the second round is triggered by it.
