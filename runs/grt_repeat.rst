.. ===========================================================================
.. grt_repeat.rst  Repeatability of the global-route stage
.. ===========================================================================

===================================
Repeatability of the Global Route
===================================

1. Question
===========

The two starts of run 10 read -9.2 and -7.8 ps of setup after the global
route stage, with 83,736 and 83,732 cells, from the same clock tree
figures. The stage was therefore suspected of not repeating. The two starts
ran on two machines, and the first one's databases were lost with its
machine, so the difference could not be traced to a command.

2. Method
=========

Run 12's clock tree database (``5_cts.odb``, commit f07ec16) was copied
into two scratch folders, and the global-route stage of flow/route.tcl ran
in each on 8 threads, at the same time as run 12's own stage. The copies
were instrumented after each command with the instance and net counts, an
MD5 of every instance's name, master, location and orientation, and the
worst setup and hold slack. After the stage, ``make dump-database`` wrote
the placement, the connectivity and the route guides of each of the three
``5_grt.odb`` as text (scripts/dump_database.tcl).

3. Results
==========

Both copies gave the same figures after every command. The table lists
them (slack in ps, setup at SS, hold at FF, on the stage's estimate at that
point).

==================  ==========  ===========  ==========  ==========
After               Instances   Placement    Setup       Hold
==================  ==========  ===========  ==========  ==========
load                73,902      39cde341     -25.9       -121.3
pin_access          73,902      39cde341     -25.9       -121.3
global_route        73,902      39cde341     -40.9       -6.6
repair_design       73,929      7b3039f9     -40.9       -6.6
incremental route   73,929      d99064b3     -40.9       -6.6
repair_timing       73,964      3de906f0     +21.4       -6.6
repair_hold         74,837      b3974fa2     +8.7        +10.0
final route         74,837      0aa6a293     +4.1        +10.0
==================  ==========  ===========  ==========  ==========

The first route's guides had the same MD5 in both copies (85e84723). The
dumps of the three finished databases were equal.

.. code-block:: text

   cc91367cf57ec92647873cc71b0f9b49  build/dump/grt_a.place
   f7f5473faf87df0432bc34612819450c  build/dump/grt_a.nets
   cc91367cf57ec92647873cc71b0f9b49  build/dump/grt_b.place
   f7f5473faf87df0432bc34612819450c  build/dump/grt_b.nets
   cc91367cf57ec92647873cc71b0f9b49  build/dump/grt_run12.place
   f7f5473faf87df0432bc34612819450c  build/dump/grt_run12.nets

The ``.odb`` files themselves differ from one another, because they hold
data of the OpenROAD process that wrote them beside the design. Run 11,
built before run 12 on another machine, gave the same stage summary as
run 12 (69,893 cells, setup +4.1 ps, TNS 0, hold +10.0 ps, no congested
gcells).

4. Conclusion
=============

The global-route stage of the committed flow repeats exactly on 8 threads,
within one machine and, by its summary, across two machines. The
difference between run 10's two starts was not reproduced. Run 10's flow
is not the committed one (it had a 20 ps hold margin and no scan
stitching by clock net), and it was not rebuilt here, so its cause stays
unknown.
