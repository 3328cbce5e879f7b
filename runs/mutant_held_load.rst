.. ===========================================================================
.. mutant_held_load.rst  Surviving held-beat mutant of the tile former
.. ===========================================================================

====================================
Held-Beat Mutant of the Tile Former
====================================

Cause
=====

The mutant check of the sign-off left one mutant of the tile former alive
in the control draw of the last two recorded runs:

.. code-block:: text

   survivor 108 (control): rtl/fbc_tile_former.sv:433: u_tile_former.held_load
   stuck at 0 in 'if (held_load) begin', in the logic of u_tile_former.tile_done

The branch closes a tile whose line-3 beat was accepted while row 2 still
sat in the row register. Such a beat waits in the skid buffer
(``beat_held_q``) and goes out as row 3 once the lanes take row 2. With the
mutant the tile is not counted, so ``tile_q`` and the row phase stay where
they are and the next line-3 beat goes out as a second row 3 of the same
tile. The unit testbench of the tile former shows this at eight lanes with
a sink that stalls at random (mode stalls):

.. code-block:: text

   FAIL cycle 324: frame 2 row 0 abort 0: got index 3 abort 0

In the block no run reaches the branch, and no stimulus can. The
Rudderfish-FBC Specification, section 5.4, says that no line-3 beat waits
in the skid buffer, and the RTL keeps to that at both lane counts.

* At four lanes, ``tready`` rises for a line-3 beat only when the row
  register will be empty in the next cycle (the ``!row_valid_next`` term of
  ``wanted``). The register stays empty in the row-3 phase until the beat
  is taken, so the beat always finds it free.
* At eight lanes, ``tready`` rises while row 2 is still in the row
  register, but the residual unit takes row 2 in that cycle. Its own row
  register then holds row 1 or nothing. A row other than row 3 waits only
  for the tile's reference, which row 0 has already matched and which is
  consumed only with row 3, so row 1 always finishes in one cycle.

Back-pressure from the packer and the writer stops at row 3 in the residual
unit and at row 0 of the next tile in the former. It never meets a line-3
beat. The axi_random run already holds AW and W off for 2,000 cycles at a
time, which fills staging and the coding pipeline.

Proof
=====

The held proof of the port unit tests (``make -C tests/unit/ports
held_proof``) binds two assertions into the tile former: neither
``beat_held_q`` nor ``held_load`` is ever high once reset has been seen on
two clock edges in a row. Every input of the former is free, including the
stream, the frame start handshake, ``port_en``, ``stop`` and the reset, and
flops start at any value. The clock gates are the kit cell's model and the
strip buffer is the SRAM model of the testbench. ABC's PDR engine decides
the three tasks in the table.

===========  ======================================  ================  =======
Task         Design and sink                         Result            Time
===========  ======================================  ================  =======
lanes4       former at four lanes, row_ready free    proved            0.05 s
lanes8       former and residual unit at eight       proved            2.5 s
             lanes, reference, result and mode
             select handshakes free
lanes8_free  former at eight lanes, row_ready free   fails at step 25  5.5 s
===========  ======================================  ================  =======

The lanes8_free task is expected to fail, so the assertions can fire. A
scratch copy of the RTL without the ``!row_valid_next`` term fails the
lanes4 task at step 33, so the four-lane result rests on that term. The
whole target takes about 11 s.

Simulation
==========

An instrumented copy of the RTL, kept outside the repository, counted the
line-3 beats of the eleven runs of the testbench at both lane counts. The
four-lane build is the one that the sign-off checks.

=======  ==================  =======================  ===========
LANES    Line-3 beats taken  Taken with row 2 held    Held loads
=======  ==================  =======================  ===========
4        9,319               0                        0
8        9,325               0                        0
=======  ==================  =======================  ===========

The same count on the unit testbench at eight lanes, mode stalls, gave 124
held loads, and the mutant fails there as quoted above.

Result
======

No run was added to the testbench and ``design.json`` is unchanged, because
the block's ports cannot tell the mutant from the design. The answer is the
held proof above. The table gives the checks on this commit, with the
mutant applied by ``sed`` to a copy of the RTL outside ``rtl/``. Two forms
were run: the sign-off's own (``tile_done`` not raised in the held branch)
and a stronger one with the whole held branch removed.

=================================================  =============  =============  =============
Check                                              Design         Mutant         Branch
                                                                                 removed
=================================================  =============  =============  =============
Testbench, eleven runs (``tests/run_bench.sh``)    11 of 11 pass  11 of 11 pass  11 of 11 pass
Former unit testbench, eight lanes, stalls         pass           fails          hangs
Former unit testbench, other modes and four lanes  pass           pass           pass
Held proof, lanes4 and lanes8                      proved         proved         proved
=================================================  =============  =============  =============

With the branch removed, the held beat never leaves the skid buffer, and the
unit testbench stops at its 200,000-cycle limit with 1,826 rows left.

The eleven runs took 4.5 s together, 35 s with the Verilator build, and
the sign-off's bench group passed 15 of 15 items in 74 s. Both figures
are unchanged, since the testbench is.

The sign-off's mutants group ran twice on this commit and both times
reported the mutant as equivalent rather than as a survivor. Its own proof
of the mutant's cone finished in 10.8 s and 11.0 s against a CPU limit of
18 s:

.. code-block:: text

   Property proved.  Time =    10.84 sec
   108,control,equivalent,,"rtl/fbc_tile_former.sv:433: u_tile_former.held_load ...

The runs behind the records "R Skid Buffer Enable off m_ref_rvalid" and
"Acknowledge Mutant of the APB Bridge" had the same tile former, left that
proof's log empty and counted a survivor. The verdict therefore depends on
how fast the proof runs on a loaded machine. This commit's runs were held
to three cores and took 397 s and 310 s. The table compares the draws.

======================  ====================  ====================
Mutant draw             Earlier runs          This commit, twice
======================  ====================  ====================
All modules             29 of 30              29 of 30
Control logic           18 of 20              19 of 20
Mutant 108              survivor              equivalent
======================  ====================  ====================

The remaining survivors are those of the earlier runs: bit 2 of
``rs_delta_sum`` inverted in the mode select and the acknowledge load
condition of the APB bridge.

Weakness
========

The held path (``beat_held_q``, ``held_load``, the ``head_data`` leg of the
row register's load select and the held term of ``tready``) never acts in
the block at either lane count. Only the unit testbench at eight lanes,
whose sink is free, exercises it. It stays in the RTL, and it is listed
here rather than removed, because removing it is a design change.

Not checked
===========

* The held proof covers the former and the residual unit with free
  neighbours. It was not run on the whole block, and the lanes8 task is
  not the configuration that the sign-off checks.
* The coverage and gate-level groups of the sign-off were not run.
* Whether the sign-off's own proof finishes under a heavier load than that
  of these two runs was not tested.
* The unit tests of the other units (``make unit-tests``) were not run. The
  port unit tests (``make -C tests/unit/ports test``) pass.
