.. ===========================================================================
.. port_reference_probe.rst  The ECO's hold estimate against sign-off's
.. ===========================================================================

===============================================================
Port Budget Reference: the ECO's Hold Estimate Against Sign-Off
===============================================================

1. Question
===========

Release 1.1 and 1.2 meet hold in shift mode at FF by a thin margin on the
input path from ``scan_in[13]`` into ``u_ref_fetch.beat_data[191]/SI``
(2.1 ps in release 1.2). The timing ECO (``flow/eco.tcl``) read the same
path at least 8.4 ps better, and the cause had not been traced.

2. Probe
========

The block constraints set each port budget against a reference register
that ``at_mean_arrival`` (from the sign-off's SDC helper) picks when the
constraints are read: the register whose clock arrival is nearest the mean.
The pick therefore depends on the parasitics loaded at that moment.
``scripts/probe_port_reference.tcl`` loads one routed block with the
constraints and the SPEF in either order and reports the hold path into one
pin with its reference register. It was run on run 15's release 1.2
database, in a clean clone of commit 8dfff90 whose build folder was run
15's, with the sign-off's own inputs (``build/signoff_run16``: its database
copy, its FF, TT and SS SPEF and its Liberty copies) and ``fbc_shift.sdc``
then ``fbc.sdc``, and with the flow's inputs as ``flow/eco.tcl`` loads them
(the three corners in one session, the flow's SPEF and ``fbc.sdc`` alone).

3. Results
==========

=============================  ==========  ============  =========  ============================================
Inputs                         Corners     Order         Slack      Reference register
=============================  ==========  ============  =========  ============================================
sign-off's, shift mode         FF          SPEF first    +2.10 ps   ``u_tile_former._10675_``
sign-off's, shift mode         FF          SDC first     +10.54 ps  ``u_ref_fetch.m_ref_araddr[12]``
sign-off's, shift mode         TT          SPEF first    +10.57 ps  ``u_tile_former.strip_row_q[103]``
sign-off's, shift mode         TT          SDC first     +19.75 ps  ``u_ref_fetch.m_ref_araddr[12]``
sign-off's, shift mode         SS          SPEF first    +27.18 ps  ``u_ref_decoder.build_tile[322]``
sign-off's, shift mode         SS          SDC first     +35.88 ps  ``u_ref_fetch.m_ref_araddr[12]``
flow's, as the ECO loads them  SS, TT, FF  SDC first     +12.54 ps  ``u_ref_fetch.m_ref_araddr[12]``
flow's, as the ECO loads them  SS, TT, FF  SPEF first    +3.76 ps   ``u_ref_fetch.beat_data[174]``
flow's, FF alone               FF          SPEF first    +4.10 ps   ``u_tile_former._10675_``
=============================  ==========  ============  =========  ============================================

With the SPEF read first, the probe gives the sign-off's figure to the
hundredth of a picosecond (+2.10 ps against 2.097 ps). With the constraints
read first, no parasitics are loaded when the reference is picked, and it
falls on ``u_ref_fetch.m_ref_araddr[12]``, whose clock arrives 8.4 ps later
at FF than that of the register picked on extracted parasitics. Every
input path of core_clk then reads 8.4 ps better at FF (9.2 ps at TT and
8.7 ps at SS on this path), which is the gap that was not traced.

``flow/eco.tcl`` reads ``constraints/fbc.sdc`` right after the database and
the SPEF later, so the ECO repairs hold against the first reference. With
all three corners loaded, the pick moves again, to
``u_ref_fetch.beat_data[174]`` (0.3 ps at FF on this path), since the mean
arrival is then not that of the FF corner alone.

4. Consequence
==============

The ECO of release 1.1, which release 1.2 repeats, read hold on core_clk
input paths with the reference picked before parasitics, and so left the
``scan_in[13]`` path at +2.1 ps where it aimed at its own margin. Reading the
SPEF before the constraints, and picking the reference one corner at a
time as the sign-off does, would align the ECO's port budgets with the
sign-off's. ``flow/eco.tcl`` is release 1.1's frozen script, and a change
to it rebuilds release 1.1, so the fix waits for a release that may change
it. The flow's earlier stages read the constraints before any extraction
too; on estimated parasitics their pick was not examined.

The hand-off SDC (``make views``) is written by ``flow/views.tcl``, which
also reads the constraints before the SPEF, so its ``-reference_pin`` names
the register picked without parasitics. Whether the Liberty views, which
the same script writes after reading the constraints, depend on that pick
was not examined.
