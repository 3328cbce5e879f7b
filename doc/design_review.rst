.. ===========================================================================
.. design_review.rst  Design review findings and their coverage
.. ===========================================================================

==================================
Rudderfish-FBC Design Review
==================================

1. Scope
========

The architecture plan was checked against the requirements before design
work by working concrete cases through it and recomputing its budgets: area
and pin counts against the floorplan, timing across boundaries and corners,
the clock and power plans, and the design's own hazards. Each finding below
comes with a failing case. Findings 1 to 22 are from that review, and
findings 23 to 28 from a second reading of the plan. Findings 29 to 33 are
from the review of the plan for release 1.2, the ECO that redesigns the APB
bridge's crossing, and rows 34 to 37 give the four weaknesses of release
1.1's bridge that the ECO addresses. Findings 40 to 43 are defects of
release 1.2's RTL found at the block's ports, which release 1.3 repairs in a
new layout, and finding 44 comes from run 16's sign-off. Findings 45 to 47
are defects of release 1.3's RTL found at the block's ports, which release
1.4 repairs in a new layout. Finding 48 compares release 1.4's stream
handshake with the Rudderfish-FBC Ports and Registers. For each, the Fix
column says how the specification, the ECO or the repair handles it.

2. Findings
===========

The table gives each failing case, its severity, the fix or the reason for
none, and the testbench run (by its plusarg) or flow check that covers it.
Sections named in the Fix column are those of the Rudderfish-FBC
Specification. A serious finding breaks a requirement or the function, and
a minor one breaks a figure or a margin of the plan.

