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
# Registers that synthesis joined
# ============================================================================
# Synthesis joins registers that are equal from reset, which the register
# matching of the rtl check cannot follow. Each unit below was proved equal to
# its RTL from reset by the equivalence job of tools/equiv_units.sh
# (runs/rtl_check.rst).
[[retimed]]
registers = ["u_deint.*"]
reason    = "the rtl check pairs no register of the per-channel array u_deint.u_queue.marker_ptr, whose netlist names are two-dimensional, and every register behind it then differs; u_deint, with its queue read defined for every pointer value, proved equal to its RTL from reset, 351 points"

[[retimed]]
registers = ["u_sync.*"]
reason    = "hist_addr[7:5] joined with the equal chan[2:0] and the multiplier's product registers restructured; u_sync proved equal to its RTL from reset, 498 outputs and macro pins"

[[retimed]]
registers = ["u_fft.*"]
reason    = "u_work's B-port address bits 0 to 2 and 7, B_MEN, B_REN and B_WEN joined with their equal A-port registers, multiplier and radix-4 registers moved; u_fft proved equal to its RTL from reset, 1,021 points"

[[retimed]]
registers = ["u_eq.*"]
reason    = "203 registers of u_tone and mem_addr joined or moved; u_eq proved equal to its RTL from reset, 590 points"

[[retimed]]
registers = ["u_dec.*"]
reason    = "u_delay.data_out, post_waddr, wait_required, wb1_active and wb2_iteration_end joined with equal registers; u_dec proved equal to its RTL from reset, 1,285 points"
