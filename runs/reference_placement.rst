Reference placement and global route (R3, R4)
=============================================

R3 runs from a frozen copy of the RTL, now at P = 2, and is the placement
that the figures of this stage come from. Run again from the same sources
(R5), it gave the same timing and the same congestion report, byte for byte.

========================================= ===========================
synthesized cells (with buffers)          141,297, 28,077 flops
synthesized area, macros included         3,537,362 um2
core sized for (cells, scan, macros)      after buffer removal, 62%
die                                       5034.72 x 1258.74 um
core                                      5014.56 x 1236.06 um
utilization at the floorplan              62.0%
scan flops                                28,068 (9 TAP registers plain)
placed instances                          163,579
placed area, macros included              4,082,356 um2 (66% of core)
setup WNS / TNS, placed, slow             +0.407 ns / 0
hold WNS / TNS, placed, ideal clocks      -0.657 ns / -226.5 ns
========================================= ===========================

Placement
---------

The setup paths nearest to failing after placement are the mesh macros'
reads (``A_DOUT`` to ``u_mesh_fetch.g_mesh[*].u_mesh.mem_rdata``, +0.41 ns).
The 512x32 macro's 6.45 ns clock-to-output dominates them, and the early
macro clock of the clock tree adds 0.8 ns to them. The worst hold endpoints
are the window macros' ``A_DIN`` pins (-0.66 ns), which that same early clock
and hold repair are meant to settle.

Global route
------------

The trial route (before the clock tree, without repair) left 3,435 tracks
over the adjusted capacity on 2,677 gcell edges, with no edge short of its raw
tracks. 0.9% of the die is above what detailed routing can fill, up to 176%
near (2016, 245) um. The router counted 1,371 tracks over 115% of what
detailed routing can fill, no gcell edge short of free tracks, and judged
that the route was unlikely to close.

The map (``build/svc/global_route/congestion.png``, from ``make pictures``)
puts the crowded gcells in three places:

- the channels of the two pairs of engine 0 nearest the centre, and over the
  macro between them, where wires from the centre cross the column on Metal5,
  the only free horizontal layer over a window macro;
- the last channel of engine 1;
- a vertical streak through the logic band towards the AXI write pins.

Timing at global route was -3.01 ns (TNS -15.37 ns), all of it in the tap
select::

  g_engine[0].u_engine.read_select[23]$_DFF_P_/Q   0.44
  rebuffer13113/X (sg13g2_buf_1)   cap 0.36 pF  slew 2.29  delay 1.68
  _147000_/Y (sg13g2_nand2_1)      cap 0.41 pF  slew 3.78  delay 3.19
  g_engine[0].u_engine.u_tap_select.taps[103]$_DFF_P_/D   9.65   slack -3.01

Two single-drive cells carry 0.77 pF between them, some 4 mm of wire: the
select registers, the mux gates and the tap registers are spread over the
engine and the band, and the routes detour around the crowded channels. No
repair ran after this route. The worst other path is an MBIST compare in a
mesh wrapper (-0.98 ns).

A channel density limit (R4)
----------------------------

A placement density limit of 50% over each window channel was tried, to leave
its wires more room. It made everything worse, because the read registers,
queues and tap-select gates belong at the macro pins and were pushed out:

=========================== =============== ================
                            R3              R4 (limit 50%)
=========================== =============== ================
placed setup WNS            +0.407 ns       -6.793 ns
die above 100% at route     0.9%            12.2%
overflow (tracks / edges)   3,435 / 2,677   42,196 / 27,154
wirelength                  15.9 m          19.3 m
=========================== =============== ================

The limit was taken out again. The next step on congestion is not a density
limit in the channels but less traffic through them and over the arrays; see
the notes for the RTL below.

Checks on R3
------------

- Floorplan check: all passed (``make check-floorplan``).
- Early sign-off on the placed DEF: SIGNOFF PARTIAL, with lock, sdc,
  constrained and exceptions passing in all four modes.
- Equivalence of the placed netlist with the RTL (scan enable held at 0):
  EQUIVALENT, 20 s.
- Not run: clock tree, detailed routing, and the whole sign-off.

Notes for the RTL
-----------------

- The tap select reads 32 words through a mux tree whose select registers and
  tap registers end up far apart. A copy of ``read_select`` for each half of
  the engine, or a mux stage placed at the read registers in each channel,
  would shorten the two long nets on the worst path.
- ``u_coord_gen.u_pixel.skid_valid`` loads the whole block queue; a register
  copy per part of the queue would help (R1's worst path).
