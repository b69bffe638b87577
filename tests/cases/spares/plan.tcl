source flow/spare_plan.tcl
set spare_groups 2
