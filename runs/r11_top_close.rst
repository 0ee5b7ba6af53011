r11: the top's placed timing closed
===================================

Two kinds of path missed in r08, and both were mended at their cause.

* The north slices' scan chains ended on the slice's own last flop, whose output then ran about 240 um over the south
  slices to ``scan_out`` on the south edge, with the 500 ps output budget that the functional mode gives every port.
  One top flop of each chain that passes through a slice now follows the slice's chain, fenced in the south strip below
  the slice's scan pins, so the long hop is a flop-to-flop path with the whole period (``flow/fpb_top/scan_tails.tcl``).
  The flop is chosen outside the other fences, since an earlier trial took a fill-broadcast flop and stretched the fill
  hops to 562 um.
* ``m_axi_awready`` drove the AW address registers' enables. The address registers now load only while ``awvalid`` is
  low, so the ready reaches only the valid flop, and the write data's ready only chooses between two counts worked out a
  cycle ahead (commit ``026bb5a``). The writer then accepts at most one address every two cycles, which its bursts
  never need faster.

.. list-table::
   :header-rows: 1

   * - figure at SS
     - r08
     - r11
   * - ``clk`` WNS / TNS
     - -89.1 / -483.4 ps
     - +22.3 / 0 ps
   * - ``pclk`` WNS
     - +3,788 ps
     - +3,685 ps
   * - worst ``scan_out`` slack
     - -89 ps
     - +44 ps
   * - AW address path
     - -24.5 ps
     - +173 ps
   * - hold into SRAMs at FF
     - +25.5 ps
     - +24.5 ps
   * - global-route overflow
     - 4
     - 8

The thinnest paths left are ``m_axi_wready`` into the write streams' counts, at +22 to +32 ps. In one intermediate run
``m_axi_awaddr[15]`` and ``[16]`` came out at -18 ps, because the AW pins stand above the north-west SRAM column and the
address flops' outputs run about 200 um over it, where no buffer can stand.
