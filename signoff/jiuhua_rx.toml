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

# ============================================================================
# Registers that synthesis joined (A0)
# ============================================================================
# As the entries of jiuhua_rx.common.toml. Without it A0's rtl check fails on
# the layout of release 1.2 at the check's default draw, while it proves every
# decoder point at the draws of --seed 1 and 2 (runs/rtl_check.rst, section
# 7). B1's check passes without it, so B1's configuration leaves it out.
[[retimed]]
registers = ["u_dec.post_waddr*", "u_dec.wait_required*"]
reason    = "registers that synthesis joins with equal ones (post_waddr, wait_required and others in earlier netlists; none left undecided on the netlist of release 1.1); u_dec proved equal to its RTL from reset, 1,285 outputs and macro pins, on the RTL of release 1.1"
