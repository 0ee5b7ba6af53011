Foveated passthrough blender: plan
==================================

The blender takes the two passthrough camera streams of a mixed-reality headset, builds a three-level Gaussian
pyramid of each frame in DRAM, and renders each eye's display image from it. The display image is warped by a per-eye
32 x 32 mesh and foveated: full camera resolution near the gaze point, the coarser levels further out. The block is
implemented in ASAP7 at 1.06 GHz (943 ps) as two levels. ``fpb_slice`` is a hardened partition that renders half of
one eye's display columns, and ``fpb_top`` holds four placements of it with everything that is shared. The ports,
registers and formats are given in the interface document.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - cells after synthesis (first estimate)
     - SRAMs
   * - ``fpb_slice``
     - ``u_slice0`` to ``u_slice3``
     - 50,153 each (25,000)
     - 8 x ``fakeram_256x128``
   * - ``fpb_top`` (own logic)
     - one
     - 38,599 (14,000)
     - 6 x ``fakeram7_2048x39``, 2 x ``fakeram_256x128``
   * - assembly
     -
     - 239,211 (114,000)
     - 40

The cell counts are those of the netlists of release 1.1 at ``WEIGHT_BITS`` of 5, which sign-off counts. The first
estimates date from the plan, before the RTL was written. The design grew past them because the slice holds the
neighbourhood registers and filters of three full-rate sampling paths and the top holds three copies of the
configuration, write buffers of four beats for each camera's level-0 stream and two for its level-1 and level-2 streams,
and the three-stage fill broadcast of 256 bits.

Slices 0 and 1 render eye 0 (left and right half of the display columns), slices 2 and 3 eye 1. A slice learns its
number from the tie-off input ``slice_id``, so one netlist and one layout serve all four.

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - function
   * - ``cam_rx`` (x2)
     - top
     - camera port, frame and line counting, frame alignment, protocol error flags
   * - ``pyr_build`` (x2)
     - top
     - 5-tap binomial filter and 2:1 decimation, level 1 from level 0 and level 2 from level 1, three row-window
       SRAMs per eye
   * - ``axi_wr``
     - top
     - packs level 0, 1 and 2 pixels eight to a beat and writes them in bursts of up to 16 beats, holding four beats
       of level 0 and two of levels 1 and 2 for each camera; beats go out from two entries, one loading while the
       other waits for ``m_axi_wready``
   * - ``axi_rd_arb``
     - top
     - round-robin over the slices' requests, AXI reads, mesh reads, fill broadcast
   * - ``mesh_store``
     - top
     - two mesh SRAMs, written from APB, read for the slices
   * - ``apb_regs``
     - top
     - APB slave on ``pclk``, configuration and status crossings
   * - ``frame_ctl`` (x2)
     - top
     - per-eye frame sequencing: applies configuration and read buffer between frames, starts both slices together
   * - ``disp_merge`` (x2)
     - top
     - joins the two slices of one eye into a 64-bit display stream
   * - ``mesh_interp``
     - slice
     - vertical interpolation of two mesh rows once per display row, horizontal stepping, source coordinates
   * - ``fetch_ctl``
     - slice
     - footprints of chunks at each level, row-run requests, fill writes into the window SRAMs
   * - ``sampler``
     - slice
     - 2 x 2 neighbourhood reads and bilinear filters, one path for level 0 and one shared by levels 1 and 2
   * - ``gaze_weight``
     - slice
     - radial blend weights, stepped incrementally
   * - ``collapse``
     - slice
     - upsample and blend, previous-row SRAMs
   * - ``pix_out``
     - slice
     - output register and stall

Pixel arithmetic
----------------

This section defines every output bit. The reference model in ``model/`` follows it, and so do the testbench's
expected values. ``WB`` is ``WEIGHT_BITS`` of package ``fpb_pkg``. All divisions by powers of two are arithmetic right
shifts, which round towards minus infinity. Each of the three channels of a pixel is computed alone, and a result is a
10-bit channel value.

Pyramid
~~~~~~~

Level 0 is the camera image, ``W0 x H0`` pixels. Level ``L + 1`` has ``W = W_L / 2`` columns and ``H = H_L / 2``
rows. With ``p`` a pixel of level ``L``, ``clampx(n) = min(max(n, 0), W_L - 1)``, ``clampy`` alike and the taps
``c = (1, 4, 6, 4, 1)``:

* horizontal pass: ``h[r][i] = (sum over k = -2..2 of c[k+2] p[r][clampx(2i + k)]) >> 1``, a 13-bit value,
* vertical pass: ``q[j][i] = (sum over k = -2..2 of c[k+2] h[clampy(2j + k)][i] + 64) >> 7``.

The horizontal sums are what the row-window SRAMs hold, 13 bits for each channel in a 39-bit word.

Source coordinates
~~~~~~~~~~~~~~~~~~

Display position ``(x, y)`` of an eye lies in mesh cell ``cx = x >> 7``, ``cy = y >> 7`` with fractions
``fx = x & 127`` and ``fy = y & 127``. With ``V(i, j)`` the raw 16-bit ``u`` (or ``v``) of a vertex:

