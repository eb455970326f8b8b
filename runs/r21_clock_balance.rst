Clock balance on the extracted tree
===================================

Run r21 rebuilds the top from its clock tree on the partition of run r20a,
in the separate checkout of run r20, with ``make -j2 NUM_THREADS=12
PARTITION_VIEW_STAGE=6_final slice-views top-views``. It answers run
r20b's clock slew, port skew, partition alignment and input setup misses,
each of which was read back to its cause on r20b's databases first.

Causes
------

Clock slew (85.1 ps at TT against 60 ps). Leaf ``clkbuf_9_17__f_clk_regs``
drove 13 registers over 69 by 33 um beside the request-buffer banks, where
the bank write registers of run r20 sit. The leaf's own output slew was
29.1 ps at SS. The wire to the farthest register added 24 ps of delay and
took the slew there to 84.1 ps. The leaf drivers had already been moved
to the centre of their registers in the route stage. Seven leaves read
more than 50 ps at SS.

Port skew (65.2 ps at SS). The 1,024 return-data registers sit behind the
return clock gate, whose branch the tree stage balances against the
free-running registers with estimated wires. On r20b's final database the
free registers' mean arrival read 684.2 ps at SS with estimated wires and
635.3 ps extracted, while the return-data registers read 712.3 and
706.8 ps. The estimate put the free trunk's stages about 2 ps each too
slow, and the return branch's serpentine along the crossbar ports
extracted heavier than estimated (14 to 15 fF a stage against 10.8 fF).

Partition alignment (flat timing: ``u_slice0`` 29.9 ps late at SS, 21.4 ps
at FF). The tree stage set each partition's lead to the insertion delay
that the partition's finishing stage measured, 314.8 ps at SS. That stage
reads the clock port through the SDC's driving cell (``BUFx4``), which the
timing views leave out. Measured in the view's own session, the insertion
is 284.9 ps at SS and 182.1 ps at FF (193.7 ps before), which is what flat
timing had implied (286.5 ps at SS).

Input setup (-14.9 ps at ``u_ingress.hash[0]_reg``). The register has
645 ps of setup on its outputs and 56 ps of hold at FF on its input, and
the ECO had no faster cell left on the path.

Changes
-------

* ``views.tcl`` writes each corner's partition insertion from the mean
  register arrival in the view session. The timing views themselves came
  out byte-identical, so the top's synthesis, floorplan and placement
  stood, and make restarted the top at its clock tree.
* The top's ECO (``eco_clock.tcl``) balances the clock on the extracted
  wires before its timing repair, in each round:

  * splits every clock leaf whose registers see more than 50 ps of slew
    at SS, giving the far half a copy of the driver at their centre;
  * delays the free-running registers by a ``BUFx4``, then a ``BUFx2``,
    while that narrows the port skew, measured over the 2,165 registers
    that take data from a functional port or drive one;
  * clocks each register that misses setup from an input port a ``BUFx4``
    later where its outputs keep 50 ps of setup and its inputs 15 ps of
    hold at FF;
  * pulls a partition that is late by more than half a ``BUFx4`` at both
    corners forward, by taking out a delay buffer ahead of its chain or
    else delaying all of the top's registers, before the early partitions
    are trimmed as before.

* The ECO's legalization now moves the cells that the clock balance moved
  as well. The first ECO of run r21 stopped in legalization (DPL-0033),
  because split leaf drivers kept their master and were locked in place
  over registers.

Results
-------

The top's clock tree and route stages ran at commit 9f1d4bb and its ECO at
commit 7f428de. The partition's ECO reran with each ECO change and came out
byte-identical, so the partition's final database is run r20a's.

