.. ===========================================================================
.. interface.rst  Behaviour at the ports and registers
.. ===========================================================================

==========================================
Rudderfish-FBC Ports and Registers
==========================================

1. Design
=========

Rudderfish-FBC takes camera frames on a 128-bit AXI4-Stream slave, writes each
frame as a tile payload and a header per tile through a 256-bit AXI4 write
master (``m_out_``), and reads the tiles of each camera's last key frame
through a 256-bit AXI4 read master (``m_ref_``). Software controls it through
a 32-bit APB slave and an interrupt. The stream and both AXI masters run on
``core_clk``. The APB slave and ``irq`` run on ``pclk``, which is asynchronous
to ``core_clk``.

The formats of pixels, tiles, payload words and header rows, and the coding
itself, are those of the Rudderfish-FBC Specification, section 4, and the
reference model (``model/fbc_model.py``) computes them bit for bit.

2. Ports
========

Every input and output of the stream and the AXI masters is registered at
the port, except ``m_ref_arready``, ``m_out_awready`` and ``m_out_wready``,
which advance their channel's output register in the same cycle. The table
lists every port.

=======================  ====  =====  ========  ====================================
Port                     Dir   Bits   Clock     Function
=======================  ====  =====  ========  ====================================
``core_clk``             in    1                core clock, 909 ps
``core_rst_n``           in    1      async     core reset, active low
``pclk``                 in    1                APB clock, 10 ns
``presetn``              in    1      async     APB reset, active low
``scan_en``              in    1                scan shift enable, 0 in use
``test_mode``            in    1                test mode, 0 in use
``scan_in``              in    16               scan chain inputs
``scan_out``             out   16               scan chain outputs
``s_axis_tdata``         in    128    core_clk  eight pixels, YUYV
``s_axis_tvalid``        in    1      core_clk
``s_axis_tready``        out   1      core_clk
``s_axis_tlast``         in    1      core_clk  last beat of a line
``s_axis_tuser``         in    1      core_clk  first beat of a frame
``s_axis_tdest``         in    4      core_clk  camera, read on ``tuser`` beats
``m_ref_arid``           out   4      core_clk  constant 0
``m_ref_araddr``         out   32     core_clk  32-byte aligned
``m_ref_arlen``          out   8      core_clk  0 to 15
``m_ref_arsize``         out   3      core_clk  constant 3'b101
``m_ref_arburst``        out   2      core_clk  constant 2'b01 (INCR)
``m_ref_arlock``         out   1      core_clk  constant 0
``m_ref_arcache``        out   4      core_clk  constant 4'b0011
``m_ref_arprot``         out   3      core_clk  constant 3'b000
``m_ref_arqos``          out   4      core_clk  constant 0
``m_ref_arvalid``        out   1      core_clk
``m_ref_arready``        in    1      core_clk
``m_ref_rid``            in    4      core_clk  ignored
``m_ref_rdata``          in    256    core_clk
``m_ref_rresp``          in    2      core_clk
``m_ref_rlast``          in    1      core_clk  ignored
``m_ref_rvalid``         in    1      core_clk
``m_ref_rready``         out   1      core_clk
``m_out_awid``           out   4      core_clk  constant 0
``m_out_awaddr``         out   32     core_clk  32-byte aligned
``m_out_awlen``          out   8      core_clk  0 to 15
``m_out_awsize``         out   3      core_clk  constant 3'b101
``m_out_awburst``        out   2      core_clk  constant 2'b01 (INCR)
``m_out_awlock``         out   1      core_clk  constant 0
``m_out_awcache``        out   4      core_clk  constant 4'b0011
``m_out_awprot``         out   3      core_clk  constant 3'b000
``m_out_awqos``          out   4      core_clk  constant 0
``m_out_awvalid``        out   1      core_clk
``m_out_awready``        in    1      core_clk
``m_out_wdata``          out   256    core_clk
``m_out_wstrb``          out   32     core_clk  constant all ones
``m_out_wlast``          out   1      core_clk
``m_out_wvalid``         out   1      core_clk
``m_out_wready``         in    1      core_clk
``m_out_bid``            in    4      core_clk  ignored
``m_out_bresp``          in    2      core_clk
``m_out_bvalid``         in    1      core_clk
``m_out_bready``         out   1      core_clk
``apb_psel``             in    1      pclk
``apb_penable``          in    1      pclk
``apb_pwrite``           in    1      pclk
``apb_paddr``            in    12     pclk      byte address, bits 1:0 ignored
``apb_pwdata``           in    32     pclk
``apb_pstrb``            in    4      pclk      byte strobes of a write
``apb_prdata``           out   32     pclk
``apb_pready``           out   1      pclk
``apb_pslverr``          out   1      pclk
``irq``                  out   1      pclk      interrupt, active high level
=======================  ====  =====  ========  ====================================

