include = "signoff/tia_top.limits.toml"
design = "build/eco/design.json"
name = "tia_top_eco$variant"
patience = 3

# RELEASE 1.1
# The functional ECO of release 1.0.1's routed top (make release-1.1). The design description
# is the release's with its RTL and bench files taken from the patched copy in build/eco/src.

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
eco = "build/eco/flow"

[files]
synth = "$eco/results/ihp-sg13g2/tia_top/base/1_2_yosys.v"
odb = "$eco/results/ihp-sg13g2/tia_top/base/6_final.odb"
gds = "$eco/results/ihp-sg13g2/tia_top/base/6_final.gds"

# FROZEN LAYOUT
# Release 1.0.1's routed top is the start. Only the cells of the new cones, the two settle
# flops and the fill of the tiles that they touch are added; the cells that drove only the
# old cones are removed. The two flops are new sinks of the clk_fab tree.
[frozen]
start = "$top/results/ihp-sg13g2/tia_top/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The stage lists the cells that it removed and the flops that it added in eco_changes.txt.
except = [
  "_2789_", "_2790_", "_2791_", "_2792_", "_2793_", "_2794_", "_2795_", "_2797_", "_2798_",
  "_2799_", "_2801_", "_2802_", "_2803_", "_2804_", "_2805_", "_2806_", "_2807_", "_2808_",
  "_3403_", "_3404_", "_3405_", "_3406_", "_3407_", "_3411_", "_3458_", "_3459_", "_3463_",
  "_3587_", "_3588_", "_3589_", "_3590_", "_3591_", "_3592_", "_3593_", "_3594_", "_3596_",
  "_3599_", "_3601_", "_3602_", "_3604_", "_3605_", "_3607_", "_3608_", "_3610_", "_3611_",
  "_3613_", "_3614_", "_3616_", "_3617_", "_3619_", "_3620_", "_3622_", "_3623_", "_3625_",
  "_3626_", "_3628_", "_3629_", "_3633_", "_3634_", "_3636_", "_3637_", "_3639_", "_3640_",
  "_3642_", "_3643_", "_3645_", "_3646_", "_3648_", "_3649_", "_3651_", "_3652_", "_3654_",
  "_3655_", "_3657_", "_3658_", "_3660_", "_3661_", "_3665_", "_3666_", "_3668_", "_3669_",
  "_3670_", "_3671_", "_3672_", "_3673_", "_3674_", "_3675_", "_3677_", "_3678_", "_3680_",
  "_3681_", "_3683_", "_3684_", "_3685_", "_3686_", "_3687_", "_3689_", "_3690_", "_3692_",
  "_3693_", "_3697_", "_3698_", "_3700_", "_3701_", "_3703_", "_3704_", "_3707_", "_3708_",
  "_3710_", "_3711_", "_3713_", "_3714_", "_3716_", "_3717_", "_3719_", "_3720_", "_3722_",
  "_3723_", "_3726_", "_3727_", "_3729_", "_3730_", "_3732_", "_3733_", "_3735_", "_3736_",
  "_3739_", "_3740_", "_3742_", "_3743_", "_3745_", "_3746_", "_3748_", "_3749_", "_3751_",
  "_3752_", "_3754_", "_3755_", "_3758_", "_3759_", "_3761_", "_3762_", "_3764_", "_3765_",
  "_3767_", "_3768_", "_3770_", "_3771_", "_3773_", "_3774_", "_3776_", "_3777_", "_3779_",
  "_3780_", "_3782_", "_3783_", "_3785_", "_3786_", "_3789_", "_3790_", "_3792_", "_3793_",
  "_3795_", "_3796_", "_3799_", "_3800_", "_3810_", "_3811_", "_3973_", "_3974_", "_3975_",
  "_3976_", "_3977_", "_3978_", "_4229_", "_4384_", "_4385_", "_4386_", "_4387_", "_4388_",
  "_4389_", "_4390_", "_4391_", "_4393_", "_4394_", "_4395_", "_4396_", "_4397_", "_4398_",
  "_4399_", "_4400_", "_4401_", "_4402_", "_4403_", "_4404_", "_4405_", "_4406_", "_4407_",
  "_4408_", "_4409_", "_4410_", "_4411_", "_4412_", "place2004", "place2005", "place2006",
  "place2007", "place2008", "place2009", "place2010", "place2011", "place2012", "place2086",
  "place2087", "place2088", "place2089", "place2090", "place2091", "place2092", "place2093",
  "place2094", "place2095", "place2096", "place2097", "place2098", "place2099", "place2100",
  "place2101", "u_bridge_fab.settle[2]$_DFF_PN0_", "u_bridge_fab.settle[3]$_DFF_PN0_"
]
reason = "the functional ECO of release 1.1 adds the patched cones and two flops, and removes the cells of the old cones"

