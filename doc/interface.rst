Interface of the foveated passthrough blender
=============================================

The blender has two levels. ``fpb_top`` is the block that the SoC instantiates. It holds four placements of the hardened
slice ``fpb_slice``, which renders half of one eye's display columns. This document gives every port of both levels, the
register map, the data formats and the outcome of every case where two requests can meet on one address or resource.
The arithmetic of the pixel pipeline is given in the plan, section "Pixel arithmetic".

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - main clock, 1.06 GHz (943 ps)
   * - ``rst_n``
     - in
     - main reset, active low, asynchronous to ``clk``. It is synchronized inside the block.
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous to ``pclk``. It is synchronized inside the block.

Each reset must be held low for at least 16 cycles of its own clock. The block holds its internal reset for 16 further
cycles after the synchronized reset rises, so the first transfer can be accepted on the 20th rising edge of its clock
after the reset pin rises.

A reset of ``clk`` alone (``rst_n`` low, ``presetn`` high):

* clears the cameras, the pyramid builders, the AXI master, the read arbiter, the display merge and all four slices,
  and abandons every AXI transaction in flight. The AXI interconnect is reset by the same ``rst_n``.
* keeps every APB register, and the main domain keeps its copy of them, so intake and rendering resume at their
  next frame boundary after the release. The configuration is also sent to the main domain again after the release.
* ends every APB access that needs the main domain (a mesh word commit) with ``PSLVERR`` and no effect while the main
  domain is in reset. While it is in reset, ``STATUS`` reads ``MAIN_RESET`` as 1, and ``CAM_ACTIVE``, ``REND_ACTIVE``,
  ``MESH_READY``, ``BUF_ACTIVE`` and ``FRAMES`` read 0 until the first status transfer after the reset, and
  ``BUF_ACTIVE`` reads 0 until each stream starts its next frame.

A reset of ``pclk`` alone (``presetn`` low, ``rst_n`` high):

* returns every APB register to its default. The defaults disable intake and rendering, which then stop at the next
  frame boundary of each stream. A frame in progress completes. The main domain takes the defaults about two ``pclk``
  cycles and three ``clk`` cycles after ``presetn`` falls, so a frame that ends within that time may still be followed
  by one more.
* leaves the mesh SRAMs and the main-domain state untouched. A mesh word commit in progress when ``presetn`` falls may
  or may not take effect.

The buffer-conflict flags (``ERR`` bits 8:7, release 1.1) follow the same rules as the other ``ERR`` bits. A reset of
``pclk`` alone clears them with the rest of ``ERR``. Status transfers go on while the APB side is in reset, and
the flags that a transfer brings are dropped until that reset is released, so a refusal that has not reached the
APB side when ``presetn`` falls, or that comes while it is low, is lost with the rest of ``ERR``. The defaults that
the reset writes disable both cameras, after which nothing is refused. A reset of ``clk`` alone keeps the flags in
``ERR`` as they stand. A refusal that the status crossing has not yet taken when ``rst_n`` falls is lost with the
rest of the main domain's state, and one that it has taken still arrives, since the crossing's word and its request
are held until the transfer completes. Which of the two applies to a refusal less than 13 ``pclk`` cycles before
``rst_n`` falls is not defined. A camera can still accept and refuse a first beat in the three ``clk`` cycles after
``rst_n`` falls, before the reset reaches it. After either reset the guard judges the next first beat with the
settings in force at that beat.

While the logic behind a port is in reset the port accepts no transfer: ``cam*_tready``, ``m_axi_awvalid``,
``m_axi_wvalid``, ``m_axi_arvalid``, ``m_axi_bready``, ``m_axi_rready`` and ``disp*_tvalid`` are low while the main
domain is in reset, and ``apb_pready`` is low while the APB side is in reset.

Camera ports
------------

