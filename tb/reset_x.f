-f tb/kit_models.f
-f tb/stap_rtl.f
+incdir+tb
tb/reset_x_tb.sv
