# ============================================================================
# jiuhua_rx.common.toml : sign-off settings shared by A0 and B1
# ============================================================================
# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "registers are word-aligned and the byte-address bits are ignored"

[[allow]]
what   = "unread_input"
names  = ["penable"]
reason = "the front end takes a transfer in its setup phase and ends it with wait states, so the access phase adds nothing"

[[allow]]
what   = "unread_input"
names  = ["pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no register stores bits 31 to 29, since the widest, SYNC_CFG, ends at bit 28"

[[allow]]
what   = "constant_output"
names  = ["prdata[29]", "prdata[31]"]
reason = "no register holds these bits and ID has them at zero, so they always read as zero"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement"

# ============================================================================
# Clock crossings
# ============================================================================
# Test mode bypasses both reset synchronizers, so the shift mode gets its own
# entry ahead of the functional one
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode takes each reset straight from its pin past the synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous assertion, release through reset_sync in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_apb.request"]
reason = "APB request into clk through u_regs.u_sync_request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ack", "u_regs.core_ready", "u_regs.irq_pending"]
reason = "acknowledge, core ready and interrupt into pclk through the sync_2ff instances of u_regs.u_apb"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_apb.cap_addr", "u_regs.u_apb.cap_write", "u_regs.u_apb.cap_wdata"]
reason = "captured transfer, held while the request is up and read in clk only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.read_data", "u_regs.read_error"]
reason = "read result, loaded before the acknowledge and read in pclk only once the synchronized acknowledge is seen"

# ============================================================================
# Decks
# ============================================================================
# The block has over 10,000 cells, so the kit's extra rules are left out as
# at a release; with them the check took 79 minutes on the 5.6 mm2 die
# (runs/signoff_a0.rst) and passed.
[decks]
extra_rules = false

# ============================================================================
# Registers that synthesis restructured
# ============================================================================
# Each entry lists only the registers that its reason names. What they feed
# rests on the check's random runs. Each unit was proved equal to its RTL
# from reset by the equivalence job of tools/equiv_units.sh on the RTL of
# release 1.1 (runs/rtl_check.rst); the deinterleaver has no entry.
[[retimed]]
registers = ["u_sync.u_mult.*", "u_sync.u_cordic.x*", "u_sync.u_cordic.y*", "u_sync.cordic_x*", "u_sync.cordic_y*", "u_sync.symbols*"]
reason    = "the multiplier's partial products, cordic_x, cordic_y and symbols restructured or joined by synthesis"

[[retimed]]
registers = ["u_fft.g_lane*.u_cmul.*", "u_fft.u_ctrl.u_queue.late_count*"]
reason    = "the lanes' multiplier partial products and outputs and the queue's late count restructured by synthesis"

[[retimed]]
registers = ["u_eq.u_tone.eq_k*", "u_eq.u_tone.rot_k*", "u_eq.u_tone.square_*", "u_eq.u_tone.threshold_partial*"]
reason    = "the tone multipliers' partial products and squares restructured by synthesis"
