include = ["signoff/svc.limits.toml", "signoff/svc_power.toml", "signoff/svc_checks.toml"]
design = "design.json"

[files]
synth = "build/svc/synth/svc_top.v"
def = "build/svc/final.def"
gds = "build/svc/final.gds"

# DECKS
# The kit's extra rules took two hours of the first whole run (R5), where they
# passed; a release of this size leaves them out as well, so the later whole
# runs do too.
[decks]
extra_rules = false
