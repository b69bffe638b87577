# implementation constraints: the functional mode with scan_en left free, so that placement and repair also see the
# shift paths between scan flops
set ::kpr_scan_free 1
source constraints/func.sdc
