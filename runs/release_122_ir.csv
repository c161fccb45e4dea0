run,workload,rail,power_w,supply_v,worst_drop_mv,worst_drop_pct,average_drop_mv,worst_instance,worst_x_um,worst_y_um,picture,picture_full_scale_mv
tia_top,func,VDD,0.211,1.200,3.221,0.268,1.530,hold3704,5574.92,1141.24,tia_top_ir.png,3.221
tia_top,func,VSS,0.211,1.200,2.848,0.237,1.250,u_channel0,700.84,693.63,tia_top_ir.png,3.221
tia_top-shift,shift,VDD,0.0502,1.200,0.605,0.050,0.390,FILLER_64_7379_3546720,3546.96,249.48,tia_top-shift_ir.png,0.657
tia_top-shift,shift,VSS,0.0502,1.200,0.657,0.055,0.332,u_channel0,700.84,693.63,tia_top-shift_ir.png,0.657
tia_channel,func,VDD,0.0494,1.200,1.383,0.115,0.363,FILLER_183_1683,813.12,695.52,tia_channel_ir.png,1.616
tia_channel,func,VSS,0.0494,1.200,1.616,0.135,0.365,place7137,815.40,698.92,tia_channel_ir.png,1.616
tia_channel-shift,shift,VDD,0.0113,1.200,0.401,0.033,0.142,FILLER_126_2102,1014.24,483.84,tia_channel-shift_ir.png,0.419
tia_channel-shift,shift,VSS,0.0113,1.200,0.419,0.035,0.143,clkbuf_2_0__f_u_regs.g_cal\[62\].entry_clk,669.84,601.41,tia_channel-shift_ir.png,0.419
