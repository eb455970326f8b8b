Bank write stage and a build from a clean checkout
==================================================

Run r20 builds both levels with ``make -j2 NUM_THREADS=12 signoff`` in a
separate checkout whose build folder held only the partition's synthesis
and floorplan of an earlier build of the same sources. It carries three
changes over run r19a. Run r20a (commit 5f9973f) built the partition and
took the top to its clock tree, where it was stopped. Run r20b (commit
9b3d83f) continued from it.

Changes
-------

The request buffer registers each bank's write beside the bank, and the
bank writes one cycle after the ingress accepts (a change after freeze,
review row C20). Placement puts the 263 write registers of each bank in
columns beside the bank's pins and holds them there through global
placement. The fetch queue holds off a bank's read while its delayed write
is pending. A new assertion, ``gen_write_order``, states that no bank
reads the entry being allocated in the same cycle. It fails in a copy of
the RTL whose request buffer frees an entry when a slice requests it
instead of when the bank reads it:

.. code-block:: text

   [76000] %Error: asu_top_request_buffer.sv:182: Assertion failed in
           asu_tb.dut.u_request_buffer.gen_write_order[0]: 'assert' failed.
   test=workload                FAIL    0.05 s

The unchanged RTL passes the same runs. The assertion does not cover a
read in the cycle of the delayed write itself, which only the fetch
queue's hold-off prevents.

The partition's L2 inputs allow 15 ps each way for where the partition's
clock lands against the top's mean (``-max`` 435 ps, ``-min`` -15 ps),
for run r19a's two flat-timing misses behind ``l2_wr_ready`` (review row
C22).

The top's scan chains start and end with the clock-gate loops that reach
farthest east, next to their ports. Run r20a's tree stage left
``scan_out[20]`` at -71.8 ps at SS against half a period: the chain's last
loop, taken by gate name, was the return gate's registers, and it ended at
``u_return.xbar_rsp_data[202]_reg``, six repeaters (490 ps) from its port.
The partition's serpentine order does not use that procedure, and its
placement came out byte-identical.

Results by stage
----------------

.. code-block:: text

   level      stage                 setup WNS (SS)   TNS         hold (FF)   cells    area (um2)
   asu_slice  placement              +7.3 ps          0.0        --          28,655   4,585
   asu_slice  clock tree             +3.4 ps          0.0        +2.5 ps     --       --
   asu_slice  route (GR, repaired)   -1.3 ps         -0.002 ns   +4.8 ps     36,324   5,472
   asu_slice  ECO, finish            +8.7 ps          0.0        +5.0 ps     36,446   5,481
   asu_top    placement            -134.7 ps         -1.13 ns    --          50,062   8,875
   asu_top    clock tree (r20a)     -71.8 ps         -0.46 ns    -1.7 ps     57,564   9,504
   asu_top    clock tree            -37.9 ps         -0.38 ns    +0.2 ps     57,599   9,504
   asu_top    route (GR, repaired)   -6.8 ps         -0.007 ns   +5.0 ps     57,728   9,516

The top's clock tree put every SRAM 35.9 ps or more ahead of its writers
at SS and 29.6 ps or more at FF after global routing, where run r17a's
ECO had to clock banks 0 and 3 behind theirs. Detailed routing of the top
left 0 violations in 40 minutes.
