# CLOCK TREE
# Timing repair after the tree runs in our own hook, which reads the constraints again so that
# the port budgets follow the tree (see cts_repair.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PSF_FLOW)/cts_repair.tcl
export PSF_SDC_FLOW := $(PSF_CONSTRAINTS)/$(DESIGN_NAME).flow.sdc
export PRE_CTS_TCL = $(PSF_FLOW)/$(subst psf_,,$(DESIGN_NAME))_clock.tcl
export PRE_FINAL_REPORT_TCL = $(PSF_FLOW)/final_prepare.tcl
# A level's own steps between the tree and its repair, where it has them.
export PSF_CLOCK_AFTER = $(wildcard $(PSF_FLOW)/$(subst psf_,,$(DESIGN_NAME))_clock_after.tcl)
