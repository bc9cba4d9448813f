# Revision ECO 2 (early stop): revision ECO 1 with rtl.patch and bench.patch of
# this folder applied by revision.sh, judged against the same limits as the
# base.
include = ["signoff/molding_tpd.limits.toml", "signoff/molding_tpd.sources.toml", "eco/early_stop/frozen.toml"]
design = "$revision/design.json"

# the revision's sources, and the flow's work folder; the netlist ECO writes the
# flow variant early_stop beside ECO 1's variant rounding
[vars]
revision = "build/revisions/early_stop"
flow_work = "build/flow"

[files]
synth = "$flow_work/results/ihp-sg13g2/molding_tpd/early_stop/1_2_yosys.v"
odb = "$flow_work/results/ihp-sg13g2/molding_tpd/early_stop/6_final.odb"
gds = "$flow_work/results/ihp-sg13g2/molding_tpd/early_stop/6_final.gds"

# The [frozen] table, whose start is the base's signed-off database, is
# written by the netlist ECO stage (flow/eco_netlist/frozen.py) with the
# removed cells and new flip-flops of both ECOs as its exceptions, so that
# this revision's figures count both changes against the base.

# at most 2% of the base's instances moved or resized
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_moved + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 2

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/molding_tpd.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/molding_tpd_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the eight scan chains are stitched after placement, so the RTL ties scan_out low and leaves scan_in unread"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
reason = "each raw reset enters only its two-stage reset synchronizer, for assertion and release alike"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.copy_request", "u_cdc.copy_acknowledge", "u_cdc.status_request", "u_cdc.status_acknowledge"]
reason = "four-phase request and acknowledge of the configuration copy and the status snapshot, each through tpd_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset.stage2"]
reason = "the APB side's early reset reaches the core through tpd_sync and aborts a configuration copy"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_*", "status_decoded", "status_dropped", "status_flags"]
reason = "holding registers stay unchanged from the request until the acknowledge has crossed, a core reset included, and the receiving side loads them only on the synchronized acknowledge or request"

[power]
workload = "test=workload"

# hand-off views: the committed small ones against those make views-early-stop writes
[[rebuilt]]
committed = "views/early_stop/molding_tpd.lef"
built = "build/views/early_stop/molding_tpd.lef"

[[rebuilt]]
committed = "views/early_stop/molding_tpd_*.lib"
built = "build/views/early_stop/molding_tpd_*.lib"

[[rebuilt]]
committed = "views/early_stop/molding_tpd_*.sdc"
built = "build/views/early_stop/molding_tpd_*.sdc"

[[rebuilt]]
committed = "views/early_stop/molding_tpd.v.gz"
built = "build/views/early_stop/molding_tpd.v.gz"