* ``A = V(cx, cy) (128 - fy) + V(cx, cy + 1) fy``
* ``B = V(cx + 1, cy) (128 - fy) + V(cx + 1, cy + 1) fy``
* ``P = A (128 - fx) + B fx``, an unsigned 30-bit number in units of 2^-18 pixel, offset by 1024 pixels.

At a cell edge both neighbouring cells give the same ``P``, so a row or column on a cell boundary can be computed from
either cell. Positions up to ``x = DISP_WIDTH`` and ``y = DISP_HEIGHT`` are used, so the vertices of column and row 31
must hold defined values.

At level ``L`` the coordinate with ``WB`` fraction bits is ``s = (P >> (18 + L - WB)) - (1024 << (WB - L))``, a signed
number. The sample's integer column is ``i = s >> WB`` and its fraction ``f = s & (2^WB - 1)``; ``v`` gives the row
``j`` and fraction ``g`` alike. The four neighbours are columns ``clampx(i)`` and ``clampx(i + 1)`` and rows
``clampy(j)`` and ``clampy(j + 1)`` of level ``L``.

Bilinear filter
~~~~~~~~~~~~~~~

With ``n = 2^WB`` and ``p00``, ``p10``, ``p01``, ``p11`` the neighbours at (column ``i``, row ``j``), (``i + 1``,
``j``), (``i``, ``j + 1``) and (``i + 1``, ``j + 1``):

* ``top = p00 (n - f) + p10 f``
* ``bottom = p01 (n - f) + p11 f``
* ``S = (top (n - g) + bottom g + n^2 / 2) >> 2WB``

Blend weights
~~~~~~~~~~~~~

For the gaze point ``(gx, gy)``, a radius ``R`` and a scale ``K`` (``R0, SCALE0`` for level 0 and ``R1, SCALE1`` for
level 1), the weight at display position ``(x, y)`` is

* ``d = (x - gx)^2 + (y - gy)^2``
* ``w = min(n, ((R^2 - d) K) >> 16)`` if ``d < R^2``, else 0.

Software chooses ``K = 2^(16 + WB) / (R^2 - Ri^2)`` for a weight that falls from 1 at an inner radius ``Ri`` to 0 at
``R``.

Collapse
~~~~~~~~

Level 2 is sampled at display positions ``(4a, 4b)``, level 1 at ``(2a, 2b)`` and level 0 at every pixel. The upsampled
value of a coarse grid ``C`` with step ``2t`` at a fine position ``(t a, t b)`` is, with ``a' = a >> 1``, ``ex = a & 1``,
``b' = b >> 1`` and ``ey = b & 1``:

* ``up = (C[a'][b'] + C[a' + ex][b'] + C[a'][b' + ey] + C[a' + ex][b' + ey] + 2) >> 2``

where ``C[a][b]`` is the grid value at display position ``(2t a, 2t b)``. The results are

* ``C2 = S2`` at ``(4a, 4b)``,
* ``C1 = (w1 S1 + (n - w1) up(C2) + n/2) >> WB`` at ``(2a, 2b)``, with ``w1`` at ``(2a, 2b)``,
* ``C0 = (w0 S0 + (n - w0) up(C1) + n/2) >> WB`` at every pixel, with ``w0`` at the pixel.

Where ``w0`` is 0 the result is ``up(C1)`` exactly, so ``S0`` is needed only where ``w0`` can be non-zero. The display
pixel is ``{2'b00, R, G, B}`` of ``C0``. The grids reach one point beyond the last display column and row (position
``DISP_WIDTH``, ``DISP_HEIGHT``), and each slice computes the coarse column on its right edge itself, so the two slices
of an eye exchange nothing.

Slice pipeline
--------------

A slice renders ``DISP_HEIGHT`` lines of ``DISP_WIDTH / 2`` pixels, starting at eye column ``X0 = slice_id[0] *
DISP_WIDTH / 2``. Each line is a pass ``y``. In pass ``y`` the slice computes C2 row ``4 ceil(y/4)``, C1 row ``2
ceil(y/2)`` and C0 row ``y``. The three rows lie between the same two mesh rows, because 128 is a multiple of 4; a row
on the lower mesh edge uses that cell with ``fy = 128``, which the cell-edge rule above allows. The C2 row holds ``W/8 +
1`` values (slice half-width ``W/2`` over 4, plus the right edge) and the C1 row ``W/4 + 1``.

The previous coarse rows stand in ``u_row2`` (C2) and ``u_row1`` (C1). C1 row ``y`` is written on even passes and read
on odd ones, where it is the upper row of ``up(C1)``. C2 row ``y`` is written on passes with ``y mod 4 = 0`` and read on
passes with ``y mod 4`` of 1 or 2, where the C1 row lies halfway between two C2 rows. Each previous-row SRAM is
therefore either written or read in a pass, never both.

