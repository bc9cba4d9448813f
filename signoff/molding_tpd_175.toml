# The 175 MHz speed grade: the frozen RTL with speed_grade/rtl.patch, clk at
# 5.70 ns, in the base's outline. The IR drop's feed points are written by
# make power-sources-speed-grade.
include = ["signoff/molding_tpd_175.limits.toml", "signoff/molding_tpd_175.sources.toml"]
design = "$sources/design.json"

# the speed grade's sources (speed_grade/revision.sh), flow work folder and the
# variant signed off, the load stage's result
[vars]
sources = "build/revisions/speed_grade"
flow_work = "build/flow_175"
variant = "load"

[files]
synth = "$flow_work/results/ihp-sg13g2/molding_tpd/base/1_2_yosys.v"
odb = "$flow_work/results/ihp-sg13g2/molding_tpd/$variant/6_final.odb"
gds = "$flow_work/results/ihp-sg13g2/molding_tpd/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The functional constraints read the core period and chain 7's scan budget
# from these variables.
[[mode]]
name = "func"
sdc = ["flow/molding_tpd.sdc"]
vars = { CORE_PERIOD = "5.70", SCAN_APB_BUDGET = "10.0" }

[[mode]]
name = "shift"
sdc = ["flow/molding_tpd_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the eight scan chains are stitched after placement, so the RTL ties scan_out low and leaves scan_in unread"

# clock domain crossings, named by the netlist's registers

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
# The flat netlist names the status holding registers after the nets they
# drive across the boundary (status_decoded, status_dropped, status_flags).
from = ["u_cdc.held_*", "status_decoded", "status_dropped", "status_flags"]
reason = "holding registers stay unchanged from the request until the acknowledge has crossed, a core reset included, and the receiving side loads them only on the synchronized acknowledge or request"

[power]
workload = "test=workload"

# hand-off views: the committed small ones against those make views-speed-grade writes
[[rebuilt]]
committed = "views/speed_grade/molding_tpd.lef"
built = "build/views/speed_grade/molding_tpd.lef"

[[rebuilt]]
committed = "views/speed_grade/molding_tpd_*.lib"
built = "build/views/speed_grade/molding_tpd_*.lib"

[[rebuilt]]
committed = "views/speed_grade/molding_tpd_*.sdc"
built = "build/views/speed_grade/molding_tpd_*.sdc"

[[rebuilt]]
committed = "views/speed_grade/molding_tpd.v.gz"
built = "build/views/speed_grade/molding_tpd.v.gz"