In functional use ``scan_en`` and ``test_mode`` are held at 0. The RTL drives
``scan_out`` low, and the chains are connected to it in the layout.

3. Pixel stream
===============

3.1 Frames and lines
--------------------

A frame of W pixels by H lines arrives as H lines of ``T = W/8`` beats, line
by line. The first beat of the frame carries ``tuser``, and the last beat of
each line carries ``tlast``. ``tdest`` gives the camera and is read only on a
``tuser`` beat. W and H come from the armed descriptor, not from the stream.

A ``tuser`` beat starts a frame when all of these hold:

* a descriptor is armed (CTRL.ARM reads 1),
* CTRL.STOP is 0,
* a writer frame context is free (STATUS.SLOT0_BUSY or SLOT1_BUSY is 0),
* ``tdest`` is below 12 and equals DESC_FRAME.camera.

Until the first three hold, ``tready`` is low and the ``tuser`` beat waits.
With no descriptor armed, STATUS.DESC_NEEDED is set in every cycle in which
the beat waits. When the descriptor is armed but ``tdest`` is 12 or above or
differs from its camera, the frame is dropped: the ``tuser`` beat and every
beat up to the next ``tuser`` are accepted and discarded, FRAME_ERROR is set
and the descriptor stays armed. A dropped frame is not counted as finished.

When the frame starts, the descriptor is copied into the frame's context and
ARM clears, so the next descriptor can be written and armed at once.

3.2 Stream errors
-----------------

Each line must have exactly T beats, and ``tuser`` may appear only on the
first beat. Any of these ends the frame with an error:

* ``tlast`` on a beat other than beat T-1 of a line,
* beat T-1 of a line without ``tlast``,
* ``tuser`` on any beat of the frame after its first, the last beat included.

On the error FRAME_ERROR is set, and the beats that follow are accepted and
discarded up to the next ``tuser``. A ``tuser`` beat that ends a frame is
itself the first beat of the next frame and is handled as in section 3.1. The
payload of every tile coded before the error is written. The tile whose
line-3 beat carries the error is not coded. The header rows of
the strips completed before the error are written, and the header row of the
unfinished strip is not. The frame then finishes with DONE_INFO.error set.
Beats that arrive between a frame's last beat and the next ``tuser`` are
discarded without an error.

3.3 Flow control
----------------

During lines 0 to 2 of a strip, ``tready`` is high in every cycle unless a
frame start waits (section 3.1). During line 3 the block takes one beat per
tile, at most one beat every ``32/LANES`` cycles, and ``tready`` is high only
in the cycle in which the block can take that beat. A delta tile also waits
for its reference tile, and every tile waits while the staging buffer is
full. Discarded beats are accepted in every cycle, except that after a
stream error in lines 0 to 2 the four beats that follow the erroneous beat
can wait up to three cycles in all. After reset and after the last beat of
a frame that ends without an error, ``tready`` is low until a beat is
offered. A beat without ``tuser`` is then taken in the next cycle, and
the discarded beats after it in every cycle. After a frame that ends with an
error, ``tready`` may stay high, so the next beat can be taken at once.

A ``tuser`` beat that cuts a frame, or that follows discarded beats, is taken
at once, because ``tready`` comes from a flip-flop. The start of its frame
then takes two cycles, which a three-entry skid buffer covers, except that
the fourth beat of a frame whose ``tuser`` beat follows discarded beats can
wait one cycle. If that start is not granted at once (no descriptor armed, no writer context free, or STOP
set), ``tready`` falls after the third beat and stays low until the start is
granted. ``tready`` can also be low for a few beats of line 0 of a frame that
cut the previous one.

With ``tvalid`` held high, and while the read slave takes every address in
the cycle in which it is offered, and offers every beat of the burst within
400 cycles of that cycle, a strip of T tiles takes ``(3 + 32/LANES) T`` cycles, which is 7 cycles per tile at eight
lanes and 11 at four.

4. Reference read master
========================