Chunks and the gaze window
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A line is processed in chunks of 128 pixels aligned to the mesh cells, so that the source footprint of a chunk at each
level is a straight segment. Level 0 is fetched and sampled only for chunks in the gaze window: row ``y`` with
``|y - gy| < R0`` and chunk columns ``[128c, 128c + 128)`` that overlap ``(gx - R0, gx + R0)`` (function
``gaze_chunk`` of ``fpb_pkg``). Every pixel with ``w0 > 0`` lies in such a chunk. The level-0 path of the slice is
clock gated outside the window.

Windows and fetch
~~~~~~~~~~~~~~~~~

``fetch_ctl`` works at least two chunks ahead of the sampler. A second coordinate generator runs ahead and scans the
neighbourhoods of every sample of the chunk at each level, recording for each source row the first and last column
group needed. Each row's run of groups is requested as one or more runs of up to 16 beats (a level-0 run ends at
group 128). The runs of a chunk are written into the chunk's slot in the window SRAMs, row after row, and the slot's
row table gives, for each source row, its first group and the slot address of that group. Level 0 has a walker of its
own. Levels 1 and 2 share one walker and one run-ahead stepper, which take each chunk at level 2 and then at level 1,
since together they need only 98 samples in the 128 cycles of a chunk. Each level keeps its own slots, row tables and
request queue.

.. list-table::
   :header-rows: 1

   * - window
     - SRAMs
     - slots
     - one slot
   * - level 0
     - ``u_win0_00``, ``u_win0_01``, ``u_win0_10``, ``u_win0_11`` (row parity, column parity)
     - 4 chunks
     - 64 addresses in each bank: 64 beats of even rows and 64 of odd rows
   * - level 1
     - ``u_win1`` and ``u_win2``, address bit 7 = 0
     - 4 chunks
     - 32 addresses: 32 beats
   * - level 2
     - ``u_win1`` and ``u_win2``, address bit 7 = 1
     - 4 chunks
     - 32 addresses: 32 beats

A level-0 beat of row ``r`` writes its even-column pixels into bank ``(r & 1, 0)`` and its odd ones into bank ``(r & 1,
1)``, at the same address. A level-1 or level-2 beat writes pixels ``8g`` to ``8g + 3`` into ``u_win1`` and ``8g + 4``
to ``8g + 7`` into ``u_win2``, at the same address. A chunk whose footprint at some level needs more rows or beats than
a slot holds (16 rows in the row table, counted from the footprint's first row to its last, since the table holds a row
at its low four bits) is split into halves, down to 16 pixels. Below that the sample coordinates are clamped into the
footprint that was fetched, the chunk's pixels are not specified, and ``sts_clamp`` pulses. Meshes that magnify and tilt
rows by at most 5 degrees never come near this.

A chunk's level-2 pieces all take their slots before its level-1 pieces, and collapse takes at most three level-2
samples of a chunk before it needs the chunk's first level-1 sample. With pieces of 16 pixels, up to 16 level-2
samples must leave their slots before the walker reaches the chunk's level-1 pieces, so the sampler's level-2 output
queue holds 16 samples. Its level-1 queue holds 8, since collapse takes all but the last level-1 sample of a chunk
without waiting for the next chunk's level 2.

Fill writes have priority over sampler reads. The sampler keeps the last word read from each window SRAM for each of the
two rows of its neighbourhood, and reads again only when the neighbourhood leaves that word. A read that is still
waiting for the SRAM counts as the word held, so that the next sample does not take the word that it will replace. When
a read that it needs meets a fill write, the sampler waits until the SRAM is free, which during a burst of fill beats
can be the length of the burst. Levels 1 and 2 share one read path and one filter, and take turns sample by sample.
Together they need 0.75 samples per output pixel, and a sample is taken only with a place already reserved in its own
output queue, so a stall of one stream never blocks the other.

Schedule
~~~~~~~~

Level 2 runs ahead of level 1 and level 1 ahead of level 0, because horizontal upsampling needs the coarse sample to
the right. The path from a level-2 sample through both upsample-and-blend steps to the slice output is at most 13
cycles, and the finer levels wait for it in short queues sized from it. The slice stalls as a whole when the display
holds ``pix_ready`` low.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - ``clk``
     - ``clk``
     - 943 ps (1.06 GHz at SS, 0.63 V, 100 C)
     - everything but the APB slave
   * - ``pclk``
     - ``pclk``
     - 10 ns
     - APB slave and its side of the crossings

Uncertainty is 28 ps for setup and 8 ps for hold on both clocks, and the two clocks are asynchronous. Configuration
crosses to ``clk`` as a held snapshot qualified by a synchronized toggle, and status and mesh commits cross the same
way. Every register has a synchronous reset or none. ``rst_n`` and ``presetn`` are synchronized in their own domain and
stretched by 16 cycles, so a reset passes every pipeline stage. The enables of the clock gates of the slices, of their
level-0 sampling paths and of the pyramid builders are forced on while the main domain is in reset. The gates of the six
write streams and of the two write data entries in ``axi_wr`` are not, since only data registers without reset stand
behind them. The interface document states what a reset of each domain alone does.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both clocks run at 100 MHz. Every register is a
scan register, each chain stays in one clock domain and no chain ends on a synchronizer's first stage. Clock gates are
ICG cells behind the wrapper ``clock_gate`` with their test enable on ``scan_en``. They gate each slice when rendering
is off and it is idle, each slice's level-0 sampling path outside the gaze window, each pyramid builder while its camera
is idle, and the wide data registers of ``axi_wr`` in every cycle that does not load them.

