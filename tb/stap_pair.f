-f tb/kit_models.f
-f tb/stap_rtl.f
rtl/stap_pair.sv
+incdir+tb
tb/stap_pair_tb.sv
