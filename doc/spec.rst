.. ===========================================================================
.. spec.rst  Rudderfish-FBC block specification
.. ===========================================================================

==============================
Rudderfish-FBC Specification
==============================

1. Design
=========

Rudderfish-FBC is the delta-compressing frame writer of an automotive
recording SoC. It takes every frame of up to twelve cameras from the ISP on a
128-bit AXI4-Stream, cuts each four-line strip into tiles of 8 pixels by 4
lines, codes each tile against the co-located tile of its camera's last key
frame, against its own left neighbours, or not at all, and writes the coded
payload and a 32-bit header per tile to memory over a 256-bit AXI4 write
master. Key-frame tiles are read back over a 256-bit AXI4 read master. A
32-bit APB slave holds the frame descriptor, the camera table and the status.

The block is one flat level, ``fbc``, built for ASAP7 at 1.1 GHz. It holds
fourteen ``fakeram_256x64`` macros: six for the strip buffer, four for the
reference window and four for the output staging buffer. The parameter
``LANES`` (4 or 8) sets the number of pixels coded per cycle.

2. Ports
========

Every port name starts with its interface's prefix. Every stream and AXI
input is registered on entry and every such output leaves from a flip-flop,
except ``arready``, ``awready`` and ``wready``, which advance their channel's
output register in the same cycle because AXI forbids withdrawing a valid.
The table lists the interfaces.

=========================  =============  =========  ======  ==============
Interface                  Prefix         Clock      Edge    Signal pins
=========================  =============  =========  ======  ==============
Reference read (AR, R)     ``m_ref_``     core_clk   north   328
Pixel stream, slave        ``s_axis_``    core_clk   north   136
Output write (AW, W, B)    ``m_out_``     core_clk   north   362
APB slave                  ``apb_``       pclk       west    85
Interrupt                  ``irq``        pclk       west    1
Clocks and resets                                    west    4
Scan                       ``scan_*``,               west    34
                           ``test_mode``
=========================  =============  =========  ======  ==============

The stream carries ``tdata[127:0]``, ``tvalid``, ``tready``, ``tlast`` (end
of line), ``tuser`` (start of frame) and ``tdest[3:0]`` (camera). Both AXI4
masters have 32-bit addresses, 4-bit IDs and the full AR, R, AW, W and B
channels. The block drives these constant fields on both masters.

==============  ==========  ======================================
Field           Value       Meaning
==============  ==========  ======================================
``arid/awid``   0           one ID, so responses return in order
``arsize``      3'b101      32 bytes a beat
``arburst``     2'b01       INCR
``arlock``      0           normal access
``arcache``     4'b0011     normal, non-cacheable, bufferable
``arprot``      3'b000      data, secure, unprivileged
``arqos``       0
``wstrb``       all ones    whole words only
==============  ==========  ======================================

The ``aw*`` fields are the same. Bursts are 1 to 16 beats and never cross a
4 KB boundary. ``rid`` and ``bid`` are ignored. An ``rresp`` or ``bresp``
other than OKAY sets the status bit AXI_ERROR, and the data is used as
returned.

The north edge holds, west to east, ``m_ref_`` (AR, then R), ``s_axis_`` and
``m_out_`` (AW, W, B), each bus in ascending bit order. The scan ports are
``scan_en``, ``test_mode``, ``scan_in[15:0]`` and ``scan_out[15:0]``; the RTL
drives ``scan_out`` low and the chains are stitched in the layout.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The two clocks are asynchronous to each other.

===========  ========  ==================  ==================================
Clock        Period    Setup / hold unc.   Contents
===========  ========  ==================  ==================================
core_clk     909 ps    27 / 8 ps           all logic but the APB side
pclk         10 ns     300 / 10 ps         APB side of the bridge, ``irq``
===========  ========  ==================  ==================================

The register file runs on core_clk. The APB bridge carries each access into
core_clk with a request toggle and held address and data, and returns an
acknowledge toggle with held read data. The interrupt level reaches pclk
through a two-stage synchronizer.

3.2 Resets
----------

