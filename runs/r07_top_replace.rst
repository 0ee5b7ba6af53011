r07 and r08: the top on the new slice
=====================================

The top was placed again on the abstract of the slice of r06, with the fill broadcast's first stage fenced at the
channel's north mouth and its second at the quad centre, since the plain channel holds no cells. The longest hop, down
the channel, is 251 um and meets with 171 ps to spare. The top's chains now pass into the slices' chains and start and
end beside their pins, which took the scan outputs from -318 ps to +8.9 ps. ``pclk`` met with the registered APB
outputs. ``clk`` missed by 22.6 ps on the pyramid builder's adders, about 25 logic levels on short wires (r07).

The horizontal sum and the window lane's accumulator were each split over two register stages (commit
``8999039``), after which the top met at +11.1 ps. The placed top then turned out to hold 11,045 cells that the
don't-use list bars (HB1xp67, INVxp33 and kin), all put there by the repair after detailed placement, whose session had
no list. With the list honoured in every layout step, the repair had no small cells to resize to, and ``clk`` missed by
89.1 ps (r08) on two kinds of path: the north slices' scan outputs, whose last hop runs about 240 um over the south
slices where no buffer can stand, and ``m_axi_awready`` into the AW address registers. A rerun with the same files gave
-99.0 ps, so the repair varies by about 10 ps between runs.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - ``clk`` WNS / TNS at SS
     - ``pclk`` WNS at SS
   * - r07
     - slice of r06, fill stages fenced, chains by their pins
     - -22.6 / -166.0 ps
     - +3,716 ps
   * - r07, second
     - pyramid sums in two stages
     - +11.1 / 0 ps
     - +3,787 ps
   * - r08
     - don't-use list honoured in every step
     - -89.1 / -483.4 ps
     - +3,788 ps