Floorplan
---------

Sizes
~~~~~

A slice holds eight ``fakeram_256x128`` of 16.72 x 84 um (1,404 um2 each, 11,235 um2 together) and about 3,300 um2
of cells at 25,000 cells. At 54% utilization the core is about 26,800 um2, first taken as 182 x 147 um. The eight SRAMs
stand in a row along the far edge, 134 um of macro width plus the pin channels between facing pairs, and the logic
lies in the 63 um between the SRAM row and the port edge.

The top is a 3:2 rectangle. The four slices form a 2 x 2 quad, 2 x 182 + 12 = 376 um wide (a 12 um plain channel
between west and east) and 2 x 147 + 36 = 330 um tall (a 36 um spine between north and south). A west region of 130
um holds the camera and APB logic and six ``fakeram7_2048x39`` (20.33 x 166.6 um) in two rows of three, eye 0 north
and eye 1 south, with the two mesh SRAMs beside them. Strips of 12 um on the north and south edges and 25 um on the
east edge give 531 x 354 um, which is 3:2.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - west, 130 um
     - camera and APB pins, ``cam_rx``, ``pyr_build``, ``apb_regs``, the six row-window SRAMs, the two mesh SRAMs
   * - north strip, 12 um
     - AXI pins, ``axi_wr``, ``axi_rd_arb`` at the top of the plain channel
   * - plain channel and spine
     - the fill broadcast down the channel, through its repeaters, to one register stage at the quad centre, request
       and pixel buses along the spine, the clock H-tree, the north strip's clock feed up the channel
   * - east strip, 25 um
     - ``disp_merge``, display pins (eye 0 north half, eye 1 south half)
   * - south strip, 12 um
     - clock root at the south centre, ``rst_n``, scan pins

``u_slice0`` is placed north-west (R0), ``u_slice1`` north-east (MY), ``u_slice2`` south-west (MX) and ``u_slice3``
south-east (R180), so that every slice's port edge faces the spine. The quad starts 130 um from the west edge.

Keep-out
~~~~~~~~

The keep-out over the SoC's process and thermal monitor is 20 x 20 um, centred a third of the width from the west edge
(177 um) on the horizontal midline (177 um). It spans 167 to 187 um in both axes, inside the spine (159 to 195 um)
between ``u_slice0`` and ``u_slice2``. It holds no cells and no M1 to M6 routing, so the spine's east-west wires on those
layers pass it on either side, and the top's M7 passes over it.

Plain channel
~~~~~~~~~~~~~

The plain channel between the west and east slices is 12 um wide or less. It holds no function logic and no
registers, but it holds the repeaters and clock buffers of the nets that run along it, on rows of its own with their
own taps. Without them, the fill broadcast's second hop and the north strip's clock feed each run about 210 um
unrepeated from the channel's north mouth to the spine, which is too weak for a 256-bit broadcast and leaves the
north region's clock on a wire that does not speed up at FF as buffers do.

The slices' row halos of 1 um leave rows of 9.9 um (183 sites) in the channel, 754 beside each pair of slices, and
each row has a tap at both ends, as the rows elsewhere do. They are added after the taps of the other rows, which
stay as they were. The rows get the grid's M1 and M2 rails, and one M7 strap
of each rail falls in the channel, since it is wider than the straps' pitch of 10.8 um.

The second hop of the fill broadcast, from ``u_fill_pipe1`` to ``u_fill_pipe2``, is repeated in the channel: its 263
nets, with whatever buffers the placement had put on them taken off. Each net gets a repeater at each end of the
channel, 2 um inside it, so that no repair buffer is needed in the fences at the channel's mouths, and one more for
each further full 100 um between them, which for the 195 um between the ends is one halfway. Neighbouring nets'
repeaters step over 48 rows (13 um) so that their pins do not crowd one place, which leaves segments of at most
about 105 um. Each repeater is sized for the wire and pins that it drives, at 0.2 fF/um for a wire among its
neighbours: BUFx4f up to 10 fF, BUFx6f up to 16 fF, BUFx8 up to 22 fF and BUFx12f above. A net thus gets a BUFx8 at
the north end and one halfway down, and a BUFx4f at the south end beside the second stage. The repeaters and the
nets that they drive are kept as placed and sized by the later repairs, since a repair buffer on them would be
legalized outside the channel and the fences at its mouths. The north strip's clock feed has a repeater every 80 um
up the channel's centre line, as the other regions' feeds have along the spine. Every other net between the north strip
and the spine or the slices' port edges gets a chain like the fill broadcast's, run north to south or south to north:
the slices' requests, the arbiter's grants and the scan chains' hops, found by their connections through buffers
with a driver above the north slices and pins at or below their port edge, or the other way round, both within the
quad's width (119 nets in run r87). Unrepeated, these ran 220 to 280 um and missed setup by up to 101 ps (r85).

