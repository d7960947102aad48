-f tb/kit_models.f
-f tb/stap_rtl.f
+incdir+tb
tb/stap_tb.sv