``cam0_`` carries eye 0 and ``cam1_`` eye 1. Both are AXI4-Stream slaves on ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``camN_tdata[31:0]``
     - in
     - one pixel, ``{2'b00, R[9:0], G[9:0], B[9:0]}``
   * - ``camN_tvalid``
     - in
     - beat valid
   * - ``camN_tready``
     - out
     - beat accepted when high with ``tvalid``
   * - ``camN_tlast``
     - in
     - last pixel of a line
   * - ``camN_tuser``
     - in
     - first pixel of a frame

A frame is ``CAM_HEIGHT`` lines of ``CAM_WIDTH`` pixels in raster order. After a reset, and whenever intake is disabled
or was disabled at the last frame start, the port accepts and discards beats until one has ``tuser`` set. That beat is
pixel (0, 0) of a new frame. A frame is taken in only if ``CAM_EN`` of its camera is set when its first beat arrives and
the frame-buffer guard does not refuse it. A beat with ``tuser`` inside a frame, a ``tlast`` on any pixel but the last
of a line (the first pixel of a frame included), or a missing ``tlast`` sets the camera's protocol error flag. The frame
is then abandoned: the port discards that beat and every beat up to the next ``tuser``. What the frame wrote before the
error stays in DRAM, and which of its groups were written is not defined. The first beat of a frame waits, with
``tready`` low, until every write of the previous frame has its response, so the blanking between frames must cover the
write latency. A beat without ``tuser`` between two frames is discarded, and like a first beat it may wait until the
previous frame's writes have their responses.

Frame-buffer guard (release 1.1). At the first beat of a frame of an enabled camera, the guard compares the buffer index
that ``WR_SEL`` of that camera selects, as in force in the main domain in that cycle, with the buffers that the camera's
own eye (camera 0 with eye 0, camera 1 with eye 1) reads or is about to read:

* the ``RD`` field of ``BUF_ACTIVE`` of that eye, while ``REND_ACTIVE`` of that eye is set (the frame being rendered);
* ``RD_SEL`` of that eye as in force in the main domain, while ``RENDn_EN`` of that eye is set (the buffer that the
  eye's next frame will read).

If either matches, the frame is refused. The guard judges in the cycle in which the first beat is accepted (``tvalid``
and ``tready`` high, after any wait for the previous frame's write responses), against the eye's state in the main
domain in that cycle. ``BUF_ACTIVE`` and ``REND_ACTIVE`` show that state a few ``pclk`` cycles later, so software that
reads them near an eye's frame boundary cannot tell which outcome a first beat will meet. Only buffer indices are
compared, not addresses: the three buffers of an eye must not overlap (each spans 21 MB, ``0x150_0000`` bytes, from its
base). A refused frame is discarded as a frame of a disabled camera is: nothing of it is written to DRAM, ``CAM_ACTIVE``
stays low, ``FRAMES`` and the ``WR`` field of ``BUF_ACTIVE`` keep their values, the port keeps ``tready`` high and
discards every beat up to the next ``tuser``, and that next ``tuser`` is judged again as a first beat. The refusal sets
the camera's sticky buffer-conflict flag in ``ERR`` (bit 7 for camera 0, bit 8 for camera 1), which reaches the APB side
with the next status transfer, at most 13 ``pclk`` cycles after the refused beat. That bound is one full four-phase
handshake of the status crossing, which a refusal may just miss (four two-stage synchronizations and their registers,
about 8 ``pclk`` and 8 ``clk`` cycles), and the request's synchronization into ``pclk`` of the next one (3 ``pclk``
cycles). The beats of a refused frame, its first beat included, are not checked for protocol errors, so a refused first
beat that carries ``tlast`` sets the buffer-conflict flag only. A frame of a disabled camera is never refused and sets
no flag. With rendering disabled and the eye idle nothing is refused, so intake from the reset defaults (``WR_SEL`` and
``RD_SEL`` both 0, rendering off) works. A frame that the guard has taken in is never stopped: a later write of
``BUF_SEL`` or ``CTRL``, or an eye that starts a frame on the camera's buffer while it is written, takes effect only at
the camera's next first beat. A ``BUF_SEL`` write that reaches the main domain in the cycle of a first beat is judged
with the values held in that cycle, which are also the values that the frame latches; the crossing changes all fields of
``BUF_SEL`` and ``CTRL`` in one cycle. The other eye's buffers are not compared: each eye has buffers of its own.

On lines of the source image that complete a level-1 output line (even lines from line 2 onwards, and the last line)
the port accepts at most four beats in any five cycles. On other lines it accepts one beat a cycle. The pyramid is built
and written to DRAM as described under "DRAM layout".

Display ports
-------------

``disp0_`` carries eye 0 and ``disp1_`` eye 1. Both are AXI4-Stream masters on ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``dispN_tdata[63:0]``
     - out
     - bits 31:0 the pixel at column ``k`` of the line, bits 63:32 the pixel at column ``DISP_WIDTH/2 + k``
   * - ``dispN_tvalid``
     - out
     - beat valid
   * - ``dispN_tready``
     - in
     - beat taken when high with ``tvalid``
   * - ``dispN_tlast``
     - out
     - last beat of a line (``k = DISP_WIDTH/2 - 1``)
   * - ``dispN_tuser``
     - out
     - first beat of a frame

A frame is ``DISP_HEIGHT`` lines of ``DISP_WIDTH/2`` beats. ``tvalid`` is never withdrawn before the beat is taken, and
``tdata``, ``tlast`` and ``tuser`` are held with it. Back-pressure on ``tready`` stalls both slices of that eye and
nothing else. Pixels are never dropped or repeated.

DRAM port
---------

``m_axi_`` is an AXI4 master with 256-bit data, 40-bit addresses and 4-bit IDs. It uses the signals below. Lock, cache,
protection and QoS are driven as constants (``0``, ``4'b0011``, ``3'b000``, ``0``).

.. list-table::
   :header-rows: 1

   * - channel
     - ports
   * - write address
     - ``m_axi_awid[3:0]``, ``m_axi_awaddr[39:0]``, ``m_axi_awlen[7:0]``, ``m_axi_awsize[2:0]``, ``m_axi_awburst[1:0]``,
       ``m_axi_awlock``, ``m_axi_awcache[3:0]``, ``m_axi_awprot[2:0]``, ``m_axi_awqos[3:0]``, ``m_axi_awvalid``,
       ``m_axi_awready``
   * - write data
     - ``m_axi_wdata[255:0]``, ``m_axi_wstrb[31:0]``, ``m_axi_wlast``, ``m_axi_wvalid``, ``m_axi_wready``
   * - write response
     - ``m_axi_bid[3:0]``, ``m_axi_bresp[1:0]``, ``m_axi_bvalid``, ``m_axi_bready``
   * - read address
     - ``m_axi_arid[3:0]``, ``m_axi_araddr[39:0]``, ``m_axi_arlen[7:0]``, ``m_axi_arsize[2:0]``, ``m_axi_arburst[1:0]``,
       ``m_axi_arlock``, ``m_axi_arcache[3:0]``, ``m_axi_arprot[2:0]``, ``m_axi_arqos[3:0]``, ``m_axi_arvalid``,
       ``m_axi_arready``
   * - read data
     - ``m_axi_rid[3:0]``, ``m_axi_rdata[255:0]``, ``m_axi_rresp[1:0]``, ``m_axi_rlast``, ``m_axi_rvalid``,
       ``m_axi_rready``

Every burst is INCR with 32-byte beats (``awsize`` and ``arsize`` 5), at most 16 beats long, with all strobes set, and
never crosses a 4 KB boundary. Writes use ID 0 and at most 8 outstanding bursts. Write data follows the order of the
write addresses, and the data of a burst may start before its address is accepted.

Reads carry ``ARID = {slice[1:0], level[1:0]}``, where the level is 0 to 2. Mesh rows are read from the block's own mesh
SRAMs and never on this port. The DRAM may return the bursts of different IDs in any order and may interleave their
beats. Bursts of one ID must return in order. ``m_axi_rready`` is high whenever the main domain is out of reset. A read
response of SLVERR or DECERR is passed on with its data, and the slice that asked for it renders from that data and sets
its read-error flag. A write response other than OKAY sets the write-error flag.

DRAM layout
-----------

Each eye has three frame buffers with 4 KB aligned base addresses (registers ``BUF_BASE``). A buffer holds the three
pyramid levels at fixed offsets, each with a fixed row pitch, whatever the configured image size.

.. list-table::
   :header-rows: 1

   * - level
     - size at most
     - offset in the buffer
     - row pitch
   * - 0
     - 2048 x 2048
     - 0
     - 8192 bytes
   * - 1
     - 1024 x 1024
     - 16 MB (``0x100_0000``)
     - 4096 bytes
   * - 2
     - 512 x 512
     - 20 MB (``0x140_0000``)
     - 2048 bytes

Pixel ``(column c, row r)`` of level ``L`` lies at ``base + offset(L) + r * pitch(L) + 4 c``. A 256-bit beat carries
the eight pixels of one column group, ``8g`` to ``8g + 7``, with pixel ``8g + k`` in bits ``32k + 31`` to ``32k``.
Every pixel in DRAM, at each level, has the camera's format ``{2'b00, R, G, B}``.

The camera of each eye writes into the buffer that ``WR_SEL`` selected when its frame started, and the two slices of an
eye read from the buffer that ``RD_SEL`` selected when their frame started. Software gives the camera only a buffer
that is neither being displayed nor selected for display; the buffer indices in use are readable in ``BUF_ACTIVE``.
Release 1.0 did not check this rule. From release 1.1 the frame-buffer guard (see "Camera ports") checks it at each
camera frame start and refuses a frame that breaks it. A frame already taken in is not checked again, so an eye whose
``RD_SEL`` software points at the buffer that its camera is writing can still start a frame on it: software must not
select a buffer for display while its camera writes into it. To swap the roles of two buffers, software first moves
``WR_SEL`` alone to a free buffer, waits until the ``WR`` field of ``BUF_ACTIVE`` shows it, and only then changes
``RD_SEL`` or sets ``RENDn_EN``. Writes of the camera and reads of the slices never meet on one address while these
rules hold.

APB port
--------

``apb_`` is an APB4 slave on ``pclk``: ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``. Every access completes
in its first access cycle (``pready`` high with ``penable``) except a mesh word commit, which waits for the main domain
to acknowledge it. Write strobes are ignored and every write updates the whole register. An access to an unmapped
or unaligned address reads 0, completes with ``PSLVERR`` and has no effect. A write to a read-only register completes
without error and has no effect.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x4650_4231``
     - block identifier
   * - ``0x004``
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``CAM0_EN``, bit 1 ``CAM1_EN``, bit 2 ``REND0_EN``, bit 3 ``REND1_EN``
   * - ``0x008``
     - ``STATUS``
     - RO
     - see fields
     - bit 0 ``MAIN_RESET`` (main domain in reset), bit 1 ``CFG_BUSY`` (configuration crossing in progress),
       bits 3:2 ``CAM_ACTIVE`` (a frame is being taken in, per camera), bits 5:4 ``REND_ACTIVE`` (a frame is being
       rendered, per eye), bits 7:6 ``MESH_READY`` (the eye is idle with ``RENDn_EN`` clear, so its mesh may be written)
   * - ``0x00C``
     - ``ERR``
     - W1C
     - 0
     - bits 1:0 camera protocol error per camera, bits 3:2 read error per eye, bit 4 write error, bits 6:5 footprint
       clamp per eye, bits 8:7 buffer conflict per camera (a frame refused by the frame-buffer guard, release 1.1).
       Sticky until written with 1. An error in the same cycle as the write that clears its bit wins.
   * - ``0x010``
     - ``CAM_SIZE``
     - RW
     - ``0x0800_0800``
     - bits 11:0 ``CAM_WIDTH`` (32 to 2048, a multiple of 32), bits 27:16 ``CAM_HEIGHT`` (8 to 2048, a multiple of 8).
       A value of 0 in a field stands for 2048.
   * - ``0x014``
     - ``DISP_SIZE``
     - RW
     - ``0x0F00_0F00``
     - bits 11:0 ``DISP_WIDTH`` per eye (256 to 3840, a multiple of 256), bits 27:16 ``DISP_HEIGHT`` (4 to 3840, a
       multiple of 4)
   * - ``0x018``, ``0x01C``
     - ``GAZE0``, ``GAZE1``
     - RW
     - ``0x0780_0780``
     - bits 11:0 gaze column, bits 27:16 gaze row, in display pixels of that eye
   * - ``0x020``
     - ``RADIUS``
     - RW
     - ``0x0200_0100``
     - bits 11:0 ``R0``, the outer radius of the level-0 weight, bits 27:16 ``R1``, the outer radius of the level-1
       weight, in display pixels
   * - ``0x024``
     - ``SCALE``
     - RW
     - 0
     - bits 15:0 ``SCALE0``, bits 31:16 ``SCALE1``, the slopes of the two weights
   * - ``0x030`` to ``0x044``
     - ``BUF_BASE``
     - RW
     - 0
     - bits 27:0 address bits 39:12 of buffer ``b`` of eye ``e`` at offset ``0x030 + 4 (3e + b)``
   * - ``0x048``
     - ``BUF_SEL``
     - RW
     - ``0x0000_0000``
     - bits 1:0 ``WR_SEL0``, bits 3:2 ``RD_SEL0``, bits 5:4 ``WR_SEL1``, bits 7:6 ``RD_SEL1``, each a buffer index 0 to
       2 (a 3 is stored as 2)
   * - ``0x04C``
     - ``BUF_ACTIVE``
     - RO
     - 0
     - the same fields as ``BUF_SEL``, as latched at the start of the frame in progress or last run
   * - ``0x050``
     - ``FRAMES``
     - RO
     - 0
     - bits 7:0 camera 0, 15:8 camera 1, 23:16 display 0, 31:24 display 1: frames completed, modulo 256
   * - ``0x060``
     - ``MESH_ADDR``
     - RW
     - 0
     - bits 7:0 the mesh word (``8j + i/4`` for vertex ``(i, j)``), bit 8 the eye
   * - ``0x064`` to ``0x070``
     - ``MESH_DATA0`` to ``MESH_DATA3``
     - RW
     - 0
     - one vertex each, ``{v[15:0], u[15:0]}``. A write of ``MESH_DATA3`` commits the four vertices to the mesh word
       that ``MESH_ADDR`` names and then adds 1 to its word field.

Bits that the register map does not name read 0, and writes to them have no effect.

Register writes reach the main domain through the configuration crossing (``CFG_BUSY`` high while a transfer is in
flight, at most 6 ``pclk`` cycles). Each stream applies the configuration at its own frame boundary: a camera at
its next ``tuser``, an eye when both of its slices have output the last pixel of the frame. Settings in force for a frame
never change within it. A register written twice between two frame starts takes the last value.

A mesh word commit completes with ``PSLVERR`` and no effect if the main domain is in reset, or if ``MESH_READY`` of that
eye is clear. A commit issued before ``CFG_BUSY`` drops after a ``CTRL`` write that sets ``RENDn_EN`` either takes
effect before that eye's next frame starts or is refused. ``MESH_DATA3`` keeps the written value either way, and
``MESH_ADDR`` advances only after a commit that took effect. Its word field wraps from 255 to 0 and leaves the eye bit
alone. To change a mesh, software clears ``RENDn_EN``, waits for ``MESH_READY``, writes the words and sets ``RENDn_EN``
again. Because no slice reads the mesh of an idle eye, APB writes and slice reads never meet on a mesh SRAM.

Mesh format
~~~~~~~~~~~

The mesh of an eye has 32 x 32 vertices at a pitch of 128 display pixels. Vertex ``(i, j)`` gives the level-0 source
coordinate of display position ``(128 i, 128 j)``. Its ``u`` and ``v`` are unsigned 12.4 fixed-point numbers with an
offset of 1024 pixels, so a raw value ``n`` stands for ``n / 16 - 1024`` pixels and the range is -1024 to 3071.9375.
Vertex ``(i, j)`` lies in mesh word ``8j + i/4``, in bits ``32 (i mod 4) + 31`` to ``32 (i mod 4)``.

Slice ports
-----------

``fpb_slice`` has the ports below, all on ``clk``. Its inputs come from registers of the top and its outputs go to
registers of the top, except the fill broadcast, which reaches the slice's own input register three cycles after the
arbiter's output register.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - main clock
   * - ``rst_n``
     - in
     - synchronous reset, active low, from the top's reset pipeline
   * - ``scan_en``
     - in
     - scan shift enable, also the test enable of the clock gates
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - scan chains
   * - ``slice_id[1:0]``
     - in
     - tied at the top: bit 1 the eye, bit 0 the half (0 left, 1 right)
   * - ``cfg_enable``
     - in
     - rendering of this eye is enabled; closes the slice's clock gate when low and the slice is idle
   * - ``cfg_start``
     - in
     - one-cycle pulse that starts a frame. It comes only while ``sts_idle`` is high.
   * - ``cfg_disp_width[11:0]``, ``cfg_disp_height[11:0]``
     - in
     - display size of the eye
   * - ``cfg_src_width[11:0]``, ``cfg_src_height[11:0]``
     - in
     - level-0 image size (0 stands for 2048)
   * - ``cfg_gaze_x[11:0]``, ``cfg_gaze_y[11:0]``
     - in
     - gaze point of the eye
   * - ``cfg_radius0[11:0]``, ``cfg_radius1[11:0]``, ``cfg_scale0[15:0]``, ``cfg_scale1[15:0]``
     - in
     - blend weights
   * - ``req_valid``, ``req_ready``
     - out, in
     - request handshake
   * - ``req_level[1:0]``
     - out
     - 0, 1, 2 a pyramid level, 3 a mesh row
   * - ``req_row[10:0]``
     - out
     - row at that level, or the mesh row 0 to 31
   * - ``req_group[7:0]``
     - out
     - first column group (8 pixels) of the run; 0 for a mesh row
   * - ``req_len[3:0]``
     - out
     - beats minus one (a mesh row is always 4 beats, ``req_len = 3``)
   * - ``fill_valid``
     - in
     - a fill beat is broadcast
   * - ``fill_tag[3:0]``
     - in
     - ``{slice, level}`` of the request that it answers
   * - ``fill_data[255:0]``
     - in
     - eight pixels, or for a mesh row eight vertices
   * - ``fill_last``
     - in
     - last beat of the run
   * - ``fill_err``
     - in
     - the DRAM answered the beat with an error
   * - ``pix_valid``, ``pix_ready``
     - out, in
     - pixel handshake; ``pix_valid`` is held until taken
   * - ``pix_data[31:0]``
     - out
     - one pixel
   * - ``pix_sof``, ``pix_eol``
     - out
     - first pixel of the frame, last pixel of the slice's line
   * - ``sts_idle``
     - out
     - no frame in progress and no read outstanding (low in the first cycle after reset)
   * - ``sts_read_err``, ``sts_clamp``
     - out
     - a one-cycle pulse for each fill beat that arrived with ``fill_err``, and for each chunk whose footprint was
       clamped

A request is a run of ``req_len + 1`` beats of row ``req_row`` of a level, from column group ``req_group`` onwards. A
slice never issues a level-0 run that crosses column 1024 (group 128), so no burst crosses 4 KB. A mesh request
returns four beats, beat ``b`` holding vertices ``8b`` to ``8b + 7`` of the mesh row, vertex ``8b + k`` in bits
``32k + 31`` to ``32k``.

The arbiter answers the runs of each slice and level in the order in which they were requested, and may interleave
the beats of different levels and slices. Every beat reaches all four slices. A slice takes the beats whose tag holds
its number, in the cycle after they reach its input register, whatever its own state, because ``fill_`` has no ready.
A slice has at most 64 beats outstanding at each level; the arbiter needs no more credit than that.

Pixels leave a slice in raster order of its half of the eye: ``DISP_HEIGHT`` lines of ``DISP_WIDTH/2`` pixels. The
display merge pairs the pixels of the two slices of an eye.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``scan_en``
     - in
     - shift enable, 1 in the ``shift`` mode; also the test enable of every clock gate
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - in, out
     - chains 0 to 15 run through the top's ``clk`` registers, chain ``n mod 4`` of slice ``n / 4`` and one last top
       ``clk`` register. Chain 16 holds the ``pclk`` registers.

In the ``shift`` mode both clocks run at 100 MHz. Every register is a scan register, and no chain ends on the first stage
of a synchronizer.
