r09 and r10: clock tree and routing of the slice
================================================

The slice's tree is built from its clock pin on LVT buffers with M5 wire values and a skew bound of 40 ps. The SRAM
clock pins are taken off the register tree and given pin latency, which the tree builder turns into skew, so that
they are clocked ahead of the registers that drive their inputs (finding R4 of the review). After the tree the slice
met at +16.1 ps at SS and +9.1 ps of hold at FF (r09).

Global routing first stopped with no access to any of the 2,072 SRAM pins. The turned-over SRAMs' M4 pins lay 24 nm
off the M4 tracks. The SRAM row is now placed 24 nm lower, which puts every pin on a track (commit ``f8cf16f``).
Routing then finished with no overflow, no router violations and no antenna violations (r10).

.. list-table::
   :header-rows: 1

   * - figure, extracted parasitics
     - SS
     - FF
   * - insertion delay, clk pin to 11,517 flops
     - 250.0 to 266.4 ps
     - 138.2 to 155.0 ps
   * - skew among flops
     - 16.4 ps
     - 16.8 ps
   * - SRAM clock ahead of its input registers
     - 44.8 to 47.2 ps
     - 26.8 to 29.4 ps
   * - setup WNS
     - +32.5 ps
     - +283.1 ps
   * - hold WNS
     - +31.8 ps
     - +11.5 ps
   * - hold into SRAM inputs
     - +91.2 ps
     - +19.0 ps

The repair added 2,679 hold buffers of 232.9 um2, 2.71% of the cell area of 8,597 um2.