The first ECO round split 7 leaves, delayed the free registers by two
``BUFx4`` (port skew 55.5 to 31.3 ps at SS and 31.6 to 20.8 ps at FF),
clocked ``u_ingress.hash[0]_reg`` and three request-data registers a
``BUFx4`` later, took ``partition_clock_delay21670`` out ahead of
``u_slice0`` and left every partition within 16.6 ps of its lead target at
SS. Eleven more input registers (six ``bank_sector`` bits, ``hash[1]``,
``request_valid`` and three request-data bits) missed setup from an input
but kept their clock, because their input hold at FF or their outputs could
not take the delay (``bank_sector[7]``: -0.3 ps of hold with it). After the first round's routing the
ECO measured a port skew of 47.6 ps at SS and 40.0 ps at FF, and the
second round changed no clock buffer except one trim ahead of ``u_slice3``.

.. code-block:: text

   signoff run signoff/asu_top.toml --record   (top_r21)
   FAIL  clocks   16 of 18 items passed   (only the two stale pending rows)
         port_skew/func/SS/clk pass 0.046697 ns (at most 0.05555)
         slew/func/TT pass 44.636 ps (at most 60)
   OPEN  slack    41 of 42 items passed
         fail setup/func/SS: -0.004551 ns, xbar_req_addr[7] to
              u_ingress.bank_sector[7]_reg/D; 2 of 16269 endpoints miss
         hold/func/FF pass 0.000346 ns, xbar_req_addr[31] to
              u_ingress.hash[1]_reg/D
   PASS  ir       drop/VDD 2.4131 %, drop/VSS 2.276 % (at most 2.5)
   SIGNOFF FAIL asu_top (not signed off): 26 passed; failed: clocks,
         levels, record; open: slack

Levels and record failed only because their pending rows had nothing left
under them. The rows were removed (commit f3a4856), and the sign-off was
run again without ``--record``:

.. code-block:: text

   signoff run signoff/asu_top.toml   (top_r21b)
   SIGNOFF OPEN asu_top (not signed off): 29 passed; open: slack;
         not applicable: frozen, antenna, rebuilt, faults

=====================================  ==============  ==============
Figure                                 r20b            r21
=====================================  ==============  ==============
Setup at SS (sign-off)                 -14.9 ps        -4.6 ps
Hold at FF (sign-off)                  +4.4 ps         +0.3 ps
Port skew at SS (sign-off)             65.2 ps         46.7 ps
Clock slew at TT (sign-off)            85.1 ps         44.6 ps
Static IR drop, VDD (sign-off)         2.40%           2.41%
Flat setup at SS                       -14.9 ps        -4.6 ps
Flat hold at FF                        -4.7 ps         -1.7 ps
``u_slice0`` after the top, SS / FF    +29.9 / +21.4   -14.1 / -4.4
``u_slice2`` after the top, SS / FF    +22.2 / +4.7    +14.9 / +1.7
Top cells, final                       58,817          58,762
=====================================  ==============  ==============

Flat timing's remaining hold miss runs from
``u_slice1/u_read_queue.opnd_req_entry[2]_reg`` to
``u_request_buffer.gen_bank[1].u_queue.request_entry_q[2]_reg``, where
``u_slice1``'s registers land 11.3 ps before the top's mean at FF. The
views' lead measurement put ``u_slice1`` 4.0 ps early at FF after the
second round, so the views and flat timing still differ by several ps at
a partition's clock.

The partition was signed again with the current bench (``slice_r21``
with the bench of commit 0ef616c, then ``slice_r21b`` with the FADD
cancellation sweep): SIGNOFF PASS both times, and ``slice_r21b``'s mutant
check caught mutant 4.

Own checks on run r21's databases: the scan flush, both cell reports
(SLVT 2.32% and 4.18% of instances), both layout reports (weakest SRAM
lead 28.6 ps at FF, request-buffer bank 1) and the power-source check
pass. Flat timing fails as above, and the four-state run fails as in run
r20b, on the partition's chain 1 end.

Not done
--------

* ``u_ingress.bank_sector[7]_reg`` and one more endpoint miss setup by up
  to 4.6 ps. A clock delay there needs more input hold first.
* The build ran as ``make slice-views top-views`` and then the sign-off
  and own-check commands, not as one uninterrupted ``make signoff``.
* The four-state miss needs a partition change (chain 1 ending on a reset
  register) or a top RTL change, and neither was made.