+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| No. | Case                                       | Severity | Fix                                        | Covered by                     |
+=====+============================================+==========+============================================+================================+
| 1   | One camera, key frame K then delta frame D | serious  | K writes its bases, size and a zero strip  | +test=key_chain: K then D at   |
|     | back to back. The camera table took K's    |          | count into its camera entry at its own     | several heights, one strip     |
|     | bases only after K's last header response, |          | tuser. D latches the entry at its tuser    | included, and K, D, D of one   |
|     | so D was coded against the older key frame |          | and reads the headers of strip s only once | camera                         |
|     | and its bases changed mid-frame.           |          | the count exceeds s (section 5.2).         |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 2   | The plan coded three width codes per pixel | serious  | Four subblocks of 16 samples per tile (two | Model self-test; every bench   |
|     | subblock. The requirement codes each 4x4   |          | Y, one U, one V), one width code each, 16  | run compares the memory image  |
|     | subblock at one width with one 4-bit code. |          | to 592 bits per coded tile (sections 4.2   | with the model and decodes it; |
|     |                                            |          | to 4.4).                                   | +test=frames                   |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 3   | Line 3 with tvalid held high. The two-     | serious  | During line 3 tready follows the tile      | +test=latency with tvalid held |
|     | entry skid buffer refills after each pop,  |          | former's schedule, so no line-3 beat waits | high through line 3 and across |
|     | so each line-3 beat waits 2x32/LANES-1     |          | in the skid buffer (section 5.4).          | the line 2 to 3 boundary; RTL  |
|     | cycles and the latency is 17 cycles at 8   |          |                                            | latency assertion in every run |
|     | lanes and 26 at 4.                         |          |                                            |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 4   | LANES of 5, 6 or 7. An 8-pixel row takes 2 | serious  | LANES is 4 or 8 only (section 1).          | +test=workload:                |
|     | cycles, so a tile takes 9 to 11 cycles     |          |                                            | cycles_per_tile against 3 +    |
|     | against 7.57 to 9.4 required.              |          |                                            | 32/lanes, with lanes read from |
|     |                                            |          |                                            | FEATURE                        |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 5   | APB toggle handshake with request, seen    | serious  | A core-in-reset flag answers every access  | +test=resets: core reset alone |
|     | and acknowledge all 1. A core reset alone  |          | with pslverr. Both sides run a four-phase  | during an APB write and a      |
|     | clears seen and the held request replays   |          | resynchronization after either reset       | read, presetn alone mid-       |
|     | the last write. An access during a core    |          | (sections 3.2 and 3.3).                    | access, an access in the first |
|     | reset returns stale data. A presetn alone  |          |                                            | cycle after each reset         |
|     | toggles the request and makes a spurious   |          |                                            |                                |
|     | access.                                    |          |                                            |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 6   | Core reset while a unit's clock gate is    | serious  | Every gate enable includes the reset, and  | +test=resets in mid-traffic    |
|     | closed. With no clock edge the synchronous |          | a reset lasts at least four cycles of its  | with idle units, also on the   |
|     | reset never lands, so the armed descriptor |          | clock (sections 3.2 and 8.1).              | netlist                        |
|     | and irq survive and pointers disagree.     |          |                                            |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 7   | Reset asserted just after an edge. tready, | serious  | Valid and ready outputs are closed by the  | +test=resets: core reset at    |
|     | arready or awready still show 1, so the    |          | reset synchronizer one cycle before the    | random phases in mid-traffic,  |
|     | master counts a transfer that the block    |          | logic resets. The AXI slaves are reset     | and stop, idle, reset, restart |
|     | discards. Bursts outstanding at reset pair |          | with core_rst_n, or software sets STOP and |                                |
|     | a later W stream with an old AW, and stale |          | waits for IDLE first (section 3.2).        |                                |
|     | R beats fill the window.                   |          |                                            |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 8   | South-west region of 60 x 26 um held the   | serious  | Regions are sized from unit areas at 60 to | Global placement in CI; the    |
|     | decoder, register file and APB bridge,     |          | 65% density, the register file moved to    | placement report gives each    |
|     | about 2,560 um2 of cells in 1,560 um2.     |          | the south centre and the south-west region | unit's share of its region and |
|     |                                            |          | widened to 110 um.                         | the density by bin             |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 9   | Delta frame 2,048 pixels wide with         | serious  | Header rows are prefetched into a 32-word  | +test=workload at 400-cycle    |
|     | 400-cycle reads. The first payload returns |          | ring while the current strip is coded,     | read latency                   |
|     | at about 800 cycles, but tile 0 of line 3  |          | payload is read continuously across        | (cycles_per_tile);             |
|     | is needed at 768, so every strip is about  |          | strips, and the first strip's job starts   | +test=narrow                   |
|     | 40 cycles late.                            |          | from the armed descriptor (section 5.3).   |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 10  | A synthesized estimate of 49,000 cells     | serious  | LANES is chosen after the first synthesis  | Cell counts at synthesis and   |
|     | becomes about 58,000 placed after hold,    |          | so that the placed count comes nearest     | placement in the run table     |
|     | scan, port and clock buffers.              |          | 50,000.                                    |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 11  | AXI master outputs with a registered ready | serious  | arready, awready and wready advance their  | +test=axi_random: random ready |
|     | only. In cycle N wvalid and wready are 1,  |          | channel's output register in the same      | patterns on every channel,     |
|     | the output register does not advance, and  |          | cycle (section 2).                         | beats, bursts and wlast        |
|     | beat D0 is sent again.                     |          |                                            | counted                        |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 12  | Width 2,040 (255 tiles). Strip 1's         | minor    | Each strip's header row starts on a word   | +test=widths with widths 8,    |
|     | headers, packed densely, span 33 words     |          | and is ceil(T/8) words long (section 4.6). | 2,008 and 2,040; model self-   |
|     | against a 32-word buffer.                  |          |                                            | test                           |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 13  | A camera's key frame is 1920x1080 and its  | minor    | The camera table keeps the key frame's     | +test=key_chain: size change   |
|     | next frame a 2048x2048 delta, so reads run |          | size, and a size mismatch codes a key      | between a key and a delta      |
|     | past the reference.                        |          | frame with KEY_FALLBACK (section 5.2).     | frame                          |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 14  | 320-pixel frames. Two per-strip header     | minor    | One header ring in the staging buffer is   | +test=narrow with long write-  |
|     | buffers stall when write responses take    |          | shared by all strips (section 5.5).        | response latency               |
|     | more than about 350 cycles.                |          |                                            |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 15  | The staging load in line 3 with all-raw    | minor    | Figure corrected. The staging payload ring | +test=workload with all-raw    |
|     | tiles is 103%, not 88%.                    |          | absorbs the excess within a strip.         | frames                         |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 16  | Tier coordinates. Ten macros and six       | minor    | Coordinates corrected. The floorplan       | Floorplan check items          |
|     | channels need 254.2 um, not 254.           |          | script reads macro sizes by query.         | macros/keepout and             |
|     |                                            |          |                                            | macros/orientation             |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 17  | A 262 x 131 um core with equal margins     | minor    | The die is 2:1 and the core follows from   | Floorplan check item outline   |
|     | gives a die that is not 2:1.               |          | its margins.                               |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 18  | Frame K of camera A ends and frame F of    | serious  | Every tile carries its frame's context,    | +test=cameras: 2,048x4 and 8x4 |
|     | camera B starts in the next cycle. K's     |          | and the writer keeps two frame contexts    | frames of two cameras back to  |
|     | last tiles, headers and camera-table       |          | until each frame's last header response    | back, addresses and camera     |
|     | update would use F's bases, camera and key |          | (sections 5.1, 5.5 and 8.2).               | table checked                  |
|     | flag.                                      |          |                                            |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 19  | Bank pair 2 is written until line 2's last | serious  | Tile 0's row 2 comes from a register that  | +test=workload:                |
|     | beat, so tile 0 of line 3 reaches the      |          | holds line 2's first beat, so a strip      | cycles_per_tile                |
|     | lanes late and a strip takes 7T + 1        |          | takes 7T cycles.                           |                                |
|     | cycles.                                    |          |                                            |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 20  | The ingest latency ends at a staging       | serious  | LATENCY_MAX keeps the largest stall-free   | +test=workload:                |
|     | write, which the testbench cannot observe. |          | latency, read over APB, and an RTL         | ingest_latency_max;            |
|     |                                            |          | assertion bounds every tile at 16 cycles   | +test=latency; assertion in    |
|     |                                            |          | (section 7).                               | every run                      |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 21  | Tile k+1's rows 0 to 2 are formed while    | minor    | The residual store holds two tiles.        | +test=frames: back-to-back     |
|     | tile k is packed, so one residual store is |          |                                            | tiles in line 3 compared with  |
|     | overwritten.                               |          |                                            | the model                      |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 22  | The window port reaches 100% in the second | minor    | The decoder keeps priority and the         | +test=workload with an all-raw |
|     | half of line 3 with an all-raw reference.  |          | prefetch margin carries line 3. Header     | key frame; +test=axi_random    |
|     | The macro has no write mask, and write     |          | words are gathered in flip-flops. The 4 KB | checks burst boundaries        |
|     | bursts need the 4 KB rule too.             |          | rule and 32-byte bases apply to reads and  |                                |
|     |                                            |          | writes (sections 2 and 5.3).               |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 23  | A late write response of key frame K1      | serious  | Handled. The camera entry and each key     | +test=key_chain: K1 with       |
|     | raises the strip count after K2 of the     |          | frame's context carry a key tag. The count | delayed write responses, then  |
|     | same camera has started, and releases a    |          | rises only while the entry's tag is the    | K2 and a delta frame of the    |
|     | delta frame's reference reads early.       |          | frame's own, and reference headers are     | same camera                    |
|     |                                            |          | read only while the entry keeps the tag    |                                |
|     |                                            |          | seen at job start (section 5.2).           |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 24  | Asynchronous reset assertion made tready   | serious  | Handled. Assertion is synchronized in      | +test=resets: each reset alone |
|     | and pready fall mid-cycle into a running   |          | three stages, and the second stage closes  | at random phases in mid-       |
|     | master.                                    |          | the ports on an edge one cycle before the  | traffic                        |
|     |                                            |          | third resets the logic (section 3.2).      |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 25  | The reference window port is overloaded in | serious  | Handled in part. The decoder reads the     | +test=workload with an all-raw |
|     | the second half of line 3 when the         |          | window ahead of returning data, and a      | reference                      |
|     | reference is all raw.                      |          | burst is issued only when its window space |                                |
|     |                                            |          | is reserved (section 5.3). No bypass or    |                                |
|     |                                            |          | finer space request is specified, so the   |                                |
|     |                                            |          | prefetch margin must carry the rate, which |                                |
|     |                                            |          | the workload run measures.                 |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 26  | A core reset shorter than a pclk period is | serious  | Handled. A core-in-reset flag stays set    | +test=resets: a four-cycle     |
|     | invisible to the bridge, so a lost write   |          | until the pclk side has seen it, and a     | core reset during an APB write |
|     | reports OKAY.                              |          | pending access ends with pslverr (section  |                                |
|     |                                            |          | 3.3).                                      |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 27  | Loading a toggle from the other side       | serious  | Handled. A four-phase resynchronization    | +test=resets: presetn alone    |
|     | during presetn leaves a request            |          | runs after either reset, and the           | with an access pending, then   |
|     | circulating.                               |          | acknowledge toggle is not reset by the     | an access in the first cycle   |
|     |                                            |          | core reset (section 3.3).                  | after release                  |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 28  | Fetching headers only one strip ahead      | serious  | Handled. The header ring is shared by      | +test=narrow                   |
|     | misses the tile rate on narrow frames.     |          | strips and filled as many strips ahead as  |                                |
|     |                                            |          | it holds (section 5.3).                    |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 29  | Copying the bridge from the resynthesized  | serious  | Handled in the ECO. Each new register      | Run 14: 15 registers in        |
|     | netlist puts a new flop's clock pin on the |          | takes over the cell of a removed bridge    | removed cells, 0 clock pins    |
|     | clock port's net, at the root of a tree    |          | register of its own clock, with its place  | moved; sign-off clocks         |
|     | with 582 ps of insertion delay at SS, so   |          | and clock leaf, so no clock pin moves.     |                                |
|     | the flop runs about 0.5 ns early and its   |          | Clock leaves that only lose a sink are     |                                |
|     | paths into the register file need about    |          | rerouted with the default rule, which the  |                                |
|     | 0.5 ns of hold buffering.                  |          | release's ECO already gave every clock     |                                |
|     |                                            |          | net.                                       |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 30  | Synthesis gives plain flops. Stitching     | serious  | Handled in the ECO. New registers keep the | Run 14: floorplan check and    |
|     | them into one or two chains near the       |          | scan cells and chain positions of removed  | scan shift on the ECO          |
|     | bridge unbalances the core_clk chains (756 |          | ones. The core_clk chains are evened out   | database; crossings            |
|     | and 755) or ends a chain on a              |          | by moving chain borders along the          |                                |
|     | synchronizer's first stage.                |          | stitching order, and no chain ends on a    |                                |
|     |                                            |          | first stage.                               |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 31  | The four-state reset check randomizes only | minor    | Handled. The ECO has its own copy of the   | Both checks in make signoff;   |
|     | the old bridge's toggle flops, matches     |          | check with the new bridge's unreset flops, | each failed once on a planted  |
|     | plain flops and hard-codes the power-up    |          | scan flops matched and the power-up rule   | input                          |
|     | rule.                                      |          | as an option. Release 1.1's script is      |                                |
|     |                                            |          | unchanged.                                 |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 32  | The dead-gate sweep removes repair and     | minor    | Handled. The except list is generated from | Run 14: sign-off frozen check  |
|     | hold buffers on the bridge's nets outside  |          | the ECO's report of removed and moved      | of the ECO configuration       |
|     | the bridge, so an except list of the       |          | cells, each with its reason.               |                                |
|     | bridge alone fails the frozen placement    |          |                                            |                                |
|     | item.                                      |          |                                            |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 33  | Proofs with late synchronizers, any ratio, | minor    | Handled. The proofs are a make target with | Crossing proof record; the     |
|     | any reset order and any power-up state can |          | a time-out per task, started at the        | control unit tests in CI       |
|     | run for hours, and a check that release    |          | beginning of make signoff. On release 1.1  |                                |
|     | 1.1 meets can never be shown to fail on    |          | only the checks that its weaknesses name   |                                |
|     | it.                                        |          | are run, and others are shown non-vacuous  |                                |
|     |                                            |          | by covers and planted faults. CI runs a    |                                |
|     |                                            |          | bounded check.                             |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 34  | Release 1.1, late synchronizers: a burst   | serious  | Closed by the release 1.2 crossing (align  | Proofs any_ratio               |
|     | of core resets less than one pclk cycle    |          | toggle, echo and live flag).               | performed_unissued and         |
|     | apart makes the core perform an access     |          |                                            | wrong_fields proved;           |
|     | that no master made.                       |          |                                            | release_unissued fails at step |
|     |                                            |          |                                            | 414                            |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 35  | Release 1.1: a core reset that ends while  | serious  | Closed by the release 1.2 crossing.        | Proof                          |
|     | a resync finishes lets the bridge perform  |          |                                            | any_ratio_error_performed      |
|     | a write and answer it with pslverr.        |          |                                            | proved; release_error fails at |
|     |                                            |          |                                            | step 442                       |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 36  | Releases 1.1 and 1.2: the resets need a    | serious  | Handled by the power-up order (sections    | Proof any_ratio (induction)    |
|     | power-up order. Both inputs are asserted   |          | 3.2 and 3.3.1). Both reset inputs must be  | proved under the rule;         |
|     | at power-up and each is held for four      |          | asserted from power-up, with both clocks   | any_ratio_presetn_held fails   |
|     | edges of its own clock, then core_rst_n is |          | running, and neither may be released until | at step 23                     |
|     | released while presetn has not yet seen    |          | presetn has been asserted for four pclk    | (performed_unissued,           |
|     | four pclk edges. The pclk side, not yet    |          | cycles and core_rst_n for four core_clk    | wrong_fields) and              |
|     | reset, runs from its power-up state and    |          | cycles. Either may then be released first. | any_ratio_release_rule at step |
|     | can toggle the request, and the core, out  |          | The ECO four-state check keeps no order    | 51 (error_performed), as       |
|     | of reset and aligned, performs an access   |          | and resolves each X that the pclk side's   | expected; four-state check on  |
|     | that no master issued, with power-up       |          | unreset flops take before their reset to a | run 15's netlists              |
|     | address, data and strobes (a register      |          | random value. That is one draw, and the    |                                |
|     | write such as CTRL.ARM or STOP before      |          | proofs cover every value.                  |                                |
|     | software runs).                            |          |                                            |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 37  | Release 1.1: with core_clk at 16 ns or     | serious  | Closed. The release 1.2 bridge passes the  | Proof any_ratio_replayed       |
|     | slower against pclk at 10 ns, accesses are |          | bench at every ratio, and the replay check | proved; bridge bench, 64 of 64 |
|     | performed twice.                           |          | is proved at any ratio.                    | runs; release_slow_core fails  |
|     |                                            |          |                                            | at step 88                     |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 38  | Release 1.2: mutant align_q inverted where | minor    | Closed. The specification (section 3.3.1)  | Run 14 record, section 6: with |
|     | a core reset ends a pending access         |          | now states that the align toggle changes   | the mutant both bridge benches |
|     | survives the sign-off, the proofs and the  |          | at the edge at which a pending access ends | fail every run and             |
|     | bridge bench. It delays the realignment by |          | with pslverr. realign_check.sv checks that | ci_any_ratio fails at step 28; |
|     | one pclk cycle.                            |          | in both bridge benches and in every        | any_ratio proves the check     |
|     |                                            |          | crossing proof task. The sign-off's draw   |                                |
|     |                                            |          | still lists the mutant, since its          |                                |
|     |                                            |          | top-level bench does not bind the check.   |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 39  | Releases 1.1 and 1.2: the timing ECO reads | minor    | Closed in release 1.3. The constraints     | Run 16 record: hold in shift   |
|     | hold on core_clk input paths 8.4 ps better |          | pick the port budgets' reference register  | mode at FF +7.6 ps at sign-    |
|     | at FF than sign-off, so the scan_in[13]    |          | when read, so flow/eco.tcl and             | off; port budget reference     |
|     | path is left at +2.1 ps.                   |          | flow/views.tcl now read the SPEF first, as | probe record                   |
|     |                                            |          | sign-off does. The finishing stage's       |                                |
|     |                                            |          | summary (flow/finish.tcl) still reads the  |                                |
|     |                                            |          | constraints first and is only the flow's   |                                |
|     |                                            |          | own estimate.                              |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 40  | Release 1.2: a delta frame that ends with  | serious  | Closed in release 1.3. The tile former     | error_hang, at four and eight  |
|     | a stream error in line 1 or 2 while its    |          | marks the job's ref_id as abandoned from   | lanes: seven cases, every one  |
|     | reference reads are in flight never        |          | the error until the job's abort marker     | hung before the repair         |
|     | finishes, and no port moves again until a  |          | enters the lanes, and the lanes pass rows  |                                |
|     | core reset. Rows of tile 0 already in the  |          | of an abandoned job without their          |                                |
|     | lanes wait for a reference that the        |          | reference (section 5.3).                   |                                |
|     | abandoned job never delivers, and the      |          |                                            |                                |
|     | abort marker stays behind them.            |          |                                            |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 41  | Release 1.2: a read burst of an abandoned  | minor    | Closed in release 1.3. An abort drops that | abandon_burst: 5 of 12 cases   |
|     | job that waits in the AR queue's spare     |          | burst and gives back its window space and  | at four lanes and 8 of 12 at   |
|     | entry is still offered once the burst      |          | beat count, so the job still closes        | eight failed before the repair |
|     | ahead of it is taken.                      |          | (section 5.3).                             |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 42  | Release 1.2: at eight lanes with every     | minor    | Closed, no defect. The report's read slave | rate_late_reads at eight       |
|     | reference beat offered as late as 400      |          | accepted at most 32 bursts at a time and   | lanes, in CI                   |
|     | cycles after its address, strips were      |          | held arready low, so its reads came back   |                                |
|     | reported to take 7.246 cycles a tile       |          | later than 400 cycles after they were      |                                |
|     | against 7.                                 |          | requested. With every address taken when   |                                |
|     |                                            |          | it is offered, every strip takes 6.996     |                                |
|     |                                            |          | cycles a tile at 400 cycles (section 7).   |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 43  | Release 1.2: at eight lanes a one-tile     | minor    | Closed in release 1.3. Rows 0 to 2 of tile | rate_one_tile at eight lanes,  |
|     | strip takes 8 cycles against 7, because    |          | 0 are held in registers loaded with each   | in CI                          |
|     | rows 0 to 2 of tile 0 come out of the      |          | line's first beat (section 5.4), and a     |                                |
|     | strip buffer two cycles after each line's  |          | one-tile strip takes 6 cycles.             |                                |
|     | first beat.                                |          |                                            |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 44  | Release 1.3, run 16: sign-off's RTL match  | serious  | Closed in release 1.4. Synthesis runs      | Runs 17 and 18; sign-off rtl   |
|     | finds 91 of 11,755 registers whose next    |          | without its FSM pass (synth -nofsm), so    |                                |
|     | states differ from the RTL, all in         |          | every state register keeps the RTL's       |                                |
|     | u_apb_bridge. Synthesis recoded its two    |          | encoding and names, and the abort bit of   |                                |
|     | state machines to one-hot (apb_state_q     |          | the tile former's abort marker context,    |                                |
|     | from 3 flops to 6, one of them named       |          | which synthesis ties to 1, is listed in    |                                |
|     | take_rdata after the signal that it        |          | the sign-off configuration as removed by   |                                |
|     | equals; access_state_q from 2 to 4), and   |          | synthesis. The match passed 7 of 7 items   |                                |
|     | the tile former's phase_q from 2 to 4.     |          | on run 17's netlists and on run 18, the    |                                |
|     |                                            |          | layout of release 1.4. Why it failed on    |                                |
|     |                                            |          | the recoded netlist, which passed          |                                |
|     |                                            |          | equivalence and the gate-level bench, was  |                                |
|     |                                            |          | not traced.                                |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 45  | Release 1.3: when a stream error ended a   | serious  | Closed in release 1.4. A row of an         | error_strip, in the hazards    |
|     | delta frame after a complete strip, the    |          | abandoned job is coded against its         | run; its cases with the error  |
|     | strip's last tile was packed against the   |          | reference tile if the lanes hold it, and   | on a strip's first beat failed |
|     | previous tile's reference, because every   |          | only otherwise goes on without it (section | at four lanes before the       |
|     | row of the abandoned job went on without   |          | 5.3).                                      | repair                         |
|     | its reference.                             |          |                                            |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 46  | Release 1.3: with the lanes stalled during | serious  | Closed in release 1.4. Rows from the strip | narrow_stall, at four and      |
|     | lines 0 to 2, tile 0 took tile 1's row     |          | buffer are never taken for tile 0, whose   | eight lanes, in the hazards    |
|     | from the strip buffer and cleared its      |          | rows come from their own registers         | run and in CI                  |
|     | ready flag, so tile 1 waited forever and   |          | (section 5.4).                             |                                |
|     | the frame never finished.                  |          |                                            |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 47  | Releases 1.2 and 1.3: a frame whose tuser  | minor    | Closed in release 1.4. After each drop the | drop_follow, at four and eight |
|     | beat waited behind a dropped one-beat item |          | frame start takes the camera of the tuser  | lanes, in the hazards run and  |
|     | was dropped too, because its frame start   |          | beat then at the head of the skid buffer.  | in CI                          |
|     | carried the dropped beat's camera.         |          |                                            |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 48  | Release 1.4: tready is low in cycles that  | minor    | Not a defect of the RTL, which is          | discard_follow, at four and    |
|     | section 3.3 of the Rudderfish-FBC Ports    |          | unchanged. No beat is lost, AXI4-Stream    | eight lanes, in the hazards    |
|     | and Registers did not allow. After a       |          | allows the waits, and no rate is set for   | run and in CI                  |
|     | stream error in lines 0 to 2, the four     |          | these beats. Section 3.3 of the Ports and  |                                |
|     | discarded beats that follow wait up to     |          | Registers now states both waits, and the   |                                |
|     | three cycles in all, because the skid      |          | stream source checks them as bounds.       |                                |
|     | buffer counts a certain pop only in the    |          |                                            |                                |
|     | frame state. A frame whose tuser beat      |          |                                            |                                |
|     | follows discarded beats holds its fourth   |          |                                            |                                |
|     | beat one cycle, because up to two          |          |                                            |                                |
|     | discarded beats are still in the skid      |          |                                            |                                |
|     | buffer ahead of the tuser beat.            |          |                                            |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
