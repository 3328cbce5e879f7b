.. ===========================================================================
.. synth_repeat.rst  Synthesis that repeats exactly
.. ===========================================================================

============================
Synthesis That Repeats
============================

Cause
=====

A rebuild of run 7 from a clean build folder gave a gate netlist with
another hash than run 7's, though the RTL, the scripts and the kit were
the same (the stage keys matched). Five syntheses with run 7's synthesis
script and RTL, in different folders and at different times, gave five
netlists:

==============================  ==========  ===========================
Synthesis                       Cells       Netlist SHA-256 (first 8)
==============================  ==========  ===========================
Run 7 (build/fbc)               64,046      825feeae
Rebuild (another build folder)  64,046      87159133
CI on a clean clone             64,046      652f06ae
Probe 1                         64,046      5e2c1be9
Probe 2                         64,046      ad31eeff
==============================  ==========  ===========================

The counts of every cell type were the same in each netlist that was
compared (run 7, the rebuild and CI). Only the enumerated names (``_3923_``
and the like) and so the order of the netlist differed, and that order
steers placement. The design written as RTLIL was the same in two runs after
the front end, after generic synthesis and after ABC. Since RTLIL is written
sorted by name, the order of objects inside a module and the interned names
are what changed. Two fresh Yosys sessions that read the same RTLIL and
ran the rest of the script wrote the same netlist.

Fix
===

Synthesis now runs in two Yosys sessions. ``flow/synth.tcl`` maps the design
through ABC and writes ``1_mapped.il``. ``flow/synth_netlist.tcl`` reads that
file in a fresh session and writes the netlist. A first attempt read the
RTLIL back inside the same session, after ``design -reset``, and the
netlist still differed from run to run (commit 0b72173).

Result
======

Three syntheses of commit 15ef309 gave the same netlist, with 64,046 cells
and SHA-256 beginning ea01bfbc: ``make`` in the main build folder, a probe
in another folder, and the CI run on a clean clone. The netlist step alone,
run twice on the same ``1_mapped.il`` from folders whose paths differ in
length, also gave ea01bfbc.

Run 7's netlist cannot be rebuilt, so the signed-off layout of run 7 is not
what the committed flow gives. Run 10 is the flow of commit 15ef309 from
synthesis on.
