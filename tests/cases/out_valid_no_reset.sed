# Bad RTL for sccc_output.sv: out_valid loses its reset value
/if (!reset_n) begin/,/end else/{
  /out_valid <= 1'b0;/d
}
