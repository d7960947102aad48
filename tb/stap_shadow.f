-f tb/stap.f
tb/stap_fill_shadow.sv