A delta descriptor whose camera has a valid reference of the same size
starts a reference job when it is armed. The job reads the reference frame's
header rows and then the payload words of its coded tiles, strip by strip.
The table gives the addresses read for strip s of a reference of T tiles per
strip, where ``R = ceil(T/8)``.

=================  ============================================  =========
Data               Byte address                                  Words
=================  ============================================  =========
Header row s       CAM_HDR_BASE + 32 R s                         R
Payload word n     CAM_PAY_BASE + 32 n                           1
=================  ============================================  =========

Every address read lies within the reference frame's header rows or within
its payload words, from offset 0 to the end of its last coded tile. The
header row of strip s is read only after the block has received the write
response of that header row of the key frame, which it tracks in
CAM_STATE.count (the row is read only once the count exceeds s).

Every read burst is an INCR burst of 1 to 16 beats of 32 bytes that does not
cross a 4 KB boundary. A burst is issued only when the reference window has
room for all its beats, but ``rready`` can still be low in any cycle, because
the decoder reads the window ahead of returning data. The slave must hold
each beat until ``rready`` is high. The block issues several bursts without
waiting for their data, all with ID 0, and takes the beats in the order of
the bursts. It counts the beats of each burst from ``arlen`` and does not
use ``rlast``. ``arvalid`` stays high with its address and length unchanged
until ``arready`` is high.

An ``rresp`` other than OKAY sets STATUS.AXI_ERROR, and the beat's data is
used as returned. When a job is abandoned (its frame falls back to a key
frame or ends with an error), no further bursts are issued for it, and the
beats of its bursts already issued are accepted and discarded.

5. Output write master
======================

5.1 Addresses and data
----------------------

Each frame writes its payload words and its header rows at the bases of its
own descriptor, latched when the frame started. The table gives the
addresses, where the offset of a tile is its header's word offset.

=================  ============================================  =========
Data               Byte address                                  Words
=================  ============================================  =========
Payload word n     DESC_PAY_BASE + 32 n                          1
Header row s       DESC_HDR_BASE + 32 R s                        R
=================  ============================================  =========

Every payload word from offset 0 up to the end of the frame's last coded tile
is written exactly once, and so is every header row. No other address is
written. Payload words are written in offset order, and ``wstrb`` is all
ones on every beat.

5.2 Bursts and ordering
-----------------------

Every write burst is an INCR burst of 1 to 16 beats of 32 bytes that does not
cross a 4 KB boundary, and ``wlast`` marks its last beat. A payload burst
holds words of one strip only. A header row can take more than one burst.

The header row of a strip is sent only after the write responses of all
payload bursts of that strip have returned. Payload bursts of the same frame
and of the next frame can go ahead of a waiting header row, so bursts of two
frames can alternate on the bus. Beats of different bursts never interleave.

All bursts use ID 0, and the block takes the responses in issue order. It
does not wait for ``awready`` before driving ``wvalid``, nor for ``wready``
before driving ``awvalid``, so the W beats of a burst can reach the slave
before or after its address. ``awvalid`` and ``wvalid`` stay high with their
payloads unchanged until accepted. ``bready`` can be low in any cycle.

A ``bresp`` other than OKAY sets STATUS.AXI_ERROR. The block does not retry,
and the frame goes on as if the response had been OKAY: its header rows are
still written, and the camera table still counts the strip.

5.3 Frame completion
--------------------

A frame finishes when the write responses of all its payload bursts and header
rows have returned. Frames finish in the order in which they started, at most
one in a cycle. A frame whose condition is met while an older frame is still
open finishes in the cycle after the older one. On finishing, the frame's
writer context is freed, FRAME_DONE is set, DONE_INFO describes the frame and
FRAME_COUNT is incremented.

6. APB slave
============

6.1 Access timing
-----------------

Accesses follow AMBA APB4 with wait states. Every access crosses into
``core_clk`` and back, so ``pready`` is low for a few cycles of the access
phase. While both domains are out of reset and ``core_clk`` runs at 909 ps, an
access takes at most 8 ``pclk`` cycles, its setup cycle included, or 9 when
a synchronizer resolves a cycle late. ``pslverr`` and ``prdata`` are valid in the cycle in which ``pready`` is high. A write is
performed in the core before its ``pready``, so any later read returns the
written value.

``pslverr`` is set only in the reset cases of section 9. Accesses to unmapped
addresses and writes to read-only registers complete with ``pslverr`` low,
and the writes are ignored. Address bits 1:0 are ignored. Each register is
read from the core in a single ``core_clk`` cycle, so the fields of one read
are consistent with each other.

