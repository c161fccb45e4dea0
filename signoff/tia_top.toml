include = "signoff/tia_top.limits.toml"
design = "design.json"
name = "tia_top$variant"
patience = 3

# WORKLOADS
# The functional peak is the default. The shift workload runs as a variant, with the bench's
# clock at the shift period and each partition's power from its own shift run:
#   signoff run signoff/tia_top.toml -D variant=-shift -D power_mode=shift \
#     -D 'workload=+test=scan_shift +period_ns=40' -D window_start=shift_start_ns -D window_end=shift_end_ns
[vars]
variant = ""
power_mode = "func"
workload = "test=workload"
window_start = "workload_start_ns"
window_end = "workload_end_ns"
channel = "build/flow/tia_channel"
top = "build/flow/tia_top"

[files]
synth = "$top/results/ihp-sg13g2/tia_top/base/1_2_yosys.v"
odb = "$top/results/ihp-sg13g2/tia_top/base/6_final.odb"
gds = "$top/results/ihp-sg13g2/tia_top/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tia_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tia_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tia_top/capture.sdc"]

# TEST CLOCKS IN FUNCTIONAL MODE
# The pin may toggle in functional mode, where test_mode holds the divider in reset. clk_shift0
# is named there only for the scan_phase flop.
[[timing.clock]]
name = "clk_test"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_shift0"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORT BUDGETS
# The scan pins are idle in functional mode, and their SDC keeps them timed there too.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# PARTITION AND ITS SRAMS
[[macro]]
name = "tia_channel"
lef = "$channel/views/tia_channel.lef"
gds = "$channel/results/ihp-sg13g2/tia_channel/base/6_final.gds"
lib = { slow = "$channel/views/tia_channel_slow.lib", typical = "$channel/views/tia_channel_typ.lib", fast = "$channel/views/tia_channel_fast.lib" }
report = "build/signoff/tia_channel$variant/report.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv", "tb/sram_models/tia_sram_faults.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv", "tb/sram_models/tia_sram_faults.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/sram_models/RM_IHPSG13_2P_256x16_c2_bm_bist.sv", "tb/sram_models/tia_sram_faults.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# BIST AGAINST SRAM FAULTS
# The SRAM models above inject the cell faults that each run names, and the bench requires
# exactly the fail flags of those SRAMs.
[[extra_bench]]
top = "tia_bist_fault_tb"
files = ["tb/tia_ahb_master.sv", "tb/tia_bist_fault_tb.sv"]

[extra_bench.plusargs]
clean = ""
faults_1 = """+sram_fault0=u_channel0.u_hist_ram,read_a,300,7 +sram_fault1=u_channel0.u_sum_ram,write_a,0,0 \
+sram_fault2=u_channel0.u_count_ram,disturb,255,15 +sram_fault3=u_channel1.u_hist_ram,write_b,511,31 \
+sram_fault4=u_channel1.u_sum_ram,read_b,128,16 +sram_fault5=u_channel1.u_count_ram,stuck1,17,3 \
+sram_fault6=u_channel2.u_hist_ram,stuck0,256,20 +sram_fault7=u_channel2.u_sum_ram,read_a,255,31 \
+sram_fault8=u_channel2.u_count_ram,write_a,77,8 +sram_fault9=u_channel3.u_hist_ram,read_b,0,0 \
+sram_fault10=u_channel3.u_sum_ram,disturb,200,12"""
faults_2 = """+sram_fault0=u_channel0.u_hist_ram,write_b,1,30 +sram_fault1=u_channel0.u_sum_ram,read_b,254,2 \
+sram_fault2=u_channel1.u_hist_ram,read_a,511,0 +sram_fault3=u_channel1.u_sum_ram,disturb,0,31 \
+sram_fault4=u_channel1.u_count_ram,write_a,255,15 +sram_fault5=u_channel2.u_sum_ram,write_b,64,5 \
+sram_fault6=u_channel2.u_count_ram,read_b,0,0 +sram_fault7=u_channel3.u_hist_ram,write_a,255,9 \
+sram_fault8=u_channel3.u_sum_ram,stuck1,255,0 +sram_fault9=u_channel3.u_count_ram,read_a,1,11"""
faults_3 = """+sram_fault0=u_channel0.u_hist_ram,stuck1,0,31 +sram_fault1=u_channel0.u_sum_ram,stuck0,33,17 \
+sram_fault2=u_channel1.u_count_ram,stuck0,255,15 +sram_fault3=u_channel2.u_hist_ram,disturb,511,1 \
+sram_fault4=u_channel3.u_sum_ram,write_a,128,25 +sram_fault5=u_channel3.u_count_ram,write_b,200,6"""

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the top's own chains 32 to 34 by placement; their scan_out pins are tied low in the RTL"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_fab.request_toggle*"]
to = ["u_bridge_meas.u_request_sync.stage1*"]
reason = "the bridge's request toggle enters clk_meas through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_meas.response_toggle*", "u_bridge_meas.ready*", "u_regbus.irq_level*"]
to = ["u_bridge_fab.u_response_sync.stage1*", "u_bridge_fab.u_ready_sync.stage1*", "u_irq.u_level_sync.stage1*"]
reason = "the response toggle, the clk_meas side's ready flag and the interrupt level enter clk_fab through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_fab.request_write*", "u_bridge_fab.request_address*", "u_bridge_fab.request_wdata*"]
reason = "loaded only while no request is outstanding, two clk_fab cycles before the request toggle moves, and cleared only while both resets are low; taken into u_bridge_meas.host_* once the synchronized request toggle has moved"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_meas.response_error*", "u_bridge_meas.response_rdata*"]
reason = "not reset; loaded with the answer two clk_meas cycles before the response toggle moves, or with a refusal at the same edge, and held until the next request; response_error is taken into u_bridge_fab.held_error in every clk_fab cycle but the one that forwards a response, and response_rdata into the slave's output register with that response, once the synchronized response toggle has moved"

