# Revision ECO 3 (early-stop switch): revision ECO 2 with rtl.patch and
# bench.patch of this folder applied by revision.sh, as a metal-only change of
# the spares revision, judged against the same limits as the base.
include = ["signoff/molding_tpd.limits.toml", "signoff/molding_tpd.sources.toml", "eco/stop_switch/frozen.toml"]
design = "$revision/design.json"

# the revision's sources, and the spares revision's flow work folder, where the
# change writes the flow variant stop_switch
[vars]
revision = "build/revisions/stop_switch"
flow_work = "build/flow_spares"

[files]
synth = "$flow_work/results/ihp-sg13g2/molding_tpd/stop_switch/1_2_yosys.v"
odb = "$flow_work/results/ihp-sg13g2/molding_tpd/stop_switch/6_final.odb"
gds = "$flow_work/results/ihp-sg13g2/molding_tpd/stop_switch/6_final.gds"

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
reason = "holding registers, u_cdc.held_stop_off among them, stay unchanged from the request until the acknowledge has crossed, a core reset included, and the receiving side loads them only on the synchronized acknowledge or request"

[power]
workload = "test=workload"

# hand-off views: the committed small ones against those make views-stop-switch writes
[[rebuilt]]
committed = "views/stop_switch/molding_tpd.lef"
built = "build/views/stop_switch/molding_tpd.lef"

[[rebuilt]]
committed = "views/stop_switch/molding_tpd_*.lib"
built = "build/views/stop_switch/molding_tpd_*.lib"

[[rebuilt]]
committed = "views/stop_switch/molding_tpd_*.sdc"
built = "build/views/stop_switch/molding_tpd_*.sdc"

[[rebuilt]]
committed = "views/stop_switch/molding_tpd.v.gz"
built = "build/views/stop_switch/molding_tpd.v.gz"
