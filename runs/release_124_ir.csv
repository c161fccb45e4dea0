run,workload,rail,power_w,supply_v,worst_drop_mv,worst_drop_pct,average_drop_mv,worst_instance,worst_x_um,worst_y_um,picture,picture_full_scale_mv
tia_top,func,VDD,0.211,1.200,3.233,0.269,1.520,hold4486,5571.56,1134.32,tia_top_ir.png,3.233
tia_top,func,VSS,0.211,1.200,2.848,0.237,1.250,u_channel0,700.84,693.63,tia_top_ir.png,3.233
tia_top-shift,shift,VDD,0.0502,1.200,0.587,0.049,0.389,FILLER_65_1079_523200,523.44,249.48,tia_top-shift_ir.png,0.658
tia_top-shift,shift,VSS,0.0502,1.200,0.658,0.055,0.331,u_channel0,700.84,693.63,tia_top-shift_ir.png,0.658
tia_channel,func,VDD,0.0494,1.200,1.383,0.115,0.363,FILLER_183_1683,813.12,695.52,tia_channel_ir.png,1.616
tia_channel,func,VSS,0.0494,1.200,1.616,0.135,0.365,place7137,815.40,698.92,tia_channel_ir.png,1.616
tia_channel-shift,shift,VDD,0.0113,1.200,0.401,0.033,0.142,FILLER_126_2102,1014.24,483.84,tia_channel-shift_ir.png,0.419
tia_channel-shift,shift,VSS,0.0113,1.200,0.419,0.035,0.143,hold9430,691.88,601.23,tia_channel-shift_ir.png,0.419