The channel's placement blockages keep most of the global placement out of it. Once the cells are placed, an
exclusive region over the channel takes their place, and only its repeaters and clock buffers belong to it, so that
the detailed placement moves every other cell out of it and keeps them out. The floorplan check fails on a cell in
the channel other than a member of the channel's group that is a buffer, a tap or fill, on a channel row without a
tap, and on a channel wider than 12 um, on the placed and on the routed top. The flow's hop check fails on a pin of
the second hop that a register of the first stage reaches other than through the channel's repeaters.

Layers
~~~~~~

The slice routes on M1 to M6 and has its supply pins on M6. The top routes signals up to M7. M8 and M9 carry the top's
power grid, which reaches the slices' M6 pins through via stacks.

Clock distribution
------------------

The root enters at the south centre. A trunk of placed buffers runs north to the quad centre (318, 177 um) and an
H-tree of matched branches feeds the four slice clock pins, which lie at the middle of each slice's port edge: 97 um
west or east of the centre and 18 um north or south of it. The four branches have equal length and equal buffers, so
the arrival spread at the slice pins is set by placement and extraction alone (20 ps allowed). The trunk and H-tree
together are about 350 um of wire, which on M5 with strong buffers takes about 150 to 200 ps. Each slice builds its own
tree once, from its clock pin, which adds 200 to 250 ps, so the insertion delay stays well inside 595 ps. The top's own
sinks are balanced to the slices' insertion delay, which the top's tree sees as the latency of each slice clock pin.

SRAM clock pins are clocked earlier than the registers that drive their inputs, by about 50 ps at SS and 30 ps at FF.
At FF a register launches in about 45 ps and an SRAM needs 50 ps of hold plus 8 ps of uncertainty, so without the
offset each of the 5,004 SRAM input pins of the assembly would need hold buffers. With it, hold is met by skew. The
register-to-SRAM setup paths pay for the offset and the SRAM read paths, which start 240 ps after the edge at SS with
the 10% derate of a typical-only view, gain it. The offset counts against the 100 ps skew target.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - display throughput
     - 4 pixels a cycle peak, 2.51 needed
     - 2 eyes x 3840 x 3840 x 90 Hz = 2.65 Gpx/s, which is 2.51 pixels a cycle at 1.06 GHz, or 0.63 per slice
   * - DRAM latency
     - 120 cycles
     - assumed by every figure below and by the testbench: a read takes 120 cycles from its address to its first
       beat, and a write response comes 120 cycles after the last data beat of its burst
   * - camera intake
     - 0.72 pixels a cycle needed, about 1.17 available
     - 2 x 2048 x 2048 x 90 Hz at 1.06 GHz. Each port takes one beat a cycle, and the writes bound the rest: 8
       bursts outstanding, each about 125 cycles from address to response, and 0.055 bursts a pixel (level 0 in
       bursts of 4 beats, level 1 of 2, level 2 of 1)
   * - DRAM writes
     - about 0.12 beats a cycle
     - 0.72 pixels a cycle x 1.33 (levels 1 and 2 add a third) / 8 pixels a beat
   * - DRAM reads
     - 0.35 to 0.75 beats a cycle, against one
     - about 0.14 beats a pixel outside the gaze window and 0.3 inside it, for meshes that magnify and tilt rows by
       at most 5 degrees, over four slices at 0.63 pixels a cycle each
   * - read latency hidden
     - two chunks ahead
     - a read takes 120 cycles to its first beat and a chunk lasts 128 cycles at full rate, so requests for chunk
       ``c + 2`` go out while chunk ``c`` is sampled, and four slots a level hold the chunks in flight
   * - fill broadcast
     - 3 cycles
     - arbiter output register in the north strip, one stage at the north mouth of the plain channel, one at the
       quad centre, then the slices' input registers; the repeaters in the channel add no stage
   * - collapse path
     - 13 cycles
     - from a level-2 sample through both upsample-and-blend steps to the slice output; the finer levels wait in
       queues sized from it
   * - static IR drop
     - 3% per rail
     - shared as 1% in the slice and 2% in the top, since the drops add
   * - SRAM power for IR
     - 5 mW per 256 x 128, 8 mW per 2048 x 39
     - estimates on abstract models

Slice port budgets
------------------

Every input of the slice is launched by a register of the top that stands beside the slice's port edge, and every
output is captured by such a register, except the fill broadcast, whose last top stage sits at the centre of the
quad. The top's side of a port path is therefore its register's clock-to-output delay (about 50 ps at SS), a few
buffers of spine wire and the spread of the clock arrival at the four slice pins (20 ps). The budgets give the top 40%
of the period on each side, which leaves room for the longer request and pixel runs along the spine, and give the
slice 60% for its port buffer and the logic between the pin and its first or last register. All port delays count
from the mean clock arrival at the slice's registers.

