.. ===========================================================================
.. placement_reset_bypass.rst  Run 2, reset bypass timed in the flow
.. ===========================================================================

===================================
Run 2: Reset Bypass in the Flow SDC
===================================

The first placement of the whole design reported a worst setup slack of
-3.8 ns, all of it on three paths:

::

  Startpoint: presetn (input port clocked by pclk)
  Endpoint: irq (output port clocked by pclk)
                              -3802.6   slack (VIOLATED)

The flow's constraints leave ``test_mode`` free so that shift paths get hold
repair. ``test_mode`` selects the raw reset port as the port gate of each
reset synchronizer, so the flow timed ``presetn`` through that mux straight
to ``irq``, ``apb_pready`` and ``apb_pslverr`` with both port budgets. No
mode has that path: functional mode holds ``test_mode`` at 0, and in shift
mode the reset is static.

The flow constraints now bound ``scan_en``, ``test_mode`` and the reset ports
as asynchronous inputs with ``set_max_delay``, each with its reason, while the
sign-off modes keep their case analysis. The next placement (run 3) had no
such path.
