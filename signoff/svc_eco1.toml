include = ["signoff/svc_eco1.limits.toml", "signoff/svc_power.toml", "signoff/svc_checks.toml"]
design = "build/svc_eco1/design.json"

# The first functional ECO on the routed database of release 1.0: the
# blender takes the second camera's pixels only for blending groups. make
# eco-sources writes the patched copy of the RTL and bench that the design
# description names.
[files]
synth = "build/svc_eco1/synth/svc_top.v"
def = "build/svc_eco1/final.def"
gds = "build/svc_eco1/final.gds"

# DECKS
# As for the release, the whole run leaves the kit's extra rules out; the
# variant svc_eco1_drc runs them on the same GDS.
[decks]
extra_rules = false

# FROZEN
# Against the routed database of release 1.0.
[frozen]
start = "build/svc/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# CHANGE
# The patch adds 55 cells (48 AND gates and 7 buffers on the blend flag) and
# touches 104 nets; repair of limits and timing may add a few buffers more.
# The ECO routes only its own nets and holds every other net's wiring, but a
# net whose Metal1 or Metal2 wiring lies over a new cell's pin shuts that pin
# in and is routed again too (flow/eco_route_held.tcl). The bound on rerouted
# nets is the patch's 104, up to 15 from repair (as many as cells_added
# leaves) and 60 over new pins (the stage released 54 and 6 in run E3),
# rounded up to 180. The first bound, 130, counted the patch's nets only and
# was set before any nets over pins were known; run E2, with the router's own
# rip-up of neighbours, rerouted 230.
[[goal]]
figure = "cells_added"
max = 70

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 180
