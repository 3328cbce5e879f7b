.. ===========================================================================
.. bridge_bench_eco.rst  Bridge bench runs for the release 1.2 ECO
.. ===========================================================================

========================================
APB Bridge Bench for the Release 1.2 ECO
========================================

1. Bench
========

The bridge bench (``tests/unit/control/bridge_tb.sv``) drives the APB bridge
through the block's own reset synchronizers from two asynchronous reset
inputs. One APB4 master makes one access at a time, and a file of eight
registers answers the register strobes, with the byte strobes applied. Each
access carries its sequence number in ``pwdata``, reads included, so every
cycle with ``reg_req`` names the access that it performs. Every flop starts
from a random value (``--x-initial unique``). The ``bridge`` target uses
the two-stage synchronizer of the RTL, and ``bridge_jitter`` uses the model
whose first stage may resolve a changing input one cycle late.

A run has three parts.

#. Power-up with both resets asserted from time zero. Odd seeds release
   the core reset first, after 4 to 12 core_clk edges and often before the
   APB domain has been reset at all. Even seeds release the APB reset
   first.
#. Directed cases: an access in the first cycle after a long and after a
   four-edge core reset, in the first cycle after an APB reset, accesses
   while the core is held in reset, core resets of 4 to 40 edges in a
   pending read or write, APB resets in an access after an odd and an even
   number of accesses, APB resets with no access, core resets in the
   resync after an APB reset, and the interrupt through an APB reset.
#. Reset bursts in traffic, 10,000 accesses. Two independent drivers give
   bursts of one to four pulses of each reset input, asserted and released
   at random picoseconds, each held for at least four edges of its own
   clock. Half the gaps in a burst are up to three cycles of the domain's
   clock and the rest up to 1.5 pclk cycles. A quarter of the core bursts
   are trains of four-edge pulses one to two core_clk cycles apart. The
   master starts an access in the first cycle after either domain leaves
   reset, and otherwise after zero to three idle cycles. It abandons an
   access when it sees ``presetn`` low.

The ratio is chosen by the plusargs ``+core_ps`` and ``+pclk_ps``, and the
Makefile runs every seed of ``SEEDS`` at every ratio of ``RATIOS``. The
table gives the ratios and the bounds applied at each.

=========  ======  ===============================================================
core_clk   pclk    Bounds
=========  ======  ===============================================================
909 ps     10 ns   access within 8 pclk cycles, resync within 12 pclk cycles
16 ns      10 ns   resync within 12 pclk plus 24 core_clk cycles (bench limit)
40 ns      10 ns   resync within 12 pclk plus 24 core_clk cycles (bench limit)
909 ps     50 ns   access within 8 pclk cycles, resync within 12 pclk cycles
=========  ======  ===============================================================

The Rudderfish-FBC Ports and Registers document gives both bounds for the
rated core_clk (sections 6.1 and 9.2). It names pclk as 10 ns and neither
allows nor excludes a slower one. With pclk at 50 ns the bounds, which are
counted in pclk cycles, are easier to meet, so they are applied there too.
For a slower core_clk no bound is given, and the bench uses its own limit.

2. Checks
=========

The checks follow sections 6.1, 6.2, 9.1 to 9.4 and 7 of the Ports and
Registers document. A perform is a core_clk edge at which ``reg_req`` is
high while the core is out of reset. The table lists the checks of every
access and perform.

=================================  ==============================================================
Check                              Fails when
=================================  ==============================================================
no master                          a perform carries a ``pwdata`` that no access carried
before setup                       an access is performed before its setup phase
after completion                   an access is performed after its ``pready``
performed again                    an access is performed twice
across a core reset                an access is performed after a core reset that began while
                                   it was open, or it was set up while the core was in reset
wrong fields                       a perform has another ``pwrite``, address bits 11:2, or
                                   (for a write) other byte strobes than its access
okay not once                      an access completes without ``pslverr`` and was not
                                   performed exactly once
read data                          a read completes without ``pslverr`` and ``prdata`` is not
                                   the register value at its perform
error data                         an access completes with ``pslverr`` and ``prdata`` is not 0
error performed                    an access completes with ``pslverr`` after a perform that
                                   no core reset followed
error outside reset                an access completes with ``pslverr`` although the core left
                                   reset more than the resync bound before its setup phase,
                                   and no APB reset met the core reset
error wait states                  an access set up in a core reset gets wait states before
                                   its error reply
access time                        an access takes more than 8 pclk cycles with no reset of
                                   either domain within 12 pclk cycles of it (909 ps only)
