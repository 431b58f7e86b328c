# ----------------------------------------------------------------------------
# cassowary_agg_common.toml
# Sign-off settings shared by every revision
# ----------------------------------------------------------------------------

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains by the layout flow"

# ============================================================================
# Scan port budgets
# ============================================================================
# In shift mode the chip's scan wiring takes 16 ns of the 40 ns period each
# way, as the ring ports do at that rate (integration notes, section 5).
[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 16.0]

# ============================================================================
# Clock-domain crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["func"]
reason = "each reset asserts asynchronously and is released through reset_sync in its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["shift"]
reason = "in shift mode test_mode bypasses the reset synchronizers, and scan holds both resets inactive"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.req"]
reason = "four-phase handshake request from the ring node into clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_file.ack", "u_register_file.core_ready", "u_register_file.irq"]
reason = "handshake acknowledge, core ready state and interrupt level from clk_core into clk_ring"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.addr", "u_ring_node.write", "u_ring_node.wdata"]
reason = "address and data held stable by the ring node while its request is high, read in clk_core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_register_file.rdata", "u_register_file.error"]
reason = "read data and status held by the register file while its acknowledge is high, read in clk_ring only after the synchronized acknowledge"
