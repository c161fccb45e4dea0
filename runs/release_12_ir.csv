run,workload,rail,power_w,supply_v,worst_drop_mv,worst_drop_pct,average_drop_mv,worst_instance,worst_x_um,worst_y_um,picture,picture_full_scale_mv
tia_top,func,VDD,0.203,1.200,3.204,0.267,1.480,hold3665,5576.84,1141.88,tia_top_ir.png,3.204
tia_top,func,VSS,0.203,1.200,2.740,0.228,1.210,u_channel0,700.84,693.63,tia_top_ir.png,3.204
tia_top-shift,shift,VDD,0.048,1.200,0.630,0.052,0.376,FILLER_60_4059_1953600,1953.84,234.36,tia_top-shift_ir.png,0.630
tia_top-shift,shift,VSS,0.048,1.200,0.625,0.052,0.321,u_channel0,700.84,693.63,tia_top-shift_ir.png,0.630
tia_channel,func,VDD,0.0476,1.200,1.403,0.117,0.338,FILLER_178_2049,988.80,680.40,tia_channel_ir.png,1.403
tia_channel,func,VSS,0.0476,1.200,1.321,0.110,0.338,FILLER_183_1671,807.36,699.30,tia_channel_ir.png,1.403
tia_channel-shift,shift,VDD,0.0108,1.200,0.393,0.033,0.135,clkload155,785.87,596.91,tia_channel-shift_ir.png,0.393
tia_channel-shift,shift,VSS,0.0108,1.200,0.393,0.033,0.136,FILLER_156_2028,978.48,593.46,tia_channel-shift_ir.png,0.393
