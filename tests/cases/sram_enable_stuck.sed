# Bad RTL for sccc_sample_in.sv: the enable of sample RAM 0 stays high after reset
s/ram0_enable <= fill_request\[0\] | read_request\[0\];/ram0_enable <= 1'b1;/
