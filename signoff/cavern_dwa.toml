# Sign-off configuration of the block; the targets come from the locked limits
include = "signoff/cavern_dwa.limits.toml"
design = "design.json"
# About 200,000 cells after routing: every tool of the run gets three times its usual time.
patience = 3

[files]
synth = "build/cavern_dwa/synth.v"
def = "build/cavern_dwa/6_final.def"
gds = "build/cavern_dwa/6_final.gds"

# Over 10,000 cells the release runs the main rules alone, and so does every run here.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The flow times this macro with the kit's Liberty: the platform's copy gives its outputs a load
# limit of "6.4e-14" pF, which no net meets.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# The flow times this macro with the kit's Liberty: the platform's copy gives its outputs a load
# limit of "6.4e-14" pF, which no net meets.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Drivers and loads at every port, as the constraints set them
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# In scan shift every functional port keeps at least the camera's budget.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# Scan ports: a quarter of the shift period in shift, half a core period in functional mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers after the floorplan and the chains are stitched after placement; the RTL ties scan_out low"

# Raw resets: each reaches only the first stage of its reset synchronizers. In shift the reset bypass
# drives the registers directly, with the resets held high.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized in each clock domain that uses them, assertion and release alike"

# Host bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.fab_req"]
reason = "four-phase request from the fabric half, level held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.core_ack"]
reason = "four-phase acknowledge from the core half, level held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.fab_addr", "u_bridge.fab_wdata", "u_bridge.fab_write"]
reason = "address and write data are held stable while the request is high, and read in the core only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.core_rdata", "u_bridge.core_error"]
reason = "read data and response have no reset and are loaded only with the core's answer, a cycle before the acknowledge rises, so they stand still while the acknowledge or its synchronized copy is high, and the fabric takes them only behind the synchronized acknowledge"

# Interrupt and status
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq_level"]
reason = "interrupt status of the core registers, a level that the fabric's irq flop follows"

# The rtl check pairs registers by name. It reads these registers of two-dimensional arrays with one
# flat index, where the netlist keeps both, and the feed's lane column and thresholds under the names of
# the registers that synthesis merged them into, so it paired none of them (8,619 registers, run r34)
# and failed every register that they feed. The project's equivalence proof of the routed netlist
# against the RTL (make equiv) proves them, and so does sign-off's equiv check against the synthesized
# netlist; here what they feed rests on the check's random runs.
[[retimed]]
registers = ["u_runs.runs*", "u_runs.entries*", "u_runs.folds*", "u_runs.words*", "u_assign.cfg_mem*", "u_assign.div_item*", "u_assign.div_state*", "u_assign.info_mem*", "u_assign.div_last_x*", "u_assign.div_last_y*", "u_feed.slot*", "u_run_slice.slot*", "stage5_x*", "g_lane*.u_lane.stage2_threshold*"]
reason = "registers of two-dimensional arrays, which the check reads with one flat index and the netlist with two, and the feed's lane column and thresholds, which synthesis merged into u_feed's registers; the project's equivalence proof of the routed netlist against the RTL (make equiv) proves every register"

# The virus run first loads the calibration store over the host bus, about 400 us of its 572 us, so
# power and drop are taken over the virus window that the run prints.
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# AHB-Lite inputs that the block does not need: hburst and hprot are not connected, the slave
# takes htrans[1] alone to tell an active transfer, and write data above bit 25 is carried
# through the bridge but read by no register or memory window.
[[allow]]
what = "unread_input"
names = ["ahb_hburst*", "ahb_hprot*", "ahb_htrans[0]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "hburst and hprot are not connected, because every transfer is answered as a single word and no protection is checked. The slave tells an active transfer by htrans[1] alone. No register field, calibration field or other memory window takes write data above bit 25, and the trajectory and compensation windows ignore write data."