``core_rst_n`` resets the core_clk domain and ``presetn`` the pclk domain.
Both are active low and may be asserted at any time. Each passes through its
own three-stage synchronizer, so assertion and release both take effect on a
clock edge. The second stage gates every valid and ready output of the domain
one cycle before the third stage resets the logic, so no port accepts or
offers a transfer while the logic behind it is in reset. Every other
flip-flop resets synchronously from the third stage. A reset must be held for
at least four cycles of its clock. Both reset inputs must be asserted from
power-up, with both clocks running, and neither may be released until
``presetn`` has been asserted for four pclk cycles and ``core_rst_n`` for four
core_clk cycles. Either may then be released first. In test mode
(``test_mode`` = 1) the synchronizers are bypassed.

A core reset alone has these effects.

* ``s_axis_tready`` and every AXI valid and ready output are low from the
  second synchronizer stage until reset ends.
* All core state is lost: the armed descriptor, the camera table (every
  camera loses its reference), the status, frames in flight and their data.
* After reset the tile former drops stream beats until the next beat with
  ``tuser``.
* AXI transfers in flight are abandoned. The AXI slaves behind ``m_ref_`` and
  ``m_out_`` must be reset with ``core_rst_n``. Otherwise software sets
  CTRL.STOP, waits for STATUS.IDLE, and only then resets the core.
* APB accesses made while the core is in reset, or before the bridge has
  resynchronized after it, complete at once with ``pslverr`` set, and a read
  returns zero. An access that was pending when the core reset began also
  ends with ``pslverr``, and its write is not performed.

An APB reset alone has these effects.

* ``apb_pready``, ``apb_pslverr`` and ``irq`` are low while the APB side is in
  reset.
* The core keeps running, and frames in flight complete.
* After release the bridge resynchronizes with the core side (section 3.3)
  before it completes the first access, so an access in the first cycle
  after reset waits a few cycles and is neither lost nor replayed.

3.3 APB crossing
----------------

Every access crosses by a request toggle with the address, data and strobes
held until its acknowledge returns. After either reset the two sides run a
four-phase resynchronization handshake before they take new accesses. The
pclk side raises a resync request. The core side, seeing it, sets its
acknowledge toggle equal to the request toggle and answers. The pclk side then
lowers its request, and the core side its answer. The core side performs no
access between its reset and that handshake.

A core reset sets a core-in-reset flag that stays set until the pclk side
has seen it and echoed it back, and the core then waits for a fresh
handshake, so a core reset of any length is seen. While the pclk side sees the flag, it completes every access at once
with ``pslverr``. The acknowledge toggle is not reset by the core reset, so a
pending access cannot be taken as completed by a reset alone.

3.3.1 Crossing of release 1.2
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.2 changes the crossing, and not the APB behaviour, so that no
decision depends on the order in which separately synchronized bits arrive.
Towards core_clk the pclk side sends the request toggle and an align toggle.
Towards pclk the core side sends the acknowledge toggle, an echo of the align
toggle and a live flag. None of the toggles or the echo is reset, and each
changes only once the other side has answered its last change. The live flag
is cleared by a core reset.

To align, the pclk side changes its align toggle and holds the request toggle
still. The core, between accesses, copies the request toggle into its
acknowledge on two edges, because the request can resolve a cycle after the
align toggle that follows it. It then sets the live flag and echoes the align
toggle, in that order. The pclk side takes new accesses once it sees the live
flag, the echo equal to its align toggle and the acknowledge equal to its
request. A core reset clears the live flag. The pclk side then ends a pending
access with ``pslverr``, answers later accesses at once with ``pslverr`` and
changes its align toggle again once the core has echoed the last one. An
access is pending only while the core has echoed the last align toggle, so the
toggle changes at the edge at which a pending access ends with ``pslverr``,
and the realignment after a core reset in an access starts as early as after
one between accesses. After an APB reset the pclk side resumes the alignment
without a toggle of its own, because one made before the reset may still be on
its way.

The crossing needs the power-up order of section 3.2, because until its
reset has landed each side runs from its power-up state, and the other side
can take its toggles or live flag for an access or an alignment. Core resets
need no spacing, and the two clocks may run at any ratio.

3.4 Modes
---------

The block is timed in two modes.

=======  ========  ========  ===================================
Mode     core_clk  pclk      Case analysis
=======  ========  ========  ===================================
func     909 ps    10 ns     ``scan_en`` = 0, ``test_mode`` = 0
shift    10 ns     10 ns     ``scan_en`` = 1, ``test_mode`` = 1
=======  ========  ========  ===================================

