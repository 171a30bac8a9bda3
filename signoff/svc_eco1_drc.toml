include = ["signoff/svc_eco1.limits.toml", "signoff/svc_power.toml", "signoff/svc_checks.toml"]
design = "build/svc_eco1/design.json"

# The part of the extra rules that runs alone on one thread had not ended
# after sign-off's default time-out (180 min at patience 3) on this die (run
# D1); with patience 12 it took 223 min, and the whole drc 240 (run D3).
patience = 12

# The kit's main and extra DRC rules on the ECO's GDS, run alone with --only
# drc, since a whole run of this size leaves the extra rules out.
[files]
synth = "build/svc_eco1/synth/svc_top.v"
def = "build/svc_eco1/final.def"
gds = "build/svc_eco1/final.gds"

[decks]
extra_rules = true
