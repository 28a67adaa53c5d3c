tb/salal_tb.sv