Scan is full, in 16 chains. Chains 0 to 14 hold the core_clk flip-flops, with
lengths within one of each other, and chain 15 the pclk flip-flops. The reset
synchronizers are the only flip-flops outside the chains. The scan flip-flop
has only an inverted output, so each chain inverts. Clock gates pass the
clock while ``scan_en`` is high.

4. Frame and tile formats
=========================

4.1 Pixels
----------

A beat carries eight YUV 4:2:2 pixels in YUYV order, byte b in bits
``8b+7:8b``: Y0 U0 Y1 V0 Y2 U1 Y3 V1 Y4 U2 Y5 V2 Y6 U3 Y7 V3. Pixel 2p and
2p+1 share U(p) and V(p). A frame is 8 to 2,048 pixels wide in steps of 8 and
4 to 2,048 lines high in steps of 4. A line of W pixels is ``T = W/8`` beats,
and ``tlast`` marks its last beat. The first beat of a frame carries
``tuser``. A strip is four lines, and a frame of H lines has ``S = H/4``
strips.

4.2 Tiles and subblocks
-----------------------

Tile k of a strip covers beat k of each of the strip's four lines. Row r of
the tile is beat k of line r. The tile image is 512 bits, row r in bits
``128r+127:128r``. A tile holds four subblocks of 16 samples.

=========  ==========================  ================================
Subblock   Samples of row r            Sample j (j = 4r + c, c = 0..3)
=========  ==========================  ================================
0          Y0 Y1 Y2 Y3                 Y(c)
1          Y4 Y5 Y6 Y7                 Y(4+c)
2          U0 U1 U2 U3                 U(c)
3          V0 V1 V2 V3                 V(c)
=========  ==========================  ================================

4.3 Residuals
-------------

Residuals are 9-bit two's complement values.

* The delta residual of a sample is the sample minus the co-located sample of
  the reference tile.
* The intra residual of a sample is the sample minus its left neighbour of the
  same component in the same row of the tile (Y(i) minus Y(i-1), U(i) minus
  U(i-1), V(i) minus V(i-1)). Y0, U0 and V0 are taken against 128. Subblock 1
  thus predicts Y4 from Y3. A tile decodes without any other tile.

4.4 Subblock code
-----------------

The width ``w`` of a subblock is the fewest two's complement bits that hold
all 16 of its residuals, 0 when all are zero and at most 9. A value v fits in
w bits when ``-2^(w-1) <= v <= 2^(w-1) - 1``, so -1 alone gives width 1. A
subblock codes as a 4-bit width code equal to w, then its 16 samples, j = 0
to 15, each as the low w bits of its residual. A tile codes its subblocks in
the order 0, 1, 2, 3, so a delta or intra tile is ``sum(4 + 16 w)`` bits,
from 16 to 592.

Bits are packed from the least significant end. Bit p of the code is bit
``p mod 256`` of word ``p / 256``. Each field is written with its least
significant bit first. The code of a tile is padded with zeros to whole
256-bit words.

4.5 Modes
---------

Each tile is coded in the mode with the fewest bits.

=====  =======  =============================  =================================
Code   Mode     Size in bits                   Payload
=====  =======  =============================  =================================
0      skip     0                              none; allowed only when every
                                               delta residual is zero
1      delta    sum of 4 + 16 w (delta)        subblock codes of delta residuals
2      intra    sum of 4 + 16 w (intra)        subblock codes of intra residuals
3      raw      512                            the tile image
=====  =======  =============================  =================================

Ties go to skip, then delta, intra and raw. Key frames use only intra and
raw. A delta or intra code of more than 512 bits therefore always loses to
raw, and every coded tile is 0, 1 or 2 words.

4.6 Memory layout
-----------------

The payload of a frame starts at its payload base. Tiles are stored in
raster order (strip by strip, tile by tile), each starting on a word. The
word offset of a tile is its distance in 256-bit words from the payload
base. A skipped tile takes no words, and its offset is that of the next
coded tile.

Each tile has a 32-bit header.

=======  ==========================================
Bits     Field
=======  ==========================================
31:12    word offset from the frame's payload base
11:2     coded size in bits (0 for a skipped tile)
1:0      mode code
=======  ==========================================