.. list-table::
   :header-rows: 1

   * - mode
     - ports
     - outside the slice (max)
     - inside the slice
     - outside the slice (min)
   * - ``func``
     - every input but ``clk``
     - 377 ps (40% of 943 ps)
     - 566 ps
     - 0
   * - ``func``
     - every output
     - 377 ps (40% of 943 ps)
     - 566 ps
     - 0
   * - ``shift``
     - every input but ``clk``, and every output
     - 5 ns (half of 10 ns)
     - 5 ns
     - 0

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries 5 fF, as at the top's own ports. The pins lie
on the south edge in stretches by interface, from west to east: configuration, identity and reset; pixels and status;
``clk`` at the middle; scan; requests; fill. The east end faces the centre of the quad in all four placements, so the
fill and request buses have the shortest run to the arbiter's side of the top.

Slice floorplan as placed
-------------------------

The slice keeps the planned width of 182 um, which the SRAM row needs (eight macros of 16.72 um and a pin channel of
about 12 um inside each facing pair), and takes its height from the netlist. The core is sized for 54.5% utilization of
cells, taps and SRAMs, with every flop counted as its scan twin. The pin channels are narrower than 14 um, so they hold
no rows, get no taps and stay free for the SRAM wires.

The netlist of release 1.1 has 50,145 cells, 11,762 of them registers, and about 8,150 um2 of cells with scan flops,
against 25,000 cells and 3,300 um2 planned. At 54.5% utilization the core is 181.98 x 197.64 um (732 rows) and the
outline 183.924 x 198.72 um, within the specification's 36,700 um2,
instead of 182 x 147 um. The logic region between the SRAM row and the port edge is then about 112 um deep instead of
63 um, and the top's quad grows by the same amount in each slice row.

.. list-table::
   :header-rows: 1

   * - placed slice
     - figure
   * - cells, registers
     - 49,431, 11,517
   * - utilization
     - 54.2%
   * - setup at SS, SRAM clocks 50 ps early
     - worst slack +27.4 ps, no failing endpoint
   * - hold at FF into the SRAMs, SRAM clocks 30 ps early
     - worst slack +28.2 ps
   * - global routing on M2 to M6
     - 20.2% of the tracks, M3 the fullest at 26.6%, no overflow

The SRAM row stands 24 nm below the core's north edge. The SRAMs that are turned over (R180 and MX) would otherwise
have their M4 pins half a track off the M4 grid, and the router then finds no access to any of their pins.

The four scan chains meet at the scan pins in the middle of the port edge. Each chain takes a sector around them and
runs out through one half of it and back through the other in rings of 10 um, so that its first and last flops lie
within 20 um of its pins.

Slice clock tree as built
-------------------------

The slice's tree starts at its clock pin in the middle of the port edge and is built on LVT buffers with the wire
values of M5, with the skew among the flops bounded at 40 ps. The eight SRAM clock pins get a clock latency of -50 ps
before the tree is built, which the tree builder turns into skew, so that they are clocked ahead of the registers that
drive their inputs. The figures below are from the routed slice with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - insertion delay, clock pin to the flops
     - 250 to 266 ps
     - 138 to 155 ps
   * - insertion delay, clock pin to the SRAM clock pins
     - 210 to 215 ps
     - 119 to 121 ps
   * - SRAM clock ahead of its input registers
     - 45 to 47 ps
     - 27 to 29 ps
   * - skew among the flops
     - 16.4 ps
     - 16.8 ps

The slice's insertion delay is a little above the 200 to 250 ps first assumed under "Clock distribution", which leaves
the top's trunk and H-tree about 330 ps of the 595 ps limit.

Top floorplan as built
----------------------

Every size of the top is derived in the layout flow from the abstracts of the slice and the SRAMs. The figures below are
those of release 1.0's placed slice of 183.924 x 199.26 um (738 rows), which is 52 um taller than the first estimate, so
the outline and the regions around the quad grow with it.

.. list-table::
   :header-rows: 1

   * - item
     - as built
     - plan
   * - outline
     - 706.32 x 470.88 um (1,744 rows), 3:2
     - 531 x 354 um
   * - quad
     - 379.836 x 434.7 um, west edge at 220.428 um
     - 376 x 330 um, west edge at 130 um
   * - plain channel
     - 11.988 um (222 sites), placement blockage beside the slices
     - 12 um
   * - spine
     - 36.18 um (134 rows), 211.41 to 247.59 um
     - 36 um
   * - north strip
     - 24.03 um (89 rows)
     - 12 um
   * - south strip
     - 12.15 um (45 rows)
     - 12 um
   * - west region
     - 220.428 um
     - 130 um
   * - east strip
     - 106.056 um
     - 25 um
   * - keep-out
     - 225.44 to 245.44 um in both axes, centred at (235.44, 235.44) um
     - 167 to 187 um in both axes

The quad's west edge stands 5 um west of the keep-out, which is the largest west region that keeps the keep-out in the
spine between ``u_slice0`` and ``u_slice2``. The keep-out then lies over the slices' configuration pins and west of
their clock pins, so the H-tree branches from the quad centre do not meet it. The rest of the width that the 3:2
outline demands falls to the east strip. The rows through the keep-out are cut at its edges, so that it holds no tap,
and M1 to M6 are blocked over it for signals and for the grid.