[[crossing]]
scheme = "reset"
from = ["rst_meas_n"]
modes = ["func"]
reason = "asserted at any time and taken by the first stage of u_scan_ctrl.u_meas_reset_sync, whose two later stages assert and release the clk_meas domain's reset at clock edges, and, while hresetn is low as well, by the two-flop reset synchronizer u_handshake_reset_sync on clk_fab"

[[crossing]]
scheme = "other"
from = ["rst_meas_n"]
modes = ["shift", "capture"]
reason = "in the test modes the reset synchronizers are bypassed and the tester drives rst_meas_n directly, held high while the chains shift"

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["shift", "capture"]
reason = "in the test modes hresetn is a tester pin held high while the chains shift; it clears the clk_fab registers, which then run on clk_shift0, directly, and the bridge's clk_fab handshake registers only while rst_meas_n is low as well"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]",
         "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]"]
reason = "the interface accepts and ignores hburst, hprot and hmastlock, and leaves haddr[31:18] to the fabric's decoder"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[0] tells SEQ from NONSEQ and BUSY from IDLE, and the slave treats each pair alike: every beat is a single transfer, and IDLE and BUSY both get a zero-wait OKAY"

# POWER AND IR
# The chip's ring feeds six taps a rail on TopMetal2, three on the north edge and three on the
# south, on the TopMetal2 straps nearest each edge where they cross the channel straps.
[power]
mode = "$power_mode"
workload = "$workload"
from_ns = "$window_start"
to_ns = "$window_end"
sources.VDD = [["TopMetal2", 1434.79, 15.78], ["TopMetal2", 2857.51, 15.78], ["TopMetal2", 4280.23, 15.78],
               ["TopMetal2", 1434.79, 1095.78], ["TopMetal2", 2857.51, 1095.78], ["TopMetal2", 4280.23, 1095.78]]
sources.VSS = [["TopMetal2", 1450.49, 45.78], ["TopMetal2", 2873.21, 45.78], ["TopMetal2", 4295.93, 45.78],
               ["TopMetal2", 1450.49, 1125.78], ["TopMetal2", 2873.21, 1125.78], ["TopMetal2", 4295.93, 1125.78]]

# PLANTED FAULTS
[[fault]]
patch = "tests/faults/bist_port_b_write.patch"
fails = "bench:run/test=bist"

# Release 1.1's and release 1.0.1's bridges. tests/faults/bridge_releases.sh writes both patches
# again after a change to the bridge or its wiring.
[[fault]]
patch = "tests/faults/release_11_bridge.patch"
fails = "bench:run/test=reset_meas"

[[fault]]
patch = "tests/faults/release_101_bridge.patch"
fails = "bench:run/test=reset_fab"

# The drain of the acquisition sequencer cut to its first cycle.
[[fault]]
patch = "tests/faults/sequencer_drain.patch"
fails = "bench:run/test=window"
