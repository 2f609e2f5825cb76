# PLACE AND ROUTE
PNR_EXE     ?= laypnr
PNR_THREADS ?= 4
PNR_HOOKS   ?= tools/pnr_hooks.tcl
PNR          = PNR_HOOKS=$(PNR_HOOKS) $(PNR_EXE) -exit -no_splash -threads $(PNR_THREADS)

# PICTURES AND CHECKS
# Layouts reach these as DEF, because the open tool cannot read the router's database
VIEW_EXE    ?= openroad
VIEW         = QT_QPA_PLATFORM=offscreen $(VIEW_EXE) -exit -no_splash -no_init
CHECK        = $(VIEW_EXE) -exit -no_splash -no_init

# OVERFLOW
# The router's congestion table in its log gives the total overflow of the last full global route. A
# log without the table fails.
pnr_overflow = awk '/^Total .*\/.*\//{value = $$NF; found = 1} END{if (!found) exit 1; print "overflow", value}' $(1)

# CROSSTALK AHEAD OF RESET PINS
# The router's design repair, run on a copy of a final layout, names nets ahead of set or reset pins
# that switching neighbours could flip; tools/reset_noise.py reads its log
pnr_reset_noise = python3 tools/reset_noise.py $(1) $(2) signoff/pending
