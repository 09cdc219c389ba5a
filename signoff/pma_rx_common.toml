# ============================================================================
# pma_rx_common.toml    Sign-off settings shared by the pma_rx releases
# ============================================================================

# The flow's copy of the kit's LEF: antenna gate areas on the inputs, and the
# met4 obstructions at the write-side ends of the supply stripes trimmed to
# the GDS, which has no metal there
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/pma_rx/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Inserted test logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Timing exceptions listed for signoff
# ----------------------------------------------------------------------------

# The SRAM's Liberty asks 0.04 ns on its address and mask inputs, which no
# cell of the kit meets at the slow corner. An SDC can't limit a pin, so the
# design limit of 1.5 ns holds them here, and make checks holds every SRAM
# signal input to 0.15 ns at ss on the max RC extraction (check_sram_slew).
[[timing.macro_pin]]
name   = ["g_table*/u_sram/u_macro/addr0*", "g_table*/u_sram/u_macro/addr1*", "g_table*/u_sram/u_macro/wmask0*"]
reason = "0.04 ns input slew limit of the kit's SRAM view is met by no cell at the slow corner, so the SDC's design limit of 1.5 ns holds these pins here, and the project's SRAM slew check holds them to 0.15 ns at ss"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the clk_ring tree to the clk_sym tree"

# ----------------------------------------------------------------------------
# Test port budgets
# ----------------------------------------------------------------------------

# The specification gives no budget for the scan ports. In shift mode the
# tester launches and captures at mid-period of its 40 ns clock. In
# functional use scan_in is held and scan_out is read at the PCS budget.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_ring.u_coef_cdc.done", "u_register_ring.u_coef_cdc.pending",
          "u_register_ring.u_config_cdc.acknowledge", "u_register_ring.u_config_cdc.request",
          "u_register_ring.u_status_cdc.acknowledge", "u_register_ring.u_status_cdc.ready_flag",
          "u_register_ring.u_status_cdc.request"]
reason = "request and acknowledge flags of the configuration, status and coefficient transfers, each into a wrapped two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_sym_n"]
to     = ["u_sym_reset.stage1", "u_sym_reset.stage2"]
modes  = ["func"]
reason = "asynchronous symbol reset, asserted at once and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_ring_n"]
to     = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
modes  = ["func"]
reason = "asynchronous ring reset, asserted at once and released through its reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_register_ring.u_config_cdc.config_transfer"]
to     = ["u_register_ring.u_config_cdc.active_ctrl", "u_register_ring.u_config_cdc.active_detect",
          "u_register_ring.u_config_cdc.active_step"]
reason = "configuration word held in its transfer register while the synchronized request loads it"

[[crossing]]
scheme = "qualified"
from   = ["u_register_ring.u_coef_cdc.access_transfer"]
to     = ["u_register_ring.u_coef_cdc.coef_addr", "u_register_ring.u_coef_cdc.coef_wdata",
          "u_register_ring.u_coef_cdc.coef_write"]
reason = "coefficient access held in its transfer register while the synchronized request takes it"

[[crossing]]
scheme = "qualified"
from   = ["u_register_ring.u_coef_cdc.result_transfer"]
to     = ["u_register_ring.u_coef_cdc.read_data"]
reason = "coefficient read result held while the synchronized done flag takes it"

[[crossing]]
scheme = "qualified"
from   = ["u_register_ring.u_status_cdc.snapshot"]
to     = ["u_register_ring.u_status_cdc.status_*", "u_register_ring.u_status_cdc.phase_code",
          "u_register_ring.u_status_cdc.unused_codes", "u_register_ring.u_status_cdc.dropped_updates",
          "u_register_ring.u_status_cdc.loop_value"]
reason = "status snapshot held in its transfer register while the synchronized request loads it into the status registers"