no reply                           no ``pready`` within 40 pclk plus 40 core_clk cycles
ports in reset                     ``pready``, ``pslverr`` or ``irq`` is high from the fourth
                                   pclk edge of an APB reset until the domain leaves it
=================================  ==============================================================

The directed cases add their own checks: the first access after an APB
reset completes normally, an APB reset alone makes no core access, an
access in the first cycle after a long core reset gets its error without a
wait state, and ``irq`` rises, falls and returns within 3 pclk cycles.

Both targets also bind ``realign_check.sv`` into the bridge. It reads the
bridge's own state, and follows section 3.3.1 of the specification: an
access is pending only while the core has echoed the last align toggle, so
the align toggle changes at the edge at which a pending access ends with
``pslverr``. It counts those endings between pclk edges, and the bench
fails a run in which one came without the toggle or none came at all. It
names release 1.2's signals, so ``bridge_release`` builds without it. The
same module is an assertion in the crossing proofs.

Two allowances are the bench's own. The core logic resets one core_clk
edge after ``core_rst_n`` falls and the pclk side sees that through a
synchronizer, so the error reply without wait states is required only from
one core_clk cycle and 4 pclk cycles after the core domain enters reset. An
APB reset that meets a core reset, or begins within the resync bound after
one, falls under section 9.4, and its error replies are allowed until the
bound after the APB domain leaves reset.

At the end of a run the bench prints how often each case class was reached
and fails on a class that was never reached. The Makefile fails a ratio at
which no seed passed with each power-up order.

3. Cases reached
================

Every run of both bridges that reached its end reached every case class.
The table gives the counts of seed 1 of ``bridge_jitter`` on the ECO
bridge at each ratio (core_clk over pclk, in ns). Seed 1 releases the core
reset first. The access time applies only at the 909 ps core_clk. The last
row, from the realignment check, came from the run with that check
(eco-integrate commit 8fd7895), whose other counts equal the rows above.

==============================================   ======  ======  ======  ======
Case class                                       0.909   16      40      0.909
                                                 / 10    / 10    / 10    / 50
==============================================   ======  ======  ======  ======
core resets                                       5,216   2,601   1,489   5,383
APB resets                                        2,699   2,399   2,091   2,683
core resets under a pclk cycle apart              2,800     441     209   2,897
trains of four-edge core resets                     516     244     139     488
APB resets under a pclk cycle apart                 824     696     616     771
core first, core released first                     161     411     349     101
core first, APB released first                       39     541     923      29
APB first, core released first                    1,305     193      68   1,378
APB first, APB released first                       154     455     331     100
core resets in an open access                     2,255     816     486   2,400
accesses abandoned in an APB reset                  905     774     588     946
accesses in the first cycle after a core reset      798   1,272     626     755
accesses in the first cycle after an APB reset    1,154   1,041     898   1,187
reads replied OKAY                                3,149     810     222   3,280
writes replied OKAY                               3,174     749     170   3,206
error replies                                     3,393   8,377   9,900   3,191
error replies without a wait state                2,515   7,702   9,380   2,360
performed, then reset, error reply                   95     104      95     135
abandoned accesses performed                        168     193     140     177
accesses                                         10,621  10,710  10,880  10,623
accesses held to the access time                  3,762                   3,931
longest of those, pclk cycles                         8                       7
latest error after a core reset, pclk cycles         11      34      43      11
pending accesses ended with pslverr                 872     652     501     828
==============================================   ======  ======  ======  ======

4. Results
==========

Both benches ran seeds 1 to 8 at every ratio on each bridge. The ECO
bridge was run with ``make -C tests/unit/control bridge bridge_jitter``,
and release 1.1's bridge, taken from the release commit, with ``make -C
tests/unit/control bridge_release``. A seed takes 1 to 4 s. The table gives
``pass`` or the number of failed checks of each run. With the realignment
check (eco-integrate commit 8fd7895) the ECO bridge passed all 64 runs
again, in 1 min 51 s for both targets; the bridge with mutant 28 failed
every run of both targets on seeds 1 and 2 (run 14 record, section 6).