A strip's headers form a header row of ``R = ceil(T/8)`` words, eight
headers a word, header i of the row in bits ``32(i mod 8)+31:32(i mod 8)`` of
word ``i / 8``. Unused header slots of the last word are zero. The header row
of strip s is written at ``header base + 32 R s``. A strip's header row is
written only after every payload burst of that strip has its write
response. Bases are 32-byte aligned.

5. Operation
============

5.1 Descriptor and frame start
------------------------------

Software writes the frame descriptor (camera, key flag, width, height,
header base, payload base) and sets CTRL.ARM. A frame starts at a beat with
``tuser``. The armed descriptor then becomes the frame's own context and is
disarmed, and the next descriptor can be armed at once. Every tile carries
its frame's context through the pipeline, so a frame can start while the
previous frame's payload, headers and write responses are still in flight.
The writer keeps two frame contexts. A third frame waits, with ``tready``
low, until the oldest has had its last header write response.

If no descriptor is armed when a ``tuser`` beat arrives, ``tready`` stays low,
the beat waits and STATUS.DESC_NEEDED is set. While CTRL.STOP is set, no
frame starts. A ``tdest`` of 12 or above, or one that differs from the armed
camera, drops the frame: its beats are taken and discarded up to the next
``tuser``, the descriptor stays armed and STATUS.FRAME_ERROR is set.

Every line must have exactly T beats. A ``tlast`` before beat T-1, a beat T-1
without ``tlast``, or ``tuser`` on any beat of the frame after its first, the
last beat included, ends the frame with an error. Beats are then discarded up
to the next ``tuser`` (a ``tuser`` beat starts the next frame at once). Tiles
coded before the error are written as payload, the header row of the
unfinished strip is not written, and FRAME_ERROR is set. Beats that arrive
after a frame's last beat and before the next ``tuser`` are discarded without
an error.

5.2 Camera table
----------------

The camera table holds, for each of the twelve cameras, the header base,
payload base, width and height of its reference key frame, a valid flag, a
4-bit key tag and a count of the reference's strips whose header rows have
their write responses.

* A key frame writes its own bases and size, a zero count, the valid flag
  and the next key tag into its camera's entry at its ``tuser``. The frame's
  context keeps that tag. Each of its strips raises the count when its header
  row's write response returns, if the entry's tag is still the frame's own.
* A key frame that ends with an error clears its camera's valid flag at the
  error.
* A delta frame uses its camera's entry as latched at its ``tuser``. If the
  entry is not valid, or its width or height differs from the frame's, the
  frame is coded as a key frame instead (and becomes the camera's new
  reference), and STATUS.KEY_FALLBACK is set.
* The headers of reference strip s are read only once the count exceeds s
  and the entry still carries the tag seen when the reference job started.

5.3 Reference fetch
-------------------

A delta descriptor whose camera has a valid reference of the same size
starts a reference job as soon as it is armed, before its ``tuser``, so the
first strip's reference is on its way when the frame starts. The fetcher
reads header rows into a 32-word header ring as many strips ahead as fit,
and payload words continuously across strips into a 224-word payload ring.
Each burst is issued only when its space in the window is reserved. The
decoder reads the window with priority over returning read data. A job whose
frame falls back to a key frame, or whose frame ends with an error, is
abandoned: no further reads are issued for it, and its data is discarded.
A burst of the job that waits behind another on the AR channel is dropped.
A row of the job already sent to the lanes is coded against its reference
tile if the lanes hold it, and otherwise goes on without waiting for it.

5.4 Coding pipeline
-------------------

Lines 0 to 2 of a strip are written to the strip buffer at one beat a cycle.
Rows 0 to 2 of tile 0 are also held in registers loaded with the first beat
of each line, and are sent to the residual lanes as soon as they arrive.
During line 3 the tile former reads rows 0 to 2 of each later tile k from
the strip buffer and sends them to the residual lanes. It accepts the line-3
beat of tile k in the cycle before its row 3 enters the lanes. ``tready`` follows
this schedule, so no line-3 beat waits in the skid buffer. The lanes code
``LANES`` pixels a cycle. Mode selection, packing and the staging write
follow in a fixed pipeline.

5.5 Writer
----------

