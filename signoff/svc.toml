include = ["signoff/svc.limits.toml", "signoff/svc_power.toml", "signoff/svc_checks.toml"]
design = "design.json"

[files]
synth = "build/svc/synth/svc_top.v"
def = "build/svc/final.def"
gds = "build/svc/final.gds"
