r31 to r41: the top closed on sign-off's parasitics
===================================================

r31 rebuilt both levels from a clean checkout at commit ``0b967ed``. The slice came out as in r10, and the top as in
r29, with the skew across the main domain at 110.7 ps at SS. The mesh SRAMs' own clock buffers had come out close to
their estimate while the regional trees grew about 30 ps in extraction, so the SRAMs led their region by about 75 ps.
They now aim 25 ps closer to their region's estimate, and r32 measured 94.0 ps of skew. A step that moved clock gates
up their region's tree when their registers' mean lay more than 10 ps off the region's was tried in r32 as well. It
moved no gate, since the gated trees balanced within 10 ps in the estimate, and it was dropped.

r34 ran sign-off's structure, electrical, slack, parasitics and corners checks on r32. Setup missed by 50.8 ps from
``u_arb.req_ready[3]`` to ``u_slice3`` and hold by 6.2 ps on the AXI read inputs, where the flow's own figures had
been +8 and +10 ps. On the same timer, sign-off's parasitics made the north clock feed's stage 183 ps against the
flow's 128 ps, and the long data wires were about 37% slower. The flow's extraction left the vias at 0 ohm, and with
the platform's via resistances set (r35) the feed still came out 120 ps against 163 ps from the same resistance and
capacitance. The final SPEFs of both levels and the slice's views are now extracted by OpenROAD, as sign-off's are
(``tools/README.rst``), and flat timing reads them.

The north region hangs on a feed of 205 um up the plain channel, which holds no repeater. Its wire delay does not
shrink at FF as the other regions' buffers do, so a region balanced at SS is late at FF, where hold into the AXI read
registers failed. Balanced as if 36 ps later (r36), the region was 15 ps early at SS and 22 ps late at FF, and hold
missed by 10 ps. Balanced as if 54 ps later (r39), it is 32 ps early at SS and 11 ps late at FF, and the routed repair
keeps 18 ps of hold in its own view (r40), which sign-off reads as met.

The fill broadcast's 263 nets down the same channel were tried on restricted layers, to keep the router from stepping
a few of them between M3 and M7 hundreds of times, which took their slew to 684 ps in r32. Each try made something
else worse, and the nets are left free again:

.. list-table::
   :header-rows: 1

   * - run
     - fill nets
     - north feed
     - result
   * - r35
     - all on M6 and M7
     - 59 fF, 380 ps slew at its end
     - sign-off: 38 pins over the slew limit, setup -64 ps, hold -24.8 ps
   * - r37
     - M4-M5 and M6-M7 in turn
     - 48 fF
     - flat: setup -58.5 ps, hold -31.5 ps
   * - r38
     - M3 to M5
     - not measured
     - the routed repair's own view: 207 pins over limits, setup -86.5 ps; stopped before sign-off
   * - r39, r40
     - free
     - 32 fF
     - sign-off: 6 pins over the slew limit, the worst 344 ps against 320

Sign-off's electrical, slack and clocks checks on each candidate (runs named ``rNN_top_check``):

.. list-table::
   :header-rows: 1

   * - run
     - setup (SS)
     - hold (FF)
     - slew
   * - r34 (layout r32)
     - -50.8 ps, 19 endpoints
     - -6.2 ps, 91 endpoints
     - 4 pins, worst 684 ps
   * - r35
     - -64.0 ps, 2 endpoints
     - -24.8 ps, 347 endpoints
     - 38 pins, worst 422 ps
   * - r36
     - met
     - -10.1 ps, 41 endpoints
     - 10 pins, worst 642 ps
   * - r39
     - met
     - -6.2 ps, 50 endpoints
     - 6 pins, worst 344 ps
   * - r40
     - met, 36 of 36 slack items
     - met
     - 6 pins, worst 344 ps

Flat timing of the assembly on r40 (``make flat-timing clock-targets``), with the top's and the slices' final
netlists and OpenROAD's SPEFs:

.. code-block:: text

   setup slow func, all paths: wns 3.4 ps, tns 0.0 ps, 0 of 122151 endpoints failing
   hold fast func, all paths: wns -4.1 ps, tns -37.5 ps, 21 of 121662 endpoints failing
   PASS insertion delay slow: 556.4 ps at u_cam.u_pyr0.g_lane[1].u_lane.column[3]$_DFFE_PP_/CLK (flop), limit 595 ps
   PASS skew slow: 73.7 ps, from 482.6 ps at u_slice1/u_collapse.u_row1.u_ram/clk (sram) to 556.4 ps, limit 100 ps
   PASS slice clock pin spread slow: 2.6 ps, limit 20 ps
   PASS skew fast: 68.8 ps, limit 100 ps
   PASS hold buffers: 22447 of 1788.7 um2, 4.13% of 43308.5 um2 of cells, limit 10%
   PASS SLVT cells: 0 of 281410, 0.00%, limit 35%
   clock targets: 11 passed, 0 failed

The 21 hold misses of the flat assembly, up to 4.1 ps, are AXI inputs into the read arbiter in the north strip. Sign-off
times the top with the slice's Liberty views and passes them, while the flat assembly, whose mean clock arrival
counts every flop of the slices, does not. The six slew misses are on fill-broadcast nets down the plain channel,
up to 7.5% over the limit.

Sign-off's clocks check then found 348 clock pins of the north strip with up to 103.5 ps of slew at TT, against
60 ps (r41). The strip is 24 um tall, and the tree builder's leaf clusters of up to 37 sinks span long wires there;
its own report for the north tree gave 172 ps at a register. Two layouts were made in a separate build, neither of
which has landed. With clusters of at most 24 sinks and 25 um in every region (r42), no clock pin was over 60 ps at TT
in the flat assembly and hold was met within 0.3 ps, but the camera inputs missed setup by up to 16 ps, since the
routed repair had put a delay cell at the input port and three hold buffers behind it. With the smaller clusters in
the north region alone (r45), the routed repair's own view was still 76.5 ps short of setup, and the run was not taken
further.