The writer gives each coded tile its word offset, stores its words in the
payload ring of the staging buffer, and collects the strip's headers into
its header ring. Payload bursts never include words of two strips. When the
last payload burst of a strip has its response, the writer sends the strip's
header row. A frame finishes when the write responses of all its payload
bursts and header rows have returned. STATUS.FRAME_DONE is then set and
DONE_INFO describes the frame.

6. Registers
============

Registers are 32 bits at word addresses on ``apb_paddr[11:0]``. Writes honour
``apb_pstrb``. Reads of unmapped addresses return zero and writes to them are
ignored. Event bits of STATUS are cleared by writing 1. The interrupt is high
while any event bit is set whose enable in IRQ_ENABLE is set.

=======  ===============  ======  ============================================
Offset   Name             Access  Fields
=======  ===============  ======  ============================================
0x000    FEATURE          RO      [7:0] LANES, [15:8] cameras (12),
                                  [23:16] version (1)
0x004    CTRL             RW      [0] ARM: write 1 to arm, reads 1 while armed;
                                  [1] STOP
0x008    STATUS           RO/W1C  [0] IDLE, [1] ARMED, [2] SLOT0_BUSY,
                                  [3] SLOT1_BUSY, [8] FRAME_DONE,
                                  [9] DESC_NEEDED, [10] FRAME_ERROR,
                                  [11] AXI_ERROR, [12] KEY_FALLBACK
0x00C    IRQ_ENABLE       RW      [12:8] enables for STATUS[12:8]
0x010    DESC_FRAME       RW      [3:0] camera, [8] key
0x014    DESC_SIZE        RW      [11:0] width in pixels, [27:16] height in
                                  lines
0x018    DESC_HDR_BASE    RW      [31:5] header base; [4:0] read as zero
0x01C    DESC_PAY_BASE    RW      [31:5] payload base; [4:0] read as zero
0x020    DONE_INFO        RO      last finished frame: [3:0] camera, [8] key,
                                  [9] fell back to key, [10] ended with error
0x024    LATENCY_MAX      RO/W    [7:0] largest stall-free ingest latency in
                                  cycles; any write clears it
0x028    FRAME_COUNT      RO      [15:0] frames finished since reset
0x100    CAM_HDR_BASE(c)  RO      camera c at 0x100 + 16c, c = 0..11
0x104    CAM_PAY_BASE(c)  RO
0x108    CAM_SIZE(c)      RO      [11:0] width, [27:16] height
0x10C    CAM_STATE(c)     RO      [9:0] strip count, [16] valid,
                                  [23:20] key tag
=======  ===============  ======  ============================================

STATUS.IDLE is 1 when no frame is in flight and the fetcher has no job and
no read outstanding. An armed descriptor, or a ``tuser`` beat that waits to
start a frame, does not clear it. While CTRL.STOP is set no frame starts, and
the reference job of an armed delta descriptor is abandoned and offered again
when STOP is cleared, so software can set STOP, wait for IDLE and then reset
the core while the camera keeps sending. Writing DESC registers while ARM is
set changes the armed descriptor and is not allowed. Width and height must
be valid (section 4.1). Other values give undefined output. The Rudderfish-FBC
Port and Register Behaviour document gives the outcome of requests that meet
in one cycle.

7. Throughput and latency
=========================

With ``LANES`` pixels a cycle, lines 0 to 2 of a strip take T cycles each and
line 3 takes ``32/LANES`` cycles a tile, so a strip of T tiles takes
``(3 + 32/LANES) T`` cycles: 7 cycles a tile at eight lanes and 11 at four.
This holds while the read slave takes every address in the cycle in which it
is offered, and offers every beat of the burst within 400 cycles of that
cycle.

The ingest latency of a tile is counted from the cycle in which its line-3
beat is accepted to the cycle in which its last word is written to the
staging buffer (for a skipped tile, the cycle its header enters the header
row). On a tile that met no back-pressure it is at most 16 cycles. The block
keeps the largest such latency in LATENCY_MAX, and an assertion in the RTL
checks the bound on every tile.

8. Units and internal interfaces
================================

8.1 Units
---------

The top instantiates these units. Every unit but the pclk half of the bridge
runs on core_clk.