=======  ========  ============  ====  ====  ====  ====  ====  ====  ====  ====
Bridge   Bench     core / pclk   1     2     3     4     5     6     7     8
=======  ========  ============  ====  ====  ====  ====  ====  ====  ====  ====
ECO      bridge    0.909 / 10    pass  pass  pass  pass  pass  pass  pass  pass
ECO      bridge    16 / 10       pass  pass  pass  pass  pass  pass  pass  pass
ECO      bridge    40 / 10       pass  pass  pass  pass  pass  pass  pass  pass
ECO      bridge    0.909 / 50    pass  pass  pass  pass  pass  pass  pass  pass
ECO      jitter    0.909 / 10    pass  pass  pass  pass  pass  pass  pass  pass
ECO      jitter    16 / 10       pass  pass  pass  pass  pass  pass  pass  pass
ECO      jitter    40 / 10       pass  pass  pass  pass  pass  pass  pass  pass
ECO      jitter    0.909 / 50    pass  pass  pass  pass  pass  pass  pass  pass
1.1      bridge    0.909 / 10    pass  pass  pass  pass  pass  pass  pass  pass
1.1      bridge    16 / 10       pass  2     pass  pass  1     2     pass  pass
1.1      bridge    40 / 10       pass  pass  pass  pass  pass  pass  2     pass
1.1      bridge    0.909 / 50    pass  pass  pass  pass  pass  pass  pass  pass
1.1      jitter    0.909 / 10    57    57    73    71    75    60    57    67
1.1      jitter    16 / 10       5     1     7     1     2     4     2     5
1.1      jitter    40 / 10       2     pass  pass  pass  pass  pass  pass  pass
1.1      jitter    0.909 / 50    117   138   127   135   120   121   131   146
=======  ========  ============  ====  ====  ====  ====  ====  ====  ====  ====

4.1 Release 1.1
---------------

With synchronizers that resolve in two cycles, release 1.1 passes at the
rated clocks and with pclk at 50 ns. At the slow cores it performs an
access twice, performs one after its reply, or performs one after a core
reset that began while it was open, which the acknowledge mutant record
also found from a core_clk of 16 ns. The first lines of the failing runs
are these.

.. code-block:: text

   bridge 16/10 seed 2   ERROR 174345075: access 2376 error reply 631073 ps after the core left reset
   bridge 16/10 seed 5   ERROR 767816001: access 9490 performed after a core reset that began while it was open (setup at 767561040 ps)
   bridge 16/10 seed 6   ERROR 683976001: access 8556 performed after it completed
   bridge 16/10 seed 6   ERROR 683976001: access 8556 performed again
   bridge 40/10 seed 7   ERROR 576260001: access 7889 performed again

With the late model, every run at the 909 ps core_clk fails on the resync
bound of section 9.2. An access set up up to 17 pclk cycles after a core
reset alone ends (170.6 ns at pclk 10 ns, 875.3 ns at pclk 50 ns) still
gets ``pslverr``, because each crossing of the resync handshake may take a
cycle more. The slow cores fail as with the plain synchronizers.

.. code-block:: text

   jitter 0.909/10 seed 1   ERROR 675531: access 17 error reply 124220 ps after the core left reset
   jitter 0.909/50 seed 1   ERROR 3275531: access 17 error reply 644424 ps after the core left reset

The two late-synchronizer traces of the APB Bridge with a Late
Synchronizer Stage record, an access that no APB access asks for and a
write performed and answered with ``pslverr``, were not reproduced. Besides
the eight seeds, seeds 9 to 240 of ``bridge_jitter`` at the rated clocks
gave only the resync bound failure, 40 of them before the trains of
four-edge core resets were added.

Release 1.1 also passed in the order in which the core reset is released
first, although that order breaks the power-up rule of the Rudderfish-FBC
Integration Notes, section 3.

4.2 ECO bridge
--------------

Three versions of the ECO bridge were run with all 64 runs each. The table
gives the results.

==========  ==============  ===============================================
Commit      Runs passed     Failing checks (first run)
==========  ==============  ===============================================
248cb90     0 of 64         across a core reset (every ratio), error
                            outside reset (late model at 909 ps, plain at
                            16 ns), after completion (16 ns), no reply
                            (every ratio)
7a71152     0 of 64         across a core reset (every ratio), no reply
                            (16 ns)
e83e618     64 of 64
==========  ==============  ===============================================

The across-a-core-reset failures of the first two versions had one cause.
After an APB reset the pclk side realigned with the core while holding the
open access, and a core reset during the realignment did not end it. The
access then waited through the core reset and was performed after it,
against section 9.2, which answers every access in a core reset with
``pslverr`` and no wait state. A long core reset at 16 ns gave the no-reply
failures. Most of these accesses were still open when performed, and the
rest had been abandoned in a further APB reset. The first lines of seed 1
with plain synchronizers on 7a71152 are these.

