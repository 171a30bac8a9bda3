Hand-off views
==============

The hand-off views were written from the final database of run R10 with
``make handoff THREADS=4`` (5 min) and checked with
``make handoff-checks HANDOFF_SIGNOFF=<slack run of R10>`` (1 min 8 s) and
``make handoff-checks-faults`` (35 s). The sign-off run compared against was
a ``--only slack`` run of the same layout, whose parasitics and functional
timing sessions at the three corners the checks read. No flow stage ran
again, since every stage's input stamps were unchanged.

Causes and fixes
----------------

- Timing views without parasitics. The router's ``extract_parasitics``
  passes nothing to its timer unless the result is written and read back as
  SPEF (``tools/README.rst``), so the old views were timed with no wire at all, and
  their driving cells hid ``set_input_transition``. Against sign-off their
  outputs read up to 3.24 ns too much setup slack and 2.62 ns too little
  hold slack at the slow corner. Each view now reads its corner's SPEF, and
  the port constraints' driving cells are skipped while the constraints are
  read.
- Parasitics. The router's own extraction of the final layout gave 5.4% more
  capacitance than sign-off's (median over the nets, up to 61% on single
  nets). The SPEF is therefore extracted by OpenROAD, which sign-off runs,
  from the final DEF with the flow's rules and cut resistances
  (``flow/extract.tcl``, which the ECO uses too), and scaled
  by 1.12 and 0.88 through the header's capacitance unit. The slow and fast
  SPEF equal sign-off's byte for byte but for the date line. The old
  hand-off had one nominal SPEF of the router's extraction.
- Abstract. The abstract writer gave all 95 TopMetal1 straps as supply pins.
  The supply pins are now the twelve taps, found on the straps of the
  database, and TopMetal1 is blocked everywhere else.
- Constraints. The register that each port budget counts from is now chosen
  with the final parasitics of both corners, as sign-off chooses it.

Checks
------

=================== ======================================= ======================================================
check               against                                 result
=================== ======================================= ======================================================
abstract            final DEF, GDS (KLayout), sign-off's    5090.40 x 1270.08 um in all three; 668 signal pins
                    supply sources                          with equal layer, shape and direction in the DEF
                                                            and with pin shape and label in the GDS; 12 taps on
                                                            the DEF's straps and at sign-off's 12 sources;
                                                            obstructions on Metal1 to TopMetal1, open only at
                                                            the taps; GDS holds 16 and 4 macro instances with
                                                            9,436 and 9,274 shapes of their own layout: pass
timing views        sign-off's port slacks at each corner   slow 856, typical 867, fast 882 port checks within
                    (functional mode)                       0.05 ns: pass
constraints         final netlist, read by OpenSTA          ``func``, ``shift``, ``capture``, ``mbist``: no
                                                            warning, 3 clocks each: pass
pin order           LEF                                     538 north, 130 west, none south or east, in the
                                                            same order, layer, place and direction: pass
parasitics          sign-off's SPEF                         slow and fast equal but for the date: pass
TAP table           RTL (``jtag_tap``, ``svc_top``)         the section TAP instructions of the specification
                                                            equals the table written from the RTL: pass
=================== ======================================= ======================================================

Each check failed on its fault case, as it must: the abstract with
``apb_psel`` moved one pin pitch (``pin apb_psel: LEF ... DEF ...`` and its
GDS label missing), the slow view with the clock-to-output of
``axi_wr_awvalid`` 0.3 ns later (setup -0.335 ns, hold +0.301 ns against
sign-off), the functional SDC naming a register that does not exist
(``Warning 363 ... not found``), the pin order with ``tdi`` and ``tdo``
swapped, the fast SPEF against sign-off's slow one, and a copy of the TAP
section with a wrong MBIST_STATUS code and length and a wrong IDCODE part
number.

Timing views
------------

Each view is read by OpenSTA as the one cell of a wrapper with the netlist's
ports, ``sg13g2_buf_2`` on the inputs, ``sg13g2_buf_8`` on the clocks, 30 fF
on the outputs, sign-off's clocks and uncertainties, and the 5% cell and net
derates applied to the block as to every cell. Sign-off's budgets count from
a register near the clocks' mean arrival, so each port delay is moved to the
block's clock pin by that register's late arrival in setup and its early one
in hold, both from sign-off's report. Largest differences, view less
sign-off, in ns:

========= ======= ================ ================ ================
interface ports   slow             typical          fast
                  setup / hold     setup / hold     setup / hold
