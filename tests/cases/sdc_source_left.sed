# Bad flattened SDC: a source line left in after the header
1a source /opt/signoff/sdc.tcl