.. code-block:: text

   0.909/10  ERROR 121568297: access 1227 performed after a core reset that began while it was open (setup at 121485530 ps)
   16/10     ERROR 79608001: access 728 performed after a core reset that began while it was open (setup at 79395530 ps)

On 248cb90 an earlier form of the bench, without the trains, showed two
more faults. With the late model the Gray-coded core state could be read as
its reset code when its two bits changed one core_clk cycle apart within
one pclk cycle. That restarted the alignment and took the resync past 12
pclk cycles (seed 1, access 11 at 615531 ps, 134213 ps after the core left
reset). At 16 ns an APB reset during the release of the alignment let the
core perform an access that the pclk side had already answered with
``pslverr`` (seed 1, 216760001 ps). Commit 7a71152 replaced the Gray-coded
state with an align toggle and a live flag, and e83e618 gives error replies
while a realignment sees the core in reset.

4.3 Coverage
------------

``make -C tests/unit/control bridge_coverage`` runs both benches at every
ratio with line coverage and merges the points. Over seeds 1 to 8 the ECO
bridge (e83e618) reaches 105 of 105 lines and 30 of 30 branches.

5. Checks seen failing
======================

Every check was seen to fail. Besides the failures above, nine copies of
release 1.1's bridge, each with one line changed outside the repository,
were run with the bench before the trains were added, by ``make -C tests/unit/control bridge SEEDS=1
RATIOS=909:10000 BRIDGE_RTL=<copy>``. The table gives the change and the
checks that failed.

=================================================  ==========================================
Change                                             Checks that failed
=================================================  ==========================================
``reg_addr`` bit 2 inverted                        wrong fields (5,658)
``reg_strb`` inverted                              wrong fields (2,786)
``reg_wdata`` bit 31 inverted                      no master (5,658), okay not once (4,984)
``prdata`` bit 0 inverted                          read data (2,522)
error replies with ``prdata`` 1                    error data (4,896)
error replies only in the access phase             error wait states (271), directed
                                                   checks, case never reached
``pslverr`` on answered accesses to 0x800 and up   error performed (2,287), error outside
                                                   reset (1,873), error data (231)
``irq`` not closed by the APB reset                ports in reset (8), directed irq check
core starts an access once in 32 cycles            access time (248)
=================================================  ==========================================

The four-state run with 200 accesses failed on a class never reached, and
``make bridge SEEDS=1`` on release 1.1 failed because no seed released the
APB reset first.

6. Unit tests
=============

Each unit's ``test`` target was run on the ECO bridge (e83e618). The times
are from a clean build directory, except for the control targets, whose
binaries were built before.

==========  ======================  ======  ======
Unit        Target                  Result  Time
==========  ======================  ======  ======
codepath    test                    pass    29 s
ports       test                    pass    39 s
refpath     test                    pass    69 s
control     lint                    pass    1 s
control     bridge                  pass    about 1 min
control     bridge_jitter           pass    about 1 min
control     regs                    pass    17 s
control     four_state              fail    2 s
control     resync_proof            fail    3 s
==========  ======================  ======  ======

The ports Makefile fails in a clean checkout with ``Can't write file``,
because Verilator does not create the build directory's parent. It passed
once ``build/ports`` was made by hand.

The four-state run fails on the ECO bridge. In Icarus the request and align
toggles, which have no reset, stay unknown, so the bridge never aligns and
every access gets ``pslverr``. With the bench of release 1.1 the same run
hangs on the first access. The resync proof fails in its rated and
fast_core tasks at steps 62 and 65, because its check names signals of
release 1.1's bridge. The crossing proofs were not run.

7. Not checked
==============

* The two late-synchronizer traces of release 1.1 were not reproduced in
  simulation, so the bench's power to find such sequences is not known.
* The reset synchronizers have no late stage. Clock stops, clock gating
  and pclk drift are not modelled, and each run keeps its pclk phase.
* The register model is a plain file of eight registers, not the block's
  register file, so W1C and read side effects are not exercised.
* Reads are named by their ``pwdata``, which the bridge carries to
  ``reg_wdata``. The specification does not require that for reads.
* The master starts an access only once the APB domain has left reset, never
  between ``presetn`` rising and the domain leaving reset.
* No bound is checked for the resync after an APB reset, which the
  specification does not give, and the slow-core resync limit is the
  bench's own.
* The check across a core reset is also applied to accesses abandoned in an
  APB reset, for which section 9.3 says only that a write is performed once
  or not at all.