6.2 Register map
----------------

Writes honour ``apb_pstrb``: a byte lane whose strobe is 0 is not written,
and for a W1C register its bits are not cleared. Unused bits read as zero.
The table gives the register map and the reset values at eight lanes.

==========  ===============  =======  ===========  ==================================
Offset      Name             Access   Reset        Fields
==========  ===============  =======  ===========  ==================================
0x000       FEATURE          RO       0x00010C08   [7:0] LANES, [15:8] cameras (12),
                                                   [23:16] version (1)
0x004       CTRL             RW       0x00000000   [0] ARM, [1] STOP
0x008       STATUS           RO/W1C   0x00000001   [0] IDLE, [1] ARMED,
                                                   [2] SLOT0_BUSY, [3] SLOT1_BUSY,
                                                   [8] FRAME_DONE, [9] DESC_NEEDED,
                                                   [10] FRAME_ERROR, [11] AXI_ERROR,
                                                   [12] KEY_FALLBACK
0x00C       IRQ_ENABLE       RW       0x00000000   [12:8] enables of STATUS[12:8]
0x010       DESC_FRAME       RW       0x00000000   [3:0] camera, [8] key
0x014       DESC_SIZE        RW       0x00000000   [11:0] width in pixels,
                                                   [27:16] height in lines
0x018       DESC_HDR_BASE    RW       0x00000000   [31:5] header base
0x01C       DESC_PAY_BASE    RW       0x00000000   [31:5] payload base
0x020       DONE_INFO        RO       0x00000000   [3:0] camera, [8] key,
                                                   [9] fell back, [10] error
0x024       LATENCY_MAX      RO/W     0x00000000   [7:0] cycles
0x028       FRAME_COUNT      RO       0x00000000   [15:0] frames finished
0x100+16c   CAM_HDR_BASE(c)  RO       0x00000000   [31:5] reference header base
0x104+16c   CAM_PAY_BASE(c)  RO       0x00000000   [31:5] reference payload base
0x108+16c   CAM_SIZE(c)      RO       0x00000000   [11:0] width, [27:16] height
0x10C+16c   CAM_STATE(c)     RO       0x00000000   [9:0] count, [16] valid,
                                                   [23:20] key tag
==========  ===============  =======  ===========  ==================================

At four lanes FEATURE reads 0x00010C04. The camera registers exist for
c = 0 to 11. Addresses 0x1C0 and above are unmapped.

6.3 Register behaviour
----------------------

CTRL.ARM is set by writing 1 and reads 1 until a frame takes the descriptor.
Writing 0 to it has no effect, so an armed descriptor can only be removed by a
core reset. Writing 1 to it while it reads 1 has no effect, except in the
cycle in which a frame takes the descriptor (section 8). STATUS.ARMED reads
the same bit. The DESC registers must not be written while ARM is 1. The
descriptor's width and height must be valid frame sizes (8 to 2,048 pixels in
steps of 8, 4 to 2,048 lines in steps of 4), and its bases are 32-byte aligned
(bits 4:0 read as zero). Any other descriptor gives undefined output.

CTRL.STOP stops new frames from starting. A frame in progress and its
reference job go on, and a waiting ``tuser`` beat waits until STOP is
cleared.

STATUS bits 3:0 are read-only states.

* IDLE is 1 when no frame is in progress or open in the writer and the
  reference master has no job and no burst outstanding. A ``tuser`` beat that
  waits to start a frame does not clear IDLE, and neither does an armed
  descriptor. While CTRL.STOP is set no frame starts, and the reference job of
  an armed delta descriptor is abandoned and offered again once STOP is
  cleared, so IDLE rises and stays high while the camera keeps sending.
* SLOT0_BUSY and SLOT1_BUSY show the two writer frame contexts, from frame
  start until the frame finishes.

STATUS bits 12:8 are events, set by the hardware and cleared by writing 1.

=============  =============================================================
Event          Set when
=============  =============================================================
FRAME_DONE     a frame finishes (section 5.3)
DESC_NEEDED    a ``tuser`` beat waits with no descriptor armed, every cycle
FRAME_ERROR    a frame is dropped or ends with an error (section 3)
AXI_ERROR      an R beat or a B response is not OKAY
KEY_FALLBACK   a delta frame starts and is coded as a key frame
=============  =============================================================

A delta frame falls back to a key frame when, at its ``tuser``, its camera's
entry is not valid or its width or height differs from the frame's.

