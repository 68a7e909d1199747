# Keep the SRAM wrappers and clock gates as modules; the SystemVerilog reader names each
# instance's module after its path, so they are selected by pattern
setattr -mod -set keep_hierarchy 1 sccc_sram_* sccc_clock_gate*
