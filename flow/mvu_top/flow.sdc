# Top flow constraints

source $::env(PROJECT_ROOT)/flow/mvu_top/func.sdc

# Free scan_en, which func.sdc holds at 0, so that the scan enable net is
# buffered and the shift paths get hold repair. Sign-off holds it by case
# analysis in each mode.
unset_case_analysis [get_ports scan_en]

# Keep scan_mode at 0. With it free, core_rst_n reaches reg_rdata through
# the reset bypass, where the 1111 ps bound on the reset pin and the 4000 ps
# output budget leave no time at all, and timing repair spends its time on
# that path. Design repair alone sees it free (pre_resize.tcl and
# post_cts.tcl), so that the nets scan_mode drives meet the slew and
# capacitance limits that sign-off's shift mode judges.