# ECO TARGETS
# Set from the plan of the patched RTL before the stage ran on release 1.0.1: 309 cells in the
# new cones and two flops. Design repair and hold cells may add a fifth again, so at most 373
# cells come in. The plan has 1,020 signal pins (914 on the cones' cells, 12 on the flops and 94
# endpoints); the nets on them are routed again, and the router may rip up a few others, so
# the bound on rerouted nets is that count. No start cell moves.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 373

[[goal]]
figure = "nets_rerouted"
max = 1020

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
files = ["build/eco/src/tb/tia_ahb_master.sv", "build/eco/src/tb/tia_bist_fault_tb.sv"]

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

# HRESETN ALONE IN THE TEST MODES
# The design's own bench holds its twelve runs, so the patch's run goes beside them.
[[extra_bench]]
top = "tia_tb"
files = ["build/eco/src/tb/tia_ahb_master.sv", "build/eco/src/tb/tia_tb.sv"]

[extra_bench.plusargs]
reset_fab_test = "+test=reset_fab_test"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the top's own chains 32 to 34 by placement; their scan_out pins are tied low in the RTL"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_fab.request_toggle*", "hresetn"]
to = ["u_bridge_meas.u_request_sync.stage1*", "u_bridge_meas.u_fab_reset_sync.stage1*"]
reason = "the bridge's request toggle and the fabric reset enter clk_meas through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_meas.response_toggle*", "u_bridge_meas.ready*", "u_regbus.irq_level*"]
to = ["u_bridge_fab.u_response_sync.stage1*", "u_bridge_fab.u_ready_sync.stage1*", "u_irq.u_level_sync.stage1*"]
reason = "the response toggle, the clk_meas side's ready flag and the interrupt level enter clk_fab through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_fab.request_write*", "u_bridge_fab.request_address*", "u_bridge_fab.request_wdata*"]
reason = "loaded only while no request is outstanding, and taken into u_bridge_meas.host_* once the synchronized request toggle has moved"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_meas.response_error*", "u_bridge_meas.response_rdata*"]
reason = "held from the answer until the next request, and taken into the slave's output registers once the synchronized response toggle has moved"

[[crossing]]
scheme = "reset"
from = ["rst_meas_n"]
modes = ["func"]
reason = "asserted at any time and released through the two-flop reset synchronizer u_scan_ctrl.u_meas_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_meas_n"]
modes = ["shift", "capture"]
reason = "in the test modes the reset synchronizer is bypassed and the tester drives rst_meas_n directly, held high while the chains shift"

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["shift", "capture"]
reason = "in the test modes hresetn is a tester pin held high while the chains shift, and it clears the clk_fab registers, which then run on clk_shift0, directly"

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
# The patched copy is what this configuration reads, so its faults patch that copy. A planted
# fault reruns the design's own bench only, without the extra benches, so the patch's run
# reset_fab_test cannot catch one here; its failure on release 1.0.1's bridge is shown outside
# sign-off (test plan, hresetn alone in the test modes).
[[fault]]
patch = "tests/faults/eco_bist_port_b_write.patch"
fails = "bench:run/test=bist"
