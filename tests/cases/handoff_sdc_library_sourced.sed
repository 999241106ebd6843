# mode: shift
# expect: loads the clock-arrival library
1a\
source /opt/signoff/sdc.tcl
