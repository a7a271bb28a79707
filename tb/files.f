--timescale 1ns/1ps
rtl/dot_id_pkg.sv
-y rtl
-y tb/models
+libext+.sv+.v
tb/dot_id_decoder_tb.sv