The north strip is 24 um rather than 12 um. It holds the read arbiter in a fence 120 um wide at the top of the plain
channel, beside the AXI read pins. In a strip of 12 um the arbiter's wiring overflowed the horizontal tracks, and with
the arbiter in the spine the read handshakes missed the clock by up to 120 ps, since the plain channel holds no
repeaters. The south strip stays at 12 um, and the two strips differ by about 12 um, so the keep-out on the midline
stays in the spine.

The fill broadcast's first stage, ``u_fill_pipe1``, stands in a fence of 32 x 16 um at the channel's north mouth,
with the arbiter's fence around it and the arbiter's output register. Its second stage, ``u_fill_pipe2``, stands in
a fence of 24 x 12 um at the quad centre in the spine, beside the slices' fill pins. The hop between them runs down
the channel through a chain of three repeaters a net ("Plain channel"). The flow checks that each hop ends on
registers of the stage before and of no earlier one, and that the second hop passes only through the channel's
repeaters, so that a beat reaches the slices' input registers three cycles after the arbiter's output register, and
writes the hop lengths. The table is from run r87: distances from the placed top, slacks from flat timing at SS on
the routed top.

.. list-table::
   :header-rows: 1

   * - hop
     - pins
     - longest
     - mean
     - setup slack at SS
   * - arbiter to ``u_fill_pipe1``
     - 263
     - 35.3 um
     - 11.3 um
     - +617.2 ps
   * - ``u_fill_pipe1`` to ``u_fill_pipe2``
     - 263
     - 252.8 um
     - 229.1 um
     - +435.1 ps
   * - ``u_fill_pipe2`` to the slices
     - 1,052
     - 99.3 um
     - 41.1 um
     - +205.3 ps

The hop down the channel is about 250 um, longer than the 170 um of the first estimate, since the slices grew.

Scan chains 0 to 15 pass from the top's ``clk`` registers into chain ``n mod 4`` of slice ``n / 4`` and from it into
one last top register before ``scan_out[n]``. The top's part of each chain takes a sector around the slices' scan pins
at the quad centre and runs out and back through it, so that it reaches the slice's ``scan_in`` from beside it. The
last register is the flop of that sector, outside the fences, whose input and output have the most setup slack. It
stands in a fence of 4 x 4 um in the south strip below the slice's scan pins, beside ``scan_out[n]``. The hop from a
slice's ``scan_out`` to the south edge, about 220 um over the south slices, which the floorplan sets, thus runs from
register to register with the whole period, and the port's output budget covers only a short wire.

The SRAMs of the west region stand in two rows, those of eye 0 flush with the far edge of the north slices and those
of eye 1 with the far edge of the south slices. Each row holds the three ``fakeram7_2048x39`` of its eye in R0 with
their pins to the west and a 10 um pin channel between them, and then the eye's mesh ``fakeram_256x128`` in MY with
its pins towards the 20 um corridor to the quad. Each eye's display merge stands in a fence in the east strip beside
its half of the display pins. The AXI write channels stand on the north edge over the west region, beside the pyramid
writer.

The grid adds M7 straps of 0.544 um at a pitch of 10.8 um, which land on the slices' M6 supply pins, M8 straps of
1.8 um that alternate between the rails every 3 um, and bands of three M9 straps of 1.8 um, 7.1 um apart, one band
for each rail every 50 um, the bands of the two rails 25 um apart. Signals stop at M7, so M8 and M9 carry the supply
alone; the maximum width of 2 um on both sets the number of straps rather than their width. Each rail is fed by bumps
50 um apart along its bands, whose 16 um pad covers the band's three straps, with the rows of the two rails 25 um
apart. The flow writes the straps under each bump as ``power_sources.tsv`` beside the placed design. With single
straps of 1.6 um the slices, at about 4.4 W/mm2, saw a drop of 4.9% (r41). With these bands and crossings of at most
16 cuts, the drop read 2.34% on VDD and 2.28% on VSS once each slice drew the 80.2 mW of its own run (r71; the 0.7% of
r47 was read with the slices drawing nothing). Once the top is routed, each M7-M8 and M8-M9 crossing therefore gets
the full via array that its footprint holds, 7 x 23 and 16 x 16 cuts, above the signal layers, so that no signal
moves; the drop at the slices is then 1.98% on VDD and 1.96% on VSS (r74).

Top clock tree as built
-----------------------

The root port ``clk`` at the south centre drives a trunk of placed buffers, whose last one stands at the plain
channel's south mouth and drives the channel's run north to the hub at the quad centre. There the H-tree's buffer
feeds two matched arm buffers, west and east of the centre, each of which drives the clock pins of the north and the
south slice beside it. The top's own sinks fall into five regions: the west region with the camera path and its
SRAMs, the north strip, the east strip, the south strip and the spine. Each region has a hub buffer at the quad centre
and a chain of repeaters about 60 um apart to the region's centre, from which the tree builder makes the region's
tree. The trees behind the top's clock gates are built first, as nets of their own. The trunk, the H-tree and the
feeds run on M6 and M7.

