# Top-level settings shared by the top and its ECOs

include = "signoff/mte_top.limits.toml"

# The tester's scan clock drives both clock pins in shift, where the SDC times
# the two clocks together, so the chain's step from apb_clk to core_clk flops
# is an ordinary timed path there. In func they stay asynchronous.
related_clocks = [["core_clk", "apb_clk"]]

[vars]
tile_views = "build/mte_tile/layout"

[[mode]]
name = "func"
sdc = ["constraints/mte_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mte_top.sdc"]

# In func the scan ports carry nothing that is used, but stay timed. Each chain
# starts and ends on a flop beside its pins in the strip's west end, so the
# outside gets 70% of the period for the wire to the chip's scan multiplexer.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]

[[macro]]
name = "mte_tile"
lef = "$tile_views/mte_tile.lef"
gds = "build/mte_tile/pnr/results/asap7/mte_tile/base/6_final.gds"
lib = { slow = "$tile_views/mte_tile_slow.lib", typical = "$tile_views/mte_tile_typical.lib", fast = "$tile_views/mte_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, "u_tile_r*_c*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains in layout, which puts top flops ahead of each chain's first tile; the tiles' scan inputs carry only shift data, so they are held at 0 with scan_en for the functional comparison; the RTL ties the tiles' scan_out low"

# Clock-domain crossings between core_clk and apb_clk, in func
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_req", "u_apb_regs.cfg_flush"]
modes = ["func"]
reason = "the job request and the flush after an APB reset are levels, each sampled in the core by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cfg_mode", "u_apb_regs.cfg_ksteps", "u_apb_regs.cfg_blocks", "u_apb_regs.cfg_beta", "u_apb_regs.cfg_eta"]
modes = ["func"]
reason = "the APB side holds the job configuration from request to acknowledge, and the core captures it on the synchronized request's rising edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_job_sync.core_ack", "u_job_sync.core_flush_ack", "u_job_sync.core_busy", "u_job_sync.core_in_reset", "u_job_sync.blocks_done_gray"]
modes = ["func"]
reason = "status levels and the flush acknowledge, each bit through its own synchronizer; the block count crosses in Gray code"

# Asynchronous reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
reason = "each reset pin reaches only the first stage of its reset synchronizer"
