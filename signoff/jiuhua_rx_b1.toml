# ============================================================================
# jiuhua_rx_b1.toml : sign-off configuration of revision B1
# ============================================================================
include = [
  "signoff/jiuhua_rx.limits.toml",
  "signoff/jiuhua_rx.power.toml",
  "signoff/jiuhua_rx.common.toml",
]
design  = "designs/jiuhua_rx_b1.json"

[vars]
a0       = "build/flow/orfs/results/ihp-sg13g2/jiuhua_rx/base"
b1       = "build/b1/orfs/results/ihp-sg13g2/jiuhua_rx/b1"
b1_synth = "build/b1/synth/jiuhua_rx.v"

[files]
synth = "$b1_synth"
def   = "$b1/6_final.def"
gds   = "$b1/6_final.gds"

# ============================================================================
# Metal-only change of A0
# ============================================================================
[frozen]
start  = "$a0/6_final.def"
keep   = ["base_layers", "placement", "pins", "outline"]
reason = "B1 reconnects spare cells and tie loads of the routed A0 on Metal1 and above"
