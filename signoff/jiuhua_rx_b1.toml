# ============================================================================
# jiuhua_rx_b1.toml : sign-off configuration of revision B1
# ============================================================================
include = [
  "signoff/jiuhua_rx.limits.toml",
  "signoff/jiuhua_rx.power.toml",
  "signoff/jiuhua_rx.common.toml",
]
design  = "designs/jiuhua_rx_b1.json"

# Time-outs of every tool doubled. B1's final netlist keeps A0's synthesis
# of the synchronizer, while its reference is a synthesis of the B1 RTL of
# its own, whose 64-bit sign counts of the LTF correlation (release 1.6)
# came out in another structure. The equiv check of S89 (default time-outs)
# left the 16 bits of u_sync.count_real and count_imag undecided after
# 3,579 s; A0's, against its own synthesis, proved them in 317 s.
patience = 2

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
