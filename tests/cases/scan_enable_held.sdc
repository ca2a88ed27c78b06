# Shift constraints with scan_en held constant
#
# scan_en is held at 1 as release 1.1 held it, so no SE pin is timed. The
# scan enable report must fail on these constraints.

set timing_mode shift
source [file join [file dirname [info script]] .. .. constraints quilotoa_rtx.sdc]
set_case_analysis 1 [get_ports scan_en]
