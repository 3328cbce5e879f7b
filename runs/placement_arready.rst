.. ===========================================================================
.. placement_arready.rst  Runs 3 and 4, arready into an incrementer
.. ===========================================================================

==================================
Runs 3 and 4: arready Fan-out Path
==================================

Run 3 placed the whole design at -115.5 ps. Every failing path started at
``m_ref_arready``, which arrives 410 ps into the cycle:

::

  410.0  410.0 ^ input external delay
   14.9  424.9 ^ m_ref_arready (in)
   ...    ...    u_ref_fetch (AOI21, OR4, OR4, AO21, OR3, OR5, OR5, OR5, OR4, OR2, OR3, XOR2)
  968.7          u_ref_fetch.header_address_q[26]/D
  -115.5  slack (VIOLATED)

The fetcher's RTL only selected between the held address and its next value
on an issue, but synthesis maps each unit as a whole and takes every unit
input as arriving at time zero, so it folded the issue enable into the
20-bit carry chain of the 4 KB page step. The page step is now a register
computed a cycle ahead (a burst only issues when ``fresh_q`` shows the
address did not move in the cycle before), and the issue selects it.

=====  =========  =========
Run    WNS (ps)   TNS (ps)
=====  =========  =========
3      -115.5     -1,754.4
4      +1.1       0.0
=====  =========  =========

The same fold reappeared after the clock tree on other registers that the
issue enables (run 5).
