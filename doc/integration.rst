Ivel-FPB integration notes
==========================

``fpb_top`` is the block that the SoC instantiates: the foveated passthrough blender, in ASAP7 at 1.06 GHz (943 ps)
on ``clk`` and 100 MHz on ``pclk``, with four placements of the hardened slice ``fpb_slice`` inside it. These notes
give what the chip integration team needs to place, power, clock, reset, test and connect it. The ports, registers and
formats are those of the interface document, and the floorplan and clock tree those of the plan, sections "Top
floorplan as built" and "Top clock tree as built".

Every figure names the run that made it. Most come from run r88, which rebuilt both levels from the committed files with
the layout flow of commit ``15bba0a``. In that layout the plain channel between the west and east slices holds repeaters
and clock buffers. Runs r95 and r96 (``make signoff`` from a clean checkout of commit ``a29818a``) built the same layout
with the hold ECO of "Interface timing" added, which changes no pin, no clock cell and no figure of the outline, and the
timing, drop and scan figures come from them. In r96 both levels passed sign-off (``SIGNOFF PASS fpb_slice`` and
``SIGNOFF PASS fpb_top``) with every other step of ``make signoff``. Release 1.0 is that commit: in the same checkout,
``signoff run --release`` passed at both levels (r97 for the slice, r99 for the top, with every figure equal to r96's).
Release 1.1 laid out both levels again (slice r112, top r121) and passed sign-off at both (r120, r122, and ``--release``
for the slice in r123). Its runs replace 1.0's in the outline, clock, interface timing, slice port budget and power rows
that name them, and the other figures are 1.0's. The tables carry a run column, and the section "Updating the figures"
names the file or target behind each figure.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - run
   * - outline
     - 704.7 x 469.8 um (331,068 um2), a 3:2 rectangle
     - r115
   * - origin
     - (0, 0) at the south-west corner of the outline, DEF units of 1,000 per um
     - r88
   * - core
     - 704.376 x 469.8 um, rows from (0.972, 0.54) um at a height of 0.27 um
     - r88
   * - ``u_slice0``, north-west
     - (219.888, 247.05) um, R0
     - r115
   * - ``u_slice1``, north-east
     - (415.812, 247.05) um, MY
     - r115
   * - ``u_slice2``, south-west
     - (219.888, 12.15) um, MX
     - r115
   * - ``u_slice3``, south-east
     - (415.812, 12.15) um, R180
     - r115
   * - slice outline
     - 183.924 x 198.72 um
     - r112
   * - plain channel
     - x = 403.812 to 415.812 um (12.0 um), between ``u_slice0`` and ``u_slice1`` and between ``u_slice2`` and
       ``u_slice3``
     - r115

The outline is derived in the layout flow from the abstracts of the slice and the SRAMs, and is larger than the 531 x
354 um of the first estimate because the slice grew (plan, "Slice floorplan as placed"). The regions around the quad of
slices are the west region of 219.9 um (camera path, APB registers, six row-window SRAMs and two mesh SRAMs), the north
strip of 24 um (AXI pins, pyramid writer and read arbiter), the east strip of 105 um (display merges and pins), the
south strip of 12 um (clock root, reset and scan pins), the spine of 36.2 um between the north and south slices, and
the plain channel of 12 um between the west and east slices (r115).

The plain channel holds no function logic and no registers. Beside the slices (y = 12.15 to 210.87 um and 247.05 to
445.77 um in r115) it is an exclusive region whose only cells are the repeaters of the nets between the north strip and
the spine, the clock buffers of the north region's clock feed, and taps and fill. It had 1,508 rows of its own in r88,
754 beside each pair of slices, each of 183 sites from x = 405.432 to 415.314 um with a tap at both ends. The rows reach
about 2 um past the ends of the slices, and there they hold cells of the strips and the spine like any other row. One M7
strap of each rail runs along the channel (plan, "Plain channel").

.. list-table::
   :header-rows: 1

   * - cells beside the slices
     - count
     - use
     - run
   * - repeaters
     - 1,146 (772 ``BUFx8``, 308 ``BUFx4f``, 64 ``BUFx6f``, 2 ``BUFx12f``)
     - 382 nets between the north strip and the spine: the fill broadcast's 263 nets from its stage at the channel's
       north mouth to the one in the spine, and 119 others (the slices' requests, the arbiter's grants and the scan
       chains' hops), 4 running south and 115 north
     - r88
   * - clock buffers
     - 2 ``BUFx16f``
     - the north region's clock feed, on the channel's centre line at y = 294.3 and 372.6 um, with a third at the
       north mouth (y = 450.9 um)
     - r88

Every repeater stands in the north half, between ``u_slice0`` and ``u_slice1``. The south half holds taps and fill
alone, and the clock trunk runs up it as before, from its buffer at the south mouth to the hub at the quad centre.

Pins
----

Every signal pin is a rectangle of 0.084 x 0.024 um on M4 (west and east edges) or 0.024 x 0.084 um on M5 (north and
south edges), with its centre 0.042 um inside the outline. Only ``clk`` is fixed. The others were placed by the layout
flow and can move in a later run.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - interfaces, from the origin outwards
     - run
   * - west (x = 0)
     - M4
     - 159
     - ``cam1_*`` at y = 212.4 to 230.8 um, ``apb_*`` at y = 229.0 to 254.8 um with ``pclk`` (y = 243.756 um) and
       ``presetn`` (y = 246.348 um), ``cam0_*`` at y = 239.2 to 257.4 um
     - r88
   * - north (y = 470.88 um)
     - M5
     - 706
     - the write channels over the west region at x = 17.8 to 220.4 um, the read channels beside the arbiter at
       x = 330.4 to 417.3 um
     - r88
   * - east (x = 706.32 um)
     - M4
     - 136
     - ``disp1_*`` at y = 205.1 to 218.2 um, ``disp0_*`` at y = 241.8 to 254.8 um
     - r88
   * - south (y = 0)
     - M5
     - 37
     - ``rst_n`` (x = 96.972 um), ``scan_en`` (x = 156.3 um), ``scan_out[16:0]`` (x = 162.8 to 376.4 um),
       ``scan_in[16:0]`` (x = 227.4 to 412.8 um), ``clk`` (x = 353.148 um)
     - r88

The inputs that the block never reads lie at the corners: ``apb_pstrb[3:0]``, ``cam0_tdata[31:30]`` and
``cam1_tdata[31:30]`` at the ends of the west edge, and ``m_axi_bid[3:0]`` at the west end of the north edge. The
constant AXI write-address fields (ID, size, burst, lock, cache, protection and QoS) sit together at x = 218.5 to
220.4 um (r88). The supply pins ``VDD`` and ``VSS`` are the M9 straps of the grid, 42 of each, 1.8 um wide and the
height of the core (see "Supply").

Keep-out
--------

The keep-out over the SoC's process and thermal monitor spans 225.44 to 245.44 um in both axes, a square of 20 um
centred at (235.44, 235.44) um, a third of the width from the west edge and on the horizontal midline. It lies in the
spine between ``u_slice0`` and ``u_slice2``. The SoC must place its monitor under these coordinates, which moved with
the outline from the 167 to 187 um of the plan's first floorplan.

It holds no cells and no taps (the rows through it are cut at its edges), and no shape on M1 to M6. In the final DEF of
r88 the only shapes over it are M7 signal wires, the grid's M7, M8 and M9 straps and the grid's vias between M7 and M9.
Note that the final DEF carries the keep-out as a placement blockage alone. The obstructions on M1 to M6 are in the
floorplan's DEF (``build/fpb_top/place/2_floorplan.def``), so an abstract of the block must add them.

Supply
------

The block has one supply, ``VDD`` with ``VSS``, and no power domains or switches. The grid carries the cells' rails on
M1 and M2 with M5 and M6 straps as in the slice, M7 straps of 0.544 um at a pitch of 10.8 um that land on the slices' M6
supply pins, M8 straps of 1.8 um that alternate between the rails every 3 um, and bands of three M9 straps of 1.8 um,
7.1 um apart, one band of each rail every 50 um, the bands of the two rails 25 um apart. Each M7-M8 and M8-M9 crossing
has the full via array that its footprint holds (plan, "Top floorplan as built").

The static drop was analysed with a bump of 16 um on each band every 50 um, the bumps of the two rails 25 um apart in
both axes. Each bump feeds the three M9 straps under its pad, at five points on each, which are the feed points of
sign-off's IR check (``signoff/fpb_top.power.toml``, generated from ``build/fpb_top/place/power_sources.tsv``). The SoC
must place its bumps at these centres, or the drop must be analysed again.

.. list-table::
   :header-rows: 1

   * - rail
     - bumps
     - centres, um
     - run
   * - ``VDD``
     - 126 (14 columns of 9)
     - x = 38.372 + 50 i for i = 0 to 13, y = 25.54 + 50 j for j = 0 to 8
     - r88
   * - ``VSS``
     - 126 (14 columns of 9)
     - x = 13.372 + 50 i for i = 0 to 13, y = 50.54 + 50 j for j = 0 to 8
     - r88

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
     - run
   * - static drop, top, with each slice drawing the 80.2 mW of its own run
     - 1.98% on ``VDD``, 1.96% on ``VSS``, at the slices
     - 2%
     - r96
   * - static drop, slice
     - 0.23%
     - 1%
     - r88

The specification shares 3% of static drop per rail as 2% in the top and 1% in the slice. The top's drop of r96 counts
each slice at the power of its own run, since ``make signoff`` runs the slice's sign-off first. The channel's
repeaters and taps did not move it from the 1.98% of r74, the last layout without them. It leaves little to spare,
so a change of the grid or of the slices' power must be analysed again.

Layers
------

.. list-table::
   :header-rows: 1

   * - layer
     - use in the block
   * - M1
     - the cells' pins and rails, no routing
   * - M2 to M6
     - signals of the top and of the slices, the cells' rails on M2, the grid's M5 and M6 straps, the slices' M6 supply
       pins
   * - M7
     - the top's signals (the fill broadcast, clock trunk and H-tree among them) and the grid's M7 straps
   * - M8
     - supply alone, straps of 1.8 um every 3 um
   * - M9
     - supply alone, bands of three straps under the bumps, which are the supply pins
   * - Pad
     - nothing

No layer up to M9 is left free above the block. Signals stop at M7, and M8 and M9 carry the grid. The block draws
nothing on the Pad layer.

Clocks
------

``clk`` enters at its fixed pin at (353.148, 0.042) um on M5, at the middle of the south edge. A trunk of placed
buffers runs from it to the plain channel's south mouth, and its last buffer drives the run up the channel's south half
to the hub at the quad centre. There the H-tree feeds the four slice clock pins, and hub buffers feed the trees of the
west region, the spine, the east strip and the north strip. The north strip's feed runs up the channel's north half
through its clock buffers, about 78 um apart. The south strip's hub stands at the trunk's foot beside the channel's
south mouth (plan, "Top clock tree as built"). ``pclk`` enters on the west edge at (0.042, 243.756) um on M4 and
clocks the APB slave and its side of the crossings.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - limit
     - run
   * - insertion delay, ``clk`` pin to the latest flop or SRAM clock pin
     - 554.6 ps
     - 435.4 ps
     - 374.9 ps
     - 595 ps
     - r121 (flat)
   * - clock latency of ``clk`` by sign-off, the mean over the top's registers
     - 539.6 ps
     - 427.5 ps
     - 365.2 ps
     -
     - r88
   * - skew across ``clk``, SRAM clock pins included
     - 68.4 ps
     - 49.7 ps
     - 51.1 ps
     - 100 ps
     - r121 (flat)
   * - arrival at the four slice clock pins
     - 293.5 to 293.8 ps
     - 238.1 to 238.4 ps
     - 208.1 to 208.4 ps
     - 20 ps spread
     - r121 (flat)
   * - insertion delay of ``pclk``
     - 249.2 ps
     - 193.8 ps
     - 162.7 ps
     -
     - r121 (flat)
   * - skew across ``pclk``
     - 9.9 ps
     - 3.6 ps
     - 4.2 ps
     -
     - r121 (flat)

The insertion delay at every slice and SRAM clock pin, at all three corners, is in the insertion-delay sheet
``doc/clock_insertion.csv`` (``make insertion-sheet``, r121).

The block assumes the following of the arriving clocks:

* ``clk`` has a period of 943 ps at SS (0.63 V, 100 C) with the constraints' default waveform, high for the first half.
  Every flop takes the rising edge.
* ``pclk`` has a period of 10 ns and no phase relation to ``clk``. Every crossing between them is synchronized inside
  the block.
* Each clock pin is driven as by a ``BUFx4_ASAP7_75t_R``, and the latency counts from the pin.
* The constraints hold an uncertainty of 28 ps for setup and 8 ps for hold on both clocks, which must cover the
  arriving clock's jitter.
* In the ``shift`` mode both clocks run at 100 MHz.

The port budgets of the top (see "Interface timing") count from the mean clock arrival at the block's registers. The
SoC's registers on the other side of each interface are thus assumed to be clocked at that moment, about the clock
latency above after the edge at the ``clk`` pin. The SoC's tree must reach the block's ``clk`` pin that much ahead of
its own interface registers, or the budgets must be moved by the difference. Every port register of the top is clocked
within 24.0 ps of the mean at SS, 17.3 ps at TT and 28.5 ps at FF, against 47.2 ps allowed (r88).

Resets
------

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - description
   * - ``rst_n``
     - ``clk``
     - main reset, active low, asynchronous to ``clk``, which must reset the AXI interconnect too
   * - ``presetn``
     - ``pclk``
     - APB reset, active low, asynchronous to ``pclk``

Each reset enters a two-flop synchronizer of its own clock and is held inside for 16 further cycles after the
synchronized release. Every register has a synchronous reset or none, so each clock must run while its reset is low, and
each reset must be held low for at least 16 cycles of its own clock. The edge on which the first transfer can be
accepted is given in the interface document, section "Clocks and resets". The slices leave reset one ``clk`` cycle
after the top's main domain, through a register beside each slice. The constraints bound each reset pin to its
synchronizer's first stage within 943 ps and check no hold there.

The interface defines a reset of either domain alone, so no release order is required. A reset of ``clk`` alone keeps
the APB registers, and the main domain takes the configuration again after the release. A reset of ``pclk`` alone
returns the registers to their defaults, which stop intake and rendering at the next frame boundary, and leaves the main
domain and the mesh SRAMs untouched. While a domain is in reset its ports accept no transfer, as the interface document,
section "Clocks and resets", lists.

Modes and scan
--------------

The block has two modes. In ``func``, ``scan_en`` is held at 0. In ``shift``, ``scan_en`` is held at 1 and both clocks
run at 100 MHz. Scan is entered by setting ``scan_en`` to 1 with the clocks at 100 MHz or slower. There is no other test
pin. ``scan_en`` is also the test enable of every clock gate, so every register sees its clock during shift. Every
register is a scan register (``SDFH``), and since each stores its scan input and drives ``QN``, a value shifted through
a chain arrives inverted once for every flop.

There are 17 chains, each from ``scan_in[n]`` to ``scan_out[n]``. Chain ``n`` of 0 to 15 runs through the top's
``clk`` registers, chain ``n mod 4`` of slice ``n / 4`` and one last top register in a fence of its own in the south
strip, below the slice's scan output (x = 314.4 to 346.4 um and 491.7 to 523.7 um). Chain 16 holds the ``pclk``
registers. The lengths are those of the stitching in the layout of r88, which the hold ECO of r95 did not change. The
scan shift simulation (``make scan-top``) passes on all 17 chains of the final netlist of r95.

.. list-table::
   :header-rows: 1

   * - chain
     - ``scan_in`` x, um
     - ``scan_out`` x, um
     - clock
     - slice chain
     - flops
     - output inverted
   * - 0
     - 405.42
     - 242.988
     - ``clk``
     - ``u_slice0`` 0
     - 3,577
     - yes
   * - 1
     - 280.044
     - 251.052
     - ``clk``
     - ``u_slice0`` 1
     - 3,578
     - no
   * - 2
     - 408.684
     - 177.42
     - ``clk``
     - ``u_slice0`` 2
     - 3,578
     - no
   * - 3
     - 401.772
     - 168.78
     - ``clk``
     - ``u_slice0`` 3
     - 3,579
     - yes
   * - 4
     - 412.812
     - 211.5
     - ``clk``
     - ``u_slice1`` 0
     - 3,578
     - no
   * - 5
     - 410.892
     - 244.908
     - ``clk``
     - ``u_slice1`` 1
     - 3,578
     - no
   * - 6
     - 404.172
     - 250.572
     - ``clk``
     - ``u_slice1`` 2
     - 3,578
     - no
   * - 7
     - 402.828
     - 195.564
     - ``clk``
     - ``u_slice1`` 3
     - 3,579
     - yes
   * - 8
     - 246.252
     - 162.828
     - ``clk``
     - ``u_slice2`` 0
     - 3,574
     - no
   * - 9
     - 280.524
     - 283.308
     - ``clk``
     - ``u_slice2`` 1
     - 3,576
     - no
   * - 10
     - 405.9
     - 276.012
     - ``clk``
     - ``u_slice2`` 2
     - 3,575
     - yes
   * - 11
     - 398.892
     - 284.076
     - ``clk``
     - ``u_slice2`` 3
     - 3,572
     - no
   * - 12
     - 402.156
     - 365.004
     - ``clk``
     - ``u_slice3`` 0
     - 3,578
     - no
   * - 13
     - 403.116
     - 370.092
     - ``clk``
     - ``u_slice3`` 1
     - 3,578
     - no
   * - 14
     - 400.908
     - 375.372
     - ``clk``
     - ``u_slice3`` 2
     - 3,577
     - yes
   * - 15
     - 400.044
     - 376.428
     - ``clk``
     - ``u_slice3`` 3
     - 3,579
     - yes
   * - 16
     - 227.436
     - 181.452
     - ``pclk``
     -
     - 857
     - yes

The slice's chains hold 2,879, 2,879, 2,879 and 2,880 flops (r88). The chains were stitched by location in the
layout, so their lengths and order can change with any later layout. The simulation checks each chain's length and
polarity in shift alone. Capture with ``scan_en`` at 0 has not been simulated, and no test patterns have been generated.

Note that ``scan_en`` is held constant by case analysis in both modes of the constraints, so no path from it is timed.
The layout flow gives it a buffer tree, but the time it takes to settle at every register when it changes between shift
and capture is not established.

Interface timing
----------------

Every input is driven as by a ``BUFx4_ASAP7_75t_R`` and every output carries 5 fF. The budgets below are the SoC's share
of each path outside the block, counted from the mean clock arrival at the block's registers, with a minimum of 0 on
every port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block, ``func``
     - outside the block, ``shift``
   * - ``cam0_*``, ``cam1_*``
     - ``clk``
     - 380 ps
     - 5 ns
   * - ``disp0_*``, ``disp1_*``
     - ``clk``
     - 425 ps
     - 5 ns
   * - ``m_axi_*``
     - ``clk``
     - 500 ps
     - 5 ns
   * - ``apb_*``
     - ``pclk``
     - 5 ns
     - 5 ns
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - 500 ps
     - 5 ns
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``pclk``
     - 500 ps
     - 5 ns

``rst_n`` and ``presetn`` are asynchronous and have no budget (see "Resets"). With these budgets, sign-off's worst slack
over the whole top, which times the slices by their Liberty views, is +22.8 ps of setup at SS and +10.1 ps of hold at
FF (r122). The flat assembly of the top and its four slices has +11.7 ps of setup at SS and +8.0 ps of hold at FF,
with no endpoint failing (r121). ``m_axi_wready`` reaches only the AXI writer's entry pointers, entry count and
``m_axi_wvalid``, and the write data outputs leave through a multiplexer with +18.1 ps of setup at SS against their
budget (r121).

The tightest inputs are ``m_axi_arready`` and ``m_axi_rvalid``, whose paths into the read arbiter close hold at FF with
the least margin. The arbiter's flops are clocked late at FF, and read flat the budgets count from a register inside a
slice, 10 to 12 ps earlier than the top register from which sign-off counts them. The routed top therefore carries delay
cells of a hold ECO on these paths (plan, "Flat timing and clock targets"), 285 in r121. Without them flat hold missed
by 3.4 ps in 1.0 (r88). The SoC must keep the minimum input delay of these two inputs at 0 or more.

DRAM port
---------

``m_axi_`` is an AXI4 master with 256-bit data, 40-bit addresses and 4-bit IDs. The SoC's interconnect must accept the
following behaviour (interface document, sections "DRAM port" and "DRAM layout"):

* Every burst is INCR with 32-byte beats, at most 16 beats long and with every strobe set, and never crosses a 4 KB
  boundary.
* Writes use ID 0, with at most 8 bursts outstanding. Write data follows the order of the write addresses, and the data
  of a burst may start before its address is accepted.
* Reads carry the ``ARID`` of the interface document, section "DRAM port". Bursts of different IDs may return in any
  order and interleave their beats, but the bursts of one ID must return in order. A slice has at most 64 beats
  outstanding at each level.
* ``m_axi_rready`` is high whenever the main domain is out of reset, so the block never holds back read data.
* A read response of SLVERR or DECERR is passed on with its data. The slice that asked for it renders from that data
  and sets the eye's read-error flag in ``ERR``. A write response other than OKAY sets the write-error flag. Only bit 1
  of ``m_axi_rresp`` is read, and ``m_axi_bid`` is not read.
* Lock, cache, protection and QoS are constant (``0``, ``4'b0011``, ``3'b000``, ``0``).
* A reset of the main domain abandons every transaction in flight, so the interconnect must be reset by the same
  ``rst_n``.

Each eye has three frame buffers, whose base addresses (``BUF_BASE``) hold address bits 39:12 and are therefore aligned
to 4 KB. A buffer holds level 0 at offset 0 (row pitch 8,192 bytes), level 1 at 16 MB (4,096 bytes) and level 2 at
20 MB (2,048 bytes), whatever the configured image size, so each buffer spans 21 MB, and the three buffers of an eye
must not overlap.

From release 1.1 a frame-buffer guard refuses a camera frame whose ``WR_SEL`` names the buffer that its eye is
rendering from, or the ``RD_SEL`` in force while the eye's rendering is enabled (interface document, section "Camera
ports"). A refused frame is discarded as one of a disabled camera: nothing is written, ``CAM_ACTIVE``, ``FRAMES`` and
the ``WR`` field of ``BUF_ACTIVE`` stay as they were, and intake waits for the next ``tuser``. Each refusal sets the
camera's sticky buffer-conflict flag, ``ERR`` bit 7 for camera 0 and bit 8 for camera 1, within 13 ``pclk`` cycles.
They clear by writing 1, as the other ``ERR`` bits do, and a refusal in the same cycle as the clear wins. The guard
compares buffer indices only, and it judges a frame at its first beat alone, so software must still not select for
display a buffer that its camera is writing. To swap buffers, software moves ``WR_SEL`` first, waits for the ``WR``
field of ``BUF_ACTIVE`` to show it, and then changes ``RD_SEL`` or sets ``RENDn_EN``. Release 1.0 has no guard, and
its ``ERR`` bits 8:7 read 0.

APB port
--------

``apb_`` is an APB4 slave on ``pclk`` with a 12-bit address. Every access completes in its first access cycle, except a
write of ``MESH_DATA3``, which commits a mesh word and holds ``apb_pready`` low until the main domain has acknowledged
it. An access to an unmapped or unaligned address reads 0, completes with ``apb_pslverr`` and has no effect. Write
strobes are ignored, so every write updates the whole register, and a write to a read-only register completes without
error and has no effect. A mesh commit completes with ``apb_pslverr`` and no effect while the main domain is in reset or
the eye's ``MESH_READY`` is clear, and the interface document, section "APB port", gives the outcome of a commit
issued just after a ``CTRL`` write. ``apb_pready`` is low while the APB side is in reset. The register map is in the
interface document, section "Register map".

Camera and display streams
--------------------------

The camera ports are AXI4-Stream slaves on ``clk``. The first beat of a frame waits with ``camN_tready`` low until every
write of the previous frame has its response, so the blanking between camera frames must cover the DRAM write latency.
On lines that complete a level-1 output line the port takes at most four beats in any five cycles. The display ports
are AXI4-Stream masters that never withdraw ``dispN_tvalid`` before the beat is taken, and back-pressure on one eye
stalls only that eye.

Slice port budgets
------------------

Each slice input is launched, and each output captured, by a register of the top, which the budgets give 40% of the
period outside the slice (plan, section "Slice port budgets"). The table ``doc/slice_port_budgets.csv`` (``make
port-budgets``) gives, for every slice port group in both modes, its input or output delay, the share of the period,
the top's register stage on the other side and where it stands, and the worst flat slack through the slices' pins of
that group, setup at SS and hold at FF.

In r121 (the layout of release 1.1) no path through a timed group fails. The least setup slack at SS in ``func`` is
+46.6 ps from the arbiter's request-ready outputs into the slices, and the least hold slack at FF is +32.3 ps from the
status outputs into the frame controllers. Three groups have no timed path. The clock pin carries none, ``slice_id`` is
tied by tie cells beside each slice, and ``scan_en`` is held constant by case analysis in both modes.

Power
-----

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - total, workload run (``test=workload,seed=1``, 20.8 us), ``func`` at TT
     - 422.07 mW (8,791 nJ)
     - r96, sign-off's record, with each slice at the power of its own run
   * - total, workload run of 1.1 (writes answered 120 cycles after their last beat), ``func`` at TT
     - 304.71 mW
     - r122, sign-off's record, with each slice at the 51.29 mW of its own run (r120)
   * - the top without its slices, the same run
     - 101.4 mW, of which 79.4 mW in its eight SRAMs and 22.0 mW in its own cells
     - r88, from sign-off's power report and its SRAM power estimates
   * - each slice, from its own workload run
     - 80.2 mW, of which 59.6 mW in its eight SRAMs
     - r88
   * - the top's 40 SRAMs together, slices' included
     - about 318 mW
     - r88, derived

The top's sign-off of r96 counts each slice at the 80.16 mW of its own run. That of r88 ran before the slice's had
written its report and gave the slices no power.

The power is given at TT alone, and no peak current or power at SS or FF has been analysed.

Estimates
---------

The SRAMs are the kit's ``fakeram_256x128`` and ``fakeram7_2048x39`` models, which have abstract layouts and a
Liberty view at TT alone. The following figures rest on them and are estimates until real memories replace them:

* every timing figure on a path into or out of an SRAM, at SS and FF alike. The typical view takes twice the derate of
  the cells (10%), and the fast corner of the layout flow and of the flat assembly reads a renamed copy of it. In r88
  the flat assembly's paths into the SRAMs have +190.6 ps of setup at SS and +17.5 ps of hold at FF, and those out of
  them +104.0 ps and +157.1 ps.
* the hold into the SRAMs, which is met against the model's hold requirement by clocking their clock pins ahead of
  their input registers, by 24.0 to 27.2 ps at FF in the slice in r88 (plan, "Slice clock tree as built").
* about three quarters of the 422 mW, which is SRAM power from the models, and the static drop, which follows from it.
* the outline and every size derived from it, since the SRAM abstracts (16.72 x 84 um and 20.33 x 166.6 um) set the
  slice's width, the west region and the SRAM rows.

The power and the drop are also figures of TT alone.

Open
----

* Flat hold at FF is +8.0 ps on the AXI read inputs, below the aim of 10 ps (r121, see "Interface timing").
* ``scan_en`` is not timed, capture is not simulated and no test patterns exist (see "Modes and scan").
* The final DEF lacks the keep-out's obstructions on M1 to M6 (see "Keep-out").
* The SoC's bumps must match the feed points of "Supply", and its monitor the keep-out.
* The SRAMs are models, and every figure of "Estimates" changes with real memories.

Updating the figures
--------------------

.. list-table::
   :header-rows: 1

   * - figures
     - source in the build of a run
   * - outline, slice placements, pins, keep-out, fences, plain channel
     - ``build/fpb_top/final/fpb_top.def``
   * - repeaters of the plain channel
     - the global placement log, ``build/fpb_top/orfs/logs/asap7/fpb_top/base/3_3_place_gp.log``
   * - bumps and feed points
     - ``build/fpb_top/place/power_sources.tsv`` and ``signoff/fpb_top.power.toml`` (``make power-sources``)
   * - insertion delay, skew, slice pin spread
     - ``build/fpb_top/flat/targets.txt`` (``make clock-targets``) and ``doc/clock_insertion.csv`` (``make
       insertion-sheet``)
   * - flat setup and hold
     - ``build/fpb_top/flat/timing.txt`` (``make flat-timing``)
   * - slice port budgets
     - ``doc/slice_port_budgets.csv`` (``make port-budgets BUDGET_RUN=rNN``)
   * - chains and their lengths
     - ``build/fpb_top/place/scan_chains.txt`` and the log of ``make scan-top``
   * - sign-off slack, clock latency, port register skew, power, drop, DRC windows
     - ``report.json`` in the sign-off folder of each level (``build/signoff/r88_top`` and
       ``build/signoff/r88_slice`` for r88), and its ``timing``, ``power`` and ``ir`` reports
