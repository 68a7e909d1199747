# Bad hand-off SDC: the signoff helper sourced after the first line
1a source /opt/signoff/sdc.tcl