==================  ===============  =======================================
Instance            Module           Function
==================  ===============  =======================================
u_tile_former       fbc_tile_former  stream input, frame and line checks,
                                     strip buffer (6 macros), tile rows
u_ref_fetch         fbc_ref_fetch    reference jobs, AR and R, reference
                                     window (4 macros)
u_ref_decoder       fbc_ref_decoder  width codes, funnel, intra rebuild
u_residual          fbc_residual     delta and intra residuals, widths, sizes
u_mode_select       fbc_mode_select  mode by size, header fields
u_packer            fbc_packer       tile image, words to the writer
u_writer            fbc_writer       staging (4 macros), AW, W, B, headers
u_regs              fbc_regs         descriptor, camera table, status
u_apb_bridge        fbc_apb_bridge   APB slave and the crossing
u_core_reset_sync   fbc_reset_sync   core reset synchronizer
u_apb_reset_sync    fbc_reset_sync   APB reset synchronizer
==================  ===============  =======================================

SRAMs, clock gates and synchronizers stand behind the wrappers
``fbc_sram_256x64``, ``fbc_clock_gate`` and ``fbc_sync``. Each unit gates its
own clock through ``fbc_clock_gate`` with an enable that includes its reset.

8.2 Common signals
------------------

Every core unit has ``clk`` (core_clk), ``rst_n`` (the synchronous logic
reset, active low), ``port_en`` where it drives block ports (high when the
port may transfer; AND it into every valid and ready output) and ``scan_en``
for its clock gates. Inside the core every inter-unit output comes from a
flip-flop, except a ``ready``, which may depend only on the receiving unit's
own flip-flops and never on another unit's ``ready``. A transfer happens in a
cycle in which both ``valid`` and ``ready`` are high.

Each tile carries a context (``fbc_pkg::tile_ctx_t``).

==================  =====  ================================================
Field               Bits   Meaning
==================  =====  ================================================
slot                1      writer frame context of the tile's frame
key                 1      frame is coded as key (intra or raw only)
ref_id              2      reference job of a delta frame
first_in_strip      1      tile 0 of its strip
last_in_strip       1      tile T-1 of its strip
last_in_frame       1      last tile of the frame
abort               1      marker record: the frame ended with an error here;
                           carries no tile data
stalled             1      the tile met back-pressure; not counted in
                           LATENCY_MAX
stamp               8      ``stamp_now`` when the line-3 beat was accepted
==================  =====  ================================================

``stamp_now[7:0]`` is a free-running cycle counter in the tile former, on an
ungated clock, shared with the writer.

8.3 Frame start (tile former and register file)
-----------------------------------------------

=====================  =====  =========  =====================================
Signal                 Width  Direction  Meaning
=====================  =====  =========  =====================================
fs_req                 1      former     a ``tuser`` beat waits; held until
                                         fs_ack or fs_drop
fs_camera              4      former     its ``tdest``
fs_ack                 1      regs       one-cycle pulse: the frame starts
fs_drop                1      regs       one-cycle pulse: drop this frame
fs_slot                1      regs       with fs_ack
fs_key                 1      regs       with fs_ack: coded as key
fs_ref_id              2      regs       with fs_ack
fs_width_tiles         9      regs       with fs_ack: T, 1 to 256
fs_strips              10     regs       with fs_ack: S, 1 to 512
line_error             1      former     one-cycle pulse: the frame in slot
                                         line_error_slot ended with an error
line_error_slot        1      former
former_idle            1      former     no frame in progress, no rows held
stop                   1      regs       CTRL.STOP
=====================  =====  =========  =====================================

8.4 Reference job (register file and fetcher)
---------------------------------------------

A job is offered while a delta descriptor is armed whose camera has a valid
reference of the same size, once for each arming.

=====================  =====  ==========  =====================================
Signal                 Width  Direction   Meaning
=====================  =====  ==========  =====================================
job_valid, job_ready   1      regs/fetch  handshake
job_id                 2      regs        increments with every job offered
job_camera             4      regs
job_tag                4      regs        the camera entry's key tag
job_hdr_base           32     regs        reference header base
job_pay_base           32     regs        reference payload base
job_width_tiles        9      regs        T
job_strips             10     regs        S
job_abort              1      regs        one-cycle pulse: drop job job_abort_id
job_abort_id           2      regs
cam_select             4      fetch       camera whose entry is shown
cam_valid              1      regs        registered view of that entry
cam_tag                4      regs
cam_count              10     regs
fetch_idle             1      fetch       no job, no read outstanding
read_error             1      fetch       pulse: an R beat with an error
=====================  =====  ==========  =====================================