The regions are balanced to the slices' flops at SS by delay buffers behind each hub, so that the channel's load does
not change. Each group is judged by its placement estimate plus the allowance that routing adds to it, measured on
the routed top of run r85: 44 ps for the slices' flops, 51 for the west region, 69 for the north strip, 28 for the
spine, 4 for the south strip, whose feed starts at the trunk's foot, and 49 for the east strip. Balanced on the
estimate alone, the regions came out 71 ps apart (r85); with the allowances their means at SS lie within 21 ps
(r87). The north strip's feed runs up the channel's centre line with a repeater every 80 um or less, as the other
regions' feeds run along the spine. Its delay and theirs still scale less between SS and FF than the slices' trees,
which are made of cells alone: at SS the arbiter's flops arrive 8.9 ps before the slices' mean, at FF 14.0 ps after it
(r95). The port budgets count from a top register near the mean, so sign-off is not moved by this, but flat timing,
whose mean the slices' flops set, reads the AXI read inputs' hold 11 to 17 ps tighter. A clock gate whose
registers come out more than 9 ps after its region's mean moves up its region's tree. Each SRAM clock pin has a buffer of its own, fed from the net of its tree that brings it
closest to 50 ps ahead of its region, with delay buffers where even the last net is too early. The mesh SRAMs aim
25 ps later than that, since their short branches do not grow in routing as the regions do.

The detailed placement keeps cells of no group out of the fences, and the tree builder's buffers join none, so the
leaf buffers of the fenced registers in the north strip stood 60 to 80 um west of their sinks at the arbiter fence's
edge, with up to 103.5 ps of clock slew at TT (r41). A tree buffer whose sinks lie mostly in one fence now joins that
fence's group and starts at their centre; the north strip's clock pins then see at most 60 ps at TT (r52).

The figures below are from the flat assembly of run r95 with extracted parasitics (``make clock-targets``). The
clock tree of r95 is that of r87 and r88, since the hold ECO adds no clock cell.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - arrival at the four slice clock pins
     - 301.6 to 303.7 ps
     - 215.7 to 217.5 ps
   * - mean arrival at the slices' flops and SRAM clock pins
     - 534.6 ps
     - 349.8 ps
   * - mean arrival at the arbiter's flops
     - 525.7 ps
     - 363.8 ps
   * - mean arrival at every sink
     - 535.6 ps
     - 352.8 ps
   * - insertion delay, latest flop
     - 573.6 ps
     - 394.2 ps
   * - skew, all flops and SRAM clock pins
     - 86.3 ps
     - 71.6 ps

The latest flops are the pyramid builder's in the west region. The earliest pins are the slices' own SRAMs, which
lead the slices' flops by the slice's own tree, and among the top's sinks the pyramid's row-buffer SRAMs.

Flat timing and clock targets
-----------------------------

The assembly is timed flat. The top's final netlist and the slice's are linked as one design, and the router reads
the top's extracted parasitics and the slice's once for each of the four instances, under the instance's name. Each
corner (SS, TT and FF) and each mode runs in a session of its own with the top's constraints, whose port delays then
count from the mean clock arrival of the whole assembly. A net that is driven, reaches a load and has no parasitics
stops the run. The report gives the worst and total negative slack of setup and hold over all paths and over five
groups, namely paths into the SRAM inputs, paths from the SRAM clock pins, paths through the slices' inputs, paths
through their outputs, and the fill broadcast from the ``u_fill_pipe`` registers to the slices' fill registers. Any
line of negative slack fails the check.

Read flat, the port budgets count from a register inside a slice, 10 to 12 ps earlier at FF than the top register from
which sign-off and the layout flow count them with the slices' views. The AXI read inputs ``m_axi_arready`` and
``m_axi_rvalid`` feed the arbiter's flops, clocked late at FF, so their hold is the tightest of the block. After the
routed repair, the top's flow puts a delay cell (``HB1xp67``) on each path from these two inputs whose hold, as the
top reads it, is under 30 ps, at the last pin of the path that keeps 50 ps of setup at SS. The registers themselves
are left alone, because the read data reaches them with far less setup. This took flat hold at FF from -3.4 to +3.9 ps
with 212 cells, and flat setup at SS stayed at +11.5 ps (r95).

The clock targets are measured on the same assembly at all three corners in the functional mode. The arrival at a pin
is taken midway between its early and late rising edge, derates included, from the ``clk`` port. The insertion delay
is the latest arrival at any flop or SRAM clock pin, and the skew is the latest less the earliest over all of them,
the slices' included, so that the early SRAM clocks count against it. A slice clock pin is hierarchical, so its
arrival is taken at the nearest cell input on the slice's clock net. Hold buffers are the cells that the router's
hold repair inserted, whose names begin with ``hold``, and the delay cells of the routed top's hold ECO (``eco_hold``),
counted by Liberty area against all standard cells of the top and the four slices. SLVT cells are those whose master ends in ``_SL``. The ``pclk`` domain's insertion delay and
skew are reported without a limit. The same arrivals give the sheet of insertion delays at every slice and SRAM clock
pin.
