# ============================================================================
# jiuhua_rx_compact.toml : sign-off configuration of the compact outline, A0
# ============================================================================
# The product's A0 (jiuhua_rx.toml) in the 4.42 mm2 outline: same RTL,
# constraints and shared settings, its own limits file, feed points and
# layout (make OUTLINE=compact).
include = [
  "signoff/jiuhua_rx_compact.limits.toml",
  "signoff/jiuhua_rx_compact.power.toml",
  "signoff/jiuhua_rx.common.toml",
]
design  = "design.json"

[files]
synth = "build/compact/flow/synth/jiuhua_rx.v"
def   = "build/compact/flow/orfs/results/ihp-sg13g2/jiuhua_rx/base/6_final.def"
gds   = "build/compact/flow/orfs/results/ihp-sg13g2/jiuhua_rx/base/6_final.gds"

# ============================================================================
# Registers that synthesis joined
# ============================================================================
# The decoder's entry of the product's A0 is left out: on the compact layout
# the check at its default draw proves every decoder point without it and
# fails with it (runs/rtl_check.rst, section 7).
