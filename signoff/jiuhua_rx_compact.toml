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
# Registers that synthesis joined (A0)
# ============================================================================
# As in jiuhua_rx.toml, which gives the reason it stands for A0 alone.
[[retimed]]
registers = ["u_dec.*"]
reason    = "registers that synthesis joins with equal ones (post_waddr, wait_required and others in earlier netlists; none left undecided on the netlist of release 1.1); u_dec proved equal to its RTL from reset, 1,285 outputs and macro pins, on the RTL of release 1.1"
