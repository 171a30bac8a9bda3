Flow bring-up (T1 to T3)
========================

These runs brought the flow up on the RTL while it was still being written,
so each synthesized a slightly different netlist (168,000 to 172,000 cells at
P = 4). They are kept because each changed the flow.

Tie cells and the starting utilization
--------------------------------------

The first floorplan came out at 64.9% instead of 62%. The floorplan step gave
every load of a tie cell its own cell::

  [INFO RSZ-0042] Inserted 28315 tie sg13g2_tiehi instances.

These are the reset pins of flops that have no reset in the RTL (the read
registers at the macro pins), since every IHP flop has one. Placement then
shares them again (``Removed 22265 tie cells whose loads a neighbour
serves``), so the floorplan was measured on cells that do not survive.
``SKIP_REPAIR_TIE_FANOUT = 1`` was set, and the floorplan then measured 62.0%, as the
outline was sized (T1).

Derates lost between stages
---------------------------

T1 placed with a worst setup slack of +0.392 ns, which was too good. The
constraint file that the flow writes after the floorplan holds no
``set_timing_derate``, so every later stage timed without OCV. The
derates were moved into ``constraints/svc_derates.sdc``, sourced again in every
stage (``flow/stage_setup.tcl``, through ``LAYER_PARASITICS_FILE``). T2 then
read -1.965 ns, on this path::

  Startpoint: rst_n (input port)
  Endpoint: u_coord_gen.u_pixel.column[4]$_DFFE_PN0P_ (recovery check against rising-edge clock clk)
  ...  u_core_reset.u_bypass/X (sg13g2_mux2_2) ... 60 rebuffer and load_slew cells ...

The flow's constraints leave test mode free, so ``rst_n`` reaches every core
flop through the synchroniser bypass, and it carried the one-core-period bound
of the functional mode. Repair strung buffers along the whole reset tree and
still missed. In the flow's file the reset pins now take the test-period
bound (40 ns) that holds wherever the bypass is open, the test-mode register
gets a test period, and ``scan_en`` gets 20 ns. The functional and MBIST modes
keep the core-period bound, where the pins reach only the synchronisers.

========= ============ ============= ==========
run       setup WNS    setup TNS     derates
========= ============ ============= ==========
T1        +0.392 ns    0             lost
T2        -1.965 ns    -99.98 ns     5%
T3        +0.037 ns    0             5%
========= ============ ============= ==========

Not checked in these runs: global route, equivalence, and the sign-off
constraint checks, which came later.
