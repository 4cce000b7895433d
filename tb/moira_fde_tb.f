-y rtl
-y tb/macros
+libext+.sv
rtl/moira_fde.sv
tb/tb_register_host.sv
tb/tb_adc_source.sv
tb/tb_band_checker.sv
tb/moira_fde_tb.sv
