# ============================================================================
# jiuhua_rx_compact_b1.toml : sign-off configuration of the compact B1
# ============================================================================
# The metal-only change of the compact A0, cut by the B1 script on its
# routed database (make OUTLINE=compact b1-gds)
include = [
  "signoff/jiuhua_rx_compact.limits.toml",
  "signoff/jiuhua_rx_compact.power.toml",
  "signoff/jiuhua_rx.common.toml",
]
design  = "designs/jiuhua_rx_b1.json"

[vars]
a0       = "build/compact/flow/orfs/results/ihp-sg13g2/jiuhua_rx/base"
b1       = "build/compact/b1/orfs/results/ihp-sg13g2/jiuhua_rx/b1"
b1_synth = "build/compact/b1/synth/jiuhua_rx.v"

[files]
synth = "$b1_synth"
def   = "$b1/6_final.def"
gds   = "$b1/6_final.gds"

# ============================================================================
# Metal-only change of the compact A0
# ============================================================================
[frozen]
start  = "$a0/6_final.def"
keep   = ["base_layers", "placement", "pins", "outline"]
reason = "B1 reconnects spare cells and tie loads of the routed compact A0 on Metal1 and above"

# ============================================================================
# Registers that synthesis joined
# ============================================================================
# None listed, as in the product's B1. The check fails at its default draw
# with the decoder's entry and without it; its row in signoff/pending gives
# the runs (runs/rtl_check.rst, section 7).
