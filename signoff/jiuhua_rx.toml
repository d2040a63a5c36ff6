# ============================================================================
# jiuhua_rx.toml : sign-off configuration of revision A0
# ============================================================================
include = [
  "signoff/jiuhua_rx.limits.toml",
  "signoff/jiuhua_rx.power.toml",
  "signoff/jiuhua_rx.common.toml",
]
design  = "design.json"

[files]
synth = "build/flow/synth/jiuhua_rx.v"
def   = "build/flow/orfs/results/ihp-sg13g2/jiuhua_rx/base/6_final.def"
gds   = "build/flow/orfs/results/ihp-sg13g2/jiuhua_rx/base/6_final.gds"