========= ======= ================ ================ ================
AXI read  output  -0.021 / +0.017  -0.017 / +0.014  -0.014 / +0.012
AXI write output  -0.025 / +0.018  -0.018 / +0.014  -0.015 / +0.012
APB       output  -0.036 / +0.026  -0.023 / +0.019  -0.015 / +0.014
JTAG      output  -0.020 / +0.013  -0.015 / +0.012  -0.012 / +0.011
scan      output  none / +0.027    none / +0.019    none / +0.013
AXI read  input   +0.017 / -0.052  +0.013 / -0.036  +0.012 / -0.028
AXI write input   +0.016 / -0.018  +0.014 / -0.015  +0.012 / -0.013
APB       input   +0.026 / -0.029  +0.019 / -0.021  +0.013 / -0.015
JTAG      input   -0.193 / none    -0.112 / none    -0.069 / none
scan      input   none / -0.030    none / +0.025    none / +0.021
========= ======= ================ ================ ================

Before the fixes the old slow view differed by +3.242 / -2.622 ns on the
AXI write outputs and failed 798 of 856 checks, the old fast view 826 of 882.

The tolerance is 0.05 ns. Outputs must lie within it on both sides. Sign-off
lists only the worst path of each endpoint, so for an input it gives the
slack of the input's worst endpoint only where the input is that endpoint's
worst start, and otherwise a figure above the input's own worst. An input
therefore fails only when the view reads more than the tolerance above
sign-off. ``tms`` and ``axi_rd_rvalid`` lie below. Flat timing of R10 in OpenROAD on
sign-off's slow SPEF, in a session outside the committed scripts, gave ``tms`` 16.381 ns of setup slack at
``u_tap.tdo``, against 16.379 ns in the view and 16.572 ns on the path that
sign-off lists.

The views leave out path exceptions with ``-through`` or ``-to``, as the router's writer of timing views does,
such as the functional mode's false setup path to ``scan_out``, so they are
tighter than sign-off there. The reset pins are not compared, because their
only constraint at sign-off is a bound of one core period to the
synchronisers, and the views have no arc for them. Timed without the 5%
derates on the block, the views read up to 0.23 ns more setup and 0.24 ns
more hold slack than sign-off, so the integration notes ask for them.

Not checked
-----------

- Only the functional mode's port timing is compared. The views are written
  from the functional constraints, so the scan pins' setup in ``shift`` has
  no arc in them.
- An input whose worst endpoint has another worst start is held only from
  one side, as above.
- The SoC's own router was not run on the abstract, and no antenna check
  across its edge was made. The abstract writer warns that two nets join two
  ports inside the block (``axi_rd_arid[1]`` is one), which LEF cannot state.
- The ``C_UNIT`` of 1.12 and 0.88 pF in the SPEF headers is read correctly
  by OpenSTA, which sign-off uses; other readers were not tried.

Clock figures for the integration notes
---------------------------------------

The insertion delays and the macro clock lead of the integration notes were
measured on R22's database at the slow, typical and fast corner, one corner
to a session, with ``make own-clock-corners`` (Clocks section of the notes:
a lead of 0.738, 0.441 and 0.275 ns). On R10 the lead had been measured
outside the committed scripts at 0.708, 0.409 and 0.242 ns. The own skew
check (``make own-skew``) read 0.600 ns for the same lead on R10, because its
extraction did not reach its timer and it timed without wires; its skew
figure of 0.298 ns was wire-less for the same reason. It now reads the slow
corner's SPEF of ``flow/extract.tcl``.

Views of R22, the signed-off layout
-----------------------------------

``make signoff`` of R22 (clean clone of commit 86a5d0b) wrote the views with
``make handoff`` from its final database and checked them with
``make handoff-checks`` and ``make handoff-checks-faults`` against its own
whole sign-off (``build/signoff/svc``). Every check and every fault case
passed:

=================== ======================================================
check               result on R22
=================== ======================================================
abstract            5090.40 x 1270.08 um; 668 signal pins equal in the LEF,
                    the DEF and the GDS; 12 supply taps on the DEF's straps
                    and at sign-off's sources; obstructions on 6 layers,
                    open only at the taps; 16 and 4 macro instances in the
                    GDS with 9,436 and 9,274 shapes of their own layout
timing views        slow 740, typical 764, fast 780 port checks within
                    0.05 ns of sign-off's functional timing; the largest
                    difference is the hold of ``axi_rd_rvalid``, 0.048 ns
                    less in the slow view than at sign-off (0.800 against
                    0.848 ns), every other one is 0.030 ns or less; the
                    reset pins have no arcs, since sign-off gives them only
                    a path bound
constraints         ``func``, ``shift``, ``capture``, ``mbist`` read against
                    the final netlist with no warning, 3 clocks each
pin order           538 north, 130 west, none south or east, equal to the LEF
parasitics          slow and fast SPEF equal to sign-off's but for the date
                    (175,248 nets)
TAP table           the specification's section TAP instructions equals the
                    RTL's table (5 instructions, IDCODE 0x10536001)
=================== ======================================================