The register file aborts a job when its frame falls back to a key frame at
``tuser`` and when a delta frame ends with an error.

8.5 Rows (tile former to residual)
----------------------------------

=====================  =====  ==========  =====================================
Signal                 Width  Direction   Meaning
=====================  =====  ==========  =====================================
row_valid, row_ready   1      former/res  handshake
row_data               128    former      one beat (a tile row)
row_index              2      former      0 to 3, in order for each tile
row_ctx                17     former      tile context, the same on all rows;
                                          an abort marker is one transfer
=====================  =====  ==========  =====================================

8.6 Reference tiles (decoder to residual)
-----------------------------------------

=====================  =====  =========  =====================================
Signal                 Width  Direction  Meaning
=====================  =====  =========  =====================================
ref_valid, ref_ready   1      dec/res    handshake
ref_tile               512    decoder    decoded tile image
ref_id                 2      decoder    job of the tile
=====================  =====  =========  =====================================

A delta tile takes one reference tile. The residual unit drops any reference
tile whose ``ref_id`` differs from its tile's ``ctx.ref_id``.

8.7 Coded words (packer to writer)
----------------------------------

=====================  =====  =========  =====================================
Signal                 Width  Direction  Meaning
=====================  =====  =========  =====================================
pk_valid, pk_ready     1      pack/wr    handshake
pk_has_word            1      packer     pk_word carries a payload word
pk_word                256    packer
pk_tile_end            1      packer     last transfer of the tile; a skipped
                                         tile or an abort marker is one
                                         transfer without a word
pk_mode                2      packer     valid with pk_tile_end
pk_size                10     packer     valid with pk_tile_end
pk_ctx                 17     packer     tile context
=====================  =====  =========  =====================================

8.8 Writer and register file
----------------------------

=====================  =====  =========  =====================================
Signal                 Width  Direction  Meaning
=====================  =====  =========  =====================================
slot_hdr_base          2x32   regs       descriptor of each frame context
slot_pay_base          2x32   regs
slot_width_tiles       2x9    regs
strip_done             1      writer     pulse: a strip's header row has its
                                         response
strip_done_slot        1      writer
frame_done             1      writer     pulse: a frame is done
frame_done_slot        1      writer
frame_done_error       1      writer     the frame ended with an error
write_error            1      writer     pulse: a B response with an error
lat_valid              1      writer     pulse: a stall-free tile's latency
lat_cycles             8      writer
writer_idle            1      writer     no frame context open
=====================  =====  =========  =====================================

8.9 Register access (bridge to register file)
---------------------------------------------

=====================  =====  =========  =====================================
Signal                 Width  Direction  Meaning
=====================  =====  =========  =====================================
reg_req                1      bridge     one-cycle pulse: an access
reg_write              1      bridge
reg_addr               12     bridge
reg_wdata              32     bridge
reg_strb               4      bridge
reg_rdata              32     regs       valid in the cycle after reg_req
irq_core               1      regs       interrupt level on core_clk
=====================  =====  =========  =====================================

9. Floorplan
============

9.1 Size
--------

The outline is frozen with the RTL at 277.56 x 138.78 um (38,520 um2, 2:1,
north edge long), a core of 273.24 x 134.46 um inside a 2.16 um margin. It
was sized from the scan netlist of the RTL freeze at 52% utilization,
counting cells and macros over the core. The floorplan takes it as given,
and the starting utilization of each netlist is measured by the floorplan
check. The table gives the figures of run 13.

================================  ==============
Item                              Value
================================  ==============
Cell area after the scan swap     9,231 um2
Macro area (14 x 16.72 x 42 um)   9,831 um2
Core                              36,740 um2
Starting utilization              51.9% (52.3% with taps)
Cells, synthesized                63,712
Cells, routed after the ECO       70,093
Utilization, routed               55.3%
================================  ==============

