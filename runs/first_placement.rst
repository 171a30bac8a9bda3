First placements (R1, R2)
=========================

R1 was the first placement after the RTL was declared whole, at P = 4:
169,116 cells from synthesis, 30,300 flops, 30,291 of them swapped for scan
flops (the nine TAP registers stay plain). The die came to 5252.64 x 1315.44
um at 62.0%.

Placed setup slack was -0.043 ns (TNS -0.160 ns), inside the -0.39 ns that
placement is allowed. The worst path::

  u_coord_gen.u_pixel.skid_valid$_DFFE_PN0P_/Q  0.35
  _168931_/Y (sg13g2_nand3_1)  cap 0.14 pF  slew 1.87 ns  delay 1.54 ns
  ...
  u_coord_gen.u_block_queue.data[522]$_DFFE_PP_/D  7.26  slack -0.04

``skid_valid`` is the load enable of the whole block queue (over 500 bits), and
a one-drive NAND carries it across the coordinate generator. Repair after the
clock tree will size it; the RTL could also give the queue its own copy of the
enable.

R2 ran a few minutes later on RTL that had moved on (167,383 cells): placed
slack +0.335 ns, and the first global route. The trial route left 2,020
tracks over the adjusted capacity on 1,699 gcell edges, with every edge still
under its raw track count; 0.1% of the die was above 100%, the worst gcell at
113%, at the foot of the window macros, where wires pass below them in the
die margin.

Before R3 the grid generator was found to place the centre line of a strap
at its offset. The Metal5 straps therefore lay 1.0 um off the centres of the
window macros' supply pins (still on them), and the TopMetal1 straps 4 um off
the chip-grid tap lines, which put the VSS tap points just outside their
straps. ``flow/pdn.tcl`` was corrected; R3 has the straps at 17.005 and
22.625 um (pin centres) and at 399.56 and 439.56 um (tap lines).

Because the RTL changed between make calls, every stage of R1 and R2 was
rebuilt from new sources. R3 onwards runs from a frozen copy of the RTL.
