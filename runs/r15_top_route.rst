r15 to r30: the top's clock tree, routing and first checks
==========================================================

The logs of these runs were lost with the machine that ran them. What they decided stands in the commits that
followed them, and the figures below are those that the commits give.

The stock tree builder, run once over the whole top from the root, came out 13 to 18 buffers deep and 550 to 850 ps
long, since it balanced the slices' clock pins, the SRAMs and the regions of top logic as one tree. The tree was
then built in parts (commit ``6542f8e``). A trunk of placed buffers runs from the root port at the south centre up
the plain channel to a hub at the quad centre, and an H-tree of two matched arms feeds the four slice clock pins.
Five regions of top logic (west, north, east, south and the spine) each get a hub buffer and a chain of repeaters to
the region's centre, from which the tree builder makes the region's tree. Delay buffers behind each hub bring the
regions to the slices' flops at SS, and the SRAM clock pins are fed from earlier nets of their tree. In the
placement estimate the regions then balanced at 488 to 494 ps, and the top routed with no router violations.

The exclusive fences of the display merge, which stood across the display pins, sent the display outputs' buffers
120 um round them (-80 ps). Fences now take their members without keeping repair and clock buffers out, and the
routed top is repaired on extracted parasitics with 10 ps of hold and 5 ps of setup in hand (commit ``6d959aa``).
The routed top was then at -16.9 ps of setup on the read-data inputs behind hold buffers and +15.0 ps of hold.

``scan_en`` had no buffer tree, with a slew of 401 ps at the scan-enable pins, since the flow read constraints that
held it by case analysis. The flow now reads its own constraints with ``scan_en`` free. The port budgets are read
again on the extracted layout before the routed repair, the slices are balanced to their insertion from the arm
buffers' edge (235.4 ps at SS) rather than from the port driver's (256.6 ps), and SRAM clocks that come too early
get delay buffers (commit ``f0ea1c6``). Flat assembly at SS and FF: insertion 550 and 373 ps, slice pin spread
1.7 ps, hold +11.5 ps, setup -9.5 ps on arbiter inputs, skew 104.5 ps.

r28 ran sign-off's structure, electrical, slack, parasitics, corners and placement checks on that layout. Slack
passed 36 of 36 items. Structure asked for the AXI fixed fields and the unread inputs to be listed under
``[[allow]]``, which they now are with their reasons. Electrical found three pins over the slew limit on the fill
broadcast's nets down the plain channel, and 15 ports without a buffer, such as ``apb_paddr``. The port buffers had
been removed by the stock step that follows the script that adds them, and are now held through it. The channel's
drivers are made BUFx24 (commit ``0b967ed``). r29 was that layout: no router violations, and in the flat assembly
setup +4.3 ps at SS, hold +1.6 ps at FF and skew 110.7 ps at SS, over the limit, from the mesh SRAM ``u_ram1`` at
446.9 ps to the pyramid's gated flops at 557.6 ps. r30, sign-off's checks on r29, was cut off with the machine.
