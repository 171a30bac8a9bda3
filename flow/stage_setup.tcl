# Sourced by every stage after its constraints. The constraints that the flow
# writes between stages lose the derates, so they are set again here.
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_DIR)/constraints/svc_derates.sdc

# The platform's RC file also overwrites the cut layers' resistance in the
# database with its kilohm figures, so the flow's extraction read each via as
# 0.002 ohm instead of the technology LEF's 20 ohm. Long nets through many
# vias then timed up to 1 ns faster than at sign-off (R9). The cut layers get
# the LEF's values back, in ohms, as sign-off's extraction uses them.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
