r03 and r04: first placements of the top
========================================

The top was floorplanned from the abstract of the placed slice (r02): a 3:2 outline, the quad with its 12 um plain
channel and 36 um spine, the keep-out in the spine between ``u_slice0`` and ``u_slice2``, and the SRAMs in the west
region. The first placement missed ``clk`` by 485 ps at SS. The AXI read channel's pins stood away from the read
arbiter, and the arbiter had been placed in the spine, so the read handshakes crossed the plain channel, which holds no
cells and so no repeaters. Moving the AXI read pins over the top of the channel and adding setup repair after detailed
placement gave -163 ps (r03).

The read arbiter was then fenced at the top of the channel beside its pins, and each eye's display merge in the east
strip beside its pins. In a north strip of 12 um the arbiter's wiring overflowed the horizontal tracks, so the strip
was widened to 24 um. That gave -15.4 ps on ``clk`` outside the scan ports (r04). Two faults remained that placement
could not mend:

* ``scan_out[14]`` at -317.9 ps: the chain ended far from its pin, and in the functional mode every scan output
  carries the 500 ps budget of the other ports. The chains were later stitched to start and end beside their pins
  (r07).
* ``pclk`` at -737.9 ps: ``apb_paddr`` to ``apb_prdata`` was combinational between a 5 ns input delay and a 5 ns output
  delay, and ``apb_pslverr`` was driven through gates from a ``clk`` register. The APB outputs now leave ``pclk``
  registers (commits ``990c9a5`` and ``bbb946f``).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - ``clk`` WNS at SS
     - ``pclk`` WNS at SS
     - overflow
   * - r03, first
     - stock pin order, arbiter in the spine
     - -485 ps
     - not reported
     - not reported
   * - r03
     - AXI read pins over the channel, repair after placement
     - -163 ps
     - not reported
     - 3
   * - r04
     - arbiter and merges fenced, north strip 24 um
     - -15.4 ps (scan ports aside), -317.9 ps
     - -737.9 ps
     - 1
