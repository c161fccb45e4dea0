run,workload,rail,power_w,supply_v,worst_drop_mv,worst_drop_pct,average_drop_mv,worst_instance,worst_x_um,worst_y_um,picture,picture_full_scale_mv
tia_top,func,VDD,0.202,1.200,3.173,0.264,1.450,hold3211,5583.08,1133.68,tia_top_ir.png,3.173
tia_top,func,VSS,0.202,1.200,2.719,0.227,1.190,u_channel0,700.84,693.63,tia_top_ir.png,3.173
tia_top-shift,shift,VDD,0.0474,1.200,0.584,0.049,0.365,FILLER_54_6271,3015.36,211.68,tia_top-shift_ir.png,0.620
tia_top-shift,shift,VSS,0.0474,1.200,0.620,0.052,0.310,u_channel0,700.84,693.63,tia_top-shift_ir.png,0.620
tia_channel,func,VDD,0.0473,1.200,1.415,0.118,0.334,FILLER_178_2053,990.72,680.40,tia_channel_ir.png,1.415
tia_channel,func,VSS,0.0473,1.200,1.321,0.110,0.334,FILLER_115_2299,1108.80,442.26,tia_channel_ir.png,1.415
tia_channel-shift,shift,VDD,0.0107,1.200,0.384,0.032,0.134,clkbuf_2_0_0_u_regs.g_cal\[33\].entry_clk,941.04,589.17,tia_channel-shift_ir.png,0.398
tia_channel-shift,shift,VSS,0.0107,1.200,0.398,0.033,0.135,clkbuf_0_u_regs.g_cal\[12\].entry_clk,533.04,457.77,tia_channel-shift_ir.png,0.398