DONE_INFO describes the frame that finished last. Its key bit is 1 for every
frame coded as a key frame, so a fallback frame has key and fell back both
set. FRAME_COUNT counts every finished frame, those ended with an error
included, and wraps at 65,536.

LATENCY_MAX holds the largest ingest latency of a tile that met no
back-pressure since reset or since it was last written. Any write clears it,
whatever its data and strobes. The latency of a tile counts from the cycle in
which its line-3 beat is accepted to the cycle in which its last word is
written to the staging buffer, and it is at most 16.

The camera table holds one entry per camera (CAM registers at
``0x100 + 16c``). A key frame, including a fallback, writes its header base,
payload base, width and height into its camera's entry at its ``tuser``,
together with a zero count, the valid flag and a key tag one greater (modulo
16) than the entry's previous tag. The count rises by one when the write
response of the last burst of one of the key frame's header rows returns, as
long as the entry's tag is still that of the frame. A key frame that ends with an error
clears its entry's valid flag. A delta frame does not change the table.

7. Interrupt
============

``irq`` is high while any STATUS event bit is set whose enable in IRQ_ENABLE
is set. It is driven from a ``pclk`` flip-flop after a two-stage
synchronizer. It rises within 3 ``pclk`` cycles of the event and falls
within 3 ``pclk`` cycles of the ``pready`` of the write that cleared the last
enabled event, or of the write that cleared its enable.

8. Requests that meet
=====================

Where two requests can meet on one register, resource or bus, the table gives
the outcome. Each register access is performed in one ``core_clk`` cycle,
which is the cycle meant below.

+--------------------------------------+------------------------------------------------------------+
| Case                                 | Outcome                                                    |
+======================================+============================================================+
| APB write to a DESC register while   | Not allowed. The write changes the armed descriptor, and   |
| ARM is set                           | the frame coded from it is undefined, because a reference  |
|                                      | job may already run from the earlier values.               |
+--------------------------------------+------------------------------------------------------------+
| ARM written as 1 in the cycle in     | The frame starts with the descriptor as it was. The write  |
| which a frame takes the descriptor   | arms the same descriptor again, so ARM reads 1, and a      |
|                                      | delta descriptor starts a new reference job.               |
+--------------------------------------+------------------------------------------------------------+
| STATUS W1C in the cycle in which the | The bit stays set and the interrupt stays high. No event   |
| hardware sets the same event         | is lost.                                                   |
+--------------------------------------+------------------------------------------------------------+
| DESC_NEEDED cleared while the        | It is set again in the next cycle.                         |
| ``tuser`` beat still waits           |                                                            |
+--------------------------------------+------------------------------------------------------------+
| Two events of the same bit in one    | The bit is set once.                                       |
| cycle (for example AXI_ERROR from R  |                                                            |
| and B)                               |                                                            |
+--------------------------------------+------------------------------------------------------------+
| Two frames meet their completion     | The older frame finishes in that cycle and the younger one |
| conditions in the same cycle         | in the next. DONE_INFO then describes the younger, and     |
|                                      | FRAME_COUNT rises by two.                                  |
+--------------------------------------+------------------------------------------------------------+
| A ``tuser`` beat while both writer   | The beat waits with ``tready`` low and sets DESC_NEEDED    |
| contexts are busy                    | only while no descriptor is armed. The frame starts after  |
|                                      | the older frame finishes, and the armed descriptor's       |
|                                      | reference job goes on meanwhile.                           |
+--------------------------------------+------------------------------------------------------------+
| A ``tuser`` beat in the cycle in     | The frame starts in a later cycle with the newly armed     |
| which ARM is written                 | descriptor.                                                |
+--------------------------------------+------------------------------------------------------------+
| A key frame ends with an error at a  | The error clears the entry's valid flag before the new     |
| ``tuser`` beat of the same camera,   | frame reads the entry, so a delta frame falls back to a    |
| which starts the next frame at once  | key frame.                                                 |
+--------------------------------------+------------------------------------------------------------+
| A header row write response of key   | The entry's tag is K2's, so the count is not raised. Reads |
| frame K1 after key frame K2 of the   | of K2's strips wait for K2's own responses.                |
| same camera has started              |                                                            |
+--------------------------------------+------------------------------------------------------------+
| APB read of the camera table in the  | The read returns the register as it was either before or   |
| cycle in which the count or the      | after the change. The four registers of an entry are read  |
| entry changes                        | by four accesses, so they can show different states of the |
|                                      | entry.                                                     |
+--------------------------------------+------------------------------------------------------------+
| LATENCY_MAX written in the cycle in  | The register holds that tile's latency.                    |
| which a tile's latency arrives       |                                                            |
+--------------------------------------+------------------------------------------------------------+
| Write responses of two frames        | Responses return in issue order on one ID, and each counts |
|                                      | for the frame of its burst.                                |
+--------------------------------------+------------------------------------------------------------+
| Read data of two reference jobs      | Beats return in issue order on one ID. Beats of an         |
|                                      | abandoned job are discarded, and the next job's beats are  |
|                                      | used.                                                      |
+--------------------------------------+------------------------------------------------------------+
| CTRL.STOP set while a frame is in    | The frame completes. The next ``tuser`` beat waits until   |
| progress                             | STOP is cleared.                                           |
+--------------------------------------+------------------------------------------------------------+

