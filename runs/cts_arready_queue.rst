.. ===========================================================================
.. cts_arready_queue.rst  Run 5, clock tree and the AR queue
.. ===========================================================================

==============================
Run 5: Clock Tree and AR Queue
==============================

The clock tree of run 4's placement gave -71.7 ps of setup slack at SS and
-52.1 ps of hold at FF, on 78,148 cells. The worst setup paths again began
at ``m_ref_arready`` and ended in registers that a burst issue enables
(``header_strip_q``, ``header_word_q``):

::

   410.0 1001.5 ^ input external delay
    ...          u_ref_fetch (AO21, AND4, NAND2, OR5, OR5, OR3, XOR2, AND2)
  1378.2         u_ref_fetch.header_strip_q[9]/D
   -71.7  slack (VIOLATED)

Two causes add up. The issue decision contained ``arready`` (a burst could
issue in the cycle the output register emptied), so every counter stepped by
an issue carried it. And the capture register's clock arrived 143 ps ahead
of the mean arrival that the input budget counts from. The second is a
clock-tree matter. The first was removed in the RTL: bursts now issue into
the spare entry of a two-entry AR queue, and ``arready`` only moves that
entry into the output register, a two-input select. The issue logic then
depends on the fetcher's own flops alone.

The hold misses at FF (-52.1 ps) were left to the repair after the tree and
after global routing, where the scan paths between neighbouring flops take
hold buffers.

The testbench and the fetcher's unit bench pass unchanged with the queue.
The flow was rerun from synthesis (run 6).
