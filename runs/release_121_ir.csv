run,workload,rail,power_w,supply_v,worst_drop_mv,worst_drop_pct,average_drop_mv,worst_instance,worst_x_um,worst_y_um,picture,picture_full_scale_mv
tia_top,func,VDD,0.211,1.200,3.253,0.271,1.520,partition_antenna_682,5576.88,1134.00,tia_top_ir.png,3.253
tia_top,func,VSS,0.211,1.200,2.849,0.237,1.250,u_channel0,700.84,693.63,tia_top_ir.png,3.253
tia_top-shift,shift,VDD,0.0503,1.200,0.582,0.048,0.390,FILLER_64_7359_3537120,3537.36,249.48,tia_top-shift_ir.png,0.658
tia_top-shift,shift,VSS,0.0503,1.200,0.658,0.055,0.332,u_channel0,700.84,693.63,tia_top-shift_ir.png,0.658
tia_channel,func,VDD,0.0495,1.200,1.517,0.126,0.364,FILLER_183_1683,813.12,695.52,tia_channel_ir.png,1.592
tia_channel,func,VSS,0.0495,1.200,1.592,0.133,0.366,place7137,815.40,698.92,tia_channel_ir.png,1.592
tia_channel-shift,shift,VDD,0.0113,1.200,0.399,0.033,0.142,FILLER_155_1407,680.64,589.68,tia_channel-shift_ir.png,0.419
tia_channel-shift,shift,VSS,0.0113,1.200,0.419,0.035,0.143,FILLER_157_1369,662.16,601.02,tia_channel-shift_ir.png,0.419
