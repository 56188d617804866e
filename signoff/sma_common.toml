# ----------------------------------------------------------------
# sma_common.toml: macros, scan and crossings of every level
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Macros
# ----------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan is added after synthesis, and scan_out is tied low in the RTL"

# ----------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------

# Resets in functional mode
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset synchronizer, asynchronous assert and synchronous release on clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "ring reset synchronizer, asynchronous assert and synchronous release on ring_clk"

# Resets in scan shift
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses both reset synchronizers, so the tester drives every clear from the pins and holds them released during shift"

# Core reset into the ring domain. The flag holds its own value, so it
# is no synchronizer stage: its clear waits for the released core reset
# (u_ring.u_release_sync), which keeps its D at 1 while the set releases.
[[crossing]]
scheme = "other"
from   = ["u_core_reset.stage2"]
to     = ["u_ring.core_reset_flag"]
reason = "the core reset sets the ring's core-reset flag asynchronously, its D input is 1 while the set releases, and the flag is read only through the two-flop synchronizer u_ring.u_flag_sync"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage2"]
reason = "the core reset is released into the ring domain through the synchronizer u_ring.u_release_sync"

# Register access handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.ring_request"]
reason = "four-phase request into the registers' two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.core_acknowledge"]
reason = "four-phase acknowledge into the ring's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.ring_write", "u_ring.ring_coefficient", "u_ring.ring_address", "u_ring.ring_write_data"]
reason = "access fields are held from before the request rises until after the acknowledge falls, and are taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.core_read_data"]
reason = "read data is held from before the acknowledge rises until the request falls, and is taken on the synchronized acknowledge"
