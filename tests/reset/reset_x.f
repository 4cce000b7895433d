-y ../../rtl
-y ../../tb/macros
+libext+.sv
../../rtl/moira_fde.sv
reset_x_tb.sv