The planned size was about 50,000 cells at four lanes, the fewest that the
block allows. The netlist has 63,712 cells, and the clock tree, the repairs
and the ECO add 6,381, so the block is planned at 70,000 cells. The
sign-off counts 58,025 of the routed cells as logic cells.

9.2 Macros
----------

The macros stand upright in back-to-back pairs, 36.44 um wide with a 3 um
gap, the west macro in R0 with its pins to the west and the east macro in
MY with its pins to the east. Every pin edge faces a channel of at least
12 um, which holds the SRAM interface registers and their hold buffers. The
upper tier lies below a 14 um port band under the north edge, with the
window pair A at its west end, the three strip pairs in the centre and the
staging pair A at its east end. The channels between the upper-tier pairs
come out at 16.9 um. Window pair B and staging pair B stand under their A
pairs, 3.5 um lower. Each macro has a 1.5 um placement keep-out. Rows that
would stand less than 14 um tall between keep-outs or the core edge are
removed, so every row gets taps.

The south centre, between the two lower pairs, holds the tile assembly, the
residual lanes, mode select and packer. The decoder lies west of them,
between window pair B and the lanes that it feeds, and reaches into the
south-west. The register file and the APB bridge lie in the south-west and
the west channel, beside the APB pins. The writer lies in the staging
column and along the packer, between its macros and the ``m_out_`` pins.
The south-east corner is left to the clock tree and the repair cells,
because nothing that connects there pulls cells into it. The plan was
changed to this from the placement of run 10, which put the decoder,
register file and writer largely outside their earlier regions (33.5%,
36.1% and 63.8% inside). The table gives each unit's share inside its
region of this plan for the same placement (placement report).

==================  ==========  ===========================  =================
Unit                Cells       Centroid (um)                Inside its region
==================  ==========  ===========================  =================
u_ref_decoder       14,370      92.3, 35.2                   84.3%
u_regs              6,004       61.9, 42.3                   100%
u_writer            8,237       200.8, 88.7                  96.1%
u_apb_bridge        791         6.9, 33.4                    100%
u_ref_fetch         4,557       35.9, 100.3                  90.4%
u_packer            11,613      183.2, 42.5                  97.2%
u_residual          7,046       144.0, 45.0                  100%
u_tile_former       5,442       139.5, 93.7                  100%
==================  ==========  ===========================  =================

Placement is not fenced. Region fences in the placer drove its density
penalty up without bringing the overflow under 1.4, and a soft blockage at
80% over the south centre moved packer cells rather than the decoder and
writer, at 5% more wirelength.

9.3 Pins
--------

The 826 stream and AXI pins stand on the north edge on M5 in the order of
section 2, each bus in ascending bit order, which gives a pitch of about
0.33 um. APB, clocks, resets, interrupt and scan pins stand on the west edge
on M4.

10. Clocking
============

Each clock is built as one tree of BUFx12 LVT buffers, with clock wires
estimated on M5 because the clock routes on M4 to M7. The SRAM clock pins are
taken off their nets before the tree is built and hung on buffers placed at
each macro, which the tree builder balances with the registers, so an SRAM
is not clocked far ahead of its interface registers. The registers that
drive or sample ``s_axis_``, ``m_ref_`` and ``m_out_`` ports form their own
branch of each clock net, and delay buffers align that branch's mean to within 8 ps
of the mean arrival of all registers, with its earliest register within
30 ps, since every port budget counts from the mean arrival. After
the tree is built, the constraints are read again so the port budgets follow
it, and setup and hold are repaired at the slow and fast corners together.

Extraction moves a gated branch by up to 22 ps against the placement
estimate, so the routed block's ECO gives each port register more than
44 ps ahead of the mean at SS a buffer of its own on its clock pin, against
the limit of 45.45 ps (5% of the period).

11. Power
=========

The grid has M1 and M2 rails at the 0.54 um row pitch, M5 and M6 straps at a
5.4 um pitch over the logic and the macros, M7 straps at 10.8 um and M8 and
M9 straps of 1.6 um at 21.6 um, M8 and M9 carrying power only. The block's
supply pins are the M9 straps over the whole block. Signals route on M2 to
M7. Each SRAM counts 1.5 mW in the IR analysis. The static drop limit of 3%
of 0.7 V (21 mV) per rail is the block's whole share. The chip grid's drop
to the M9 pins comes on top and is budgeted by chip integration.