9. Resets
=========

9.1 Reset timing
----------------

``core_rst_n`` and ``presetn`` are asynchronous, active low and can be
asserted at any time. Each passes through its own three-stage synchronizer.
Within three edges of its clock after the reset input falls, every valid and
ready output of the domain is low, and one edge later the domain's logic is
reset. After the reset input rises, the domain leaves reset on the third or
fourth edge of its clock, and the cycle after that edge is the first cycle
after reset. A reset must be held for at least four cycles of its clock, and
the clock must run during it. ``test_mode`` must be 0.

The table lists the ports that a reset closes. Each stays low from the edge
that closes the ports until the domain leaves reset.

===========  ===========================================================
Reset        Outputs held low
===========  ===========================================================
core_rst_n   ``s_axis_tready``, ``m_ref_arvalid``, ``m_ref_rready``,
             ``m_out_awvalid``, ``m_out_wvalid``, ``m_out_bready``
presetn      ``apb_pready``, ``apb_pslverr``, ``irq``
===========  ===========================================================

9.2 Core reset alone
--------------------

A core reset clears all core state: the armed descriptor, the camera table
(every camera loses its reference), STATUS, DONE_INFO, LATENCY_MAX,
FRAME_COUNT, and every frame and reference job in flight with its data. AXI
bursts outstanding at the reset are abandoned, because the valid outputs fall
without their handshake. The AXI slaves behind ``m_ref_`` and ``m_out_``
must therefore be reset together with the core, or software must set
CTRL.STOP and wait for STATUS.IDLE before it resets the core. The stream
source keeps its beat, and ``tready`` stays low while the core is in reset.

The APB side sees a core reset of any length. An access pending when the core
reset starts ends with ``pslverr`` high and is not performed. An access set
up within 4 core_clk cycles and 4 ``pclk`` cycles after ``core_rst_n`` falls
can get wait states, and then either ends so or completes normally. While
the core is in reset, and until the bridge has resynchronized after it,
every access completes with no wait state, ``pslverr`` high and ``prdata``
zero. With core_clk at 909 ps, the resynchronization ends within 12
``pclk`` cycles of the core leaving reset, or 13 when a synchronizer
resolves a cycle late. Software can poll FEATURE until it reads without
``pslverr``.

From the first cycle after a core reset the registers hold their reset
values, ``irq`` falls within 3 ``pclk`` cycles, and no AXI burst is issued
until a frame starts. Stream beats are discarded up to the next ``tuser``
beat. A ``tuser`` beat, including one in the first cycle, waits with
``tready`` low and sets DESC_NEEDED until a descriptor is armed.

9.3 APB reset alone
-------------------

The core keeps running during an APB reset. Frames in flight complete and
their events are kept in STATUS. ``pready``, ``pslverr`` and ``irq`` are low.
An access in progress when ``presetn`` falls is abandoned by the master, and
its write is performed once or not at all. After release the bridge
resynchronizes with the core before it completes an access. An access that
starts in the first cycle after an APB reset gets wait states until then and
completes normally, neither lost nor performed twice. ``irq`` returns within
3 ``pclk`` cycles if an enabled event is still set.

9.4 Both resets
---------------

After the power-up order of the Rudderfish-FBC Integration Notes, section 3,
the two resets can be asserted and released in any order and with any overlap.
Each domain behaves as in sections 9.2 and 9.3, and an access completes
normally only once both have left reset and the bridge has resynchronized. An
access made before then either completes normally after wait states, or ends,
with or without wait states, with ``pslverr`` high and ``prdata`` zero, and its
write is then not performed.
